# sao_engine

`sao_engine` decides the HEVC sample adaptive offset (SAO) parameters of one 8K
stream in a broadcast encoder, one 64x64 CTU (4:2:0, 10-bit) at a time. It
takes deblocked and original samples from the deblocking filter, classifies
every sample into four edge classes and 32 bands in eight lanes, accumulates
48 bins per component, searches the offsets by rate-distortion cost, prices a
merge with the left and up CTUs, and sends one decision per CTU to the
entropy coder and one to the SAO filter. It is one flat block in ASAP7 with
16 SRAM macros, closed at 941 ps (1.0625 GHz) at the SS corner.

![Placed layout](doc/layout.png)

The specification is `doc/spec.rst`, the port and register datasheet is
`doc/interface.rst`, and the review table of the plan is
`doc/design_review.rst`. The block is **not signed off**: the open items are
listed in `signoff/pending` and in the table below.

## Targets and results

Every figure names the run that gave it. Runs are listed in `runs/runs.rst`.
SRAM-based figures rest on the kit's abstract, typical-only fakeram views and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained CTU period | at most 800 cycles (6,144/LANES + 32), 1,085 for 8K120 | 774 cycles | testbench run `workload` (`make sim`, signoff bench) |
| Decision latency | at most 768 cycles after the last sample | at most 256 cycles | testbench, every run |
| Window read latency | at most 6 cycles | 6 cycles | `make window` |
| Lanes | 6 to 10, planned 8 | 8 | `sao_pkg` |
| Standard cells | about 50,000 (ceiling 100,000) | 89,612 | flow run 1, synthesis |
| Utilization at the floorplan | 48% | 47.99% | flow run 1, `scripts/check_floorplan.tcl` |
| Die | 2:1 | 379.62 x 189.81 um | flow run 1, floorplan |
| Setup at SS, placed | WNS no worse than -47 ps | -201 ps (run 1) | flow run 1, `3_place` |
| SLVT share | at most 25% of cells | 1.7% (synthesis) | flow run 1, `scripts/check_floorplan.tcl` |
| Reserved M7 tracks | no block shape on them | 0 shapes at the floorplan | flow run 1, `scripts/check_floorplan.tcl` |
| Setup and hold, routed, every corner and mode | slack >= 0 | not yet run | |
| Static IR drop | at most 3% per rail | not yet run | |
| Bus-plan slack per segment | >= 0 at SS, routed | not yet run | |

## Use

The tools are those installed on the build machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`,
which the project needs and does not contain. `build/` holds every
generated result and is never committed.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make model-test`, `make cases` | reference model tests; regenerate `tests/cases/` |
| `make sim`, `make window` | top-level testbench runs and the window-path testbench on the RTL |
| `make function` | `signoff run --only lock,design,bench` |
| `make synth floorplan place cts route final` | the flow, one stage after another |
| `make signoff` | rebuilds everything to GDS and runs the whole sign-off |

The block is flat, so its sign-off timing is its flat timing.
