Clock trunk for core_clk (cts-2)
================================

Run cts-2 replaces the tree builder's single core_clk tree with a trunk of
our own. The flow's clock-tree stage ran on the placed database of the
current RTL (stages 1 to 3 of a full build, copied into a build folder of
its own), with three threads, once per trial. The previous tree is the one
that the flow of commit b3d9104 builds on the same placed database.
Figures come from ``scripts/clock_report.tcl`` on ``4_1_cts.odb`` at ss and
ff with placement parasitics (no SPEF given), and from the stage's own log
for setup and hold.

Cause
-----

The previous tree reached the latest core_clk register through eight
clkbuf_16 stages. A clkbuf_16 at ss_100C_1v60 spends 0.35 to 0.45 ns in the
cell even lightly loaded, so the stage count alone sets most of the 4.1 ns.
Two stages were also badly loaded. The buffer at the pin drove 865 um to
the tree's root at the centre of the sinks (0.49 ns), and a level-6 buffer
drove a leaf 1.1 mm away at 0.68 ns of slew (0.82 ns for that stage):

.. code-block:: text

   clkbuf_regs_0_core_clk       -> clkbuf_0_core_clk_regs       at 0.608  slew 0.310  span    5x 865
   clkbuf_6_59_0_core_clk_regs  -> clkbuf_leaf_287_core_clk_regs at 3.537  slew 0.682  span  997x 713
   clkbuf_leaf_287_core_clk_regs -> g_pin[18].u_slice/valid_q   at 4.101  slew 0.142

The sinks form a ring around the cache block and the FIFO column, so the
builder's H-tree spent its upper levels crossing the macros. The SRAM clock
pins hung on register leaves up to 468 um away, and the leaves they joined
had up to 267 ps of clock-pin slew at tt (21 pins over 150 ps, with
``u_decoder/offset[1]`` at 244 ps, as in sign-off's finding on run
signoff-2).

Fix
---

``flow/clock_trunk.tcl`` (sourced at the end of ``pre_cts.tcl``) reads the
core_clk sinks' positions from the database and builds the trunk:

* the sinks (clock gates aside) are split into eight regions by k-means on
  Manhattan distance, seeded by the farthest sinks;
* a clkbuf_16 beside the pin drives the hub, which is the centre of all
  registers (gated ones included). It falls at (1622, 879) um, in the
  channel between the cache rows;
* at the hub, one clkbuf_16 per region drives that region's net. These
  hub buffers are FIRM during the tree, because the builder otherwise moves
  a net's driving buffer to the centre of its sinks;
* the 64 slice clock gates are moved to the centre of their registers, and
  each gate's 32 registers are split across the slice between two
  clkbuf_16s. A ninth hub buffer drives one buffer at the centre of the
  gates and from there four drivers of 16 gates each;
* ``-clk_nets`` with the eight region nets and the lane and APB nets is
  appended to ``CTS_ARGS``, so the builder builds only below the regions.

``flow/clock_balance.tcl`` (sourced from ``post_cts.tcl`` before the port
budgets) then gives each SRAM clock pin a clkbuf_16 beside it, driven from
the net above the leaf buffer of the nearest register, and balances the
regions. With the project SDC and propagated clocks, the latest arrival of
each region at ss is measured, and a delay cell goes in front of each hub
buffer, the longest that keeps the region below the latest region. The
cells' delays are measured once in place:

.. code-block:: text

   Delay cells in front of a hub at ss: clkbuf_1 0.251, clkbuf_2 0.211, dlygate4sd1_1 0.441,
   clkdlybuf4s15_1 0.408, clkdlybuf4s18_1 0.431, clkdlybuf4s25_1 0.568, dlygate4sd2_1 0.481,
   clkdlybuf4s50_1 0.915, dlygate4sd3_1 1.173 ns

The test-input branch of the clock muxes and the repair after the tree are
unchanged.

Results
-------

==========================================  ===============  ==========  ==========
figure                                      previous tree    trial a     adopted
==========================================  ===============  ==========  ==========
core_clk insertion, ss (limit 3.5 ns)       4.101            3.603       3.359
core_clk skew, ss (limit 0.6 ns)            0.802            0.448       0.393
core_clk insertion, ff                      1.674            1.424       1.352
core_clk skew, ff                           0.334            0.157       0.174
worst clock-pin slew at tt (limit 150 ps)   267 ps           200 ps      137 ps
clock pins over 150 ps at tt                21               1,888       0
setup before repair, ss                     -0.562 (63)      -0.453 (70) -0.402 (72)
setup after repair (margin 0.05)            +0.019           -0.125      +0.054
hold buffers, hold after repair             111, +0.050      68, +0.052  68, +0.063
shift hold ss / ff, data pins               -0.568 / -0.170  -0.256 /    -0.130 /
                                                             -0.042      -0.098
==========================================  ===============  ==========  ==========

Trial a balanced the middles of the regions' arrivals and drove each gate's
32 registers from one clkbuf_16. The adopted flow aligns the latest
arrivals and splits the gated registers. Both changes are in the committed
files. The lane clocks keep the builder's own trees and are unchanged
(insertion at ss 1.76 to 2.59 ns, skew at most 0.11 ns); pclk is at 1.54 ns.

The adopted tree's clock report at ss:

.. code-block:: text

   domain      sinks  SRAM  port ns first ns insert ns  limit  skew ns  limit result
   core_clk     7425    14    0.000    2.966    3.359    3.5    0.393   0.60     ok
       earliest u_engine/number_q[57]$_DFFE_PN0P_/CLK
       latest   u_expander/g_pin[11].u_slice/pin_byte[5]$_DFF_PN0_/CLK

Every region now lies between 2.97 and 3.36 ns at ss, and the gated
registers between 3.27 and 3.34 ns. The latest register is reached through
six cells: the root at the pin, a clkbuf_1 delay cell, the hub buffer and
three levels of the builder's tree. The pin-to-hub net takes 0.56 ns:

.. code-block:: text

   port             -> clock_trunk_root               at 0.086
   clock_trunk_root -> clock_delay_6 (clkbuf_1)      at 0.642  span 223x 868
   clock_hub_4      -> clkbuf_0_clock_hub_4_net      at 1.482  span  20x 623
   clkbuf_3_7_0     -> clkbuf_leaf_81                at 2.802  slew 0.614  span 495x 602
   clkbuf_leaf_81   -> u_engine/e3_vector[93]        at 3.359

The tt slew and shift-hold rows come from OpenSTA sessions of our own on
the same databases and parasitics: the tt Liberty with the functional SDC
for the slew, and ``constraints/shift.sdc`` at ss and ff for hold, leaving
out the removal checks on reset pins. Port skew was not reported
separately. It cannot exceed the domain skew of 0.39 ns against its limit
of 0.5 ns.

Requests
--------

* core_clk pin: at x = 1802 um on the south edge, under the gap between the
  two lower cache macros, instead of the middle of the edge (1418 um). The
  trunk then runs straight up the gap to the channel between the cache
  rows. From the present pin its route has to go round the lower west cache
  macro, some 400 um longer than the estimate counts.
* Non-default rules: the trunk does not rely on them. Its delay is mostly
  in the cells, and the estimate at this stage cannot show the gain. If
  wanted, double width and spacing on met3 and met4 would suit the nets
  named ``clock_trunk_root_net``, ``clock_hub_*_net`` and
  ``clock_gates*_net`` (about 10 mm), and ``flow/pre_global_route.tcl``
  would then have to keep the rule on those nets.

Not checked, and weaknesses
---------------------------

* Nothing was routed. Every figure uses placement parasitics, and the
  estimate routes the hub nets straight across the cache macros, which
  block met1 to met4. After routing the hub nets will be longer, and the
  regions far from the hub will arrive later than balanced here.
* The balance measures at ss only. How the delay cells track a clkbuf_16
  across corners was not checked beyond the skew at ff (0.174 ns).
* The latest sink is set by the builder's own tree in region 4: a level-3
  buffer drives 14 leaf buffers over 495 x 602 um (0.79 ns, 0.61 ns of
  slew).
* The balance log reports each region's latest arrival before its delay
  cell about 0.07 ns later than the same session reads afterwards. The
  choice of cell rests on those readings.
* The shift-hold misses that remain (-0.130 ns at ss on the lane 3 receiver,
  -0.098 ns at ff on a lane read-pointer synchronizer) are not repaired by
  the flow, as before.
* No layout picture is given. The placement picture does not show the
  clock buffers.
