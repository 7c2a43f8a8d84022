=============================================================
Run 20: layout and sign-off of the repaired RTL (release 1.2)
=============================================================

Run 20 is the one layout of the repaired RTL: the AHB-Lite slave that
takes ``fab_rst_n`` through a two-flop synchronizer (``80a371b``,
``e5082e7``) and the input's ready logic with three entries in each
output queue (``2f5b518``), on the sources of release 1.2 (ECO 1 in the
RTL, spare cells, the hold rule of the repair on the routed database).
It ran on a clean clone of main with an empty build folder. The flow
stages (``make final``) ran at ``2f5b518`` with 12 threads from 22:15 to
01:09. The clone then moved to ``3b4b84e``, which changes only the
testbench, the documents and the README, and ``make signoff`` ran there
with 14 threads from 01:12 to 02:19 (1 h 7 min). No flow stage was
rebuilt; the final stage merged the GDS again. ``make signoff`` ended
with status 2, from the sign-off, the hand-off and the spare checks
below, so run 20 is not a release.

Flow
====

Stage times (the logs' write times): synthesis 22:18, floorplan 22:23,
placement 22:41, clock tree 22:53, global route 23:14, detailed route
00:03, repair on the routed database 00:53 (edits 6 min, touched-net
route 42 min), final 01:09.

Synthesis gave 92,549 cells and 17,770 registers (run 19: 92,603 and
17,511; three queue entries add 256 flops, the slave 37). The scan chains
grew to 135 stages in chain 0 (the slave's write data, age and
synchronizer) and 2,534 to 2,535 in chains 1 to 7. The global-route hook
ended at +8.96 ps of setup and +10.0 ps of hold with no overflow (run 19:
+11.1 and +10.0). The detailed route read 0 violations after 49 min 45 s
at 12 threads, peak 40.9 GB, 707.8 mm of wire.

The repair's one-corner readings of the routed database found 72
endpoints under the 5 ps hold target at FF (worst -11.29 ps at
``u_line_buffer.g_group[0].g_slice[1].u_sram.u_macro/wd_in[127]``) and
setup +1.34 ps at SS. The port paths again read 14.5 ps apart between
the both-corner session and the one-corner ones, as in run 19::

    hold   port:smp_data[175]  u_input.port_data[175]$_DFF_P_/D  -14.97  -0.46  -0.46  -14.51
    delay cells: 11 HB4xp67_ASAP7_75t_L at 65 planned endpoints
    cells added 245 (241 HB4xp67_ASAP7_75t_L, 3 BUFx2_ASAP7_75t_L, 1 BUFx8_ASAP7_75t_L)
    cells resized 0, Vt swapped 63, moved 0, removed 0
    nets with new connections or cells 504, their wires removed
    nets of cells beside a new or moved cell 644, their wires removed
    held: 102413 wires as FIXED (2887 clock nets; 0 clock nets without a wire, the ECO's own)
    held wires changed by the route: 0 of 102413
    router markers 0
    minutes 42 (route, touched, held kept)
    trim: 19 Vt swaps for eco_swap.tcl (0 other changes undone)
    hold gate PASS: no endpoint under the 5 ps target at FF, one corner a session

The touched-net route converged without a retry (2,815, 166, 66, 2, 2
and 0 violations, peak 43.4 GB), unlike run 19's, which stopped on
DRT-1231. Three endpoints of ``u_search.u_reduce.cb_param`` were refused a
planned cell (setup at SS 37 to 39 ps, under 110 ps) and reached the
target through the repair's own buffers. After the trim the readings gave
hold +5.33 ps at FF and setup +2.14 ps at SS: the trim, which aims at
+8 ps, found no Vt swap beyond the 19 it made.

Sign-off
========

``signoff run signoff/sao_engine.toml`` gave SIGNOFF FAIL, 28 checks
passed and three failed::

    PASS  crossings    6 of 6 items passed, 149 s
    ERROR equiv        5 of 6 items passed, 268 s
            error registers: 43 of 17852 registers' next states are undecided: spare_03_flop_gated, ...
    PASS  bench        16 of 16 items passed, 327 s
    PASS  slack        36 of 36 items passed, 492 s
    FAIL  clocks       15 of 16 items passed, 1094 s
            fail port_skew/func/SS/clk: 0.048087 ns (at most 0.04705), u_input.port_valid$_DFF_P_/CLK at 0.4893, mean 0.4412; 6 of 391 port registers over
    PASS  faults       4 of 4 items passed, 524 s
    FAIL  record       17 of 20 items passed, 0 s
            fail cell_area_um2: 15820, recorded as 15500 (within 310)
            fail excepted_endpoints: 1690, recorded as 1688 (within 0.02)
            fail exceptions: 16, recorded as 13 (within 0.02)

- The crossing check judged ``fab_rst_n`` as an asynchronous input
  with its own reset-scheme entry and passed, 700 crossings in all.
- ``equiv`` leaves undecided the next state of the 43 spare flip-flops
  that hang on gated branches. They have no counterpart in the
  synthesized netlist, their D is tied low, and while the branch is gated
  their next state is their own, which no functional path reads (QN
  reaches only the next scan stage). The ``rtl`` check passed and says
  that the same 43 points rest on 20,000 random cycles. This is listed in
  ``signoff/pending`` as a limit of the check, with the spare check's
  open-output item standing in.
- The port skew is 1.04 ps over its limit at SS: ``u_input.port_valid``
  is clocked 48.1 ps after the mean register arrival of 441.2 ps, and 6 of
  391 port registers are over. Run 18 read 41.20 ps. The register's
  clock pin also has the block's worst clock slew (45.8 ps at TT). The
  repair's port-skew step only adds a stage to a chain that comes early,
  and it read the mean at 470.5 ps, so it saw nothing to mend. This is a
  miss of the layout. It is listed in
  ``signoff/pending`` and needs a change to the sample port's clock chains
  in the next layout.
- The record failed on the new RTL's cell area and on the fabric reset's
  three new exceptions. ``signoff run --only size,exceptions --record``
  on the same build renewed those rows of ``runs/signoff.csv``.

The table compares run 20 with release 1.1 (run 18).

=============================== ===================== =====================
Figure                          Run 18 (1.1)          Run 20
=============================== ===================== =====================
Synthesized cells               92,690                92,549
Placed cells                    102,581               104,543
Setup at SS, func               +7.2 ps               +2.1 ps
Hold at FF, func                +6.8 ps               +5.3 ps
Hold at TT                      +13.5 ps              +9.7 ps
Port skew at SS (limit 47.05)   41.20 ps              48.09 ps
Mutants, control mutants        100%, 95%             100%, 95%
Coverage, lines and branches    99.8%, 99.3%          99.8%, 99.4%
Wire length                     697.4 mm              704.5 mm
Static drop, VDD                2.77%                 2.77%
Power (workload at TT)          173.2 mW              174.4 mW
DRC, judged markers             0                     0
=============================== ===================== =====================

The worst setup path at SS ends at ``u_stats.sum_acc[205]`` (+2.1 ps);
the worst hold path at FF runs from ``smp_data[100]`` to
``u_input.port_data[100]`` (+5.3 ps). Setup misses the release's own
margin of +5 ps by 2.9 ps; hold meets its +5 ps.

Hand-off and own checks
=======================

``make handoff`` failed in the run: the model check compared
``fab_rst_n`` as a synchronous input, and the model read it 1,059 ps
pessimistic at every corner, because the block now bounds it like
``rst_n`` by a maximum delay that ignores clock latency. ``3fd61e3``
gives it ``rst_n``'s treatment, and ``make handoff`` run again on the
same build with that commit's checker passed::

    not compared  fab_rst_n: asynchronous reset, bounded by set_max_delay -ignore_clock_latency
    not compared  rst_n: asynchronous reset, bounded by set_max_delay -ignore_clock_latency
    failures  0

The LEF check passed (548 pins as placed, supplies on M8 and M9 only,
1,995 reserved tracks free) and the sign-off held the abstract equal to
release 1.1's. The comparison with a BUFx2 at every input, a listed miss,
read 7.14 ps optimistic (``ec_data`` output hold; run 14: 7.5 ps).

The own checks ran with ``make -k``:

=================== ====================================================================
Check               Result
=================== ====================================================================
fourstate           PASS, and its bad-input copy fails
vt                  PASS, SLVT 1,593 of 104,543 cells (1.52%)
scan                PASS, 8 chains of 135 and 2,534 to 2,535 stages, 0 mismatches
bus-table           PASS, 18 buses, 61 segments, least 46 ps (``u_stats.hand_desc``)
m7-gds              PASS, 0 hits on 1,995 reserved tracks
layout-final        PASS, floorplan check of the final database
formal              PASS, the strip proof and its mutant's counterexample
eco-hold-test       PASS
ready-paths         least hold ``ec_ready`` +10.3 ps at FF, release flags 246 to 255 um away
power-groups        PASS, 174.383 mW in all
spares              FAIL, arrival 87 of 108 (12 spare flops on leaves with no register
                    of their branch, 9 outside their branch's span), structure passes
spares-test         15 of 16: every damaged copy fails its item; the miss is the good
                    database failing the arrival item
=================== ====================================================================

``doc/bus_plan.rst`` is the bus table of run 20, written again from the
sign-off's own parasitics (the run's table had read the parasitics of a
later ``--only`` run in another folder of the same build).

Not run
=======

``make hold-classes`` and the clock-wire comparison with an earlier
release were not run. The port skew and the equivalence of the gated
spare flip-flops are open (``signoff/pending``), and the spare check's
arrival item fails, so run 20 is not a release.
