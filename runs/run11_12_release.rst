==========================================================
Runs 11 and 12: touched-net ECO, Vt-swap trim, port chains
==========================================================

Run 10 (``e615eb6``) missed setup at SS by 0.02 ps on one path that its
ECO had left at +10.2 ps in its own view before rerouting every signal
wire, and its port skew passed with 0.1 ps to spare. This record gives
the lab runs on run 10's databases that decided the changes of commits
``18489c1`` to ``782ea85``; run 11, ``make signoff`` on a clean clone of
``1396073``, stopped after the clock tree; and run 12, ``make signoff``
on a clean clone of ``782ea85``.

Labs on run 10's databases
==========================

Each lab ran the project's scripts through ``flow/run.sh`` in a build
folder of its own under ``/var/cache``, with links to run 10's
``5_3_fillcell.odb`` (routed, before the ECO), ``5_4_eco.odb`` (after
it) and their extractions.

Vt-swap trim
------------

``repair_timing -setup -sequence vt_swap -setup_margin 5`` on run 10's
ECO database with the ECO's own extraction (``5_4_eco_after.spef``)
first crashed (signal 11 in ``grt::GlobalRouter::addDirtyNet``, called
from ``dbInst::swapMaster``); opened inside ``global_route
-start_incremental`` and ``-end_incremental`` it ran, and the committed
``flow/eco_trim.tcl`` gave on the same inputs::

    after   setup    -0.0 ps (1)  hold     8.7 ps (0)  slew 0  cap 0
    trim: 2 Vt swaps, no wire changed (0 other changes undone)
      _123744_ AOI21x1_ASAP7_75t_L -> AOI21x1_ASAP7_75t_SL
      place10076 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    trimmed setup     5.7 ps (0)  hold     8.7 ps (0)  slew 0  cap 0
    minutes 1 (trim)

A Vt swap keeps footprint and pin shapes in ASAP7, so no wire is
changed and the extraction stays that of the routed wires. The trim
was not run through the sign-off in the lab.

Touched-net route
-----------------

``flow/run.sh eco`` with the reworked ECO (``0e9f88b``) on run 10's
routed database, 12 threads. The edits were run 10's (180 cells added,
371 nets with new connections or cells). The detailed route of those
nets alone, every other wire kept::

    attempt 1: iteration 0  621 violations, 10 min 01 s, peak 38.1 GB
               iteration 1  349 violations,  9 min 50 s, peak 38.3 GB
               iteration 2  [ERROR DRT-1231] Pin u_regs.active_bitcost\[64\]$_DFF_P_/D does not have access point
    attempt 2 (that pin's net rerouted too):
               iteration 0  621 violations,  9 min 42 s
               iteration 1  349 violations,  9 min 55 s
               iteration 2  [ERROR DRT-1231] Pin u_regs.g_staging\[2\].value\[12\]$_SDFF_PN1_/SE does not have access point

The lab was stopped in its third attempt. Run 8's ECO had stopped on the
same first pin. Findings:

- The router's first iterations take as long, and as much memory, for
  371 nets as for every net (run 10's full reroute: 10 min 49 s and
  40.7 GB for iteration 0 at 14 threads), since it builds its workers
  over the whole die either way. The memory peak is therefore not caused
  by the number of nets to route; its cause was not found.
- Neither stopping cell had a new or moved cell beside it in its row: the
  hold buffer that abuts the first, ``hold17856``, is in the routed
  database before the ECO. The rule of ``1396073`` that also reroutes the
  signal nets of cells within four sites of a changed cell (401 nets on
  run 10's edits) therefore does not cover these two stops; the message
  of ``1396073`` says that it covers the first, which is wrong, and
  ``9d3cc3f`` corrects the comment in ``flow/eco.tcl``.
- ``flow/run.sh`` can try the touched route and retry it once per stop
  (``ECO_ROUTE_TRIES``); from ``9d3cc3f`` the default is no try, and the
  ECO reroutes every signal wire on the kept guides, as runs 9 and 10
  did, before the trim.

Port chains against the sign-off's mean
---------------------------------------

A probe on run 10's tree database (``4_cts.odb``, placement parasitics,
both corners) compared the sign-off's ``mean_clock_arrival clk slow``
with the flow's own means::

    own mean slow, early arrivals 423.9 ps, late arrivals 483.0 ps, n 17415
    sign-off mean slow 453.5 ps

and a probe on the ECO database with its extraction read the sign-off
mean at 400.6 ps against 427.6 ps for the flow's late-arrival mean; the
13 sample-port chains' registers read 27 to 47 ps late against the
sign-off mean, the worst on ``port_clkbuf_5_1`` (the chain of
``u_input.port_data[84]``, 47.0 ps). The sign-off's mean lies midway
between the early and late arrivals, and it judges a register's late
arrival, so a register at the flow's early mean already reads half the
derate spread late. The chains were aimed 15 ps after the early mean;
``d21a983`` aims them 5 ps after it.

Formal mutant
-------------

With the k-induction engine at depth 4 the ``strip_pending`` mutant ends
UNKNOWN (sby status 4), which ``make formal`` had counted as caught. With
``abc pdr`` the mutant fails with a counterexample, and the unmutated
design passes::

    failed assertion sao_window._witness_.check_827 at sao_window_strip.sv:51.7-51.49 step 740
    DONE (FAIL, rc=2)

``make formal`` (``18489c1``) now keeps the k-induction proof of the
design and requires status 2 and a trace on the mutant; run with the
k-induction engine on the mutant, the step's test fails (status 4).

Run 11: port chains aimed 5 ps after the early mean
====================================================

``make signoff`` on a clean clone of ``1396073`` with an empty build
folder and 14 threads, started at 20:15 and stopped at 21:02 in global
routing. The same probe on its tree database, against the sign-off mean
of 453.6 ps (late arrivals of each chain's registers, placement
parasitics)::

    chain              run 11 (aim +5)   run 10 (aim +15)
    long chains        7.3 to 39.7 ps    27.0 to 60.9 ps
    port_clkbuf_11_0   41.8 to 42.1      37.7 to 38.0
    port_clkbuf_12_0   41.9 to 42.1      33.9 to 34.1
    port_clkbuf_13_0   38.6 to 38.7      34.2 to 34.3

Chains 11 to 13 hang one BUFx8 off the leaf net
``clknet_6_16__leaf_clk_regs`` (2.2 to 5.9 um), and no tap of the chain
builder brings them nearer the earlier aim. In run 10 the chains of this
kind gained 5.7 to 9.8 ps from the tree stage to the sign-off (to 40.0 to
45.5 ps), while the long ones lost 1 to 20 ps; by that drift, an estimate
and not a measurement, run 11's leaf-net chains would have read about 45
to 52 ps against the limit of 47.05. Run 11 was stopped, and ``9d3cc3f``
restores the aim of 15 ps, under which runs 9 and 10 passed (46.5 and
46.95 ps). The same commit makes the full reroute the ECO's default
(``ECO_ROUTE_TRIES=0``), since the touched route stopped on both tries in
the lab, 24 minutes each.

Run 12
======

``make signoff`` on a clean clone of ``782ea85`` with an empty build
folder and 14 threads, from 21:03 to 23:45. Up to the ECO stage its
flow is that of run 10 (``e615eb6``), and it repeated run 10 there: the
same sample-port chain table after the tree, +10.03 and +10.01 ps at the
end of the global-route hook, and the same ECO edits. The ECO report::

    before  setup    -1.9 ps (1)  hold    -5.8 ps (21)  slew 14  cap 0
    cells added 180 (177 HB4xp67_ASAP7_75t_L, 1 BUFx2_ASAP7_75t_SL, 1 BUFx24_ASAP7_75t_L, 1 BUFx12f_ASAP7_75t_L)
    cells resized 0, Vt swapped 1, moved 0, removed 0
    nets with new connections or cells 371, their wires removed
    nets of cells beside a new or moved cell 401, their wires removed
    minutes 2 (edits)
    route: every signal wire removed (100319 nets), guides kept
    router markers 0
    minutes 33 (route, all)
    after   setup    -0.0 ps (1)  hold     8.7 ps (0)  slew 0  cap 0
    trim: 2 Vt swaps, no wire changed (0 other changes undone)
      _123744_ AOI21x1_ASAP7_75t_L -> AOI21x1_ASAP7_75t_SL
      place10076 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    trimmed setup     5.7 ps (0)  hold     8.7 ps (0)  slew 0  cap 0
    minutes 1 (trim)

The full reroute gave the first router iteration 25,392 violations, as in
run 10, and the same after-route figures. The sign-off::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  routing      5 of 6 items passed
            fail opens 5 of 101290 signal nets open: _063027_ (_123761_/B on M1 ... does not reach _123758_/B), net10075, _063002_, _063026_, ...
    FAIL  lvs          6 of 7 items passed (the same five opens)
    FAIL  parasitics   0 of 3 items passed
            fail SS 5 of 101095 loaded nets have no or partial parasitics (unrouted or open?): _063002_, _063018_, _063026_, _063027_, net10075
    SIGNOFF FAIL sao_engine (not signed off): 26 passed; failed: routing, lvs, parasitics

Setup at SS in func read +5.73 ps (``u_stats.increment_sum[632]`` to
``u_stats.sum_acc[1056]``), hold +8.7 ps at FF, +14.5 at TT and +22.3 at
SS, port skew 46.95 ps against 47.05 (``u_input.port_data[84]``, as in
run 10), clock slew 42.9 ps at TT. Those slacks were timed with the five
nets unannotated, so they are not the routed figures of those paths.

The five nets are the nets of the two swapped cells. A probe on the
databases: in ``5_4_eco_routed.odb`` each has its wire, and a plain
``swapMaster`` in a session of its own keeps every wire and its length;
in the trim's ``5_4_eco.odb`` all five have none. The trim session opens
and closes the incremental global route, which the resizer needs (without
it the swap crashed in ``GlobalRouter::addDirtyNet``), and closing it
removed the wires of the nets that the swaps had marked. The lab trim on
run 10's database had written such a database too, but it was never
checked for opens.

``22b160c`` splits the trim: ``eco_trim.tcl`` only writes the accepted
swaps, and ``eco_swap.tcl`` applies them to the routed database in a
plain session, checks that every net on a swapped cell keeps its wire and
length and that the design stays routed, and writes ``5_4_eco.odb``. On
run 12's routed database it applied the two swaps with every wire kept.

Own checks of run 12 (on its final database, with the five opens): the
four-state simulation passed, SLVT 1.65% (1,670 cells), scan shift 8
chains and 0 mismatches in 327 s, bus table 17 buses and 53 segments
(the table equals run 10's), 0 hits on the reserved M7 tracks in the GDS,
the floorplan check passed, and ``make formal`` passed (mutant
``DONE (FAIL, rc=2)``). Hand-off: the LEF check passed (548 pins, supplies
on M8 and M9 only, 1,995 reserved M7 tracks free) and failed on its bad
input as it should; the Liberty check passed at SS, FF and TT (at SS at
most 33.79 ps optimistic, on ``sf_ready``, against 35 ps) and failed on
the driving-cell bad input as it should. ``make signoff`` ended with
status 2 on the sign-off's failure.

Check of the fix on run 12's database
=====================================

In a copy of run 12's build folder (a clean clone of ``22b160c``), the
trim and swap sessions were run on run 12's ``5_4_eco_routed.odb`` and
its extraction, the result copied to ``5_route.odb``, and the final stage
run again (``flow/run.sh do-finish``). ``signoff run --only
routing,lvs,parasitics,slack``::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=6.8752e+05 period_ns=0.941 setup_slack_ns=0.005729 hold_slack_ns=0.008664

LVS could not run in that pass, as ``do-finish`` writes no GDS
(``error run: files.gds: there is no file``). After ``flow/run.sh
do-gds``, ``signoff run --only lvs,drc``::

    PASS  lvs          7 of 7 items passed, 167 s
    PASS  drc          3 of 3 items passed, 432 s


This is a check of the changed stage on one database, not a clean
``make signoff``; no such run of ``22b160c`` has been made.
