# pvd on sky130hd, OpenROAD-flow-scripts design configuration

PVD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PVD_FLOW := $(PVD_ROOT)/flow
PVD_VIEWS ?= $(WORK_HOME)/views
PVD_PLAN ?= $(WORK_HOME)/floorplan

export DESIGN_NAME = pvd
export DESIGN_NICKNAME = pvd
export PLATFORM = sky130hd

# Design
PVD_RTL ?= $(PVD_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(PVD_RTL)/*.sv)) $(PVD_EXTRA_VERILOG)
export SDC_FILE = $(PVD_ROOT)/constraints/func.sdc
export PVD_SDC = $(SDC_FILE)

# SRAMs, from run-time copies of the kit's views (flow/macro_views.py)
PVD_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach m,$(PVD_MACROS),$(PVD_VIEWS)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(PVD_MACROS),$(PVD_VIEWS)/$(m).lib)

# Corners: the SRAMs have a typical view only, derated in the SDC
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
# Estimated wire RC, fitted to sign-off extraction (run rc-1). The stock
# scripts read this name; SET_RC_TCL is read by none of them.
export LAYER_PARASITICS_FILE = $(PVD_FLOW)/set_rc.tcl

export NUM_CORES = 8
# The stock per-stage reports time every path with propagated clocks and
# took minutes a stage; the project's own reports and sign-off stand in.
export SKIP_REPORT_METRICS ?= 1

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1
# ABC maps at the typical corner; the slow corner takes about twice as long.
export ABC_CLOCK_PERIOD_IN_PS = 6000
# No a222oi_1: its six inputs sit close together on li1, and the router
# reaches them badly. In run closure-5 the cell, 609 of some 57,000
# instances, held 1,024 of the 2,169 routing markers after pass 5, 253 of
# 475 after pass 10, 85 of 123 after pass 15 and 44 of the 56 left after
# pass 19, nearly all on the decoder's multiplexers beside the upper-left
# cache macro; the tail passes there took 10 to 36 minutes each. The
# platform appends its own list to this one.
export DONT_USE_CELLS = sky130_fd_sc_hd__a222oi_1

# Floorplan: outline, macros and pins from flow/floorplan.py
-include $(PVD_PLAN)/outline.mk
export FOOTPRINT_TCL = $(PVD_PLAN)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PVD_PLAN)/macros.tcl
export POST_FLOORPLAN_TCL = $(PVD_FLOW)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PVD_FLOW)/post_macro_place.tcl
export TAPCELL_TCL = $(PVD_FLOW)/tapcell.tcl
export PDN_TCL = $(PVD_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PVD_FLOW)/post_pdn.tcl
export MAX_ROUTING_LAYER = met4
# Timing repair before placement chases the unbuffered reset and scan enable
# nets for hundreds of rounds; the buffers are rebuilt at placement instead.
export REMOVE_ABC_BUFFERS = 1
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
# Slew and capacitance repair keeps a margin for routed wires: run signoff-2
# met both in the flow and missed them after extraction (decoder cells at
# 283 fF against 227 fF, SRAM dout0 loads at 34 fF against 27.6 fF).
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Placement
# With the lane strip at a density of 0.55 (flow/floorplan.py), 0.60 gave
# the 80-entry RTL no global-routing overflow and -1.781 ns on the saved
# global routes; 0.55 gave -2.134 ns, and 0.50 with a 370 um strip kept 7
# overflows and -13.180 ns (trials of run lag-4).
export PLACE_DENSITY = 0.60
export PRE_DETAIL_PLACE_TCL = $(PVD_FLOW)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(PVD_FLOW)/post_detail_place.tcl
# Scan chains, stitched by location after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PVD_FLOW)/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(PVD_FLOW)/pre_cts.tcl
# The tree builder balances each clock gate by the delay of the tree behind
# it. It did the same to the clock muxes' test inputs on the core_clk net,
# with 22 delay buffers (run signoff-1: shift hold -5.35 ns), so those inputs
# are taken off the net before the tree and driven after it by a branch of
# their own (pre_cts.tcl, post_cts.tcl).
# core_clk has a trunk of its own from the pin to eight regions of sinks
# (clock_trunk.tcl). pre_cts.tcl adds -clk_nets with the region nets and the
# lane and APB nets to these arguments, and the tree builder builds only
# below them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
# Ten regions of core_clk sinks instead of eight: on run closure-6's
# placement, eight put 262 sinks around the FIFO macros' north-west corner
# into one region whose latest register the balance reached at 3.711 ns at
# ss (placement estimate, against 3.5 ns); nine gave 3.728 ns, ten split that
# corner and gave 3.444 ns (trials on closure-6's placed database).
export PVD_TRUNK_REGIONS = 10
# A region below 200 sinks joins its nearest neighbour (clock_trunk.tcl).
# The tree builder gave closure-6's 108-sink region no leaf clusters, and
# its leaf nets reached 952 um; with the region joined, the longest net
# that drives registers is a cluster's (trial on closure-6's placement:
# insertion 3.252 ns and skew 0.643 ns at ss, placement estimate, against
# 3.411 and 0.609 ns for closure-6's tree).
export PVD_TRUNK_MIN_SINKS = 200

# Leaf buffers of core_clk whose registers arrive more than 0.2 ns before
# the latest leaf get a delay cell in front, and so do registers left on
# upper tree nets (clock_leaf_balance.tcl). On run closure-7's tree the
# balance that skipped leaves with dummy loads left core skew at 0.722 ns
# extracted; the full balance read 0.440 ns there in a trial (placement
# estimate, 717 leaves, 440 more delay cells).
export PVD_LEAF_BALANCE = 0.2
export SKIP_CTS_REPAIR_TIMING = 1
# Repeater spacing in um on the clock muxes' test branch (post_cts.tcl)
export PVD_TEST_CLOCK_HOP = 900
export POST_CTS_TCL = $(PVD_FLOW)/post_cts.tcl
# Shift hold is repaired after the functional repair, in a session of its
# own with the shift SDC (repair_modes.tcl).
export PVD_SHIFT_SDC = $(PVD_ROOT)/constraints/shift.sdc

# Shift hold repair without the long delay cells. Its padding lands on the
# Gray read pointers (core_clk into the lanes' synchronizers), and a whole
# dlygate4sd3_1 per bit (1.26 ns at ss) left lane 2's bits with one or two
# of them: 1.159 ns of bit skew in run closure-6 against 1.0 ns. The cells
# kept add at most about 0.5 ns each at ss.
export PVD_SHIFT_DONT_USE = sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 \
  sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1 \
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2 \
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PVD_FLOW)/pre_global_route.tcl
# Global routing may still end with overflow, so that a run reaches GDS and
# sign-off shows every later failure; the reroutes after repair then allow
# congestion too (pre_global_route.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(PVD_FLOW)/post_global_route.tcl
# Antenna repair runs in the hook after global routing, with a margin, and
# not in the stock step without one.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Detailed routing: a cap on its passes keeps a run that does not converge
# within the time of a sign-off run; the routing check shows what is left.
# No antenna round after detailed routing: the stock round repairs and then
# routes again with the same cap of 20 passes, which runs on while markers
# are left. Without a222oi_1, run closure-6's route still kept 47 markers
# after pass 14 in the decoder box at the upper-left cache macro's corner,
# at 2 to 6 minutes a pass, so a round could add an hour and more (run
# closure-5: 10 to 36 minutes a pass there; run signoff-2: 1 h 02 min for
# a round after 388 diodes). Antennas are repaired at global routing and
# again ahead of detailed routing with a margin (pre_detail_route.tcl);
# what is left shows in sign-off's antenna check, for the scripted round on
# the routed database (make eco).
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT =
# Threads for the routing stage only (pre_detail_route.tcl), pinned so that a
# run repeats: the earlier stages keep NUM_CORES. A sign-off run routes with
# 12 while nothing else runs.
export PVD_ROUTE_CORES = 12
export PRE_DETAIL_ROUTE_TCL = $(PVD_FLOW)/pre_detail_route.tcl

# GDS
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_GDS = $(foreach m,$(PVD_MACROS),$(SRAM_KIT)/gds/$(m).gds)

# Stages also redo when their own scripts change
PVD_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(PVD_RESULTS)/2_1_floorplan.odb: $(PVD_PLAN)/outline.mk $(POST_FLOORPLAN_TCL) $(PVD_FLOW)/scan_swap.tcl
$(PVD_RESULTS)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL) $(PVD_FLOW)/floorplan_procs.tcl
$(PVD_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(PVD_RESULTS)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(PVD_RESULTS)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) $(PVD_FLOW)/cell_padding.tcl
$(PVD_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(PVD_SDC) $(PVD_SHIFT_SDC) \
  $(PVD_FLOW)/repair_modes.tcl $(PVD_FLOW)/repair_shift.tcl \
  $(PVD_FLOW)/clock_trunk.tcl $(PVD_FLOW)/clock_balance.tcl \
  $(PVD_FLOW)/test_clock_branch.tcl $(PVD_FLOW)/clock_leaf_balance.tcl
$(PVD_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(PVD_FLOW)/repair_limits.tcl
$(PVD_RESULTS)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL) $(PVD_FLOW)/antenna_args.tcl $(PVD_FLOW)/cell_padding.tcl \
  $(PVD_FLOW)/repair_limits.tcl
