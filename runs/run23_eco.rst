=======================================================================
Run 23: the repair on run 22's routed database, crossing wires released
=======================================================================

Run 23 is the layout of the AHB-Lite reset repair (``8919cb5``) that
replaces run 22, whose final database held one short. It is the repair on
the routed database (``make eco``) with the stage of ``cd263ab`` on run
22's own routed database, then ``make final`` and ``make signoff``.

Run 22's stages up to the routed database (``5_3_fillcell.odb``) were
built from ``8919cb5`` with 12 threads. The sources that those stages read
are the same at ``cd263ab``: between the two commits only the repair's
scripts (``flow/eco*.tcl``, ``flow/run.sh``), the sign-off configuration's
pending list and crossing entry, and documents changed. Run 23 therefore
took a copy of run 22's build folder, removed every file of the repair and
of the final stage, and ran ``make final`` on a clean clone of ``cd263ab``
with 12 threads (22:08 to 23:52). The copied stages were reused, not
rebuilt (the flow's make found them up to date); a build from the sources
with 12 threads makes the same databases up to the routed one, as run 22
did. The clone then moved to ``7a5d37d``, which adds the stage's test, and
``make signoff`` ran with 14 threads (00:15 to 01:20) and ended with
status 2, from the spare checks below.

What changed in the repair
==========================

Round 1 of run 22 placed the delay cell ``hold18555`` at (236.79, 53.46)
um under an M3 wire of ``_006079_`` and an M2 wire of
``spare_15_flop_gated_qn``. The touched-net route holds every other wire
as FIXED; it stacked the A pin's vias on both wires and reported 0
markers, and the sign-off's routing and LVS checks found the short. The
router's own design-rule check (``drt::check_drc``) on run 22's final
database, run afterwards over the die, shows both as ``Short`` markers.

``cd263ab`` releases, in both rounds, every wire that crosses a new,
moved or resized cell: a net with a wire shape on M1, M2 or M3, or a via
whose bottom layer is one of them, over the cell's box widened by one site
on each side, loses its wire and keeps its guides, and is routed again
with the touched nets (``flow/eco_release.tcl``). Clock nets are released
too. On run 22's round-1 database the rule names 12 nets over
``hold18555``, ``_006079_`` and ``spare_15_flop_gated_qn`` among them.

Repair
======

The readings of the routed database are run 22's: 32 endpoints under the
5 ps hold target at FF (worst -14.60 ps at an input of an SRAM of the line
buffer) and setup -4.37 ps at SS. Round 1 made the same edits as run 22
and released more wires::

    cells added 216 (206 HB4xp67_ASAP7_75t_L, 9 BUFx2_ASAP7_75t_L, 1 BUFx8_ASAP7_75t_L)
    cells resized 1, Vt swapped 14, moved 0, removed 0
    nets with new connections or cells 441, their wires removed
    nets of cells beside a new or moved cell 514, their wires removed
    nets whose wires cross a new or moved cell on M1 to M3 642 (62 clock nets), their wires removed
      crossing: _006079_ over hold18555
      crossing: spare_15_flop_gated_qn over hold18555

The touched-net route stopped once with DRT-1231 on
``u_window.station2_word[253]/SE``, as in run 22, and the retry with that
net routed too completed in 32 minutes with 0 markers and every held
wire unchanged (peak 43.4 GB; the first pass read 4,443 violations, run
22's 54). The trim of ``73d20e7`` then gave ``hold18507`` its SLVT
flavour, as run 22's second round had by hand::

    after   setup    -0.5 ps (1)  hold     4.7 ps (0)  slew 0  cap 0
    trim: 1 delay cell flavours freed: HB4xp67_ASAP7_75t_SL
      hold18507 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL
    trimmed setup     8.7 ps (0)  hold     4.7 ps (0)  slew 0  cap 0

One endpoint read 4.67 ps of hold at FF, so round 2 added one delay cell
and released 2 neighbours' and 5 crossing nets (1 clock net); its route
took 28 minutes with 0 markers (peak 43.8 GB), and its trim found nothing
to do::

    after   setup     8.7 ps (0)  hold     8.3 ps (0)  slew 0  cap 0
      fast    func  hold   7.60 ...
      slow    func  setup  8.67 ...
    hold gate PASS: no endpoint under the 5 ps target at FF, one corner a session

Sign-off
========

``make signoff`` ran the hand-off views, the sign-off and the own checks.
The sign-off found no short (items of its ``report.json``)::

    routing  pass shorts : 0 shorts
    routing  pass rules : 0 violations
    routing  pass opens : 0 of 102868 signal nets open
    lvs      pass shorts : 0 shorts
    lvs      pass opens : 0 of 102870 nets open

and printed::

    FAIL  routing      6 of 8 items passed, 1176 s
            fail pending/shorts: nothing fails under the pending row sao_engine:routing:shorts: remove the row
            fail pending/rules/Short/*: nothing fails under the pending row sao_engine:routing:rules/Short/*: remove the row
    FAIL  lvs          7 of 8 items passed, 274 s
            fail pending/shorts: nothing fails under the pending row sao_engine:lvs:shorts: remove the row
    OPEN  equiv        5 of 6 items passed, 196 s
            error registers: 40 of 17852 registers' next states are undecided: spare_03_flop_gated, ...
    OPEN  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 1694, recorded as 1690 (within 0.02)
    SIGNOFF FAIL sao_engine (not signed off): 27 passed; failed: routing, lvs; open: equiv, record; not applicable: frozen, antenna, levels

The routing and LVS checks failed only on the three pending rows of run
22's short, which had nothing left to list; the rows were then removed
(``23859da``). ``signoff run signoff/sao_engine.toml --only exceptions
--record`` renewed the record's count of excepted endpoints to 1694
(below), and its row went too. The whole sign-off, run again at
``23859da`` on the same build (``--out build/signoff/final23``, 01:08 to
01:44), gave::

    PASS  lvs          7 of 7 items passed, 314 s
    PASS  routing      6 of 6 items passed, 1555 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN sao_engine (not signed off): 30 passed; open: equiv; not applicable: frozen, antenna, levels

=============================== ===================== =====================
Figure                          Run 22                Run 23
=============================== ===================== =====================
Cells after synthesis           92,742                92,742
Placed cells                    103,420               103,420
Setup at SS, func               +8.2 ps               +8.7 ps
Hold at FF, func                +8.0 ps               +7.6 ps
Hold at SS and TT               +8.6, +10.6 ps        +6.7, +10.8 ps
Port skew at SS (limit 47.05)   17.00 ps              17.08 ps
Port skew at TT and FF          17.04, 17.46 ps       17.11, 17.51 ps
Worst clock slew at TT          48.0 ps               48.0 ps
Wire length                     696.4 mm              696.4 mm
Static drop, VDD                2.77%                 2.77%
Power (workload at TT)          173.8 mW              173.8 mW
DRC, judged markers             0                     0
Shorts (routing, LVS)           2 markers, 1 short    0, 0
=============================== ===================== =====================

The worst setup path at SS runs from ``u_search.eval_rate_step[0]`` to
``u_search.g_eval[11].u_evaluator.increment[26]`` (+8.7 ps), the worst
hold path at FF from ``scan_in[2]`` to ``u_window.g_column[0].column[505]``
(+7.6 ps), and at SS from ``scan_in[6]`` to ``u_regs.resp_rdata[16]``
(+6.7 ps).

The excepted endpoints
======================

The record counts 1694 endpoints under an exception against 1690 recorded
before the reset repair. ``scripts/reset_endpoints.tcl`` lists the
endpoints of the max-delay paths from the two reset inputs on a final
database, with the flow's constraints. On run 21's final database (before
the repair) and on run 22's it gave::

    run 21  fab_rst_n  u_ahb.u_fab_reset_sync.stage$_DFF_P_/D
    run 22  fab_rst_n  u_ahb.hreadyout$_SDFF_PN1_/D
            fab_rst_n  u_ahb.hresp$_SDFF_PN0_/D
            fab_rst_n  u_ahb.u_fab_reset_sync.stage$_DFF_P_/D

and the same three endpoints from ``rst_n`` in both. The repair adds two
endpoints, the D pins of ``u_ahb.hreadyout`` and ``u_ahb.hresp``, and each
lies under both constraints on ``fab_rst_n``: ``set_max_delay 941`` and
``set_false_path -hold``. Two endpoints under two exceptions make the four
of the record's rise. That pairing is inferred from the constraints: the
sign-off reports only the count. The record's figure was renewed from
run 23 (above).

Hand-off and own checks
=======================

``make handoff`` passed: the LEF check (548 pins as placed, equal to
release 1.1's abstract) and the model check with the sign-off derates at
SS, TT and FF (within 0.00 ps). The comparison with a BUFx2 at every
input, a listed miss, read 7.44 ps optimistic (``smp_valid`` input setup
and ``smp_ready`` output hold).

The project's own checks on the final database (``make own-checks`` in
``make signoff``) gave the following results.

=================== ====================================================================
Check               Result
=================== ====================================================================
Four-state          pass
Vt share            SLVT 0.92% (952 of 103,420 cells)
Scan shift          pass, 8 chains (135 and 2,534 to 2,535 stages), 0 mismatches
Bus-plan table      pass, 19 buses, 65 segments, least 59 ps (statistics handoff), with
                    the SS parasitics of the second sign-off (``make bus-table``)
Reserved M7, GDS    pass, 0 hits; floorplan check on the final database passes
Formal              pass, the proof holds and its mutant fails by PDR
Held-wire encoding  pass
Crossing wires      pass (``make eco-crossing-test`` on ``5_3_fillcell.odb``): both
                    wires over the delay cell's A pin released, 0 of 1,006 held wires
                    changed, 0 shorts and 0 markers within 2 um
Ready inputs        release flags 245 to 255 um away, ``ec_ready`` +64.9 ps and
                    ``sf_ready`` +151.9 ps of setup; least hold ``ec_ready`` +19.4 ps
Power by group      173.765 mW, the table of the integration notes (section 8)
Spare cells         **fail**: every structural item passes (worst register 25.52 um),
                    98 of 108 spare flops in their bar (10 fail, listed in
                    ``signoff/pending``; ``spare_40_flop_gated`` 289.9 ps against
                    up to 289.8 ps)
Spare check test    **fail**, 15 of 16: every damaged copy fails its item, and the good
                    database does not pass because of the arrival item
=================== ====================================================================

The stage's test before the mend
================================

``make eco-crossing-test`` run with the stage of ``504b0db`` (the
selection moved into ``flow/eco_release.tcl``, nothing else changed) on
run 22's ``5_3_fillcell.odb`` failed: both wires over the delay cell's A
pin (``_016610_`` on M2, ``_016608_`` on M3) stayed held. Its cut-down
route made no short there all the same, and none at ``hold18555``'s own
place (``CHECK_PLACE``, wires of ``_075087_`` and ``_006079_``), so only
the selection items catch the old stage.

Not run
=======

No build from the sources at these commits ran the stages before the
repair again; run 23 reused run 22's, built with 12 threads from sources
that are unchanged. No fall of ``fab_rst_n`` that meets a ``fab_clk``
edge was simulated.
