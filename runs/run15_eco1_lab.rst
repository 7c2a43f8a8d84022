===========================================
Run 15: ECO 1 on the release 1.0.1 database
===========================================

The stages of ECO 1 were run in a lab build on the final database of run
14 (release 1.0.1), copied from its build folder, with the code of
``8580413`` and the make targets of ``b5a5280``. This is not a clean
``make signoff``: the database of 1.0.1 was not rebuilt. The first route
did not complete, and the edit was fixed and run again.

Function
========

The patch (``47ca1fe``) passed on its copy of the sources. The figures
are those of the patched worktree and of a trial of the ECO's sign-off
configuration with ``--only design,bench,faults``.

===================================== ======================================
Check                                 Result
===================================== ======================================
``make model-test``                   42 passed
``make cases-check``                  passed
``make sim``                          13 of 13, 774 cycles a CTU, latency 258
``make window``                       passed, 6 cycles
Sign-off bench                        16 of 16 items (12 runs)
Sign-off mutants                      30 of 30, 19 of 20 in control
Sign-off coverage                     99.82% of lines, 99.33% of branches
Sign-off faults (ECO configuration)   4 of 4 fail the bench
Bench on the RTL of 1.0.1             framing fails at ec beats 13, 16, 17,
                                      19, 22, 24, 25 and 35
Four-state and formal in the copy     passed
===================================== ======================================

The landing checks of ``47ca1fe`` passed, 13 of 13 in 20 min 9 s, with
the bench of the patched copy as a fourth stream, beside the labs of the
route.

Edit
====

``flow/eco1_edit.tcl`` ran in 7 minutes at 4 threads. Its report
(``eco1_edit.txt``)::

    Cells added 106: 14 SDFHx1, 70 gates, 8 buffers, 14 HB4xp67
    Cells removed by the sweep 6: _151221_, _151222_, _151223_, _151224_, hold20423, hold20424
    Fillers removed under new cells 153
    Nets touched 161, of which 7 clock nets
    Scan chain lengths before 96 2486 2486 2486 2485 2486 2486 2486, after 96 2488 2488 2488 2487 2488 2488 2488
    port_skew        PASS 40.96 ps, limit 47.05

The 14 flops sit on six ``clk`` leaves and one leaf of the handoff gate,
two to a leaf, none of which drives a port-chain buffer or a port
register. Before routing, setup read +8.23 ps at SS and hold +7.83 ps at
FF with the start's extraction on every released net; with global-route
estimates on every touched net, hold read -0.02 ps
(``u_input.port_data[159]/SI``), where the same estimate reads -3.14 ps on
the unedited database. The new paths had at least +423 ps of setup and
+10.05 ps of hold. ``scripts/eco1_check.tcl`` passed: 14 new flops with
their synthesized names, 159 start cells removed (153 fillers, 6 swept),
no released cell moved, 161 nets changed and listed.

Route
=====

The route of 1.0.1's ECO held every kept wire as FIXED and peaked at
44.8 GB. Held as FIXED, a wire is a net to the router, and each worker
of a batch (about a quarter of the die) keeps a copy of every net in its
region until the batch ends. Fewer threads did not lower the peak (36.1 GB
at 8 threads, stopped 10 to 20% into the first pass), nor did smaller
workers (32.7 GB at 20% and rising). ``flow/eco1_route.sh`` therefore
routes in a session read from DEF, where every held wire but the 113 on a
non-default rule is a special wire, and splices the routed wiring into the
edited database. On run 14's own ECO edit it took 28.6 minutes at 8
threads, peaked at 28.2 GB, and ended with 0 markers and 0 of 101,364
held wires changed.

On the ECO 1 edit the route did not converge::

    nets to route 161 (161 listed, 0 without a wire and not listed), 3248 guides
    held: 102471 wires as special wires (1917639 boxes), 113 wires on a non-default rule as FIXED
    route: detailed route 25.6 minutes
    router markers 16
    route minutes 26.4, peak 23.6 GB
    FAIL

The markers (15 shorts on M2, 1 on M3) stayed at 16 from the seventh
iteration on, in a first attempt that was stopped in its tenth iteration
after 31 minutes and in a second one limited to nine iterations. Each
short joins a routed net with a held wire. Held wires of released nets
run on M2, with their vias, over the footprints of new cells placed in
filler space (for example ``net10986`` over ``eco1_129902`` at
123.66, 78.03 um), and as special wires they cannot move, so the new
cells' pins cannot be reached without a short. One of them is a clock
wire (``clknet_leaf_15_u_window.g_column[1].column_clk``). The ECO of
1.0.1 removed the wires of every net of the cells beside a new cell, and
the route on run 14's edit converged for that reason.

Fix
===

The edit now leaves a filler in place where a held clock wire runs on M1
or M2 within one M2 pitch of it, and removes the wire of every held
signal net with an M1 or M2 shape or a VIA12 or VIA23 via inside a new
cell's footprint widened by one M2 pitch, so that the route routes it
again on its guides (``580e08b``). ``scripts/eco1_check.tcl`` fails when
such a net keeps its wire (193 nets on the first edit). The edit again
added 106 cells, and its reports read::

    Fillers removed under new cells 147 (5_eco1_fillers.txt)
    Nets touched 329, of which 7 clock nets (5_eco1_nets.txt)
    Held nets over new cells rerouted 168
    nets_rerouted    PASS 329 nets to route, 168 of them held nets over new cells, at most 1000
    held_wires   PASS 0 held nets over new cells

The route then converged (915, 96, 19, 1, 1 and 0 violations after its
first six iterations)::

    nets to route 329 (329 listed, 0 without a wire and not listed), 8962 guides
    held: 102303 wires as special wires (1904302 boxes), 113 wires on a non-default rule as FIXED
    route: detailed route 20.9 minutes
    router markers 0
    held wires compared 102416, changed 0
    fillers placed 9
    minutes 22.4 in all, peak 24.3 GB (largest session)
    PASS

The flow's finish (6.7 minutes) and GDS merge wrote the final database
and GDS of release 1.1.

Sign-off
========

``signoff run signoff/sao_engine_eco1.toml`` on the lab build gave
SIGNOFF FAIL: 26 checks passed, and frozen, electrical, faults and record
failed::

    FAIL  frozen       5 of 6 items passed, 282 s
            fail listed: 147 frozen.except names that match no change: FILLER_233_1591, ...
    PASS  equiv        6 of 6 items passed, 311 s
    FAIL  electrical   11 of 13 items passed, 368 s
            fail slew/func/SS: 8 pins over; worst eco1_hold20656/A 0.4532 ns (at most 0.32), _150846_/C 0.4374 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 376 s
    PASS  clocks       16 of 16 items passed, 936 s
    PASS  drc          3 of 3 items passed, 1199 s
    PASS  goals        5 of 5 items passed, 0 s

Every other check that ran passed: size, structure, placement, grid,
crossings, design, bench, coverage, parasitics, corners, LVS, macros,
gate simulation, exceptions, constrained, SDC, RTL, power, routing,
mutants (the known ``strip_pending`` survivor) and IR drop. Lock was not
applicable in the lab folder, which has no locked copy beside it. Setup
read +6.8 ps at SS (``u_search.g_eval[1].u_evaluator.step_operand[0]`` to
``delta[24]``; run 14: +8.2 ps) and hold +6.8 ps at FF (``sf_ready`` to
``u_output.g_link[1].spare_valid``; run 14: +6.6 ps).

Two faults (``drop_left_cut``, ``drop_up_cut``) failed because no bench
item went from pass to fail: once the build passes 3 GB, the check's
copies leave out built files over 1 MB, among them the patched copy's
``columns`` case, so the framing run could not open it in the clean copy
either. The two inverting faults still failed other runs. Each fault now
names that file under ``needs``, and a run of the faults check alone then
passed, 4 of 4. Record failed because
``runs/signoff.csv`` has no row for ``sao_engine_eco1`` yet, which
``--record`` writes once release 1.1 passes.

The frozen check does not count filler cells, so the 147 listed fillers
matched no change; the configuration now lists only the 6 swept gates and
the 14 new flops, and a run of the frozen check alone with that
configuration passed (6 of 6 items; 6 placement and 14 clock-tree
changes allowed). The slew misses lie on two nets: the outputs of
``u_search.rate_index_restart`` (453 ps at a new hold buffer's input) and
``u_search.result[505]`` (347 and 330 ps), SDFHx1 outputs that the copied
cones load from far away. The edit repaired slew on estimated wires, which
was not enough.

The own checks ran in the patched copy on the ECO database: SLVT 1.90%,
scan shift through all eight chains (96 and 2,487 to 2,488 stages, 0
mismatches), 0 hits on the 1,995 reserved M7 tracks, the floorplan check,
ready paths (``sf_ready`` hold +5.9 ps to its spare flag with the flow's
constraints), four-state simulation and the formal proof passed, and the
bus-plan table passed with 17 buses, 56 segments and at least 43 ps.
The clock-wire comparison with release 1.0.1 passed: only the 7 listed
leaves differ, and a shortened unlisted wire is named. The hand-off views
of the ECO database passed their checks (LEF, Liberty at SS, TT and FF),
the comparison with a BUFx2 at every input reported FAIL as in 1.0.1, and
the LEF's outline and 548 pins equal release 1.0.1's.

Open
====

- The slew misses on the two ``u_search`` outputs, then a clean
  ``make signoff``.
- Each fix above changes the edit, so the route and the sign-off must
  run again.
