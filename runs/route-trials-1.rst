Routing trials T1 and T2
========================

Two trials ran the flow from run signoff-2's synthesized netlist (the RTL of
commit d96f0df) through global routing, at four threads, in build folders of
their own. T1 is the flow of commit a9c3030: the fixed outline, slew and
capacitance margins of 20%, a 1000 um wire-length limit in the placement
repair and the SRAM top edges 0.6 to 1.1 um above a global-route cell. T2 is
T1 with two settings that were not committed: one site of padding on each
side of every cell in global and detailed placement, and a met1 reduction
of 0.35 instead of 0.20 at global routing. Both used the platform's wire RC
and the clock tree of run cts-1. A pass-0 detailed route
(``detailed_route -droute_end_iter 0``, four threads) ran on T2's
global-route database and, for comparison, on run signoff-2's.

Where detailed routing spends its time
---------------------------------------

In run signoff-2, pass 0 left 62,641 markers, 33,000 of them met1 shorts,
and passes 1 and 2 took 12 minutes each to bring them to 37,379. Binned by
200 um, the markers sit in the logic between the FIFO column and the cache
(x 600 to 1600 um), most of all in the 200 um east of the FIFO column and
in the strips above and below the cache block. That is where the decoder and
the engine pack their cells at the placement density of 0.60, and met1 there
carries both the cells' pin access and the routes that global routing put on
it.

.. code-block:: text

   pass 0 markers per 200 um (signoff-2), y rows top down, x from 0
   1400   483   175    90   318  1261  1064  1275   992    28 ...
    200   555     3     0   441  1121   573   497   906   152 ...

Results
-------

========================================  ==============  ==============  ==============
figure                                    signoff-2       T1              T2
========================================  ==============  ==============  ==============
worst setup after placement repair, ss    +0.01 ns        -0.03 ns        -0.18 ns
global-route overflow                     41              52              49
global-route wire length                  -               5.64 m          6.05 m
worst setup after global-route repair     +0.012 ns       not run         -0.313 ns
pass-0 markers (met1 shorts)              62,641 (33.0k)  not run         47,508 (19.6k)
========================================  ==============  ==============  ==============

T1 first stopped at global routing with GRT-0029: the placement repair had
used two probe_p_8 cells, whose output has no shape below met5, because the
stock detailed-placement step sets no dont_use list (fixed in a9c3030). Its
rerun was stopped in the repair after global routing. The overflow of both
trials sat along the descriptor SRAM's top edge, where row rounding had left
the FIFO write channel 65 um wide; the floorplan now keeps each channel at
its planned width or more (commit 54e4c2e), and run closure-1 routed
globally with no overflow.

Decision
--------

Padding and the higher met1 reduction cut the pass-0 markers by a quarter
and the met1 shorts by two fifths, for 7% more wire and 0.15 ns of setup at
placement. They were not adopted: the slack cost is certain and the saving
in routing time is not measured, since no trial ran detailed routing to its
end. The setup figures of T1 and T2 rest on the platform's wire RC, which
run rc-1 found 0.5 ns optimistic on long met1 hops, and their RTL is the
one before the two-cycle table readback.
