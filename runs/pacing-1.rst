Layout of the 64-entry buffers (pacing-1)
=========================================

Run pacing-1 lays out the RTL with 64-entry elastic buffers, the pause at
15 words and the 13-word read-ahead window (review rows R13 and R14) from
synthesis, in a clean clone with an empty build folder, with ``make
finish`` at the flow's pinned thread counts. The core grew to 2829.00 x
1768.00 um (die 2849.24 x 1789.76 um, 5.0995e6 um2), since the deeper
buffers added 106,000 um2 of scan cells and took the old core to 48.3%.

Stages to the tree
------------------

Synthesis gave 43,496 logic cells (14,521 in the engine, 8,895 in the four
buffers). The floorplan put the lane strip at 260 um (150 um before) and
left 283 um between the FIFO column and the cache (379 um before).

=====================  ========  ==========================================
stage                  time      result
=====================  ========  ==========================================
synthesis              2.0 min   1_2_yosys.v
floorplan              0.5 min   47.8% of the core
placement              14.3 min  global placement 10.0 min, eight chains of 1582 or 1583 flops
clock tree             5.6 min   registers at 3.036 to 3.311 ns (estimate)
=====================  ========  ==========================================

At placement every group met setup with ideal clocks (core_clk +0.143 ns,
``make place-report``), and after the tree the flow read:

.. code-block:: text

   [INFO FLW-0958] Functional worst slack, setup -0.082 ns before the shift repair and -0.082 ns after it, hold 0.096 and 0.096 ns.

Global routing and the clock hub nets
-------------------------------------

The first global routing (commit 60e34a5) had no overflow, but its repair
ended far from closure, and the routing stage read the saved routes at:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0991] Saved global routes: setup -2.164 ns, hold -0.078 ns.

The worst path launched from a register whose clock came 2.2 ns late. The
hub buffer of core_clk region 0 drives the region's root 2 mm away, and
that net had been routed over 4.3 mm, east round the cache block, up the
slice channel and back west along the north edge, with 0.85 mm on met1 and
1.2 mm on met2:

.. code-block:: text

   4    0.137    0.282    3.117    4.205 ^ clkbuf_0_clock_hub_0_net/X (sky130_fd_sc_hd__clkbuf_16)
   clock_hub_0_net {'met1': 848.7, 'met2': 1214.4, 'met3': 1966.5, 'met4': 144.9}

Three more hub nets (regions 2, 3 and 5) had 0.2 to 0.9 mm on met1 or
met2. The tree's estimate had taken long clock nets on met3 and met4
(``flow/set_rc.tcl``). Routes of the tree database in sessions of their
own showed where that came from:

==========================================================  ==========================================
global route of ``4_cts.odb``                               clock_hub_0_net
==========================================================  ==========================================
as the stage runs it (timing known)                         the same detour as above
with ``-critical_nets_percentage 0``                        0.30 mm met1, 0.56 mm met2, 2.7 mm in all
with ``set_routing_layers -clock met3-met4`` first          the same detour as above
with ``-resistance_aware``                                  met3 and met4 only, 2.15 mm
==========================================================  ==========================================

With ``-resistance_aware`` every hub net stayed on met3 and met4, and only
the trunk's root net (from the pin to the hub, 0.75 mm) took met2. The
platform's clock layer range, which the floorplan stage sets, did not keep
any of the detoured nets off met1 and met2.

The second try (commits 89c13b6 and 91445fc) routed with
``-resistance_aware``, and the stock repair's incremental reroutes then
stopped, with the mode switched off after the first route too:

.. code-block:: text

   [ERROR GRT-0183] Net u_regs/net36309: heap underflow during 3D maze routing.

The third (commit cbc07de, ``flow/pre_global_route.tcl``) routes the
first time with ``-resistance_aware`` and skips the stage's stock repair.
The routing stage repairs slew, capacitance and timing on the saved routes
in a session of its own (``flow/pre_detail_route.tcl``), as it did before,
and its incremental reroutes ran without an error. Global routing took
8.6 min, with no overflow:

.. code-block:: text

   Total          2408678        740811           30.76%             0 /  0 /  0
   [INFO FLW-0991] Saved global routes: setup -2.923 ns, hold 0.089 ns.
   [INFO FLW-0992] After the repair before detailed routing: setup -0.593 ns, hold -0.013 ns.

The -2.923 ns is before any repair (a decoder net with a 3.8 ns slew).
After the repair the worst endpoint was ``u_stream_fifo/window_data[347]``,
the window refill from the decoder's pop, with 20 endpoints failing and a
TNS of -5.0 ns, against -0.084 ns on run closure-11's routed database.

A floorplan trial beside the run's detailed routing took the lanes' strip
density from 0.5 to 0.65 (lane strip 200 um, 343 um between the FIFO
column and the cache), to give the engine and decoder back some of the
width they lost. At placement it read core_clk -0.451 ns with ideal clocks
(the engine's ``last_q``), against +0.143 ns with the 260 um strip, so it
was stopped there and the floorplan was kept.

Detailed routing
----------------

Detailed routing took 1 h 58 min at 12 threads and stopped at its cap of
20 passes with 41 markers left, against 2 on closure-8's routed database.
The passes from the eighth on took 8 to 10 minutes each on a few workers
(the load fell to two or three cores), and the markers fell slowly:

.. code-block:: text

   pass     0       1       2       3      4      5      6      7      8      9   ...  20
   markers  107234  68846   63637   17619  6845   3874   2740   2196   2006   1689 ...  41

The routed database (``5_2_route.odb``, design area 2,684,199 um2 by
``report_design_area``, 54% of the core) read at the ECO's own extraction:

.. code-block:: text

   eco slack func/before slow setup -0.715 23 hold 0.271 0
   eco slack func/before fast setup 3.373 0 hold 0.043 0
   [INFO ANT-0002] Found 200 net violations.

against -0.084 ns and 125 antenna nets on closure-11's routed database.
A timing session on the same database and extraction (``scripts/load_corner.tcl``)
read a TNS of -7.10 ns at ss. The worst endpoints are the stream FIFO's
window words, refilled under the decoder's pop, as after the repair before
routing, then two scan outputs against their functional budget and the
decoder's parse register:

.. code-block:: text

   u_stream_fifo/window_data[347]$_DFF_PN0_/D   14.23   14.94   -0.71 (VIOLATED)
   u_stream_fifo/window_data[283]$_DFF_PN0_/D   14.25   14.91   -0.66 (VIOLATED)
   u_stream_fifo/window[475]$_DFF_PN0_/D        14.27   14.91   -0.63 (VIOLATED)
   scan_out[0] (output)                          6.12    6.55   -0.42 (VIOLATED)
   u_decoder/parsed[355]$_DFFE_PN0P_/D          14.51   14.86   -0.35 (VIOLATED)

ECO
---

The first ECO session (commit cbc07de) stopped after its antenna edits:

.. code-block:: text

   [INFO FLW-0967] func: eco_antenna_buffer_0 drives u_cache/g_macro\[0\].u_sram/u_macro/addr1[6] for the antenna rule.
   [ERROR STA-1350] gate delay input variable is NaN
   Error: eco_repair.tcl, 288 STA-1350

Debug sessions on the same database narrowed it down: the slew repair ran
through before the ECO's edits and with the stray-diode removal left out,
and a timing report through ``eco_antenna_buffer_0/A`` stopped on the same
error. That pin is the tied address bit of cache 0's unused port, so the
buffer was driven by a tie cell, which has no delay arc. Commit eb38a63
gives a tied macro pin over the antenna ratio a tie cell of its own beside
it; with it the session's slew repair ran through, and the ECO rounds were
started again on the routed database. The functional session then ran to
its end:

.. code-block:: text

   [INFO FLW-0966] func: eco_antenna_tie_0 drives u_cache/g_macro\[0\].u_sram/u_macro/addr1[6] (LO) for the antenna rule.
   [INFO FLW-0907] func: 283 diodes at 246 pins over the antenna ratio.
   [INFO FLW-0964] func: 446 nets changed, wires of 388 destroyed.
   eco slack func/repaired slow setup -0.052 3 hold 0.271 0
   eco slack func/repaired fast setup 3.466 0 hold 0.080 0

so the repair took setup from -0.715 to -0.052 ns at ss on estimated wires
for the changed nets. The shift session after it stopped as it read its
input:

.. code-block:: text

   [INFO FLW-0963] Parasitics estimated for 463 nets without wires.
   Signal 6 received
    6# sta::Table::findValueOrder2(float, float) const in /usr/local/bin/openroad.bin
    7# sta::CheckTableModel::checkDelay(...) const in /usr/local/bin/openroad.bin

The new tie cell's net to the SRAM pin had been given estimated parasitics,
and with no delay arc behind them the pin's check table could not be read.
Commit 51334fb leaves tie-driven nets without an estimate; the shift
session then read its slacks on the same input (setup +17.717 ns at ss,
hold +0.013 ns at ff), and the ECO rounds were started again. Their first
round ran its repair sessions through:

.. code-block:: text

   eco: 5_4_eco_func 158 s
   eco slack func/repaired slow setup -0.052 3 hold 0.271 0
   eco: 5_4_eco_shift 65 s
   eco slack shift/repaired fast setup 21.179 0 hold 0.051 0
   eco slack func/after-shift slow setup 0.092 0 hold 0.031 0

(the last line on the shift session's output with both sessions' changed
nets estimated), and its route session routed the changes to no marker
before its first diode pass, which added 135 diodes at 36 pins and routed
again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0907] route pass 1: 135 diodes at 36 pins over the antenna ratio.
   [INFO DRT-0199]   Number of violations = 2220.

The route session ended with no marker after its second diode pass, and
the round's report on the routed result, at its own extraction, read:

.. code-block:: text

   ECO round 1, worst slack in ns and violating endpoints (slow ss_100C_1v60, fast ff_n40C_1v95)
   eco slack func/final slow setup -1.590 62 hold 0.274 0
   eco slack func/final fast setup 2.958 0 hold 0.088 0
   eco slack shift/final slow setup 16.165 0 hold 0.338 0
   eco slack shift/final fast setup 20.583 0 hold 0.050 0
   antennas: [INFO ANT-0002] Found 0 net violations.
   eco slew func/final slow 257
   routing markers: 0 before the notch patches

The antenna nets and router markers are gone, but the routed repair lost
what the estimate had shown: setup -1.590 ns on 62 endpoints and 257 pins
over the slew limit at ss (closure-11's first round: +0.001 ns and 47 slew
pins). Round 2 started on that result as the work stopped, so the rounds,
the final database and its sign-off were not reached. Which nets the route
session lengthened was not looked at.

Not run
-------

Sign-off (``signoff run`` on a final database), the own checks (scan flush,
four-state reset check, clock, Gray and utilization reports) and the
hand-off views were not run on this layout. The logic checks of sign-off ran
on the global-route database's netlist: size, structure, crossings,
equivalence, RTL match and gate simulation passed (24 of 24 items), and the
crossings check failed, as it should, with one destination left out of the
reset waiver.

Left open
---------

* The ECO rounds on the routed database, with the fix above, and everything
  after them: sign-off in both modes, the own checks and the hand-off
  views. Until a run ends SIGNOFF PASS the mended RTL is not signed off.
* The worst path runs from the FIFO low SRAM's read data, launched on the
  falling edge, through five wire buffers and two long nets (1.15 ns on one
  of them) to the window words, which the placer put in the north strip
  above the first cache macro, about 1.5 mm from the read port
  (``window_data[347]`` at (1547, 1637) um, ``dout1[27]`` at (640, 1076) um).
  Closure-11 met the same class by +0.230 ns.
* Detailed routing took 1 h 58 min and ended at its pass cap with 41
  markers, where closure-8's took 50 to 85 min to 2. Where the last markers
  lie was not looked at.
