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

![standard cells by unit on the final database, run release-1.1](runs/release-1.1-units.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is in `doc/design_review.rst`, and
the notes for chip integration are in `doc/integration.rst`.

## Status

The block is **signed off**: run closure-11 ended **SIGNOFF PASS**
(signoff 1.6d, `SIGNOFF PASS pvd: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`) with `signoff/pending` empty, and every
own check passed (scan flush, four-state reset check, clock skew and
insertion per domain at ss and ff, Gray buses at ss and ff, utilization).
Its record is `runs/closure-11.rst`.

Release 1.1 is being made from one clean run of that state, run
release-1.1: `make signoff SIGNOFF_JOBS=12` from an empty build folder at
commit 4e5cf27, alone on the machine. It wrote the final database, byte
for byte the one that closure-11 signed off, and the GDS 5 h 38 min after
its start, and was stopped at the start of its sign-off (record
`runs/release-1.1.rst`).
Its sign-off and own checks, the release check (`signoff run --release`),
the hand-off views from its database and the tag `v1.1` are still to
come, so the only tagged release is still 1.0, which is not signed off
(Releases). The runs that led here are in `runs/runs.csv`, with their
records in `runs/` (`runs/closure-history.rst` compares the closure runs
since release 1.0).

Setup and hold are met in both modes at every corner. The margins are
thin in two places: setup at ss meets by 0.066 ns, and core_clk skew at ss
is 0.593 ns against 0.6 ns (Open items). The figures below are from run
closure-11 on the final database that run release-1.1 built again.

| target | limit | measured | source |
|---|---|---|---|
| sustained throughput (workload, 3.1:1) | 80 Mvectors/s | 80.0 | sign-off bench, `+test=workload` |
| start-to-pin latency, skew 0 to 8 words, +-200 ppm | identical | 4 cycles in every trial (60 starts) | sign-off bench, `+test=latency` |
| bench runs | all pass | 19 of 19 items | sign-off bench check |
| line and branch coverage | 90% | 98.8% and 98.0% | sign-off coverage check |
| mutants caught, all modules / control, default draw | 26 of 30 / 14 of 20 | 30 / 18 | sign-off mutants check |
| mutants, other draws (`--seed`) | same limits | seed 1: 29 / 20; seed 2: 27 / 19; seed 3: 28 / 18 | `tb/README.rst` (runs so-mut1-ctl, so-mut3-after) |
| size | about 35,000 cells | 40,271 cells without buffers and ties, at `WT_DEPTH` 8 | sign-off size check |
| utilization at the floorplan, at the end | 46%, at most 68% | 46.82%, 51.51% | own utilization check |
| die area (outline at the freeze) | 5.10e6 um2 | 5.05e6 um2 (2835.44 x 1781.60 um) | sign-off goals |
| global routing overflow | none | **3** (zero-capacity edges at the FIFO low macro's top edge; detailed routing routes them clean) | global routing |
| detailed routing | clean | clean in sign-off's routing check; the router leaves 2 markers at one place (a same-net met4 notch at an SRAM output pin), which the ECO round's notch patch closes | detailed routing, sign-off routing check |
| insertion delay at ss, core_clk / lanes | 3.5 ns / 3.0 ns | 3.398 ns / 2.295 ns worst lane | own clock report |
| clock skew per domain, ss and ff | 0.6 ns | core_clk 0.593 ns at ss, 0.184 ns at ff; lanes 0.101 ns worst | own clock report |
| routed setup, func, ss | 0 ns | +0.066 ns (stream FIFO `window_data` to decoder `parsed`) | sign-off slack check |
| routed hold, func / shift | 0 ns | func +0.059 ns at ff; shift +0.059 ns at ff, +0.378 ns at ss | sign-off slack check |
| cache read after the falling edge, ss | 0 ns | +1.365 ns | sign-off endpoint slacks (`sta.tsv`) |
| Gray pointer buses, delay and bit skew, ss and ff | 8 ns, 1.0 ns | 2.943 ns (lane 0's read pointer) and 0.416 ns (lane 2's) worst at ss, 0.911 and 0.124 ns at ff ([report](runs/gray-closure-11.rst)) | own Gray report |
| static IR drop | 3% | 0.36% on VDD, 0.37% on VSS (power 142.2 mW) | sign-off IR check |
| antennas | clean | clean (125 nets after detailed routing, 0 after the ECO rounds) | sign-off antenna check |
| slew, ss / tt | 1 ns | 0 / 0 pins over | sign-off electrical check |
| clock-pin slew at tt, port skew | 150 ps, 0.5 ns | 132 ps; core_clk port skew 0.195 ns at ss | sign-off clocks check |
| DRC, LVS | clean | clean, clean | sign-off DRC and LVS checks |
| scan flush, four-state reset check | pass | pass, 8 chains of 1281 to 1282 flops | own checks on the final netlist |
| equivalence, RTL match, gate simulation, crossings | pass | pass | sign-off checks |

Figures in bold miss their limit. The clock and Gray figures come from the
project's own reports (`scripts/clock_report.tcl`,
`scripts/gray_report.tcl`) on the final database with sign-off's extracted
parasitics. Figures through the SRAMs rest on their typical-only Liberty
and are estimates.

### RTL freeze

The RTL is frozen at commit cc2fb4a. It adds to the first freeze (d96f0df)
the two-cycle APB table readback (review row R12, from run signoff-2's
setup report) and the lane check before arm with the LANES register and
ERROR bit 9 (review rows R8 and R9, from the lanes Murphi model). Finding
R11 was settled in the reference model and the specification's compiler
rule, with no RTL change. After the freeze, an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit.

### Open items

- Global routing overflow stays at 3, on zero-capacity edges at the FIFO
  low macro's top edge. Detailed routing routes them clean.
- Reroutes in the decoder box: nets that an ECO round routes again in and
  beside the decoder box (x 1000 to 1450 um, y 1300 to 1500 um) come out
  two to four times their span (the readback net into
  `core_rdata_q[14]`: 1,955 um for 887 um), which puts 47 pins over the
  slew limit after the first ECO round; the slew splits of rounds 2
  and 3 mend them. The box's congestion is the cause and stays.
- ECO route sessions: each destroys and routes again the 348 reset nets on
  `sdfrtp_1` in R0 (FLW-0968), and the router moves other nets while it
  clears their markers; the diode passes mend the antenna breaks that
  follow, at the cost of rerouting (the first round's session takes
  about twice as long as without the passes).
- Margins: setup meets by 0.066 ns at ss, on the stream FIFO's
  `window_data` to the decoder's `parsed`, and 69 setup endpoints at ss
  are within 0.3 ns (sixteen classes of path in run closure-11's record).
  core_clk skew at ss is 0.593 ns against 0.6 ns.
- Mutants: sign-off's default draw and the draws with seeds 1 to 3 meet
  their bars; tb/README.rst lists each survivor, killed, proved or argued
  unobservable, and the control survivors that are not examined.
- The model follows the engine's descriptor queue cycle by cycle, so the
  random-nest comparison (`make nests`) shows that the two agree, not that
  either is right; the compiler rule is exact only until the first replay.

## Releases

| release | tag | commit | contents | signed off |
|---|---|---|---|---|
| 1.1 | not yet tagged | - | the frozen RTL, the flow of run closure-11, and the database, views and notes of run release-1.1 | the run ended SIGNOFF PASS; the `--release` check is not run yet |
| 1.0 | `v1.0` | 0dc6e79 | the frozen RTL, the flow of run closure-5 and views from that run's database | **no**: `--release` ended SIGNOFF FAIL on routing, antenna, DRC, LVS and slew |

### Release 1.1

Release 1.1 ships the state that run closure-11 signed off, built again in
one clean run. Its commit changes no input of a flow stage, the sign-off
configuration or the bench after closure-11's sign-off commit c7aec65
(`git diff --stat c7aec65 4e5cf27` over `rtl/`, `flow/`, `constraints/`,
`scripts/`, `signoff/`, `tb/`, `tests/`, `design.json` and the Makefiles
prints nothing). Run release-1.1 has built its final database (Status).
Still to come before the tag: the rest of `make signoff` in the same
build folder, `signoff run signoff/pvd.toml --release -j 12 --out
build/signoff/pvd.release` on its database, and `make handoff`, `make
handoff-check` and `make handoff-check-fails` on it.

### Release 1.0

Release 1.0 is commit 0dc6e79 (tag `v1.0`): the RTL of the second
freeze, the flow of run closure-5 and that run's record. Its hand-off views
are built from run closure-5's final database, which is **not signed off**.
`signoff run signoff/pvd.toml --release` on that database at the release
commit ended with this line (signoff 1.6d):

    SIGNOFF FAIL pvd (not signed off): 25 passed; failed: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults

The misses were those of that release's `signoff/pending`: detailed
routing (56 markers, 6 shorts), DRC (22 rule breaks), LVS (4 shorts),
antennas (119 nets), slew (136 pins at ss) and, in the own clock report,
core_clk skew at ss (0.607 ns against 0.6 ns). Release 1.1 closes all of
them (`runs/closure-history.rst`).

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
and CI fails if any part fails or leaves no result. Synthesis (about 4
minutes) and the timing- and routability-driven global placement set its
length. A local run of `.ci/run` (clean clone of commit c9ac980, empty HOME,
`CI=true`, beside a sign-off run) passed in 22 min 58 s: sign-off checks
338 s, random nests 55 s, flow to the first placement 354 s, then early
sign-off 124 s and floorplan checks 13 s beside the global placement's
1024 s. The global placement, which sets the length, varies with the load
beside it.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each database saved under `build/flow`; `finish` first runs the ECO rounds on the routed database (`make eco`: extracted parasitics; in the functional session diodes far from their net's other pins removed, diodes at each cell pin over the antenna ratio, as many as its ratio needs, and long nets still over the slew limit split by a buffer; setup and hold repair per mode with the unchanged cells locked; incremental routing; a patch for same-net notches at macro pins; in the route session up to two diode passes for the pins that its route breaks; up to four rounds while the kept result fails setup or hold or has antenna nets or slew pins, each starting from the last round's result and kept only if better than the kept one; the stock antenna rounds only when `PVD_ECO_ANTENNA_ROUNDS` asks for them), then writes the GDS |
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
On run closure-11's final database (the one that run release-1.1 built
again) all 850 arcs matched within 6 ps at each corner, and each check
failed on its bad input (`make handoff-check-fails`). The three models took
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
not the die area (5.05e6 um2 since run closure-5). `runs/signoff.csv` holds the main figures of run
closure-11; it is generated by `signoff run signoff/pvd.toml --record`
(`make signoff`), not edited. `runs/pictures.py` draws the record pictures
of a final database (cells by unit, and the core_clk tree).
