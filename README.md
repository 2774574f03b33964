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

![final layout with fill, run closure-5](runs/closure-5.png)

Run closure-5's routing markers after its last pass, in red: [runs/closure-5-markers.png](runs/closure-5-markers.png).

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is in `doc/design_review.rst`.

## Status

The block is **not signed off**; release 1.0 (below) records it as it
is. The closing run of the second RTL freeze,
closure-5 (record `runs/closure-5.rst`, flow of commit 0f66f83), reached
GDS, and its sign-off run (`signoff run signoff/pvd.toml --record`, whose
figures are in `runs/signoff.csv`) met setup and hold in both modes at
every corner, the clock bars, IR drop, equivalence, gate simulation,
crossings and the bench. It ended **SIGNOFF FAIL** on routing, DRC and LVS (and on two
pending rows of run signoff-2 under which nothing failed any more, removed
since): detailed
routing left 56 markers after its 20 passes, 50 of them in one box of
decoder logic at the north-west corner of the upper-left cache macro, and
six of them shorts. The layout check finds 22 rule breaks from them (met1, met2 and mcon spacing in the box, met4 spacing on three SRAM output wires at the lower cache macros), and LVS finds four of the shorts. Antennas (119 nets, no round after detailed
routing) and slew (136 pins at ss, worst 1.849 ns on the test-clock branch
to the lane clock muxes) are open as well. Each miss stands in
`signoff/pending` with its figure and cause.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (workload, 3.1:1) | 80 Mvectors/s | 80.0 | bench `+test=workload`, run bench-3 |
| start-to-pin latency, skew 0 to 8 words, +-200 ppm | identical | 4 cycles in every trial (60 starts) | bench `+test=latency` in run closure-5's sign-off ([excerpt](runs/bench-closure-5.rst)); run bench-3 |
| bench runs | all pass | 19 of 19 items | sign-off bench check, run closure-5 |
| line and branch coverage | 90% | 98.8% and 98.0% | run bench-3 |
| mutants caught, all modules / control, default draw | 26 of 30 / 14 of 20 | 30 / 18 | run bench-3; sign-off mutants check passed in run closure-5 |
| mutants, other draws (`--seed`) | same limits | seed 1: 29 / 20; seed 2: 27 / 19; seed 3: 28 / 18 | `tb/README.rst` (runs so-mut1-ctl, so-mut3-after) |
| size | about 35,000 cells | 39,924 logic cells at `WT_DEPTH` 8 | synthesis, run closure-1 |
| utilization at the floorplan, at the end | 46%, at most 68% | 46.1% at the floorplan; 51.1% at the end | run closure-1; run closure-5 |
| die area (outline at the freeze) | 5.10e6 um2 | 5.05e6 um2 (2835.44 x 1781.60 um) | run closure-5 |
| global routing overflow | none | 0 | run closure-5 |
| detailed routing | clean | **56 markers after 20 passes (6 shorts)** | run closure-5 |
| insertion delay at ss, core_clk / lanes | 3.5 ns / 3.0 ns | 3.346 ns / 2.386 ns worst lane | own clock report, run closure-5 |
| clock skew per domain, ss and ff | 0.6 ns | core_clk **0.607 ns** at ss, 0.194 ns at ff; lanes 0.106 ns worst | own clock report, run closure-5 |
| routed setup, func, ss | 0 ns | +0.018 ns (table readback, SRAM `dout0` to `core_rdata_q`) | run closure-5 |
| routed hold, func / shift | 0 ns | func +0.057 ns at ff; shift +0.057 ns at ff, +0.367 ns at ss | run closure-5 |
| cache read after the falling edge, ss | 0 ns | +1.924 ns | run closure-5 |
| Gray pointer buses, delay and bit skew, ss and ff | 8 ns, 1.0 ns | 2.330 and 0.389 ns worst (ss), 0.773 and 0.128 ns (ff) ([report](runs/gray-closure-5.rst)) | run closure-5 |
| static IR drop | 3% | 0.36% on VDD, 0.37% on VSS (power 140 mW) | run closure-5 |
| antennas | clean | **119 nets** | run closure-5 |
| slew, ss / tt | 1 ns | **136 / 57 pins over**, worst 1.849 ns | run closure-5 |
| DRC, LVS | clean | **DRC 22 (m1.2 16, m4.2 3, m2.2 2, ct.2 1); LVS 4 shorts** | run closure-5 |
| scan flush, four-state reset check | pass | pass, 8 chains of 1281 to 1282 flops | final netlist, run closure-5 |
| equivalence, RTL match, gate simulation, crossings | pass | pass | run closure-5 |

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

- Detailed routing does not converge in the decoder logic at the
  north-west corner of the upper-left cache macro: 56 markers after 20
  passes in run closure-5, with 10 to 36 minutes a pass in the tail. Three
  attempts did not clear it: a placement density of 0.50 (closure-5, which
  did halve the markers against closure-3), a soft blockage over the corner
  (trial P6) and lower global-route capacity over the box (trial T3, which
  overflowed by 65 inside the box). The box's own cells make the demand; a
  cure has to spread or move the decoder logic there in placement.
- Antennas: with no round after detailed routing, 119 nets break the rule
  in run closure-5. The scripted round on the routed database (`make eco`)
  repairs antennas and timing, but it has not been run on this database
  and is not part of `make signoff`.
- Slew: the test-clock branch from `core_clk` to the clock muxes' test
  inputs (`pvd_test_clk`, one clkbuf_16) carries 60 antenna diodes and
  reaches the clock muxes at 1.849 ns at ss; two buf_12 nets into
  `u_regs/core_rdata_q` bits with 32 and 23 diodes, and cache macro 0's
  address pins, are over as well.
- Clock skew of core_clk at ss: 0.607 ns against 0.6 ns in run closure-5
  (own clock report); every other clock figure meets its limit.
- Setup margin: sign-off passes, but five classes of path stay within
  0.3 ns at ss: the table readback from the descriptor SRAM (+0.018 ns),
  the loop engine's end compare (+0.040 ns), the stream FIFO window into
  the decoder (+0.077 ns), the FIFO SRAM read (+0.086 ns) and the decoder's
  parse (+0.138 ns).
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
On run closure-5's database all 850 arcs matched within 6 ps at each
corner, and each check failed on its bad input (`make handoff-check-fails`).
The views come from run closure-5, which is not signed off (see Status).
On this machine the three models took 66 to 79 s each, the
abstract and netlists 25 s and the checks 74 to 84 s a corner. The
chip-level notes are in `doc/integration.rst`.

## Records

`runs/runs.csv` lists every run, and each run that decided something has a
record in `runs/`. `runs/signoff.csv` holds the main figures of run
closure-5; it is generated by `signoff run signoff/pvd.toml --record`
(`make signoff`), not edited.
