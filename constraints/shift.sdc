# pvd scan shift mode

# Clock
create_clock -name scan_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.50 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# test_mode high passes the core clock pin to every domain through the clock
# muxes and takes each reset straight from its pin.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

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
set tester [at_mean_arrival scan_clk]

# Scan ports
# The tester drives inputs from 2 ns to 10 ns after the scan clock edge and
# samples scan_out 10 ns before the next one.
set_input_delay {*}$tester -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 2.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]

# Resets
# The reset synchronizers are bypassed, so the tester drives each reset pin
# like any other input and its recovery and removal are timed.
set_input_delay {*}$tester -max 10.0 [get_ports {core_rst_n presetn lane_rst_n*}]
set_input_delay {*}$tester -min 2.0 [get_ports {core_rst_n presetn lane_rst_n*}]

# Functional ports, held by the tester during shift; the lane and APB clock
# pins are deselected by the clock muxes and count as plain inputs
set_input_delay {*}$tester -max 10.0 [get_ports {lane_clk* pclk}]
set_input_delay {*}$tester -min 2.0 [get_ports {lane_clk* pclk}]
set_input_delay {*}$tester -max 10.0 [get_ports {lane_data*[*] lane_mark* sync_strobe}]
set_input_delay {*}$tester -min 2.0 [get_ports {lane_data*[*] lane_mark* sync_strobe}]
set_input_delay {*}$tester -max 10.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$tester -min 2.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$tester -max 10.0 [get_ports {pin_out[*] vec_strobe stream_hold}]
set_output_delay {*}$tester -min 0.0 [get_ports {pin_out[*] vec_strobe stream_hold}]
set_output_delay {*}$tester -max 10.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$tester -min 0.0 [get_ports {prdata[*] pready pslverr}]
