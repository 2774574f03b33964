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

Global routing
--------------

The run went to global routing with the floorplan of this record:

==============================  ============  ============  ============
figure                          pacing-2      lag-1         lag-2
==============================  ============  ============  ============
tree stage, setup at ss         -0.082 ns     -1.227 ns     -0.899 ns
routed nets                     62,886        70,471        69,453
wire length                     6.69 m        8.66 m        9.07 m
resources used                  30.76%        40.68%        42.54%
overflow                        0             25            193
setup at ss, saved routes       -2.923 ns     -14.221 ns    -30.301 ns
hold, saved routes              +0.089 ns     -2.274 ns     -0.411 ns
==============================  ============  ============  ============

.. code-block:: text

   [INFO FLW-0991] Saved global routes: setup -30.301 ns, hold -0.411 ns.

The lanes stayed in their strip but for lane 2's spill. The placement's
half-perimeter wire length grew by 14% against pacing-2 (4.81 m against
4.20 m), spread over every unit (engine 0.97 m against 0.87 m, decoder
0.76 m against 0.64 m, stream FIFO 0.54 m against 0.45 m, buffers 0.46 m
against 0.35 m), but the routed wire grew by 36%. In the congestion
report, 160 of the 191 overflows lie on edges with no capacity at all:
global routing sent decoder nets over
cache 0 (x 800 to 1400 um, y 1200 to 1400 um) and lane 2's clock and
test-clock nets over FIFO high (x 400 to 600 um, y 1400 to 1600 um), where
the macros leave no track. The decoder's column, 40 um narrower than in
pacing-2, no longer holds its wires; with them forced round, the saved
routes read -30.3 ns. Before global routing, with placement estimates, the
worst setup was -0.707 ns (scan_out[2] and the engine's ``at_end_q``).

The run was stopped before detailed routing. The next floorplan keeps the
decoder's column at 283 um and takes the lanes' room from the slices
(150 um at a density of 0.43), which may spill into the empty north and
south strips beside them.

Also checked on this run's global-route netlist: see the end of this
record.

Logic checks on the global-route netlist
----------------------------------------

Sign-off's logic checks ran on this run's global-route database
(``5_1_grt.odb`` named as the final database in a copy of the
configuration, signoff 1.6d): size, structure, equivalence, RTL match,
crossings and gate simulation passed, 57 of 57 items (gate simulation 24
of 24). The crossings check names only the Gray code registers for the
pointers now, since every pointer bit launches from one. With
``u_regs.u_core_sync.stage1_q`` left out of the reset waiver's
destinations, the crossings check failed, as it should.

Not run on this layout: detailed routing, the ECO rounds, sign-off's layout
and timing checks, the own checks and the hand-off views.
