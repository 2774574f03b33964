Closure runs 5 to 11
====================

Release 1.0 shipped run closure-5. The runs after it, closure-6 to
closure-11, are built by the later flow, and several of them reuse another
run's stages. closure-7 and closure-8 reuse closure-6's placement and add
the ECO round on the routed database. closure-9, built from a clean
checkout, has closure-6's placement and closure-8's routes again (the
routed database is byte-identical), with the ECO rounds of commit d725864.
closure-10 and closure-11 run the ECO rounds of later commits on
closure-9's filled database (closure-11 at commit 93816c3, signed off at
c7aec65). Run release-1.1 then built the whole block again from an empty
build folder (its record is ``runs/release-1.1.rst``).

``make handoff`` on each final database gave views whose 850 port arcs
agree with its own timing within 6 ps at each corner. Where the runs'
figures differ, they are:

==============================  ====================  ====================  ====================  ====================  ====================  ====================
figure                          closure-5             closure-6             closure-7             closure-8             closure-9             closure-11
==============================  ====================  ====================  ====================  ====================  ====================  ====================
core_clk insertion, ss / ff     3.346 / 1.235 ns      3.319 / 1.237 ns      3.351 / 1.238 ns      3.394 / 1.244 ns      3.401 / 1.246 ns      3.398 / 1.245 ns
lane insertion at ss            1.756 to 2.386 ns     1.804 to 2.291 ns     1.807 to 2.294 ns     1.808 to 2.295 ns     1.809 to 2.295 ns     1.809 to 2.295 ns
pclk insertion, ss / ff         1.534 / 0.552 ns      1.421 / 0.515 ns      1.412 / 0.511 ns      1.425 / 0.517 ns      1.426 / 0.517 ns      1.426 / 0.517 ns
core_clk skew, ss / ff          0.607 / 0.194 ns      0.721 / 0.240 ns      0.722 / 0.236 ns      0.589 / 0.183 ns      0.596 / 0.184 ns      0.593 / 0.184 ns
worst setup, func, ss           +0.018 ns             -0.151 ns (3)         -0.290 ns (1)         +0.006 ns             +0.072 ns             +0.066 ns
worst hold, shift, ss / ff      +0.367 / +0.057 ns    +0.338 / -0.002 ns    +0.366 / +0.055 ns    +0.377 / +0.059 ns    +0.378 / +0.059 ns    +0.378 / +0.059 ns
clock-pin slew at tt            within 150 ps         287 ps on 22 pins     569 ps on 1 pin       within 150 ps         within 150 ps         within 150 ps
slew misses at ss               136                   61                    4                     22 (one net)          0                     0
antenna nets                    119                   118                   6                     118                   1                     0
routing markers / DRC / LVS     56 / 22 / 4 shorts    12 / 7 / clean        2 / 1 / clean         0 / clean / clean     0 / clean / clean     0 / clean / clean
IR drop, VDD / VSS              0.36% / 0.37%         0.36% / 0.37%         0.36% / 0.37%         0.36% / 0.37%         0.36% / 0.37%         0.36% / 0.37%
power, sign-off workload        140.4 mW              141.1 mW              141.5 mW              142.2 mW              142.2 mW              142.2 mW
==============================  ====================  ====================  ====================  ====================  ====================  ====================

The routing figures of closure-8, closure-9 and closure-11 are sign-off's
routing check, after the ECO round's patch of a same-net notch that the
router had left. Scan chain lengths (1281 to 1282 flops), the pins, the
outline and the power grid are the same in the six runs.

Release 1.0's misses
--------------------

Run closure-5, which release 1.0 ships, left these misses open, each
recorded with its cause in its run record and in that release's
``signoff/pending``. Setup and hold were met in both modes at every corner
(worst setup +0.018 ns at ss, worst hold +0.057 ns at ff), and the test
clock branch to the clock muxes reached them with a 1.85 ns slew at ss.

===========================  =================================  ==========================================
item                         figure (run closure-5)             note
===========================  =================================  ==========================================
detailed routing             56 markers, 6 of them shorts       decoder logic at the upper-left cache macro
DRC                          22 rule breaks                     routing markers above
LVS                          4 shorts                           the same decoder nets
antenna                      119 nets                           no antenna round after detailed routing
slew, ss                     136 pins, worst 1.849 ns (1 ns)    test-clock branch to the clock muxes
core_clk skew, ss            0.607 ns against 0.6 ns            own clock report
===========================  =================================  ==========================================
