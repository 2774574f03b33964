Closure passes 1 and 2, to global routing (closure-1, closure-2)
================================================================

Run closure-1 is the first pass on the RTL of the new freeze (commit
cc2fb4a: the two-cycle table readback and the lane check before arm) and on
the flow after runs rc-1, cts-2 and hold-1. It ran ``make grt`` in a clean
checkout at eight threads. Synthesis ran at commit cc2fb4a, and the
checkout moved to cf82aa2 before the floorplan (flow files and records
only; nothing that synthesis reads changed), so every later stage is the
flow of cf82aa2. Detailed routing was not started as a candidate, because
setup is not nearly met (below). A detailed route capped at four passes
ran on its global-route database to measure the router alone.

Figures
-------

===============================================  ==============  ==============
figure                                           signoff-2       closure-1
===============================================  ==============  ==============
logic cells at synthesis                         38,974          39,924
utilization at the floorplan (fixed outline)     46.0%           46.1%
worst setup after placement repair, ss           +0.01 ns        -0.08 ns
core_clk insertion / skew at ss, tree database   4.40 / 1.43 ns  3.26 / 0.42 ns
core_clk skew at ff, tree database               -               0.18 ns
lane clocks insertion at ss (worst)              2.53 ns         2.41 ns
shift hold at the tree stage, ff                 not repaired    repaired (24 cells)
global-route overflow                            41              0
worst setup after global-route repair (flow)     +0.012 ns       -0.223 ns (5)
worst setup after antenna repair (own STA)       -               -0.958 ns
antenna diodes / jumpers at global routing       6,777 / 804     5,776 / 775
nets over the antenna rule after global routing  9               6
===============================================  ==============  ==============

The clock figures come from ``scripts/clock_report.tcl`` on ``4_1_cts.odb``
with placement parasitics. Every domain is within its insertion and skew
limits at ss and ff on the tree database. The setup figures after global
routing use the wire and via RC of run rc-1, which agreed with sign-off's
extraction within a few percent on run signoff-2. The flow's figure is the
repair's own, before the antenna step. The own figure comes from a separate
OpenSTA session on the saved database (``5_1_grt.odb``, its SDC, fitted RC,
propagated clocks, slow corner), after the diodes and jumpers.

Worst path
----------

Every path under -0.9 ns in the own report is a stream FIFO read: the SRAM's
``dout1`` after the falling edge into ``u_stream_fifo/window`` and
``window_data``. Half a cycle is left, and the read data first passes a
chain of seven small buffers that the slew repair after global routing put
on the SRAM pin's net, then a 1.47 ns hop from a buf_12 with ten loads:

.. code-block:: text

   clock_sram_14/X (clkbuf_16)                          9.275  (clock at 6.250)
   u_stream_fifo/u_low/u_macro/dout1[11]                9.758
   u_stream_fifo/wire32057 .. wire32051 (7 buffers)    11.544
   u_stream_fifo/place28653/X (buf_12, 10 loads)       11.855
   u_stream_fifo/place28647/X (buf_2)                  13.320
   u_stream_fifo/window[459]/D                         15.144
   required                                            14.186   slack -0.958

This is the known risk of the SRAM reads after the falling edge (the review
table's DR10), now shown on the FIFO's read port as well as the cache's. The
capture registers are not kept beside the read pins, since DR10's placement
region was never built, and the window registers spread across the decoder
area.

Second pass from placement (closure-2)
--------------------------------------

Run closure-2 put a buf_6 beside every SRAM output pin (254 pins, commit
9b835ea) and redid detailed placement, the tree and global routing from
closure-1's global placement (stages 1 to 3.4 copied, eight threads).

=================================================  ==============  ==============
figure                                             closure-1       closure-2
=================================================  ==============  ==============
worst setup after placement repair, ss             -0.08 ns        -0.15 ns
worst setup after the tree's repair (flow)         +0.028 ns       -0.083 ns
global-route overflow                              0               0
worst setup before / after global-route repair     -1.318 / -0.223 -0.828 / -0.139
worst setup after antenna repair (own STA)         -0.958 ns       -1.004 ns
nets over the antenna rule after global routing    6               1
=================================================  ==============  ==============

.. image:: closure-2.png

The chain of small buffers is still there, so its cause is not the SRAM
pin's limit: on closure-2's worst path, the descriptor table's ``dout0``
into ``u_regs/core_rdata_q[9]`` after the falling edge, six ``wire``
buffers of 0.2 to 0.3 ns follow the new buf_6, and the last net (45 loads
on one buf_12) reaches the register with 1.71 ns of slew, which alone costs
1.53 ns of setup time. The stream FIFO read is next at -0.81 ns.

.. code-block:: text

   u_engine/u_table/u_macro/dout0[9]                     9.528  (clock at 6.250)
   sram_out_buffer_137/X (buf_6)                         9.715
   u_regs/wire32520 .. wire32515 (6 buffers)            11.300
   place23153/X (buf_12, 45 loads)                      13.354
   u_regs/core_rdata_q[9]/D (slew 1.714)                14.252
   required (setup time 1.531)                          13.248   slack -1.004

Both passes show the flow's own repair ending 0.7 to 0.9 ns better than the
saved database reads afterwards, so the next step is to find which step
between them (antenna diodes and jumpers, the incremental reroute, or the
session setup) moves the slack, before any more repair is tuned.

Routing time
------------

A detailed route capped at a few passes ran on closure-1's global-route
database (eight threads, beside other work): pass 0 left 69,924 markers,
38,225 of them met1 shorts (signoff-2: 62,641 and 33,000), and pass 1
45,883. Overflow 0 did not make pass 0 easier. Trial T2's padding and met1
reduction (record route-trials-1) left 47,508 and 19,558, so the met1
density of the placement, not global-route overflow, sets the router's
work.

Not done
--------

* Detailed routing as a candidate, finishing, sign-off and the own checks
  on this run.
* The cause of the seven-buffer chain on the SRAM output (the slew repair
  with a 20% margin on a pin whose Liberty view is typical-only) was not
  traced.
* The difference between the repair's -0.223 ns and the own -0.958 ns was
  not resolved. The diodes and jumpers of the antenna step come after the
  repair, and the own session reads the saved SDC rather than the flow's.

.. image:: closure-1.png

The picture is the global-route database (``scripts/layout_image.py``): the
logic packs between the FIFO column and the cache block and in the strips
north and south of them, while the area south-east of the cache, beside the
pin slices, stays nearly empty.
