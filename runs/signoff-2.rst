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
the README and the plan; ``make signoff`` then ran from there to the end. SRAM figures rest on their typical-only Liberty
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
                         then 23 nets, 120 diodes, 3rd route to 6 markers
finish                   fill, extraction and GDS; 50% utilization, 2,476,599 um2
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
ran a third detailed route, from 543 markers after its pass 0 to 6 (met4
spacing) in about ten minutes. Seven nets still break the
antenna rule (see Sign-off).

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

Sign-off
--------

``make signoff`` then ran the finish stage (fill, extraction, GDS) and
``signoff run signoff/pvd.toml -j 8 --record`` on the final database, in
both modes. The results, from the run's own output:

=============================  ======  ==============================================================
check                          result  figure
=============================  ======  ==============================================================
lock, design, size, structure  pass
equiv, rtl, gatesim            pass    22 of 22 gate runs
bench, coverage, mutants       pass
crossings                      pass    12 of 12
placement, grid, macros        pass
power, ir                      pass    static drop within its limit
corners, parasitics            pass
sdc, constrained, exceptions   pass
routing                        fail    every routing item passes; the pending row of run signoff-1
                                       is stale and fails as such
lvs                            fail    every LVS item passes; the pending row of run signoff-1 is
                                       stale and fails as such
antenna                        open    7 nets into the descriptor table SRAM's din0 (met4)
slack                          open    setup func ss -1.55 ns (197 endpoints); shift hold -1.03 ns at
                                       ss, -0.65 at tt, -0.48 at ff; functional hold met
clocks                         open    core_clk port skew at ss 0.584 ns (0.5); clock-pin slew at tt
                                       288 ps (150) on 15 pins
electrical                     open    11,896 slew misses at ss (scan_en, 6.8 ns); 12 capacitance
                                       misses at ss, SRAM dout0 up to 34 fF at tt
drc                            fail    the kit's deck finds nothing (3,300 s); the pending row of run
                                       signoff-1 is stale and fails as such
goals, record                  fail    the stale pending rows fail as such; runs/signoff.csv written
                                       (16 figures, power 138.3 mW)
=============================  ======  ==============================================================

The verdict was ``SIGNOFF FAIL``: 21 checks passed, antenna, slack, clocks
and electrical are open, and routing, drc, lvs, goals and record failed
only on their own pending rows, which still held run signoff-1's misses
and which nothing fails under any more. Those rows were removed after the
run, so the same layout now gives ``SIGNOFF OPEN``; that was not run again.

Worst paths by class, with their causes as read from the reports:

* Setup, functional, ss: ``u_regs/command_addr_q[3]`` through the slices'
  table read muxes (``u_expander``) to ``u_regs/core_rdata_q[1]``,
  -1.55 ns. The APB table readback crosses the die from the register block
  to the slices and back; the clock-to-output of the loaded sedfxtp_4 is
  1.81 ns, and single buffered hops take 1.1 to 1.5 ns on the routed wires.
  Repair at global routing saw this path met in its estimate.
* Hold, shift: ``g_lane[3].u_buffer/rd_gray_q[0]`` to the lane's read
  pointer synchronizer, -1.03 ns at ss, 46 endpoints. In shift, core_clk
  reaches the lane registers through the clock muxes about 2 ns before the
  core registers; the flow repairs hold with the functional constraints
  only. Run cts-1's tree brings it to +0.17 ns at ss with placement
  parasitics.
* Port skew, core_clk at ss: ``u_engine/e3_vector[78]`` at 2.807 ns
  against a mean of 3.391 ns over the port registers.
* Slew: ``scan_en`` reaches every scan flop without a buffer tree, since
  the functional SDC holds it by case analysis (fixed in the flow since).
* Antenna: the descriptor table SRAM's data inputs on met4, left after the
  global-route repair and two rounds after detailed routing.

Own checks
----------

``make own-checks`` on the final netlist and database, with the sign-off
run's extracted parasitics (run beside the sign-off run's last check, on
the same files):

.. code-block:: text

   scan flush    PASS  8 chains, 2592 shift cycles, lengths 1263 to 1264, 0 errors
   xcheck final  PASS  every control output known after reset
   ss_100C_1v60  core_clk   first 2.909  insert 4.270 (3.5)  skew 1.361 (0.6)  MISS
                 lane_clk2  first 2.426  insert 2.533 (3.0)  skew 0.107        ok
                 pclk       first 1.546  insert 1.563        skew 0.017        ok
   ff_n40C_1v95  core_clk   first 1.099  insert 1.567        skew 0.468        ok
   Gray buses    ss worst delay 1.025 ns (8.0), bit skew 0.250 ns (1.0); ff within limits
   utilization   46.66% at the floorplan (46 expected), 49.99% at the end (68 at most)

The clock report fails at ss on core_clk, as it should; every other own
check passes.

The pictures: ``runs/signoff-2.png`` shows the final database with its
fill, and ``runs/signoff-2-grt.png`` the global-route database with its
overflow cells in red (six drawn at this scale, beside the west cache
stack).

Summary
-------

* The floorplan fix holds: overflow 41, and the layout is clean for
  sign-off's routing, DRC and LVS checks, where run signoff-1 had 37,856
  routing markers.
* Routing took about 4 h 15 min of the run: 2 h 44 min for the first detailed
  route, 1 h 02 min for the second after 388 diodes and about ten minutes
  for a third after 120 more. The flow now allows one antenna round after
  detailed routing (``MAX_REPAIR_ANTENNAS_ITER_DRT = 1``); what is left
  shows in the antenna check.
* Setup at global routing was met in the flow's estimate, and extracted
  timing misses by 1.55 ns on the APB table readback: the estimate does not
  see those long routed hops.
* The clock tree is the largest miss: core skew 1.43 ns and insertion
  4.40 ns at ss on the tree database. Run cts-1 has the tree that the flow
  now builds.
