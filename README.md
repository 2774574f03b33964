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

![final layout with fill, run signoff-2](runs/signoff-2.png)

Run closure-3 at its tenth routing pass, markers in red: [runs/closure-3-markers.png](runs/closure-3-markers.png).

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is in `doc/design_review.rst`.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
last full pass (run signoff-2, RTL of the first freeze) ran `make signoff`
to its end on a layout clean for routing, DRC and LVS; its misses stand in
`signoff/pending` with their figures. Its routed layout is still the best
one, and the hand-off views below are built from it.

The closing run of the second freeze, closure-3 (record
`runs/closure-3.rst`), repairs slew and timing once more after the antenna
step, which had undone the flow's repair after global routing. Its global
routes then had no overflow, no antenna nets and a worst setup of -0.162 ns
at ss (two loop-engine paths), where closure-2's saved database read
-1.004 ns. Its detailed route did not finish within the time of this
record: after pass 15, 254 markers were left, most of them in one box of
decoder logic at the north-west corner of the upper-left cache macro.
Trial P5, with a placement density of 0.50 instead of 0.60, reached
-0.100 ns before detailed routing and left 9% fewer markers after pass 0
and 14% fewer after pass 1; it is the candidate for the next full run.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (workload, 3.1:1) | 80 Mvectors/s | 80.0 | bench `+test=workload`, run bench-3 |
| start-to-pin latency, skew 0 to 8 words, +-200 ppm | identical | 4 cycles in every trial | bench `+test=latency`, run bench-3 ([excerpt](runs/bench-3.rst)) |
| bench runs | all pass | 11 of 11 (19 items) | run bench-3 |
| line and branch coverage | 90% | 98.8% and 98.0% | run bench-3 |
| mutants caught, all modules / control, default draw | 26 of 30 / 14 of 20 | 30 / 18 | run bench-3 |
| mutants, other draws (`--seed`) | same limits | seed 1: 29 / 20; seed 2: 27 / 19; seed 3: 28 / 18 | `tb/README.rst` (runs so-mut1-ctl, so-mut3-after) |
| size | about 35,000 cells | 39,924 logic cells at `WT_DEPTH` 8 | synthesis, run closure-1 |
| utilization at the floorplan, at the end | 46%, at most 68% | 46.1% at the floorplan; 50.0% at the end | run closure-1; run signoff-2 |
| die area (outline at the freeze) | 5.10e6 um2 | 5.05e6 um2 (2835.44 x 1781.60 um) | run closure-1 |
| global routing overflow | none | 0 | runs closure-1 to closure-3 |
| detailed routing | clean | 254 markers after pass 15, route not finished | run closure-3 |
| insertion delay at ss, core_clk / lanes | 3.5 ns / 3.0 ns | 3.26 ns / 2.41 ns (tree database, placement parasitics); 4.27 ns / 2.53 ns routed | run closure-1; run signoff-2 |
| clock skew per domain, ss and ff | 0.6 ns | core_clk 0.42 / 0.18 ns, lanes 0.09 ns worst (tree database); core_clk 1.36 ns at ss routed | run closure-1; run signoff-2 |
| setup at ss, core_clk, with fitted RC, after global routing | 0 ns | -0.162 ns, 2 endpoints in the loop engine, after the repair that follows the antenna step (closure-2: -1.004 ns) | run closure-3 |
| routed setup, func, ss | 0 ns | -1.55 ns, 197 endpoints (table readback, since pipelined) | run signoff-2 |
| routed hold, func / shift | 0 ns | func met; shift -1.03 ns at ss, -0.48 ns at ff (now repaired in the flow: +0.05 ns at ff on the tree database, run hold-1) | run signoff-2 |
| Gray pointer buses, delay and bit skew, ss and ff | 8 ns, 1.0 ns | 1.03 ns and 0.25 ns worst (ss), 0.36 and 0.12 ns (ff) ([report](runs/gray-signoff-2.rst)) | final database, run signoff-2 |
| static IR drop | 3% | 0.36% on VDD and VSS (power 138.3 mW) | run signoff-2 |
| routing, antennas | clean | every routing item passes; 7 antenna nets | run signoff-2 |
| DRC, LVS | clean | clean | run signoff-2 |
| scan flush, four-state reset check | pass | pass, 8 chains of 1263 to 1264 flops | final netlist, run signoff-2 |
| equivalence, RTL match, gate simulation, crossings | pass | pass | run signoff-2 |

Run bench-3 is the sign-off part of a local CI run on commit c8cdf15 (record
`runs/bench-3.rst`). The clock and Gray figures come from the project's own reports
(`scripts/clock_report.tcl`, `scripts/gray_report.tcl`). Figures through
the SRAMs rest on their typical-only Liberty and are estimates.

### RTL freeze

The RTL is frozen at commit cc2fb4a. It adds to the first freeze (d96f0df)
the two-cycle APB table readback (review row R12, from run signoff-2's
setup report) and the lane check before arm with the LANES register and
ERROR bit 9 (review rows R8 and R9, from the lanes Murphi model). Finding
R11 was settled in the reference model and the specification's compiler
rule, with no RTL change. After the freeze, an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit.

### Open items

- Detailed routing of the second freeze has not converged in one run
  (closure-3): a box of about 210 by 155 um of decoder logic at the
  north-west corner of the upper-left cache macro keeps most of the
  markers, and the router spends 15 to 20 minutes a pass there. Trials P5
  (placement density 0.50) and P6 (a soft blockage over the corner) were
  judged after two passes only (record closure-3); neither setting is
  committed yet.
- Setup: two loop-engine paths at -0.162 ns before detailed routing in run
  closure-3, whose capture clocks arrive 0.3 to 0.4 ns before their launch
  clocks. The ECO
  round on the routed database (`make eco`) is the planned repair; on run
  signoff-2's database it met setup and hold in estimate, but its routing
  took 50 minutes and an antenna round starts another (record eco-2), so
  it is not in `make signoff`.
- Clock items of run signoff-2 (core_clk insertion and skew at ss, port
  skew, clock-pin slew at tt) have not been judged on a routed layout of
  the new trunk; the tree database of run closure-1 is within the
  insertion and skew limits.
- Mutants: sign-off's default draw and the draws with seeds 1 to 3 meet
  their bars; tb/README.rst lists each survivor, killed, proved or argued
  unobservable, and the control survivors that are not examined.
- The model follows the engine's descriptor queue cycle by cycle, so the
  random-nest comparison (`make nests`) shows that the two agree, not that
  either is right; the compiler rule is exact only until the first replay.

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
length. A local run of `.ci/run` (clean clone of commit 68e0d01, empty
HOME, `CI=true`, beside a detailed route at eight threads) passed in 23 min
1 s: sign-off checks 380 s, random nests 64 s, flow to the first placement
370 s, then early sign-off 107 s and floorplan checks 11 s beside the
global placement's 1011 s.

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
On run signoff-2's database all 850 arcs matched within 16 ps at each
corner. The views of this release point come from run signoff-2, which is
not signed off (see Status). The chip-level notes are in
`doc/integration.rst`.

## Records

`runs/runs.csv` lists every run, and each run that decided something has a
record in `runs/`. `runs/signoff.csv` holds the main figures of run
signoff-2; it is generated by `signoff run signoff/pvd.toml --record`
(`make signoff`), not edited by hand.
