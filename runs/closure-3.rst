Closure pass 3, the closing run (closure-3)
===========================================

Run closure-3 is the closing run of the RTL frozen at commit cc2fb4a. Its
stages up to global routing are those of run closure-2 (the same inputs and
flow files, copied from that run's build folder), and it ran the routing
stage and everything after it at eight threads with the flow of commit
166b0af. Two other runs of this pass were stopped and are recorded below.

Why the repair read better than the saved database
--------------------------------------------------

In closure-1 and closure-2 the stock repair after global routing ended 0.7
to 0.9 ns better than a fresh session read on the saved database. Loading
closure-2's ``5_1_grt.odb`` the flow's own way (``load_design``, the stage's
SDC and RC, propagated clocks, ``estimate_parasitics -global_routing``)
gave -1.004 ns, the same as the own script, so the session setup is not the
cause. The database changes after the repair: the stock stage repairs
before the antenna step, and the antenna repair in the hook then put in 746
jumpers and 5,822 diodes, legalized the rows around them and rerouted the
nets it touched. The 45-load net of closure-2's worst path left the repair
within its slew limit and reached its far pins with 1.71 ns after it.

The fix repairs again after the antenna step: ``repair_design``, a global
reroute of the changed nets, ``repair_timing``, another reroute, and two
more rounds of antenna repair on what changed. Placed in the global-route
hook (commit d019ebf), it stopped in that session with EST-0104
(inconsistent parasitics state) at the first ``repair_design``. It now runs
in the routing stage's fresh session ahead of ``detailed_route`` (commit
166b0af, ``flow/pre_detail_route.tcl``).

===================================================  ===============  ===============
slow corner, global routes, fitted RC                closure-2        closure-3
===================================================  ===============  ===============
worst setup, saved global-route database             -1.004 ns        -1.004 ns
slew repair after the antenna step                   -                112 nets, 63 buffers
endpoints under 0 before the second timing repair    -                125 (-0.786 ns)
worst setup before detailed routing                  -                -0.162 ns (2 endpoints)
worst hold before detailed routing                   +0.062 ns        +0.062 ns
nets over the antenna rule before detailed routing   1                0
===================================================  ===============  ===============

The two paths left are inside the loop engine (``last_q`` to ``at_end_q[7]``,
22 cells, and ``queue_head_q[0]`` to ``request_q[7]``). Both capture 0.3 to
0.4 ns earlier than they launch, since the tree's regions end at different
depths there. The SRAM reads after the falling edge, closure-2's worst
paths, now have +0.9 ns and more.

Stopped runs
------------

Run route-c2 started detailed routing on closure-2's unrepaired global
routes, as a fallback, and was stopped after pass 2 once closure-3's repair
had worked. Run closure-4 tried the global-route reductions that the sign-off
notes give for a flat sky130hd block with SRAMs (0.45 on met1, 0.35 on met2,
instead of 0.20 and 0.20) from closure-2's tree database, to move routes off
met1 where pass 0 leaves most of its shorts. It was stopped in the stock
repair after global routing:

=========================================  ==============  ==============
figure                                     closure-2       closure-4
=========================================  ==============  ==============
global-route overflow                      0               45 (met3 28)
global-route wire length                   5.61 m          6.09 m
met1 / met3 / met4 demand                  229k/112k/60k   189k/183k/92k
buffers from the slew repair               67              352
worst setup before the timing repair       -0.828 ns       -1.802 ns
setup endpoints under 0                    498             895
=========================================  ==============  ==============

At -0.945 ns after 1,020 repair iterations it was not a candidate. Routes
moved off met1 go round on met3 and met4, and the extra wire costs more
setup than the router's time is worth here.

Detailed routing
----------------

Detailed routing started at 04:27 after the repair above (pin access took
seven minutes) and ended unfinished after pass 15, when the work of this
record stopped. Its
markers per pass, against run signoff-2's first route and the fallback
route-c2:

=====  ==============  ==============  ==========================
pass   signoff-2       route-c2        closure-3 (minutes)
=====  ==============  ==============  ==========================
0      62,641          70,208          79,057 (15)
1      38,912          47,054          54,549 (18)
2      37,379          43,876          51,245 (16)
3      8,606           stopped         14,365 (24)
4      3,001                           5,982 (12)
5      1,607                           3,328 (8)
6      936                             2,277 (6)
7      776                             1,888 (5)
8      626                             1,678 (8)
9      580                             1,311 (10)
10     321                             727 (18)
11     167                             511 (16)
12     122                             440 (20)
13     107                             352 (22)
14     87                              297 (32)
15     43                              254 (18)
=====  ==============  ==============  ==========================

From pass 10 on, 613 of 727 markers lie in one box of about 210 by 155 um
(x 880 to 1090, y 1320 to 1475), most of them met1 shorts and spacing:
the decoder logic at the north-west corner of the upper-left cache macro
(its corner is at x 1079, y 1388), where the nets from the decoder and the
FIFO column turn round the macro to its pins on the north edge. The box
holds 1,454 cells, 1,026 of them in the decoder and a third of them
buffers, at 0.12 signal pins per um2 against 0.08 in the box east of it.
The router takes 15 to 20 minutes a pass there with little gain.

.. image:: closure-3-markers.png

The picture is closure-3's global-route database with the markers of pass
10 in red (``scripts/layout_image.py --markers``), each grown to 6 um.

Placement trials P5 and P6
--------------------------

Two trials run the same flow from closure-3's pin placement and stop after
two routing passes, to judge a cure for the hot spot before a full run.
P5 lowers the global placement density from 0.60 to 0.50, to give the
decoder's repair buffers room. P6 keeps 0.60 and puts a soft placement
blockage of 99 by 150 um (x 980 to 1079, y 1330 to 1480) over the
corner itself. Neither setting is committed.

=============================================  ==============  ==============  ==============
figure                                         closure-3       P5              P6
=============================================  ==============  ==============  ==============
worst setup after placement repair, ss         -0.167 ns       -0.432 ns       -0.298 ns
global-route overflow                          0               0               0
global-route wire length                       5.61 m          5.66 m          5.62 m
worst setup, saved global routes               -1.004 ns       -0.829 ns       -1.056 ns
worst setup / hold before detailed routing     -0.162/+0.062   -0.100/+0.091   -0.243/+0.061
pass-0 markers                                 79,057          71,667          76,476
pass-1 markers                                 54,549          47,097          -
=============================================  ==============  ==============  ==============

P5 costs 0.27 ns at placement but ends better before detailed routing
(-0.100 ns against -0.162 ns), with 9% fewer markers after pass 0 and 14%
fewer after pass 1. P6 keeps the corner empty but costs 0.08 ns more before
detailed routing than closure-3 and left only 3% fewer markers after
pass 0. Both trials ended after these passes, so whether either converges
in fewer passes is not known. P5's density is the candidate for the next full run.

Not done
--------

* The closing run did not reach the end of detailed routing (254 markers
  after pass 15), and its route ends with this record, so the next run
  starts detailed routing again. No sign-off, own checks, hand-off views
  or Gray report come from it, and release 1.0 was not made. Every figure of a routed layout in the README
  is still run signoff-2's (first freeze).
* The two setup paths left in the engine (-0.162 ns before detailed
  routing) were not repaired. A post-route ECO round (``make eco``) is the
  planned repair once the route is clean.
* Shift-mode hold was not checked after the repair ahead of detailed
  routing, which ran with the functional constraints only.
