# sao_engine

`sao_engine` decides the HEVC sample adaptive offset (SAO) parameters of one 8K
stream in a broadcast encoder, one 64x64 CTU (4:2:0, 10-bit) at a time. It
takes deblocked and original samples from the deblocking filter, classifies
every sample into four edge classes and 32 bands in eight lanes, accumulates
48 bins per component, searches the offsets by rate-distortion cost, prices a
merge with the left and up CTUs, and sends one decision per CTU to the
entropy coder and one to the SAO filter. It is one flat block in ASAP7 with
16 SRAM macros, closed at 941 ps (1.0625 GHz) at the SS corner.

![Final placement of run 8 by unit, with the SRAM macros and the pins](doc/layout_units.png)

The picture is the final placement of run 8, drawn by
`scripts/layout_units.py` (`make layout-picture`). Cells that synthesis
left without a unit name are given the unit of the nets they touch, which
put about 3% of a test set in the wrong colour (run 6). The specification
is `doc/spec.rst`, the port and register datasheet is `doc/interface.rst`,
the review table is `doc/design_review.rst`, and the integration notes for
the chip team are `doc/integration.rst`.

The block is **not signed off**. Run 8 is `make signoff` on a clean clone
with an empty build folder, from synthesis to the hand-off views, at
commit `96ae55c` (the stages up to detailed routing were built at
`e46e11d`, whose inputs to them are the same). Its sign-off passed 28
checks and failed one, clocks, on the slew of a single clock pin: 76.1 ps
at TT against 60 ps, on a register that the tree builder hung alone on a
net of leaf buffers (the fix of commit `57f1d41` has not been run). Setup and
hold are met at every corner and mode, and the port skew passes. The
miss is listed in `signoff/pending`. The hand-off's own Liberty check
failed at SS on one input (`sf_ready`, 38.8 ps optimistic with derates
against 35 ps), so `make signoff` ended with an error. No release has
been made.

## Targets and results

Every figure names the run that gave it. Runs are listed in `runs/runs.rst`.
SRAM-based figures rest on the kit's abstract, typical-only fakeram views and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained CTU period | at most 800 cycles (6,144/LANES + 32), 1,085 for 8K120 | 774 cycles | testbench run `workload` (`make sim`; sign-off bench check, run 8) |
| Decision latency | at most 768 cycles after the last sample | at most 258 cycles; header-only CTUs in a row 539 cycles inside the deadline | testbench, checked in every run (run 8 sign-off) |
| Window read latency | at most 6 cycles | 6 cycles | `make window` |
| Lanes | 6 to 10, planned 8 | 8 | `sao_pkg` |
| Testbench | every run passes | 12 of 12 in the sign-off, 13 of 13 in `make sim` | run 8 sign-off, bench; `make sim` on the same RTL with run 7 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | run 8 sign-off, mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | run 8 sign-off, coverage |
| Standard cells | about 50,000 (ceiling 100,000) | 91,161 after synthesis (86,505 logic), 100,934 placed | run 8 sign-off, size and placement |
| Die | 2:1, at most 73,291 um2 | 382.86 x 191.43 um (73,291 um2), utilization 49.9% | run 8 sign-off, placement |
| Setup at SS, routed | slack >= 0 | +4.8 ps (func), +310 ps (shift) | run 8 sign-off |
| Hold, routed, every corner and mode | slack >= 0 | +7.2 ps at FF, +14.5 ps at TT, +24.3 ps at SS | run 8 sign-off |
| Port skew | at most 47.05 ps from the mean arrival | 46.0 ps at SS (late), 0 of 391 port registers over | run 8 sign-off, clocks |
| Clock slew | at most 60 ps at TT | 76.1 ps on 1 of 17,495 clock pins, the rest within (open) | run 8 sign-off, clocks |
| Electrical limits | within limits | 0 slew and 0 load misses (worst 277 ps against 320) | run 8 sign-off, electrical |
| Hold buffers | as few as possible | 2,832 after the tree, 3,545 at detailed routing, 177 more in the ECO (run 6: 4,333 and 6,288) | run 8, `make hold-classes` on `4_cts` and `5_1_grt`, ECO report |
| Routing | no marker | 0 markers, 687 mm of wire | run 8 sign-off, routing |
| DRC | no marker beyond the stock ones | 0 | run 8 sign-off, drc |
| LVS, equivalence, RTL match, gate simulation | pass | pass | run 8 sign-off |
| Static IR drop | at most 3% per rail | 2.77% VDD (19.4 mV), 2.22% VSS | run 8 sign-off, ir |
| Power | reported | 173.3 mW, SRAMs 136.2 mW (estimate) | run 8 sign-off, power, workload at TT |
| Reserved M7 tracks, final | no block shape on them | 0 hits on 1,995 reserved tracks in the GDS; floorplan check on the database passes | run 8, `scripts/check_m7_gds.py`, `scripts/check_floorplan.tcl` |
| SLVT share, final | at most 25% of cells | 1.66% (1,671 cells) | run 8, `scripts/check_vt.py` on `6_final` |
| Scan shift on the final netlist | every chain shifts a pattern with no mismatch | pass: 8 chains (96 and 2,485 to 2,486 stages), 0 mismatches | run 8, `scripts/scan_shift.sh` on `6_final` |
| Bus-plan table, routed | every segment >= 0 at SS | pass: 17 buses, 53 segments, least 13 ps (output link ready, sf_ready to u_output) | run 8, `scripts/bus_table.py` with the sign-off SS parasitics |
| Hand-off views | LEF abstract and Liberty models checked | LEF: 548 pins as placed, supplies on M8 and M9 only, 1,995 reserved M7 tracks free; Liberty at FF and TT within the stated limits, at SS `sf_ready` 38.8 ps optimistic with derates against 35 ps (fails) | run 8, `make handoff` (FF and TT checked by hand after the SS failure) |

The cell count is well above the plan's estimate of 50,000; the
specification (section 6) gives the count by unit and why the lane count
stays at 8. The die of 382.86 x 191.43 um was sized at RTL freeze and is
fixed in `flow/config.mk` (specification, section 7.1).

## Known weaknesses

These were found by probes, runs or reasoning and are not yet fixed.

- One clock pin misses the clock slew limit at TT (76.1 ps against 60 ps,
  run 8): a register that the tree builder hung alone on a net of leaf
  buffers spread over 46 x 51 um, which the global-route hook's leaf
  split passed by. The split now takes such a net, which was checked on
  the run 8 global-route database but not yet run through routing.
- The port skew passes with 1.1 ps to spare (46.0 ps at SS, run 8). The
  sample-port chains are aimed from placement estimates. In run 7 they
  came out up to 40 ps earlier than aimed, and in run 8 the latest came
  out 46.0 ps after the mean where the estimates had put every chain
  within 27.4 ps of it.
- The ECO stage reroutes every signal wire on the kept guides, which is
  a full detailed route (45 minutes and 42.6 GB in run 8). With the
  untouched wires kept it stopped on DRT-1231 at an untouched pin, and
  with their guides cleared it met 1.7 million markers (run 7), so
  rerouting only the touched nets is still open.
- The flow's global-route estimate read setup and hold about 15 ps better
  than the extraction on the worst paths of run 8 (+10.0 ps against -4.6
  and -4.5 ps); the ECO closes the gap after routing.
- The largest class of hold buffers lies between separately gated clock
  branches, inside `u_window` and from `u_stats` to `u_search`. The tree
  builder balances each gated branch on its own: at FF the `u_window`
  branches spread from 231.8 to 267.7 ps against 245.1 ps for its ungated
  registers (placement estimates, run 8 trial). The branches are not
  balanced yet.
- Detailed routing needs about 41 GB of the machine's 47 GB, since the
  router builds its workers over the whole die in batches; nothing large
  can run beside it.
- One control mutant survives the sign-off's mutants check
  (`strip_pending` held at 1 in `sao_window`), since that check simulates
  a netlist without assertions through port-level benches. `make formal`
  proves the invariant that makes it harmless on `sao_window` by
  k-induction and fails on the mutant.
- The Liberty models carry no derates, so they read up to 38.8 ps
  optimistic at SS against the flat timing with the sign-off derates
  (`sf_ready`, run 8), over the hand-off check's limit of 35 ps; the
  integration notes give the margin to keep.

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
| `make eco` | repair on the routed database (`flow/eco.tcl`), the stage between `route` and `final`; it copies the database unchanged when its extraction shows nothing to repair |
| `make handoff` | builds the hand-off views from the final database into `build/handoff` and checks the LEF abstract and the Liberty models |
| `make formal` | the strip-read proof of the window sequencer, and its failure on the `strip_pending` mutant |
| `make layout-picture` | redraws `doc/layout_units.png` from the final placement |
| `make signoff` | rebuilds everything to GDS and runs the whole sign-off, the own checks (`make own-checks`) and `make handoff`, each whatever the others gave, and fails if any of them failed or the ECO stage failed |

The block is flat, so its sign-off timing is its flat timing.
