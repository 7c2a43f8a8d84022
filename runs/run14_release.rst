===========================
Run 14: release 1.0.1
===========================

``make signoff`` on a clean clone of commit ``590ea96`` with an empty
build folder and 14 threads, from 10:02 to 13:01 (2 h 59 min), with
the landing checks of ``f80d521`` and two ECO labs beside its first
hour. The run gave SIGNOFF PASS, every own check passed, ``make
handoff`` passed, and ``make signoff`` ended with status 0. This is
release 1.0.1 of the block.

Against release 1.0 (run 13, ``a2aff9b``) the commit changes three
things:

- the output links free a taken beat's entry one cycle later through a
  release flag, so the ready inputs no longer reach the entry count
  (``fbe8500``)
- the ECO's route holds every wire that it keeps as FIXED: the touched
  nets are routed with every other wire held, and the fallback reroutes
  the signal wires with the clock wires held; the ECO repairs below
  +5 ps and its Vt trim aims at +8 ps (``0645990``)
- the timing model carries the sign-off derates in its arcs and an
  early clock to output, and the hand-off check's limits are 5 ps
  (``341a8d6``)

Flow
====

Stage times (the logs' write times): synthesis 10:05, floorplan
10:09, placement 10:31, clock tree 10:42, global route 11:01, detailed
route 11:39, ECO 12:13 (edits 2 min, route 27 min, trim 1 min), final
and sign-off to 12:46, own checks and hand-off to 13:01. Placement ran
slower than in run 13 (22 against 14 minutes), as lab 18 and the
landing checks ran beside it.

The global-route hook ended at -1.27 ps of setup
(``u_stats.sum_acc[528]``) and +10.01 ps of hold (run 13: +10.03 and
+10.01). The detailed route read 25,778, 2,369 and 1,376 violations
after its first three iterations and 0 after the seventh (34 min,
peak 40.0 GB; run 13: 25,622, 2,304 and 1,055).

ECO
===

The stage's report (``5_4_eco.txt``)::

    before  setup   -11.7 ps (23)  hold    -4.3 ps (2)  slew 1  cap 0
    cells added 228 (224 HB4xp67_ASAP7_75t_L, 3 BUFx2_ASAP7_75t_SL, 1 BUFx24_ASAP7_75t_L)
    cells resized 3, Vt swapped 32, moved 1, removed 0
    nets with new connections or cells 531, their wires removed
    nets of cells beside a new or moved cell 646, their wires removed
    minutes 2 (edits)
    route: touched nets, and 0 more nets of 0 pins that stopped an earlier attempt (DRT-1231)
    held: 101364 wires as FIXED (2731 clock nets; 0 clock nets without a wire, the ECO's own)
    held wires changed by the route: 0 of 101364
    router markers 0
    minutes 27 (route, touched, held kept)
    after   setup    -2.3 ps (2)  hold     7.8 ps (0)  slew 0  cap 0
    trim: 12 Vt swaps for eco_swap.tcl (0 other changes undone)
    trimmed setup     8.2 ps (0)  hold     7.8 ps (0)  slew 0  cap 0
    swap: 12 Vt swaps applied to the routed database, every wire kept

The touched route needed no retry. Its router read 2,748, 159, 38, 1
and 0 violations and peaked at 44.8 GB of the machine's 47 GB, the
highest of any run (the full route: 40.0 GB). The 12 swaps are MAJx2
cells in the ``u_stats`` adders.

Sign-off
========

``signoff run signoff/sao_engine.toml`` (from ``make signoff``)::

    PASS  equiv        6 of 6 items passed, 261 s
    PASS  bench        16 of 16 items passed, 357 s
    PASS  lvs          7 of 7 items passed, 371 s
    PASS  slack        36 of 36 items passed, 441 s
    PASS  clocks       16 of 16 items passed, 930 s
    PASS  mutants      2 of 2 items passed, 1157 s
    PASS  routing      6 of 6 items passed, 1183 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sao_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table compares the main figures (``report.json``) with run 13.

=================================== =========================== ===========================
Figure                              Run 13 (release 1.0)        Run 14 (release 1.0.1)
=================================== =========================== ===========================
Setup at SS, func                   +5.729 ps                   +8.233 ps
Hold at FF                          +8.664 ps                   +6.627 ps
Hold at TT, SS                      +14.5, +22.3 ps             +13.1, +14.6 ps
Port skew at SS, func               46.95 ps of 47.05           40.97 ps of 47.05
Clock slew at TT                    42.9 ps                     41.0 ps
Clock latency, skew at SS           400.6, 95.9 ps              391.7, 116.5 ps
Wire, vias                          687,516 um, 982,933         695,595 um, 994,254
Router markers, DRC judged          0, 0                        0, 0
Static drop, VDD                    2.77%                       2.77%
Power at TT, workload               173.3 mW                    173.2 mW
Cells synthesized, placed           91,161, 100,952             91,589, 102,500
Utilization                         49.9%                       50.2%
Hold buffers (tree, global, final)  2,832, 3,562, 3,739         3,851, 4,296, 4,520
=================================== =========================== ===========================

The worst setup path is ``u_search.g_eval[6].u_evaluator.step_carry``
to ``delta[24]``; the worst hold path at FF is ``sf_ready`` to
``u_output.g_link[1].spare_valid``. The port skew's worst register is
``u_input.port_valid`` (432.7 ps against a mean of 391.7 ps). The
bench gave 774 cycles a CTU and a decision latency of 258 cycles, as
in run 13; mutants 100% and 95% in control, coverage 99.8% of lines
and 99.3% of branches.

The tree's skew rose from 95.9 to 116.5 ps at SS and the hold buffers
by about 1,000 at every stage, most in ``u_search`` and ``u_window``.
The netlist is new (428 cells more after synthesis, from the same
script), and the cause within the tree was not looked for.

Ready inputs
============

``make ready-paths`` with the flow's constraints (no derates), before
on run 13's final database and after on run 14's. Wire is the routed
length of the nets on the path, buffers the BUF and HB cells on it.

========= ================================ ================== ==================
Port      Endpoint                         Run 13             Run 14
========= ================================ ================== ==================
sf_ready  entry count ``used[1]``          +105.9 ps setup,   not reached
                                           259 um, 3 buffers
sf_ready  release flag ``released``        --                 +225.5 ps setup,
                                                              242 um, 3 buffers
sf_ready  ``spare_valid`` (worst hold)     +12.6 ps hold,     +8.7 ps hold,
                                           12 um, 1 buffer    8 um, 1 buffer
ec_ready  entry count ``used[1]``          +84.5 ps setup,    not reached
                                           250 um, 3 buffers
ec_ready  release flag ``released``        --                 +117.5 ps setup,
                                                              243 um, 3 buffers
ec_ready  worst setup                      +81.4 ps (ICG)     +104.9 ps (ICG)
========= ================================ ================== ==================

The bus-plan table with the sign-off parasitics gives the ready
segments 223 ps (``sf_ready``, 321 um) and 108 ps (``ec_ready``,
251 um); the rebuild of release 1.0 had read 13 ps on ``sf_ready``.
The valid flags and the load enable sit within 15 um of the ports, but
the placer put each release flag beside its entry count, about 240 um
to the west, so the ready inputs still cross the die to one register.

After the run, ``signoff run --record`` on the same build renewed
``runs/signoff.csv`` (SIGNOFF PASS, 28 checks, record not judged), and
``signoff run --release`` against the renewed record gave SIGNOFF PASS
with 29 checks, release true, record 20 of 20.

Own checks and hand-off
=======================

On run 14's final database and GDS:

- four-state simulation: FOURSTATE PASS
- SLVT share: 1.90% (1,950 of 102,500 cells), at most 25%
- scan shift: 8 chains (96 and 2,485 to 2,486 stages), 0 mismatches,
  410 s
- bus-plan table: 17 buses and 53 segments, least 42 ps
  (``u_input.bank_words`` to ``u_window``); ``doc/bus_plan.rst`` is
  this run's table
- reserved M7 tracks in the GDS: 0 hits on 1,995 tracks; floorplan
  check on the database passes
- ``make formal``: proof passes, mutant ``DONE (FAIL, rc=2)``
- ``make eco-hold-test``: 2,731 clock wires come back exactly after
  FIXED and ROUTED, and the bad input names the removed and the
  shortened held wire
- hand-off: the LEF check passed (548 pins as placed, 260 east, 108
  south, 178 west) and failed on the raw abstract. The Liberty check
  passed at SS, TT and FF, the model within 0.00 ps of the flat layout
  with the sign-off derates on every port check, and failed on the raw
  model and on the model with driving cells. The comparison with a
  BUFx2 at every input, a listed miss, reported FAIL: 7.53 ps
  optimistic (output hold, ``smp_ready``) and 7.12 ps pessimistic
  against 5 ps (run 13's layout: 8.1 ps).

Labs
====

Three labs ran on copies of run 13's edited database
(``5_4_eco_edit.odb``) at 12 threads, before and beside run 14:

- Lab 16, the full reroute with the clock wires kept as ROUTED, was
  stopped in its second iteration to free memory for lab 17. Whether
  the router moves ROUTED clock wires was therefore not measured.
- Lab 17, the touched route with all 100,319 other wires held: 1,591,
  75, 39 and 5 violations, then 2 for twelve iterations and 0 at the
  23rd; 26 min, peak 43.1 GB, 0 held wires changed, 687,518 um of
  wire. Its database was not written: its script was edited while the
  session ran, and the session read the changed file and stopped at
  the write.
- Lab 18, the fallback, with 97,573 signal wires removed and the 2,746
  clock wires held: 0 markers after eight iterations, 46 min (beside
  run 14's first stages), peak 38.6 GB, 0 held wires changed,
  686,225 um. Its extraction read setup +1.2 ps and hold
  +8.5 ps, and 5 Vt swaps took setup to +9.1 ps.

The encoding (``flow/clock_wires.tcl``) wrote 2,746 clock wires and
5,000 signal wires of run 13's routed database back with the same
operations and data, so holding and releasing a wire changes nothing
but its type.

Repeatability
=============

``scripts/route_inputs.sh`` on the build folders of runs 10, 12 and 13
gives the same checksums from ``3_place.odb`` to ``5_3_fillcell.odb``
(``5_1_grt.odb`` ``0e7df3f460fddcad``, ``route.guide``
``ee268fd076e7c757``), on this host (15 CPUs, AMD EPYC) with 14
threads. Run 14's are ``86c211114b7841ba`` and ``326fd2d9d71720a1`` for
the same two files, with 25,778 violations after the first router
iteration; its netlist is new, so it is not compared with run 13.

What was not done
=================

- The rebuild of release 1.0 that read 25,362 violations after the
  first iteration kept no files here, so its route inputs were not
  compared by checksum with run 13's, and the cause of that difference
  and of run 9's is not known.
- The tree's larger skew and the extra hold buffers were not traced.
