Estimated against extracted wire RC (rc-1)
==========================================

In run signoff-2, repair after global routing saw core_clk setup met at
ss_100C_1v60 (+0.012 ns in its log), while sign-off, on the extracted
parasitics of the routed layout, found -1.55 ns on 197 endpoints of the APB
table readback. Run rc-1 compares the flow's global-route estimate with that
extraction on the same paths, finds where they part and fits the layer and
via RC that the estimates use. Nothing was routed again. Every figure below
is from the databases of run signoff-2 (``5_1_grt.odb`` with its global
route, ``6_final.odb``) and sign-off's SPEF of the same run.

Cause
-----

The platform's ``setRC.tcl`` gives met1 and met2 0.893 ohm/um and met3 and
met4 0.157 ohm/um, the LEF's nominal sheet resistance over the minimum
width. Sign-off extracts the slow corner with the kit's max rules, which
give 1.665 and 0.232 ohm/um, and a fit of the extracted nets on their
routed lengths gives 1.69 and 0.23 to 0.24 ohm/um. The estimate's
resistance was 53% of the extracted one on met1 and met2 and 68% on met3
and met4. Its capacitance was 13% low on the path nets, with met4 at
0.148 fF/um against about 0.21 fF/um extracted. The platform's via3 and
via4 resistances are about a ninth and a sixtieth of the values sign-off
sets before extraction (3.41 and 0.38 ohm).

The readback path crosses the die on long met1 runs, and those were in the
global route already: net ``u_regs/net17063`` (``place17072`` to
``place17071``) has 1,821 um of met1 in its guides and 1,790 um routed,
3.24 kohm and 368 fF extracted. Its stage took 0.74 ns in the estimate and
1.54 ns in sign-off's report. Summed over the 107 paths that run through the
same pins in both, wire delay in the estimate was 49% of the extracted one.
Layer assignment was not the cause: on the path nets the
global route's met2 to met4 lengths are within 5% of the routed ones.

Method
------

``scripts/rc_correlation.sh FLOW_DIR SPEF_DIR OUT_DIR [RC_TCL]`` takes the
300 worst setup endpoints at ss from the extracted database (all core_clk,
func SDC read after ``set ::clock_tree_built 1``, clocks propagated, as the
flow sets them after the tree) and times the same endpoints with the
global-route and placement estimates on ``5_1_grt.odb``, with the flow's two
corners defined. Each session (``scripts/rc_correlation.tcl``) writes the
paths with their pins and, for every net, pin and wire capacitance, the
summed resistance of its parasitic network and its lengths and cuts per
layer (global route for the estimate, detailed route for the extraction).
``scripts/rc_correlation.py`` joins two reports and prints the tables below.
It stops with exit status 1 on a missing file, section, header or end line,
an unparsed line, an empty section, no common endpoint, or more than 5% of
the path nets without wire R or C. It was seen to fail on reports with the
points section removed, the paths emptied, a line without tabs and the path
nets' resistance set to zero.

To find how the estimate weighs each layer, the global-route estimate was
run four times with 1 ohm/um and 1 fF/um on one layer and nothing elsewhere.
Its resistance follows the global route's layer lengths exactly, while its
met1 capacitance length is 16% under the met1 length of the guides. Per-layer
R and C were then fitted by least squares on those lengths, on the nets of
the 300 paths and every clock net (2,639 nets), with sign-off's cut
resistances taken off first.

Values
------

``flow/set_rc.tcl``, in ohm/um and fF/um (the file is in kohm/um and pF/um):

=====  ==========  =====  ==========  =====  =========  =====
layer  slow R      C      fast R      C      platform   C
=====  ==========  =====  ==========  =====  =========  =====
met1   1.810       0.192  0.998       0.166  0.893      0.172
met2   1.830       0.182  1.062       0.136  0.893      0.136
met3   0.304       0.202  0.183       0.172  0.157      0.215
met4   0.246       0.197  0.143       0.163  0.157      0.148
=====  ==========  =====  ==========  =====  =========  =====

The fit gave 1.678 and 1.692 ohm/um on met1 and met2 at slow. With those,
wire delay on hops of a millimetre or more was still 12% short and the
worst slack 0.15 ns optimistic, so both were raised by 8%. Vias take
sign-off's values at both corners (mcon 9.3, via 4.5, via2 and via3 3.41,
via4 0.38 ohm). The placement estimate's single wire RC was fitted on nets
of 300 um and more against their Steiner length: signal 1.61 ohm/um and
0.217 fF/um, clock 0.67 ohm/um and 0.210 fF/um at slow, and 1.09, 0.179,
0.50 and 0.177 at fast.

``flow/config.mk`` points ``LAYER_PARASITICS_FILE`` at the file, which
``load.tcl`` sources in every stage after the design. ORFS in this
installation reads no ``SET_RC_TCL``.

Results
-------

Global-route estimate against extraction, the 300 worst setup endpoints at
ss (``global_route_slow.txt`` of the script). The ratios are over the paths
that start at the same pin in both.

=====================================  ================  ================  =========
figure                                 platform          set_rc.tcl        extracted
=====================================  ================  ================  =========
worst slack (ns)                       -0.133            -1.536            -1.551
failing endpoints of the 300           6                 230               197
total negative slack (ns)              -0.3              -85.6             -50.4
data path after the start pin, median  0.965             1.020
data path, 10th to 90th percentile     0.96 to 0.98      1.00 to 1.04
capture clock arrival, median          1.009             1.063
slack error, median (ns)               +0.54             -0.09
slack error, 10th to 90th percentile   +0.29 to +0.77    -0.37 to +0.10
=====================================  ================  ================  =========

Path nets (1,347) by their main routed layer and length, estimate over
extracted, before and after:

===========  =====  ===========  ===========  ===============
class        nets   C            R            wire delay
===========  =====  ===========  ===========  ===============
met1         647    0.88 / 1.00  0.77 / 1.22  0.47 / 0.88
met2         512    0.84 / 1.02  0.84 / 1.27  0.49 / 1.03
met3         140    0.89 / 0.92  0.76 / 1.18  0.50 / 0.97
met4         48     0.77 / 0.97  0.82 / 1.23  0.53 / 1.08
< 100 um     885    0.95 / 1.12  1.10 / 1.50  0.70 / 1.13
100-300 um   268    0.83 / 0.95  0.78 / 1.21  0.51 / 0.99
300-1000 um  140    0.82 / 0.93  0.75 / 1.17  0.45 / 0.90
>= 1000 um   54     0.91 / 0.98  0.67 / 1.14  0.49 / 0.93
all          1,347  0.87 / 0.97  0.79 / 1.23  0.49 / 0.93
===========  =====  ===========  ===========  ===============

Resistance now reads 14 to 50% high on the path nets, most on short ones,
because the global route counts a met1 guide at every pin: the path nets
have 27% more met1 in their guides than routed, and the clock leaf nets
even more. The fit trades this against the wire delay of the long hops.

Placement estimate on the same endpoints at ss (``placement_slow.txt``):

=====================================  ================  ================  =========
figure                                 platform          set_rc.tcl        extracted
=====================================  ================  ================  =========
worst slack (ns)                       +0.117            -1.718            -1.551
failing endpoints of the 300           0                 62                197
data path after the start pin, median  0.919             0.959
slack error, median (ns)               +1.09             +0.33
slack error, 10th to 90th percentile   +0.63 to +1.54    -0.12 to +0.62
path net C, R and wire delay           0.76, 0.66, 0.53  0.95, 0.97, 1.06
=====================================  ================  ================  =========

At ff, against the min-rule SPEF, the global-route estimate gives path net
C 0.995, R 1.26 and wire delay 0.98 of the extracted ones, and the
placement estimate 0.94, 0.94 and 1.08. The data path median is 1.025.

Remaining error
---------------

* The global-route estimate now errs on the pessimistic side: 230 failing
  endpoints against 197, and a median slack 0.09 ns low. The worst path is
  within 15 ps.
* core_clk arrives 2 to 10% late at the capture registers in the estimate
  (median 6%). The upper tree's nets on met4 have about 0.15 fF/um
  extracted, against 0.20 for signal nets among their neighbours, and
  ``set_layer_rc`` cannot give clock nets a value of their own.
* Per-layer values cannot remove the global route's met1 count at each pin
  or the detours to far loads. Short nets read high in R and C, hops over a
  millimetre about 7% short in wire delay.
* The placement estimate remains optimistic by 0.33 ns of slack at the
  median, from the Steiner tree against the routed topology.

Not checked
-----------

* The flow has not been run with ``flow/set_rc.tcl``. Its effect on
  repair, run time and the routed result is not known.
* Hold at ff was not compared, only setup paths and net R and C at ff.
* ORFS's ``detail_place.tcl`` sources the platform's ``setRC.tcl`` after
  loading the design, so the repair in ``flow/post_detail_place.tcl`` still
  runs on the platform's values. ``scripts/report_timing.tcl`` and
  ``scripts/load_corner.tcl`` source the platform file too.
* The fit rests on one layout. It should be made again with
  ``scripts/rc_correlation.sh`` on the next routed run.
