Closure pass 11 (closure-11)
============================

Run closure-11 is ``make finish`` and then ``make signoff
SIGNOFF_JOBS=12`` in run closure-9's clean checkout. The checkout was
fast-forwarded to commit 93816c3 for ``make finish`` and to commit c7aec65
(records, the README and an empty ``signoff/pending`` only) before
``make signoff``, which therefore did not redo the finish stage. No stage
up to routing was redone by either make, since none of their inputs
changed since closure-9, which built them from an empty build folder: the
ECO rounds started from closure-9's filled database (routes byte-identical
to closure-8's). The ECO rounds ran at 8 threads, the first beside a
trial of the third (see ``runs/closure-10.rst``).

What changed since closure-9, and why
-------------------------------------

=============================================  ==========================================================
change                                         cause
=============================================  ==========================================================
diode passes in the ECO route session (up to   run closure-9's fourth round left one antenna net, moved
two; commit bc928f1)                           by the router after the round's diodes were placed
a round that is not kept is still the next     run closure-10: the loop stopped after an unkept second
round's input (commit 93816c3)                 round and left round 1's 47 slew pins
=============================================  ==========================================================

Repeatability
-------------

Rounds 1 and 2 repeat run closure-10's: their routed results are
byte-identical (MD5 of round 1's ``3_route.odb`` 4be48136c315df3b090b544b6da8aa0b,
of round 2's 540975e8cbe3e8696859549cdb322cce), and round 3 read the same
figures, line for line, as the trial of closure-10's record.

ECO rounds
----------

=====================================  ==========  ==========  ==========  ==========
figure (ss / ff, own extraction)       routed      round 1     round 2     round 3
=====================================  ==========  ==========  ==========  ==========
setup, func, ss                        -0.084 ns   +0.001 ns   -0.003 ns   +0.066 ns
hold, func, ff                         +0.059 ns   +0.059 ns   +0.059 ns   +0.059 ns
hold, shift, ss                        +0.377 ns   +0.378 ns   +0.378 ns   +0.378 ns
antenna nets after the session         125         0           0           0
diodes placed (repair / route passes)  -           135 / 56    0 / 3       0 / 1
slew pins over 1 ns at ss              22          47          23          0
route markers, first / last pass       -           5,849 / 6   3,711 / 0   3,511 / 0
route session                          -           46 min      18 min      21 min
kept                                   -           yes         no          yes
=====================================  ==========  ==========  ==========  ==========

The markers left after round 1 are the same-net met4 notch of
``sram_out_110`` at the lower cache macro's output pin, which the notch
patch mends in every round. Round 2 split four nets for slew; round 3
upsized one of its buffers (``eco_slew_buffer35050``, ``buf_8`` to
``buf_12``, on the readback net into ``core_rdata_q[14]``) for setup,
mended four slew misses with ``repair_design`` and split
``u_cache/net23261``; its route left one antenna net, which one diode pass
closed. The rounds took 112 min; the final database has 195 diodes from
the ECO rounds and 5,475 others (``ANTENNA_*``) from the flow's stages
before them.

Sign-off
--------

``make signoff SIGNOFF_JOBS=12`` ran ``signoff run signoff/pvd.toml
--record -j 12`` on the final database at commit c7aec65 (signoff 1.6d,
``signoff/pending`` empty). Its figures are in ``runs/signoff.csv``.
Sign-off ended:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 210 s
   PASS  electrical   19 of 19 items passed, 376 s
   PASS  slack        48 of 48 items passed, 379 s
   PASS  clocks       25 of 25 items passed, 685 s
   PASS  routing      6 of 6 items passed, 707 s
   PASS  ir           2 of 2 items passed, 851 s
   PASS  lvs          11 of 11 items passed, 1660 s
   PASS  drc          3 of 3 items passed, 2635 s
   SIGNOFF PASS pvd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(eight of the 29 check lines shown; every other check printed PASS as
well).

=================================================  =======================  =======================
figure                                             closure-9                closure-11
=================================================  =======================  =======================
worst setup, func, ss                              +0.072 ns                +0.066 ns
worst hold, func, ff                               +0.059 ns                +0.059 ns
worst hold, shift, ss / ff                         +0.378 / +0.059 ns       +0.378 / +0.059 ns
core_clk insertion at ss (own report)              3.398 ns
core_clk skew at ss / ff (own report)              0.593 / 0.184 ns
sign-off clocks check                              pass                     pass
slew misses at ss / tt (limit 1 ns)                0 / 0                    0 / 0
antenna nets                                       **1**                    0
routing check                                      pass                     pass
DRC                                                clean                    clean
LVS                                                clean                    clean
static IR drop, VDD / VSS                          0.36% / 0.37%            0.36% / 0.37%
power (typical, sign-off workload)                 142.2 mW                 142.2 mW
utilization at the end                             51.51%                   51.51%
Gray buses, worst delay / skew at ss               2.943 / 0.416 ns
=================================================  =======================  =======================

Figures in bold miss their limit.

Worst path of each class at ss (func, extracted parasitics), from
sign-off's endpoint slacks (``timing/func/ss_100C_1v60/sta.tsv``), each
class with its number of endpoints under 0.3 ns:

=============================================================  =========  ======================
class (start to end)                                           slack      endpoints under 0.3 ns
=============================================================  =========  ======================
stream FIFO ``window_data`` to decoder ``parsed``              +0.066 ns  7
descriptor SRAM ``dout0`` to ``u_regs/core_rdata_q``           +0.088 ns  14
decoder ``offset`` to ``parsed``                               +0.166 ns  7
loop engine ``last_q`` to ``at_end_q``                         +0.172 ns  2
FIFO high SRAM ``dout1`` to ``window_data``                    +0.200 ns  11
FIFO low SRAM ``dout1`` to ``window``                          +0.208 ns  3
lane ``u_locked_sync`` to engine ``request_q``                 +0.213 ns  2
APB readback, ``command_addr_q`` to ``core_rdata_q``           +0.214 ns  2
FIFO high SRAM ``dout1`` to ``window``                         +0.216 ns  6
FIFO low SRAM ``dout1`` to ``window_data``                     +0.230 ns  9
loop engine ``last_q`` to ``length_q``                         +0.258 ns  1
loop engine ``last_q`` to ``last_q``                           +0.261 ns  1
descriptor SRAM ``dout1`` to engine ``slot_q``                 +0.262 ns  1
loop engine ``at_end_q`` to ``number_q``                       +0.267 ns  1
stream FIFO ``window_data`` to ``stored_words``                +0.284 ns  1
loop engine ``last_q`` to ``start_q``                          +0.295 ns  1
cache SRAM ``dout0`` after the falling edge to ``e4_vector``   +1.365 ns  0
=============================================================  =========  ======================

The cache read, the known risk, has +1.365 ns (closure-9: +1.364 ns).
Paths through the SRAMs rest on their typical-only Liberty and are
estimates, as sign-off's slack check notes.

Own checks and hand-off
-----------------------

``make signoff`` ran ``make own-checks`` after sign-off, on the final
database with sign-off's extracted parasitics; every own check passed and
the make exited with status 0 at 19:49, 55 min after its start:

* Scan flush: pass, 8 chains, 2,628 shift cycles.
* Four-state reset check on the final netlist: pass.
* Utilization: 46.82% at the floorplan (target 46% +-2), 51.51% at the end
  (ceiling 68%).
* Clock report, every domain within its limits at both corners:

  .. code-block:: text

     corner ss_100C_1v60
     domain      sinks  SRAM  port ns first ns insert ns  limit  skew ns  limit result
     core_clk     7565    14    0.000    2.805    3.398    3.5    0.593   0.60     ok
     lane_clk0     654     0    0.000    1.912    1.984    3.0    0.071   0.60     ok
     lane_clk1     654     0    0.000    2.145    2.219    3.0    0.074   0.60     ok
     lane_clk2     654     0    0.000    2.193    2.295    3.0    0.101   0.60     ok
     lane_clk3     654     0    0.000    1.735    1.809    3.0    0.073   0.60     ok
     pclk           92     0    0.000    1.341    1.426      -    0.085   0.60     ok
     corner ff_n40C_1v95
     core_clk     7565    14    0.000    1.062    1.245    3.5    0.184   0.60     ok
     lane_clk0 to lane_clk3: insertion 0.667 to 0.827 ns, skew 0.026 to 0.035 ns; pclk 0.517 / 0.033 ns

  (the ff lines for the lanes and pclk are summed up here; the report
  prints one line each).
* Gray pointer buses: every bus within its limits at ss and ff, worst bit
  skew 0.416 ns (lane 2's read pointer at ss), worst delay 2.943 ns (lane
  0's read pointer) (``runs/gray-closure-11.rst``).
* Hand-off views (``make handoff``, ``handoff-check`` and
  ``handoff-check-fails`` with ``BUILD`` set to a folder of their own and
  the run's final database, GDS and sign-off parasitics named), after
  ``make signoff``: built (models 54 to 60 s a corner, one corner a
  session; abstract and netlists 22 s); 850 port arcs of each corner's
  model within 6 ps of the block's own timing (checks 58 to 61 s a
  corner); each check failed on its bad input.

Run time
--------

ECO rounds 112 min at 8 threads; finish 6 min; sign-off 50 min (DRC the
longest check, 2,635 s); own checks 5 min. From the start of ``make
finish`` to the end of ``make signoff``: 2 h 53 min. Synthesis to the
filled database took 2 h 29 min in closure-9 from an empty build folder
(not redone here), so a full pass at this commit comes to about 5 h 22 min,
over the aim of five hours.

Layout
------

.. image:: closure-11.png

The final database (``scripts/layout_image.py``).

Noticed and left
----------------

* Setup meets by 0.066 ns at ss (stream FIFO ``window_data`` to the
  decoder's ``parsed``), and 16 classes of path lie within 0.3 ns. core_clk
  skew at ss is 0.593 ns against 0.6 ns and insertion 3.398 ns against
  3.5 ns: margins of 7 ps and 102 ps.
* The route session's diode passes each rerun all 20 router passes; round
  1's session took 46 min against 24 min without them.
* Every route session destroys and routes again the wires of the 348
  reset nets on ``sdfrtp_1`` in R0 (FLW-0968), and the router moves other
  nets while it clears their markers; the diode passes now mend the
  antenna breaks that this leaves, but the cause is not touched.
* Nets routed again in and beside the decoder box come out two to four
  times their span (the cause of round 1's 47 slew pins); the splits and
  the next rounds mend them, but the box's congestion is not touched.
* The readback net into ``core_rdata_q[14]`` carries 20 antenna diodes
  from global routing's repair; the slew split and an upsized buffer now
  drive them.
