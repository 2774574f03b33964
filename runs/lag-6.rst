Engine restructure and the cache corner (lag-6)
================================================

Run lag-6 lays out the RTL of commit 5bbcbdf with the flow of commit
d8bd454, from synthesis, in a clean clone: ``make grt NUM_CORES=6``, then
``PVD_ECO_ROUNDS=1 make signoff SIGNOFF_JOBS=12`` in the same folder. It
answers the two causes that stopped run lag-5 (``runs/lag-5.rst``): the
loop engine's stack-flag loop and detailed routing at the upper-left cache
macro's north-west corner.

.. image:: lag-6-units.png

(``runs/pictures.py --units`` on the global-route database.)

The loop engine (commit 5bbcbdf)
--------------------------------

Lag-5's worst path ran from ``last_q`` through the jump pick, an adder on
the push anchor, a ``mux4`` on its sum and three OR levels of the zero
tests of the pushed word's length into ``at_end_q``: about 10.7 ns of logic
cells at ss. In the new RTL the pushed words come from a rotation by the
anchor's low bits (three stages of two-way muxes, no add before them), and
the end and last flags of a push come from zero tests on every queue and
saved slot; for a jump they are rotated into place per level from
registered state, so that the jump only selects them. The registers are
the same.

* ``tests/equiv/engine_restructure.sh`` proves the module equal to the
  engine of commit d67a0a4, register for register: 4,866 equivalence
  points proven (yosys ``equiv_simple``, ``equiv_induct``), in 36 s. On a
  copy with the last rotation stage shifted by three in place of four it
  ends ``FAIL`` with 240 points unproven.
* ``signoff run signoff/pvd.toml --only design,bench,coverage,mutants`` on
  that RTL: 20 of 20 bench items, lines 98.9%, branches 98.1%, mutants 30 of
  30 and 18 of 20 in control logic (survivors 92 and 99, as on the RTL
  before), 6 min at the default thread count.
* Synthesis: 52,456 instances against lag-5's 52,381; the floorplan reads
  49.2% of the core, as before.

On the saved global routes the engine's stack-flag paths now miss by
0.37 ns at most (``last_q`` to ``at_end_q``), against 1.249 ns in lag-5.

The cache corner (commit d8bd454)
---------------------------------

Lag-5's report after pass 10 placed 1,211 of its markers within 40 um of
cache 0's north-west corner, where the cells filled only 6% to 57% of the
20 um bins (``runs/lag-5.rst``); the markers were met1 and met2 shorts and
spacing breaks between decoder nets. Two changes answer that:

* the cells that global placement puts within 200 um west and east of the
  corner, 290 um below and 210 um above it get one free site on each side
  in every legalization (``flow/cell_padding.tcl``; 3,729 to 3,844 cells
  in this run);
* global routing gets half of met1 and met2 and 70% of met3 in a box of
  150 x 160 um at the corner (``flow/pre_global_route.tcl``).

A placement blockage at 40% over the larger box was tried first (trial T1,
with the RTL and flow of d67a0a4 and the blockage added by
``flow/floorplan.py``, to global placement at four threads). Global
placement honoured it (82,186 um2 more of fixed area, 60% of the box's free
area), but the placement came out different everywhere: one lane's buffer
moved into the decoder's column, another into the north strip, and the
engine spread along the whole south edge:

.. image:: lag-6-trial-units.png

(``runs/pictures.py --units`` on the trial's global placement.) The trial
was stopped there and the blockage was not committed.

Stages to global routing
------------------------

=====================  ===========  ==========================================
stage                  time         result
=====================  ===========  ==========================================
synthesis              2.3 min
global placement       13.0 min     6 threads
detailed placement     5.3 min      setup -0.28 ns (TNS -0.73 ns) on
                                    placement estimates; lag-5 -0.83 ns
clock tree             26.2 min     FLW-0958: setup -0.366 ns, hold 0.067 ns
                                    (lag-5: -0.747 ns)
global routing         8.2 min      5 overflows (met2 2, met3 3) on two
                                    tiles at the FIFO read channel, over
                                    FIFO low's top edge; 7.62 m
=====================  ===========  ==========================================

The placement differs from lag-5's in more than the corner: the stream
FIFO's logic spread along the north strip as far as cache 1 (median x
1,791 um against 1,055 um in lag-5), the decoder lies north of cache 0
(median y 1,499 um against 1,191 um), and one lane's buffer sits in the
column south of the decoder. In the hot box of lag-5 (x 990 to 1400 um, y
1100 to 1600 um) the cells hold 9.0 pins per 100 um2 on average and 20.8
at most, against 13.8 and 34.8 in lag-5.

.. code-block:: text

   [INFO FLW-0991] Saved global routes: setup -5.036 ns, hold -0.239 ns.
   [INFO FLW-0992] After the repair before detailed routing: setup -0.667 ns, hold 0.038 ns.

The -5.036 ns was one decoder net of 0.595 pF (a ``nor2_4`` with a 5.65 ns
slew), which the repair buffered. The repair ended with 846 endpoints
failing, the worst ``u_decoder/parsed[14]`` (TNS -58.9 ns). Groups on the
saved global routes, before the repair:

=====  =========  =====================================================
paths  worst ns   from, to
=====  =========  =====================================================
30     -5.036     ``u_stream_fifo/window_data`` to ``u_decoder/parsed``
98     -2.062     ``u_engine/last_q`` to ``u_decoder/issue_vector``
240    -1.076     ``u_engine/fill_end_q`` to ``u_engine/slot_q``
20     -0.898     ``u_core_reset/stage2_q`` to ``u_stream_fifo/window``
7      -0.877     ``u_engine/queue_head_q`` to ``u_engine/rearm_q``
169    -0.536     ``u_engine/last_q`` to ``u_decoder/parsed``
1      -0.368     ``u_engine/last_q`` to ``u_engine/at_end_q``
3      -0.344     ``u_engine/last_q`` to ``u_engine/last_q``
=====  =========  =====================================================

Detailed routing
----------------

The routing stage ran at 12 threads. Detailed routing's passes, with the
markers left after each and its time (lag-5's markers for comparison):

====  =========  =========  ==========
pass  markers    time       lag-5
====  =========  =========  ==========
0     95,880     6.2 min    121,557
1     62,037     7.1 min    85,764
2     58,293     6.6 min    81,088
3     13,999     8.5 min    25,264
4     6,665      4.8 min    11,631
5     5,154      3.9 min    7,956
6     4,101      4.0 min    6,267
7     3,730      4.7 min    5,418
8     3,251      7.2 min    4,656
9     2,770      10.7 min   3,834
10    1,360      11.5 min   2,174
11    956        11.5 min   1,688
12    568        9.9 min    1,593
13    493        8.4 min    -
14    448        8.9 min    -
15    409        11.1 min   -
16    352        11.0 min   -
17    1,215      2.6 min    -
18    353        14.6 min   -
19    118        7.0 min    -
====  =========  =========  ==========

The markers did not stay at the corner. The report after pass 5 placed
3,402 of its 5,154 markers within x 1100 to 1300 um and y 1500 to 1600 um,
110 to 210 um north of cache 0's corner (outside the box of reduced
routing resources, inside the padded box), with decoder nets in 8,025 of
their references. The report after pass 10 placed 1,013 of its 1,360
markers in the 100 um square at x 1200 to 1300 um, y 1500 to 1600 um
(905 on met1, 430 on met2 over the whole report; 1,021 shorts). The cells
there fill 28% of the area and hold 10.2 pins per 100 um2, 116 of their
281 cells buffers and most of the rest decoder AND-OR cells (a221o, a22o),
so it is the decoder's wiring that passes there, not the cells' density,
that the router cannot fit, while global routing reads no overflow there.

Detailed routing took 2 h 52 min (8 h 22 min of processor time) and
ended at the cap of 20 passes with 118 markers by the router's count after
pass 19. Its final report (``5_route_drc.rpt``) lists 60: 41 shorts and
19 spacing breaks, 38 on met1, 20 on met2 and 2 on met4, 53 of them in the
same 100 um square, on decoder nets in 94 of their 109 net references:

.. image:: lag-6-markers.png

(``scripts/layout_image.py --markers`` with the final report on the routed
database; cells in orange and blue, markers in red.)

The routing stage wrote its routed and filled databases. The ECO round
that ``make signoff`` runs next stopped in its functional session on
DPL-0033: the placement check after the round's legalization found 57
padding faults, since the session padded the corner's cells again on the
filled, routed database. Commit dfdbbf7 applies that padding only before
routing. The round was then started again on the same database with
``scripts/eco_round.sh`` and the scripts of dfdbbf7 (one round, 12
threads; ``make eco`` would have redone placement, since
``flow/cell_padding.tcl`` is an input of that stage). Its functional
session passed the placement check and reported:

.. code-block:: text

   functional setup at ss after the shift repair: 0.028 ns (-0.063 ns after the functional repair)

Its routing session then ended its detailed routing with no marker (105,
61, 58, 27, 27 and 0 after its passes), placed 96 diodes at 45 pins over
the antenna ratio and stopped on DPL-0033 again, with 103 padding faults:
that session sources the same scripts. The flag that keeps the padding off
the routed database now sits in ``flow/eco_procs.tcl``, which every ECO
session reads (commit after dfdbbf7); the round was not run again with it,
since it could not end before the session's time ran out.

Trial V2: more of met1 and met2 held back from global routing
-------------------------------------------------------------

If global routing takes more of met1 and met2 than detailed routing can
realize, a larger layer adjustment would spread the decoder's wiring. A
trial on lag-6's clock-tree database, with ``flow/pre_global_route.tcl``
setting met1 and met2 to 0.40 in place of 0.20 (the rest as d8bd454),
redid global routing at three threads: 1,567 overflows (met1 237, met2
793, met3 252, met4 285) on 8.78 m, against 5 on 7.62 m. The change was not
committed; it confirms the comment in ``flow/pre_global_route.tcl`` that
the core has too little routing for higher reductions across the board.

Left open
---------

* The markers sit where the decoder's wiring is densest, not where its
  cells are: 28% of the area filled and 10.2 pins per 100 um2 in the
  square that held 1,013 of the markers after pass 10. Padding the cells
  at cache 0's corner moved the spot north instead of removing it, and a
  larger layer adjustment over the whole core overflows (trial V2). A
  routing-resource reduction over the decoder's own area, or a lower
  placement density for the decoder's cells alone, is what is left.
* With the engine's loop shortened, the setup misses after repair lead
  on the decoder's ``parsed`` registers and the stream FIFO's window
  (846 endpoints, -0.667 ns), after global placement put the stream
  FIFO's logic along the north strip.
* The ECO round's routing, sign-off in both modes and the own checks of
  this layout were not reached (the ECO round stopped twice on its own placement checks, as above).
