Gray pointer buses of run closure-7
===================================

``make gray-report`` ran ``scripts/gray_report.tcl`` (commit c2ced8b) on run
closure-7's final database with sign-off's extracted parasitics, one corner
per session. For each elastic buffer's read and write pointer it gives the
delay from the launch clock pin to each first synchronizer stage's D pin
(limit 8 ns) and the spread of the D arrivals after the capture clock
(limit 1.0 ns). Every bus is within both limits at both corners; the worst
bit skew is 0.423 ns, on lane 2's read pointer at ss (closure-6: 1.159 ns).
The per-bit lines of the report are left out of this excerpt; the summary
lines are as printed.

.. code-block:: text

   corner ss_100C_1v60, 6_final.odb, constraints/func.sdc, parasitics SPEF signoff/pvd/parasitics/ss_100C_1v60.spef
   bus                              bits want delay ns  limit  skew ns  limit result
   g_lane[0].u_buffer rd               6    6    2.943    8.0    0.405    1.0     ok
   g_lane[0].u_buffer wr               6    6    0.949    8.0    0.144    1.0     ok
   g_lane[1].u_buffer rd               6    6    1.946    8.0    0.321    1.0     ok
   g_lane[1].u_buffer wr               6    6    0.932    8.0    0.368    1.0     ok
   g_lane[2].u_buffer rd               6    6    3.023    8.0    0.423    1.0     ok
   g_lane[2].u_buffer wr               6    6    1.089    8.0    0.234    1.0     ok
   g_lane[3].u_buffer rd               6    6    1.906    8.0    0.319    1.0     ok
   g_lane[3].u_buffer wr               6    6    0.960    8.0    0.128    1.0     ok
   [INFO FLW-0975] Gray pointers at ss_100C_1v60: every bus within its limits

   corner ff_n40C_1v95, 6_final.odb, constraints/func.sdc, parasitics SPEF signoff/pvd/parasitics/ff_n40C_1v95.spef
   bus                              bits want delay ns  limit  skew ns  limit result
   g_lane[0].u_buffer rd               6    6    0.911    8.0    0.124    1.0     ok
   g_lane[0].u_buffer wr               6    6    0.323    8.0    0.072    1.0     ok
   g_lane[1].u_buffer rd               6    6    0.603    8.0    0.102    1.0     ok
   g_lane[1].u_buffer wr               6    6    0.310    8.0    0.130    1.0     ok
   g_lane[2].u_buffer rd               6    6    0.936    8.0    0.127    1.0     ok
   g_lane[2].u_buffer wr               6    6    0.379    8.0    0.112    1.0     ok
   g_lane[3].u_buffer rd               6    6    0.591    8.0    0.089    1.0     ok
   g_lane[3].u_buffer wr               6    6    0.325    8.0    0.064    1.0     ok
   [INFO FLW-0975] Gray pointers at ff_n40C_1v95: every bus within its limits
