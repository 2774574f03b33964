Closure pass 8 (closure-8)
==========================

Run closure-8 takes run closure-6's placed database (synthesis, floorplan
and placement unchanged, so those stages were not run again) through a new
tree stage, global and detailed routing, the ECO round under
``make finish``, and sign-off, with the flow of commit c9ac980. The routing
stage and the ECO round ran with 12 threads while no other flow ran. Each
change answers a miss of closure-7.

What changed, and why
---------------------

=============================================  ==========================================================
change (commit)                                cause in run closure-7
=============================================  ==========================================================
the leaf balance counts the tree builder's     505 of 717 leaves looked like nets that drive buffers and
dummy loads as no buffers, and a register on   were skipped; ``u_deskew/fifo_wr_data[61]`` sat on an
an upper tree net gets a delay cell of its     upper tree net 0.5 mm from its other loads (569 ps of
own (56ccd88)                                  clock-pin slew at tt); core_clk skew 0.722 ns at ss
a second ECO round when the first leaves a     the round's setup repair read +0.052 ns on its placement
timing miss, kept only if its worst slack is   estimate and -0.290 ns once routed, on a net that it had
better (bbe779e)                               split
slew repair after the ECO setup repair         four pins over 1 ns at ss on nets that the setup repair
(bbe779e)                                      rebuffered after the slew repair
ECO antenna rounds with a 20% ratio margin     six nets 0.5 to 68% over the ratio after two rounds
(2bf204d)
same-net notch patch at macro pins after the   met4 spacing on ``sram_out_110``: the router's wrong-way
ECO route (dfc3abf)                            jog ends 0.19 um below the lower cache macro's
                                               ``dout0[14]`` pin, with part of the pin's width open
=============================================  ==========================================================

Probes behind the settings
--------------------------

* A wire length limit in the repair before detailed routing, on closure-7's
  saved global routes (``repair_design -max_wire_length``, 2 threads each):

  ===========  =================  ======================  ==============
  limit        buffers inserted   setup before routing    diodes added
  ===========  =================  ======================  ==============
  none         131                -0.081 ns               66
  800 um       385                -0.769 ns               76
  600 um       859                -0.460 ns               87
  ===========  =================  ======================  ==============

  The limit buffered the long readback and SRAM nets, and the timing
  repair after it did not win the delay back, so it was not adopted. The
  readback net that failed in closure-7 (``net34688``, 855 um from its
  ``buf_16`` driver to ``core_rdata_q[10]``, 25 diodes) stays a case for
  the timing repair.
* Notch patch on a copy of closure-7's ECO database: one patch of
  0.34 x 0.19 um on met4 at (2139.62, 481.25) um; ``check_drc`` in a 2 um
  window around it found no marker (2 before). On closure-6's final
  database the same step patched six pins, and the windows were clean.

Tree
----

The tree stage took 11.9 min (closure-7: 8.5 min). The hubs were balanced
to 3.335 ns at ss (placement estimate) as in closure-7. The corrected leaf
balance put 290 delay cells in front of the 717 leaf buffers and read
their registers at 2.993 to 3.300 ns, and it gave the one register left on
an upper tree net a delay cell of its own. The shift hold repair added 145
cells, and functional setup at the end of the stage was +0.041 ns
(closure-7: +0.033 ns).

The own clock report on the tree database (placement estimate, ss) read
core_clk skew 0.381 ns and insertion 3.287 ns (closure-7's tree:
0.728 ns and 3.336 ns), with every lane within 0.111 ns.

Global routing
--------------

=============================================  ============  ============
figure                                         closure-7     closure-8
=============================================  ============  ============
overflow after the first route                 37 (met3 33)  46 (met3 42)
overflow after the repairs                     4             3
wire length                                    5.91 m        5.92 m
diodes inserted (five rounds)                  4,904         5,442
worst setup at the end of the stage's repair   -0.329 ns     +0.047 ns
stage time                                     27.7 min      27.5 min
=============================================  ============  ============

The overflows left are single tracks of zero capacity at the FIFO low
macro's top edge (y 1076 to 1083), as in the last two runs.

Before detailed routing
-----------------------

===================================================  ===============  ===============
slow corner, global routes, fitted RC                closure-7        closure-8
===================================================  ===============  ===============
worst setup, saved global-route database             -0.818 ns        -0.783 ns
slew misses found by the repair                      500 (margin 30)  518 (margin 30)
worst setup before detailed routing                  -0.083 ns        -0.043 ns
worst hold before detailed routing                   +0.084 ns        +0.107 ns
===================================================  ===============  ===============

Detailed routing
----------------

Markers after each pass, with its minutes at 12 threads:

=====  ======================  ======================
pass   closure-7 (minutes)     closure-8 (minutes)
=====  ======================  ======================
0      63,100 (7)              63,283 (7)
1      37,155 (7)              38,064 (7)
2      34,994 (7)              35,926 (6)
3      6,477 (8)               6,666 (8)
4      1,897 (4)               1,635 (3)
5      952 (3)                 742 (3)
6      496 (2)                 530 (1)
7      291 (1)                 391 (2)
8      254 (2)                 155 (3)
9      186 (2)                 133 (4)
10     157 (4)                 104 (4)
11     64 (4)                  26 (2)
12     53 (4)                  9 (0)
13     17 (0)                  8 (0)
14     17 (0)                  8 (0)
15     17 (0)                  8 (0)
16     2 (3)                   3 (1)
17     5 (0)                   6 (0)
18     3 (0)                   4 (0)
19     3 (0)                   4 (0)
20     2 (0)                   2 (0)
=====  ======================  ======================

The routing stage took 59.7 min. The two markers left are again the met4
notch on ``sram_out_110`` under the lower cache macro's ``dout0[14]``
pin. The check after the route found 125 nets over the antenna ratio.

ECO round
---------

``make finish`` ran the round on the routed and filled database at 12
threads. Two first attempts were stopped in the route session's first
antenna round (see Antennas below), and the round ran a third time with
no antenna round; that run took 21 min.

===========================================  =====================  =====================
figure (the round's own extraction, ss/ff)   routed database        after the round
===========================================  =====================  =====================
setup, func, ss                              -0.084 ns (1)          +0.006 ns
hold, func, ff                               +0.059 ns              +0.059 ns
hold, shift, ss / ff                         +0.377 / +0.059 ns     +0.377 / +0.059 ns
routing markers                              2                      2, one notch patched
antenna nets                                 125                    118
===========================================  =====================  =====================

The functional session put 20 buffers in front of SRAM inputs for the
antenna rule, repaired 7 slews, then setup to +0.064 ns (its estimate, 56
nets changed), and its second slew repair found 2 slews and changed
nothing; the shift session found nothing to do, and functional setup after
it read +0.068 ns. The route session destroyed the wires of 348 reset nets
on ``sdfrtp_1`` in R0 and took 13 min (4,241 markers after its first
pass, 2 at the end, both the met4 notch on ``sram_out_110``), and the
notch step patched that one place. Setup met after the route, so the
second round did not run. The worst path is again the readback's SRAM
half, descriptor SRAM ``dout0[26]`` after the falling edge to
``u_regs/core_rdata_q[26]``, with 0.415 ns of slew at the ``sedfxtp_1``
D pin.

Antennas
~~~~~~~~

The first attempt ran with a 20% ratio margin on the round's antenna
repair (commit 2bf204d): its first round inserted 266 diodes for 118 nets,
and the reroute after it held at 261 to 266 markers from its sixth pass on,
at about two minutes a pass. The margin was reverted and the round ran
again: 140 diodes for the same 118 nets, and that reroute held at 87
markers from its sixth pass on, at two to five minutes a pass, where
closure-7's (129 diodes) had come down to 3. Both were stopped, since at
that pace the two rounds would have ended past the time of the run. The
round now runs no antenna round unless ``PVD_ECO_ANTENNA_ROUNDS`` asks
for it (c9ac980), and the 118 nets stand open.

A probe after the run repeated the round's route session on its own
repaired database (``flow/eco_route.tcl``, 10 threads, one antenna round,
routes capped at 8 passes, so that the router writes its marker report).
Its first route read as the run's pass by pass, it inserted the same 140 diodes, and the reroute
after them ended its eighth pass at 85 markers (15 antenna nets left).
All but two of them lie in one 200 x 200 um box at x 1000 to 1200 um,
y 1300 to 1500 um, the decoder logic beside the upper-left cache macro's
corner that was closure-5's and closure-6's marker box: 71 shorts on met1
to met3 and 12 spacing breaks, on ``window_data[263]`` (32),
``u_cache/net23261`` (13) and ten decoder nets. Six of the new diodes were
legalized into that box, among them the ones on ``window_data[263]`` and
``desc_we``. The other two markers are the met4 notch on
``sram_out_110``.

.. code-block:: text

   [INFO ANT-0002] Found 118 net violations.
   [INFO GRT-0015] Inserted 140 diodes.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO ANT-0002] Found 15 net violations.

Sign-off
--------

``signoff run signoff/pvd.toml --record -j 12`` ran on the final database
at commit c9ac980 (signoff 1.6d); its figures are in ``runs/signoff.csv``.
The own checks and the hand-off views ran on the same database with
sign-off's extracted parasitics. Sign-off ended:

.. code-block:: text

   SIGNOFF FAIL pvd (not signed off): 23 passed; failed: routing, drc, slack, clocks; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

Each of the four failures is the pending check, with every other item of
the check passed:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 989 s
           fail pending/*: nothing fails under the pending row pvd:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2678 s
           fail pending/*: nothing fails under the pending row pvd:drc: remove the row
   FAIL  slack        48 of 49 items passed, 602 s
           fail pending/*: nothing fails under the pending row pvd:slack: remove the row
   FAIL  clocks       25 of 26 items passed, 932 s
           fail pending/*: nothing fails under the pending row pvd:clocks: remove the row

The four rows, and the own clock report's ``clock_skew_core_clk`` row, are
removed. Sign-off was not run again with the shorter list. The two checks
left open:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 535 s
           fail nets: 118 nets break an antenna rule: net22904 on met2 at u_expander/group_rdata_q[102]$_DFF_P_/D (ratio 1376.73, at most 400.00), desc_wdata[14] on met3 at place30485/A (ratio 798.55, at most 400.00), desc_wdata[15] on met3 at place30467/A (ratio 2814.55, at most 400.00) and 115 more
   OPEN  electrical   17 of 19 items passed, 598 s
           fail slew/func/ss_100C_1v60: 22 pins over; worst ANTENNA_3243/DIODE 1.329 ns (at most 1), ANTENNA_3235/DIODE 1.329 ns (at most 1)
           fail slew/shift/ss_100C_1v60: 22 pins over; worst ANTENNA_3243/DIODE 1.329 ns (at most 1), ANTENNA_3235/DIODE 1.329 ns (at most 1)

=================================================  =======================  =======================
figure                                             closure-7                closure-8
=================================================  =======================  =======================
worst setup, func, ss                              **-0.290 ns (1)**        +0.006 ns
worst hold, func, ff                               +0.055 ns                +0.059 ns
worst hold, shift, ss / ff                         +0.366 / +0.055 ns       +0.377 / +0.059 ns
core_clk insertion at ss (own report)              3.351 ns                 3.394 ns
core_clk skew at ss / ff (own report)              **0.722** / 0.236 ns     0.589 / 0.183 ns
sign-off clocks check                              **569 ps on 1 pin**      pass
slew misses at ss / tt (limit 1 ns)                **4 / 0**                **22 / 0** (one net)
worst slew at ss                                   1.300 ns                 1.329 ns
antenna nets                                       **6**                    **118**
routing check                                      **2 markers**            pass
DRC                                                **1 (m4.2)**             clean
LVS                                                clean                    clean
static IR drop, VDD / VSS                          0.36% / 0.37%            0.36% / 0.37%
power (typical, sign-off workload)                 141.5 mW                 142.2 mW
utilization at the end                             51.46%                   51.50%
Gray buses, worst delay / skew at ss               3.023 / 0.423 ns         2.945 / 0.415 ns
=================================================  =======================  =======================

Figures in bold miss their limit. All 22 slew misses are one net: the
readback net from ``wire34838`` (``buf_16``, 0.38 pF, 21 diodes from the
antenna repair at global routing) to ``u_regs/core_rdata_q[14]`` D. The
round's own extraction had the net at 0.380 pF before the round and
0.377 pF after it, so the round's slew repair saw it and left it. A
probe after the run repeated the round's functional slew repair on the
routed database with the round's parasitics: the D pin read 1.34 ns before
and after it, while the repair found 7 slew misses and buffered 7 other
nets. The driver sits 886 um from the register (942, 996 um against
1402, 1423 um), with the 21 diodes beside the register; the repair, which
judges a changed net from its placement estimate, left this one alone.

Worst path of each class at ss (func, extracted parasitics), from
sign-off's endpoint slacks (``timing/func/ss_100C_1v60/sta.tsv``), each
class with its number of endpoints under 0.3 ns:

=============================================================  =========  ======================
class (start to end)                                           slack      endpoints under 0.3 ns
=============================================================  =========  ======================
descriptor SRAM ``dout0`` to ``u_regs/core_rdata_q``           +0.006 ns  14
stream FIFO ``window_data`` to decoder ``parsed``              +0.061 ns  7
loop engine ``last_q`` to ``at_end_q``                         +0.171 ns  2
lane ``u_locked_sync`` to engine ``request_q``                 +0.189 ns  2
FIFO high SRAM ``dout1`` to ``window_data`` / ``window``       +0.206 ns  14
FIFO low SRAM ``dout1`` to ``window`` / ``window_data``        +0.223 ns  8
APB readback, ``command_addr_q`` to ``core_rdata_q``           +0.233 ns  1
loop engine ``last_q`` / ``at_end_q`` to five registers        +0.258 ns  6
descriptor SRAM ``dout1`` to engine ``slot_q``                 +0.266 ns  1
decoder ``offset`` to ``parsed``                               +0.270 ns  3
stream FIFO ``window_data`` to ``stored_words``                +0.275 ns  1
cache SRAM ``dout0`` after the falling edge to ``e4_vector``   +1.366 ns  0
=============================================================  =========  ======================

The cache read, the known risk, has +1.366 ns (closure-6: +0.946 ns).

Own checks and hand-off
-----------------------

* Scan flush: pass, 8 chains of 1281 to 1282 flops, 2,628 shift cycles.
* Four-state reset check on the final netlist: pass.
* Utilization: 51.50% at the end (ceiling 68%).
* Clock report at ss: every domain within its limits. core_clk skew
  0.589 ns (limit 0.6 ns), insertion 3.394 ns (limit 3.5 ns), earliest
  register ``u_engine/saved_q[1500]`` at 2.805 ns, latest
  ``u_deskew/fifo_wr_data[61]`` (the register with its own delay cell);
  lanes within 0.101 ns of skew and 2.295 ns of insertion. At ff
  core_clk 0.183 ns and 1.244 ns.
* Gray pointer buses: every bus within its limits at ss and ff, worst bit
  skew 0.415 ns (``runs/gray-closure-8.rst``).
* Hand-off views: built; 850 port arcs of each corner's model within
  6 ps of the block's own timing; each check failed on its bad input.

Run time: tree 11.9 min, global routing 27.5 min, routing stage 59.7 min,
ECO round 21 min (after two stopped attempts of 38 and 48 min), finish
5 min, sign-off 45 min (DRC the longest check); with closure-6's synthesis
and placement (31 min) about 3 h 21 min. From the start of the tree stage
to the end of sign-off, the stopped attempts included, the run took
4 h 18 min.

Layout
------

.. image:: closure-8.png

The final database. Sign-off's routing check found no marker, so no
marker picture is drawn.

Noticed and left
----------------

* The ECO round's antenna rounds stalled in this run, twice, while the
  same code converged in closure-7. The probe above places the stall in
  the decoder box, where new diodes were legalized; keeping the round's
  diodes out of that box (a placement blockage during its antenna repair)
  is the next step, and it has not been tried.
* The ECO round decides on its second pass by setup and hold only, so a
  slew miss that its first pass leaves is not repaired again; and its slew
  repair did not mend the one net that sign-off found (see Sign-off), so a
  second pass alone would not either. A buffer placed beside the far pins
  of a long extracted net over the limit is the fix that suggests itself;
  it has not been written.
* The router's marker report of the ECO round predates the notch patch;
  the round prints the patch line beside its count.
* Setup at ss is +0.006 ns, a margin far below the estimate's spread
  between runs; the readback's SRAM half stays the worst class for the
  fourth run.
* The own clock report's latest register is now the one that got a delay
  cell of its own (``u_deskew/fifo_wr_data[61]``); its cell was chosen at
  the tree stage's estimate and came out late once routed.
