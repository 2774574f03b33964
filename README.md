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

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is in `doc/design_review.rst`.

## Status


The block is **not signed off**. The RTL is frozen (see below) and passes its testbench, coverage
and mutation checks in CI. The flow runs from a clean checkout to GDS with
eight stitched scan chains (`make signoff`). The first full pass (run
signoff-1) reached GDS over an overflowing global route, and its timing,
clock, slew, antenna, DRC and LVS checks fail; the misses stand in
`signoff/pending` with their figures, and its record gives each cause.

The second pass (run signoff-2), on the floorplan with the cache rows facing
outwards, ran `make signoff` to its end: global routing overflow 41 (945 in
signoff-1), and a layout clean for sign-off's routing, DRC and LVS
checks. Its verdict was FAIL only on pending rows left from run signoff-1,
since removed, so the layout stands OPEN. Its misses are timing (setup -1.55 ns on the
APB table readback, shift hold -1.03 ns), core_clk port skew, slew on the
unbuffered scan_en and 7 antenna nets; they stand in `signoff/pending`.
Routing took about 4 h 15 min of the run (three detailed routes, two after
antenna repair); the flow now allows one antenna round after detailed
routing. Since the run, the flow builds the clock tree of run cts-1
(core_clk skew at ss 0.80 ns against 1.43 ns, shift hold +0.17 ns against
-0.96 ns on the tree database, placement parasitics; insertion delay
still 4.1 ns) and buffers scan_en; neither has been routed yet.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (workload, 3.1:1) | 80 Mvectors/s | 80.0 | bench `+test=workload`, run ci-1 |
| start-to-pin latency, skew 0 to 8 words, +-200 ppm | identical | 4 cycles in every trial | bench `+test=latency`, run ci-1 |
| bench runs | all pass | 11 of 11 (19 items) | run ci-1 |
| line and branch coverage | 90% | 98.4% and 97.4% | run ci-1 |
| mutants caught, all modules | 26 of 30 | 30 of 30 | run ci-1 |
| mutants caught, control logic | 14 of 20 | 18 of 20 | run ci-1 |
| size | about 35,000 cells | 38,974 logic cells at `WT_DEPTH` 8 | first synthesis, run place-4 |
| utilization at the floorplan, at the end | 46%, at most 68% | 46.7%, 50.0% (core 2815 x 1760 um) | run signoff-2 |
| setup at ss_100C_1v60, core_clk, at placement | -0.625 ns | -0.037 ns, 2 endpoints | run place-4 |
| setup at ss, lane clocks and pclk, at placement | within 5% | +3.34 ns and +5.69 ns | run place-4 |
| hold at ff_n40C_1v95, ideal clocks | met | +0.115 ns | run place-4 |
| Gray pointer buses, delay and bit skew, ss and ff | 8 ns, 1.0 ns | 1.03 ns and 0.25 ns worst (ss) | final database, run signoff-2 |
| insertion delay, core_clk at ss | 3.5 ns | 4.27 ns (open); 4.10 ns on the adopted tree's database, placement parasitics | final database, run signoff-2; run cts-1 |
| insertion delay, lane clocks at ss | 3.0 ns | 2.53 ns worst (lane 2) | final database, run signoff-2 |
| clock skew per domain, ss and ff | 0.6 ns | core_clk 1.36 ns at ss (open), 0.47 ns at ff; lanes 0.11 ns worst. Adopted tree's database, placement parasitics: core_clk 0.80 / 0.33 ns | final database, run signoff-2; run cts-1 |
| routed setup, func, ss | 0 ns | -1.55 ns, 197 endpoints (open; APB table readback) | run signoff-2 |
| routed hold, func / shift | 0 ns | func met at every corner; shift -1.03 ns at ss, -0.48 ns at ff (open). On the tree database, placement parasitics: shift +0.17 ns at ss and -0.17 ns at ff with the adopted tree | run signoff-2; run cts-1 |
| static IR drop | 3% | 0.36% on VDD and VSS (power 138.3 mW) | run signoff-2 |
| global routing overflow | none | 41 | run signoff-2 |
| routing, antennas | clean | every routing item passes; 7 antenna nets (open) | run signoff-2 |
| DRC, LVS | clean | clean | run signoff-2 |
| scan flush, four-state reset check | pass | pass, 8 chains of 1263 to 1264 flops | final netlist, run signoff-2 |
| equivalence, RTL match, gate simulation, crossings | pass | pass | run signoff-2 |

Run ci-1 is the CI run (`make ci` in a clean clone, empty HOME) on the
commit that adds the sign-off power feed points. It passed in 33 minutes
with a flow run beside it on the same machine, over the 20 minutes aimed
at, mostly in the global placement (19 minutes). The clock and Gray figures come from the
project's own reports on the final database with the sign-off run's
extracted parasitics. In run signoff-1 the sign-off command ran as
separate check groups on the same layout, and its DRC and LVS checks ran
afterwards on its GDS. Its power figure is 141.7 mW.
Figures through the SRAMs rest on their typical-only Liberty and are
estimates. The block is one flat level, so timing across a hierarchy does
not arise.

### RTL freeze

The RTL is frozen at commit d96f0df (the loop engine's read-room change).
After it, an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit.

### Open items

- No sign-off run has ended on a routed layout without overflow. Run
  signoff-2 was stopped in its second detailed route; the next pass runs
  the flow of the current commit from a clean checkout.
- Detailed routing takes most of a pass (2 h 44 min for the first route of
  run signoff-2 at 8 threads, then 1 h 02 min again after antenna
  repair), most of it in passes 0 to 2 and in single-threaded late passes.
  Taking more of met1 and met2 from global routing cost setup (run cts-1).
- Antenna repair after global routing needed 6,777 diodes and still left
  137 nets for detailed routing (run signoff-2).
- Global routing leaves an overflow of 41 at the top (pin) edges of the
  MX-oriented cache macros; their offset to the routing grid needs a rule.
- core_clk insertion delay at ss is 4.1 ns against 3.5 ns on every tree
  built so far: eight clkbuf_16 stages, one leaf buffer 1.1 mm from its
  driver and 865 um from the pin to the tree's centre (run cts-1). Skew at
  ss is 0.80 ns against 0.6 ns.
- Shift-mode hold is not repaired by the flow, which repairs with the
  functional constraints. With the test inputs on their own branch it is
  -0.17 ns at ff on the tree database (run cts-1); routed figures are not
  known yet.
- DR10's placement region for the capture registers was never built (see
  the review table).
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
record in `runs/`. `runs/signoff.csv` holds the main figures of run
signoff-2; it is generated by `signoff run signoff/pvd.toml --record`
(`make signoff`), not edited by hand.
