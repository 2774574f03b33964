Closure pass 9 (closure-9)
==========================

Run closure-9 is the first closure run from a clean checkout. ``make
route`` ran in a clean clone of commit 7e1d02a (synthesis to detailed
routing, with an empty build folder). The same checkout was then
fast-forwarded to commit d725864, which changes only the ECO scripts and
the README, and ``make signoff SIGNOFF_JOBS=12`` started there. That make
did not redo any stage up to routing, since none of their inputs changed;
it ran the ECO rounds, the finish stage, sign-off and the own checks.
While the ECO rounds ran, the checkout was fast-forwarded once more, to
commit d102611, which changes only ``signoff/pending`` (see Sign-off), so
sign-off and the own checks ran at d102611. The routing stage ran at 12
threads and the ECO rounds at 8; trials of the ECO rounds on run
closure-8's routed database ran beside the routing stage and the first
three rounds, so those stage times are longer than on an idle machine.

Repeatability
-------------

* The placed database of the clean clone has the same 99,858 instances
  with the same masters, locations and orientations, and the same 58,149
  nets, as run closure-6's placed database, which runs closure-7 and
  closure-8 reused (MD5 of the sorted instance list
  522318ae08b7c5fefabf6b0c643088e4 in all three).
* The routed database (``5_2_route.odb``) is byte-identical to run
  closure-8's (MD5 46fe7ca8e580df1524fb2713a801c813), and so is the
  filled one (``5_3_fillcell.odb``). The tree, global and detailed routing
  figures of closure-8's record therefore stand for this run: overflow 3,
  5,442 diodes at global routing, 2 router markers after pass 20, 125
  antenna nets after detailed routing.

Stage times of the clean checkout: synthesis 2.5 min, floorplan 0.5 min,
placement 21.0 min (global placement 14.1), tree 9.9 min, global routing
30.2 min, routing stage 84.5 min (closure-8: 59.7 min alone on the
machine), in all 2 h 29 min from the clean clone to the filled database.

What changed in the ECO round, and why
--------------------------------------

=============================================  ==========================================================
change (commit 9d47db5)                        cause in run closure-8
=============================================  ==========================================================
diodes at every cell pin that the antenna      118 antenna nets: the stock round after detailed routing
check names on the round's input, placed       legalizes with every cell free, and its reroute stalled at
after the timing repair and legalized with     87 markers (140 diodes) in the decoder box
every unchanged cell locked; as many as the
pin's side-area ratio needs by the kit's PWL
rule, with 10% margin, one to eight
diodes more than 100 um from every other pin   the 22 slew misses: ``ANTENNA_3244`` stood 840 um from the
of their net removed                           readback net's register; a scan of closure-8's routed
                                               database found three such diodes (840, 783 and 127 um)
a net still over the slew limit after          repair_design left the readback net alone in the round
repair_design split by a ``buf_8`` halfway     and in a probe
between its driver and its slow pins
the final report prints slew misses per mode;  the second round was triggered by timing only
a further round (up to four) follows while
setup or hold fails or antenna nets or slew
pins are left, kept only if better
=============================================  ==========================================================

Trials behind the settings
--------------------------

The ECO script ran on a copy of closure-8's routed database at 8 threads
beside the run:

* First version (one diode a pin, placed before the timing repair, slew
  split before any stray diode was removed): round 1 left 18 antenna nets
  and 49 slew pins, and setup fell to -0.383 ns at ss, on the split
  readback net: its buffer drove the far half, which still ran to
  ``ANTENNA_3244`` (2,196 um of wire, 0.457 pF). Rounds 2 and 3 came to
  3 and 2 antenna nets (round 3 already with the stray-diode removal); the last two stood on met4 at 3,648 against 3,478
  and 4,685 against 4,373, one diode short each round. That trial led to
  the stray-diode removal and the diode count.
* The version of commit d725864, rounds 1 to 3, with the same figures as
  the run's rounds 1 to 3 below line for line (the run repeats it, from
  the same database at the same thread count).
* The antenna report parser's net count was seen to fail: fed the report
  of two nets with a count of three, it stopped with FLW-0908.

ECO rounds
----------

``make signoff`` ran the ECO rounds on the routed and filled database at
8 threads; they took 115 min. Each round's functional session acted as
follows (FLW lines of ``5_4_eco_func*.log``):

* Round 1: removed the three stray diodes, put 20 buffers in front of SRAM
  inputs for the antenna rule, repaired 5 slews (5 buffers, 1 resize),
  then setup (its estimate +0.064 ns), found no slew left to split, and
  put 135 diodes at the 127 cell pins over the ratio; 161 nets changed.
* Round 2: split four nets for slew (the readback net into
  ``core_rdata_q[14]`` 882 um from its driver, ``desc_we``,
  ``desc_wdata[15]``, ``window_data[263]``, all in or beside the decoder
  box, whose routes came out long after round 1) and put 46 diodes at 18
  pins; 30 nets changed.
* Round 3: split two nets (``net35178``, ``u_cache/net23261``) and put 6
  diodes at 1 pin; 7 nets changed.
* Round 4: 9 diodes at 2 pins; 2 nets changed.

The shift sessions found no setup or hold miss to repair, and functional setup after
them read within 0.023 ns of the functional session's figure in every
round. Each round's own extraction after its route:

=====================================  ==========  ==========  ==========  ==========  ==========
figure (ss / ff, own extraction)       routed      round 1     round 2     round 3     round 4
=====================================  ==========  ==========  ==========  ==========  ==========
setup, func, ss                        -0.084 ns   +0.001 ns   +0.034 ns   +0.072 ns   +0.072 ns
hold, func, ff                         +0.059 ns   +0.059 ns   +0.059 ns   +0.059 ns   +0.059 ns
hold, shift, ss                        +0.377 ns   +0.378 ns   +0.378 ns   +0.378 ns   +0.378 ns
antenna nets                           125         18          1           2           1
slew pins over 1 ns at ss              22          47          7           0           0
route markers, first / last pass       -           5,849 / 2   4,002 / 0   3,442 / 0   3,383 / 0
route session                          -           24 min      15 min      22 min      11 min
=====================================  ==========  ==========  ==========  ==========  ==========

Every round was kept. The two markers after round 1's route are the met4
notch under the lower cache macro's ``dout0[14]`` pin that the notch patch
closes in every round (one patch). The 47 slew pins after round 1 are on
nets that the round routed again in and beside the decoder box and that
came out two to four times their span: the readback net into
``core_rdata_q[14]``, its stray diode gone, ran 1,955 um for 887 um
between driver and register (1.24 ns at its far pins), and ``desc_we``
1,861 um for about 410 um (1.71 ns at its driver). repair_design, which
judges a changed net on its placement estimate, resized drivers and left
these, and the splits of the next rounds mended them.

The antenna net left is ``net28230``, into ``u_cache/e4_vector[75]`` D
(``sdfrtp_1``), on met1 at a side-area ratio of 496.78 against 400. Round
4 changed only the two nets that got its diodes and the 348 reset nets
that every route session routes again (FLW-0968); this net is none of
them, so its wires were changed by the router while it cleared the
markers around the nets that it routed again.

A probe of the route-session diode passes (commit bc928f1) ran round 3's
route session again at 8 threads on the round-3 repair database of the
d725864 trial (whose rounds 1 to 3 the run repeats line for line): its
route repeated the run's (3,442 markers after the first pass, 2
antenna nets), then one pass put 9 diodes at the 2 pins, legalized them
with the other cells locked (largest move 3.6 um), and routed again from
48 markers to 0 in four passes, with no antenna net left. That code has
not run in a sign-off run.

Sign-off
--------

``make signoff SIGNOFF_JOBS=12`` ran ``signoff run signoff/pvd.toml
--record -j 12`` on the final database at commit d102611 (signoff 1.6d;
that commit removed the electrical row from ``signoff/pending`` and gave
the antenna row the round's figure, after the ECO rounds' own reports read
no slew pin and one antenna net). Its figures are in ``runs/signoff.csv``.
Sign-off ended:

.. code-block:: text

   SIGNOFF OPEN pvd (not signed off): 28 passed; open: antenna; not applicable: frozen, rebuilt, levels, faults, record

with every check passed but the open one:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 271 s
           fail nets: 1 nets break an antenna rule: net28230 on met1 at u_cache/e4_vector[75]$_DFF_PN0_/D (ratio 496.78, at most 400.00)

=================================================  =======================  =======================
figure                                             closure-8                closure-9
=================================================  =======================  =======================
worst setup, func, ss                              +0.006 ns                +0.072 ns
worst hold, func, ff                               +0.059 ns                +0.059 ns
worst hold, shift, ss / ff                         +0.377 / +0.059 ns       +0.378 / +0.059 ns
core_clk insertion at ss (own report)              3.394 ns                 3.401 ns
core_clk skew at ss / ff (own report)              0.589 / 0.183 ns         0.596 / 0.184 ns
sign-off clocks check                              pass                     pass
slew misses at ss / tt (limit 1 ns)                **22 / 0** (one net)     0 / 0
antenna nets                                       **118**                  **1**
routing check                                      pass                     pass
DRC                                                clean                    clean
LVS                                                clean                    clean
static IR drop, VDD / VSS                          0.36% / 0.37%            0.36% / 0.37%
power (typical, sign-off workload)                 142.2 mW                 142.2 mW
utilization at the end                             51.50%                   51.51%
Gray buses, worst delay / skew at ss               2.945 / 0.415 ns         2.943 / 0.414 ns
=================================================  =======================  =======================

Figures in bold miss their limit.

Worst path of each class at ss (func, extracted parasitics), from
sign-off's endpoint slacks (``timing/func/ss_100C_1v60/sta.tsv``), each
class with its number of endpoints under 0.3 ns:

=============================================================  =========  ======================
class (start to end)                                           slack      endpoints under 0.3 ns
=============================================================  =========  ======================
stream FIFO ``window_data`` to decoder ``parsed``              +0.072 ns  7
descriptor SRAM ``dout0`` to ``u_regs/core_rdata_q``           +0.105 ns  12
decoder ``offset`` to ``parsed``                               +0.171 ns  6
loop engine ``last_q`` to ``at_end_q``                         +0.171 ns  2
FIFO high SRAM ``dout1`` to ``window_data``                    +0.199 ns  10
FIFO low SRAM ``dout1`` to ``window``                          +0.208 ns  2
lane ``u_locked_sync`` to engine ``request_q``                 +0.212 ns  2
FIFO high SRAM ``dout1`` to ``window``                         +0.216 ns  5
APB readback, ``command_addr_q`` to ``core_rdata_q``           +0.218 ns  2
FIFO low SRAM ``dout1`` to ``window_data``                     +0.249 ns  8
loop engine ``last_q`` to ``length_q``                         +0.258 ns  1
loop engine ``last_q`` to ``last_q``                           +0.261 ns  1
descriptor SRAM ``dout1`` to engine ``slot_q``                 +0.262 ns  1
loop engine ``at_end_q`` to ``number_q``                       +0.267 ns  1
stream FIFO ``window_data`` to ``stored_words``                +0.286 ns  1
loop engine ``last_q`` to ``start_q``                          +0.294 ns  1
cache SRAM ``dout0`` after the falling edge to ``e4_vector``   +1.364 ns  0
=============================================================  =========  ======================

The cache read, the known risk, has +1.364 ns (closure-8: +1.366 ns).

Own checks and hand-off
-----------------------

``make signoff`` ran ``make own-checks`` after sign-off, on the final
database with sign-off's extracted parasitics, and exited with status 0
(sign-off OPEN, every own check passed):

* Scan flush: pass, 8 chains of 1281 to 1282 flops, 2,628 shift cycles.
* Four-state reset check on the final netlist: pass.
* Utilization: 46.82% at the floorplan (target 46% +-2), 51.51% at the end
  (ceiling 68%).
* Clock report at ss: every domain within its limits. core_clk skew
  0.596 ns (limit 0.6 ns), insertion 3.401 ns (limit 3.5 ns), earliest
  register ``u_engine/saved_q[1500]`` at 2.805 ns, latest
  ``u_deskew/fifo_wr_data[61]``; lanes within 0.101 ns of skew and
  2.295 ns of insertion; pclk 0.085 ns and 1.426 ns. At ff core_clk
  0.184 ns and 1.246 ns.
* Gray pointer buses: every bus within its limits at ss and ff, worst bit
  skew 0.414 ns (``runs/gray-closure-9.rst``).
* Hand-off views (``make handoff``, ``handoff-check`` and
  ``handoff-check-fails`` with ``BUILD`` set to a folder of their own and
  the run's final database, GDS and sign-off parasitics named): built; 850
  port arcs of each corner's model within 6 ps of the block's own timing;
  each check failed on its bad input.

Run time: from the clean clone to the filled database 2 h 29 min (above);
ECO rounds 115 min at 8 threads; finish 6 min; sign-off 48 min (DRC the longest check, 2,910 s); in
all, from the clean clone to the end of sign-off, 5 h 28 min, 8 min of it
between the two makes.

Layout
------

.. image:: closure-9.png

The final database.

Noticed and left
----------------

* One antenna net is left, broken by the last round's route, and the
  round count is spent. The route session's diode passes (commit
  bc928f1, after this run) mend such nets inside the session; one probe
  closed the two nets of round 3. They have not run in a sign-off run.
* Every route session destroys and routes again the wires of the 348
  reset nets on ``sdfrtp_1`` in R0 (FLW-0968, a cure for a pin-access
  stop in run closure-6), and the router moves other nets while it clears
  their markers; round 4's one antenna net is such a net. The reset nets'
  pin access has not been looked at since.
* The ECO rounds took 115 min, about twice closure-8's single round: round
  1's route ran all 20 passes on one marker (the notch that the patch then
  closes), and rounds 1 and 3 ran beside trials.
* Nets routed again in and beside the decoder box come out two to four
  times their span; the slew splits mend the slew, but the box's
  congestion, seen in every run since closure-5, is the cause and is not
  touched.
* core_clk skew at ss is 0.596 ns against 0.6 ns, 7 ps more than in
  closure-8; the ECO rounds routed one clock leaf net again
  (``clknet_2_1__leaf_clock_hub_7_net``, which got a diode in round 2),
  and whether that moved the skew has not been checked.
* The first trial of this ECO split the readback net while its stray diode
  still hung on it and lost 0.38 ns of setup; the split places its buffer
  at the Manhattan midpoint of driver and slow pins, not on the route, so
  a net whose route detours far gets halves of unequal length.
