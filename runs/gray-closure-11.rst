Gray pointer buses of run closure-11
====================================

``make gray-report`` ran ``scripts/gray_report.tcl`` (commit c7aec65) on run
closure-11's final database with sign-off's extracted parasitics, one corner
per session, as part of ``make signoff``. For each elastic buffer's read and
write pointer it gives the delay from the launch clock pin to each first
synchronizer stage's D pin (limit 8 ns) and the spread of the D arrivals
after the capture clock (limit 1.0 ns). Every bus is within both limits at
both corners; the worst bit skew is 0.416 ns, on lane 2's read pointer at ss
(closure-9: 0.414 ns), and the worst delay 2.943 ns, on lane 0's read
pointer. The per-bit lines of the report are left out of this excerpt; the
summary lines are as printed, with the build folder's path shortened.

.. code-block:: text

   corner ss_100C_1v60, 6_final.odb, constraints/func.sdc, parasitics SPEF signoff/pvd/parasitics/ss_100C_1v60.spef
   bus                              bits want delay ns  limit  skew ns  limit result
   g_lane[0].u_buffer rd               6    6    2.943    8.0    0.397    1.0     ok
   g_lane[0].u_buffer wr               6    6    0.948    8.0    0.139    1.0     ok
   g_lane[1].u_buffer rd               6    6    1.912    8.0    0.347    1.0     ok
   g_lane[1].u_buffer wr               6    6    0.922    8.0    0.086    1.0     ok
   g_lane[2].u_buffer rd               6    6    2.797    8.0    0.416    1.0     ok
   g_lane[2].u_buffer wr               6    6    1.099    8.0    0.243    1.0     ok
   g_lane[3].u_buffer rd               6    6    1.920    8.0    0.336    1.0     ok
   g_lane[3].u_buffer wr               6    6    0.956    8.0    0.123    1.0     ok
   [INFO FLW-0975] Gray pointers at ss_100C_1v60: every bus within its limits

   corner ff_n40C_1v95, 6_final.odb, constraints/func.sdc, parasitics SPEF signoff/pvd/parasitics/ff_n40C_1v95.spef
   bus                              bits want delay ns  limit  skew ns  limit result
   g_lane[0].u_buffer rd               6    6    0.911    8.0    0.122    1.0     ok
   g_lane[0].u_buffer wr               6    6    0.322    8.0    0.070    1.0     ok
   g_lane[1].u_buffer rd               6    6    0.592    8.0    0.105    1.0     ok
   g_lane[1].u_buffer wr               6    6    0.307    8.0    0.044    1.0     ok
   g_lane[2].u_buffer rd               6    6    0.867    8.0    0.124    1.0     ok
   g_lane[2].u_buffer wr               6    6    0.382    8.0    0.115    1.0     ok
   g_lane[3].u_buffer rd               6    6    0.596    8.0    0.093    1.0     ok
   g_lane[3].u_buffer wr               6    6    0.322    8.0    0.061    1.0     ok
   [INFO FLW-0975] Gray pointers at ff_n40C_1v95: every bus within its limits
