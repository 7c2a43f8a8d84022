=================================================
Run 17: make signoff of release 1.0.1 and ECO 1
=================================================

Run 17 is ``make signoff`` on a clean clone of ``9a3ee92`` with an empty
build folder and 14 threads, on the 15-CPU host of runs 13 and 14. It
started at 20:27 and ended at 01:11 (4 h 44 min) with status 2 from make.
The clone was moved to ``8cda827`` and then to ``44db28b`` while release
1.0.1 was being built, before the ECO 1 stage began. Those commits change
only ``flow/eco1_edit.tcl``, ``scripts/eco1_spef.py`` and the edit's
bad-input test, none of them an input of the 1.0.1 build, so run 17 is
the build that a clean clone of ``44db28b`` gives.

Release 1.0.1
=============

The rebuild signed off with SIGNOFF PASS (29 checks; frozen, antenna,
rebuilt, levels and faults do not apply), and record passed against run
14's row. Its figures differ slightly from run 14's, since the build
differs from the clock tree on: ``3_place.odb`` has run 14's checksum,
``4_cts.odb`` and every later database do not.

=============================== ================== ==================
Figure                          Run 14             Run 17
=============================== ================== ==================
Global route WNS                -1.3 ps            -1.3 ps
ECO before, setup and hold      -11.7, -4.3 ps     -11.2, -3.6 ps
ECO cells added                 228                207
Setup at SS, sign-off           +8.2 ps            +8.6 ps
Hold at FF, sign-off            +6.6 ps            +4.9 ps
Port skew at SS (func)          40.97 ps           40.35 ps
Power at TT                     173.2 mW           173.2 mW
=============================== ================== ==================

Hold at FF ends 0.1 ps under the flow's +5 ps aim; the ECO stage ended
there too (``after setup 1.0 ps, hold 4.9 ps``). The path runs from
``u_stats.hand_count[286]`` to
``u_search.g_eval[6].u_evaluator.step_operand[1]``. Every own check
(four-state simulation, SLVT 1.90%, scan shift through 8 chains with 0
mismatches, bus-plan table, reserved M7 tracks, floorplan, formal proof,
held-wire encoding, ready paths) and the hand-off passed, with the
BUFx2 comparison a listed FAIL as before.

ECO 1
=====

The edit (9 minutes at 4 threads) read the start at setup +8.61 ps and
hold +4.87 ps. The design-wide gate of ``8cda827`` required 5 ps and
would have failed this edit although it changed nothing on that path;
``44db28b`` keeps the 5 ps targets or the start's own figure where the
start lies below::

    Cells added 107: 14 SDFHx1, 70 gates, 13 BUFx2 (branches), 8 BUFx3, 2 BUFx6f
    Branch buffers 13, on released nets whose new loads lie over 15.0 um from the driver's pin
    new_paths        PASS setup 409.42 ps, hold 10.14 ps, targets 5.0 and 5.0
    all_paths        PASS setup 8.61 ps, hold 4.87 ps, extracted view; at least 5.00 and 4.87
    port_skew        PASS 40.34 ps, limit 47.05
    electrical       PASS ... estimated 0 slew and 0 capacitance pins over the limit,
                     worst touched-net slew 262.8 ps at u_input.port_data[100]$_DFF_P_/SI

The route converged (835, 111, 76, 3, 3 and 0 violations)::

    nets to route 352 (352 listed, 0 without a wire and not listed), 9079 guides
    held: 102260 wires as special wires (1902094 boxes), 113 wires on a non-default rule as FIXED
    route: detailed route 27.0 minutes
    router markers 0
    held wires compared 102373, changed 0
    minutes 28.8 in all, peak 24.7 GB (largest session)
    PASS

Sign-off
========

``signoff run signoff/sao_engine_eco1.toml`` in ``make signoff`` gave
SIGNOFF FAIL with 30 checks passed and record failed::

    PASS  frozen       6 of 6 items passed, 316 s
    PASS  electrical   13 of 13 items passed, 370 s
    PASS  slack        36 of 36 items passed, 386 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 578 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sao_engine_eco1: run once with --record, and commit it

Setup read +7.2 ps at SS (``u_search.g_eval[1].u_evaluator.step_operand[0]``
to ``delta[24]``), hold +4.9 ps at FF (the path of 1.0.1 above), port
skew 41.05 ps at SS, and the worst slew at SS 314.1 ps at
``u_input.bank_cut[2]/SI`` against 320 ps. The ECO's goals read 107
cells added and 353 nets rerouted, and frozen found no change beyond the
14 new flops and the 6 swept gates.

The own checks in the patched copy passed (SLVT 1.90%, scan shift
through 8 chains of 96 and 2,487 to 2,488 stages with 0 mismatches, 0 M7
hits, floorplan, four-state, formal, ready paths, bus-plan table with 56
segments and at least 51 ps). The clock-wire comparison with 1.0.1
passed with only the 7 listed leaves changed, the hand-off views of 1.1
passed their checks, and the LEF's outline and 548 pins equal 1.0.1's.

On the same build, ``signoff run --record`` gave SIGNOFF PASS (30 checks,
record not judged) and wrote the 18 rows of ``sao_engine_eco1`` to
``runs/signoff.csv``. ``signoff run --release`` then gave
SIGNOFF PASS with 31 checks, record 20 of 20 against that row::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sao_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Open
====

- Hold at FF +4.9 ps, under the flow's +5 ps aim by 0.1 ps, in 1.0.1's
  rebuild and in 1.1.
- The slew at ``u_input.bank_cut[2]/SI`` (314.1 ps) lies 51 ps above the
  edit's worst estimate, 6 ps under the limit.
- The clock tree step did not repeat run 14's result at the same thread
  count on the same host; the cause was not traced.
