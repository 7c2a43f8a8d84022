=====================================================================
Run 22: layout of the AHB-Lite reset repair (release 1.2)
=====================================================================

Run 22 is the one layout of the sources with the AHB-Lite slave's reset
repair (``8919cb5``): the ``hreadyout`` and ``hresp`` registers take
``fab_rst_n`` as their synchronous reset, so the slave shows 1 and 0 from
the first ``fab_clk`` edge that samples the reset low (AMBA 3 AHB-Lite
Protocol Specification, section 7.1.2). It replaces runs 20 and 21, whose
slave kept ``hreadyout`` at 0 for up to two edges of a fabric reset. It
ran on a clean clone of main at ``8919cb5`` with an empty build folder
and 12 threads, from synthesis at 15:53 to the repair on the routed
database. The repair's second round ended without a setup trim and left
-1.6 ps at SS, so ``73d20e7`` adds the trim to that round. The clone then
moved to ``af09ddc`` (that change and documents), the second round's
trim, swap, readings and gate ran by hand on the round's routed database
exactly as ``run.sh`` at ``73d20e7`` runs them, and ``make final`` ran
from there (19:34 to 19:47). ``make signoff`` ran with 14 threads from
19:47 to 21:11 (1 h 24 min) and ended with status 2, from the sign-off
and the spare checks below, so run 22 is not a release.

Flow
====

Stage times (the databases' write times): synthesis 15:56, floorplan
16:00, placement 16:15, clock tree 16:26, global route 16:44, detailed
route 17:35, repair on the routed database 19:34 (its last step by
hand), final database 19:37.

Synthesis gave 92,742 cells as the sign-off counts them (run 20:
92,549). The global-route hook ended
at +10.08 ps of setup and +10.0 ps of hold with no overflow (run 20: +8.96
and +10.0). The detailed route read 0 violations after 45 min 53 s at 12
threads, peak 39.0 GB.

Repair
======

The readings of the routed database gave 32 endpoints under the 5 ps hold
target at FF (worst -14.60 ps at an input of an SRAM of the line buffer)
and setup -4.37 ps at SS (``u_search.u_rate.product_low[22]``). Round 1
added 216 cells (206 delay cells, 9 BUFx2 and 1 BUFx8), among them six
useful-skew buffers, moved 2 spare flip-flops to another clock leaf and
swapped 14 cells' Vt. The late port-register step found nothing to do::

    port_late: 0 buffers added, 0 moved, mean arrival 459.1 ps

The touched-net route stopped once with DRT-1231 on
``u_window.station2_word[253]/SE``, a pin it had not touched, and the
retry with that net rerouted too converged in 42 minutes (peak 43.9 GB).
It left one path at -1.6 ps of setup, ``u_search.result[6]`` to
``u_search.u_reduce.pair[28]``, through the hold buffer ``hold18507``
(HB4xp67). The trim's Vt swap chose a BUFx4 in SLVT, because the
dont-use list bars HB4xp67's own SLVT flavour, and its pin-shape check
undid it::

    after   setup    -1.6 ps (1)  hold     4.8 ps (0)  slew 0  cap 0
    trim: 0 Vt swaps for eco_swap.tcl (1 other changes undone)

One endpoint read 4.82 ps of hold, so the second round added one delay
cell (``u_window.station2_word[169]``) and routed the touched nets again
(33 minutes, 0 markers). That round had no trim. ``73d20e7`` lets the trim
give a delay cell in use its SLVT flavour and ends the second round with
the trim. Run by hand on the round's database::

    after   setup    -1.6 ps (1)  hold     8.1 ps (0)  slew 0  cap 0
    trim: 1 delay cell flavours freed: HB4xp67_ASAP7_75t_SL
      hold18507 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL
    trimmed setup     8.2 ps (0)  hold     8.1 ps (0)  slew 0  cap 0
    swap: 1 Vt swaps applied to the routed database, every wire kept
      fast    func  hold   7.96 ...
      slow    func  setup  8.23 ...
    hold gate PASS: no endpoint under the 5 ps target at FF, one corner a session

A build from the sources at ``73d20e7`` takes this swap already in round 1,
whose trim now finds it, so its second round starts from a database with
``hold18507`` in SLVT. That build has not been run.

A short that the router did not mark
====================================

The sign-off's LVS check traced one short in the GDS, joining three nets::

    FAIL  lvs          6 of 7 items passed, 420 s
            fail shorts: 1 shorts: _005320_ to _006079_ to spare_15_flop_gated_qn

The final DEF shows where. Round 1 placed the hold buffer ``hold18555`` at
(236.79, 53.46) um, on the net ``_005320_``, under two wires that the
touched-net route held as FIXED: an M3 wire of ``_006079_`` from y = 52.19
to 53.88 um at x = 236.817 um, and an M2 wire of
``spare_15_flop_gated_qn`` along y = 53.649 um. The route reached the
buffer's A pin with a via stack at (236.817, 53.649) um, on both wires,
and ended with 0 markers. The repair releases the wires of the nets on new
or moved cells and of the cells within four sites of them in their row,
but not a held wire of another row that crosses a new cell, so nothing
freed these two. The rule that the next run needs is to release every
held wire that crosses a new or moved cell's pins, and this one short
needs the three nets routed again. Neither has been made, so the short
stands in ``signoff/pending`` with its figure.

Sign-off
========

``signoff run signoff/sao_engine.toml`` gave SIGNOFF FAIL with 27 checks
passed::

    FAIL  routing      4 of 7 items passed, 2061 s
            fail shorts: 2 shorts: _005320_ to spare_15_flop_gated_qn on M2 at 236.817 53.649 um, _005320_ to _006079_ on M3 at 236.817 53.663 um
    FAIL  lvs          6 of 7 items passed, 420 s
    OPEN  equiv        5 of 6 items passed, 215 s
            error registers: 40 of 17852 registers' next states are undecided: spare_03_flop_gated, ...
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 1694, recorded as 1690 (within 0.02)
    PASS  crossings    7 of 7 items passed, 304 s
    PASS  slack        36 of 36 items passed, 679 s
    PASS  clocks       16 of 16 items passed, 1331 s
    SIGNOFF FAIL sao_engine (not signed off): 27 passed; failed: routing, lvs, record; open: equiv; not applicable: frozen, antenna, levels

The crossings check judged ``fab_rst_n`` into its synchronizer under the
reset scheme and listed its path to ``u_ahb.hreadyout`` and ``u_ahb.hresp``
under scheme ``other`` (printed as not verified). The count of excepted
endpoints rose by 4, as the bound on ``fab_rst_n`` now reaches the two
response registers. The record was not renewed, because the run's
sign-off fails. Each failure stands in ``signoff/pending`` with its
figure.

The table compares run 22 with run 21, the layout of the sources before
the reset repair.

=============================== ===================== =====================
Figure                          Run 21                Run 22
=============================== ===================== =====================
Cells after synthesis           92,549                92,742
Placed cells                    104,558               103,420
Setup at SS, func               +8.3 ps               +8.2 ps
Hold at FF, func                +5.7 ps               +8.0 ps
Hold at SS and TT               +6.3, +8.7 ps         +8.6, +10.6 ps
Port skew at SS (limit 47.05)   39.46 ps              17.00 ps
Port skew at TT and FF          33.37, 30.90 ps       17.04, 17.46 ps
Worst clock slew at TT          45.0 ps               48.0 ps
Wire length                     703.2 mm              696.4 mm
Static drop, VDD                2.77%                 2.77%
Power (workload at TT)          174.4 mW              173.8 mW
DRC, judged markers             0                     0
Shorts (routing, LVS)           0                     2 markers, 1 short
Spare flops in their bar        94 of 108             98 of 108
=============================== ===================== =====================

The worst setup path at SS runs from ``u_stats.increment_sum[638]`` to
``u_stats.sum_acc[1056]`` (+8.2 ps), and the worst hold path at FF from
``scan_in[2]`` to ``u_window.g_column[0].column[505]`` (+8.0 ps).

Hand-off and own checks
=======================

``make handoff`` passed: the LEF check (548 pins as placed, equal to
release 1.1's abstract) and the model check with the sign-off derates at
SS, TT and FF (within 0.00 ps, ``fab_rst_n`` and ``rst_n`` not compared as
asynchronous resets). The comparison with a BUFx2 at every input, a
listed miss, read 7.45 ps optimistic (``smp_valid`` input setup and
``smp_ready`` output hold).

The project's own checks on the final database gave the following results.

=================== ====================================================================
Check               Result
=================== ====================================================================
Four-state          pass
Vt share            SLVT 0.92% (952 of 103,420 cells)
Scan shift          pass, 8 chains (135 and 2,534 to 2,535 stages), 0 mismatches
Bus-plan table      pass, 19 buses, 65 segments, least 60 ps (statistics handoff)
Reserved M7, GDS    pass, 0 hits on 1,995 tracks; floorplan check on the final database
Held-wire encoding  pass
Ready inputs        release flags 245 to 255 um away, ``ec_ready`` +65.6 ps of setup
Power by group      173.765 mW, the table of the integration notes (section 8)
Formal              pass, the proof holds and its mutant fails by PDR
Spare cells         **fail**: every structural item passes, 98 of 108 spare flops in
                    their bar (10 fail, listed in ``signoff/pending``)
Spare check test    **fail**, 15 of 16: every damaged copy fails its item, and the good
                    database does not pass because of the arrival item
=================== ====================================================================

Not run
=======

The build from the sources at ``73d20e7``, in which round 1's trim takes
the SLVT swap, has not been run. The record was not renewed, as the
sign-off fails. No fall of ``fab_rst_n`` that meets a ``fab_clk`` edge
was simulated.
