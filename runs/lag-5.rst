Layout of the 80-entry buffers at density 0.60 (lag-5)
======================================================

Run lag-5 lays out the RTL of commit ab6453e with the flow of commit
68f26f4, from synthesis, in a clean clone, with ``make signoff
SIGNOFF_JOBS=12``: a placement density of 0.60, the lane strip at 300 um
(a lane density of 0.55), the decoder's column at 353 um, and scan chains
that end on the core flop nearest their port. Commits after 68f26f4 up to
the record change comments, documents and records only.

.. image:: lag-5-units.png

(``runs/pictures.py --units`` on the global-route database.)

Stages to global routing
------------------------

=====================  ===========  ==========================================
stage                  time         result
=====================  ===========  ==========================================
synthesis              2.0 min
global placement       9.7 min      lanes in their strip, the engine packed
                                    in the south strip between the
                                    descriptor table and cache 2
detailed placement     4.0 min
clock tree             9.1 min      FLW-0958: setup -0.747 ns, hold 0.072 ns
global routing         10.8 min     no overflow, 6.90 m, 31.46% of resources
=====================  ===========  ==========================================

The stitch ended the chains 554 to 594 um from their ``scan_out`` ports,
on engine flops. The clock-tree and global-route results equal those of
trial X1 of run lag-4, which ran the same settings at four threads a stage
in place of eight.

.. code-block:: text

   [INFO FLW-0991] Saved global routes: setup -1.781 ns, hold -0.115 ns.
   [INFO FLW-0992] After the repair before detailed routing: setup -1.165 ns, hold 0.059 ns.

Where setup fails
-----------------

On the saved global routes (global-route parasitics, ``flow/set_rc.tcl``,
ss) 1,050 endpoints fail. The largest groups by start and end register:

=====  =========  =====================================================
paths  worst ns   from, to
=====  =========  =====================================================
18     -1.781     descriptor table ``dout0`` to ``u_regs/core_rdata_q``
52     -1.730     ``u_stream_fifo/window_data`` to ``u_decoder/parsed``
146    -1.495     FIFO low ``dout1`` to ``u_stream_fifo/window``
141    -1.341     FIFO low ``dout1`` to ``u_stream_fifo/window_data``
8      -1.249     ``u_engine/last_q`` to ``u_engine/at_end_q``
4      -1.191     ``u_engine/last_q`` to ``u_engine/last_q``
4      -0.934     ``u_engine/at_end_q`` to ``u_engine/last_q``
56     -0.895     ``u_engine/last_q`` to ``u_engine/e3_vector``
=====  =========  =====================================================

The repair before detailed routing ended with 175 endpoints failing, the
worst ``u_engine/at_end_q[2]`` at -1.148 ns (TNS -40.6 ns); which of the
other groups are among the 175 was not looked at. On placement estimates
(platform RC) the clock-tree database read -0.454 ns there and 7 failing
endpoints, all of them ``at_end_q`` and ``last_q``.

The worst engine path, on the saved global routes, runs from
``last_q[5]`` through and2b, nor4, nand3, nor4b, o21ai and a2111oi cells,
a half and a full adder, an and4/a31oi stage, a half adder whose sum
selects a ``mux4``, and ``or3``, ``or4b`` and ``or4`` cells into
``at_end_q[2]``: 12.0 ns from the flop's output to the D pin at ss, of
which the three OR cells and the ``mux4`` take 0.8 to 1.2 ns each and the
full adder 1.1 ns, and four buffers about 1.3 ns. Its cells lie within
about 370 x 230 um. In the RTL ``last_q`` and ``at_end_q`` are the stack
levels' flags, and ``at_end_q`` feeds ``last_q`` too, so the failing paths
form a loop; which RTL expressions the cells came from was not traced. On
the clock-tree database the capture flop's clock arrives 0.33 ns before
the launch flop's. The repair can only size and buffer such a path; the
engine's RTL has not changed since run closure-11, which met setup with
0.066 ns to spare on another placement.

Detailed routing
----------------

The routing stage ran at 12 threads. Detailed routing's passes, with the
markers left after each and its time:

====  =========  =========  ====  =========  =========
pass  markers    time       pass  markers    time
====  =========  =========  ====  =========  =========
0     121,557    8.4 min    7     5,418      5.9 min
1     85,764     8.9 min    8     4,656      8.5 min
2     81,088     10.3 min   9     3,834      11.5 min
3     25,264     10.1 min   10    2,174      18.5 min
4     11,631     7.4 min    11    1,688      17.1 min
5     7,956      6.6 min    12    1,593      25.2 min
6     6,267      9.0 min
====  =========  =========  ====  =========  =========

From pass 9 on the router used little more than one of its twelve threads
(pass 12: 35.8 min of processor time in 25.2 min), since what was left sat
in one place. The report written after pass 10 places 2,174 markers, 1,478
of them shorts and 685 metal spacing breaks, 1,461 on met1 and 612 on
met2, and 2,103 of them within x 1000 to 1400 um and y 1100 to 1600 um:
the decoder's
cells at the north-west corner of cache 0 and down its west edge (2,760
of the markers' net references are decoder nets, 396 stream FIFO nets):

.. image:: lag-5-markers.png

(``scripts/layout_image.py --markers`` with the report after pass 10 on
the global-route database; cells in orange and blue, markers in red.)

This is where run closure-3's detailed routing, at a density of 0.60, kept
610 of its 727 markers at pass 10 (beside the cache macros' north-west
corner), which runs after it avoided with a density of 0.50. Here the denser placement that made room in the column
packed the decoder into that corner again. Run lag-3, at 0.50 with a
283 um column, ended its 20 passes in 1 h 27 min with 156 markers at the
lower cache macros' south pins. The run was stopped during pass 13, at
about 2 h 25 min of routing, since the passes had slowed to 25 minutes and
no result could be routed, repaired and signed off within the time
left; no routed database was written.

Trial at density 0.55
---------------------

To see whether a lower density thins the decoder at that corner, a trial
from commit fe3fbb8 (the flow of 68f26f4 with new comments) ran to the
saved global routes with ``PLACE_DENSITY=0.55`` on the make command line,
the lane strip unchanged at 300 um:

.. image:: lag-5-trial-units.png

(``runs/pictures.py --units`` on the trial's global-route database.)

==============================  ============  ============
figure                          lag-5         trial 0.55
==============================  ============  ============
setup, CTS (FLW-0958)           -0.747 ns     -1.888 ns
overflow                        0             7
wire length                     6.90 m        8.03 m
resources used                  31.46%        37.64%
setup at ss, saved routes       -1.781 ns     -2.857 ns
hold, saved routes              -0.115 ns     -0.300 ns
==============================  ============  ============

The decoder spreads along the north edge of cache 0 as far as cache 1,
one lane's buffer moves into the north strip beside the stream FIFO, and
the engine spreads over the whole south strip. Every figure is worse than
at 0.60, so a lower density for the whole core does not serve; the trial
was stopped after the saved global routes.

Not run
-------

The ECO rounds, sign-off in both modes, the own checks and the hand-off
views were not reached.

Left open
---------

* The decoder at cache 0's north-west corner: at a density of 0.60 it
  does not route in detail; at 0.55 and at 0.50 global routing keeps 7 to
  10 overflows (the trial above, runs lag-3 and lag-4). What is left to try is to thin the decoder at that corner
  alone (a partial placement blockage there, or padding of the decoder's
  cells in detailed placement), keeping the column's width.
* The loop engine's ``last_q`` and ``at_end_q`` paths miss setup by about
  1.15 ns on global routes after repair, in cells rather than wires. A
  placement that keeps the loop within a smaller box and a clock tree that
  does not clock its capture flops 0.33 ns early would win part of it;
  the rest needs the loop shortened in the RTL, which is frozen.
