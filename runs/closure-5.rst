Closure pass 5, the closing run (closure-5)
===========================================

Run closure-5 is the closing run of the RTL frozen at commit cc2fb4a, with
the flow of commit 32239bc (placement density 0.50) and, for its routing
stage, commit 0f66f83 (no antenna round after detailed routing). Its stages
up to global routing are those of trial P5 (the same inputs and flow files
with the density of 0.50, copied from that trial's build folder); it ran the
routing stage and everything after it with 12 routing threads while no
other flow ran. The setting of commit 0f66f83 took effect in the routing
stage's session before its antenna step was reached, so the database is the
one that the committed flow builds.

Before detailed routing
-----------------------

The repair ahead of detailed routing (``flow/pre_detail_route.tcl``) gave
the same figures as in trial P5, so the routing stage repeats at a fixed
thread count:

===================================================  ===============  ===============
slow corner, global routes, fitted RC                closure-3        closure-5
===================================================  ===============  ===============
worst setup, saved global-route database             -1.004 ns        -0.829 ns
worst hold, saved global-route database              +0.062 ns        -0.196 ns
worst setup before detailed routing                  -0.162 ns        -0.100 ns
worst hold before detailed routing                   +0.062 ns        +0.091 ns
===================================================  ===============  ===============

Detailed routing
----------------

Markers after each pass, with its minutes at 12 threads, against
closure-3's route at eight threads:

=====  ======================  ======================
pass   closure-3 (minutes)     closure-5 (minutes)   
=====  ======================  ======================
0      79,057 (15)             71,667 (12)
1      54,549 (18)             47,097 (12)
2      51,245 (16)             45,773 (12)
3      14,365 (24)             9,776 (16)
4      5,982 (12)              3,700 (10)
5      3,328 (8)               2,169 (6)
6      2,277 (6)               1,247 (4)
7      1,888 (5)               1,036 (3)
8      1,678 (8)               871 (8)
9      1,311 (10)              778 (10)
10     727 (18)                475 (14)
11     511 (16)                235 (19)
12     440 (20)                157 (14)
13     352 (22)                138 (21)
14     297 (32)                136 (36)
15     254 (18)                123 (12)
16     stopped                 107 (31)
17                             106 (5)
18                             75 (17)
19                             60 (1)
=====  ======================  ======================

The route ended after its 20 passes with 56 markers (4 h 24 min for the
whole detailed route, of which pin access took 5 minutes). Passes 10 to
18 took 5 to 36 minutes each for fewer than 500 markers.

From pass 10 on, most markers lie in the same box as in closure-3: 370 of
the 475 after pass 10 are within x 900 to 1100 and y 1300 to 1500, met1
shorts and spacing on the decoder's nets at the north-west corner of the
upper-left cache macro. The density of 0.50 lowered the box's cells from
1,174 to 1,062 and its signal pins from 0.123 to 0.112 per um2, at a cell
utilization of 29% there (``5_1_grt.odb`` of closure-3 and closure-5). The
tail passes each use about 1.4 of the 12 threads.

Trial T3: fewer global routes through the box
---------------------------------------------

Trial T3 started from closure-5's tree database and lowered the global
router's capacity in the box alone (``set_global_routing_region_adjustment``
on x 860 to 1075 and y 1300 to 1500: met1 0.60, met2 0.50, met3 0.35, on top
of the block's 0.20, 0.20 and 0.10), to make the global routes leave room
that the detailed router can use. A first try with the box reaching over
the macro and met4 included wrapped edges of no capacity round to 65,531
tracks (GRT-0114, 68 warnings) and was stopped. The second try routed:

=========================================  ==============  ==============
figure                                     closure-5       T3
=========================================  ==============  ==============
global-route overflow                      0               65
overflow inside the box                    -               43 of 47 regions
global-route wire length                   5.66 m          6.24 m
=========================================  ==============  ==============

The box's own pins need the capacity that the trial took away: the demand
is made by the decoder cells placed in the box, not by routes that pass
through it. T3 was stopped after global routing, since it overflowed. With
P5 (density, this run) and P6 (a soft blockage over the corner, record
closure-3) it is the third attempt at the hot spot. The cause that stands is
the concentration of decoder logic at the macro's corner; a cure has to
spread or move that logic (for example a fence or region for the decoder
away from the corner, or padding on its cells), which needs a new placement.

Sign-off
--------

``signoff run signoff/pvd.toml --record -j 10`` ran on the final database
at commit 0f66f83 (signoff 1.6d); its figures are in ``runs/signoff.csv``.
The own checks (``make own-checks``) and the hand-off views (``make
handoff``, ``make handoff-check``, ``make handoff-check-fails``) ran on the
same database with sign-off's extracted parasitics. Sign-off ended:

.. code-block:: text

   SIGNOFF FAIL pvd (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

Routing, DRC and LVS failed on the routing markers. Slack and clocks
failed only on their pending rows from run signoff-2, under which nothing
failed any more ("nothing fails under the pending row ...: remove the
row"); those rows are removed, and the pending list now holds this run's
misses. Antenna and electrical failed under their rows.

=================================================  =======================  =======================
figure                                             signoff-2                closure-5
=================================================  =======================  =======================
worst setup, func, ss                              -1.55 ns (197)           +0.018 ns
worst hold, func, ff                               met                      +0.057 ns
worst hold, shift, ss / ff                         -1.03 / -0.48 ns         +0.367 / +0.057 ns
core_clk insertion at ss (own report)              4.27 ns                  3.346 ns
core_clk skew at ss / ff (own report)              1.36 / 0.47 ns           0.607 / 0.194 ns
lane insertion at ss, worst (own report)           2.53 ns                  2.386 ns
sign-off clocks check (port skew, clock-pin slew)  2 misses                 pass
slew misses at ss (limit 1 ns)                     11,896, worst 6.8 ns     136, worst 1.849 ns
antenna nets                                       7                        119
detailed-route markers at the end                  0                        56 (6 shorts)
static IR drop, VDD / VSS                          0.36% / 0.36%            0.36% / 0.37%
power (typical, sign-off workload)                 138.3 mW                 140.4 mW
utilization at the end                             50.0%                    51.1%
Gray buses, worst delay / skew at ss               1.03 / 0.25 ns           2.330 / 0.389 ns
DRC / LVS                                          clean / clean            22 / 4 shorts
=================================================  =======================  =======================

Worst path of each class at ss (func, extracted parasitics), from
sign-off's timing report:

=========================================================  =========  ======================
class (start to end)                                       slack      endpoints under 0.3 ns
=========================================================  =========  ======================
descriptor SRAM ``dout0`` to ``u_regs/core_rdata_q``       +0.018 ns  48
loop engine ``last_q`` to ``at_end_q``                     +0.040 ns  5
stream FIFO ``window_data`` to decoder ``parsed``          +0.077 ns  87
FIFO SRAM ``dout1`` to ``window_data``                     +0.086 ns  80
decoder ``offset`` to ``parsed``                           +0.138 ns  1
lane buffer to expander and engine (synchronized flags)    +0.736 ns  0
cache SRAM ``dout0`` after the falling edge to ``e4_vector``  +1.924 ns  0
APB table readback, ``command_addr_q`` to ``core_rdata_q``    +2.417 ns  0
=========================================================  =========  ======================

The readback that failed by 1.55 ns in signoff-2 now takes two cycles and
has +2.417 ns; its SRAM read half is the worst path of the block. Five
classes are within 0.3 ns of failing at ss, so the margin asked for is not
there yet. The cache read, the known risk, has +1.924 ns.

Own checks and hand-off
-----------------------

* Scan flush: pass, 8 chains of 1281 to 1282 flops, 2,628 shift cycles.
* Four-state reset check on the final netlist: pass.
* Utilization: 46.1% at the floorplan, 51.1% at the end (ceiling 68%).
* Clock report at ss: core_clk skew 0.607 ns against 0.6 ns (MISS),
  insertion 3.346 ns; every lane within 0.11 ns of skew and 2.39 ns of
  insertion. At ff every domain is within its limits.
* Gray pointer buses at ss and ff: within their limits
  (``runs/gray-closure-5.rst``).
* Hand-off views: built; 850 port arcs of each corner's model within 6 ps
  of the block's own timing; each check failed on its bad input.

What is open, and why
---------------------

* Routing: 56 markers, 50 of them in the decoder box (picture
  ``closure-5-markers.png``). The three attempts above did not clear the
  cause, which needs a new placement of the decoder logic there.
* Antennas: 119 nets, worst ``desc_wdata[20]`` on met3 (ratio 1,909
  against 400). The antenna round after detailed routing was taken out
  (commit 0f66f83) because its reroute runs the same 20 passes through the
  hot spot; the round on the routed database (``make eco``) was not run.
* Slew: the branch ``pvd_test_clk`` from one clkbuf_16 to the five clock
  muxes' test inputs carries 60 antenna diodes as well, and reaches the
  muxes with 1.849 ns at ss. Two buf_12 nets into ``u_regs/core_rdata_q[7]``
  and ``[12]`` carry 32 and 23 diodes, and cache macro 0's ``addr0`` pins
  are over too. The diodes of the antenna repair load the nets that they
  protect; a buffer beside the far pins of such a net (for the branch, in
  ``flow/post_cts.tcl``, which builds it) is the fix at the cause, and has
  not been run.
* core_clk skew: 7 ps over at ss.

.. image:: closure-5.png

The picture is the final layout with fill (``scripts/layout_image.py``).


Release run
-----------

``signoff run signoff/pvd.toml --release -j 12 --out build/signoff/pvd.release``
ran on the same database at commit 0dc6e79, which holds this record and is
tagged ``v1.0``. Slack and clocks passed, and the record check found the
figures of ``runs/signoff.csv`` again (18 of 18). It ended:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 208 s
   FAIL  electrical   15 of 19 items passed, 344 s
   PASS  slack        48 of 48 items passed, 348 s
   PASS  clocks       25 of 25 items passed, 644 s
   FAIL  routing      4 of 10 items passed, 897 s
   FAIL  lvs          10 of 11 items passed, 1509 s
   FAIL  drc          3 of 7 items passed, 2583 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL pvd (not signed off): 25 passed; failed: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults
