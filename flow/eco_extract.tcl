# ECO: parasitics of one corner (PVD_ECO_ODB, PVD_ECO_RULES, PVD_ECO_SPEF)

read_db $::env(PVD_ECO_ODB)

# Per-cut via resistance in ohms, from the kit. The technology LEF gives the
# cut layers none, and the extraction would then count every via as a short.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PVD_ECO_RULES)
write_spef $::env(PVD_ECO_SPEF)
