Gray pointer buses of run closure-5
===================================

``make gray-report`` ran ``scripts/gray_report.tcl`` (commit 0f66f83) on run
closure-5's final database with sign-off's extracted parasitics, one corner
per session. For each elastic buffer's read and write pointer it gives the
delay from the launch clock pin to each first synchronizer stage's D pin
(limit 8 ns) and the spread of the D arrivals after the capture clock
(limit 1.0 ns). Every bus is within both limits at both corners. The
per-bit lines of the report are left out of this excerpt; the summary lines
are as printed.

.. code-block:: text

   corner ss_100C_1v60, 6_final.odb, constraints/func.sdc, parasitics SPEF signoff/pvd/parasitics/ss_100C_1v60.spef
   bus                              bits want delay ns  limit  skew ns  limit result
   g_lane[0].u_buffer rd               6    6    2.330    8.0    0.092    1.0     ok
   g_lane[0].u_buffer wr               6    6    1.611    8.0    0.389    1.0     ok
   g_lane[1].u_buffer rd               6    6    2.314    8.0    0.265    1.0     ok
   g_lane[1].u_buffer wr               6    6    1.100    8.0    0.265    1.0     ok
   g_lane[2].u_buffer rd               6    6    2.252    8.0    0.301    1.0     ok
   g_lane[2].u_buffer wr               6    6    0.928    8.0    0.115    1.0     ok
   g_lane[3].u_buffer rd               6    6    2.257    8.0    0.239    1.0     ok
   g_lane[3].u_buffer wr               6    6    0.929    8.0    0.097    1.0     ok
   [INFO FLW-0975] Gray pointers at ss_100C_1v60: every bus within its limits

   corner ff_n40C_1v95, 6_final.odb, constraints/func.sdc, parasitics SPEF signoff/pvd/parasitics/ff_n40C_1v95.spef
   bus                              bits want delay ns  limit  skew ns  limit result
   g_lane[0].u_buffer rd               6    6    0.773    8.0    0.070    1.0     ok
   g_lane[0].u_buffer wr               6    6    0.519    8.0    0.128    1.0     ok
   g_lane[1].u_buffer rd               6    6    0.740    8.0    0.099    1.0     ok
   g_lane[1].u_buffer wr               6    6    0.344    8.0    0.084    1.0     ok
   g_lane[2].u_buffer rd               6    6    0.726    8.0    0.113    1.0     ok
   g_lane[2].u_buffer wr               6    6    0.309    8.0    0.056    1.0     ok
   g_lane[3].u_buffer rd               6    6    0.716    8.0    0.089    1.0     ok
   g_lane[3].u_buffer wr               6    6    0.314    8.0    0.053    1.0     ok
   [INFO FLW-0975] Gray pointers at ff_n40C_1v95: every bus within its limits
