Gray pointer buses of run signoff-2
===================================

``make gray-report BUILD=<run signoff-2's build folder>`` ran
``scripts/gray_report.tcl`` (commit b08cb81) on run signoff-2's final database
with sign-off's extracted parasitics, one corner per session. For each
elastic buffer's read and write pointer it gives the delay from the launch
clock pin to each first synchronizer stage's D pin (limit 8 ns) and the
spread of the D arrivals after the capture clock (limit 1.0 ns). Every bus
is within both limits at both corners. These figures are from the routed
layout of the first freeze; the elastic buffers' RTL did not change in the second.

.. code-block:: text

   corner ss_100C_1v60, 6_final.odb, constraints/func.sdc, parasitics SPEF signoff/pvd/parasitics/ss_100C_1v60.spef
   bus                              bits want delay ns  limit  skew ns  limit result
   g_lane[0].u_buffer rd               6    6    0.952    8.0    0.249    1.0     ok
   g_lane[0].u_buffer wr               6    6    0.914    8.0    0.076    1.0     ok
   g_lane[1].u_buffer rd               6    6    0.940    8.0    0.168    1.0     ok
   g_lane[1].u_buffer wr               6    6    0.922    8.0    0.094    1.0     ok
   g_lane[2].u_buffer rd               6    6    1.025    8.0    0.250    1.0     ok
   g_lane[2].u_buffer wr               6    6    0.908    8.0    0.081    1.0     ok
   g_lane[3].u_buffer rd               6    6    0.975    8.0    0.196    1.0     ok
   g_lane[3].u_buffer wr               6    6    0.920    8.0    0.103    1.0     ok
   [INFO FLW-0975] Gray pointers at ss_100C_1v60: every bus within its limits

   corner ff_n40C_1v95, 6_final.odb, constraints/func.sdc, parasitics SPEF signoff/pvd/parasitics/ff_n40C_1v95.spef
   bus                              bits want delay ns  limit  skew ns  limit result
   g_lane[0].u_buffer rd               6    6    0.324    8.0    0.108    1.0     ok
   g_lane[0].u_buffer wr               6    6    0.305    8.0    0.044    1.0     ok
   g_lane[1].u_buffer rd               6    6    0.320    8.0    0.079    1.0     ok
   g_lane[1].u_buffer wr               6    6    0.308    8.0    0.050    1.0     ok
   g_lane[2].u_buffer rd               6    6    0.361    8.0    0.120    1.0     ok
   g_lane[2].u_buffer wr               6    6    0.304    8.0    0.044    1.0     ok
   g_lane[3].u_buffer rd               6    6    0.340    8.0    0.097    1.0     ok
   g_lane[3].u_buffer wr               6    6    0.308    8.0    0.053    1.0     ok
   [INFO FLW-0975] Gray pointers at ff_n40C_1v95: every bus within its limits
