Release run (release-1.1)
=========================

Run release-1.1 builds the block for release 1.1 as a new user would: a
clean clone of commit 4e5cf27, an empty build folder, and ``make signoff
SIGNOFF_JOBS=12``, alone on the idle 15-core machine. No input of a flow
stage, the sign-off configuration or the bench differs from run
closure-11's sign-off commit c7aec65; the commits between them change only
records and the README:

.. code-block:: text

   $ git diff --stat c7aec65 4e5cf27 -- rtl flow constraints scripts signoff tb tests design.json Makefile handoff.mk
   $

The make started at 00:41:46 and wrote the final database at 06:13:17 and
the GDS at 06:19:40, 5 h 38 min after the start. It was then stopped by
hand at 06:20:12, with sign-off's lock and design checks passed, because
the sign-off and own checks (about an hour at this speed) would have run
past the time left for this part of the work. The rest of ``make
signoff`` is to run in the same build folder, where make redoes no stage
before sign-off, since none of their inputs change.

Stages
------

The stages ran slower than in run closure-9's build of the same inputs,
at the same thread counts: global placement took 24.6 min and 3,251 s of
user time against 14.1 min and 1,822 s, the clock tree 16.0 min against
9.9 min. Detailed routing used about the same CPU time (29,499 s against
30,497 s) and took 73.7 min against 84.5 min, which closure-9 spent beside
other runs.

=========================  ==========  ========
stage                      time        ended
=========================  ==========  ========
synthesis                  4.2 min     00:45:59
floorplan                  1.4 min     00:47:20
placement                  35.6 min    01:22:56
(of it, global placement)  24.6 min
clock tree                 16.0 min    01:38:58
global routing             34.4 min    02:13:22
detailed routing           73.7 min    03:27:08
fill                       0.3 min     03:27:27
ECO rounds                 165 min     06:13:17
finish (GDS)               6.4 min     06:19:40
=========================  ==========  ========

Repeatability
-------------

Every database that the run wrote up to routing equals run closure-9's
(which closure-11 continued): the placed and tree databases, the routed
database (``5_2_route.odb``, MD5 46fe7ca8e580df1524fb2713a801c813, the
same as closure-8's) and the filled one are byte-identical, and so are the
synthesized netlist, the floorplan, the pins and the scan chains. Only
``5_1_grt.odb`` differs in its bytes; the routes that detailed routing
made from it do not. The ECO rounds printed closure-11's lines (below),
and the final database (``6_final.odb``, MD5
627d1667fa30e6a0529e83eb4d7d90d6) is byte-identical to the one that run
closure-11 signed off. Closure-11's sign-off and own checks therefore hold
for this database; they are to be run again on it all the same.

Global routing printed an overflow of 46 (42 on met3) after its first
pass, as in closure-8 and closure-9.

ECO rounds
----------

Three rounds, as in closure-11: round 1 kept, round 2 not kept but used
as round 3's input, round 3 kept. The route sessions took 4,043 s, 1,610 s
and 1,966 s (closure-11: 2,759 s, 1,089 s and 1,261 s). The
summary lines of the last round and of the loop were:

.. code-block:: text

   ECO round 3, worst slack in ns and violating endpoints (slow ss_100C_1v60, fast ff_n40C_1v95)
   eco slack func/before slow setup -0.003 1 hold 0.312 0
   eco slack func/final slow setup 0.066 0 hold 0.308 0
   eco slack func/final fast setup 3.557 0 hold 0.059 0
   eco slack shift/final slow setup 17.713 0 hold 0.378 0
   eco slack shift/final fast setup 21.182 0 hold 0.059 0
   antennas: [INFO ANT-0002] Found 0 net violations.
   eco slew func/final slow 0
   eco slew shift/final slow 0
   routing markers: 0 before the notch patches
   round 3 kept, worst slack 0.059 ns, 0 antenna nets and slew pins
   ECO done with round 3 kept, worst slack 0.059 ns, 165 min

Round 1 ended at +0.001 ns with 47 slew pins and round 2 at -0.003 ns
with 23, as in closure-11.

Pictures
--------

Both pictures are of this run's final database, drawn by
``runs/pictures.py`` at 06:18 while the finish stage merged the GDS. The
standard cells are coloured by unit,
without fill, tap and diode cells, with the repair buffers given the unit
of the cells around them:

.. image:: release-1.1-units.png

The core_clk tree from the pin's trunk through the region buffers to the
leaf buffers, with a line from each tree cell to its driver and the 7,565
sinks faint. The expander's clock gates are in green at the east edge:

.. image:: release-1.1-clock.png

Beside the run ran only short single-thread OpenROAD sessions: two trials
of the picture script on closure-11's final database during the third ECO
round (about a minute in all), and during the finish stage the pictures
above and ``report_design_area`` on ten older databases for the run table
(about two minutes).

Not run yet
-----------

The sign-off (``signoff run signoff/pvd.toml --record -j 12``) and the own
checks of ``make signoff``, the release check (``signoff run --release``),
and the hand-off views of this run's database are not run yet.
