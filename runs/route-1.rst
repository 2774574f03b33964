Routing trial 1
===============

This run took the RTL of run place-3 past placement for the first time, to
find what the later stages make of the floorplan. It had no setup repair at
placement and none after the tree, so its timing is not meaningful. Scan
chains were not stitched yet.

Clock tree
----------

The stock tree builder put the SRAM clock pins and the 64 clock gates of the
pin slices on a tree of their own and balanced it against the register tree
with 83 delay buffers. The project's clock report on the tree database, with
placement parasitics:

.. code-block:: text

   corner ss_100C_1v60, 4_cts.odb, parasitics estimated from placement
   domain      sinks  SRAM  first ns insert ns  limit  skew ns  limit result
   core_clk     7420    14    3.631    5.031    3.5    1.400   0.60   MISS
   lane_clk0     653     0    2.296    2.349    3.0    0.052   0.60     ok
   lane_clk2     653     0    2.497    2.801    3.0    0.305   0.60     ok
   pclk           91     0    1.516    1.534      -    0.018   0.60     ok

A third of the core insertion is spent before the tree. The root buffers sat
at the centre of the sinks, so the port's own driver charged the wire from
the south pin (0.79 ns at 0.24 pF), and the root buffer added 0.58 ns. With
both root buffers moved beside the pin in a copy of this database, the first
sink came at 2.98 ns and the last at 4.38 ns (an SRAM clock pin). Larger
sink clusters and the tree builder's other balancing options changed
nothing or made it worse. The move went into the flow after the tree.

Global routing
--------------

Global routing did not converge. Its overflow stayed near 6,500 over the
extra iterations 10 to 25, and the run was stopped in the second round.

.. code-block:: text

   congestion-5.rpt   6681 edges  overflow 9262
   congestion-10.rpt  4567 edges  overflow 6503
   congestion-25.rpt  4894 edges  overflow 6658

More than half of the overflow lay over the two east cache macros, where met1
to met3 have no capacity, and most of the rest in the 150 um strip of pin
slices east of them (x 2250 to 2800 um, y 500 to 1250 um). The slices take
the 128-bit vector from the cache channel and the table writes from the
north besides their own pins, so the strip is sized at 25% cell density in
the next floorplan instead of 50%, which makes it 250 um wide. Global
routing may now end with overflow, so that a run still reaches GDS.

Setup repair at placement
-------------------------

The same placement was repaired for setup alone in a copy of the database
(OpenROAD repair_timing with a margin of 0.05 ns). Core WNS went from -4.817
to -1.427 ns at ss. On the engine RTL of the next commit it went from -3.694
to -1.313 ns, where the worst path still carried a string of twelve
rebuffer cells; without buffering moves the result was the same (-1.33 ns).
Setup repair without buffering now follows detailed placement in the flow.

Not checked
-----------

No detailed routing, timing after the tree or sign-off run. Hold was not
looked at.
