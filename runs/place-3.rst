Placement run 3
===============

The third placement adds the loop engine's registered descriptor fetch and
precomputed end compares to the RTL of run place-2 (commit of the engine
change). Timing as in the earlier runs: ``ss_100C_1v60`` setup and
``ff_n40C_1v95`` hold, placement parasitics, ideal clocks, SRAMs on their
typical Liberty (estimates).

=============  ===================  ===================  ===================
group          place-1              place-2              place-3
=============  ===================  ===================  ===================
core_clk WNS   -4.913               -6.190               -4.817
core_clk TNS   -4594.06             -4499.34             -1179.98
core fails     4124                 2468                 799
lanes to core  -1.577               +3.261               +3.122
core to lanes  +2.847               +1.740               +1.703
lane clocks    +2.074               +3.433               +3.341
pclk           +5.606               +5.629               +5.822
hold at ff     +0.108               +0.144               +0.136
=============  ===================  ===================  ===================

The failing core endpoints, by the unit where the path starts and ends:

.. code-block:: text

   u_stream_fifo -> u_decoder      -4.817  161  window_data[47] -> parsed[355]
   u_engine -> u_engine            -3.952  574  line_plus_q[2] -> at_end_q[4]
   u_stream_fifo -> u_stream_fifo  -1.207   34  window_data[172] -> stored_words[8]
   u_decoder -> u_stream_fifo      -0.856   25  head_descriptor[0] -> window_data[323]
   u_decoder -> u_decoder          -0.138    2
   u_regs -> u_regs                -0.081    3

The engine's worst path is now the end-line compare of the next line
(``line_plus_q`` to the registered matches), 26 cells shorter than the
fetch request of run place-2. The window-to-parse path of the decoder is
the new worst: 26 cells from a window word through the group scan and the
realignment into the E1 register, of which about half are placement buffers
on the 768-bit window. It passed in run place-2 with the same decoder RTL,
so the placement of the decoder beside the window moves it by several
nanoseconds. The core clock still misses the -0.625 ns bar, so the issue's
timing goal is open. The placer's congestion estimate is 1.19 (overflow
0.194), and global routing was not run.
