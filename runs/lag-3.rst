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
