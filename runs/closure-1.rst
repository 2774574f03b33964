Closure pass 1, to global routing (closure-1)
=============================================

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
