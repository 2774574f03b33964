Shift hold repair (hold-1)
==========================

In shift mode (``constraints/shift.sdc``) test_mode and scan_en are high,
and core_clk, as scan_clk, reaches every domain through the five clock
muxes. Until this run the flow repaired hold with the functional SDC only.
That SDC holds both inputs low and disables the muxes' test inputs, so no
shift path was ever in front of the repair. Run signoff-2 missed shift
hold by 1.03 ns at ss and 0.48 ns at ff after routing. On the tree of run
cts-1 (placement parasitics) it was +0.17 ns at ss and -0.17 ns at ff.

Run hold-1 adds a shift hold repair to the clock-tree stage and measures
both modes at both corners on the tree database. It starts from a placed
database of the current RTL from an earlier flow build, which predates
commit ae12b00 (the scan_en buffer tree in ``post_detail_place.tcl``). Only
the clock-tree stage, and global routing after it, were run again, with
at most three threads.

Cause
-----

With the tree of run cts-1, core_clk reaches the APB registers about
0.5 ns before the core registers in shift at ff, and the lane registers
about 0.2 ns before them. The failing paths at ff were all crossings
into the core, which the functional SDC bounds by an 8 ns max delay and
does not check for hold:

.. code-block:: text

   10  u_regs/hold_addr_q -> u_regs/command_addr_q               (APB to core)
   32  u_regs/hold_wdata_q -> u_regs/desc_wdata                  (APB to core)
    2  u_regs/request_q, hold_write_q -> u_core_sync, desc_we    (APB to core)
   15  g_lane[*].u_buffer wr_gray_q, wr_overflow_q, u_rx/locked
         -> u_wr_pointer_sync, u_overflow_sync, u_locked_sync    (lane to core)

   Startpoint: u_regs/hold_addr_q[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: u_regs/command_addr_q[0]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by scan_clk)
       1.030    1.030   clock network delay (propagated)
       0.243    1.273 ^ u_regs/hold_addr_q[0]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_1)
       1.507    1.507   clock network delay (propagated)
      -0.114    1.443   library hold time
                -0.170   slack (VIOLATED)

The count is the endpoints under the 0.05 ns margin at ff (45 of them
below zero). These paths end
on the D pins of scan flops. OpenSTA checks their hold in shift as well,
although scan_en selects the scan input, and sign-off uses the same timer.

Fix
---

``post_cts.tcl`` ends with ``flow/repair_modes.tcl``. After the functional
repair it writes the database, and a child ``openroad``
(``flow/repair_shift.tcl``) reads it with both corners and the shift SDC,
runs ``repair_timing -hold`` with the flow's margin and legalises. The
child's edits (new buffers and nets, resized and moved cells, changed
connections) are then copied back into the stage's session by name. The
copy stops the stage on any other kind of edit (FLW-0956, FLW-0957). The
stage then times the functional SDC again and stops if setup or hold lost
more than 5 ps (FLW-0959). The shift SDC and both new scripts are
dependencies of ``4_1_cts.odb``.

A second timer session is needed because OpenSTA has no command that
clears a session's constraints, so one SDC cannot replace another in it.
The odb ECO journal (``odb::dbDatabase_beginEco`` around the repair) would
have been the usual way to hand the edits back, but the child crashed in
``writeEco``, probably because the resizer opens and closes journals of
its own during ``repair_timing``.

Results
-------

Tree database (``4_cts.odb``), placement parasitics, one mode and one
corner per session (``scripts/mode_timing.tcl``). Before is the flow at
commit b3d9104, after is the flow with the shift repair. Slack in ns, with
the number of failing endpoints where there are any.

=====  ============  =====  ===============  ==========
mode   corner        check  before           after
=====  ============  =====  ===============  ==========
func   ss_100C_1v60  setup  -0.005 (1)       -0.005 (1)
func   ss_100C_1v60  hold   +0.370           +0.370
func   ff_n40C_1v95  setup  +3.582           +3.582
func   ff_n40C_1v95  hold   +0.048           +0.050
shift  ss_100C_1v60  setup  +17.784          +17.784
shift  ss_100C_1v60  hold   +0.167           +0.402
shift  ff_n40C_1v95  setup  +21.207          +21.207
shift  ff_n40C_1v95  hold   -0.170 (45)      +0.050
=====  ============  =====  ===============  ==========

The functional setup miss at ss (``u_engine/at_end_q[7]``, 5 ps) comes
from the functional repair and was there before. From the stage's log:

.. code-block:: text

   [INFO RSZ-0046] Found 60 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 60 hold buffers.
   [INFO FLW-0955] Shift hold repair: 60 cells added, 0 resized, 24 moved, 180 pins reconnected.
   [INFO FLW-0958] Functional worst slack, setup -0.005 ns before the shift repair
     and -0.005 ns after it, hold 0.048 and 0.050 ns.

The 60 endpoints are the 59 crossings listed above and one slice register
(``u_expander/g_pin[*].u_slice/pin_byte``), which the functional repair
had left at +0.048 ns and which both modes see. The shift repair added 60
buffers against the functional repair's 111, and the stage took 6 min 19 s against 4 min 17 s, about two minutes
of it in the child session and the copy. A database replayed in a separate
session was compared with the child's, cell by cell (master, location,
orientation, status, connections): no difference.

Each check in the copy was seen to fail once on a bad input: a shift SDC
with a 3 ns minimum delay to ``u_engine/at_end_q[2]`` (FLW-0959, setup
-16.6 ns after), a child that deletes a tap cell (FLW-0957) and a child
that moves ``sync_strobe`` to a new net (FLW-0956). A child that crashed
(it deleted a connected register) stopped the stage too.
``scripts/mode_timing.tcl`` stops on an SDC that constrains no path
(FLW-0954).

One SDC with the test inputs free
---------------------------------

The other way is one flow SDC with test_mode and scan_en left free, as the
sign-off command's notes on closing (Scan) suggest. Here that
means the functional SDC without its two case analyses and without the
disabled mux arcs, since those arcs stop the scan clock. On the tree
database before the shift repair, placement parasitics:

=============  ===========================  ====================
corner         setup                        hold
=============  ===========================  ====================
ss_100C_1v60   -9.135 ns, 4,160 endpoints   +0.167
ff_n40C_1v95   -3.190 ns, 126 endpoints     -0.170, 45 endpoints
=============  ===========================  ====================

Hold then shows exactly the shift failures, but setup shows thousands of
failures that neither sign-off mode has. Of those at ss, 3,481 are scan
enable pins (SCE) timed from the scan_en port at 12.5 ns with its 1 ns
budget, 552 are reset pins reached through the reset bypass, 34 are APB
outputs and 93 are D and DE pins. At ff the 126 lie between pclk and
core_clk. Every lane and APB register is clocked by two clocks
(``core_clk lane_clk0`` and ``core_clk pclk``), so the paths of those
domains are timed against the core clock as well. The flow's setup repair
would chase all of these. Removing them would take generated clocks on the
mux outputs with exclusive groups and exceptions on scan_en, a third set
of constraints that sign-off never checks. This way was not adopted.

Global routing
--------------

The flow then ran through global routing at two threads (55 min, overflow
91). Its repair with the functional SDC removed 18 buffers, resized 362
cells and added 8 hold buffers. Every one of the 60 shift hold buffers was
still in place and unresized. Timed as above, with placement parasitics:

=====  ============  =====  ==========
mode   corner        check  5_1_grt
=====  ============  =====  ==========
func   ss_100C_1v60  setup  +0.083
func   ss_100C_1v60  hold   +0.326
func   ff_n40C_1v95  setup  +3.508
func   ff_n40C_1v95  hold   +0.052
shift  ss_100C_1v60  setup  +17.708
shift  ss_100C_1v60  hold   +0.268
shift  ff_n40C_1v95  setup  +21.133
shift  ff_n40C_1v95  hold   -0.013 (6)
=====  ============  =====  ==========

The six misses at ff are APB outputs (``prdata[*]``, ``pready``,
``pslverr``) against the tester's zero hold budget. The APB registers are
clocked about 0.46 ns before the core registers' mean, which the port
budgets count from, and the path is one output buffer:

.. code-block:: text

       1.054    1.054   clock network delay (propagated)
       0.214    1.268 v u_regs/prdata[30]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
       0.274    1.542 v output494/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
       1.511    1.511   clock network delay (propagated)
       0.050    1.561   clock uncertainty
       0.000    1.561   output external delay
                -0.013   slack (VIOLATED)

So a shift hold repair is needed after global routing too, and it is not
in the flow yet. As a trial, ``repair_modes.tcl`` was run in a session of
its own on the global-route database with placement parasitics. It added
36 buffers, and functional setup at ss fell from +0.083 to +0.076 ns. That
is above the 0.05 ns margin but beyond the 5 ps allowed, so the check
stopped it (FLW-0959). In the global-route stage the copy would also need
an incremental global route for the new nets, and functional slack there
is judged on global-route parasitics.

Not checked
-----------

* Shift hold with global-route or extracted parasitics. ``read_guides``
  gives no parasitics (GRT-0008), so the global-route database was timed
  with placement parasitics only.
* A shift hold repair in the global-route stage (see above).
* Sign-off itself (``signoff run``) on a routed layout of this flow.
* Capture mode (test_mode high, scan_en low), which has no SDC.
* The placement predates commit ae12b00, so the scan_en tree is not the
  committed one.
