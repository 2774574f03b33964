ECO round on the signoff-2 database (eco-1)
===========================================

Run eco-1 is the first ECO round on the routed database of run signoff-2
(its ``5_3_fillcell.odb``, copied into a build folder of its own). It is
the ECO stage that now runs between ``route`` and ``finish``, started
alone as ``make <results>/5_4_eco.odb NUM_CORES=4 PVD_ECO_ANTENNA_ROUNDS=0``
at commit 55d8511. Other jobs kept the machine at a load of about 20 on 15
cores, so its times are long. SRAM figures rest on their typical-only
Liberty and are estimates.

Cause
-----

Run signoff-2 missed setup in functional mode at ss by 1.55 ns and shift
hold by 1.03 ns at ss and 0.48 ns at ff. The worst setup paths are the APB
table readback (``u_regs/command_addr_q`` through the slices' read muxes to
``u_regs/core_rdata_q``, 14 endpoints, to be fixed in the RTL). Behind
them come smaller misses of up to 0.73 ns: the loop engine's ``last_q``
into the cache address and the decoder, and the stream FIFO's window into
the decoder's ``parsed`` registers (197 endpoints in all). Repair at global
routing saw them met in its estimate. Shift hold fails on the lanes' read
pointer synchronizers (``g_lane[*].u_buffer/u_rd_pointer_sync/stage1``).
Their first stage is no scan flop, so its data input is timed in shift,
where the lane clock arrives through the clock mux about 2 ns after the
core clock, and the flow repairs hold with the functional constraints only.

Method
------

A round (``scripts/eco_round.sh``) is a chain of openroad sessions in the
flow's environment (``make run`` of OpenROAD-flow-scripts), each logged as
``5_4_eco_*.log`` beside the stage logs:

1. Extraction of the input at ss (the kit's ``max`` OpenRCX rules) and ff
   (``min``), one process a corner, with the kit's per-cut via resistance.
2. Functional mode (``constraints/func.sdc``) at both corners: setup
   repair, then hold repair, with the flow's margins (0.05 ns). Then
   legalization with every unchanged cell locked, the wires of every net
   whose pins changed or moved destroyed, and incremental global routing.
3. Extraction of that database, and the same session in shift mode
   (``constraints/shift.sdc``).
4. Functional setup at ss on the shift result. The round fails if it falls
   more than 10 ps below the figure after the functional repair.
5. Detailed routing with the flow's settings, antenna check and repair
   with a route after each round of diodes (``PVD_ECO_ANTENNA_ROUNDS``,
   two by default), fill cells and ``global_connect``.
6. Extraction of the result, and one session for each mode and corner
   with the worst setup and hold slack and the worst paths.

The round extracts its own parasitics and does not read sign-off's SPEF.
In ``make signoff`` the ECO runs before sign-off, so a SPEF under
``build/signoff`` belongs to the previous pass's layout, and the later
sessions need parasitics of databases that sign-off never sees. The kit's
rules are the ones sign-off extracts with: on the signoff-2 database they
give exactly its figures. Nets that an earlier session changed have no
wires, so they are estimated from their placement.

``repair_timing`` on a routed design builds its buffer trees from global
routes, which the router's guides give only in part after detailed
routing. It stopped there with RSZ-0074, and crashed in buffer removal, so
the repair sessions tell it that the design is not routed and it estimates
the changed nets from their placement.

Results
-------

Worst slack in ns, with the endpoints below zero. Before: the input with
the round's own extraction (functional session, and an OpenSTA session in
shift mode on the input); sign-off's SPEF of run signoff-2 gives the same
figures. Repaired: at the end of each repair session, with the changed nets
estimated. The routed result was not reached (see Routing).

============  =======  ==============  ==============
mode, corner  check    before          repaired
============  =======  ==============  ==============
func, ss      setup    -1.551 (197)    +0.051
func, ss      hold     +0.215          +0.232
func, ff      setup    +3.282          +3.510
func, ff      hold     +0.030          +0.051
shift, ss     setup    +16.757         +17.703
shift, ss     hold     -1.035 (46)     +0.107
shift, ff     setup    +20.907         +21.255
shift, ff     hold     -0.475 (58)     +0.055
============  =======  ==============  ==============

The functional session inserted 27 buffers, resized 190 cells (all up),
removed 4 buffers, cloned 4 gates and swapped pins on 39, then added 14
hold buffers on scan inputs that sat under the 0.05 ns margin at ff. It
changed 666 nets and destroyed the wires of 621. The shift session added
23 hold buffers (delay cells) on the synchronizer inputs and changed 141
nets. Functional setup at ss after the shift repair was +0.076 ns (+0.051
after the functional repair), so the check passed. On the unrepaired input
(``make eco-check-fails``) the same check fails as it should:

.. code-block:: text

   FAIL functional setup at ss after the shift repair: -1.551 ns, 0.051 ns after the functional repair

From the round's output and logs:

.. code-block:: text

   eco slack func/before       slow  setup  -1.551   197  hold    0.215     0
   eco slack func/repaired     slow  setup   0.051     0  hold    0.232     0
   eco slack shift/before slow setup 17.703 0 hold -1.035 45
   eco slack shift/repaired slow setup 17.703 0 hold 0.107 0
   eco slack shift/repaired fast setup 21.255 0 hold 0.055 0
   functional setup at ss after the shift repair: 0.076 ns (0.051 ns after the functional repair)

The functional session still printed its lines in the padded format of
commit 55d8511; the later sessions used the plain one that commit e2d24fd holds,
which the round's summary parses.

Routing
-------

A first trial of the same sessions, started one by one, stopped in the
detailed route's first pass with DRT-1231: ``u_stream_fifo/window[719]``
has no access point on its RESET_B pin, on a net (``net21003``, 24 pins)
that the repair did not change, beside cells whose nets were rerouted. The
route session now destroys the wires of the nets on such pins and routes
again, at most twice. In run eco-1 the same pin stopped the first route,
and the second one, with that net cleared, went through:

.. code-block:: text

   [ERROR DRT-1231] Pin u_stream_fifo/window\[719\]$_DFF_PN0_/RESET_B does not have access point
   [INFO FLW-0966] Wires of net21003 destroyed for u_stream_fifo/window\[719\]$_DFF_PN0_/RESET_B.
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 10032.
   [INFO DRT-0199]   Number of violations = 5513.
   [INFO DRT-0199]   Number of violations = 5200.
   ...
   [INFO DRT-0199]   Number of violations = 4079.
   ...
   [INFO DRT-0199]   Number of violations = 4060.

From the fourth pass on the router stayed near 4,100 markers (4,106,
4,085, 4,079, 4,073, 4,060 at the tenth), about three minutes a pass,
where the flow's own route after antenna repair fell from 8,291 to 711 in
four passes. The route session was ended in its eleventh pass, 71 minutes
into the round, and the round stopped with ``FAIL 5_4_eco_route`` and a
non-zero exit, as it must when a session dies. No routed result, final
extraction or slack after the change exists for this run.
The markers' kinds were not seen, since the router writes them only at
its end. A likely cause, not verified here, was that the new and resized
cells were legalized into rows under wires of locked, unchanged nets.
The run record "ECO round on the signoff-2 database (eco-2)", section
"Cause of the stalled route", rules that out: the same database routed in
a fresh session, with ``net21003`` cleared first, fell to 81 markers in
four passes, so the stall came from routing again in the failed session.

Each detailed route begins with pin access over the whole design (10.5 min
at 4 threads, 42 CPU minutes), however few nets changed, and its first
pass reopened about 10,000 markers, more than the route after the 388
diodes of run signoff-2.

Time
----

At 4 threads under the machine's load, from the session logs:

=======================================  ========
step                                     minutes
=======================================  ========
extraction of the input, ss and ff       1.2
functional session                       5.0
extraction, shift session                4.5
extraction, functional setup check       2.4
first detailed route, to DRT-1231        18
second detailed route, to pass 11        43 (stopped)
=======================================  ========

The steps before routing took 13 minutes, well inside the aim of 30
minutes a pass. Routing is not: one detailed route of the changed nets
costs about as much as the flow's route after antenna repair, and the
DRT-1231 retry doubles it.

Not checked
-----------

* Sign-off was not run on the result: the finish stage (and so the GDS)
  was not run, so sign-off's slack, antenna, routing and electrical checks
  have not judged it.
* Antenna repair did not run (``PVD_ECO_ANTENNA_ROUNDS=0``, for time);
  the round only checked antennas after routing. The loop of repair and
  route is untested.
* ``make eco`` and ``make finish`` were not run through their ``route``
  prerequisite: in this build folder the flow's scripts are newer than
  signoff-2's results, so make would redo every stage. Only the file
  target ran.
* The 12 capacitance misses and the slew misses on ``scan_en`` are not the
  round's work (no ``repair_design``) and were not measured again.
