run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place-1,3_5_place_dp,-4.913,-4594.06,0.108,0.193,not routed,2423274
