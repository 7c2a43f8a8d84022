# sao_engine

`sao_engine` decides the HEVC sample adaptive offset (SAO) parameters of one 8K
stream in a broadcast encoder, one 64x64 CTU (4:2:0, 10-bit) at a time. It
takes deblocked and original samples from the deblocking filter, classifies
every sample into four edge classes and 32 bands in eight lanes, accumulates
48 bins per component, searches the offsets by rate-distortion cost, prices a
merge with the left and up CTUs, and sends one decision per CTU to the
entropy coder and one to the SAO filter. It is one flat block in ASAP7 with
16 SRAM macros, closed at 941 ps (1.0625 GHz) at the SS corner.

![Final placement of run 23 by unit, with the SRAM macros, the spare groups and the pins](doc/layout_units.png)

The picture is the final placement of run 23, the layout of release
1.2's sources with the AHB-Lite reset repair (the same picture as run
22's, whose placement run 23 keeps), drawn
by `scripts/layout_units.py` (`make layout-picture`), with the
54 spare-cell groups ringed. Cells that synthesis left without a unit name
are given the unit of the nets they touch, which put about 3% of a test
set in the wrong colour (run 6). The specification is `doc/spec.rst`, the
port and register datasheet is `doc/interface.rst`, the review table is
`doc/design_review.rst`, and the integration notes for the chip team are
`doc/integration.rst`.

**Release 1.1 is commit `04d3f6a`, signed off by run 18.** It is change
ECO 1 on the final database of release 1.0.1: the deblocker marks slice
and tile boundaries in header bits 24 and 25, and the merge offers left
and up only within the same slice and tile (sao_engine Interface
Specification, sections 3.2 and 8). Run 18 is `make signoff` on a clean
clone of `04d3f6a` with an empty build folder and 14 threads (5 h 19 min),
and make ended with exit status 0. Its sign-off of 1.1 gave SIGNOFF PASS
with 31 checks and record 20 of 20, with setup +7.2 ps at SS, hold
+6.8 ps at FF and the port skew 5.85 ps under its limit. Release 1.1 has
two defects that release 1.2 repairs (below). Change ECO 1's patch,
scripts, make targets and sign-off configuration are no longer part of the
build or CI. They are kept in `eco/eco1` and run at commit `04d3f6a`
(`eco/eco1/README.md`). Release 1.0.1 (`590ea96`, run 14) stays signed
off for a chip that does not take the change.

**Release 1.2 is laid out (run 23) but not signed off.** It is the next
implementation of the block from its sources, with the same limits,
outline, pins, pin order, macro placement, power grid and M7 reservation
as release 1.1, and its LEF abstract equals 1.1's:

- Change ECO 1 is in the RTL, model, testbench and cases, and the four
  cut-bit faults are faults of `signoff/sao_engine.toml`.
- A write met by a falling `fab_rst_n` in its data phase landed in 1.1
  with data that software never wrote. `fab_rst_n` now reaches the
  slave's access logic only through a two-flop synchronizer, the request's
  address, data and write flag load only when an access is accepted, and
  a request is raised only once the synchronizer has shown the reset high
  at the access's address edge and the two edges after it (three more
  wait states; Interface Specification, section 13). `design.json` and
  the sign-off declare `fab_rst_n` asynchronous, with a reset-scheme
  crossing entry.
- While `fab_rst_n` was low, the slave kept `hreadyout` at 0 for up to
  two edges and could begin an ERROR response from the access that the
  reset cut, against the AMBA 3 AHB-Lite Protocol Specification, section
  7.1.2. The `hreadyout` and `hresp` registers now take `fab_rst_n` as
  their synchronous reset, so they show 1 and 0 from the first edge that
  samples it low, and the synchronizer still guards the access logic.
  The sign-off lists this path as a crossing of scheme `other`, which it
  prints as not verified, and the bench's `fab_reset` run checks the two
  outputs at every edge that samples the reset low and at the first edge
  after the release.
- With a link stalled, a header that ended a header-only CTU could be
  taken while that CTU's pass could not start, and its decision missed
  the deadline of section 11. The input now drops `smp_ready` after each
  beat while a CTU opened by that beat would find no output queue entry,
  and each queue has three entries so that this never happens in normal
  flow (Specification, section 5.5). The CTU period stays at 774 cycles
  and the worst sustained latency at 336 (`make sustained`).
- 54 spare-cell groups of 19 cells are placed after global placement
  (specification, section 7.7; `flow/spares.tcl`), and the repair on the
  routed database (`make eco`) gives an endpoint under 5 ps of hold at
  FF a delay cell where setup at SS keeps 110 ps.
- The repair on the routed database also gives a late sample-port
  register far from its chain's last buffer a copy of that buffer
  (`flow/eco_port_clocks.tcl`), delays the clock of a register under
  8 ps of setup by one buffer where its launched paths and input hold
  have room (useful skew), and moves a spare flip-flop that misses the
  spare check's arrival bar onto a clock leaf of its branch that fits
  (`flow/eco_spares.tcl`).

- The repair's touched-net route holds every wire it does not reroute.
  It now also releases every wire that crosses a new, moved or resized
  cell on M1 to M3, with its guides kept (`flow/eco_release.tcl`), so
  that a new cell's pin access cannot land on a held wire of another
  net; `make eco-crossing-test` tests that rule.

Runs 20 and 21 laid out release 1.2 before the AHB-Lite reset repair
(`runs/run20_release.rst`, `runs/run21_eco.rst`). Run 23 is the layout
of the sources with the reset repair: the repair of `cd263ab` on run 22's
routed database (`runs/run22_release.rst`), whose earlier stages read the
same sources,
then `make final` and `make signoff` (`runs/run23_eco.rst`). It meets
every timing, clock, power, DRC, routing and LVS limit (setup +8.7 ps at
SS, hold +7.6 ps at FF, port skew 17.08 ps at SS). With the record
renewed, its sign-off gives
`SIGNOFF OPEN sao_engine (not signed off): 30 passed; open: equiv`: the
equivalence check leaves the spare flip-flops on gated branches
undecided under signoff 1.6d, a limit of the check listed in
`signoff/pending`. The spare check's arrival item fails for 10 of 108
spare flip-flops, so `make signoff` ends non-zero. Release 1.2 becomes a
release only when `make signoff` on a clean checkout ends with status 0.

## Targets and results

The table gives run 23's figures, the layout of release 1.2's sources
with the AHB-Lite reset repair, which is not signed off. Every figure
names the run that gave it. Runs are listed in `runs/runs.rst`, and each
has its record there (run 23 in `runs/run23_eco.rst`, run 22 in
`runs/run22_release.rst`, runs 20 and 21
in `runs/run20_release.rst` and `runs/run21_eco.rst`, release 1.1's run
18 in `runs/run18_release.rst`). SRAM-based figures rest on the kit's abstract,
typical-only fakeram views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained CTU period | at most 800 cycles (6,144/LANES + 32), 1,085 for 8K120 | 774 cycles, also over 134 CTUs back to back | run 23 sign-off, bench; `make sustained` |
| Decision latency | each link beat by max(t_end + 768, t_prev + 1) | every beat of every bench run within it; worst 260 cycles in the workload case, 336 over 134 CTUs back to back; header-only CTUs in a row 537 cycles inside; 25 stall scenarios of `stall_recovery` pass. Every CTU completed by its 768th sample beat also by max(t_end + 336, t_prev + 1), the bound that the hold on the completing beat gives (Interface Specification, section 11): 336 in case `hold`, where 11 completing beats wait, and over 134 CTUs, where 103 wait | run 23 sign-off, bench; `make sim` and `make sustained` at `6bfc151` |
| Window read latency | at most 6 cycles | 6 cycles | `make window` |
| Lanes | 6 to 10, planned 8 | 8 | `sao_pkg` |
| Testbench | every run passes; each fixed fault fails it | 12 of 12 (bench 16 of 16 items, 3.0 s of simulation); `make sim` 13 of 13 at `6bfc151`; the six faults of the sign-off configuration each fail it (faults 6 of 6) | run 23 sign-off, bench; `make sim`; `signoff --only faults` at `6bfc151` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | run 23 sign-off, mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | run 23 sign-off, coverage |
| Standard cells | about 50,000 (ceiling 100,000) | 92,742 after synthesis (87,925 logic), 103,420 placed | run 23 sign-off, size and placement |
| Die | 2:1, at most 73,291 um2 | 382.86 x 191.43 um (73,291 um2), utilization 50.5% | run 23 sign-off, placement |
| Setup at SS, routed | slack >= 0; the release's own margin +5 ps | +8.7 ps (func, `u_search.eval_rate_step[0]` to `u_search.g_eval[11].u_evaluator.increment[26]`); +325 ps (shift) | run 23 sign-off, slack |
| Hold, routed, every corner and mode | slack >= 0; own margin +5 ps at FF | +7.6 ps at FF (`scan_in[2]` to `u_window.g_column[0].column[505]`), +10.8 ps at TT, +6.7 ps at SS (`scan_in[6]` to `u_regs.resp_rdata[16]`) | run 23 sign-off, slack |
| Port skew | at most 47.05 ps from the mean arrival | 17.08 ps at SS (`u_input.port_data[122]`), 0 of 391 port registers over; 17.11 ps at TT, 17.51 ps at FF | run 23 sign-off, clocks |
| Clock slew | at most 60 ps at TT | 48.0 ps (`u_input.port_data[175]`), 0 of 17,878 clock pins over | run 23 sign-off, clocks |
| Electrical limits | within limits | 0 slew and 0 load misses; worst slew at SS 281 ps against 320 ps | run 23 sign-off, electrical |
| Crossings | every crossing declared and of its scheme | 702 crossings; `fab_rst_n` judged as an asynchronous reset input into its synchronizer, and its path to the `hreadyout` and `hresp` registers listed as scheme `other`, printed as not verified | run 23 sign-off, crossings |
| Repair on the routed database | no endpoint under +5 ps hold at FF | on run 22's routed database: 32 endpoints under the target and setup -4.4 ps at SS before; round 1 added 216 cells (206 delay cells, 6 useful-skew buffers), moved 2 spare flip-flops and swapped 14 Vt, and released 514 neighbours' and 642 crossing nets (62 clock nets) besides the 441 touched ones; its route took 32 min after one DRT-1231 retry (peak 43.4 GB), and its trim swapped `hold18507` to SLVT; round 2 added 1 delay cell (28 min, peak 43.8 GB); hold +7.60 ps at FF and setup +8.67 ps at SS after | run 23, `make eco` report |
| Routing | no marker | 0 shorts, 0 violations, 0 open nets; 696.4 mm of wire | run 23 sign-off, routing |
| DRC | no marker beyond the stock ones | 0 judged markers; the SRAMs are black boxes, and 53,313 markers in rules that stock blocks also break are not judged | run 23 sign-off, drc |
| LVS, RTL match, gate simulation | pass | pass (0 shorts, 0 of 102,870 nets open), pass, pass | run 23 sign-off |
| Equivalence with the synthesized netlist | pass | **open**: 40 spare flip-flops on gated branches undecided under signoff 1.6d, a limit of the check (`signoff/pending`) | run 23 sign-off, equiv |
| Static IR drop | at most 3% per rail | 2.77% VDD (19.4 mV), 2.22% VSS | run 23 sign-off, ir |
| Power | reported | 173.8 mW, SRAMs 136.1 mW (estimate) | run 23 sign-off, power, workload at TT |
| SLVT share, final | at most 25% of cells | 0.92% (952 of 103,420 cells) | run 23, `scripts/check_vt.py` on `6_final` |
| Reserved M7 tracks, final | no block shape on them | 0 hits on 1,995 reserved tracks in the GDS; floorplan check on the final database passes | run 23, `scripts/check_m7_gds.py`, `scripts/check_floorplan.tcl` |
| Scan shift on the final netlist | every chain shifts a pattern with no mismatch | pass: 8 chains (135 and 2,534 to 2,535 stages), 0 mismatches | run 23, `scripts/scan_shift.sh` on `6_final` |
| Four-state simulation | no control output unknown after reset | pass, and its bad-input copy fails | run 23, `make fourstate` |
| Bus-plan table, routed | every segment >= 0 at SS | pass: 19 buses, 65 segments, least 59 ps (`u_stats` statistics handoff to `u_search`); `doc/bus_plan.rst` | run 23, `scripts/bus_table.py` with the sign-off SS parasitics |
| Held-wire encoding, final | every clock wire kept exactly; a changed held wire named | pass | run 23, `make eco-hold-test` |
| Crossing wires in the repair | a new cell's crossing wires released; no short after the route | pass: the two wires over a delay cell's A pin released, 0 held wires changed, 0 shorts and 0 markers within 2 um; the stage before `cd263ab` fails it | run 23, `make eco-crossing-test` on `5_3_fillcell` |
| Ready inputs | reach only registers beside the port, the count from registers | valid flags, gate enables and load enables within 26 um of the ports; the release flags 245 to 255 um away (`sf_ready` +151.9 ps, `ec_ready` +64.9 ps of setup, flow constraints); least hold `ec_ready` +19.4 ps at FF | run 23, `make ready-paths` |
| Spare cells | every group complete, tied, open, dont_touch; every register within 30 um; each spare flop in a chain on its clock | every structural item passes (17,770 registers, worst 25.52 um); **the arrival item fails**: 98 of 108 spare flip-flops within their branch's span (run 22: 98, run 21: 94) | run 23, `make spares` |
| Hand-off views | LEF abstract and Liberty models checked | LEF: 548 pins as placed, equal to 1.1's, supplies on M8 and M9 only, 1,995 reserved M7 tracks free; Liberty within 0.00 ps of the flat layout with the sign-off derates at SS, TT and FF against 5 ps; with a BUFx2 at every input 7.44 ps optimistic (`smp_valid` input setup, `smp_ready` output hold), a listed miss | run 23, `make handoff` |

The cell count is well
above the plan's estimate of 50,000; the specification (section 6) gives
the count by unit and why the lane count stays at 8. The die of
382.86 x 191.43 um was sized at RTL freeze and is fixed in
`flow/config.mk` (specification, section 7.1).

## Known weaknesses

These were found by probes, runs or reasoning and are not yet fixed.

- Release 1.2 is not signed off. Run 23's sign-off met every timing,
  clock, electrical, power, DRC, routing and LVS limit, but the
  equivalence item below stays open and the spare check's arrival item
  fails, so `make signoff` ends non-zero.
- `make eco-crossing-test` catches the stage before `cd263ab` only by its
  selection items. In its cut-down block the route of that stage made no
  short at either place tried (`runs/run23_eco.rst`), so its no-short item
  would not catch a router that lands a pin's vias on a held wire. The
  rule was laid out once (run 23), whose routing and LVS checks found no
  short. It releases wires on M1
  to M3 and the vias from them, up to one site beyond the cell; a held
  wire on M4 or above stays held over a new cell.
- The equivalence check leaves the next state of the spare flip-flops
  on gated branches undecided (40 in runs 22 and 23, 43 in runs 20 and 21),
  because they have no counterpart in the
  synthesized netlist and hold their own state while the branch is gated.
  The RTL check passes with those points on random runs. Tried again
  with signoff 1.6d on runs 21, 22 and 23, the check left them undecided
  again. The row
  in `signoff/pending` starts with 'tool:', and the spare check's
  open-output item stands in.
- Setup at SS (+8.7 ps on run 23) rests on the repair: 6 useful-skew
  buffers ahead of the clock pins of registers under 8 ps (16 in run 21),
  and an SLVT delay cell on a path that the route left under the margin
  (`hold18507`, -0.5 ps before the trim of round 1). Each costs
  its register's input hold about 10 ps at FF, which the repair checks
  only against a room of 20 ps before the hold repair.
- The spare check's arrival item fails on run 23's final database for 10
  of 108 spare flip-flops (run 22: 10, run 21: 14, run 20: 21), so `make own-checks`
  and `make signoff` fail there. Six (spare_01's two, spare_30 and
  spare_31's free flops, spare_46's two) have no register of their
  branch within 30 um and hang on leaves that carry none either. The
  repair moved two flip-flops onto a fitting leaf (`flow/eco_spares.tcl`),
  and one of them, spare_40's gated flop, still misses its bar by 0.1 ps
  (289.9 ps against up to 289.8 ps at FF); spare_41's free flop and
  spare_43's two found no leaf. The groups need placing nearer registers
  of their branch, which is a new placement. The bar was not loosened.
- With both corners loaded, the port budgets count from one reference
  register for both corners, and port paths read 3.3 ps (run 18) to
  14.5 ps (run 20; 14.3 ps in run 21, 1.9 ps in run 22) away from the
  one-corner figures of the sign-off. The
  repair reads hold one corner a session and leaves port paths out of the
  flow's own hold repair (`de68c95`). The gate refuses a delay cell at an
  output port, so an output under 5 ps of hold at FF would fail the stage
  with no repair. In runs 20 and 22 no output port path read under 10 ps.
- Endpoints with less than 110 ps of setup at SS are refused a planned
  delay cell (1 bit of `u_search.u_reduce.cb_param` in run 22, 3 in run
  20, 15 in run 19) and are left to the repair's own hold buffers; one still under
  the target after the route fails the stage. The second round then has
  no cell to add.
- The repair's touched-net route peaks at 44 GB of the machine's 47 GB
  (run 23: 43.8 GB; run 21: 543 nets and 707 neighbours; run 20: 43.4
  GB), and on run 19
  it was killed by the kernel when other checks ran beside it. Nothing
  may run beside it; `make signoff` runs nothing beside it. On run 19 it
  stopped once with DRT-1231 on an untouched `scan_en` pin, and on runs
  22 and 23 on `u_window.station2_word[253]/SE`, whose net the retry
  routed too (peak 43.9 GB). Releasing the crossing wires (642 more nets
  in run 23's round 1) raised the first pass's violations from 54 to
  4,443, and the route still took 32 minutes. On run 21 it
  kept one short between a held wire's net and the clock net of a new
  useful-skew buffer, and the stage's fallback, which routes every signal
  wire again with the clock wires held, took 66 minutes more.
- Release 1.1 meets the +5 ps hold margin only because its ECO edit
  repaired released endpoints: the rebuild of 1.0.1 keeps +4.9 ps at FF
  (runs 17 and 18), on `u_stats.hand_count[286]` to
  `u_search.g_eval[6].u_evaluator.step_operand[1]`, and a delay cell in
  the edit lifts that endpoint to +40.5 ps (run 18). That rule is now the
  repair's on the routed database.
- The weaknesses of change ECO 1's stage (its route, its estimate of
  slew) are in the records of runs 15 to 18. That stage is no longer
  built (`eco/eco1`).
- The `left_cut` bit of the second header-queue entry can
  never change a decision: a header waits there only behind a CTU that it
  ends, so its `left_avail` is 0. The flop stays, because the entry is
  written as one header (found by reasoning while writing the cases).
- Each release flag of the output links sits beside its entry count,
  about 240 um west of its ready port (run 14), so `ec_ready` and
  `sf_ready` still cross the die to one register each. The valid flags
  and the output register's load enable sit within 15 um of the ports.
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
- A write cut by `fab_rst_n` lands whole only if the fall reaches the
  first stage of the reset synchronizer no later than the master's
  reset-driven change of `hwdata` reaches the write-data register at the
  first data-phase edge. The constraints bound `fab_rst_n` to 941 ps and
  let `hwdata` arrive with no delay, so they do not hold this order, and
  the zero-delay bench changes both at the same instant. This was found
  by reasoning and has no constraint, proof or measured figure yet. A
  fall that meets a `fab_clk` edge, which can leave the `hreadyout` and
  `hresp` registers unsettled for that edge, is not simulated either.
- The table of every cycle with `smp_ready` at 0 (Interface
  Specification, section 11) was written from the ready equation in
  `rtl/sao_input.sv`. No test checks that the list is complete; the bench
  checks the deadline of every link beat, the 336-cycle bound that the
  hold on the completing beat gives, and the CTU period.
- One control mutant survives the sign-off's mutants check
  (`strip_pending` held at 1 in `sao_window`), since that check simulates
  a netlist without assertions through port-level benches. `make formal`
  proves the invariant that makes it harmless on `sao_window` by
  k-induction, and proves the mutant false by property-directed
  reachability (a counterexample 740 cycles from the start).

Margins of run 23: setup at SS +8.7 ps (target +5), hold at FF +7.6 ps
(+5), port skew 29.97 ps under its limit (target 1 ps under), and every
bus-plan segment at least 59 ps (25 ps). All four meet their targets, as
release 1.1's run 18 and runs 21 and 22 did; run 20 missed setup and port skew.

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
| `make eco` | repair on the routed database, the stage between `route` and `final`: extraction, one-corner readings of hold at FF and setup at SS (`flow/eco_hold_read.tcl`) and the delay-cell plan (`flow/eco_hold_gate.py`), the spare flip-flop plan (`flow/eco_spares.tcl`), repair (`flow/eco.tcl`, with the late port registers of `flow/eco_port_clocks.tcl` and useful skew), detailed route of the touched nets with every other wire held (`flow/eco_route.tcl`, `flow/clock_wires.tcl`; if it does not complete, every signal wire is routed again with the clock wires held), extraction again and a Vt-swap trim (`flow/eco_trim.tcl`, `flow/eco_swap.tcl`), the readings again and the gate, and one more round of delay cells only if an endpoint is left under the target, which ends with its own trim (the trim may give a delay cell its SLVT flavour) |
| `make handoff` | builds the hand-off views from the final database into `build/handoff` and checks the LEF abstract and the Liberty models |
| `make spares`, `make spares-test` | the spare check on the final database; the same check on damaged copies, each of which must fail its item |
| `make power-groups` | the sign-off's power per instance by cell group, with the SRAM allowance on its own line, and a table it cannot read that must fail |
| `make eco-hold-test`, `make eco-crossing-test`, `make eco-hold-gate-test`, `make ready-paths` | the held-wire encoding on the final database, with a bad input; a delay cell placed under held M2 and M3 wires on the routed database, whose wires the repair must release and whose cut-down route must leave no short (about 6 min, `CHECK_PLACE` tries a given place); the repair's hold gate on kept readings; the paths from the ready inputs |
| `scripts/route_inputs.sh RESULTS` | checksums of the route's inputs and results, with the host and thread count, to compare two builds |
| `make formal` | the strip-read proof of the window sequencer (k-induction), and the mutant `strip_pending` held at 1 proved false with a counterexample (abc pdr) |
| `make layout-picture` | redraws `doc/layout_units.png` from the final placement |
| `make signoff` | builds the block to GDS and the hand-off views, runs the whole sign-off and the own checks (`make own-checks`), each whatever the others gave, and fails if any of them failed or the repair on the routed database failed |

The block is flat, so its sign-off timing is its flat timing.
