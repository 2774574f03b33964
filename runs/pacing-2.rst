Layout of the 64-entry buffers, second run (pacing-2)
=====================================================

Run pacing-2 lays out the same RTL (frozen at 9793018) with the flow of
commit 35f7638, from synthesis, in a clean clone with an empty build folder,
with ``make signoff SIGNOFF_JOBS=12``, to reach the sign-off that run
pacing-1 did not. Up to the routed database it repeated pacing-1 exactly;
the ECO rounds on that database missed setup again by 1.6 ns, and the run
was stopped before sign-off. This record says where the ECO loses its
slack, and what was tried at the ECO and at placement.

Stages to detailed routing
--------------------------

=====================  ===========  ==========================================
stage                  time         result
=====================  ===========  ==========================================
synthesis              1.5 min      1_2_yosys.v
floorplan              0.1 min      47.8% of the core
global placement       7.2 min      timing- and routability-driven
detailed placement     2.5 min
clock tree             5.0 min      FLW-0958: setup -0.082 ns, hold 0.096 ns
global routing         8.1 min      overflow 0 (30.76% of the resources)
routing stage          1 h 55 min   41 markers at the cap of 20 passes
=====================  ===========  ==========================================

Every figure that the stages print matched pacing-1's:

.. code-block:: text

   [INFO FLW-0991] Saved global routes: setup -2.923 ns, hold 0.089 ns.
   [INFO FLW-0992] After the repair before detailed routing: setup -0.593 ns, hold -0.013 ns.
   [INFO DRT-0199]   Number of violations = 41.

and the ECO's first extraction of the routed database read, as in pacing-1:

.. code-block:: text

   eco slack func/before slow setup -0.715 23 hold 0.271 0
   eco slack func/before fast setup 3.373 0 hold 0.043 0

So the flow repeats at its pinned thread counts.

ECO rounds
----------

The ECO sessions ran at 12 threads (``ECO_CORES``, commit 70e1a83); the
repair sessions took 127 to 138 s (func) and 57 to 58 s (shift), the route
session 33 min in round 1 (two diode passes) and 14 min in round 2. The first two rounds read:

.. code-block:: text

   eco slack func/repaired slow setup -0.052 3 hold 0.271 0     (round 1, estimated)
   eco slack func/final slow setup -1.590 62 hold 0.274 0       (round 1, routed)
   eco slew func/final slow 257
   eco slack func/repaired slow setup -0.177 6 hold 0.274 0     (round 2, estimated)
   eco slack func/final slow setup -1.617 102 hold 0.274 0      (round 2, routed)
   eco slew func/final slow 124
   round 2 not kept: worst slack -1.617 ns against -1.590 ns, 124 antenna nets and slew pins against 257

Both rounds routed to no marker and no antenna net; hold was met in both
modes. Round 3 was stopped in its first session.

Where the routed ECO loses
--------------------------

On round 1's routed result, at its own extraction, the worst path runs
from the window to the decoder's parse register through one buffer whose
net has grown:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        2    0.133    0.578    0.599    4.472 ^ place30614/X (sky130_fd_sc_hd__buf_4)
       10    0.569    2.387    1.692    6.163 ^ place30613/X (sky130_fd_sc_hd__buf_4)
        2    0.007    0.119    1.805    7.968 ^ u_decoder/place30612/X (sky130_fd_sc_hd__buf_4)
   ...
                                     -1.590   slack (VIOLATED)

That net (``net30604``, ten pins within 0.44 mm in the decoder column) had
0.132 pF of wire on the routed input and 0.544 pF after the round. The
functional session had given one of its pins a diode, so the net was
routed again, and the session's incremental global route sent it from
x 172 to 980 um and up to the die's top edge (its guides in the session's
output, ``1_func.odb``). Comparing the two extractions, 85 nets gained more
than 0.05 pF; the ten that grew most (by 0.32 to 0.60 pF) were all nets
that the functional session had changed, eight of them with a diode that
it had added.

Of the 463 nets that round 1's functional session changed, 291 had guides
within 28 um of their pins' box in half-perimeter, 64 within 100 um, 69
within 300 um and 39 went further, up to 1.4 mm. The picture shows the 68
that exceed their pins' box by more than 200 um: they go round the column
between the FIFO macros and cache 0, over FIFO high and along the north
edge and cache 0's edges.

.. image:: pacing-2-detours.png

(``runs/pictures.py --detours`` on the functional session's output.)

Trials at the ECO
-----------------

All on pacing-2's routed database and round 1's first session; none was
kept.

==========================================================  ==========================================
trial                                                       result
==========================================================  ==========================================
changed nets with guides beyond two global-route cells      188 nets bounded; the route session's
of their pins' box get one guide a layer over that box      detailed routing went from 16,510 markers
(commit 70e1a83)                                            to 2,073 after ten passes; stopped
only those beyond 200 um in half-perimeter, li1 guides      68 nets bounded; 12,555 markers, 1,026
at the pins only                                            after eleven passes; stopped
the session's global-route layer adjustments at 0 in        166 nets beyond two cells instead of 188
place of 0.20, 0.20, 0.10, 0.10                             (the functional session alone)
==========================================================  ==========================================

The unbounded route session of rounds 1 and 2 reached no marker (round 2
from 9,205 in 14 min). So the detours go round congestion that is real in
the decoder column: nets forced through it break the rules there. Commit
d9badfe took the bounding out again.

Trials at placement
-------------------

The window's read path is the root: the read data of both FIFO SRAMs,
launched on the falling edge, reaches the window words in half a cycle,
and the placer puts those words up to 1.2 mm from the read ports, next to
the decoder that reads them. On the routed input, the worst path's read
data bit passes five buffers and then two nets that span 1.18 and 1.19 mm.
Two ways to pull the window to the read ports were tried at placement,
beside the routing:

==========================================================  ==========================================
trial                                                       result
==========================================================  ==========================================
an inclusive placement region for the stream FIFO's         global placement stopped with GPL-0305
5,383 cells, 283 x 520 um at the read channel's mouth       (diverged): the region's target density
                                                            came out at -0.32, with 415,031 um2 of
                                                            fixed area counted in a region of
                                                            144,946 um2; the same negative density
                                                            with the box 2 um inside the macros'
                                                            edges, and with an exclusive region
``-timing_driven_net_weight_max 5`` in global placement     the same global placement as without it
(default 1.9)                                               (same database digest); the placer's own
                                                            timing reads worst slack -9 ns at both of
                                                            its timing-driven iterations
==========================================================  ==========================================

Two floorplan trials then let the stream FIFO's cells into the FIFO read
channel, which the floorplan keeps free with a soft blockage, and ran to
the routing stage's repair before detailed routing (stages at 6 threads, so
not the committed thread count). The window flops' distance is taken from
the middle of the read channel (Manhattan, on ``3_place.odb``):

====================================  ============  ==========  ==========  ============
floorplan                             window flops  overflow    setup at    setup after
                                      median/max    at GRT      saved GRT   the repair
====================================  ============  ==========  ==========  ============
as committed (pacing-2)               1075/1640 um  0           -2.923 ns   -0.593 ns
read channel open                     754/1501 um   2136        -6.434 ns   -2.390 ns
read channel open and 160 um tall     630/1429 um   25          -7.603 ns   -3.353 ns
====================================  ============  ==========  ==========  ============

Both were stopped before detailed routing. The window came nearer the
read ports but stayed spread over 1.5 mm in x, from the lane strip to the
middle of the north strip, and timing after global routing was far worse;
what the worst paths of the two trials were was not looked at.

Not run
-------

ECO rounds 3 and 4, the finish stage, sign-off in both modes, the own
checks and the hand-off views. The mended RTL is still not signed off.

Left open
---------

* The window words and the decoder share the column between the FIFO
  macros and cache 0 (283 um wide since the core grew for the 64-entry
  buffers). Setup there needs the window nearer the FIFO read ports and
  room for the changed nets of an ECO; the column is congested enough that
  an ECO's reroutes go round it. A floorplan or placement change is needed
  before the next run. Opening the read channel to the placer brought the
  window nearer but made global routing worse (table above); a wider
  column, or the window placed by script at the read channel's mouth
  before detailed placement, was not tried.
* Why the placer's timing-driven mode reads -9 ns was not looked at.
