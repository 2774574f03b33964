Second full pass (signoff-2)
============================

Run signoff-2 is ``make signoff`` on the flow of commit 07ce9cb: the cache
rows face their port-0 pins outwards with a 60 um channel before the
slices, the SRAM clock pins hang on the register tree, the tree is built
with ``-no_insertion_delay`` and the slice clock gates lifted a level,
``test_mode`` gets a buffer tree, and routing runs with its full settings:
timing and antenna repair after global routing, 20 detailed-routing passes
and antenna repair after detailed routing. It ran at 8 threads in a clean
checkout of that commit, from synthesis to global routing. Detailed routing
was then stopped, and restarted from the saved global-route database in the
same build folder with the checkout at commit b870f8a, which changes only
the README and the plan. SRAM figures rest on their typical-only Liberty
and are estimates.

Stages
------

=======================  ==========================================================
stage                    result
=======================  ==========================================================
synthesis                43,286 cells, 2,215,460 um2 (Yosys, SRAMs included)
floorplan                47% utilization after taps and the power grid
placement (ss, ideal)    setup repair ended at +0.012 ns in its log (margin 0.05)
clock tree               repair to +0.034 ns setup; 94 hold buffers
global routing           overflow 41 after 30 extra iterations (run signoff-1: 945)
repair at global route   314 setup endpoints in, +0.012 ns in its log, 361 s
antenna repair (global)  1,448 nets in; 6,777 diodes in five rounds; 9 nets left
detailed routing         2 h 44 min to 5 met4 spacing markers (passes 0 to 20)
antenna repair (detail)  137 nets, 388 diodes, 2nd route 1 h 02 min to 6 markers;
                         then 23 nets, 120 diodes, a 3rd route (stopped)
=======================  ==========================================================

Global routing
--------------

With the cache rows facing outwards, the overflow fell from 945 to 41, all
of it at the top edges of MX-oriented macros (where their pins are) and at
the ends of the FIFO channel:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            758170        212491           28.03%             0 /  0 /  0
   met2            681929        215756           31.64%             0 /  1 /  6
   met3            583233        124489           21.34%             2 /  0 / 28
   met4            370771         60056           16.20%             0 /  1 /  7
   Total          2394103        612792           25.60%             2 /  2 / 41

Repair after global routing took the 314 setup endpoints, most of them the
stream FIFO's window registers into the decoder, to a log slack of
+0.012 ns with 76 buffers and 358 resized cells; it left 5 hold endpoints,
which it buffered.

Antenna repair after global routing needed five rounds (1,448, 259, 110,
72 and 41 nets in) and 6,777 diodes. The SRAM input pins carry a gate area
in the run-time LEF copies (flow/macro_views.py), so every net into an SRAM
is judged.

Detailed routing
----------------

.. code-block:: text

   pass    0       1       2       3      4      5     6    7    8    9   10   11   12
   marks   62,641  38,912  37,379  8,606  3,001  1,607 936  776  626  580  321  167  122
   pass    13   14   15   16   17   18   19   20
   marks   107  87   43   31   31   11   9    5

   Viol/Layer        met4
   Metal Spacing        5
   Total wire length = 4365991 um (met1 1524513, met2 1540577, met3 885291, met4 415609)
   [INFO DRT-0267] cpu time = 11:04:13, elapsed time = 02:44:16

Passes 0 to 2 took most of the first hour; from pass 9 on, each pass ran
for five to ten minutes on one thread for a few regions. The antenna check
after it found 137 nets, the flow added 388 diodes and routed again.

The second detailed route, after the diodes, took 1 h 02 min:

.. code-block:: text

   pass    0      1      2      3    4    5    6    7    8    9    10
   marks   8,291  2,365  1,995  711  449  370  312  219  215  162  102
   pass    11   12   13   14   15   16   17   18   19   20
   marks   57   19   15   15   15   6    6    6    6    6

   Viol/Layer        met4
   Metal Spacing        6

The antenna check after it found 23 nets; the flow added 120 diodes and
began a third detailed route (543 markers after its pass 0), which was
still running when the run was stopped (see Status below).

Clock tree
----------

The project's clock report on the tree database (``4_cts.odb``), placement
parasitics, ss_100C_1v60:

.. code-block:: text

   domain      sinks  SRAM  first ns insert ns  limit  skew ns  limit result
   core_clk     7425    14    2.971    4.397    3.5    1.425   0.60   MISS
   lane_clk0     654     0    2.155    2.264    3.0    0.109   0.60     ok
   lane_clk1     654     0    2.026    2.079    3.0    0.053   0.60     ok
   lane_clk2     654     0    2.499    2.588    3.0    0.088   0.60     ok
   lane_clk3     654     0    1.698    1.761    3.0    0.063   0.60     ok
   pclk           92     0    1.534    1.544      -    0.010   0.60     ok

At ff the core skew is 0.511 ns. The latest core sinks are the slices'
gated table registers, behind their clock gates even one level up the
tree. In shift mode (``constraints/shift.sdc``, OpenSTA, the same
parasitics) hold fails by 0.96 ns at ss and 0.47 ns at ff on the read
pointer synchronizers of the lanes: core_clk reaches the lane registers
through the clock muxes about 2 ns before the core registers. Run cts-1
takes both up.

Status
------

The run reached its third detailed route; there is no ``5_2_route.odb``,
no GDS and no sign-off run, so ``runs/signoff.csv`` is not written and the
pending list keeps run signoff-1's figures. The layout picture shows the
global-route database with its overflow cells in red (six cells drawn at
this scale, beside the west cache stack).

What it showed, for the next pass:

* The floorplan fix holds: overflow 41, and detailed routing converges (5
  markers after 20 passes, where run signoff-1 had 37,856 after two).
* Detailed routing is the longest stage, 2 h 44 min, and each antenna
  round after it costs another route of over an hour. The flow now allows
  one round (``MAX_REPAIR_ANTENNAS_ITER_DRT = 1``); what is left shows in
  the antenna check.
* Setup at global routing is met in the flow's estimate; routed and
  extracted timing is not known.
* The clock tree is the largest miss known: core skew 1.43 ns and
  insertion 4.40 ns at ss. Run cts-1 has the tree that the flow now
  builds.
