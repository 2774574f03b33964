Layout of the 80-entry buffers, second run (lag-2)
==================================================

Run lag-2 lays out the RTL of commit ab6453e with the flow of commit
0be49b2, from synthesis, in a clean clone, with ``make signoff
SIGNOFF_JOBS=12``. Its floorplan gives the lane strip a density of 0.45
(370 um) and the pin slices 0.34 (190 um), so the decoder's column between
the FIFO macros and the cache is 243 um wide. The choice comes from the
placement trials below, after run lag-1 lost lane 0's buffer to the
north-east corner.

Placement trials
----------------

Each trial ran the committed flow to global placement at 8 threads, with
only the named settings changed. Lanes are counted by their cells' place
after global placement (``3_3_place_gp.odb``): cells east of the lane strip,
and among them cells more than 300 um east of it.

===============================================  =====  ======  ========  =============================================
lane strip, slices, placement density            strip  column  slices    lane cells east of the strip (over 300 um)
===============================================  =====  ======  ========  =============================================
0.65, 0.25, 0.50 (run lag-1)                     260    283     260       lane 0 3,495 (3,495), lanes 2 and 3 1,321 and
                                                                          1,365 (370 and 1,185)
0.50, 0.34, 0.50                                 330    283     190       lane 2 2,716 (1,834), lane 3 1,476 (1,471)
0.50, 0.25, 0.50                                 330    213     260       lane 0 2,741 (2,282), lane 1 1,078 (397)
0.50, 0.34, 0.55                                 330    283     190       lane 3 2,524 (2,520), lane 2 1,167 (1,146)
0.45, 0.34, 0.50 (this run)                      370    243     190       lane 2 1,628 (619, up to x 976 um), lane 1 34
===============================================  =====  ======  ========  =============================================

Widths are in um. Run pacing-2 (64-entry buffers, strip 260 um) had lane 2
out by 1,697 cells (501 over 300 um): the placer also puts the lanes in
another order than their pins (lane 2's buffer sits at the top of the
strip, against lane 0's pins), in that run as in these.

Placement regions for the lanes, each lane's cells held to its quarter of
the strip, stopped the global placer in the scan stitch's coarse placement
(strip 370 um, slices at 0.34 and at 0.40):

.. code-block:: text

   [INFO GPL-0015] Region area:                163540.000 um^2
   [INFO GPL-0017] Fixed instances area:       415031.798 um^2
   [INFO GPL-0019] Utilization:                   -28.223 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The fixed area that it counts in each lane's region is that of the six soft
blockages over the macro channels (417,630 um2 in all), none of which lies
in the lane strip. The same count stopped the stream FIFO's region in run
pacing-2. Regions are therefore not used.
