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

The block is **not signed off**. The RTL is complete and passes its
testbench. The flow runs through detailed placement, where the core clock
still misses its period (run place-3). Scan stitching, clock trees,
routing, GDS and the hand-off views are not built yet.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (workload, 3.1:1) | 80 Mvectors/s | 80.0 | bench `+test=workload`, run so-final |
| start-to-pin latency, skew 0 to 8 words, +-200 ppm | identical | 4 cycles in every trial | bench `+test=latency`, run so-final |
| bench runs | all pass | 11 of 11 | run so-final |
| line and branch coverage | 90% | 98.5% and 97.6% | run so-final |
| mutants caught, all modules | 26 of 30 | 28 of 30 | run so-final |
| mutants caught, control logic | 14 of 20 | 17 of 20 | run so-final |
| size | about 35,000 cells | 42,146 logic cells at `WT_DEPTH` 8 | first synthesis, run place-1 |
| utilization at the floorplan | 46% | 45.6% (core 2813 x 1757 um) | run place-1 |
| setup at ss_100C_1v60, core_clk | -0.625 ns at placement | -4.817 ns, 799 endpoints (open) | run place-3 |
| setup at ss, lane clocks and pclk | within 5% | +3.34 ns and +5.82 ns | run place-3 |
| lane to core crossings | 8 ns | met, +3.12 ns | run place-3 |
| hold at ff_n40C_1v95, ideal clocks | met | +0.136 ns | run place-3 |
| clock skew, insertion delay, Gray bus skew, IR drop | see the specification | not measured (no clock tree yet) | |

Run so-final is `signoff run signoff/pvd.toml --only
lock,design,bench,coverage,mutants` on the RTL of run place-3, the commit
that adds the registered descriptor fetch. Figures through the SRAMs rest on
their typical-only Liberty and are estimates.

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Python 3, and the sky130A kit in
`$PDK_ROOT`. `make model` also needs the Debian package `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/pvd.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement, `signoff run --early` on the placed database and
the floorplan check (with its seen-to-fail variant).

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each database saved under `build/flow` |
| `make place-report` | setup per clock at ss and hold at ff, and the layout picture |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan flops, routing layers |
| `make model` | the Murphi models of lane alignment and of the loop engine (outside CI) |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases` |
| `tests/unit/*/run.sh` | unit benches of the front end, decoder and FIFO, loop engine, registers and expander |

`build/` should be a link to a folder under `/var/cache`. Nothing under it
is committed.

## Records

`runs/runs.csv` lists every run, and each run that decided something has a
record in `runs/`.
