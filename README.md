# pvd: pattern vector decompressor and format expander

`pvd` is the pattern vector decompressor and per-pin format expander of one
32-pin tester channel ASIC, in sky130hd with seven sky130 SRAMs. Four lanes on
their own recovered 100 MHz clocks are aligned on markers, passed through
elastic buffers and deskewed into a 256 x 64 stream FIFO. A token decoder and
a loop engine with an eight-level stack, a 256-entry descriptor table and a
512 x 128 vector cache issue one vector per 80 MHz core cycle, and 32 waveform
tables turn each pin's symbol into drive, drive enable, expect, mask and an
edge set. Configuration and tables load over APB. The block is one flat level,
so timing across a hierarchy does not arise.

![standard cells by unit on the global-route database of run lag-6, the 80-entry RTL](runs/lag-6-units.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is in `doc/design_review.rst`, and
the notes for chip integration are in `doc/integration.rst`.

## Status

The RTL mends three faults that a pattern source at the documented pacing
limits showed at the ports (review rows R13, R14 and R15). The elastic
buffers hold 80 words and ask the source to pause at 24, so a lane that
lags the others by eight words still holds words when the source resumes,
and a parked stream still fits. The read-ahead window holds 13 words, with
a rule per group that a pattern compiler checks (specification, section
Stream FIFO, read-ahead window and flow control). The bench's source runs at
those limits in every run that reports throughput or buffer behaviour
(`tb/README.rst` names the few checks that need another source, and why),
and its pacing run holds two 15,000-vector patterns at 2.04:1 and 2.09:1
with lane 3 eight words behind, which underran on the RTL of b13951c after
2,730 and 9,741 vectors and now run to the end. The sign-off bench,
coverage and mutant checks pass on this RTL (commit 9dc8980).

The 80-entry RTL is **not signed off**. The die stays within the outline
goal, so the larger buffers (72,500 um2 a lane with scan flops, against
about 57,000 um2 at 64 entries) take room from the rest of the core, now
49.2% full. Runs lag-1 to lag-3 searched for a lane strip that holds the
lanes without starving the decoder's column between the FIFO macros and
the cache: at 260 um the placer moved a whole buffer to the north-east
corner, at 370 um the column kept 243 to 283 um and global routing
overflowed (193 and 10 edges), and lag-3's one ECO round read -3.247 ns
routed after its changed decoder nets detoured round cache 0. Trials of run
lag-4 then raised the placement density to 0.60 with the lane strip at 300
um (lane density 0.55), which leaves the column 353 um: global routing ends
without overflow on 6.90 m of wire, against 8.21 m and 7 overflows at 0.50
(`runs/lag-4.rst`). Run lag-5 (`runs/lag-5.rst`) laid that out and
ended its repair before detailed routing at -1.165 ns on the loop engine's
stack-flag loop (about 10.7 ns of logic cells at ss), and its detailed
routing stalled at the decoder by cache 0's north-west corner. Commit
5bbcbdf restructures that loop in the engine (an RTL change after the
freeze, below), and commit d8bd454 pads the cells at that corner and gives
global routing less of met1 to met3 there. Run lag-6 lays that out
(`runs/lag-6.rst`): the clock tree reads -0.366 ns, global routing keeps 5
overflows at the FIFO read channel, the repair before detailed routing
ends at **-0.667 ns** on 846 endpoints, worst on the decoder's `parsed`
registers, and the engine's stack flags miss by 0.37 ns at most on the
saved global routes. Detailed routing ended its 20 passes with **118
markers** by the router's count (60 in its final report), most of them in one 100 um square of decoder wiring about 150 um
north of cache 0's corner, where the cells fill only 28% of the area. Its ECO
round stopped on its own placement checks, which the corner padding broke
on the routed database (now mended in the ECO scripts), after its
repair had reached -0.063 ns at ss on the round's own report and its
routing had ended with no marker; no round was completed and there is no
sign-off of this layout. Placement regions that
would hold each lane beside its pins stop the global placer (GPL-0305),
which counts the soft blockages' area into every region. Runs pacing-1 and
pacing-2 laid out the 64-entry RTL and missed setup by 0.7 ns routed and
1.6 ns after the ECO rounds (`runs/pacing-2.rst`). The last signed-off
layout is run closure-11's (SIGNOFF PASS, `runs/closure-11.rst`), of the
RTL frozen at cc2fb4a, which has the faults of rows R13 to R15. In the
table, rows whose source names the bench, synthesis or a lag run are of
the 80-entry RTL, rows of runs pacing-1 and pacing-2 are of the 64-entry
RTL, and rows marked closure-11 are of that earlier RTL and layout, kept as
the last signed-off figures.

| target | limit | measured | source |
|---|---|---|---|
| sustained throughput (workload, 3.1:1) | 80 Mvectors/s | 80.0 | sign-off bench at 9dc8980, `+test=workload` |
| start-to-pin latency, skew 0 to 8 words, +-200 ppm | identical | 4 cycles in every trial (60 starts) | sign-off bench at 9dc8980, `+test=latency` |
| source at the pacing limits: overflow, parking, skew, window | no error | pass (`+test=pacing`, window cases of `+test=literal_runs`) | sign-off bench at 9dc8980 |
| patterns just above 2:1 and exactly 2:1 with a lane eight words behind | no underrun | pass: lagging_204, lagging_209 (15,000 vectors each), long_2to1 with lane 3 behind | sign-off bench at 9dc8980, `+test=pacing`, `+test=long` |
| bench runs | all pass | 20 of 20 items | sign-off bench check at 9dc8980 and on the RTL of 5bbcbdf |
| line and branch coverage | 90% | 98.9% and 98.1% (98.8% and 98.0% at 9dc8980) | sign-off coverage check on the RTL of 5bbcbdf |
| mutants caught, all modules / control, default draw | 26 of 30 / 14 of 20 | 30 / 18 | sign-off mutants check at 9dc8980 and on the RTL of 5bbcbdf |
| mutants, other draws (`--seed`) | same limits | seed 1: 29 / 20; seed 2: 27 / 19; seed 3: 28 / 18 | `tb/README.rst` (the draws at the 80-entry buffers) |
| size | about 35,000 cells | 47,480 cells without buffers and ties, at `WT_DEPTH` 8 | synthesis of run lag-1 (`scripts/count_cells.py`) |
| utilization at the floorplan | 46% (aim) | **49.2%**, the die held at the outline goal | floorplan of runs lag-1 to lag-6 |
| die area | 5.10e6 um2 | 5.0995e6 um2 (2849.24 x 1789.76 um) | floorplan of runs lag-1 to lag-6 |
| global routing overflow, 80-entry RTL | none | **5** (met2 2, met3 3, two tiles at the FIFO read channel) | run lag-6 (lag-5: 0, lag-3: 10, lag-2: 193) |
| setup, func, ss, 80-entry RTL | 0 ns | **-0.667 ns** after the repair before detailed routing, 846 endpoints, worst on the decoder's `parsed` registers (lag-5: -1.165 ns on the loop engine; lag-3: **-0.829 ns** on 120 endpoints routed, own extraction) | run lag-6 (FLW-0992); lag-5; lag-3 (ECO round 1's first report) |
| detailed routing and antennas, 80-entry RTL | clean | **118 markers** at the cap of 20 passes (60 in the final report), most in one 100 um square of decoder wiring north of cache 0; antennas not checked (lag-5: 1,593 after pass 12, stopped; lag-3: **156 markers**, **211 antenna nets**) | runs lag-6, lag-5 and lag-3 |
| setup, slew and markers after ECO round 1, 80-entry RTL | 0 ns, no pin over 1 ns, clean | **-3.247 ns** on 304 endpoints, **246 pins** over the slew limit, **53 markers**, 0 antenna nets, hold met | run lag-3 (the round's report) |
| crossings, with the reset waiver limited to the partner-side synchronizers | pass | pass, 12 of 12 items (and fail with one destination left out) | sign-off crossings check on run lag-2's global-route netlist |
| equivalence, RTL match, gate simulation, structure, size | pass | pass (gate simulation 24 of 24 items) | sign-off checks on run lag-2's global-route netlist |
| detailed routing, 64-entry RTL | clean | **41 markers** at the router's cap of 20 passes | runs pacing-1 and pacing-2 |
| setup, func, ss, 64-entry RTL | 0 ns | **-0.715 ns** (TNS -7.10 ns) on the routed database before the ECO rounds, own extraction | runs pacing-1 and pacing-2 (`scripts/load_corner.tcl`) |
| antennas, 64-entry RTL | clean | **200 nets** on the routed database before the ECO rounds, 0 after ECO rounds 1 and 2 | runs pacing-1 and pacing-2 |
| setup and slew after the ECO rounds, 64-entry RTL | 0 ns, no pin over 1 ns | round 1 **-1.590 ns** on 62 endpoints, **257 pins** over the slew limit; round 2 **-1.617 ns** on 102 endpoints, **124 pins**; at ss, hold met | run pacing-2 (the rounds' reports; round 1 as pacing-1's) |
| routed setup, func, ss | 0 ns | closure-11: +0.066 ns | sign-off slack check |
| routed hold, func / shift | 0 ns | closure-11: func +0.059 ns at ff; shift +0.059 ns at ff, +0.378 ns at ss | sign-off slack check |
| insertion delay at ss, core_clk / lanes | 3.5 ns / 3.0 ns | closure-11: 3.398 ns / 2.295 ns worst lane | own clock report |
| clock skew per domain, ss and ff | 0.6 ns | closure-11: core_clk 0.593 ns at ss, 0.184 ns at ff; lanes 0.101 ns worst | own clock report |
| Gray pointer buses, delay and bit skew, ss and ff | 8 ns, 1.0 ns | closure-11: 2.943 ns and 0.416 ns worst at ss, 0.911 and 0.124 ns at ff ([report](runs/gray-closure-11.rst)) | own Gray report |
| static IR drop | 3% | closure-11: 0.36% on VDD, 0.37% on VSS (power 142.2 mW) | sign-off IR check |
| routing, antennas, slew, DRC, LVS | clean | closure-11: clean | sign-off checks |
| scan flush, four-state reset check | pass | closure-11: pass, 8 chains of 1281 to 1282 flops | own checks on the final netlist |

Figures in bold miss their limit. Figures through the SRAMs rest on their
typical-only Liberty and are estimates. The runs that led here are in `runs/runs.csv`, with their
records in `runs/` (`runs/closure-history.rst` compares the closure runs
before the buffer mend).

### RTL freeze

The RTL is frozen at commit ab6453e, whose 80-entry elastic buffers and
pause at 24 words mend review row R15 (a lane eight words behind ran dry
after every pause). The freeze before it (9793018) had 64-entry buffers,
the pause at 15 words and the 13-word read-ahead window for rows R13 and
R14; the one before that (cc2fb4a) added to the first freeze (d96f0df) the
two-cycle APB table readback (review row R12) and the lane check before arm
with the LANES register and ERROR bit 9 (rows R8 and R9). After the freeze,
an RTL change needs a reason from a report, a review finding or a failing
test, written in its commit. Commit 5bbcbdf changed the loop engine after
this freeze, for run lag-5's report (its stack-flag loop missed setup by
1.15 ns after repair, `runs/lag-5.rst`): the pushed words and their end and
last flags are formed another way, from the same registers.
`tests/equiv/engine_restructure.sh` proves the engine equal to that of the
freeze (unchanged from ab6453e to d67a0a4), register for register.

### Open items

- Layout and sign-off of the 80-entry RTL (Status). No layout of it has
  been routed clean or signed off. What is left:
  - The decoder's wiring: at a placement density of 0.50 or 0.55 global
    routing keeps 7 to 10 overflows (runs lag-3 and lag-4, a trial in
    lag-5's record); at 0.60 it ends clean or nearly so, but detailed
    routing leaves markers where the decoder's wiring is densest. In
    lag-5 that was cache 0's north-west corner; with the cells there
    padded and less routing given there (run lag-6) it moved about 150 um
    north, to a square where the cells fill 28% of the area, and detailed
    routing ended with 118 markers. Holding back more of met1 and met2 across
    the core gave 1,567 overflows (trial V2 in lag-6's record). A
    reduction of routing resources that follows the decoder's own area,
    or a lower density for the decoder's cells alone, is not yet tried.
  - Placement repeats exactly but moves whole units for small changes:
    lag-6's engine change put the stream FIFO's logic along the north
    strip as far as cache 1, and its window and decoder paths now lead
    the setup misses (-0.667 ns after repair, 846 endpoints).
  - The routed database of lag-6 has had no completed ECO round, no
    sign-off and no own checks. The ECO scripts no longer pad the cache
    corner on a routed database; that mend has not yet run a round.

  Until a run of this RTL ends SIGNOFF PASS, the layout figures above are
  those of lag-6, lag-5 and lag-3 before or without their ECO rounds, of
  the 64-entry runs or of closure-11, and each row says which.
- Utilization at the floorplan is 49.2% against the specification's aim of
  46%, since the outline goal holds the die. The floorplan checks
  (`scripts/check_floorplan.py`, `make utilization`) hold the floorplan to
  49.2%.
- Lane placement: the placer puts the lanes' buffers in another order than
  their pins and lets lane 2's spill into the north strip, in the 64-entry
  runs as in the lag runs. Placement regions would hold them, but the
  global placer stops on them (GPL-0305) while the macro channels carry
  soft blockages.
- Clock hub nets at global routing: the platform's clock layer range did
  not keep the core_clk hub nets off met1 and met2 (run pacing-1). The
  first global route now assigns layers by resistance, and the stage's
  stock repair is left to the routing stage (`flow/pre_global_route.tcl`),
  since the stock repair's reroutes then stopped on GRT-0183.
- Mutants: sign-off's default draw and the draws with seeds 1 to 3 meet
  their bars on the mended RTL; `tb/README.rst` lists each survivor,
  killed, proved or argued unobservable.
- The model follows the engine's descriptor queue cycle by cycle, so the
  random-nest comparison (`make nests`) shows that the two agree, not that
  either is right; the compiler rule is exact only until the first replay.

## Releases

| release | tag | commit | contents | signed off |
|---|---|---|---|---|
| 1.0 | `v1.0` | 0dc6e79 | the RTL of the second freeze, the flow of run closure-5 and views from that run's database | **no**: `--release` ended SIGNOFF FAIL on routing, antenna, DRC, LVS and slew |

Release 1.0 is commit 0dc6e79 (tag `v1.0`): the RTL of the second
freeze, the flow of run closure-5 and that run's record. Its hand-off views
are built from run closure-5's final database, which is **not signed off**.
`signoff run signoff/pvd.toml --release` on that database at the release
commit ended with this line (signoff 1.6d):

    SIGNOFF FAIL pvd (not signed off): 25 passed; failed: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults

Its misses were those of that release's `signoff/pending`: detailed routing
(56 markers, 6 shorts), DRC (22 rule breaks), LVS (4 shorts), antennas
(119 nets), slew (136 pins at ss) and, in the own clock report, core_clk
skew at ss (0.607 ns against 0.6 ns). Its RTL also has the buffer overflow
and the window underrun of review rows R13 and R14.

No release 1.1 was made. Run release-1.1 built run closure-11's signed-off
database again from one clean clone and stopped at the start of its
sign-off (`runs/release-1.1.rst`); that RTL has the faults of rows R13 and
R14, which the later RTL mends.

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog (`make own-checks`),
Python 3, and the sky130A kit in `$PDK_ROOT`. `make model` also needs the Debian package `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs three parts side by side: `signoff run signoff/pvd.toml --only
lock,design,bench,coverage,mutants`, the flow to the first placement (scan
chains stitched, pins placed), and the random-nest comparison of the loop
engine against the reference model (`make nests`). Once the first placement
is written, the global placement goes on from it while `signoff run
--early`, the floorplan check and the pin-table check read it, each check
with its seen-to-fail variant. Each part writes its log under `build/ci`,
and CI fails if any part fails or leaves no result. Synthesis (about 2
minutes) and the timing- and routability-driven global placement set its
length. A local run of `.ci/run` (clean clone of commit 0d38b00, empty HOME,
`CI=true`, nothing else running) passed in 801 s, `make ci` 13 min 18 s:
sign-off checks 254 s, random nests 33 s, flow to the first placement
201 s, then early sign-off 70 s and floorplan checks 6 s beside the global
placement's 597 s. The
global placement, which sets the length, varies with the load beside it.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each database saved under `build/flow`; `finish` first runs the ECO rounds on the routed database (`make eco`, its sessions at 12 threads, `ECO_CORES`: extracted parasitics; in the functional session diodes far from their net's other pins removed, diodes at each cell pin over the antenna ratio, as many as its ratio needs, and long nets still over the slew limit split by a buffer; setup and hold repair per mode with the unchanged cells locked; incremental routing; a patch for same-net notches at macro pins; in the route session up to two diode passes for the pins that its route breaks; up to four rounds while the kept result fails setup or hold or has antenna nets or slew pins, each starting from the last round's result and kept only if better than the kept one; the stock antenna rounds only when `PVD_ECO_ANTENNA_ROUNDS` asks for them), then writes the GDS |
| `make signoff` | the flow to GDS, `signoff run signoff/pvd.toml` in both modes, then `make own-checks` |
| `make own-checks` | scan flush through all eight chains of the final netlist, four-state reset simulation, clock skew and insertion per domain, Gray pointer buses (ss and ff), utilization at the start and end |
| `make own-checks-fail` | each own check on a bad input, which must fail |
| `make place-report` | setup per clock at ss and hold at ff, and the layout picture |
| `make iop` | the flow to the first placement with pins placed (`3_2_place_iop`), as CI's checks read it |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan flops and chains, routing layers |
| `make model` | the Murphi models of lane alignment and of the loop engine (outside CI) |
| `make model-findings` | the review findings R7 to R9 found again in the lanes model with the arm check off |
| `make nests` | random loop nests through the engine against the reference model, with a seen-to-fail run |
| `make handoff`, `make handoff-check`, `make handoff-check-fails` | the hand-off views (below), the timing model against the block's own timing, and each check on a bad input |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases` |
| `tests/unit/*/run.sh` | unit benches of the front end, decoder and FIFO, loop engine, registers and expander |

`build/` should be a link to a folder under `/var/cache`. Nothing under it
is committed.

## Hand-off views

The views that chip integration takes from `pvd` are built from the routed
database by one target:

    make handoff

Its inputs are `HANDOFF_ODB` and `HANDOFF_GDS` (by default `6_final.odb` and
`6_final.gds` in the flow results) and `HANDOFF_SPEF_DIR` (by default
sign-off's `parasitics` folder), each of which can be set on the command
line. Each corner's timing model is written in an OpenROAD session of its
own, since with several corners loaded the fast view would get the slow
clock-to-output. The files go to `build/handoff`:

| file | content |
|---|---|
| `pvd.gds` | layout with the SRAM layouts merged, checked for every SRAM cell and for empty cells |
| `pvd.lef` | abstract with pins on their layers and edges, met1 to met4 covered whole, met5 covered on the supply straps, and the VDD and VSS pins |
| `pvd_<corner>.lib` | timing model at ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80, func mode, without derates or clock uncertainty |
| `pvd_<corner>.spef` | sign-off's extracted parasitics |
| `pvd.v`, `pvd_pwr.v` | netlist for timing (no fill, taps or diodes) and netlist with supply pins and every cell, for LVS |
| `pvd_func.sdc`, `pvd_shift.sdc` | the block's constraints with the port budgets of the interface |

`make handoff-check` compares each model with the block's own timing at
that corner: the setup and hold requirement of every input and the
clock-to-output of every output against its own clock, within 50 ps or 5%.
On run closure-11's final database, of the RTL before the buffer mend, all
850 arcs matched within 6 ps at each corner, and each check failed on its
bad input (`make handoff-check-fails`). No views have been built from a
layout of the mended RTL yet. The three models took
54 to 60 s each, the abstract and netlists 22 s and the checks 58 to 61 s
a corner (with `BUILD` set to a folder of their own). Release 1.0 shipped
run closure-5's views.
The chip-level notes are in `doc/integration.rst`.

## Records

`runs/runs.csv` lists every run with the stage that it reached, WNS, TNS
and hold in ns, global routing overflow, the DRC or router marker count and
the area, and each run that decided something has a record in `runs/`. The
area column (`stdcell_macro_area_um2`) is the placed standard cells and
SRAM macros as the flow's `report_design_area` prints it, fill left out,
not the die area (5.05e6 um2 from run closure-5 to closure-11, 5.0995e6 um2
from run pacing-1). `runs/signoff.csv` holds the main figures of run
closure-11; it is generated by `signoff run signoff/pvd.toml --record`
(`make signoff`), not edited. `runs/pictures.py` draws the record pictures
of a database (cells by unit, the core_clk tree, and the guides of the
changed nets of an ECO session that go far round).
