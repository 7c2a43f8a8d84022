# sao_engine

`sao_engine` decides the HEVC sample adaptive offset (SAO) parameters of one 8K
stream in a broadcast encoder, one 64x64 CTU (4:2:0, 10-bit) at a time. It
takes deblocked and original samples from the deblocking filter, classifies
every sample into four edge classes and 32 bands in eight lanes, accumulates
48 bins per component, searches the offsets by rate-distortion cost, prices a
merge with the left and up CTUs, and sends one decision per CTU to the
entropy coder and one to the SAO filter. It is one flat block in ASAP7 with
16 SRAM macros, closed at 941 ps (1.0625 GHz) at the SS corner.

![Final layout of run 18 (release 1.1) by unit, with the SRAM macros and the pins](doc/layout_units.png)

The picture is the final placement of run 18's release 1.1, drawn by
`scripts/layout_units.py` (`make layout-picture` at `04d3f6a`). Cells that
synthesis left without a unit name are given the unit of the nets they
touch, which put about 3% of a test set in the wrong colour (run 6). The
specification is `doc/spec.rst`, the port and register datasheet is
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the
integration notes for the chip team are `doc/integration.rst`.

**Release 1.1 is commit `04d3f6a`, signed off by run 18.** It is change
ECO 1 on the final database of release 1.0.1: the deblocker marks slice
and tile boundaries in header bits 24 and 25, and the merge offers left
and up only within the same slice and tile (sao_engine Interface
Specification, sections 3.2 and 8). Run 18 is `make signoff` on a clean
clone of `04d3f6a` with an empty build folder and 14 threads (5 h 19 min),
and make ended with exit status 0. Its sign-off of 1.1 gave SIGNOFF PASS
with 31 checks and record 20 of 20, with setup +7.2 ps at SS, hold
+6.8 ps at FF and the port skew 5.85 ps under its limit. Release 1.1 is
rebuilt by `make signoff` at `04d3f6a`, the only commit that holds its
ECO stage, patch and configuration (specification, section 12). Release
1.0.1 (`590ea96`, run 14) stays signed off for a chip that does not take
the change.

**Release 1.2 is in progress on main and is not signed off.** It is the
next implementation of the block from its sources, with the same limits,
outline, pins, pin order, macro placement, power grid and M7 reservation
as release 1.1:

- Change ECO 1 is in the RTL, model, testbench and cases, and the four
  cut-bit faults are faults of `signoff/sao_engine.toml`, written against
  `rtl/` (`tests/faults`). Lock, design, bench (16 of 16) and faults (4 of
  4) pass on it.
- 54 spare-cell groups of 19 cells (1,026 cells) are placed after global
  placement, ahead of the scan stitch, so that a later fix can be made in
  metal alone (specification, section 7.7; `flow/spares.tcl`). The spare
  flip-flops are in the scan chains, which grow to 98 and 2,503 stages.
  `make spares` checks them on the final database.
- The repair on the routed database (`make eco`) gives an endpoint under
  5 ps of hold at FF a delay cell where setup at SS keeps 110 ps, reads
  hold and setup one corner a session with the sign-off's constraints,
  and fails when an endpoint stays under the target (specification,
  section 9).
- Release 1.1's LEF abstract is committed in `views/release_1.1` and the
  sign-off holds each new abstract equal to it (`[[rebuilt]]`).

Run 19, the first build of these sources, ran stage by stage in the
working folder and reached the routed database with 0 router violations
and 0 overflow at global route (`runs/run19_dev_build.rst`); its repair on
the routed database did not complete. Its repair
showed that the flow's hold repair, with both corners loaded, read port
paths 8.4 ps away from the one-corner figures and bought about a hundred
needless buffers; port paths are now left to the one-corner plan. Its
sign-off had not run when this was written, and the spare check's clock
arrival item fails there on 19 of 108 spare flip-flops. Both are listed
under known weaknesses. Release 1.2 becomes a release only when `make
signoff` on a clean checkout ends with status 0.

![Run 19's routed placement with the 54 spare groups ringed](doc/layout_spares.png)

The second picture is run 19's routed placement, drawn by
`scripts/layout_units.py` from a DEF of its `5_3_fillcell.odb`, with each
spare group ringed.

## Targets and results

The table gives release 1.1's figures. Every figure names the run that
gave it, and the commands it names are those of `04d3f6a`. Runs are listed in
`runs/runs.rst`; run 19 is recorded in `runs/run19_dev_build.rst`, run 18 in `runs/run18_release.rst`, run 17
in `runs/run17_release.rst`, run 16
in `runs/run16_eco1_lab.rst`, run 15 in `runs/run15_eco1_lab.rst`, run
14 in `runs/run14_release.rst`, run 13
in `runs/run13_release.rst`, runs 11
and 12 in `runs/run11_12_release.rst`, runs 9 and 10 in
`runs/run09_10_release.rst`. SRAM-based figures rest on the kit's
abstract, typical-only fakeram views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained CTU period | at most 800 cycles (6,144/LANES + 32), 1,085 for 8K120 | 774 cycles | testbench run `workload` (run 18 sign-off of 1.1, bench) |
| Decision latency | at most 768 cycles after the last sample | at most 258 cycles; header-only CTUs in a row 537 cycles inside the deadline | testbench, checked in every run (run 18 sign-off of 1.1, bench) |
| Window read latency | at most 6 cycles | 6 cycles | `make window` |
| Lanes | 6 to 10, planned 8 | 8 | `sao_pkg` |
| Testbench | every run passes | 12 of 12 in the sign-off of 1.1 and of 1.0.1; 13 of 13 in `make sim` on the patched copy | run 18 sign-off, bench; `make sim` on the patched copy of `47ca1fe` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | run 18 sign-off of 1.1, mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | run 18 sign-off of 1.1, coverage |
| Standard cells | about 50,000 (ceiling 100,000) | 92,690 after synthesis of the patched RTL (87,794 logic; 91,589 for 1.0.1), 102,581 placed | run 18 sign-off of 1.1, size and placement |
| Die | 2:1, at most 73,291 um2 | 382.86 x 191.43 um (73,291 um2), utilization 50.2% | run 18 sign-off of 1.1, placement |
| Setup at SS, routed | slack >= 0 | +7.2 ps (func, `u_search.g_eval[1].u_evaluator.step_operand[0]` to `delta[24]`), +300 ps (shift); 1.0.1 rebuild +8.6 ps | run 18 sign-off, slack |
| Hold, routed, every corner and mode | slack >= 0 | +6.8 ps at FF (`smp_data[149]` to `u_input.port_data[149]`), +13.5 ps at TT, +16.3 ps at SS; at the repaired endpoint `u_search.g_eval[6].u_evaluator.step_operand[1]` +40.5 ps at FF; 1.0.1 rebuild +4.9 ps at FF there | run 18 sign-off, slack |
| Port skew | at most 47.05 ps from the mean arrival | 41.20 ps at SS (late, `u_input.port_valid`), 0 of 389 port registers over; 1.0.1 rebuild 40.35 ps | run 18 sign-off, clocks |
| Clock slew | at most 60 ps at TT | 41.0 ps, 0 of 17,511 clock pins over | run 18 sign-off of 1.1, clocks |
| Electrical limits | within limits | 0 slew and 0 load misses; worst slew at SS 312.3 ps (`u_input.bank_cut[2]/SI`, a new flop) against 320 ps | run 18 sign-off of 1.1, electrical |
| ECO 1 on the 1.0.1 database | at most 300 cells added, at most 1,000 nets rerouted, frozen pins, outline, placement and clock tree | 108 cells added (14 flops, 70 gates, 13 branch buffers, 10 repair buffers, 1 delay cell), 6 removed, 359 nets rerouted with 0 markers, 102,368 held wires unchanged (route 31.9 minutes, 26.1 GB); frozen 0 changes beyond the listed ones | run 18, `flow/eco1.sh` report and sign-off goals and frozen |
| ECO on the routed database (1.0.1) | the last tens of picoseconds | 207 cells added, 31 Vt swaps and 5 resized; touched-net route with the other 101,458 wires held (0 changed, 0 markers, 26 minutes); setup -11.2 ps before, +1.0 ps after the route and +8.6 ps after 9 Vt swaps, hold -3.6 to +4.9 ps | run 17, `make eco` report (run 18 gave the same database) |
| Hold buffers | as few as possible | 3,851 after the tree, 4,296 after global route, 4,520 in the final database (SRAM inputs 0, scan 298, ports 221, other 4,001; run 13: 3,739 final, run 6: 6,288) | run 14, `make hold-classes` |
| Routing | no marker | 0 markers, 0 open nets, 697.5 mm of wire | run 18 sign-off of 1.1, routing |
| DRC | no marker beyond the stock ones | 0 judged markers; the deck ran on 156 of the die's 780 windows, the SRAMs as black boxes, and 52,421 markers in 15 rules that stock blocks also break are not judged | run 18 sign-off of 1.1, drc |
| LVS, equivalence, RTL match, gate simulation | pass | pass | run 18 sign-off of 1.1 |
| Static IR drop | at most 3% per rail | 2.77% VDD (19.4 mV), 2.22% VSS | run 18 sign-off of 1.1, ir |
| Power | reported | 173.2 mW, SRAMs 136.2 mW (estimate) | run 18 sign-off of 1.1, power, workload at TT |
| Reserved M7 tracks, final | no block shape on them | 0 hits on 1,995 reserved tracks in the GDS; floorplan check on the database passes | run 18 on 1.1, `scripts/check_m7_gds.py`, `scripts/check_floorplan.tcl` |
| SLVT share, final | at most 25% of cells | 1.90% (1,946 of 102,581 cells) | run 18 on 1.1, `scripts/check_vt.py` on `6_final` |
| Scan shift on the final netlist | every chain shifts a pattern with no mismatch | pass: 8 chains (96 and 2,487 to 2,488 stages), 0 mismatches | run 18 on 1.1, `scripts/scan_shift.sh` on `6_final` |
| Bus-plan table, routed | every segment >= 0 at SS | pass: 17 buses, 56 segments, least 51 ps (`u_input.bank_words` to `u_window`); ready inputs 223 ps (`sf_ready`) and 107 ps (`ec_ready`) | run 18 on 1.1, `scripts/bus_table.py` with the sign-off SS parasitics |
| Held-wire encoding, final | every clock wire kept exactly; a changed held wire named | pass: 2,731 clock wires back exactly after FIXED and ROUTED; the changed wires named. Against 1.0.1, only the 7 listed clock leaves differ, and a shortened wire is named | run 18 on 1.1, `make eco-hold-test`, `make eco1-clock-wires` |
| Ready inputs | reach only registers beside the port, the count from registers | valid flags and load enable within 15 um of the ports; the release flags about 240 um away (`sf_ready` +222.3 ps, `ec_ready` +114.3 ps, flow constraints); least hold `sf_ready` +6.0 ps at FF | run 18 on 1.1, `make ready-paths` |
| Hand-off views | LEF abstract and Liberty models checked | LEF: 548 pins as placed, equal to 1.0.1's, supplies on M8 and M9 only, 1,995 reserved M7 tracks free; Liberty within 0.00 ps of the flat layout with the sign-off derates on every port check at SS, TT and FF, against 5 ps; with a BUFx2 at every input 7.5 ps optimistic (`smp_ready` output hold), a listed miss | run 18, `make handoff` in the patched copy |

The cell count is well
above the plan's estimate of 50,000; the specification (section 6) gives
the count by unit and why the lane count stays at 8. The die of
382.86 x 191.43 um was sized at RTL freeze and is fixed in
`flow/config.mk` (specification, section 7.1).

## Known weaknesses

These were found by probes, runs or reasoning and are not yet fixed.

- Release 1.2 has no sign-off yet. Run 19 built its sources in the
  working folder, not from a clean clone, and stopped in the repair on
  the routed database (`runs/run19_dev_build.rst`).
- The spare check's arrival item fails on run 19's routed database for
  19 of 108 spare flip-flops, so `make own-checks` and `make signoff`
  fail there. Eleven flip-flops have no register of their branch within
  30 um and were hung by the tree builder on leaves that carry only spare
  flip-flops, and eight lie 5.0 to 28.9 ps outside the span of their
  branch's registers in reach (bar: that span widened by 5 ps). The bar
  was not loosened. Hanging each spare flip-flop on an existing leaf of
  its branch after the tree is built, as the SRAM clock pins are, passed
  90 of 108 in a lab copy (88 of 108 on run 19's own tree, both with
  placement parasitics). The misses lie where the branch's nearest
  registers are far from the group, in the empty south-west of the band,
  so that change was not kept.
- With both corners loaded, the port budgets count from one reference
  register for both corners, and port paths read 3.3 ps (run 18) to
  8.4 ps (run 19) away from the one-corner figures of the sign-off. The
  repair now reads hold one corner a session and leaves port paths out
  of the flow's own hold repair (`de68c95`). The gate refuses a delay
  cell at an output port, so an output under 5 ps of hold at FF would
  fail the stage with no repair. In run 19 every output read at least
  +7.1 ps.
- Endpoints with less than 110 ps of setup at SS are refused a planned
  delay cell (15 bits of `u_search.u_reduce.cb_param` in run 19) and are
  left to the repair's own hold buffers; one still under the target after
  the route fails the stage. The second round then has no cell to add.
- The repair's touched-net route peaked at 43.7 GB on run 19 (978 nets
  and 1,003 neighbours) and was killed by the kernel when other checks
  ran beside it on the 47 GB machine. The stage then fell back to
  routing every signal net again. Nothing may run beside the repair's
  route; `make signoff` runs nothing beside it. With the port fix, the
  touched route (756 nets, 903 neighbours) stopped after 33 minutes with
  DRT-1231 on `u_stats.g_tree[35].hit_value[12]/SE`, a `scan_en` pin
  that no edit touched, as runs 8 and 10 did before the held route; the
  stage's retry was stopped before it ended, so whether it converges is
  not known.
- The same RTL gave 92,603 cells in run 19's synthesis and 92,690 in
  release 1.1's patched copy; the difference was not traced.
- Release 1.1 meets the +5 ps hold margin only because its ECO edit
  repaired released endpoints: the rebuild of 1.0.1 keeps +4.9 ps at FF
  (runs 17 and 18), on `u_stats.hand_count[286]` to
  `u_search.g_eval[6].u_evaluator.step_operand[1]`, and a delay cell in
  the edit lifts that endpoint to +40.5 ps (run 18). That rule is now the
  repair's on the routed database.
- The worst slew of release 1.1 at SS is 312.3 ps against 320 ps, at the
  scan input of the new flop `u_input.bank_cut[2]` (run 18; 314.1 ps in
  run 17). The edit's estimate had read at most 262.8 ps on any touched
  net, so for this net the estimate was about 50 ps low. The branch
  buffers of the edit (run 16) removed run 15's misses of up to 453 ps.
- ECO 1's route converged in runs 17 and 18 (818, 119, 78, 2, 2 and 0
  violations, 30 minutes, in run 18), but in run 16 an earlier edit of the same
  kind on run 14's database reached 1 violation by the sixth iteration
  and then stayed at 5 to the forty-sixth, when it was stopped. Its
  markers were not written, so the cause is not known, and nothing in
  the stage retries a route that does not converge.
- ECO 1's first route stopped at 16 shorts: held wires of released nets
  ran on M2 over new cells, and the route cannot move them. ECO 1's edit
  (at `04d3f6a`) reroutes every held signal net with an M1 or M2 shape or via inside a
  new cell's footprint (194 in run 18) and keeps new cells off held clock
  wires. Its check reads wire paths and leaves patch rectangles out; its
  bad-input case (a new gate moved onto a held M2 wire) fails it.
- The `left_cut` bit of the second header-queue entry can
  never change a decision: a header waits there only behind a CTU that it
  ends, so its `left_avail` is 0. The flop stays, because the entry is
  written as one header (found by reasoning while writing the cases).
- Each release flag of the output links sits beside its entry count,
  about 240 um west of its ready port (run 14), so `ec_ready` and
  `sf_ready` still cross the die to one register each. The valid flags
  and the output register's load enable sit within 15 um of the ports.
  The hold of `sf_ready` to its spare flag is the block's worst hold at
  FF (+6.6 ps).
- The ECO's route holds every wire that it keeps by writing it as
  FIXED, which the router neither rips up nor rewrites, and checks after
  the route that each held wire is exactly what it was
  (`flow/clock_wires.tcl`). The touched-net route needed no retry in
  the lab on run 13's database or in run 14, so why the earlier touched
  routes (run 8, twice on run 10's database) stopped with DRT-1231 on
  untouched pins was not found: with every other wire held, the router
  never has to reach an untouched pin again. The held route still builds
  its workers over the whole die (27 minutes in run 14) and peaks at
  44.8 GB of the machine's 47 GB, more than the detailed route
  (40.0 GB) or the fallback with only the clock wires held (38.6 GB in
  the lab). Nothing else can run beside it. ECO 1's route holds the
  wires as special wires in a session read from DEF, which the router
  does not copy into its workers: 28.2 GB on run 14's own ECO edit and
  24.3 GB on ECO 1 (run 15).
- The timing model matches the flat layout with ideal edges at its
  ports, but with the constraints' BUFx2 at every input of both it reads
  up to 7.5 ps more slack than the layout at SS (run 14; 8.1 ps on run
  13's layout), over the 5 ps limit. Three constructions were tried
  (scalar arcs 13.6 ps, slew tables to 60 ps 10.4 ps, to 120 ps 8.1 ps
  on run 13's layout). The likely cause, not proven, is that the chip
  times a driver into the model's lumped pin capacitance, while in the
  layout the driver sees the wire behind the pin. The comparison runs in
  `make handoff`, reports FAIL, and stands in `signoff/pending`; the
  integration notes (section 9) list it.
- Run 14's clock tree has more skew than run 13's (116.5 against
  95.9 ps at SS), and the hold buffers rose by about 1,000 at every
  stage (4,520 in the final database). The netlist is new (428 cells
  more from the same synthesis script); the cause within the tree was
  not traced. The largest classes lie inside `u_search` and `u_window`
  and between separately gated clock branches, which the tree builder
  balances each on its own (at FF the `u_window` branches spread from
  231.8 to 267.7 ps against 245.1 ps for its ungated registers,
  placement estimates, run 8 trial).
- The flow's global-route estimate reads setup better than the
  extraction: -1.3 ps at global route against -11.7 ps at the ECO's
  extraction (run 14; run 13: +10.0 against -1.9). The ECO closes the
  gap after routing.
- Repeatability: on this host (15 CPUs, AMD EPYC) at 14 threads, the
  build folders of runs 10, 12 and 13 have the same checksums from
  `3_place.odb` to `5_3_fillcell.odb`, the route's inputs and its result
  included (`scripts/route_inputs.sh`), so the flow repeats there. Run 9,
  on the same host, differed from the clock tree on (25,361 violations
  after the first router iteration against 25,622), and a rebuild of
  release 1.0 on another machine of the same kind, whose global-route
  figures were run 13's, read 25,362. Neither kept its files, so their
  route inputs were not compared by checksum and the cause is not
  known. Run 17, a rebuild of run 14's sources on this host at 14
  threads, has run 14's `3_place.odb` exactly but differs from
  `4_cts.odb` on, so the clock tree step does not always repeat here
  either; the cause was not traced. Run 18 then repeated run 17: its
  `3_place.odb`, `4_cts.odb`, `5_2_route.odb` and `6_final.odb` of
  1.0.1 have run 17's checksums (`5_1_grt.odb` does not, untraced).
- After a fabric reset is sampled, `hreadyout` can stay at 0 for up to
  two `fab_clk` edges from an access that the reset cut, although
  AHB-Lite expects it at 1 during reset, and after a reset that was
  sampled low at only two edges the first access waits one edge more
  (Interface Specification, section 13). Both come from the two-flop
  synchronizer that the repair of the write met by the reset put in
  front of the slave; the bench's `fab_reset` run checks both.
- The table of every cycle with `smp_ready` at 0 (Interface
  Specification, section 11) was written from the ready equation in
  `rtl/sao_input.sv`. No test checks that the list is complete; the bench
  checks the deadline of every link beat and the CTU period.
- One control mutant survives the sign-off's mutants check
  (`strip_pending` held at 1 in `sao_window`), since that check simulates
  a netlist without assertions through port-level benches. `make formal`
  proves the invariant that makes it harmless on `sao_window` by
  k-induction, and proves the mutant false by property-directed
  reachability (a counterexample 740 cycles from the start).

Margins of release 1.1 (run 18): setup at SS +7.2 ps (target +5), hold
at FF +6.8 ps (+5), port skew 5.85 ps under its limit (1 ps), and every
bus-plan segment at least 51 ps (25 ps). All four are met. Release 1.2
keeps the same targets, and no build of it has been signed off yet.

## Use

The tools are those installed on the build machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`,
which the project needs and does not contain. `build/` holds every
generated result and is never committed.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`), in three streams: the flow to global placement with its checks and `signoff --early`, the simulations and checkers' tests, and lock, design, bench, mutants and coverage; it prints the counts of passed and failed checks it measured |
| `make model-test`, `make cases` | reference model tests; regenerate `tests/cases/` |
| `make sim`, `make window` | top-level testbench runs and the window-path testbench on the RTL |
| `make sustained` | the workload run on a stream of 134 CTUs back to back (`scripts/sustained_latency.py`), for the sustained CTU period and decision latency; outside CI |
| `make function` | `signoff run --only lock,design,bench` |
| `make synth floorplan place cts route final` | the flow, one stage after another; the spare cells are placed in the global placement step (`flow/spares.tcl`) |
| `make eco` | repair on the routed database, the stage between `route` and `final`: extraction, one-corner readings of hold at FF and setup at SS (`flow/eco_hold_read.tcl`) and the delay-cell plan (`flow/eco_hold_gate.py`), repair (`flow/eco.tcl`), detailed route of the touched nets with every other wire held (`flow/eco_route.tcl`, `flow/clock_wires.tcl`; if it does not complete, every signal wire is routed again with the clock wires held), extraction again and a Vt-swap trim (`flow/eco_trim.tcl`, `flow/eco_swap.tcl`), the readings again and the gate, and one more round of delay cells only if an endpoint is left under the target |
| `make handoff` | builds the hand-off views from the final database into `build/handoff` and checks the LEF abstract and the Liberty models |
| `make spares`, `make spares-test` | the spare check on the final database; the same check on damaged copies, each of which must fail its item |
| `make power-groups` | the sign-off's power per instance by cell group, with the SRAM allowance on its own line, and a table it cannot read that must fail |
| `make eco-hold-test`, `make eco-hold-gate-test`, `make ready-paths` | the held-wire encoding on the final database, with a bad input; the repair's hold gate on kept readings; the paths from the ready inputs |
| `scripts/route_inputs.sh RESULTS` | checksums of the route's inputs and results, with the host and thread count, to compare two builds |
| `make formal` | the strip-read proof of the window sequencer (k-induction), and the mutant `strip_pending` held at 1 proved false with a counterexample (abc pdr) |
| `make layout-picture` | redraws `doc/layout_units.png` from the final placement |
| `make signoff` | builds the block to GDS and the hand-off views, runs the whole sign-off and the own checks (`make own-checks`), each whatever the others gave, and fails if any of them failed or the repair on the routed database failed |

The block is flat, so its sign-off timing is its flat timing.
