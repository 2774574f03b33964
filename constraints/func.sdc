# pvd functional mode

# Clocks
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]

create_clock -name lane_clk0 -period 10.0 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 10.0 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 10.0 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 10.0 [get_ports lane_clk3]
set_clock_uncertainty -setup 0.30 [get_clocks lane_clk*]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# test_mode low selects the functional clock in every clock mux and puts
# the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]
# scan_en low gives every scan flop its functional input. The enable is
# static outside shift, so its tree is not timed in this mode.
set_case_analysis 0 [get_ports scan_en]
# The clock tree checks do not follow the constant on the mux select, so the
# core clock would reach the lane and APB registers through the test input.
set_disable_timing -from A1 -to X [get_cells {g_lane[*].u_clock_mux/u_mux u_pclk_mux/u_mux}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical Liberty view only, which is used at every corner,
# so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl

# West: lanes, against the lane clock pin
set_input_delay -clock lane_clk0 -max 4.5 [get_ports {lane_data0[*] lane_mark0}]
set_input_delay -clock lane_clk0 -min 1.0 [get_ports {lane_data0[*] lane_mark0}]
set_input_delay -clock lane_clk1 -max 4.5 [get_ports {lane_data1[*] lane_mark1}]
set_input_delay -clock lane_clk1 -min 1.0 [get_ports {lane_data1[*] lane_mark1}]
set_input_delay -clock lane_clk2 -max 4.5 [get_ports {lane_data2[*] lane_mark2}]
set_input_delay -clock lane_clk2 -min 1.0 [get_ports {lane_data2[*] lane_mark2}]
set_input_delay -clock lane_clk3 -max 4.5 [get_ports {lane_data3[*] lane_mark3}]
set_input_delay -clock lane_clk3 -min 1.0 [get_ports {lane_data3[*] lane_mark3}]

# West: source pause request
# The source samples stream_hold asynchronously and stops within 400 ns, so
# it has no output budget. The zero output delay only names the clock, and
# the path from the core register to the pin is bounded like a crossing.
set_output_delay 0.0 -clock core_clk [get_ports stream_hold]
# Bound on the register-to-pin wire of an asynchronously sampled output.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports stream_hold]
# No hold check for an output that is sampled asynchronously.
set_false_path -hold -to [get_ports stream_hold]

# East: pins and vector strobe
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 5.5 [get_ports {pin_out[*] vec_strobe}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pin_out[*] vec_strobe}]

# South: sync strobe and scan
set_input_delay {*}$core_outside -max 6.0 [get_ports sync_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports sync_strobe]
# scan_en is held by case analysis above; its budget stands for the
# interface table.
set_input_delay {*}$core_outside -max 1.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 6.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# North: APB
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 9.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb_outside -max 9.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {prdata[*] pready pslverr}]

# Resets
# Every reset pin is asserted asynchronously and released through its own
# synchronizer. The zero input delays only name each pin's own clock, and
# the wire to the synchronizer's reset pins is bounded instead.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_input_delay 0.0 -clock lane_clk0 [get_ports lane_rst_n0]
set_input_delay 0.0 -clock lane_clk1 [get_ports lane_rst_n1]
set_input_delay 0.0 -clock lane_clk2 [get_ports lane_rst_n2]
set_input_delay 0.0 -clock lane_clk3 [get_ports lane_rst_n3]
# Bound on an asynchronous reset pin, which no clock edge follows.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n presetn lane_rst_n*}]
# No removal check against a clock that the pin does not follow.
set_false_path -hold -from [get_ports {core_rst_n presetn lane_rst_n*}]

# Lane and core crossings
# Gray pointers, lock and overflow flags and reset copies pass two-flop
# synchronizers, and buffer words are read only behind the synchronized
# write pointer, so every path from a lane clock to the core is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks lane_clk*] -to [get_clocks core_clk]
# The read pointer and the core reset copy cross back the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk*]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks lane_clk*] -to [get_clocks core_clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk*]

# APB and core crossings
# The request toggle and the reset copy cross through synchronizers, and the
# held address and data are read only after the toggle has arrived.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# The acknowledge toggle and the held read data return the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
