Placement run 1
===============

The first placement of the complete RTL at ``WT_DEPTH`` 8, with scan flops,
5% OCV, 10% on the SRAMs and the locked uncertainties, timed at
``ss_100C_1v60`` (setup) and ``ff_n40C_1v95`` (hold) with placement
parasitics and ideal clocks (``make place`` then ``make place-report``). The
SRAM figures rest on their typical Liberty and are estimates.

The floorplan is 2813 x 1757 um of core at 45.6% (cells and SRAMs over the
core, scan netlist), with the FIFO pair and descriptor table west, the cache
block east of the middle and a 122 um cache channel. ``make check-floorplan``
and ``signoff run --early`` both pass on this database.

Results
-------

=============  ========  =========  =====  =========
group          WNS (ns)  TNS (ns)   fails  hold (ns)
=============  ========  =========  =====  =========
core_clk       -4.913    -4594.06   4124   0.178
lane_clk0..3   2.074     0          0      0.178
pclk           5.606     0          0      0.178
reset pins     1.718     0          0      0.108
lanes to core  -1.577    -78.09     108    (none)
core to lanes  2.847     0          0      (none)
APB crossings  2.957     0          0      (none)
stream_hold    5.594     0          0      (none)
=============  ========  =========  =====  =========

The core clock misses the -0.625 ns bar by far, and the cause is in the RTL,
not in the placement. The worst paths, one per cause:

.. code-block:: text

   u_engine/number_q[18] -> u_engine/u_table/u_macro/csb1     -4.91 ns, 37 cells
   u_stream_fifo/window_data[12] -> window_data[233]          -2.59 ns, 23 cells
   u_stream_fifo/window_count[0] -> u_run_control -> u_engine
       -> u_decoder/parsed[306]                               -1.66 ns, 31 cells
   g_lane[3].u_buffer/storage_q[31][16] -> u_deskew
       -> g_lane[3].u_buffer/rd_gray_q[5] (8 ns bound)         -1.58 ns, 19 cells

Of the 4124 failing core endpoints, 2264 lie inside the loop engine and 1810
start in the stream FIFO's window. The engine path adds and compares
descriptor fields (half and full adders, then some twenty levels of and-or logic)
before it drives the descriptor table's port-1 select, so the prefetch
request is not registered. The FIFO window count feeds the level, the
run-control start decision, the engine's take and the decoder's parse
register in one cycle. The lane path goes from the buffer's storage through
the read mux, the deskew's pop decision and back into the read pointer.

What led here
-------------

==========================================  ============================================  ==========================================
tried                                       seen                                          now
==========================================  ============================================  ==========================================
exclusive lane and capture fences in gpl    GPL-0304 and 0305, region utilization -16%    no placement regions
fences applied at detailed placement        55 um mean, 2.4 mm worst displacement, +48%   not applied
                                            HPWL; with the conb_1 padding, a SIGSEGV in
                                            ``dpl::PlacementDRC::checkPadding``
scan_en as one net of 11,876 loads          repair_design stalled over 15 minutes         two inverter levels, 48 loads a leaf
floorplan timing repair                     800 rounds on the unbuffered reset net        ``REMOVE_ABC_BUFFERS = 1``
==========================================  ============================================  ==========================================

The global placer counts soft blockages and macros into each fence's fixed
area, so every fence got a negative free area and the placer diverged. The
channels keep their soft blockages, which the plan needs for routing, and
the lane and capture regions stay open.

Not checked
-----------

Global routing was not run. The placer's own congestion estimate was 1.20
(37% of the tiles over), on met1 to met4 only, which needs a look before
routing. Hold is from ideal clocks, before the tree.
