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

![final layout with fill, run closure-6](runs/closure-6.png)

Run closure-6's routing markers after its last pass, in red: [runs/closure-6-markers.png](runs/closure-6-markers.png).

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is in `doc/design_review.rst`.

## Status

The block is **not signed off**. The latest full run, closure-6 (record
`runs/closure-6.rst`, flow of commit 26daa99, synthesis to sign-off from
the committed files; its stages and sign-off add up to about 3 h 45 min),
reached GDS, and its sign-off run
(`signoff run signoff/pvd.toml --record`, whose figures are in
`runs/signoff.csv`) passed LVS, hold in functional mode, IR drop, power,
equivalence, gate simulation, crossings and the bench. It ended **SIGNOFF
FAIL** on slack (setup -0.151 ns at ss on three readback endpoints from the
descriptor SRAM; shift hold -0.002 ns at ff on one) and clocks (clock-pin
slew at tt on one leaf net of 22 registers), with routing (12 markers, no
short), DRC (7 spacing breaks from those markers), antennas (118 nets) and
slew (61 pins at ss) open under their pending rows. Against run closure-5,
detailed routing took 1 h 33 min instead of 4 h 24 min and the decoder hot
spot at the cache's corner is down to one marker, LVS is clean and the slew
misses fell from 136 to 61; setup, shift hold, the tree's clock-pin slew,
core_clk skew (0.721 ns) and one Gray bus's bit skew got worse. Release 1.0
(below) records run closure-5. Each miss stands in `signoff/pending` with
its figure and cause.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (workload, 3.1:1) | 80 Mvectors/s | 80.0 | bench `+test=workload`, run bench-3 |
| start-to-pin latency, skew 0 to 8 words, +-200 ppm | identical | 4 cycles in every trial (60 starts) | bench `+test=latency` in run closure-5's sign-off ([excerpt](runs/bench-closure-5.rst)); run bench-3 |
| bench runs | all pass | 19 of 19 items | sign-off bench check, run closure-6 |
| line and branch coverage | 90% | 98.8% and 98.0% | run bench-3 |
| mutants caught, all modules / control, default draw | 26 of 30 / 14 of 20 | 30 / 18 | run bench-3; sign-off mutants check passed in run closure-6 |
| mutants, other draws (`--seed`) | same limits | seed 1: 29 / 20; seed 2: 27 / 19; seed 3: 28 / 18 | `tb/README.rst` (runs so-mut1-ctl, so-mut3-after) |
| size | about 35,000 cells | 39,924 logic cells at `WT_DEPTH` 8 | synthesis, run closure-1 |
| utilization at the floorplan, at the end | 46%, at most 68% | 46.1% at the floorplan; 51.5% at the end | run closure-1; run closure-6 |
| die area (outline at the freeze) | 5.10e6 um2 | 5.05e6 um2 (2835.44 x 1781.60 um) | run closure-6 |
| global routing overflow | none | **2** (zero-capacity edges at the FIFO low macro's top edge) | run closure-6 |
| detailed routing | clean | **12 markers after 21 passes (no short)** in 1 h 33 min | run closure-6 |
| insertion delay at ss, core_clk / lanes | 3.5 ns / 3.0 ns | 3.319 ns / 2.291 ns worst lane | own clock report, run closure-6 |
| clock skew per domain, ss and ff | 0.6 ns | core_clk **0.721 ns** at ss, 0.240 ns at ff; lanes 0.103 ns worst | own clock report, run closure-6 |
| routed setup, func, ss | 0 ns | **-0.151 ns** on 3 endpoints (table readback, SRAM `dout0` to `core_rdata_q`) | run closure-6 |
| routed hold, func / shift | 0 ns | func +0.074 ns at ff; shift **-0.002 ns** at ff (1 endpoint), +0.338 ns at ss | run closure-6 |
| cache read after the falling edge, ss | 0 ns | +0.946 ns | run closure-6 |
| Gray pointer buses, delay and bit skew, ss and ff | 8 ns, 1.0 ns | 3.318 and **1.159 ns** worst (ss, lane 2's read pointer), 1.061 and 0.371 ns (ff) ([report](runs/gray-closure-6.rst)) | run closure-6 |
| static IR drop | 3% | 0.36% on VDD, 0.37% on VSS (power 141 mW) | run closure-6 |
| antennas | clean | **118 nets** | run closure-6 |
| slew, ss / tt | 1 ns | **61 / 2 pins over**, worst 1.508 ns | run closure-6 |
| clock-pin slew at tt (sign-off clocks check) | 150 ps | **287 ps on 22 pins** of one leaf net | run closure-6 |
| DRC, LVS | clean | **DRC 7 (m4.2 6, m2.2 1)**; LVS clean | run closure-6 |
| scan flush, four-state reset check | pass | pass, 8 chains of 1281 to 1282 flops | final netlist, run closure-6 |
| equivalence, RTL match, gate simulation, crossings | pass | pass | run closure-6 |

Figures in bold miss their limit. Run bench-3 is the sign-off part of a
local CI run on commit c8cdf15 (record `runs/bench-3.rst`). The clock and
Gray figures come from the project's own reports (`scripts/clock_report.tcl`,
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

- Setup at ss: the descriptor table readback's SRAM half misses by
  0.151 ns on three endpoints in run closure-6 (closure-5: +0.018 ns). The
  antenna repair at global routing hung 5,204 diodes on the nets, and the
  saved global-route database read -1.013 ns before the routing stage's
  repair. Shift hold misses by 0.002 ns at ff on one endpoint. The scripted
  round on the routed database (`make eco`) repaired both in its estimate
  (+0.016 ns and +0.055 ns), but its route stopped three times with
  DRT-1231 (no access point) on reset pins of flops that the repair had not
  touched, a new pin each time, so the round failed; it is not part of
  `make signoff`.
- Clock tree: with ten regions (chosen at the tree stage to bring
  core_clk's insertion from 3.711 ns to 3.444 ns in the estimate), one leaf
  net of the tree builder spans 22 registers from the stream FIFO to lane
  0's buffer and gives 287 ps of clock-pin slew at tt (limit 150 ps), and
  core_clk skew at ss is 0.721 ns (closure-5, eight regions: 0.607 ns).
  Insertion is 3.319 ns, within 3.5 ns.
- Gray bus: lane 2's read pointer reaches `lane_clk2`'s synchronizer with
  1.159 ns of bit skew at ss (limit 1.0 ns).
- Routing and DRC: 12 markers and 7 DRC breaks. Eleven markers (six DRC
  breaks) are met4 spacing where SRAM output stubs leave the lower cache
  macros' bottom-edge pins at y 481 um; no attempt has been made on them.
  One is left in the decoder box at the upper-left cache macro's corner,
  which took four attempts (density 0.50, a soft blockage, lower
  global-route capacity, and no `a222oi_1` cells, which took it from 50
  markers to one and the route from 4 h 24 min to 1 h 33 min).
- Antennas: 118 nets, since the flow has no round after detailed routing
  (the round routes again for up to 20 passes while markers are left).
- Slew: 61 pins at ss, worst 1.508 ns on a placement-repair buffer's net
  in the stream FIFO; the rest are diodes on long nets. The slew repair
  cannot follow the last antenna repair in its session (EST-0104), so it
  runs ahead of it with a 30% margin. The test clock branch is within the
  limit now.
- Setup margin: eleven classes of path are within 0.3 ns at ss in run
  closure-6 (record `runs/closure-6.rst`), the FIFO SRAM reads at
  +0.015 ns and +0.074 ns the closest after the readback.
- Mutants: sign-off's default draw and the draws with seeds 1 to 3 meet
  their bars; tb/README.rst lists each survivor, killed, proved or argued
  unobservable, and the control survivors that are not examined.
- The model follows the engine's descriptor queue cycle by cycle, so the
  random-nest comparison (`make nests`) shows that the two agree, not that
  either is right; the compiler rule is exact only until the first replay.

## Release 1.0

Release 1.0 is commit 0dc6e79 (tag `v1.0`): the RTL of the second
freeze, the flow of run closure-5 and that run's record. Its hand-off views
(below) are built from run closure-5's final database, which is **not
signed off**. `signoff run signoff/pvd.toml --release` ran on that
database at the release commit and ended **SIGNOFF FAIL**
(signoff 1.6d, 25 checks passed; failed: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults; the record check found the figures of `runs/signoff.csv` again, and slack and clocks passed). The checks that it failed are the misses in Status and
`signoff/pending`: detailed routing (56 markers, 6 shorts), DRC (22 rule breaks), LVS (4 shorts), antennas (119 nets) and slew (136 pins at ss). The last line of that run was:

    SIGNOFF FAIL pvd (not signed off): 25 passed; failed: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults

The own clock report's core_clk skew miss at ss (0.607 ns against 0.6 ns)
is not one of sign-off's checks and stands in `signoff/pending` as well.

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
length. A local run of `.ci/run` (clean clone of commit 0f66f83, empty HOME,
`CI=true`, beside the tail of a detailed route) passed in 27 min 51 s:
sign-off checks 466 s, random nests 70 s, flow to the first placement
433 s, then early sign-off 140 s and floorplan checks 16 s beside the
global placement's 1238 s. The earlier run on commit 68e0d01 took 23 min
1 s; the global placement, which sets the length, varies with the load
beside it.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each database saved under `build/flow`; `finish` writes the GDS |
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
On run closure-6's database all 850 arcs matched within 6 ps at each
corner, and each check failed on its bad input (`make handoff-check-fails`).
The views come from run closure-6, which is not signed off (see Status);
release 1.0 shipped run closure-5's. On this machine the three models took
57 to 62 s each, the abstract and netlists 22 s and the checks 67 to 77 s
a corner. The
chip-level notes are in `doc/integration.rst`.

## Records

`runs/runs.csv` lists every run, and each run that decided something has a
record in `runs/`. `runs/signoff.csv` holds the main figures of run
closure-6; it is generated by `signoff run signoff/pvd.toml --record`
(`make signoff`), not edited.
