First full pass (signoff-1)
===========================

Run signoff-1 is ``make signoff`` in a clean checkout, from synthesis to
GDS, on the frozen RTL with eight stitched scan chains. It carries every
flow change since run place-4: the slice strip at a quarter density, the
clock tree's root buffers beside the pin, and global routing that may end
with overflow, so that the run reaches GDS however dirty. SRAM figures rest
on their typical-only Liberty and are estimates.

Stages
------

=====================  ==========================================================
stage                  result
=====================  ==========================================================
placement (ss, ideal)  core_clk -0.18 ns after setup repair, within the -0.625 bar
clock tree             repair to -0.147 ns setup, +0.050 ns hold (placement RC)
global routing         overflow 945 after five extra iterations (see below)
detailed routing       capped at five iterations
=====================  ==========================================================

Global routing
--------------

The wider slice strip took the overflow of the first round from about 6,700
(run route-1) to about 4,700, still mostly over the cache macros. Three
faults of the flow then showed one after the other, and each is fixed in the
flow:

* Under overflow the router drops the non-default rule of one clock net and
  routes everything again (GRT-0273), one net a round. The tree gives 148
  nets such a rule, so rounds of 30 and of 5 iterations ran for over 20
  minutes. The rules are now taken off before global routing.
* With the rules off and met1 and met2 reduced by 0.2 instead of 0.45 and
  0.35, global routing ended in 64 s with an overflow of 945 (328 on met1,
  198 on met2, 360 on met3, 59 on met4) at 26% usage. The rest lies over
  and beside the two east cache macros.
* The incremental reroute after repair ran for over ten minutes, and the
  stock reroute after power recovery stopped with GRT-0116 because it is
  called without ``-allow_congestion``. Repair and antenna repair after
  global routing are now skipped while it overflows, and the reroutes allow
  congestion when the first route does.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            758493        222624           29.35%             4 /  1 / 328
   met2            682678        209895           30.75%             0 /  3 / 198
   met3            583137        126341           21.67%             4 /  1 / 360
   met4            371372         60317           16.24%             0 /  1 / 59
   Total          2395680        619177           25.85%             8 /  6 / 945

Clock trees and Gray pointers
-----------------------------

The project's reports on the tree database, with placement parasitics:

.. code-block:: text

   ss_100C_1v60   domain      sinks  SRAM  first ns insert ns  limit  skew ns  limit result
                  core_clk     7425    14    2.822    4.907    3.5    2.085   0.60   MISS
                  lane_clk0     654     0    2.580    2.638    3.0    0.058   0.60     ok
                  lane_clk2     654     0    2.737    2.952    3.0    0.215   0.60     ok
                  pclk           92     0    1.296    1.313      -    0.017   0.60     ok
   ff_n40C_1v95   core_clk     7425    14    1.110    1.948    3.5    0.838   0.60   MISS

   ss_100C_1v60   worst Gray bus g_lane[3] rd: delay 1.165 ns (8.0), bit skew 0.392 ns (1.0)
   ff_n40C_1v95   worst Gray bus g_lane[3] rd: delay 0.375 ns (8.0), bit skew 0.131 ns (1.0)

The earliest core sinks are the slices' gated table registers and the
latest are the cache SRAM clock pins. The tree builder puts the SRAM clock
pins and the 64 slice clock gates on a tree of their own and balances it
against the register tree with delay buffers, coarsely. Every lane tree and
every Gray bus meets its limits at both corners.

Detailed routing
----------------

Detailed routing ran its passes 0 and 1 (34 minutes) and left 37,856
markers, most of them met1 shorts where the global route overflowed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37856.
   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing        159      0      1      0      1      0      0      0
   Metal Spacing        0   7238      0   1260      0    638      0    165
   Short                0  24513      4   3055      4    637      1    169
   Total wire length = 4411036 um (met1 1622450, met2 1509008, met3 873570, met4 406006)

The layout picture shows the final database with its filler cells.

Sign-off
--------

The whole command was started by ``make signoff`` but stopped to make room,
and its groups were run side by side on the same GDS and database instead
(``--only`` with an ``--out`` each). The routing check finished last. The
decks had not finished when the run ended, and ``--record`` was not run, so
``runs/signoff.csv`` is not written yet. The flow itself was restarted at
global routing four times in this run, once for each fault found there, and
every restart used the committed flow of its time; the final flow files
equal those of the commit that records this run.

=============================  ======  ==============================================================
check                          result  figure
=============================  ======  ==============================================================
size, gatesim                  pass    43,279 cells in the synthesized netlist; 22 of 22 gate runs
equiv, rtl, structure          pass    final netlist proved against the synthesized one and the RTL
crossings                      pass    12 of 12
placement, grid, macros        pass
power, ir                      pass    141.7 mW; static drop 0.41% on VDD, 0.40% on VSS (limit 3%)
antenna                        fail    823 nets (no antenna repair while global routing overflows)
corners, parasitics, sdc       pass
constrained, exceptions        pass
slack                          fail    setup func ss -1.32 ns (885 endpoints); hold func ff -0.16 ns;
                                       shift hold ss -5.35 ns; shift removal ss -3.69 ns
clocks                         fail    port skew core_clk ss 0.81 ns (0.5); scan_clk ss 4.23 ns
electrical                     fail    11,258 slew misses at ss, worst 8.7 ns on test_mode selects
routing                        fail    4 of 20 items; 15,490 met1 shorts, 7,047 met1 spacing
drc, lvs                       fail    run afterwards on the same GDS: see below
=============================  ======  ==============================================================

The decks were run afterwards on the same GDS and database, alone
(``signoff run signoff/pvd.toml --only drc,lvs -j 4`` in a checkout of the
run's commit, 46 minutes; DRC 2,742 s, LVS 1,563 s):

.. code-block:: text

   FAIL  lvs   9 of 11 items passed
         fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 52 faults at the macro's edge:
              a wire touches its inner met1 at (2432.25, 977.60) and 51 more
         fail shorts: 1536 shorts, the first VDD with VSS at a tie cell in the cache
   FAIL  drc   3 of 15 items passed
         m1.2 5,912  m2.2 1,257  m3.2 510  m1.7 208  ct.2 166  m4.2 76  m1.1 39
         m2.7 9  m3.1 4  m3.7 2  via2.2 2  via.2 1

Both follow the routing markers of the overflowing global route.

Worst paths by class, with their causes as read from the reports:

* Setup, functional, ss: ``u_engine/last_q[4]`` to ``at_end_q[2]``, -1.32 ns.
  The engine's jump path, which placement left at -0.18 ns, loses the rest
  to the routed wires and the detours of the overflow. Repair after global
  routing was skipped in this run.
* Hold, functional, ff: a slice's table register to its ``pin_byte``
  register, -0.16 ns, 123 endpoints. The gated table registers are the
  earliest core sinks and ``pin_byte`` sits on the late main tree, which is
  the core skew of 2.06 ns.
* Hold, shift: the Gray pointer flops into the first synchronizer stages
  across lane and core trees, -5.35 ns at ss. In shift mode these paths
  join two clock trees that the flow never timed together, since it repairs
  with the functional constraints only.
* Removal, shift: ``lane_rst_nN`` into the lane reset synchronizers, whose
  bypass makes the pin a timed reset in shift mode.
* Slew: ``test_mode`` fans out to every clock mux and reset bypass select
  unbuffered, because case analysis holds it in functional mode.

The project's own checks on the final netlist and database, with the
sign-off run's extracted parasitics:

.. code-block:: text

   scan flush    PASS  8 chains, 2592 shift cycles, lengths 1263 to 1264, 0 errors
   xcheck final  PASS  every control output known after reset
   ss_100C_1v60  core_clk  first 2.734  insert 4.793 (3.5)  skew 2.058 (0.6)  MISS
                 lane_clk2 first 2.508  insert 2.766 (3.0)  skew 0.257        ok
   ff_n40C_1v95  core_clk  first 0.995  insert 1.733        skew 0.738        MISS
   Gray buses    ss worst delay 1.183 ns, skew 0.412 ns; ff 0.374 ns, 0.134 ns; all within limits

``make own-checks-fail`` on the same database passed: a broken chain, an
unknown reset, a tightened skew limit, a wrong bus width and a wrong
utilization target each made its check fail.

Next
----

The floorplan is the first fix: the cache block leaves too little room at
its west and east edges for the decoder's and the slices' nets, and no run
can close timing, antennas or DRC over an overflowing global route. Then the
core tree (SRAM pins and gated slices on one balanced tree), a buffer tree
on ``test_mode``, and hold repair in shift mode.
