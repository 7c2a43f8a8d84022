# sao_engine

`sao_engine` decides the HEVC sample adaptive offset (SAO) parameters of one 8K
stream in a broadcast encoder, one 64x64 CTU (4:2:0, 10-bit) at a time. It
takes deblocked and original samples from the deblocking filter, classifies
every sample into four edge classes and 32 bands in eight lanes, accumulates
48 bins per component, searches the offsets by rate-distortion cost, prices a
merge with the left and up CTUs, and sends one decision per CTU to the
entropy coder and one to the SAO filter. It is one flat block in ASAP7 with
16 SRAM macros, closed at 941 ps (1.0625 GHz) at the SS corner.

![Final layout of run 13 (release 1.0) by unit, with the SRAM macros and the pins](doc/layout_units.png)

The picture is the final placement of run 13, drawn by
`scripts/layout_units.py` (`make layout-picture`) from its final
database. Cells that synthesis
left without a unit name are given the unit of the nets they touch, which
put about 3% of a test set in the wrong colour (run 6). The specification
is `doc/spec.rst`, the port and register datasheet is `doc/interface.rst`,
the review table is `doc/design_review.rst`, and the integration notes for
the chip team are `doc/integration.rst`.

**Release 1.0 is commit `a2aff9b`, signed off by run 13.** Run 13 is
`make signoff` on a clean clone of `a2aff9b` with an empty build folder
and 14 threads, from synthesis to the hand-off views (2 h 42 min). Its
sign-off gave SIGNOFF PASS: 29 checks passed, and frozen, antenna,
rebuilt, levels and faults do not apply to this block. Every own check
(four-state simulation, SLVT share, scan shift on the final netlist,
bus-plan table, reserved M7 tracks in the GDS, floorplan check, formal
proof) and every hand-off check passed, and `make signoff` ended with
status 0. On the same build, `signoff run --release` (the release
bars, against the record renewed from run 13) also gave SIGNOFF PASS
with 29 checks. The code and flow of `a2aff9b` are those of `b5ec317`; the
commits after `a2aff9b` change documents and records only. Every figure
in the table below is run 13's unless another run is named. What stays
open is listed under known weaknesses: the port skew passes with 0.1 ps
to spare, and the ECO stage is a full detailed route.

## Targets and results

Every figure names the run that gave it. Runs are listed in
`runs/runs.rst`; run 13 is recorded in `runs/run13_release.rst`, runs 11
and 12 in `runs/run11_12_release.rst`, runs 9 and 10 in
`runs/run09_10_release.rst`. SRAM-based figures rest on the kit's
abstract, typical-only fakeram views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained CTU period | at most 800 cycles (6,144/LANES + 32), 1,085 for 8K120 | 774 cycles | testbench run `workload` (run 13 sign-off, bench) |
| Decision latency | at most 768 cycles after the last sample | at most 258 cycles; header-only CTUs in a row 539 cycles inside the deadline | testbench, checked in every run (run 13 sign-off, bench) |
| Window read latency | at most 6 cycles | 6 cycles | `make window` |
| Lanes | 6 to 10, planned 8 | 8 | `sao_pkg` |
| Testbench | every run passes | 12 of 12 in the sign-off, 13 of 13 in `make sim` | run 13 sign-off, bench; `make sim` on the same RTL with run 7 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | run 13 sign-off, mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | run 13 sign-off, coverage |
| Standard cells | about 50,000 (ceiling 100,000) | 91,161 after synthesis (86,505 logic), 100,952 placed | run 13 sign-off, size and placement |
| Die | 2:1, at most 73,291 um2 | 382.86 x 191.43 um (73,291 um2), utilization 49.9% | run 13 sign-off, placement |
| Setup at SS, routed | slack >= 0 | +5.7 ps (func, `u_stats.increment_sum[632]` to `u_stats.sum_acc[1056]`), +305 ps (shift) | run 13 sign-off, slack |
| Hold, routed, every corner and mode | slack >= 0 | +8.7 ps at FF, +14.5 ps at TT, +22.3 ps at SS | run 13 sign-off, slack |
| Port skew | at most 47.05 ps from the mean arrival | 46.95 ps at SS (late, `u_input.port_data[84]`), 0 of 391 port registers over | run 13 sign-off, clocks |
| Clock slew | at most 60 ps at TT | 42.9 ps, 0 of 17,495 clock pins over | run 13 sign-off, clocks |
| Electrical limits | within limits | 0 slew and 0 load misses | run 13 sign-off, electrical |
| ECO on the routed database | the last tens of picoseconds | 180 cells added; setup -1.9 to -0.0 ps after the full reroute and +5.7 ps after 2 Vt swaps, hold -5.8 to +8.7 ps, slew misses 14 to 0, 0 markers; route 34 minutes | run 13, `make eco` report |
| Hold buffers | as few as possible | 2,832 after the tree, 3,562 after global route, 3,739 in the final database (SRAM inputs 0, scan 310, ports 255, other 3,174; run 6: 6,288) | run 13, `make hold-classes` |
| Routing | no marker | 0 markers, 0 open nets, 687.5 mm of wire | run 13 sign-off, routing |
| DRC | no marker beyond the stock ones | 0 judged markers; the deck ran on 156 of the die's 780 windows, the SRAMs as black boxes, and 53,306 markers in 14 rules that stock blocks also break are not judged | run 13 sign-off, drc |
| LVS, equivalence, RTL match, gate simulation | pass | pass | run 13 sign-off |
| Static IR drop | at most 3% per rail | 2.77% VDD (19.4 mV), 2.22% VSS | run 13 sign-off, ir |
| Power | reported | 173.3 mW, SRAMs 136.2 mW (estimate) | run 13 sign-off, power, workload at TT |
| Reserved M7 tracks, final | no block shape on them | 0 hits on 1,995 reserved tracks in the GDS; floorplan check on the database passes | run 13, `scripts/check_m7_gds.py`, `scripts/check_floorplan.tcl` |
| SLVT share, final | at most 25% of cells | 1.65% (1,670 cells) | run 13, `scripts/check_vt.py` on `6_final` |
| Scan shift on the final netlist | every chain shifts a pattern with no mismatch | pass: 8 chains (96 and 2,485 to 2,486 stages), 0 mismatches | run 13, `scripts/scan_shift.sh` on `6_final` |
| Bus-plan table, routed | every segment >= 0 at SS | pass: 17 buses, 53 segments, least 68 ps (statistics handoff, `u_stats` to `u_search`; run 9: 12 ps on `sf_ready`) | run 13, `scripts/bus_table.py` with the sign-off SS parasitics |
| Hand-off views | LEF abstract and Liberty models checked | LEF: 548 pins as placed, supplies on M8 and M9 only, 1,995 reserved M7 tracks free; Liberty within the stated limits at every corner, at most 33.8 ps optimistic at SS against 35 ps (`sf_ready`; run 9: 38.9 ps, failed) | run 13, `make handoff` |

The cell count is well
above the plan's estimate of 50,000; the specification (section 6) gives
the count by unit and why the lane count stays at 8. The die of
382.86 x 191.43 um was sized at RTL freeze and is fixed in
`flow/config.mk` (specification, section 7.1).

## Known weaknesses

These were found by probes, runs or reasoning and are not yet fixed.

- The ECO stage reroutes every signal wire on the kept guides, a full
  detailed route (34 minutes in run 13), and then repairs by Vt swap what that
  moved (`flow/eco_trim.tcl` and `flow/eco_swap.tcl`; run 13: setup at the
  ECO's extraction from -0.0 to +5.7 ps with 2 swaps). Rerouting only the nets
  that the edits touch is built (`flow/eco_route.tcl`,
  `ECO_ROUTE_TRIES=1`) but stopped with DRT-1231 (a pin without access
  point) in the router's third iteration on both tries in the lab on run
  10's database, 24 minutes each, on pins of cells that had no new or
  moved neighbour; the cause was not found, so it is not the default.
- The port skew is near its limit: 46.95 ps at SS against 47.05 ps (runs 10, 12 and 13; run 9: 46.5 ps). The sign-off judges a
  port register's late arrival against a mean midway between the
  registers' early and late arrivals, which takes about 27 ps of the
  47.05 ps before any chain offset. The sample-port chains that hang one
  BUFx8 off a leaf net cannot be aimed earlier: aimed 5 ps after the early
  mean instead of 15 (run 11), they read 38.6 to 42.1 ps at the tree
  stage against 34 to 38 ps in run 10, and run 11 was stopped.
- Two runs of the same flow on the same inputs and thread count differ
  from the clock tree stage on: the logs of the tree and the global route
  of runs 9 and 10 are the same line for line, but their database files
  differ from the tree on, and so do the detailed routes (25,361 and
  25,622 markers after the first router iteration). The cause was not
  found. Runs 12 and 13, at 14 threads, were the same bit for bit up to
  the ECO's detailed route (the same database checksums).
- The SS timing model is optimistic on the setup check of `sf_ready`
  when both it and the flat layout are timed with the sign-off derates:
  33.79 ps in run 13 against the hand-off check's limit of 35 ps (run 10:
  33.8 ps; run 9: 38.9 ps, failed). The model carries no derates, and
  `sf_ready` has the longest input path of the block (329 um to
  `u_output`), so the figure follows that path's wiring. The integration
  notes give the margin to keep at each corner.
- The flow's global-route estimate reads setup and hold better than the
  extraction: +10.0 ps for both at global route against -1.9 ps of setup and -5.8 ps
  of hold at the ECO's extraction (runs 10, 12 and 13). The ECO closes the gap after routing.
- The largest class of hold buffers lies between separately gated clock
  branches, inside `u_window` and from `u_stats` to `u_search`. The tree
  builder balances each gated branch on its own: at FF the `u_window`
  branches spread from 231.8 to 267.7 ps against 245.1 ps for its ungated
  registers (placement estimates, run 8 trial). The branches are not
  balanced yet.
- Detailed routing needs about 40 GB of the machine's 47 GB (run 13: 40.5 GB),
  and nothing large can run beside it. The touched-net route in the lab
  needed as much (38.3 GB for 371 nets), so the peak does not come from
  the number of nets to route; its cause was not found.
- One control mutant survives the sign-off's mutants check
  (`strip_pending` held at 1 in `sao_window`), since that check simulates
  a netlist without assertions through port-level benches. `make formal`
  proves the invariant that makes it harmless on `sao_window` by
  k-induction, and proves the mutant false by property-directed
  reachability (a counterexample 740 cycles from the start).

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
| `make eco` | repair on the routed database, the stage between `route` and `final`: extraction, repair (`flow/eco.tcl`), detailed route (`flow/eco_route.tcl`), extraction again and a Vt-swap trim (`flow/eco_trim.tcl`) whose swaps a plain session applies to the routed database, keeping every wire (`flow/eco_swap.tcl`); it copies the database unchanged when its extraction shows nothing to repair |
| `make handoff` | builds the hand-off views from the final database into `build/handoff` and checks the LEF abstract and the Liberty models |
| `make formal` | the strip-read proof of the window sequencer (k-induction), and the mutant `strip_pending` held at 1 proved false with a counterexample (abc pdr) |
| `make layout-picture` | redraws `doc/layout_units.png` from the final placement |
| `make signoff` | rebuilds everything to GDS and runs the whole sign-off, the own checks (`make own-checks`) and `make handoff`, each whatever the others gave, and fails if any of them failed or the ECO stage failed |

The block is flat, so its sign-off timing is its flat timing.
