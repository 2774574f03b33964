Bench run bench-3: start-to-pin latency
========================================

Run bench-3 is the sign-off part of a local CI run (``.ci/run`` in a clean
clone with an empty HOME and ``CI=true``) on commit c8cdf15, the RTL of the
second freeze (cc2fb4a) with the testbench and cases after the mutant-survivor
work. Its bench check passed 19 of 19 items, coverage was 98.8% of lines and
98.0% of branches, and the default mutant draw caught 30 of 30 (all modules)
and 18 of 20 (control). The workload ran at 80.0 Mvectors/s.

``+test=latency`` runs short_literal and short_loops with the lanes skewed
by 0 to 8 words and the lane clocks at +200, -200 and mixed ppm. In each
setting the strobe is stepped onto the first cycle that starts the pattern,
and a strobe before START must be refused. Every start was at t+4: one
start-to-pin latency across all skews and clock offsets. Excerpt of the
log (each setting's header and summary lines, then the figure):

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
   FIGURE start_latency_cycles 4
   run latency: 6738 vectors, 4240 APB accesses, 1246.7 us simulated
   BENCH PASS

The whole CI run took 35 min 52 s with the flow runs of this record's
time beside it (parts side by side: sign-off checks 409 s, random nests
67 s, global placement 25 min 20 s, early sign-off 161 s). Its floorplan part
failed: the check still held the SRAM edge offsets and the core_clk position
of the earlier floorplan, and the pin tables had been written from the first
freeze's netlist. Both were corrected in commit 82d4f7b and the part then
passed on the same placed database, seen-to-fail variants included; the
whole CI was not run again.
