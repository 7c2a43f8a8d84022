==========================================================
Run 18: make signoff of release 1.0.1 and ECO 1 (release)
==========================================================

Run 18 is ``make signoff`` on a clean clone of ``04d3f6a`` with an empty
build folder and 14 threads, on the host of runs 13 to 17. It started at
03:02 and ended at 08:21 (5 h 19 min) with status 0. The clone
stayed at ``04d3f6a`` for the whole run. A first start at ``2eb53a6`` was
stopped in global placement, 17 minutes in, once ``04d3f6a`` was
committed, so that the release commit is the commit that the run built.

Release 1.0.1
=============

The rebuild repeated run 17: ``3_place.odb``, ``4_cts.odb``,
``5_2_route.odb``, ``5_3_fillcell.odb`` and ``6_final.odb`` have run 17's
checksums, so the clock tree step repeated at 14 threads on this host
(run 14's tree differed from run 17's; that cause was not traced).
``5_1_grt.odb`` has another checksum although the route that reads it
ends equal; that was not traced either. The sign-off gave SIGNOFF PASS (29 checks) with
run 17's figures: setup +8.6 ps at SS, hold +4.87 ps at FF
(``u_stats.hand_count[286]`` to
``u_search.g_eval[6].u_evaluator.step_operand[1]``), 102,479 placed
cells, 173.2 mW.

ECO 1
=====

``04d3f6a`` gives a released endpoint under the 5 ps hold target at FF a
delay cell in front of its pin, where setup at SS has 110 ps, and repairs
it to the 10 ps margin with the new paths. The edit (10 minutes at 4
threads) found one such endpoint, the path of 1.0.1 that ended at +4.9 ps
in run 17::

    Released endpoints under the hold target of 5.0 ps at FF, in the worse view: 1 took delay cells ...
      repaired u_search.g_eval[6].u_evaluator.step_operand[1]$_DFF_P_/D hold    4.87 ps, setup at SS 313.68 ps
    repair round 1: 1 delay cells so far, new paths setup at SS 235.51 ps, hold at FF 10.14 ps
    cells_added      PASS 108, under 300
    nets_rerouted    PASS 358 nets to route, 194 of them held nets over new cells, at most 1000
    new_paths        PASS setup 235.51 ps, hold 10.14 ps, targets 5.0 and 5.0
    all_paths        PASS setup 8.61 ps, hold 9.75 ps, extracted view; at least 5.00 and 5.00
    port_skew        PASS 40.34 ps, limit 47.05

In the edit's table the endpoint reads setup 236.58 ps and hold 40.59 ps
(extracted view), 235.51 and 40.91 ps (estimated view). The same edit had
run on run 17's build beforehand, with the same figures, and the edit
check passed there. 

The route converged (818, 119, 78, 2, 2 and 0 violations)::

    nets to route 358 (358 listed, 0 without a wire and not listed), 9315 guides
    held: 102255 wires as special wires (1901512 boxes), 113 wires on a non-default rule as FIXED
    route: detailed route 30.1 minutes
    router markers 0
    held wires compared 102368, changed 0
    minutes 31.9 in all, peak 26.1 GB (largest session)
    PASS

The stage took 53 minutes with the finish and the GDS merge.

Sign-off
========

``signoff run signoff/sao_engine_eco1.toml`` in ``make signoff`` gave
SIGNOFF PASS with 31 checks, record 20 of 20 against the row that run 17
wrote::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sao_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Setup read +7.2 ps at SS (``u_search.g_eval[1].u_evaluator.step_operand[0]``
to ``delta[24]``, as in run 17), hold +6.8 ps at FF (``smp_data[149]`` to
``u_input.port_data[149]``), +13.5 ps at TT (``sf_ready`` to
``u_output.g_link[1].spare_valid``) and +16.3 ps at SS. The repaired
endpoint read hold +40.5 ps at FF and setup +236.4 ps at SS. Port skew
was 41.20 ps at SS (``u_input.port_valid``, limit 47.05 ps), and the
worst slew at SS 312.3 ps at ``u_input.bank_cut[2]/SI`` against 320 ps.
The goals read 108 cells added and 359 nets rerouted, and frozen found 0
changes in pins, pin order, outline, placement and clock tree beyond the
listed ones. The four fault patches were each caught by the bench.

The own checks in the patched copy passed: four-state simulation, SLVT
1.90% (1,946 of 102,581 cells), scan shift through 8 chains of 96 and
2,487 to 2,488 stages with 0 mismatches, 0 hits on the reserved M7
tracks, the floorplan check, the formal proof, the held-wire encoding
(2,731 clock wires), ready paths (``sf_ready`` +222.3 ps, ``ec_ready``
+114.3 ps, least hold +6.0 ps at FF) and the bus-plan table (56
segments, least 51 ps). The clock-wire comparison with 1.0.1 passed with
only the 7 listed leaves changed, the LEF's outline and 548 pins equal
1.0.1's, and the Liberty views at SS, TT and FF lie within 0.00 ps of the
flat layout with the sign-off derates. The comparison with a BUFx2 at
every input reported FAIL (7.5 ps optimistic, ``smp_ready`` output
hold), the listed miss of 1.0.1. ``make signoff`` ended with status 0.

Against run 17
==============

=============================== ================== ==================
Figure                          Run 17             Run 18
=============================== ================== ==================
ECO cells added (sign-off)      107                108
Nets rerouted (sign-off)        353                359
Route violations by iteration   835 to 0 (6)       818 to 0 (6)
Route minutes, peak             28.8, 24.7 GB      31.9, 26.1 GB
Held wires unchanged            102,373            102,368
Setup at SS                     +7.2 ps            +7.2 ps
Hold at FF                      +4.9 ps            +6.8 ps
Hold at TT                      +12.8 ps           +13.5 ps
Port skew at SS (func)          41.05 ps           41.20 ps
Worst slew at SS                314.1 ps           312.3 ps
Placed cells                    102,580            102,581
Wire length                     697.4 mm           697.5 mm
Power at TT                     173.2 mW           173.2 mW
=============================== ================== ==================

Open
====

- The edit read the design-wide hold at 9.75 ps where sign-off read
  +6.8 ps on an input-port path (``smp_data[149]``). The edit reads the
  flow's written SDC; that its port reference register is the cause was
  not checked. A port path under 5 ps at sign-off alone would not be
  repaired by the edit.
- The slew at ``u_input.bank_cut[2]/SI`` (312.3 ps) lies about 50 ps
  above the edit's worst estimate, 8 ps under the limit.
- ``5_1_grt.odb`` of the rebuild has another checksum than run 17's,
  although the route that reads it ends with the same database; not
  traced.
