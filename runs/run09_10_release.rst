=============================================
Runs 9 and 10: the clock leaf fix and release
=============================================

Run 9 is ``make signoff`` on a clean clone of commit ``6b48380`` with an
empty build folder and 14 threads, from 13:03 to 16:01. It is the first
run through routing of the leaf split of ``57f1d41``, and its hand-off
runs the timing model check at every corner before failing. Run 10 is
``make signoff`` on a clean clone of commit ``e615eb6`` with an empty
build folder and 14 threads, started at 15:51 (its sign-off ended at
18:31). Commit ``e615eb6`` differs
from ``6b48380`` only in removing ``signoff/pending``, which run 9's
sign-off asked for.

Clock leaves at global route
============================

The global-route hook's leaf split now takes a net with a single register.
Of the run 9 hook's 21 split leaves, one is the net that failed run 8::

    clock_leaves: clknet_3_5__leaf_u_input.u_word_gate.gated_clk (1 registers, 85 ps) split into 1 groups, copies of BUFx8_ASAP7_75t_L
    clock_leaves: 71 clock buffers added on 21 leaves
    port_skew: 0 chains delayed, mean arrival 478.9 ps
    worst slack max 10.03
    worst slack min 10.01

Global route ended with no overflow. The slacks at the end of the hook
are those of run 8 to the hundredth of a picosecond; the split added one
buffer more than in run 8 (71 against 70).

Detailed route and ECO
======================

Detailed routing took 38 min 50 s (40.6 GB peak) and ended with 0
markers. The ECO stage extracted the routed database in a session of its
own and repaired from that extraction::

    before  setup     1.5 ps (0)  hold    -6.8 ps (22)  slew 3  cap 0
    cells added 188 (186 HB4xp67_ASAP7_75t_L, 1 BUFx2_ASAP7_75t_SL, 1 BUFx12f_ASAP7_75t_L)
    cells resized 0, Vt swapped 2, moved 0, removed 0
    nets with new connections or cells 383, every signal net rerouted
    router markers 0
    after   setup     4.5 ps (0)  hold     9.1 ps (0)  slew 0  cap 0
    minutes 42

Its detailed route of every signal wire took 35 min 52 s with a peak of
42.2 GB; the machine's memory in use peaked at 42.9 GB of 47 GB (monitor
log of the run). The whole ECO stage took 42 minutes.

Sign-off of run 9
=================

The sign-off inside ``make signoff`` passed every check of the design and
failed only on the pending list::

    FAIL  clocks       16 of 17 items passed, 901 s
            fail pending/slew/*: nothing fails under the pending row sao_engine:clocks:slew/*: remove the row
    SIGNOFF FAIL sao_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The clock slew that the row listed is met: 42.6 ps at TT against 60 ps,
worst on ``u_input.staged1[132]``, 0 of 17,495 pins over (run 8: 76.1 ps
on ``u_input.wr_data[263]``). Commit ``e615eb6`` removes the pending list.

A second sign-off of the same database at ``e615eb6`` with the release
bars (``signoff run --release -j 4``) was started beside run 10 and
stopped by hand after its first 13 checks had passed, to keep the memory
free for the detailed routing of run 10. It gave no verdict.

The table compares run 9 with run 8. Timing is the sign-off's own.

=============================== =================== ===================
Figure                          Run 8               Run 9
=============================== =================== ===================
Cells after synthesis           91,161              91,161
Placed cells                    100,934             100,960
Utilization                     49.9%               49.9%
Signal wire                     687.4 mm            687.6 mm
Router and DRC markers          0 and 0             0 and 0
Setup, func, SS                 +4.8 ps             +4.5 ps
Setup, shift, SS                +310 ps             +311 ps
Hold, FF                        +7.2 ps             +9.1 ps
Hold, TT                        +14.5 ps            +14.5 ps
Hold, SS                        +24.3 ps            +23.1 ps
Slew misses, SS                 0                   0 (worst 311.6 ps
                                                    against 320)
Worst clock slew, TT            76.1 ps (limit 60)  42.6 ps
Port skew, SS                   46.0 ps (limit      46.5 ps (limit
                                47.05)              47.05)
Static drop, VDD and VSS        2.77%, 2.22%        2.77%, 2.22%
Power, workload at TT           173.3 mW            173.3 mW
Mutants, control mutants        100%, 95%           100%, 95%
Coverage, lines and branches    99.8%, 99.3%        99.8%, 99.3%
=============================== =================== ===================

The port skew passes with 0.58 ps to spare: ``u_input.port_data[84]``
arrives 46.5 ps after the mean at SS (447.3 ps against 400.8 ps). The
worst setup path is inside ``u_stats`` (``increment_sum[637]`` to
``sum_acc[1056]``), the worst hold path at FF is ``haddr[0]`` into
``u_ahb.addr_q[0]`` (+9.1 ps), and the worst slew is on the scan enable
of the ``u_input`` word gate (311.6 ps at SS against 320 ps).

Own checks and hand-off of run 9
================================

Every own check passed on the run 9 final database and GDS:
``scripts/fourstate.sh``, ``scripts/check_vt.py`` (SLVT 1,669 cells,
1.65%), ``scripts/scan_shift.sh`` (8 chains of 96 and 2,485 to 2,486
stages, 0 mismatches, simulated in 461 s), the bus-plan table (17 buses,
53 segments, least 12 ps on the output link ready, ``sf_ready`` to
``u_output``), ``scripts/check_m7_gds.py`` (0 hits on 1,995 reserved
tracks), ``scripts/check_floorplan.tcl`` on the final database and
``make formal`` (the proof passes and fails on the mutant).

``make handoff`` built every view. The LEF check passed (548 pins as
placed, supplies on M8 and M9 only, every reserved M7 track free, and the
raw abstract failed on the reserved tracks as it must). The timing model
check ran at all three corners: FF and TT passed, SS failed on the same
input as in run 8, and the model with driving cells failed on 2,663
items, as it must::

    SS  failures  2 (2 optimistic by more than 35.0 ps)
          sf_ready ocv_max_rise: optimistic by more than 35.0 ps (+38.64 ps)
          sf_ready ocv_max_fall: optimistic by more than 35.0 ps (+38.88 ps)
    FF  most optimistic with derates +23.17 ps (sf_ready), limit 25 ps: PASS
    TT  most optimistic with derates +28.93 ps (sf_ready), limit 30 ps: PASS

Without derates every input of the model matches the flat timing within
0.005 ps at each corner. The model is written without derates, and the
sign-off derates (5% late on data, 5% early on the capturing clock) then
weigh most on ``sf_ready``, whose path to ``u_output`` is the longest
input path of the block (329 um, 12 ps of setup slack at SS in the bus
table). ``make signoff`` of run 9 therefore ended with an error.

Run 10
======

Run 10 is ``make signoff`` on a clean clone of ``e615eb6`` with an empty
build folder and 14 threads, started at 15:51. Its synthesis and
placement databases are the same files as those of run 9. From the clock
tree on, the logs of the tree and of global route are the same as run 9's
line for line (the hook's figures above included), but the database
files differ, and detailed routing read 25,622 markers after its first
iteration against 25,361 in run 9. The cause was not found. Detailed
routing took 38 min 30 s (40.4 GB peak) and ended with 0 markers. The
ECO's report::

    before  setup    -1.9 ps (1)  hold    -5.8 ps (21)  slew 14  cap 0
    cells added 180 (177 HB4xp67_ASAP7_75t_L, 1 BUFx2_ASAP7_75t_SL, 1 BUFx24_ASAP7_75t_L, 1 BUFx12f_ASAP7_75t_L)
    cells resized 0, Vt swapped 1, moved 0, removed 0
    nets with new connections or cells 371, every signal net rerouted
    router markers 0
    after   setup    -0.0 ps (1)  hold     8.7 ps (0)  slew 0  cap 0
    minutes 38

Its repair brought every setup endpoint to at least +10.2 ps in its own
view (the extraction, with the changed nets estimated) and every hold
endpoint to +10.0 ps. After the full reroute the extraction read one
endpoint at -0.0 ps, and the sign-off::

    FAIL  slack        35 of 36 items passed, 292 s
            fail setup/func/SS: -2e-05 ns (at least 0), u_search.g_eval[7].u_evaluator.best_cost[1]$_DFFE_PP_/QN to u_search.g_eval[7].u_evaluator.best_cost[11]$_DFFE_PP_/D; 1 of 36928 endpoints miss, by 2e-05 ns in all
    SIGNOFF FAIL sao_engine (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

That path was not among the nine endpoints that the ECO repaired. The
full reroute gives every net new wiring, which the router chooses without
timing, so a path that the ECO left alone can lose several picoseconds;
this one lost at least 10.2 ps. Rerouting only the nets that the ECO
touches would keep such paths as they were; the router has not yet
completed such a reroute (runs 7 and 8). The miss is listed in
``signoff/pending``.

Every other figure of run 10 is within a few tenths of a picosecond of
run 9: hold +8.7 ps at FF, +14.5 ps at TT, +22.3 ps at SS; setup +305 ps
in shift at SS; port skew 46.95 ps at SS against 47.05 ps (0.1 ps to
spare, ``u_input.port_data[84]`` again); clock slew 42.9 ps at TT; 0
electrical misses; 0 router and DRC markers, 687.5 mm of wire; static drop
2.77% and 2.22%; 173.3 mW; 100,952 placed cells. ``make signoff`` ended
at 18:40 with an error from the sign-off alone.

Every own check passed on the run 10 final database and GDS: four-state
simulation, SLVT 1,668 cells (1.65%), scan shift (8 chains, 0
mismatches, 320 s), the bus-plan table (17 buses, 53 segments, least
68 ps on the statistics handoff, ``sf_ready`` at 106 ps with 3 repeaters
where run 9 had 12 ps with 4), M7 in the GDS (0 hits), the floorplan
check and ``make formal``. The hand-off passed at every corner: the LEF
check, and the timing model check with at most 33.8 ps of optimism at SS
(``sf_ready``, limit 35 ps), 25.3 ps at TT and 20.5 ps at FF; the model
with driving cells failed on 2,665 items, as it must. ``make
hold-classes`` on run 10: 2,832 hold buffers after the tree, 3,562 after
global route and 3,739 in the final database (SRAM inputs 0, scan 310,
ports 255, other 3,174).

On both runs the formal check's mutant step ends UNKNOWN (sby return code
4): the base case passes to depth 4 and the induction step fails, which
the Makefile counts as the mutant caught. That shows that the invariant
no longer closes by induction on the mutant, not a failing trace from
reset.

What failed or went unchecked
=============================

Run 10, the clean run of ``e615eb6``, missed setup by 0.02 ps on one
endpoint, so no release was made. Run 9 passed every check of the design
but ran at ``6b48380``, whose pending list the sign-off rejected. The
hand-off's timing model check failed at SS in run 9 (``sf_ready``, +38.9
ps against 35 ps) and passed in run 10 (+33.8 ps). The ECO still reroutes every wire. The port skew has
0.1 ps to spare in run 10. Why two runs of the same inputs differ from the
clock tree on was not found.
