Clock tree trials (cts-1)
=========================

Run cts-1 builds the clock tree again, alone, on the placed database of run
signoff-2 (its ``3_place.odb``, copied into a build folder of its own), with
three threads, to find why core_clk misses its skew limit and why shift
hold fails between the lane and core trees. Each variant ran the flow's
clock-tree stage with its post-tree repair. Figures: ``make``'s own
``scripts/clock_report.tcl`` on the tree database, placement parasitics;
shift hold from OpenSTA's ``report_checks -path_delay min`` in shift mode
(``constraints/shift.sdc``, propagated clocks, placement parasitics).

=======  ========  ========  =======  ========  ========
variant  skew ss   insert    skew ff  shift     shift
         ns        ss ns     ns       hold ss   hold ff
=======  ========  ========  =======  ========  ========
base     1.425     4.397     0.511    -0.96     -0.47
a        1.207     4.052
b        1.188     4.052     0.531    -4.72     -1.89
c        0.802     4.050     0.334    -0.95
d        1.103     4.351     0.456    +0.29
e        0.812     4.061     0.339    -0.36
f        0.953     4.045
g        0.802     4.101     0.334    +0.17     -0.17
=======  ========  ========  =======  ========  ========

* base: signoff-2's tree (``-no_insertion_delay``, slice clock gates lifted
  a level)
* a: insertion-delay balancing on, gates lifted
* b: insertion-delay balancing on, no lift
* c: as b, the clock muxes' test inputs taken off the tree and joined
  after it to nearby tree nets
* d: as c, joined to trunk nets
* e: as c, each by a clkbuf_8 of its own beside a tree net's driver
* f: as e, sink clusters of 40 within 100 um
* g: as c, all five on a branch of their own, a clkbuf_16 beside the pin
  (adopted in the flow)

Blank cells were not measured.

* With insertion-delay balancing on, the tree builder treats each clock
  mux's test input (A1, on the core_clk net, which is the scan clock in
  shift) as a sink whose insertion delay is the whole lane or APB tree
  behind the mux, and delays it with a chain of buffers: shift hold falls
  to -4.72 ns. Taken off the net before the tree, the muxes leave the
  balancing alone, and core skew at ss falls from 1.43 to 0.80 ns: the
  slices' gated registers no longer arrive a nanosecond after the rest.
* Where the test inputs join the tree decides shift hold. The tree's nets
  near the west edge arrive at 1.9 ns and later, and the wire to the mux
  adds 0.6 to 0.7 ns, so the lane registers then arrive after the core
  registers in shift. On trunk nets the wires slowed the trunk (skew
  1.10 ns). A clkbuf_16 beside the pin driving all five test inputs, with
  ``repair_clock_nets``, brings core_clk to the muxes at 1.48 to 1.61 ns.
  The worst shift hold is then +0.17 ns at ss and -0.17 ns at ff, on the
  APB registers' command address (the APB tree is the shortest).
* Insertion delay stays at 4.05 to 4.10 ns against 3.5 ns. The path to the
  latest sink runs through eight clkbuf_16 stages; its leaf buffer sits
  1.1 mm from the buffer that drives it (0.64 ns on that wire), and the
  root buffer at the pin drives 865 um to the tree's centre (0.54 ns).
  Larger sink clusters did not help.
* The adopted variant adds 111 hold buffers in the post-tree repair, where
  signoff-2's tree took 94.

The adopted variant was taken through global routing (4 threads, the flow
of commit c3f35e3 otherwise unchanged): overflow 95 after 30 iterations
(signoff-2: 41); repair after global routing found 377 setup endpoints at
-1.35 ns (signoff-2: 314 at -1.77 ns) and ended at -0.125 ns with 3 left
after 578 s (signoff-2: +0.012 ns in its log). Antenna repair needed about
as many diodes as in signoff-2. It was not routed further.

Global routing layer trials
---------------------------

On signoff-2's tree database, two trials took more of met1 and met2 from
global routing (``set_global_routing_layer_adjustment``), meant to ease
detailed routing, which took most of run signoff-2's time:

=======================  ========  ==============================================
met1, met2, met3, met4   overflow  result
=======================  ========  ==============================================
0.20, 0.20, 0.10, 0.10   41        signoff-2's setting; repair after global
                                   routing: 314 setup endpoints in
0.45, 0.35, 0.10, 0.10   60        wire +6%; repair: 1,031 endpoints in at
                                   -0.91 ns; stopped during repair
0.60, 0.45, 0.20, 0.15   -         about 2,000 congestion entries at iteration
                                   20; stopped
=======================  ========  ==============================================

Neither was adopted: the first costs setup, and the second does not route.
Their effect on detailed routing was not measured.
