ECO round on the signoff-2 database (eco-1)
===========================================

Run eco-1 is the first ECO round on the routed database of run signoff-2
(its ``5_3_fillcell.odb``, copied into a build folder of its own), with the
scripts of the ECO stage that now runs between ``route`` and ``finish``
(``make eco``, ``scripts/eco_round.sh``). It ran at 4 threads on a machine
that other jobs kept at a load of about 20 on 15 cores, so its times are
long. SRAM figures rest on their typical-only Liberty and are estimates.

Cause
-----

Run signoff-2 missed setup in functional mode at ss by 1.55 ns and shift
hold by 1.03 ns at ss and 0.48 ns at ff. The worst setup paths are the APB
table readback (``u_regs/command_addr_q`` through the slices' read muxes to
``u_regs/core_rdata_q``, 14 endpoints, to be fixed in the RTL), and behind
them come smaller misses of up to 0.73 ns: the loop engine's ``last_q``
into the cache address and the decoder, and the stream FIFO's window into
the decoder's ``parsed`` registers (197 endpoints in all). Repair at global
routing saw them met in its estimate. Shift hold fails on the lanes' read
pointer synchronizers (``g_lane[*].u_buffer/u_rd_pointer_sync/stage1``),
whose first stage is no scan flop, so its data input is timed in shift,
where the lane clock arrives through the clock mux about 2 ns after the
core clock. The flow repairs hold with the functional constraints only.

Method
------

A round is a chain of openroad sessions in the flow's environment
(``make run`` of OpenROAD-flow-scripts, logs ``5_4_eco_*.log``):

1. Extraction of the input at ss (the kit's ``max`` OpenRCX rules) and ff
   (``min``), one process a corner, with the kit's per-cut via resistance.
2. Functional mode (``constraints/func.sdc``): both corners, setup repair
   and hold repair with the flow's margins (0.05 ns), legalization with
   every unchanged cell locked, wires destroyed on every net whose pins
   changed or moved, incremental global routing.
3. Extraction of that database, then the same session for shift mode
   (``constraints/shift.sdc``).
4. Functional setup at ss on the shift result, which fails the round if
   it falls more than 10 ps below the figure after the functional repair.
5. Detailed routing of the changed nets with the flow's settings, antenna
   check and repair with a route after each round of diodes, fill cells
   and ``global_connect``.
6. Extraction of the result, and one session for each mode and corner
   with the worst setup and hold slack and the worst paths.

The round extracts its own parasitics and does not read sign-off's SPEF.
In ``make signoff`` the ECO runs before sign-off, so a SPEF under
``build/signoff`` belongs to the previous pass's layout, and every session
after the first needs parasitics of a database that sign-off never saw.
The kit's rules are the ones sign-off extracts with, and on the signoff-2
database they give exactly its figures (table below). Nets that an earlier
session changed have no wires and are estimated from their placement.

``repair_timing`` on a routed design builds its buffer trees from global
routes, which the router's guides give only in part after detailed
routing: it stopped with RSZ-0074 and crashed in buffer removal. The
repair sessions therefore tell it that the design is not routed, so that
it estimates the changed nets from their placement.

Results
-------

Worst slack in ns and endpoints below zero. Before: the input with the
round's own extraction, from the functional session's start and from an
OpenSTA session in shift mode on the input; sign-off's SPEF of run
signoff-2 gives the same figures. Repaired: at the end of each repair
session, with the changed nets estimated.

============  =======  =====  ==============  ==============
mode, corner  check    limit  before          repaired
============  =======  =====  ==============  ==============
func, ss      setup    0      -1.551 (197)    +0.051
func, ss      hold     0      +0.215          +0.232
func, ff      setup    0      +3.282          +3.510
func, ff      hold     0      +0.030          +0.051
shift, ss     setup    0      +16.757         +17.708
shift, ss     hold     0      -1.035 (46)     +0.111
shift, ff     setup    0      +20.907         +21.258
shift, ff     hold     0      -0.475 (58)     +0.051
============  =======  =====  ==============  ==============

The functional session inserted 27 buffers, resized 190 cells, removed 4
buffers, cloned 4 gates and swapped pins on 39, then added 14 hold buffers
on scan inputs that sat under the 0.05 ns margin at ff; it changed 666 nets
and destroyed the wires of 621. The shift session added 22 hold buffers
(delay cells) on the synchronizer inputs and changed 139 nets. Legalization
moved no locked cell, and the largest move of a new cell was 43 um.

From the session logs (labels of the first version of the scripts):

.. code-block:: text

   eco slack func before                              slow   setup   -1.551 ns   197  hold    0.215 ns     0
   eco slack func after, changed nets estimated       slow   setup    0.051 ns     0  hold    0.232 ns     0
   eco slack shift before                             slow   setup   17.708 ns     0  hold   -1.035 ns    46
   eco slack shift before                             fast   setup   21.258 ns     0  hold   -0.475 ns    59
   eco slack shift after, changed nets estimated      slow   setup   17.708 ns     0  hold    0.111 ns     0
   eco slack shift after, changed nets estimated      fast   setup   21.258 ns     0  hold    0.051 ns     0

Times: extraction 54 to 56 s a corner, the functional session 4 min 19 s,
the shift session 2 min 35 s. In this run the sessions were started one by
one with the committed scripts, and the shift session read the input's
parasitics, so that OpenSTA warned (STA-1650, STA-1651) on the nets that
the functional session had changed before they were estimated. The round
as committed extracts the functional result first, which costs about a
minute and leaves no stale nets in the SPEF.

Routing
-------

The first detailed route of the changed nets spent 16 min (48 CPU
minutes) in pin access over the whole design and then stopped in its first
pass with DRT-1231: ``u_stream_fifo/window[719]`` has no access point on
its RESET_B pin, on a net that the repair did not touch, beside a cell
whose net was rerouted. The route session now destroys the wires of the
nets on such pins and routes again, at most twice.
