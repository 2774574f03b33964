Bench run of run closure-5: start-to-pin latency
=================================================

Sign-off's bench check in run closure-5 (``signoff run signoff/pvd.toml
--record`` at commit 0f66f83, the RTL of the second freeze, cc2fb4a) ran
``+test=latency`` as one of its 19 items, and passed. The test runs
short_literal and short_loops with the lanes skewed by 0 to 8 words and
the lane clocks at +200, -200 and mixed ppm. In each setting the strobe is
stepped onto the first cycle that starts the pattern, and a strobe before
START must be refused. Every start was at t+4: one start-to-pin latency
across all skews and clock offsets. Excerpt of the log (each setting's
header and summary lines; the per-trial case lines are left out):

.. code-block:: text

   run latency: core 12.500 ns, pclk 20.0 ns, lanes 10 ns
   skew 0 words (lanes 0 0 0 0), lane clocks 200 200 200 200 ppm
     short_literal: strobe 76 cycles after START refused, 77 cycles after started at t+4
     short_loops: strobe 35 cycles after START refused, 36 cycles after started at t+4
   skew 1 words (lanes 1 0 0 0), lane clocks -200 -200 -200 -200 ppm
     short_literal: strobe 76 cycles after START refused, 77 cycles after started at t+4
     short_loops: strobe 35 cycles after START refused, 36 cycles after started at t+4
   skew 2 words (lanes 0 2 0 2), lane clocks 200 -200 200 -200 ppm
     short_literal: strobe 77 cycles after START refused, 78 cycles after started at t+4
     short_loops: strobe 38 cycles after START refused, 39 cycles after started at t+4
   skew 3 words (lanes 3 2 3 0), lane clocks 200 200 200 200 ppm
     short_literal: strobe 82 cycles after START refused, 83 cycles after started at t+4
     short_loops: strobe 41 cycles after START refused, 42 cycles after started at t+4
   skew 4 words (lanes 0 2 3 4), lane clocks -200 -200 -200 -200 ppm
     short_literal: strobe 81 cycles after START refused, 82 cycles after started at t+4
     short_loops: strobe 41 cycles after START refused, 42 cycles after started at t+4
   skew 5 words (lanes 5 0 4 0), lane clocks 200 -200 200 -200 ppm
     short_literal: strobe 87 cycles after START refused, 88 cycles after started at t+4
     short_loops: strobe 47 cycles after START refused, 48 cycles after started at t+4
   skew 6 words (lanes 0 3 1 6), lane clocks 200 200 200 200 ppm
     short_literal: strobe 83 cycles after START refused, 84 cycles after started at t+4
     short_loops: strobe 42 cycles after START refused, 43 cycles after started at t+4
   skew 7 words (lanes 7 4 2 0), lane clocks -200 -200 -200 -200 ppm
     short_literal: strobe 89 cycles after START refused, 90 cycles after started at t+4
     short_loops: strobe 49 cycles after START refused, 50 cycles after started at t+4
   skew 8 words (lanes 0 2 1 8), lane clocks 200 -200 200 -200 ppm
     short_literal: strobe 86 cycles after START refused, 87 cycles after started at t+4
     short_loops: strobe 47 cycles after START refused, 48 cycles after started at t+4
   run latency: 6738 vectors, 4240 APB accesses, 1246.7 us simulated

The figure and the verdict, as printed in the log:

.. code-block:: text

   FIGURE start_latency_cycles 4
   covered: skew 0..8 words, lane clocks +200, -200 and mixed ppm, short_literal and short_loops, 60 starts at t+4, 85 START errors
   BENCH PASS
