Scan chain ends and placement density, 80-entry buffers (lag-4 and trials)
==========================================================================

Run lag-4 lays out the RTL of commit ab6453e with the flow of commit
e45ff97: run lag-3's floorplan (lane strip 370 um, decoder column 283 um,
density 0.50) and a scan stitch that ends each chain on the core flop
nearest its ``scan_out`` port. It ran from synthesis in a clean clone at
four threads a stage up to the routing stage, and was stopped in detailed
routing. The trials after it change only the placement density and the
lane strip's density, from commit 241b6d4, and were run to global routing.
The databases of these runs were not kept, so this record has no picture;
the figures below are from their logs.

Scan chain ends
---------------

After the first global placement the stitch reports each chain's last flop
355 to 405 um from its ``scan_out`` port (run lag-3: chain 0 ended on a
lane 2 flop about 2 mm away). On the clock-tree database no path to a scan
output failed any more.

Stages of lag-4
---------------

=====================  ===========  ==========================================
stage                  time         result
=====================  ===========  ==========================================
synthesis              1.7 min
global placement       8.6 min
detailed placement     4.2 min
clock tree             10.9 min     FLW-0958: setup -1.019 ns, hold 0.083 ns
global routing         15.0 min     overflow 7, 8.21 m, 38.35% of resources
=====================  ===========  ==========================================

On the clock-tree database 22 core_clk endpoints failed setup at ss, the
worst ``u_engine/at_end_q[2]`` at -0.634 ns: a path deep in logic, in which
or4, or4b, mux4 and full-adder cells take about 1 ns each.

On the saved global routes the routing stage read setup -13.180 ns and
hold -0.764 ns at ss (FLW-0991). Its repair before detailed routing ended
at -2.563 ns (FLW-0992) with 1,350 endpoints failing, the worst
``u_decoder/parsed[167]``. The run was stopped in detailed routing.

Placement with the global router's congestion (not usable)
----------------------------------------------------------

Two trials on lag-4's flow set ``GLOBAL_PLACEMENT_ARGS =
-routability_use_grt``, at densities 0.50 and 0.45. Both stopped in the
second timing-driven iteration of global placement on signal 8 (a
floating-point exception in ``dpl::Opendp::pointOffMacro``, called from
``rsz::Resizer::replaceCell`` within ``repairDesign``). Before that the
placer reported a least routing congestion of 1.2324 and "could not reach
target", with the wire length 24% and 47% above lag-4's at an overflow of
0.19. The option stays unused.

Per-instance padding
--------------------

``set_placement_padding -instances`` with four sites on the decoder's cells
left global placement's movable area unchanged: gpl does not read the
per-instance padding. It was not used.

Sizing-only ECO probe on lag-3
------------------------------

On run lag-3's routed database a functional repair with ``repair_timing
-skip_buffering -skip_gate_cloning`` (sizing only) took the estimate from
-0.829 to -0.563 ns (5 endpoints), but changed 948 nets; the reroute
destroyed 901 wires, and 67 of the unwired nets had guides more than 200 um
beyond their pins' box (lag-3's round 1: 80). So the detours come from
rerouting through the decoder's column at all, not from the new buffers.

Placement density trials
------------------------

Three trials from commit 241b6d4, four threads a stage, to global routing.
Each changes ``PLACE_DENSITY`` in ``flow/config.mk`` and ``LANE_DENSITY``
in ``flow/floorplan.py``; the lane strip's height and the decoder's
column follow from the lane density.

================  ==========  ==========  ==========  ==========
figure            lag-4       X1          X2          X3
================  ==========  ==========  ==========  ==========
density           0.50        0.60        0.55        0.50 [#]_
lane density      0.45        0.55        0.50        0.45
lane strip        370 um      300 um      330 um      370 um
decoder column    283 um      353 um      323 um      283 um
setup, CTS        -1.019 ns   -0.747 ns   -0.899 ns   -0.535 ns
overflow          7           0           0           435
wire length       8.21 m      6.90 m      7.29 m      7.32 m
resources used    38.35%      31.46%      33.56%      --
saved routes      -13.180 ns  -1.781 ns   -2.134 ns   -12.162 ns
================  ==========  ==========  ==========  ==========

.. [#] X3 with ``GPL_ROUTABILITY_DRIVEN = 0``.

On the saved global routes X1 read hold -0.115 ns. A narrower lane strip
and a denser placement leave the decoder's column 70 um wider, and the
wire length falls by a sixth. X2 and X3 were stopped at global routing.
Commit 68f26f4 takes X1's settings; run lag-5 lays it out.
