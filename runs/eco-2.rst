ECO round on the signoff-2 database (eco-2)
===========================================

Run eco-2 is the second ECO round on the routed database of run signoff-2,
in the same build folder as run eco-1 and started the same way
(``make <results>/5_4_eco.odb NUM_CORES=4``), this time with the antenna
rounds on (two, the default). Other jobs kept the machine at a load of
about 10 to 12 on 15 cores. SRAM figures rest on their typical-only
Liberty and are estimates.

Cause of the stalled route
--------------------------

In run eco-1 the route session stopped in its first pass with DRT-1231 on
``u_stream_fifo/window[719]`` RESET_B, destroyed the wires of that net
(``net21003``) and called ``detailed_route`` again in the same session.
That second route began at 10,032 markers and stayed near 4,100 from its
fourth pass on.

We routed the repaired database of run eco-1 (its ``2_shift.odb``) once
more in a fresh session, with the wires of ``net21003`` destroyed before
the route, at 4 threads, with ``-droute_end_iter 3`` and ``-output_drc``:

=====  ==================  ====================================
pass   eco-1 (retry)       fresh session, net21003 cleared first
=====  ==================  ====================================
0      10,032              5,979
1      5,513               1,460
2      5,200               1,147
3      4,134               81
=====  ==================  ====================================

The total wire length after pass 0 was the same in both (4,378,268 um),
so the difference points at routing again in a session whose route had
failed, not at the repair. The router raised no DRT-1231 in the fresh
session.

The 81 markers after pass 3:

========================  ====  ====  ====  ====
kind                      mcon  met1  met2  met3
========================  ====  ====  ====  ====
short                     0     32    6     9
metal spacing             0     24    8     1
cut spacing               1     0     0     0
========================  ====  ====  ====  ====

The repair added 126 cells and resized 178 (84 of them moved in
legalization). Routed wires of 1,315 nets that the repair did not change
have li1 to met2 shapes over these 304 cells, and 2,075 within two sites
of them, so a new cell under an old wire is common. It is not what held
the router, though. Only 11 of the 81 markers lie within two sites of a
changed cell (9 between a rerouted net and an old one, 2 between an old
net and a changed cell's met1 obstruction). Of the other 70, 36 are
between a rerouted and an old net and 34 involve old nets only, all of
them in the usual spread of a route after a few passes. We therefore did
not destroy the wires over the changed cells, which would have sent about
2,000 more nets back to the router.

Fix
---

* The route session no longer routes again after DRT-1231. The round
  collects the pins that such an error names, in its own log and in the
  previous round's, into ``no_access_pins.txt`` in its work folder, and
  starts a fresh route session (at most three in all), which destroys the
  wires of the nets on those pins before it routes.
* Antennas. The seven nets into the descriptor table SRAM's ``din0``
  carry diodes from the repair after global routing, and
  ``repair_antennas`` skips nets with diodes (GRT-0243). The functional
  repair session now checks every net into a macro input
  (``check_antennas -net``, 404 nets in about 11 s) and puts a
  ``buf_2`` outside the macro next to each failing pin, before timing
  repair, so that the pin gets a short net of its own and the long met4
  wire ends on the buffer's input (gate area 0.159 um2 against the SRAM
  pin's 0.06 um2).
* The round prints the run time of every session and the number of
  markers in the route's marker report, and fails if that report is
  missing.

Results
-------

The repair sessions gave the same figures as in run eco-1, apart from the
antenna buffers. Worst slack in ns, with the endpoints below zero, from the
round's own lines (``eco slack``). Before is the input with the round's own
extraction; repaired is at the end of each repair session, with the
changed nets estimated from their placement.

============  =======  ==============  ==============  ===========
mode, corner  check    before          repaired        after route
============  =======  ==============  ==============  ===========
func, ss      setup    -1.551 (197)    +0.051          not reached
func, ss      hold     +0.215          +0.232          not reached
func, ff      setup    +3.282          +3.510          not reached
func, ff      hold     +0.030          +0.051          not reached
shift, ss     setup    +17.703         +17.703         not reached
shift, ss     hold     -1.034 (45)     +0.109          not reached
shift, ff     setup    +21.257         +21.257         not reached
shift, ff     hold     -0.475 (59)     +0.055          not reached
============  =======  ==============  ==============  ===========

The functional session put buffers on the seven SRAM inputs
(``eco_antenna_buffer_0`` to ``_6`` on ``din0[2]``, ``[5]``, ``[6]``,
``[7]``, ``[11]``, ``[12]`` and ``[17]``), then repaired timing as in run
eco-1, and changed 680 nets (628 wires destroyed). The shift session added
its hold buffers and changed 141 nets. Functional setup at ss after the
shift repair was +0.077 ns against +0.051 ns, so the check passed.

The route session destroyed the wires of ``net21003``, named in run
eco-1's route log, and routed once. It raised no DRT-1231.

.. code-block:: text

   pass     0      1      2      3    4   5   6   7
   markers  6,052  1,415  1,175  121  54  25  21  21

The markers after pass 7 were on met1 (9 spacing, 11 shorts) and one mcon
cut spacing. Pass 8, the first of the router's "stubborn tiles" passes,
cleared them in 16 minutes, and the router ended there with no marker,
36.5 minutes after it started (pin access included):

.. code-block:: text

   [INFO DRT-0195] Start 8th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 10 net violations.
   [INFO ANT-0001] Found 14 pin violations.
   [INFO GRT-0015] Inserted 14 diodes.

The antenna check after that route found 10 nets (14 pins), and the
session inserted 14 diodes and began its second detailed route, again
with pin access over the whole design. That route was still in pin
access, 24 minutes into it, when this record was written 78 minutes
into the round. The check
prints counts only, so which 10 nets fail, and whether the seven
``din0`` nets are among them, is not known yet. The report
``eco_antennas.log`` is written at the end of the session.

Time
----

At 4 threads, from the round's output:

=======================================  ========
step                                     minutes
=======================================  ========
extraction of the input, ss and ff       1.8
functional session                       5.3
extraction, shift session                4.0
extraction, functional setup check       2.3
route: pin access                        10.0
route: passes 0 to 7                     20.2
route: pass 8                            16.2
first antenna round, route               running
=======================================  ========

The steps before routing took 13 minutes. Pin access over the whole
design costs 10 minutes of every detailed route, however few nets
changed, and every antenna round after routing pays it again. No option
of ``detailed_route`` (as listed by ``help detailed_route``) limits pin
access or the passes to the changed region. This round needed 13 minutes
before routing and 36.5 for its first route, so it misses the aim of 30
minutes for a round even without an antenna round.

Convergence
-----------

The route converges now: one fresh session took the repaired database
to no marker in nine passes, where run eco-1 stalled near 4,100. The
round as a whole does not yet fit the finish chain, because it takes
about 50 minutes to its first clean route and then another route for
each antenna round. Antenna nets that appear only after the ECO route
(10 here) cannot be caught before it, since the changed nets have no
wires until then.

Not checked
-----------

* The round did not end within the time given to this work, so there is
  no routed result on disk, no final antenna report, no extraction of the
  result and no slack after routing. Whether the antenna buffers repair
  the seven ``din0`` nets is therefore open, and so is their timing cost.
* The probe's markers were classified from its marker report after pass
  3 (``-droute_end_iter 3``), not after a full route.
* Destroying the wires over the changed cells was measured (nets counted)
  but not routed, since the markers did not point at it. Repair limited
  to cells of the same footprint (``repair_timing -match_cell_footprint``)
  was not tried.
* Sign-off, ``make eco`` and ``make finish`` were not run.
