Layout of the 80-entry buffers, third run (lag-3)
=================================================

Run lag-3 lays out the RTL of commit ab6453e with the flow of commit
ce2cea3, from synthesis, in a clean clone, with ``make signoff
SIGNOFF_JOBS=12``. Its floorplan keeps the 370 um lane strip of run lag-2
and gives the decoder's column its 283 um again by narrowing the pin
slices to 150 um (a density of 0.43); the slices spill into the empty
north and south strips beside them.

.. image:: lag-3-units.png

(``runs/pictures.py --units`` on the global-route database.)

Stages to global routing
------------------------

=====================  ===========  ==========================================
stage                  time         result
=====================  ===========  ==========================================
global placement       8.8 min      lanes in their strip; lane 2 spills 867
                                    cells into the north strip, none more
                                    than 300 um east of it
detailed placement     3.9 min
clock tree             8.1 min      FLW-0958: setup -0.787 ns, hold 0.078 ns
global routing         10.2 min     overflow 10 (35.18% of the resources)
=====================  ===========  ==========================================

==============================  ============  ============  ============
figure                          pacing-2      lag-2         lag-3
==============================  ============  ============  ============
decoder's column                283 um        243 um        283 um
routed nets                     62,886        69,453        69,324
wire length                     6.69 m        9.07 m        7.58 m
resources used                  30.76%        42.54%        35.18%
overflow                        0             193           10
setup at ss, saved routes       -2.923 ns     -30.301 ns    -5.108 ns
after the repair before DRT     -0.593 ns     --            -1.324 ns
==============================  ============  ============  ============

.. code-block:: text

   [INFO FLW-0991] Saved global routes: setup -5.108 ns, hold -0.290 ns.
   [INFO FLW-0992] After the repair before detailed routing: setup -1.324 ns, hold -0.014 ns.

The repair before detailed routing spent most of its passes on the APB
readback (``u_regs/core_rdata_q[3]`` at -1.212 ns with 1,341 endpoints
still failing midway). On placement estimates the worst readback path,
from the descriptor table SRAM in the south-west to ``core_rdata_q[31]``
through eleven wire buffers, meets setup by 0.673 ns, so the miss comes
with the global routes. Which sources feed ``core_rdata_q[3]``'s miss was
not looked at.

With placement estimates on the global-route database, the worst setup
paths at ss are functional-mode paths to the scan outputs: ``scan_out[0]``
at -1.294 ns and ``scan_out[3]`` at -1.168 ns, against the 6 ns output
budget that the configuration gives them. Chain 0 ends on
``g_lane[2].u_buffer/rd_data[7]``, a core flop of lane 2's buffer, which
sat at (605, 1616) um when the scan stitch ordered the chains after the
first placement and at (412, 1643) um after the second, against
``scan_out[0]`` at (1977, 0) um on the south edge. Why the stitch ends the
chain there was not looked at. The engine's end-of-body compare
(``u_engine/at_end_q[2]``, -0.381 ns) follows.

Detailed routing
----------------

The routing stage took 1 h 27 min at 12 threads (pacing-2: 1 h 55 min)
and stopped at its cap of 20 passes with 156 markers (pacing-2: 41), 122
shorts and 34 metal spacing breaks, all of them at x 1000 to 1400 um and
y 400 to 600 um, where the lower cache macros' port-0 pins face south:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 156.

The ECO's first extraction of the routed database read, against pacing-2:

.. code-block:: text

   eco slack func/before slow setup -0.829 120 hold 0.106 0      (lag-3)
   eco slack func/before fast setup 3.124 0 hold 0.068 0
   eco slack func/before slow setup -0.715 23 hold 0.271 0       (pacing-2)

with 211 antenna nets (pacing-2: 200).

ECO round 1
-----------

The functional session changed 1,058 nets and repaired setup to -0.474 ns
on estimated wires; the shift session's hold buffers left functional setup
at -0.146 ns on 4 endpoints, with 63 pins over the slew limit:

.. code-block:: text

   eco slack func/repaired slow setup -0.474 4 hold 0.106 0
   eco slack func/after-shift slow setup -0.146 4 hold 0.022 0
   eco slew func/after-shift slow 63

The route session's first start stopped after 174 s, and the round started
it again; the round script does so only when the log names DRT-1231 (a
pin without an access point), and the second start wrote over that log.
The second start took 53 min with two diode passes (131 diodes at 49 pins,
then 11 at 11) and ended with 53 markers. The round's report on the routed
result, at its own extraction:

.. code-block:: text

   eco slack func/final slow setup -3.247 304 hold 0.117 0
   eco slack func/final fast setup 2.902 0 hold 0.068 0
   eco slack shift/final slow setup 16.179 0 hold 0.393 0
   eco slack shift/final fast setup 20.527 0 hold 0.037 0
   antennas: [INFO ANT-0002] Found 0 net violations.
   eco slew func/final slow 246
   routing markers: 53 before the notch patches

As in run pacing-2, the estimate of the repair did not survive the
reroute. Of the nets that the functional session changed, 80 have guides
more than 200 um beyond their pins' box, most of them decoder nets sent
round cache 0, over FIFO high and along the north edge, and a second group
round the south-west corner of cache 2:

.. image:: lag-3-detours.png

(``runs/pictures.py --detours`` on the functional session's output.)
Between the round's first and last extraction 124 nets grew by more than
0.05 pF, the largest a slew-repair net (0.643 pF, new) and decoder nets
such as ``u_decoder/net30185`` (0.070 to 0.644 pF) and
``u_decoder/net30191`` (0.101 to 0.665 pF).

Round 2 started from round 1's result (its functional session repaired
-3.247 ns to -0.807 ns on estimated wires, 933 nets changed) and was
stopped in its route session.

Not run
-------

The rest of the ECO rounds, sign-off in both modes, the own checks and the
hand-off views were not reached. The logic checks of sign-off were run on
run lag-2's global-route netlist of the same RTL (see that record).

Left open
---------

* The decoder's column still routes badly: every routed ECO round of the
  64-entry and 80-entry layouts lost 1.6 to 3.2 ns to detours of changed
  decoder nets. The column needs more room or fewer wires before an ECO
  can hold what its estimate shows.
* The 156 markers of detailed routing sit at the lower cache macros'
  south-facing pins; 53 were left after round 1.
* Chain 0 of the scan chains ends 2 mm from ``scan_out[0]``, and the
  functional-mode budget of the scan outputs fails by 1.3 ns on placement
  estimates.

