===========================
Run 13: release 1.0
===========================

``make signoff`` on a clean clone of commit ``a2aff9b`` with an empty
build folder and 14 threads, from 00:42 to 03:24 (2 h 42 min). The code
and flow are those of ``b5ec317`` (``22b160c`` for the ECO stage); the
commits after it change documents only. The run gave SIGNOFF PASS, every
own check passed and ``make handoff`` passed, and ``make signoff`` ended
with status 0. This is release 1.0 of the block.

Repeatability
=============

Up to the ECO's detailed route, run 13 repeated run 12 (``782ea85``,
the same flow up to that point) bit for bit: ``4_cts.odb``,
``5_1_grt.odb``, ``5_2_route.odb`` and ``5_4_eco_routed.odb`` have the
same checksums in both build folders. The global-route hook ended at
+10.03 ps of setup and +10.01 ps of hold, the detailed route read 25,622,
2,304 and 1,055 violations after its first three iterations (36 min 33 s,
peak 40.5 GB), and the ECO's full reroute 25,392 and 2,415. At 14
threads the flow repeats; the differences between runs 9 and 10 remain
unexplained.

Stage times (the results' write times): synthesis 00:44, floorplan
00:48, placement 01:02, clock tree 01:11, global route 01:28, detailed
route 02:05, ECO 02:46 (edits 2 min, route 34 min, trim 1 min), final
and sign-off to 03:24 with the own checks and the hand-off.

ECO
===

The stage's report (``5_4_eco.txt``)::

    before  setup    -1.9 ps (1)  hold    -5.8 ps (21)  slew 14  cap 0
    cells added 180 (177 HB4xp67_ASAP7_75t_L, 1 BUFx2_ASAP7_75t_SL, 1 BUFx24_ASAP7_75t_L, 1 BUFx12f_ASAP7_75t_L)
    cells resized 0, Vt swapped 1, moved 0, removed 0
    nets with new connections or cells 371, their wires removed
    nets of cells beside a new or moved cell 401, their wires removed
    minutes 2 (edits)
    route: every signal wire removed (100319 nets), guides kept
    router markers 0
    minutes 34 (route, all)
    after   setup    -0.0 ps (1)  hold     8.7 ps (0)  slew 0  cap 0
    trim: 2 Vt swaps for eco_swap.tcl (0 other changes undone)
      _123744_ AOI21x1_ASAP7_75t_L -> AOI21x1_ASAP7_75t_SL
      place10076 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    trimmed setup     5.7 ps (0)  hold     8.7 ps (0)  slew 0  cap 0
    minutes 1 (trim)
    swap: 2 Vt swaps applied to the routed database, every wire kept

These are run 12's edits and swaps; the swaps are now applied in a plain
session (``flow/eco_swap.tcl``), and no net lost its wire.

Sign-off
========

``signoff run signoff/sao_engine.toml`` (from ``make signoff``)::

    PASS  lvs          7 of 7 items passed, 286 s
    PASS  electrical   13 of 13 items passed, 296 s
    PASS  parasitics   3 of 3 items passed, 297 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  clocks       16 of 16 items passed, 633 s
    PASS  drc          3 of 3 items passed, 922 s
    PASS  routing      6 of 6 items passed, 954 s
    PASS  mutants      2 of 2 items passed, 981 s
    PASS  ir           2 of 2 items passed, 985 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sao_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures (``report.json``):

- setup at SS in func +5.729 ps (``u_stats.increment_sum[632]`` to
  ``u_stats.sum_acc[1056]``), +158.3 ps at TT, +197.3 ps at FF; shift
  +305.0 ps at SS
- hold +8.664 ps at FF, +14.472 ps at TT, +22.284 ps at SS, in both modes
- port skew 46.95 ps at SS against 47.05 ps (``u_input.port_data[84]``
  at 447.6 ps, mean 400.6 ps), 0 of 391 port registers over; clock slew
  42.9 ps at TT; clock latency 400.6 ps and skew 95.9 ps at SS
- electrical: 0 slew and 0 load misses; routing 0 markers and 0 opens,
  687,516 um of wire, 982,933 vias; DRC 0 judged markers (53,306 stock)
- static drop 19.4 mV (2.77%) on VDD; power 173.3 mW at TT in the
  workload, SRAMs 136.2 mW, leakage 2.2 mW (estimates: typical-only SRAM
  views)
- 91,161 cells after synthesis (86,505 logic), 100,952 placed, die
  382.86 x 191.43 um (73,291 um2)
- bench 774 cycles a CTU, decision latency 258 cycles, header chain 539
  cycles inside the deadline; mutants 100% and 95% in control; coverage
  99.8% of lines and 99.3% of branches

Against run 12 the figures differ only in the wires of the five nets that
run 12 had lost (wire length 687,470 to 687,516 um, 982,831 to 982,933
vias) and below 0.001 ps in the clock and slack figures.

Own checks and hand-off
=======================

On run 13's final database and GDS:

- four-state simulation: FOURSTATE PASS
- SLVT share: 1.65% (1,670 of 100,952 cells), at most 25%
- scan shift: 8 chains (96 and 2,485 to 2,486 stages), 0 mismatches,
  337 s
- bus-plan table: 17 buses and 53 segments, least 68 ps (statistics
  handoff); ``doc/bus_plan.rst`` came out equal to the committed one
- reserved M7 tracks in the GDS: 0 hits on 1,995 tracks; floorplan check
  on the database passes
- ``make formal``: proof passes, mutant ``DONE (FAIL, rc=2)``
- hand-off: the LEF check passed (548 pins as placed, 260 east, 108
  south, 178 west; supplies on M8 and M9 only; the reserved tracks free)
  and failed on the raw abstract; the Liberty check passed at SS, TT and
  FF (with the sign-off derates at most 33.79 ps optimistic at SS on
  ``sf_ready``, against 35 ps; 25.30 ps at TT against 30; 20.52 ps at FF
  against 25) and failed on the model with driving cells

``make hold-classes`` on the same build folder: 2,832 hold buffers after
the tree, 3,562 at global route and 3,739 in the final database (SRAM
inputs 0, scan 310, ports 255, other 3,174), as in run 10.

Record of figures
=================

``signoff run signoff/sao_engine.toml --record`` on run 13's clone and
build folder (its own output folder, 12 threads) gave SIGNOFF PASS with
28 checks passed (record not applicable in a recording run) and wrote 18
figures to ``runs/signoff.csv``, which had held run 7's. The changed
rows: setup slack 3.784 to 5.729 ps, hold slack -8.496 to +8.664 ps (run
7's record), cell area 15,330.1 to 15,340.2 um2, power 173.132 to
173.337 mW, wire length 678,421 to 687,516 um.

Release bars
============

After the record, ``signoff run signoff/sao_engine.toml --release`` on
the same clone and build folder (its own output folder, 14 threads), which
applies the release bars and compares the figures with the renewed
record::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sao_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` reads verdict PASS with release true, and the same
figures as the run's own sign-off (setup +5.729 ps, hold +8.664 ps).

What stays open
===============

- The ECO reroutes every signal wire on the kept guides (34 minutes);
  the touched-net route stops on DRT-1231 (runs 11 and 12 record).
- Port skew has 0.1 ps of margin (46.95 ps against 47.05 ps).
- Detailed routing peaks at 40.5 GB of the machine's 47 GB.
