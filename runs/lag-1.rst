Layout of the 80-entry buffers, first run (lag-1)
=================================================

Run lag-1 lays out the RTL of commit ab6453e (80-entry elastic buffers, the
pause at 24 words) with the flow of that commit, from synthesis, in a clean
clone, with ``make signoff SIGNOFF_JOBS=12``. The floorplan kept the macros
where runs pacing-1 and pacing-2 had them: the lane strip stayed 260 um wide
at a density of 0.65, so that the column between the FIFO macros and the
cache, where the decoder sits, kept its 283 um. The run was stopped after
global routing.

What happened
-------------

The lane strip could not hold the larger buffers at the placement density
of 0.50, and the global placer moved lane 0's whole buffer, 3,394 cells
(75,541 um2), to the empty north-east corner above cache 1, some 2 mm from
its pins and receiver. Lanes 2 and 3 spilled 1,248 and 1,355 cells east of
the lane strip.

.. image:: lag-1-units.png

Global routing then read, against run pacing-2 (64-entry buffers, same
macros):

==============================  ============  ============
figure                          pacing-2      lag-1
==============================  ============  ============
routed nets                     62,886        70,471
wire length                     6.69 m        8.66 m
resources used                  30.76%        40.68%
overflow                        0             25
setup at ss, saved routes       -2.923 ns     -14.221 ns
hold, saved routes              +0.089 ns     -2.274 ns
==============================  ============  ============

.. code-block:: text

   [INFO FLW-0991] Saved global routes: setup -14.221 ns, hold -2.274 ns.

The setup and hold misses are the crossings of lane 0, whose storage and
pointers now sit on the far side of the die from its clock and data. Before
global routing, after detailed placement, the worst setup paths at ss (ideal
clocks) were in the loop engine's end-of-body compare (``at_end_q``,
-0.801 ns), logic paths that the repair after global routing reaches; the
tree stage read -1.227 ns.

Fix
---

The lane strip needs room beyond a density of 0.50 at the placement
density of 0.50. Run lag-2's record gives the placement trials that
followed and the floorplan that was routed next.
