Placement run 4
===============

Run place-4 is the first placement with every change that the earlier runs
called for: the loop engine's push enables and read-room test taken from
thermometer codes (commits of the engine, proven equivalent in Yosys for the
second step), eight stitched scan chains with lockup latches, scan_en held
low by case analysis in functional mode, and setup repair after detailed
placement. Timing as before: ``ss_100C_1v60`` setup and ``ff_n40C_1v95``
hold, placement parasitics, ideal clocks, SRAMs on their typical Liberty
(estimates).

=============  =============  =============
group          place-3        place-4
=============  =============  =============
core_clk WNS   -4.817         -0.037
core_clk TNS   -1179.98       -0.05
core fails     799            2
lanes to core  +3.122         +3.225
core to lanes  +1.703         +3.350
lane clocks    +3.341         +3.341
pclk           +5.822         +5.685
hold at ff     +0.136         +0.115
=============  =============  =============

The two endpoints left are the decoder's window-to-parse path and the
FIFO's occupancy count, both under 40 ps:

.. code-block:: text

   u_stream_fifo/window_data -> u_decoder/parsed       -0.037  1
   u_stream_fifo/window_data -> u_stream_fifo/stored_words  -0.011  1

Before repair the placement stood at -3.69 ns (engine RTL of the first
step, run on its own), and the engine's end compares and push enables no
longer appear among the failing paths. The repair resized and swapped pins
only, without buffering, and took 89 s. The core clock is within the
-0.625 ns bar, and so is every other clock.

First synthesis of this RTL counts 38,974 logic cells (10,109 flops, 4,305
buffers and ties left out), of which the loop engine has 14,547. Global
routing was not run on this floorplan. It failed to converge on the same
outline in run route-1, and the next floorplan widens the slice strip.
