Closure pass 7 (closure-7)
==========================

Run closure-7 takes run closure-6's placed database (its synthesis,
floorplan and placement are unchanged, so those stages were not run again)
through a new tree stage, global and detailed routing, the ECO round, now
part of ``make finish``, and sign-off, with the flow of commit c2ced8b.
The routing stage ran with 12 threads and the ECO round with 12 while no
other flow ran. Each change answers a miss of closure-6.

What changed, and why
---------------------

=============================================  ==========================================================
change (commit)                                cause in run closure-6
=============================================  ==========================================================
a core_clk region under 200 sinks joins its    the tree builder gave the 108 sinks of one region no
nearest neighbour (7c172b4)                    leaf clusters; 22 registers hung on one 952 um leaf net,
                                               287 ps of clock-pin slew at tt
a delay cell in front of each leaf buffer      leaves inside a region spread by up to 0.9 ns at ss;
that arrives 0.2 ns or more before the         core skew 0.721 ns extracted
latest leaf (c01f92b)
shift hold repair without delay cells over     the repair padded the Gray read pointers with whole
about 0.5 ns (ce5b139)                         dlygate4sd3_1 cells (1.26 ns at ss), one on some bits
                                               and two on others: 1.159 ns of bit skew on lane 2
ECO route destroys the wires of the reset      the round's route stopped three times with DRT-1231 on
nets on ``sdfrtp_1`` in R0 first, and          such pins (see Probes); ``make eco`` ran on request only
``make finish`` runs the round (5878e5a)
=============================================  ==========================================================

Probes behind the settings
--------------------------

* Route of closure-6's routed and filled database with nothing changed
  (``flow/eco_route.tcl``, 4 threads): it stopped in its first pass with
  DRT-1231 on ``g_lane[1].u_buffer/rd_data[6]`` ``RESET_B``, the pin on
  which the ECO round's first attempt had stopped. All three pins that had
  stopped the round were ``RESET_B`` of ``sdfrtp_1`` in R0 (2,420 such
  flops, 347 reset nets). With those nets' wires destroyed first, the same
  route passed: 3,330 markers after its first pass, 20 after the fifth and
  2 at the end (of closure-6's 12), in 14 min 21 s of detailed routing.
* Tree trials on closure-6's placed database (placement estimates, ss):
  ten regions with the two regions under 250 sinks joined, with and without
  the tree builder's ``-balance_levels`` (identical arrivals, the option
  changed nothing), and with the one region under 200 joined. The last
  balanced core_clk to 3.335 ns against 3.444 ns, and its longest net that
  drives registers is a leaf cluster's. With the leaf delay cells on the
  same tree: registers at 3.079 to 3.304 ns against 2.609 to 3.252 ns.
* Shift hold repair on that tree's functional database without the long
  delay cells: 155 hold cells instead of 34, shift hold +0.050 ns; Gray read
  pointer skew at ss (placement estimate) 0.901 -> 0.425 ns on lane 0 and
  0.918 -> 0.372 ns on lane 2.
* A delay budget of 3.2 ns on every Gray pointer bit in the repair sessions
  (tree stage of a first attempt): the functional repair sped the read
  pointers up, the shift repair padded them again for hold at ff, and
  functional setup fell from +0.011 to -0.901 ns, which stops the stage
  (FLW-0959). The budget was taken out (68430dd); the read pointers' shift
  hold needs their delay.
* SRAMs lifted 0.15 um off their row boundaries, so that the router's met4
  jog under a bottom-edge pin keeps 0.34 um from the pin end instead of
  0.19 um: on closure-6's routed database, with the lower cache macros
  moved in memory and the routes kept, the router's own check found none of
  the 11 met4 markers at their edge (moves of +0.11 to +0.20 um cleared
  them, +0.10 um did not). A full run from the floorplan with the lift
  (second attempt of this run) overflowed 73 times in its first global
  route (met2 48), along the descriptor SRAM's and the upper cache macros'
  top edges, and the timing repair at global routing stalled at -0.98 ns on
  1,055 endpoints (before it: worst -1.81 ns, total -914 ns, against
  -0.57 ns and -42 ns on closure-6's routes), and the run was stopped
  there. The lift was reverted
  (c2ced8b) and the run restarted from closure-6's placement.

Tree
----

The tree stage took 8.5 min. One region of 108 sinks joined its
neighbour, leaving nine regions and the gate branch, balanced to 3.335 ns
at ss (placement estimate). The leaf balance put 43 delay cells in front of
212 leaf buffers and read the leaves' registers at 3.079 to 3.304 ns. The
shift hold repair added 150 cells (closure-6: 34), and functional setup at
the end of the stage was +0.033 ns (closure-6: +0.003 ns).

The own clock report on the tree database (placement estimate, ss) still
read core_clk skew 0.728 ns, with ``u_deskew/fifo_wr_data[61]`` the
earliest register at 2.609 ns. Two faults in the leaf balance showed up
there, both fixed after the run (see Changed after the run): the tree
builder's dummy loads made 505 of the 717 leaves look like nets that drive
buffers, so they were skipped, and registers left on upper tree nets were
not balanced at all. The Gray report on the same database had every bus
within 0.43 ns of bit skew (closure-6's tree: 0.90 ns on lane 0's read
pointer, 0.92 ns on lane 2's).

Global routing
--------------

=============================================  ============  ============
figure                                         closure-6     closure-7
=============================================  ============  ============
overflow after the first route                 39            37 (met3 33)
overflow after the repairs                     2             4
wire length                                    5.91 m        5.91 m
diodes inserted (five rounds)                  5,204         4,904
worst setup at the end of the stage (ss)       -0.038 ns     -0.329 ns
stage time                                     32.2 min      27.7 min
=============================================  ============  ============

The four overflows left are single tracks of zero capacity at the FIFO low
macro's top edge (y 1076 to 1083), as in closure-6. The stage's timing
repair ended on four readback endpoints (``u_regs/core_rdata_q``).

Before detailed routing
-----------------------

===================================================  ===============  ===============
slow corner, global routes, fitted RC                closure-6        closure-7
===================================================  ===============  ===============
worst setup, saved global-route database             -1.013 ns        -0.818 ns
slew misses found by the repair                      529 (margin 30)  500 (margin 30)
worst setup before detailed routing                  -0.407 ns        -0.083 ns
worst hold before detailed routing                   +0.086 ns        +0.084 ns
===================================================  ===============  ===============

Detailed routing
----------------

Markers after each pass, with its minutes at 12 threads:

=====  ======================  ======================
pass   closure-6 (minutes)     closure-7 (minutes)
=====  ======================  ======================
0      64,294 (7)              63,100 (7)
1      38,094 (7)              37,155 (7)
2      36,021 (6)              34,994 (7)
3      6,379 (8)               6,477 (8)
4      2,036 (4)               1,897 (4)
5      1,505 (3)               952 (3)
6      932 (2)                 496 (2)
7      692 (1)                 291 (1)
8      666 (4)                 254 (2)
9      615 (5)                 186 (2)
10     291 (4)                 157 (4)
11     170 (7)                 64 (4)
12     80 (2)                  53 (4)
13     77 (6)                  17 (0)
14     47 (5)                  17 (0)
15     45 (9)                  17 (0)
16     45 (10)                 2 (3)
17     49 (2)                  5 (0)
18     34 (1)                  3 (0)
19     14 (0)                  3 (0)
20     12 (0)                  2 (0)
=====  ======================  ======================

The detailed route took 57.5 min (closure-6: 1 h 33 min) and the routing
stage 1 h 6 min. Both markers left are one met4 spacing break on
``sram_out_110`` at the lower cache macro's bottom edge (x 2139.6 um,
y 481.3 um), the place where closure-6 had 11; the decoder box is clear.
The check after the route found 109 nets over the antenna ratio.

ECO round
---------

``make finish`` ran the round (``scripts/eco_round.sh``) on the routed and
filled database at 12 threads, with two antenna rounds; it took 45 min.

===========================================  =====================  =====================
figure (the round's own extraction, ss/ff)   routed database        after the round
===========================================  =====================  =====================
setup, func, ss                              -0.050 ns (2)          **-0.290 ns (1)**
hold, func, ff                               +0.039 ns              +0.055 ns
hold, shift, ss / ff                         +0.366 / +0.055 ns     +0.366 / +0.055 ns
routing markers                              2                      6
antenna nets                                 109                    6
===========================================  =====================  =====================

The functional session put 15 buffers in front of SRAM inputs for the
antenna rule, repaired 3 slews and setup to +0.052 ns (estimate, 58 nets
changed); the shift session found nothing to do, and functional setup after
it read +0.061 ns. The route session destroyed the wires of 348 reset nets
on ``sdfrtp_1`` in R0 and passed its first pass without DRT-1231 (4,102
markers, 2 after 20 passes). The first antenna round inserted 129 diodes
(102 nets to 11, 4 markers after its route), the second 30 (11 nets to 6,
6 markers).

The round's final timing is worse than its repair: the only setup miss,
-0.290 ns on ``u_regs/core_rdata_q[10]`` (descriptor SRAM ``dout0`` after
the falling edge, the readback's SRAM half), ends on a 0.37 pF net whose
slew at the ``sedfxtp_1`` D pin (0.29 ns) costs 0.98 ns of setup time. The
round repairs timing before its route and its antenna rounds and does not
look at timing again afterwards, so diodes and reroutes after the repair
are not repaired. That order is the next change for the round.

Sign-off
--------

``signoff run signoff/pvd.toml --record -j 12`` ran on the final database
at commit c2ced8b (signoff 1.6d); its figures are in ``runs/signoff.csv``.
The own checks and the hand-off views ran on the same database with
sign-off's extracted parasitics. Sign-off ended:

.. code-block:: text

   SIGNOFF OPEN pvd (not signed off): 23 passed; open: routing, antenna, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check that missed did so under its pending row, and no check failed
without one (closure-6: lvs, slack and clocks failed with none). The pending
list now holds this run's misses; the Gray row is gone.

=================================================  =======================  =======================
figure                                             closure-6                closure-7
=================================================  =======================  =======================
worst setup, func, ss                              **-0.151 ns (3)**        **-0.290 ns (1)**
worst hold, func, ff                               +0.074 ns                +0.055 ns
worst hold, shift, ss / ff                         +0.338 / **-0.002 ns**   +0.366 / +0.055 ns
core_clk insertion at ss (own report)              3.319 ns                 3.351 ns
core_clk skew at ss / ff (own report)              **0.721** / 0.240 ns     **0.722** / 0.236 ns
sign-off clocks check, clock-pin slew at tt        **287 ps on 22 pins**    **569 ps on 1 pin**
slew misses at ss / tt (limit 1 ns)                **61 / 2**               **4 / 0**
worst slew at ss                                   1.508 ns                 1.300 ns
antenna nets                                       **118**                  **6**
detailed-route markers at the end                  **12**                   **2 (one place)**
DRC                                                **7 (m4.2 6, m2.2 1)**   **1 (m4.2)**
LVS                                                clean                    clean
power (typical, sign-off workload)                 141.1 mW                 141.5 mW
utilization at the end                             51.45%                   51.46%
Gray buses, worst delay / skew at ss               3.318 / **1.159 ns**     3.023 / 0.423 ns
detailed route time, 12 threads                    1 h 33 min               57.5 min
=================================================  =======================  =======================

Figures in bold miss their limit. The one setup miss is the readback's
SRAM half (see ECO round); the clock-pin slew miss is
``u_deskew/fifo_wr_data[61]``, a register that the tree builder left on an
upper net, 0.5 mm from that net's other loads; the slew misses are on
``u_stream_fifo/rebuffer34675`` and three other nets that the ECO round's
setup repair buffered after its slew repair.

Own checks and hand-off
-----------------------

* Scan flush: pass, 8 chains of 1281 to 1282 flops, 2,628 shift cycles.
* Four-state reset check on the final netlist: pass.
* Utilization: 51.46% at the end (ceiling 68%).
* Clock report at ss: core_clk skew 0.722 ns against 0.6 ns (MISS),
  insertion 3.351 ns, earliest register ``u_stream_fifo/window[683]`` at
  2.628 ns, latest ``g_lane[0].u_buffer/rd_fetch_q[2]``; lanes within
  0.102 ns of skew and 2.294 ns of insertion. At ff every domain is within
  its limits (core_clk 0.236 ns, 1.238 ns).
* Gray pointer buses: every bus within its limits at ss and ff, worst bit
  skew 0.423 ns (``runs/gray-closure-7.rst``).
* Hand-off views: built; 850 port arcs of each corner's model within
  6 ps of the block's own timing; each check failed on its bad input.

Run time: tree 8.5 min, global routing 27.7 min, routing stage 1 h 6 min,
ECO round 45 min, finish 4.5 min, sign-off 45 min (DRC the longest check);
with closure-6's synthesis and placement (31 min) about 3 h 50 min.

Changed after the run (not yet routed)
--------------------------------------

The leaf balance (``flow/clock_leaf_balance.tcl``) now counts the tree
builder's dummy loads (buffers and inverters without an output net) as no
buffers, so a leaf that drives some is still balanced, and it gives each
register left on an upper tree net a delay cell of its own. A trial on
this run's tree database (placement estimate, ss) balanced 717 leaves with
440 more delay cells and one stray register: core_clk skew 0.728 ->
0.440 ns, insertion 3.336 -> 3.347 ns, worst setup -0.241 -> -0.321 ns
before any repair. It has not been through a tree stage, routing or
sign-off.

Layout
------

.. image:: closure-7.png

The final database; the router's two markers (one place, on
``sram_out_110``) are drawn in red in ``closure-7-markers.png``.

Noticed and left
----------------

* The ECO round's marker report lists the route's markers once per route
  call, so the round printed 6 markers for the two at one place.
* The readback's SRAM half (descriptor SRAM ``dout0`` after the falling
  edge to ``u_regs/core_rdata_q``) has been the worst class in three runs.
  A timing repair after the round's route and antenna rounds is the next
  step; a multicycle path there would need its proof.
* The met4 spacing break at the lower cache macros' bottom-edge pins is
  down to one place; the lift that cleared it in the router's check cost
  global routing too much, and a narrower fix (a routing blockage or an
  access rule at those pins) has not been tried.
