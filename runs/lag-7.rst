Lag-6 repeated with its ECO rounds (lag-7)
==========================================

Run lag-7 lays out the RTL of commit 5bbcbdf again, from synthesis in the
project's own folder, with the flow of commit 181b115: ``make grt
NUM_CORES=6``, then ``PVD_ECO_ROUNDS=2 make signoff SIGNOFF_JOBS=12``. The
flow differs from run lag-6's (``runs/lag-6.rst``) only in the ECO
sessions, which no longer pad the cells at cache 0's north-west corner on
the routed database. At the same thread counts the stages up to the ECO
round repeated lag-6 exactly, pass for pass:

=====================  ===========  ==========================================
stage                  time         result, equal to lag-6
=====================  ===========  ==========================================
global placement       13.0 min     6 threads
detailed placement     5.9 min      setup -0.28 ns (TNS -0.73 ns)
clock tree             28.0 min     FLW-0958: setup -0.366 ns, hold 0.067 ns
global routing         9.3 min      7,620,001 um of wire
routing stage          3 h 47 min   FLW-0992: setup -0.667 ns, hold 0.038 ns;
                                    detailed routing 3 h 19 min at 12
                                    threads, 118 markers after pass 19 and
                                    60 in the final report
=====================  ===========  ==========================================

Detailed routing took 27 minutes longer than in lag-6 because a CI run and
three mutant draws shared the machine, at low priority.

ECO round 1
-----------

The round read the filled, routed database with sign-off's extraction
rules. Its functional session placed 273 diodes at 265 pins over the
antenna ratio and repaired setup and hold. The padding faults of lag-6 did
not recur. The round's own report:

.. code-block:: text

   functional setup at ss after the shift repair: 0.028 ns (-0.063 ns after the functional repair)
   eco slack func/before slow setup -0.732 154 hold 0.160 0
   eco slack func/final slow setup -1.280 225 hold 0.162 0
   eco slack func/final fast setup 3.379 0 hold 0.071 0
   eco slack shift/final slow setup 17.187 0 hold 0.404 0
   eco slack shift/final fast setup 21.004 0 hold 0.054 0
   antennas: [INFO ANT-0002] Found 1 net violations.
   eco slew func/final slow 83
   routing markers: 0 before the notch patches

The routing session ended its detailed routing with no marker, so the 60
markers of the routing stage are gone. But setup at ss fell from +0.028 ns
on the session's estimate to -1.280 ns once the changed nets were routed.
The worst path runs from the stream FIFO's ``window_data[156]`` through 25
cells, most of them the decoder's, to ``parsed[174]``. Twelve of the 25 are
buffers from the repairs, and the clock that reaches the capture register 0.55 ns earlier
than the launch register:

.. code-block:: text

   3.678    3.678   clock network delay (propagated)
   ...
   15.916   data arrival time
   3.128   15.628   clock network delay (propagated)
   -1.280   slack (VIOLATED)

ECO round 2
-----------

Round 1 still had setup misses, one antenna net and 83 slew pins, so
round 2 started from its result. The same happened again on a smaller
scale. The session estimated -0.087 ns after its repairs, and routing gave
-1.477 ns on 62 endpoints, with one antenna net and 21 slew pins:

.. code-block:: text

   functional setup at ss after the shift repair: -0.087 ns (-0.297 ns after the functional repair)
   eco slack func/final slow setup -1.477 62 hold 0.162 0
   eco slew func/final slow 21
   routing markers: 0 before the notch patches
   round 2 not kept: worst slack -1.477 ns against -1.280 ns, 22 antenna nets and slew pins against 84
   ECO done with round 1 kept, worst slack -1.280 ns, 66 min

The rounds took 66 minutes. Round 1's result went on to the GDS and to
sign-off.

.. image:: lag-7-units.png

(``runs/pictures.py --units`` on the ECO result.)

.. image:: lag-7-markers.png

(``scripts/layout_image.py --markers`` with the routing stage's final
report on its routed database, before the ECO rounds.)

Sign-off
--------

``make signoff`` then ran ``signoff run signoff/pvd.toml`` in both modes on
the final database (12 jobs) and the project's own checks:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 221 s
   FAIL  electrical   13 of 19 items passed, 395 s
   FAIL  slack        47 of 48 items passed, 399 s
   FAIL  clocks       23 of 25 items passed, 671 s
   PASS  lvs          11 of 11 items passed, 1372 s
   PASS  drc          3 of 3 items passed, 2214 s
   SIGNOFF FAIL pvd (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=============================  ==========  ===================================
figure                         limit       lag-7
=============================  ==========  ===================================
setup, func, ss                0 ns        **-1.280 ns**, 225 of 34,237
                                           endpoints, TNS -26.18 ns
setup, func, tt / ff           0 ns        +2.249 / +3.379 ns
hold, func, ss / tt / ff       0 ns        +0.162 / +0.144 / +0.071 ns
hold, shift, ss / tt / ff      0 ns        +0.404 / +0.144 / +0.054 ns
slew, ss / tt                  1 ns        **83** / **5** pins over, worst
                                           1.971 ns at ss
capacitance, ss                Liberty     **2** pins over
clock slew, tt                 150 ps      **243.5 ps**, 114 of 13,991 pins
antenna nets                   0           **1** (ratio 603.5, at most 400)
routing markers, DRC, LVS      clean       clean
static IR drop                 3%          0.44% (7.9 mV)
power, sign-off workload       none        180.9 mW (SRAMs 62.0 mW, clock
                                           53.0 mW)
=============================  ==========  ===================================

Every function check passed on this run's RTL and bench (commit 4d78dfa):
20 of 20 bench items, 98.9% of lines and 98.1% of branches, 30 of 30
mutants and 18 of 20 in control logic (survivors 92 and 99).

The own checks (``make own-checks``) on the final database with
sign-off's parasitics:

=================================  ==============  ===========================
check                              limit           lag-7
=================================  ==============  ===========================
scan flush, eight chains           pass            pass, 3,560 shift cycles
four-state reset check             pass            pass
insertion at ss, core_clk / lanes  3.5 / 3.0 ns    **3.847** / **3.151 ns**
                                                   (lane_clk3; lane_clk2
                                                   **3.097 ns**)
skew at ss, core_clk / lanes       0.6 ns          **1.021** / 0.538 ns
skew at ff, core_clk               0.6 ns          0.362 ns
Gray buses at ss, delay / skew     8.0 / 1.0 ns    2.904 / 0.907 ns
utilization, floorplan / final     46% aim / 68%   **49.85%** / 55.82%
=================================  ==============  ===========================

The core_clk skew at ss runs from the stream FIFO's low SRAM clock pin
(earliest) to ``window_data[100]`` (latest).

What is left
------------

The routed misses are all at the decoder. The placement spreads the
stream FIFO's logic along the north strip and puts the decoder north of
cache 0, so the path from the window to ``parsed`` crosses the core, and
each repair adds buffers whose new wires then cost more than the session
estimated. The worst slew miss is on a net at cache 0's inputs that
carries a repair buffer and one of the rounds' diodes. The other slew and
capacitance misses were not traced. Holding the stream FIFO's
logic and the decoder together in placement is the next change to try.
Its effect must be judged at global routing, since a small change moves
whole units.

``make handoff`` and ``make handoff-check`` then built the hand-off views
from this run's final database and sign-off's parasitics. All 850 arcs
matched the block's own timing within 4 ps at ss, ff and tt, and the GDS
check passed. ``make handoff-check-fails`` saw each check fail on its bad
input.


