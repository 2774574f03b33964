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

The RTL is frozen at commit ab6453e, with the loop engine restructured for
timing by commit 5bbcbdf (see RTL freeze). It mends four faults that a
pattern source at the documented pacing limits showed at the ports (review
rows R13 to R15). A lane eight words behind ran dry after every pause, an
elastic buffer overflowed in RUN, a parked pattern overflowed the buffers,
and eight literals from a full window underran after one-unit groups. The
elastic buffers now hold 80 words and ask the source to pause at 24, and
the read-ahead window holds 13 words, with a rule per group that a pattern
compiler checks (specification, section Stream FIFO, read-ahead window and
flow control). The bench's source runs at those limits in every run that
reports throughput or buffer behaviour, and `tb/README.rst` names the few
checks that need another source. The cases of each fault
(`+test=pacing`, the window cases of `+test=literal_runs`, and `long_2to1`
with lane 3 behind) fail on the RTL before the mends.

The layout of this RTL is **not signed off**. Run lag-7 (`runs/lag-7.rst`)
lays it out with the flow of commit 181b115 from synthesis to sign-off.
Global routing keeps 5 overflows at the FIFO read channel, and detailed
routing ends its 20 passes with 60 markers in its final report, most of
them in one 100 um square of decoder wiring north of cache 0. The ECO
rounds on the routed database route clean, but their repairs do not hold
once the changed nets are routed. Round 1 estimated +0.028 ns of setup at
ss before its routing and reported -1.280 ns after it, on the path from
the stream FIFO's window to the decoder's `parsed` registers. Round 2 reported -1.477 ns and was not kept.
Sign-off of round 1's result in both modes (`make signoff`) fails on setup (-1.28 ns at ss), slew and capacitance (83 and 2 pins at ss), clock slew at tt (114 pins), and one antenna net. Its routing, DRC, LVS, hold, IR drop and every function check pass. Of the own checks, the scan flush, the four-state reset check and the Gray report pass, and the clock report misses insertion delay (core_clk 3.847 ns at ss) and skew (core_clk 1.021 ns at ss). Each miss stands in `signoff/pending` with its figure.

The last signed-off layout is run closure-11's (`runs/closure-11.rst`),
of the RTL frozen at cc2fb4a, which still has the four faults, and its
figures are in its record. Every row of the table below is of the
80-entry RTL, and its source names the run.

| target | limit | measured | source |
|---|---|---|---|
| sustained throughput (workload, 3.1:1) | 80 Mvectors/s | 80.0 | sign-off bench check, run lag-7 (RTL at main, bench of 4d78dfa), `+test=workload` |
| start-to-pin latency, skew 0 to 8 words, +-200 ppm | identical | 4 cycles in every trial (60 starts) | sign-off bench check, run lag-7 (RTL at main, bench of 4d78dfa), `+test=latency` |
| source at the pacing limits: overflow, parking, skew, window | no error | pass (`+test=pacing`, window cases of `+test=literal_runs`) | sign-off bench check, run lag-7 (RTL at main, bench of 4d78dfa) |
| patterns just above 2:1 and exactly 2:1 with a lane eight words behind | no underrun | pass: lagging_204, lagging_209 (15,000 vectors each), long_2to1 with lane 3 behind | sign-off bench check, run lag-7 (RTL at main, bench of 4d78dfa), `+test=pacing`, `+test=long` |
| bench runs | all pass | 20 of 20 items | sign-off bench check, run lag-7 (RTL at main, bench of 4d78dfa) |
| line and branch coverage | 90% | 98.9% and 98.1% | sign-off coverage check, run lag-7 (RTL at main, bench of 4d78dfa) |
| mutants caught, all modules / control, default draw | 26 of 30 / 14 of 20 | 30 / 18 | sign-off mutants check, run lag-7 (RTL at main, bench of 4d78dfa) |
| mutants, other draws (`--seed`) | same limits | seed 1: 29 / 20; seed 2: 27 / 19; seed 3: 28 / 18 | RTL of 5bbcbdf with the bench of 50f0d8a, `tb/README.rst` |
| size | about 35,000 cells | 47,480 cells without buffers and ties, at `WT_DEPTH` 8 | synthesis of run lag-1 (`scripts/count_cells.py`) |
| utilization at the floorplan | 46% (aim) | **49.85%**, the die held at the outline goal | floorplan of run lag-7 (`make utilization`) |
| die area | 5.10e6 um2 | 5.0995e6 um2 (2849.24 x 1789.76 um) | floorplan of run lag-7 |
| global routing overflow | none | **5** (met2 2, met3 3, two tiles at the FIFO read channel) | run lag-7, RTL at main |
| detailed routing | clean | **60 markers** after the cap of 20 passes, most in one 100 um square of decoder wiring; 0 after ECO round 1's routing | run lag-7, routing stage and ECO round 1 |
| routed setup, func, ss | 0 ns | **-1.28 ns** on 225 of 34,237 endpoints (TNS -26.18 ns), stream FIFO window to decoder `parsed` | sign-off slack check, run lag-7 |
| routed hold, func / shift | 0 ns | met at every corner in both modes | sign-off slack check, run lag-7 |
| slew and capacitance, ss and tt | 1 ns, Liberty | **83 pins** over the slew limit at ss (worst 1.971 ns), 5 at tt; **2 pins** over their capacitance limit | sign-off electrical check, run lag-7 |
| clock slew at tt | 150 ps | **243.5 ps**, 114 of 13,991 clock pins over | sign-off clocks check, run lag-7 |
| antennas | clean | **1 net** (ratio 603.5 against 400) | sign-off antenna check, run lag-7 |
| static IR drop | 3% | 0.42% on VDD, 0.44% on VSS | sign-off IR check, run lag-7 |
| routing, LVS, equivalence, gate simulation, crossings, grid | pass | pass | sign-off checks, run lag-7 |
| DRC | clean | clean (0 rule breaks) | sign-off DRC check, run lag-7 |
| insertion delay at ss, core_clk / lanes | 3.5 ns / 3.0 ns | **3.847 ns** / **3.151 ns** (lane_clk3; lane_clk2 **3.097 ns**) | own clock report, run lag-7 |
| clock skew per domain, ss and ff | 0.6 ns | core_clk **1.021 ns** at ss, 0.362 ns at ff; lanes 0.538 ns worst | own clock report, run lag-7 |
| Gray pointer buses, delay and bit skew, ss and ff | 8 ns, 1.0 ns | 2.904 ns and 0.907 ns worst at ss, within both at ff | own Gray report, run lag-7 |
| scan flush, four-state reset check | pass | pass, 8 chains, 3,560 shift cycles | own checks on run lag-7's final netlist |

Figures in bold miss their limit, and each miss stands in `signoff/pending`.
Figures through the SRAMs rest on their typical-only Liberty and are
estimates. The runs that led here are listed in `runs/runs.csv`, with
their records in `runs/`.

### RTL freeze

The RTL is frozen at commit ab6453e. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit. Commit 5bbcbdf changed the loop engine for run lag-5's report,
whose stack-flag loop missed setup by 1.15 ns after repair
(`runs/lag-5.rst`). The pushed words and their end and last flags are now
formed another way, from the same registers, and
`tests/equiv/engine_restructure.sh` proves the engine equal to that of the
freeze, register for register.

### Open items

- Layout and sign-off of the RTL at main (Status). What is left:
  - The misses of run lag-7's sign-off and clock report, listed in
    `signoff/pending`.
  - Setup on the path from the stream FIFO's window through the decoder
    to `parsed`. Global placement puts the stream FIFO's logic along the
    north strip as far as cache 1 and the decoder north of cache 0, so
    the path crosses the core and the repairs fill it with buffers. The
    ECO rounds' repairs do not survive the routing of the changed nets
    (run lag-7, round 1: +0.028 ns estimated, -1.280 ns routed). Holding
    the stream FIFO's logic and the decoder together in placement, and
    repairing that path before the clock tree, are not yet tried.
  - The decoder's wiring. Detailed routing leaves its markers where that
    wiring is densest (in lag-7, 53 of 60 in one 100 um square where the
    cells fill 28% of the area), and global routing keeps 5 overflows at
    the FIFO read channel. The ECO rounds' routing clears the markers.
    A reduction of routing resources that follows the decoder's own area,
    or a lower density for the decoder's cells alone, is not yet tried.
  - The clock trees at ss. In lag-7 core_clk reaches its latest sink
    3.847 ns after its pin, with 1.021 ns between its earliest (the stream
    FIFO's low SRAM) and latest sinks, and lane_clk2 and lane_clk3 exceed
    their 3.0 ns of insertion. The cause has not been traced.
  - Placement repeats exactly at a fixed thread count, but small changes
    move whole units.
- Utilization at the floorplan is 49.85% in run lag-7 against the
  specification's aim of 46%, since the outline goal holds the die
  (`signoff/pending`). The floorplan checks (`scripts/check_floorplan.py`,
  `make utilization`) hold the floorplan to 49.2% within 2 points.
- Lane placement. The placer puts the lanes' buffers in another order than
  their pins, and placement regions that would hold them stop the global
  placer (GPL-0305), since it counts the macro channels' soft blockages
  into every region.
- Clock hub nets at global routing. The platform's clock layer range did
  not keep the core_clk hub nets off met1 and met2 (run pacing-1). The
  first global route now assigns layers by resistance, and the stage's
  stock repair is left to the routing stage (`flow/pre_global_route.tcl`),
  since the stock repair's reroutes stopped on GRT-0183.
- Mutants. Sign-off's default draw and the draws with seeds 1 to 3 meet
  their bars, and `tb/README.rst` lists each survivor, killed, proved or
  argued unobservable.
- The model follows the engine's descriptor queue cycle by cycle, so the
  random-nest comparison (`make nests`) shows that the two agree, not that
  either is right. The compiler rule is exact only until the first replay.
- The hand-off views of the RTL at main come from run lag-7's final
  database, which is not signed off.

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
length. A local run of `.ci/run` (clean clone of commit 50f0d8a, empty HOME,
`CI=true`, at low priority beside a layout run) passed, `make ci` in 22 min
51 s: sign-off checks 515 s, random nests 79 s, flow to the first
placement 425 s, then early sign-off 147 s and floorplan checks 17 s
beside the global placement's 946 s. The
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
The views were last built from run lag-7's final database, which is
**not signed off** (Status), with sign-off's parasitics of that run. All
850 arcs matched the block's own timing within 4 ps at each corner. The
three models took 43 to 48 s each, the abstract and netlists 14 s and the
checks 44 to 51 s a corner. Release 1.0 shipped run closure-5's views.
The chip-level notes are in `doc/integration.rst`.

## Records

`runs/runs.csv` lists every run with the stage that it reached, WNS, TNS
and hold in ns, global routing overflow, the DRC or router marker count and
the area, and each run that decided something has a record in `runs/`. The
area column (`stdcell_macro_area_um2`) is the placed standard cells and
SRAM macros as the flow's `report_design_area` prints it, fill left out,
not the die area (5.05e6 um2 from run closure-5 to closure-11, 5.0995e6 um2
from run pacing-1). `runs/signoff.csv` holds the main figures of run
lag-7; it is generated by `signoff run signoff/pvd.toml --record`
(`make signoff`), not edited. `runs/pictures.py` draws the record pictures
of a database (cells by unit, the core_clk tree, and the guides of the
changed nets of an ECO session that go far round).
