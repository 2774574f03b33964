Closure pass 6 (closure-6)
==========================

Run closure-6 is a full run of the RTL frozen at commit cc2fb4a, from
synthesis to sign-off, in one build folder, with the flow of commit 26daa99.
Every stage ran from the committed files; the routing stage ran with 12
threads while no other flow ran. It changes four things against run
closure-5, each for a cause that closure-5's reports showed.

What changed, and why
---------------------

============================================  ==========================================================
change (commit)                               cause in run closure-5
============================================  ==========================================================
no ``a222oi_1`` in synthesis (4dcb315)        the cell, 609 of some 57,000 instances, sat under 1,024
                                              of the 2,169 routing markers after pass 5, 253 of 475
                                              after pass 10, 85 of 123 after pass 15 and 44 of the
                                              56 at the end (marker reports ``5_route_drc.rpt-N``
                                              against the final database)
repeaters on the clock muxes' test branch     ``pvd_test_clk``, one clkbuf_16 for 3.3 mm of wire to
(4dcb315, 440399a)                            five mux inputs: 1.85 ns of slew at ss and 60 diodes
1,000 um wire limit on every later            the stock limit is about 2 mm (RSZ-0058: 2,061 um);
``repair_design`` (4dcb315)                   long nets into few pins drew diodes and slew
slew repair ahead of the last antenna         the diodes of that repair came after the flow's last
repair aims 30% below the limit, with         slew repair; decoder scan-enable pins at 1.33 ns
``scan_en`` and ``test_mode`` free (39185d3)
ten regions of core_clk sinks (a437747)       see the tree below
============================================  ==========================================================

The antenna round after detailed routing was switched on (4dcb315) and off
again (26daa99) during this run; see Detailed routing.

Probes behind the settings
--------------------------

All on closure-5's databases, in sessions of their own; none of them
changed a database of this run.

* Test clock branch on closure-5's tree database, placement estimates at
  ss: clkbuf_8 every 600 um gave the mux inputs 0.32 to 0.37 ns of slew and
  arrivals of 2.26 to 3.75 ns (unbuffered: 1.99 to 2.13 ns); clkbuf_16
  every 900 um 0.30 to 0.34 ns and 1.86 to 2.71 ns; every 1,100 um 0.27 to
  0.50 ns and 1.62 to 2.50 ns. The flow uses clkbuf_16 every 900 um.
* A slew repair after the antenna repair, in the routing stage's session:
  every order tried (plain, after an incremental global route, with the
  parasitics source set again) stopped with EST-0104 (inconsistent
  parasitics state). The repair therefore stays ahead of the antenna repair,
  with a larger margin.
* That repair's margin on closure-5's saved global routes (``repair_design``
  alone, worst setup after it): margin 20, 103 slew misses found, 58 cells
  resized, -0.782 ns; margin 30, 592 found, 421 resized, -0.765 ns; margin
  50, 5,879 found, 4,818 resized, and the timing repair after it ended at
  -0.354 ns against closure-5's -0.101 ns. The flow uses 30.
* A slew repair in the ECO round's functional session on closure-5's routed
  database stopped with GRT-0703 (no segment of the routing at a pin),
  with the long-wire repair on and off; the round has no such repair.

Placement and tree
------------------

Synthesis without ``a222oi_1`` gave 44,715 cells and 2,222,702 um2 (run
signoff-2's synthesis of the earlier RTL: 43,286 cells, 2,215,460 um2). The
first tree of this run, with eight regions, balanced core_clk to its latest
region at 3.711 ns at ss (placement estimate, against 3.5 ns): the
clustering put 262 sinks around the FIFO macros' north-west corner into one
region. Trials on this run's placed database with nine and ten regions
(``PVD_TRUNK_REGIONS``) gave 3.728 ns and 3.444 ns; the flow now uses ten
(commit a437747), and the run went on from a new tree stage, which repeated
the trial's balance to the picosecond. The first tree stage had stopped
once with EST-0104 in the test branch's ``insert_buffer`` (fixed in
440399a by an estimate after the branch's database edits). During the
second tree stage (eight regions, later superseded) a second ``make
finish`` was started beside the running one and stopped within seconds,
before it wrote a database; only that stage's log lost its first lines.

At the tree stage the test branch got three repeaters to the lane muxes and
two to the APB mux; the mux inputs see core_clk 1.91 to 2.75 ns after the
pin at ss with 0.09 to 0.36 ns of slew (placement estimate).

Global routing
--------------

=============================================  ============  ============
figure                                         closure-5     closure-6
=============================================  ============  ============
overflow after the first route                 0             39 (met3 37)
overflow after the repairs                     0             2
wire length                                    5.66 m        5.91 m
diodes inserted (five rounds)                  5,821         5,204
worst setup at the end of the stage (ss)       -0.143 ns     -0.038 ns
stage time                                     17.8 min      32.2 min
=============================================  ============  ============

The two overflows left are single tracks of zero capacity at the FIFO low
macro's top edge (y 1076 to 1083), on an SRAM output stub and one FIFO net.

Before detailed routing
-----------------------

===================================================  ===============  ===============
slow corner, global routes, fitted RC                closure-5        closure-6
===================================================  ===============  ===============
worst setup, saved global-route database             -0.829 ns        -1.013 ns
slew misses found by the repair                      97 (margin 20)   529 (margin 30)
worst setup before detailed routing                  -0.100 ns        -0.407 ns
worst hold before detailed routing                   +0.091 ns        +0.086 ns
===================================================  ===============  ===============

The timing repair ended at -0.407 ns on three endpoints
(``u_stream_fifo/stored_words[8]`` the worst), 0.9 ns of negative slack in
all.

Detailed routing
----------------

Markers after each pass, with its minutes at 12 threads:

=====  ======================  ======================
pass   closure-5 (minutes)     closure-6 (minutes)
=====  ======================  ======================
0      71,667 (12)             64,294 (7)
1      47,097 (12)             38,094 (7)
2      45,773 (12)             36,021 (6)
3      9,776 (16)              6,379 (8)
4      3,700 (10)              2,036 (4)
5      2,169 (6)               1,505 (3)
6      1,247 (4)               932 (2)
7      1,036 (3)               692 (1)
8      871 (8)                 666 (4)
9      778 (10)                615 (5)
10     475 (14)                291 (4)
11     235 (19)                170 (7)
12     157 (14)                80 (2)
13     138 (21)                77 (6)
14     136 (36)                47 (5)
15     123 (12)                45 (9)
16     107 (31)                45 (10)
17     106 (5)                 49 (2)
18     75 (17)                 34 (1)
19     60 (1)                  14 (0)
20     56 (end)                12 (0)
=====  ======================  ======================

The whole detailed route took 1 h 33 min against 4 h 24 min. Without
``a222oi_1`` the decoder box at the upper-left cache macro's corner still
held most markers in the middle passes (at pass 5, 959 of 1,505 within x
1000 to 1200 and y 1300 to 1500, on ``a22oi_1`` and ``a221oi_1`` pins and
between cells; 162 more at the lower-left cache macro's south-west corner),
but they cleared: at the end one met2 spacing marker is left there. The
other 11 are met4 spacing at y 481.25 to 481.44 um, the lower cache
macros' bottom edge, on SRAM output stubs (``sram_out_110``, ``_115``,
``_121``, ``_125``) and two other nets: the router's met4 access to those
pins sits against the macro's edge. Closure-5 had six of them.

The antenna round after detailed routing was on in commit 4dcb315. After
pass 14 the route still held 47 markers at 2 to 10 minutes a pass, and the
round routes again with the same cap of 20 passes while markers are left,
so the round was switched off in the running session before its antenna
step (the variable ``MAX_REPAIR_ANTENNAS_ITER_DRT`` removed from the
process's environment with gdb) and in the committed flow (26daa99); the
database is the one that the committed flow builds. The check after the
route found 118 nets over the ratio.

Run time, synthesis to the end of detailed routing: synthesis 3.4 min,
floorplan 0.9 min, placement 27.2 min, tree 10.3 min, global routing
32.2 min, routing stage 1 h 41 min (the route 1 h 33 min of it), in all
2 h 56 min; fill, merge and the final report took 4.7 min more.

Sign-off
--------

``signoff run signoff/pvd.toml --record -j 12`` ran on the final database
at commit 26daa99 (signoff 1.6d); its figures are in ``runs/signoff.csv``.
The own checks and the hand-off views ran on the same database with
sign-off's extracted parasitics. Sign-off ended:

.. code-block:: text

   SIGNOFF FAIL pvd (not signed off): 22 passed; failed: lvs, slack, clocks; open: routing, antenna, drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

LVS failed only on closure-5's pending row, under which nothing failed any
more: the layout matches the netlist, and the row is removed. Slack and
clocks failed with no row; routing, antenna, DRC and electrical failed
under theirs. The pending list now holds this run's misses.

=================================================  =======================  =======================
figure                                             closure-5                closure-6
=================================================  =======================  =======================
worst setup, func, ss                              +0.018 ns                **-0.151 ns (3)**
worst hold, func, ff                               +0.057 ns                +0.074 ns
worst hold, shift, ss / ff                         +0.367 / +0.057 ns       +0.338 / **-0.002 ns (1)**
core_clk insertion at ss (own report)              3.346 ns                 3.319 ns
core_clk skew at ss / ff (own report)              **0.607** / 0.194 ns     **0.721** / 0.240 ns
lane insertion at ss, worst (own report)           2.386 ns                 2.291 ns
sign-off clocks check                              pass                     **clock-pin slew at tt, 287 ps on 22 pins**
slew misses at ss / tt (limit 1 ns)                **136 / 57**             **61 / 2**
worst slew at ss                                   1.849 ns (test branch)   1.508 ns (FIFO net)
antenna nets                                       **119**                  **118**
detailed-route markers at the end                  **56 (6 shorts)**        **12 (no short)**
DRC                                                **22**                   **7 (m4.2 6, m2.2 1)**
LVS                                                **4 shorts**             clean
static IR drop, VDD / VSS                          0.36% / 0.37%            0.36% / 0.37%
power (typical, sign-off workload)                 140.4 mW                 141.1 mW
utilization at the end                             51.1%                    51.5%
Gray buses, worst delay / skew at ss               2.330 / 0.389 ns         3.318 / **1.159 ns**
detailed route time, 12 threads                    4 h 24 min               1 h 33 min
=================================================  =======================  =======================

Figures in bold miss their limit.

Worst path of each class at ss (func, extracted parasitics), from
sign-off's endpoint slacks:

=============================================================  =========  ======================
class (start to end)                                           slack      endpoints under 0.3 ns
=============================================================  =========  ======================
descriptor SRAM ``dout0`` to ``u_regs/core_rdata_q``           -0.151 ns  13
FIFO high SRAM ``dout1`` to ``window_data`` / ``window``       +0.015 ns  89
FIFO low SRAM ``dout1`` to ``window_data`` / ``window``        +0.074 ns  38
stream FIFO ``window_data`` to decoder ``parsed``              +0.084 ns  33
loop engine ``last_q`` to ``at_end_q``                         +0.091 ns  2
decoder ``parsed`` to FIFO ``stored_words``                    +0.100 ns  2
descriptor SRAM ``dout1`` to engine ``slot_q``                 +0.133 ns  6
decoder ``offset`` to ``parsed``                               +0.158 ns  2
loop engine end compare to ``length_q``, ``last_q``            +0.260 ns  4
loop engine ``fill_end_q`` to ``request_q``                    +0.287 ns  1
APB readback, ``command_addr_q`` to ``core_rdata_q``           +0.289 ns  1
cache SRAM ``dout0`` after the falling edge to ``e4_vector``   +0.946 ns  0
=============================================================  =========  ======================

The readback's SRAM half misses by 0.151 ns: before detailed routing the
flow's estimate already read -0.407 ns on three FIFO endpoints, against
-0.100 ns in closure-5, after 5,204 diodes from the antenna repair at global
routing had loaded the nets (the saved global-route database read
-1.013 ns against -0.829 ns). The cache read, the known risk, has
+0.946 ns (closure-5: +1.924 ns).

Own checks and hand-off
-----------------------

* Scan flush: pass, 8 chains of 1281 to 1282 flops, 2,628 shift cycles.
* Four-state reset check on the final netlist: pass.
* Utilization: 51.45% at the end (ceiling 68%).
* Clock report at ss: core_clk skew 0.721 ns against 0.6 ns (MISS),
  insertion 3.319 ns, earliest register at 2.597 ns and latest
  ``u_deskew/fifo_wr_data[14]``; lanes within 0.103 ns of skew and
  2.291 ns of insertion, APB clock 0.075 ns. At ff every domain is within
  its limits (core_clk 0.240 ns, 1.237 ns).
* Gray pointer buses at ss: lane 2's read pointer into ``lane_clk2`` has
  1.159 ns of bit skew against 1.0 ns (MISS); every other bus at ss, and
  every bus at ff, within its limits (``runs/gray-closure-6.rst``).
* Hand-off views: built; 850 port arcs of each corner's model within the
  check's bounds; each check failed on its bad input.

ECO round on this database
--------------------------

``scripts/eco_round.sh`` (the stage behind ``make eco``) ran on this
run's routed database at 4 threads with one antenna round. Its first try
stopped in the functional session with GRT-0703 at the first buffer
removal of ``repair_timing``; with buffer removal off (commit 59b9c86) the sessions ran:

==========================================  ==================  ==================
figure (the round's own extraction)         before              repaired (estimate)
==========================================  ==================  ==================
setup, func, ss                             -0.151 ns (3)       +0.016 ns
hold, func, ff                              +0.074 ns           +0.074 ns
hold, shift, ff                             -0.002 ns (1)       +0.055 ns
nets changed, func / shift                                      65 / 12
buffers put at SRAM inputs for antennas                         14
==========================================  ==================  ==================

Functional setup at ss after the shift repair read +0.067 ns. The route
session then stopped three times with DRT-1231, each time in its first pass
(about 10 minutes a session, pin access included) and each time on a
different flop's ``RESET_B`` pin that the repair had not touched:
``g_lane[1].u_buffer/rd_data[6]``, ``u_expander/g_pin[19].u_slice/symbol_q[1]``
and ``u_engine/number_q[70]``. The round destroys the wires of each named
pin's net before the next session, as planned after run eco-2, but a new
pin came up each time, and after its third session the round failed as it
should, with no database written. The repaired timing is therefore an
estimate only; the cause of the lost access points (pins of unchanged
cells, all on the reset nets) was not found.
