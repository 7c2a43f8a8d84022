===================================================================
Run 21: the repair on run 20's routed database again (release 1.2)
===================================================================

Run 20 laid out the repaired RTL once and its sign-off failed on the port
skew at SS. Run 21 runs the stage that changed, the repair on the routed
database (``make eco``), and every stage after it, on run 20's routed
database in the same build folder (``5_3_fillcell.odb``, written by run 20
at ``2f5b518``). The stages before the repair have the same inputs at
``d4bab5f`` as at ``2f5b518`` and were not run again (``make`` reported
nothing to do for them). ``make final`` ran with 12 threads from 04:02 to
06:27, and ``make signoff`` with 14 threads from 06:28 to 07:42 (1 h 15 min).

Causes and fixes
================

``u_input.port_valid`` and ``u_input.port_data[175]`` are sample-port
registers of port chain 8, whose twelve registers were grouped by their
height along the west edge. The placer had pulled these two 70 um from the
chain's last buffer, and four registers of chain 6 lay 40 um from theirs.
Their clocks came late over the long wire (``port_valid``: 13 ps of wire
at the pin and 52 ps of slew at SS). The repair's port-skew step only
delayed chains that come early. ``flow/eco_port_clocks.tcl`` now gives
each late register (more than 38 ps after the mean latest arrival at SS)
that lies more than 8 um from its buffer a copy of that buffer beside it,
one copy for registers within 10 um of each other, and moves the last
buffer itself to the largest group when every register of the chain is
far away. On run 20's routed database it moved 24 registers of two
chains, with two buffers added and two moved::

    port_late: port_clkbuf_8_4 moved to its 10 registers
    port_late: port_late_0 with 2 registers from port_clkbuf_8_4
    port_late: port_clkbuf_6_4 moved to its 8 registers
    port_late: port_late_1 with 4 registers from port_clkbuf_6_4

The worst setup path of run 20 (``u_stats.sum_acc[205]``, +2.1 ps) was
captured 99 ps before it was launched. The repair's sizing had lifted it
to +18 ps in its own session, and the touched-net route took that back.
Registers whose setup at SS reads under 8 ps before the repairs now take a
BUFx2 ahead of their clock pin when their launched paths keep 40 ps and
their input hold 20 ps. Sixteen registers took one (``u_stats.sum_acc``
and ``u_search.u_reduce.band_param`` bits among them), with launched paths
of 555 ps or more and input hold of 20.5 to 30.3 ps at FF.

``flow/eco_spares.tcl`` plans each spare flip-flop that misses the spare
check's arrival bar onto a clock leaf of its branch whose predicted
arrival lies inside it. It moved 7 of the 21 and found no leaf for 14.

Repair
======

The extraction and one-corner readings of the routed database gave run
20's figures again, as the database was the same (72 endpoints under the
5 ps hold target at FF, setup +1.34 ps at SS). The edits took 3 minutes::

    spare flops moved to another clock leaf 7
    useful skew: u_stats.sum_acc\[205\]$_SDFF_PP0_ setup 1.34 ps delayed, launched paths 677.12 ps, hold 22.77 ps
    useful skew: 16 clock buffers
    cells added 260 (238 HB4xp67_ASAP7_75t_L, 19 BUFx2_ASAP7_75t_L, 3 BUFx8_ASAP7_75t_L)
    cells resized 0, Vt swapped 63, moved 2, removed 0
    nets with new connections or cells 543, their wires removed
    nets of cells beside a new or moved cell 707, their wires removed

The touched-net route (04:14 to 05:11) went from 3,082 violations to 1
in five iterations and kept that one to the end of its iterations, a short
on M2 between ``net14971`` and ``eco_skew_net20351``, the clock net of a
new useful-skew buffer. The stage's fallback then removed every signal
wire, held the 2,861 clock wires, and routed again on the kept guides
(66 minutes, 25,501 violations down to 0, peak 44.0 GB of the machine's
47 GB). Every held wire came back unchanged, the router left no marker,
and the wire length is 703.2 mm (run 20: 704.5 mm). The trim then swapped
2 cells to SLVT and the readings passed the gate with no second round::

    router markers 0
    minutes 66 (route, all, held clock)
    after   setup     6.6 ps (0)  hold   -16.3 ps (34)  slew 0  cap 0
    trimmed setup     8.3 ps (0)  hold   -16.3 ps (34)  slew 0  cap 0
      fast    func  hold   5.72      22519 under 30  u_window.g_column[1].column[57]$_DFF_P_/CLK
      slow    func  setup  8.35      3823 under 250  u_window.below_beat[2]$_DFF_P_/CLK
    hold gate PASS: no endpoint under the 5 ps target at FF, one corner a session

The both-corner hold of -16.3 ps is a port path read against one
reference register for both corners (the known 14.3 ps offset); the
one-corner sessions, as the sign-off reads it, give +5.72 ps.

Sign-off
========

``signoff run signoff/sao_engine.toml`` gave SIGNOFF FAIL with 29 checks
passed, ``equiv`` open and ``clocks`` failed on one item::

    FAIL  clocks       16 of 17 items passed, 1144 s
            fail pending/port_skew: nothing fails under the pending row sao_engine:clocks:port_skew: remove the row
    OPEN  equiv        5 of 6 items passed, 203 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL sao_engine (not signed off): 29 passed; failed: clocks; open: equiv; not applicable: frozen, antenna, levels

Every clock item passed. The port skew is 39.46 ps at SS against
47.05 ps, now on ``u_input.port_data[97]`` (0 of 391 port registers
over), and the failure is the pending row that run 20 had left for it.
``f4191e7`` removes the row, and ``signoff run --only clocks,equiv`` on
the same build (its own output folder) then gave::

    PASS  clocks       16 of 16 items passed, 746 s
    OPEN  equiv        5 of 6 items passed, 64 s
    SIGNOFF PARTIAL sao_engine (not signed off): 1 passed; open: equiv; not run: lock, design, ...

The whole sign-off then ran again on the same build at ``f4191e7`` (its
own output folder, 08:31 to 09:12)::

    SIGNOFF OPEN sao_engine (not signed off): 30 passed; open: equiv; not applicable: frozen, antenna, levels ``equiv`` again leaves the 43
gated spare flip-flops undecided under signoff 1.6d, as the 'tool:' row
in ``signoff/pending`` says.

The table compares run 21 with run 20.

=============================== ===================== =====================
Figure                          Run 20                Run 21
=============================== ===================== =====================
Placed cells                    104,543               104,558
Setup at SS, func               +2.1 ps               +8.3 ps
Hold at FF, func                +5.3 ps               +5.7 ps
Hold at SS and TT               +5.3, +9.7 ps         +6.3, +8.7 ps
Port skew at SS (limit 47.05)   48.09 ps              39.46 ps
Port skew at TT and FF          39.34, 36.06 ps       33.37, 30.90 ps
Worst clock slew at TT          45.8 ps               45.0 ps
Wire length                     704.5 mm              703.2 mm
Static drop, VDD                2.77%                 2.77%
Power (workload at TT)          174.4 mW              174.4 mW
DRC, judged markers             0                     0
Spare flops in their bar        87 of 108             94 of 108
=============================== ===================== =====================

The worst setup path at SS now runs from ``u_search.eval_rate_step[2]`` to
``u_search.g_eval[15].u_evaluator.increment[25]`` (+8.3 ps); the worst
hold path at FF from ``smp_data[155]`` to ``u_input.port_data[155]``
(+5.7 ps). Both meet the release's own margins of +5 ps.

Hand-off and own checks
=======================

``make handoff`` passed: the LEF check (548 pins as placed, equal to
release 1.1's abstract) and the model check with the sign-off derates at
SS, TT and FF (0 failures, ``fab_rst_n`` and ``rst_n`` not compared as
asynchronous resets). The comparison with a BUFx2 at every input, a
listed miss, read 7.21 ps optimistic (``ec_data`` output hold).

=================== ====================================================================
Check               Result
=================== ====================================================================
fourstate           PASS, and its bad-input copy fails
vt                  PASS, SLVT 1,576 of 104,558 cells (1.51%)
scan                PASS, 8 chains of 135 and 2,534 to 2,535 stages, 0 mismatches
bus-table           PASS, 18 buses, 61 segments, least 47 ps (``u_stats.hand_desc``)
m7-gds              PASS, 0 hits on 1,995 reserved tracks
layout-final        PASS, floorplan check of the final database
formal              PASS, the strip proof and its mutant's counterexample
eco-hold-test       PASS
ready-paths         least hold ``ec_ready`` +10.6 ps at FF
power-groups        PASS, 174.389 mW in all
spares              FAIL, arrival 94 of 108, structure passes
spares-test         15 of 16: every damaged copy fails its item; the miss is the good
                    database failing the arrival item
=================== ====================================================================

All seven spare flip-flops that the repair moved now lie inside their
bars. The 14 left are the ones the plan could not place: spare_00's two,
whose registers in reach sit on the port chains, and twelve with no
register of their branch within 30 um, which need their groups placed
nearer such registers, and so a new placement.

Not run
=======

``make hold-classes`` was not run, and no stage before the repair was run
again. ``make signoff`` ended with status 2, from the stale pending row,
the spare check and its test, so run 21 is not a release. The touched-net
route's own log was overwritten by the fallback's; its figures above come
from the output of ``make final``.
