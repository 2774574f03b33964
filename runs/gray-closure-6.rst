Gray pointer buses of run closure-6
===================================

``make gray-report`` ran ``scripts/gray_report.tcl`` (commit 26daa99) on run
closure-6's final database with sign-off's extracted parasitics, one corner
per session. For each elastic buffer's read and write pointer it gives the
delay from the launch clock pin to each first synchronizer stage's D pin
(limit 8 ns) and the spread of the D arrivals after the capture clock
(limit 1.0 ns). At ss, lane 2's read pointer into ``lane_clk2`` has 1.159 ns
of bit skew (bit 2 arrives at 2.153 ns, bit 3 at 3.318 ns) and misses; every
other bus, and every bus at ff, is within both limits. The per-bit lines of
the report are left out of this excerpt; the summary lines are as printed.

.. code-block:: text

   corner ss_100C_1v60, 6_final.odb, constraints/func.sdc, parasitics SPEF signoff/pvd/parasitics/ss_100C_1v60.spef
   bus                              bits want delay ns  limit  skew ns  limit result
   g_lane[0].u_buffer rd               6    6    3.309    8.0    0.646    1.0     ok
   g_lane[0].u_buffer wr               6    6    0.951    8.0    0.269    1.0     ok
   g_lane[1].u_buffer rd               6    6    2.240    8.0    0.283    1.0     ok
   g_lane[1].u_buffer wr               6    6    0.923    8.0    0.080    1.0     ok
   g_lane[2].u_buffer rd               6    6    3.318    8.0    1.159    1.0   MISS
   g_lane[2].u_buffer wr               6    6    1.072    8.0    0.216    1.0     ok
   g_lane[3].u_buffer rd               6    6    2.336    8.0    0.361    1.0     ok
   g_lane[3].u_buffer wr               6    6    0.957    8.0    0.124    1.0     ok
   [ERROR FLW-0974] Gray pointers at ss_100C_1v60: 1 findings above

   corner ff_n40C_1v95, 6_final.odb, constraints/func.sdc, parasitics SPEF signoff/pvd/parasitics/ff_n40C_1v95.spef
   bus                              bits want delay ns  limit  skew ns  limit result
   g_lane[0].u_buffer rd               6    6    1.048    8.0    0.185    1.0     ok
   g_lane[0].u_buffer wr               6    6    0.323    8.0    0.122    1.0     ok
   g_lane[1].u_buffer rd               6    6    0.719    8.0    0.103    1.0     ok
   g_lane[1].u_buffer wr               6    6    0.307    8.0    0.041    1.0     ok
   g_lane[2].u_buffer rd               6    6    1.061    8.0    0.371    1.0     ok
   g_lane[2].u_buffer wr               6    6    0.371    8.0    0.104    1.0     ok
   g_lane[3].u_buffer rd               6    6    0.768    8.0    0.145    1.0     ok
   g_lane[3].u_buffer wr               6    6    0.323    8.0    0.062    1.0     ok
   [INFO FLW-0975] Gray pointers at ff_n40C_1v95: every bus within its limits
