ECO pass 10 (closure-10)
========================

Run closure-10 is ``make finish`` in run closure-9's clean checkout,
fast-forwarded to commit 45218f2, whose only flow change since closure-9
is the diode passes in the ECO route session (commit bc928f1). Nothing up
to routing was redone (no input of those stages changed), so the ECO
rounds started from closure-9's filled database, whose routes are
byte-identical to closure-8's. The rounds ran at 8 threads, alone on the
machine but for a local CI run during round 1. The finish stage ran on the
result; sign-off did not run, since the result had 47 slew pins.

It decided one change to the ECO loop (commit 93816c3, below).

ECO rounds
----------

Round 1's functional session repeated closure-9's round 1 line for line:
three stray diodes removed, 20 buffers in front of SRAM inputs for the
antenna rule, 135 diodes at the 127 cell pins over the ratio, 161 nets
changed, and +0.087 ns of functional setup at ss after the shift repair
(estimate +0.064 ns after the functional repair).

Its route session (50 min, against 24 min in closure-9 without the
passes):

=========================  ==================  ====================  ==================
step                       markers, first /    antenna nets after    diodes
                           last of 20 passes   the route
=========================  ==================  ====================  ==================
route of the round         5,849 / 2           18                    46 at 18 pins
diode pass 1, reroute      850 / 4             2                     10 at 3 pins
diode pass 2, reroute      105 / 6             0                     -
=========================  ==================  ====================  ==================

The 6 markers left are one place, the same-net met4 notch of
``sram_out_110`` at (2139.6, 481.3) um, the lower cache macro's output
pin that the notch patch mends in every round (one patch). Round 2's
route session took 20 min: its route ended at 0 markers with 2 antenna
nets, one diode pass put 3 diodes at 3 pins, and no antenna net and no
marker was left.

=====================================  ==========  ==========  ==========
figure (ss / ff, own extraction)       routed      round 1     round 2
=====================================  ==========  ==========  ==========
setup, func, ss                        -0.084 ns   +0.001 ns   **-0.003 ns**
hold, func, ff                         +0.059 ns   +0.059 ns   +0.059 ns
hold, shift, ss                        +0.377 ns   +0.378 ns   +0.378 ns
antenna nets                           125         0           0
slew pins over 1 ns at ss              22          **47**      **23**
=====================================  ==========  ==========  ==========

Round 2 split four nets for slew, among them the readback net into
``u_regs/core_rdata_q[14]`` (``eco_slew_buffer35050``, a ``buf_8``, 882 um
from the driver). After the route its output net still carried 0.369 pF
with 21 loads (the register's D and 20 antenna diodes) and reached the
register at a slew of 1.12 ns: 21 of the 23 slew pins, and the one setup
miss (-0.003 ns at ``core_rdata_q[14]``, whose setup time grew with the
slew). The other two pins are on the net of
``u_cache/g_macro[1].u_sram/place23269`` (1.06 ns).

The round was rightly not kept (its worst slack failed where round 1's
met), but the loop then stopped, so the result was round 1's, with 47
slew pins, which sign-off's electrical check fails. The run went no
further.

What changed, and why
---------------------

=============================================  ==========================================================
change (commit 93816c3)                        cause in run closure-10
=============================================  ==========================================================
a round that is not kept is still the next     round 2 had half the slew pins of round 1 and missed
round's input; the kept (best) round remains   setup by 3 ps on the net that it split; stopping left
the output                                     round 1's 47 slew pins
=============================================  ==========================================================

Trial
-----

One round of commit 93816c3's script ran at 8 threads on a copy of round
2's routed result (``PVD_ECO_ROUNDS=1``; the third round of a run at that
commit starts from the same database and parasitics at the same thread
count), beside the next run's first round. Its functional session
resized one cell for setup, mended four slew misses with
``repair_design`` and split one net (``u_cache/net23261``, 2 pins); its
route (31 min for the round) ended at 0 markers, one diode pass put 1
diode at 1 pin, and the result read:

.. code-block:: text

   eco slack func/final slow setup 0.066 0 hold 0.308 0
   eco slack func/final fast setup 3.557 0 hold 0.059 0
   eco slack shift/final slow setup 17.713 0 hold 0.378 0
   eco slack shift/final fast setup 21.182 0 hold 0.059 0
   antennas: [INFO ANT-0002] Found 0 net violations.
   eco slew func/final slow 0
   eco slew shift/final slow 0
   routing markers: 0 before the notch patches

On that result the antenna row was taken out of ``signoff/pending``
(commit 3d7677e) before run closure-11's sign-off.

Noticed and left
----------------

* The diode passes doubled round 1's route session (24 to 50 min): each
  pass reroutes with all 20 router passes, and each ended on the same
  notch markers that the patch then mends.
* The readback net into ``core_rdata_q[14]`` carries 20 antenna diodes
  from global routing's repair (``ANTENNA_3233`` to ``ANTENNA_3243``,
  ``ANTENNA_5426`` to ``ANTENNA_5433``, ``ANTENNA_5303``); their number on
  one net has not been looked at.
