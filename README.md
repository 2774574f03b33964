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

![placed layout, run place-3](runs/place-3.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is in `doc/design_review.rst`.

## Status


Work in progress after run signoff-1: the cache rows now face their port-0
pins outwards, the SRAM clock pins hang on the register tree, the tree is
built without insertion-delay balancing, test_mode gets a buffer tree and
routing runs with its full settings. A trial of that flow (placement
density 0.60) ended global routing with an overflow of 41, against 945 in
run signoff-1, and its detailed routing fell from 2,365 to 215 markers in
its first eight passes; core clock skew at ss on its tree database was
1.43 ns and insertion 4.40 ns (placement parasitics). No sign-off run has
been made on it yet; the figures below are those of the runs they name.
The block is **not signed off**. The RTL is frozen (see below) and passes
its testbench, coverage and mutation checks in CI. The flow runs from a
clean checkout to GDS with eight stitched scan chains (`make signoff`), and
placed timing at ss is within 5% of every period (run place-4). Global
routing still overflows around the cache macros, so the first full pass
(run signoff-1) reaches GDS with 37,856 routing markers, and its timing,
clock, slew and antenna checks fail. The misses stand in `signoff/pending`
with their figures, and run signoff-1's record gives each one's cause.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (workload, 3.1:1) | 80 Mvectors/s | 80.0 | bench `+test=workload`, run ci-1 |
| start-to-pin latency, skew 0 to 8 words, +-200 ppm | identical | 4 cycles in every trial | bench `+test=latency`, run ci-1 |
| bench runs | all pass | 11 of 11 (19 items) | run ci-1 |
| line and branch coverage | 90% | 98.4% and 97.4% | run ci-1 |
| mutants caught, all modules | 26 of 30 | 30 of 30 | run ci-1 |
| mutants caught, control logic | 14 of 20 | 18 of 20 | run ci-1 |
| size | about 35,000 cells | 38,974 logic cells at `WT_DEPTH` 8 | first synthesis, run place-4 |
| utilization at the floorplan | 46% | 45.6% (core 2815 x 1760 um) | run place-4 |
| setup at ss_100C_1v60, core_clk, at placement | -0.625 ns | -0.037 ns, 2 endpoints | run place-4 |
| setup at ss, lane clocks and pclk, at placement | within 5% | +3.34 ns and +5.69 ns | run place-4 |
| hold at ff_n40C_1v95, ideal clocks | met | +0.115 ns | run place-4 |
| Gray pointer buses, delay and bit skew, ss and ff | 8 ns, 1.0 ns | 1.18 ns and 0.41 ns worst (ss) | final database, run signoff-1 |
| insertion delay, core_clk at ss | 3.5 ns | 4.79 ns (open) | final database, run signoff-1 |
| insertion delay, lane clocks at ss | 3.0 ns | 2.77 ns worst (lane 2) | final database, run signoff-1 |
| clock skew per domain, ss and ff | 0.6 ns | core_clk 2.06 ns at ss, 0.74 ns at ff (open); lanes 0.26 ns worst | final database, run signoff-1 |
| routed setup, func, ss | 0 ns | -1.32 ns, 885 endpoints (open) | run signoff-1 |
| routed hold, func ff / shift ss | 0 ns | -0.16 ns / -5.35 ns (open) | run signoff-1 |
| static IR drop | 3% | 0.41% | run signoff-1 |
| routing markers, antennas | none | 37,856 markers, 823 nets (open) | run signoff-1 |
| scan flush, four-state reset check | pass | pass, 8 chains of 1263 to 1264 flops | final netlist, run signoff-1 |
| equivalence, RTL match, gate simulation, crossings | pass | pass | run signoff-1 |

Run ci-1 is the CI run (`make ci` in a clean clone, empty HOME) on the
commit that adds the sign-off power feed points. It passed in 33 minutes
with a flow run beside it on the same machine, over the 20 minutes aimed
at, mostly in the global placement (19 minutes). The clock and Gray figures come from the
project's own reports on the final database with the sign-off run's
extracted parasitics. In run signoff-1 the sign-off command ran as
separate check groups on the same layout, and its DRC and LVS checks had
not finished when the run ended. Its power figure is 141.7 mW.
Figures through the SRAMs rest on their typical-only Liberty and are
estimates. The block is one flat level, so timing across a hierarchy does
not arise.

### RTL freeze

The RTL is frozen at commit d96f0df (the loop engine's read-room change).
After it, an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit.

### Open items

- Global routing overflows over and beside the cache macros (run route-1,
  and run signoff-1 with the wider slice strip). The decoder's nets along
  the west edge of the cache block and the slices' nets at its east end make
  most of it. The cache block needs wider channels or a new position.
- The core clock tree builder puts the SRAM clock pins and the pin slices'
  clock gates on a tree of their own, which arrives up to 2 ns after the
  gated slice registers at ss. Root buffers beside the pin took 0.65 ns off
  the insertion delay (run route-1), not enough for 3.5 ns.
- Shift-mode hold is not repaired by the flow, which repairs with the
  functional constraints; run signoff-1 misses it by up to 5.35 ns on the
  Gray pointers between lane and core trees.
- ``test_mode`` reaches every clock mux and reset bypass select without a
  buffer tree, which gives the slew misses of run signoff-1.
- Lanes Murphi findings R8 and R9 and the engine's fetch limit R11 stand as
  software rules or open items in the review table.

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog (`make own-checks`),
Python 3, and the sky130A kit in `$PDK_ROOT`. `make model` also needs the Debian package `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/pvd.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement, `signoff run --early` on the placed database and
the floorplan check (with its seen-to-fail variant).

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each database saved under `build/flow`; `finish` writes the GDS |
| `make signoff` | the flow to GDS, `signoff run signoff/pvd.toml` in both modes, then `make own-checks` |
| `make own-checks` | scan flush through all eight chains of the final netlist, four-state reset simulation, clock skew and insertion per domain, Gray pointer buses (ss and ff), utilization at the start and end |
| `make own-checks-fail` | each own check on a bad input, which must fail |
| `make place-report` | setup per clock at ss and hold at ff, and the layout picture |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan flops and chains, routing layers |
| `make model` | the Murphi models of lane alignment and of the loop engine (outside CI) |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases` |
| `tests/unit/*/run.sh` | unit benches of the front end, decoder and FIFO, loop engine, registers and expander |

`build/` should be a link to a folder under `/var/cache`. Nothing under it
is committed.

## Records

`runs/runs.csv` lists every run, and each run that decided something has a
record in `runs/`.
