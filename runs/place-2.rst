Placement run 2
===============

The second placement, from commit 206a5d1, repeats run place-1 with three
RTL fixes: a core-side head register in each elastic buffer, a word-by-word
group end in the decoder with one-hot window selects, and a registered
primed flag in the run control. The loop engine is unchanged. Setup is timed
at ``ss_100C_1v60`` and hold at ``ff_n40C_1v95`` with placement parasitics and
ideal clocks (``make place place-report``). The SRAM figures rest on their
typical Liberty and are estimates.

=============  ===================  ===================
group          place-1 WNS / fails  place-2 WNS / fails
=============  ===================  ===================
core_clk       -4.913 / 4124        -6.190 / 2468
lanes to core  -1.577 / 108         +3.261 / 0
core to lanes  +2.847               +1.740
lane clocks    +2.074               +3.433
pclk           +5.606               +5.629
hold at ff     +0.108               +0.144
=============  ===================  ===================

The lane crossings now meet their 8 ns bound with 3.3 ns to spare. Of the
2,468 failing core endpoints, 2,409 start and end in the loop engine. The
rest are 2 decoder paths (offset to the parse register, -1.16 ns) and 57
window paths (-0.99 ns):

.. code-block:: text

   u_engine/number_q[36] -> u_engine/u_table/u_macro/csb1        -6.190
   u_decoder/offset[1] -> u_decoder/parsed[174]                  -1.163
   u_stream_fifo/window_data[94] -> u_stream_fifo/stored_words[8] -0.989

The engine's descriptor fetch request is still formed from the whole
next-line decision in the same cycle, which is the cause of the remaining
miss; the fix is the next run. The placer's congestion estimate stayed at
1.20 (overflow 0.194), so global routing was again not judged.
