==================================================
Run 8: port chains, the ECO stage and make signoff
==================================================

Run 8 is ``make signoff`` on a clean clone with an empty build folder and
14 threads. The RTL is that of run 7 (``4c10d17``); the flow changes
after run 7 are the sample-port chain aim, a port chain check at global
route and the ECO stage between route and final. The clone was made at
commit ``e46e11d`` and ran from 08:26 to 10:39 (synthesis to the end of
detailed routing, then the first ECO). That ECO stopped with DRT-1231, so
the clone was brought to commit ``96ae55c``, which changes
``flow/eco.tcl`` and adds the hold-class report (not part of ``make
signoff``), and ``make signoff`` was started again at 10:45 in the same
folder. Make found synthesis to routing up to date (their inputs are the
same at both commits) and ran the ECO, final, the sign-off, the own
checks and the hand-off from there. It ended at 12:32 with an error from
the hand-off's Liberty check.

Port chains
===========

Run 7 aimed the sample-port chains 10 to 20 ps ahead of the mean clock
arrival from placement estimates and read them 30 to 60 ps ahead at
sign-off. ``flow/port_clocks.tcl`` now aims them 15 ps after the mean. The
shortest chain from a west-edge tap still comes out early where the tap
is early, so the global-route hook adds a stage to any chain that reads
more than 20 ps ahead there. The tree step's report of run 8::

    group regs tap                     fast  offset    slow  offset
        1   12 clknet_5_2_0_clk_regs  254.3     8.7   448.7    25.2
       13    6 clknet_6_17__leaf_clk   245.0    -0.6   430.6     7.1

All 14 chains read between -0.6 and +27.4 ps of the mean at placement
estimates, and none was more than 20 ps ahead at global route
(``port_skew: 0 chains delayed``).

Hold buffers by class
=====================

``scripts/hold_classes.tcl`` (``make hold-classes``) counts the hold
buffers by the chain that each one sits in. The table gives the counts
of run 8 against run 6, whose counts the run 7 record gives (run 7 was
not counted).

============== ========== ========== ============ ==========
Class          Run 6      Run 8 tree Run 8 global Run 8
               final      (4_cts)    route        final
============== ========== ========== ============ ==========
SRAM inputs    2,466      0          0            0
Scan inputs    1,125      174        274          306
Input ports    307        201        212          254
Other          2,390      2,457      3,059        3,162
Total          6,288      2,832      3,545        3,722
============== ========== ========== ============ ==========

The "other" class is the largest. Most of it lies inside ``u_window`` and between ``u_stats`` and
``u_search``, where the registers of separately gated branches arrive at
different times. At FF with placement estimates, on the tree of an
earlier trial of the same commit, the branches of ``u_window`` ranged from
231.8 ps (field 3) to 267.7 ps (column 1) against 245.1 ps for its
ungated registers. The tree builder balances each gated branch on its
own, so a path from an early to a late branch needs delay. This was
found in this run and is not fixed.

Global route
============

The hook's figures at the end of global route, mode flow::

    port_buffers: 5 ports buffered
    clock_leaves: 70 clock buffers added on 20 leaves
    port_skew: 0 chains delayed, mean arrival 478.9 ps
    worst slack max 10.03
    worst slack min 10.01

Global route ended with no overflow (15.4% of the M2 to M7 resources in
use). An earlier trial of the same flow on 8 threads raised the hold
margin of the hook's hold repair from 10 to 20 ps, to cover the gap
between the estimate and the sign-off on run 7's worst hold paths. The
repair found 12,578 endpoints under that margin and had not finished its
first iteration after 20 minutes, so it was stopped and the margin stays
at 10 ps, with the ECO as the repair at the extraction.

ECO
===

The first ECO kept the wires of the untouched nets and the guides of
every net, destroying only the wires of the 360 nets that its 180 new
cells and one pin swap touched. The router routed those, was left with
361 markers after its second iteration, and stopped in the third::

    [ERROR DRT-1231] Pin u_regs.active_bitcost\[64\]$_DFF_P_/D does not have access point

That pin's net was not touched. The failed stage left the routed
database to the final stage, as ``flow/run.sh`` provides. Commit
``96ae55c`` makes the ECO destroy every signal wire after its edits while
keeping every guide, so the router starts from the pin access of all
cells. This is a full detailed route, and it took 45 minutes of the
stage's 53 (the first detailed route took 46). Its report::

    before  setup    -4.6 ps (2)  hold    -4.5 ps (16)  slew 0  cap 0
    cells added 180 (177 HB4xp67_ASAP7_75t_L, 1 BUFx2_ASAP7_75t_SL, 1 BUFx12f_ASAP7_75t_L, 1 BUFx24_ASAP7_75t_L)
    cells resized 1, Vt swapped 4, moved 1, removed 0
    nets with new connections or cells 372, every signal net rerouted
    router markers 0
    after   setup     4.8 ps (0)  hold     7.2 ps (0)  slew 0  cap 0

The extraction (the rules' wires with the fitted cut resistance, one set
of parasitics for both corners) read -4.6 ps of setup and -4.5 ps of hold
where the flow's global-route estimate had read +10.0 ps for both, a gap
of about 15 ps on each. The router's peak memory was 42.6 GB in the ECO
and 41.0 GB in the first detailed route, with nothing else running.

Whole sign-off
==============

The sign-off inside ``make signoff`` ended SIGNOFF FAIL with 28 checks
passed and one failed, clocks, on the slew of one clock pin::

    FAIL  clocks       14 of 16 items passed, 1194 s
        fail slew/func/TT: 76.118 ps (at most 60), u_input.wr_data[263]$_DFF_P_/CLK; 1 of 17495 pins over
    SIGNOFF FAIL sao_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The register hangs alone on a net of the ``u_input`` word gate's tree:
one BUFx8 drives four leaf buffers and this register over 46 x 51 um. The
tree builder made the net so, and the global-route estimate read 85.1 ps
of slew at the register (SS), over the hook's limit of 50 ps. The hook's
leaf split only took nets with two registers or more, so it passed the
net by. Commit ``57f1d41`` lets it take a lone register, and on the run 8
global-route database the check then finds exactly this net. In a probe
on that database the split put one copy of the BUFx8 beside the register,
whose slew then read 12.3 ps in the estimate. That probe's session
started without the stage's global-route state, so its incremental route
redid the whole global route and its slacks say nothing about the hook.
The fix was not run through routing in this session. The pending list of the run's commit named its rows without
the block's name, so the tool read no open item and gave FAIL, not OPEN.

The table compares run 8 with run 7. Timing is the sign-off's own.

=============================== =================== ===================
Figure                          Run 7               Run 8
=============================== =================== ===================
Cells after synthesis           91,161              91,161
Placed cells                    100,783             100,934
Utilization                     49.9%               49.9%
Signal wire                     678 mm              687 mm
Router and DRC markers          0 and 0             0 and 0
Setup, func, SS                 +3.8 ps             +4.8 ps
Setup, shift, SS                +331 ps             +310 ps
Hold, FF                        -8.5 ps (15)        +7.2 ps
Hold, SS                        -6.1 ps (1)         +24.3 ps
Slew misses, SS                 0                   0
Worst clock slew, TT            48.0 ps             76.1 ps (limit 60)
Port skew, SS                   57.6 ps (limit      46.0 ps (limit
                                47.05)              47.05)
Static drop, VDD                2.77%               2.77% (limit 3%)
Power, workload at TT           173.1 mW            173.3 mW
Mutants, control mutants        100%, 95%           100%, 95%
=============================== =================== ===================

The port skew now passes with the chain registers late, not early: the
worst is ``u_input.port_data[84]`` 46.0 ps after the mean at SS, with
1.1 ps to spare. The chains were aimed 15 ps after the mean at placement
estimates and came out up to 46 ps after it, so the estimate's error is
not the constant lead that run 7 suggested.

Own checks and hand-off
=======================

Every own check passed on the run 8 final database and GDS:
``scripts/fourstate.sh``, ``scripts/check_vt.py`` (SLVT 1,671 cells,
1.66%), ``scripts/scan_shift.sh`` (8 chains of 96 and 2,485 to 2,486
stages, no mismatch, 499 s), the bus-plan table (17 buses, 53 segments,
least 13 ps on the output link ready, ``sf_ready`` to ``u_output``),
``scripts/check_m7_gds.py`` (0 hits on 1,995 reserved tracks),
``scripts/check_floorplan.tcl`` on the final database and ``make formal``.

``make handoff`` built every view and passed the LEF check (548 pins as
placed, supplies on M8 and M9 only, every reserved M7 track free). The
Liberty check failed at SS, so ``make signoff`` ended with an error::

    failures  2 (2 optimistic by more than 35.0 ps)
      sf_ready ocv_max_rise: optimistic by more than 35.0 ps (+38.55 ps)
      sf_ready ocv_max_fall: optimistic by more than 35.0 ps (+38.79 ps)

The model carries no derates, and ``sf_ready`` drives the longest input
path of the block (329 um to ``u_output``, 13 ps of slack at SS), where
the 5% derates weigh most. The loop stopped there, so the FF and TT
models and the model with driving cells (the bad input, which must fail)
were checked by hand with the same commands: FF and TT passed (at most
+23.1 and +28.9 ps optimistic, against 25 and 30 ps), and the bad input
failed on 2,663 items, as it must.

What failed or went unchecked
=============================

The sign-off failed on one clock pin's slew, whose fix is committed but
not run, and the hand-off's Liberty check failed at SS on ``sf_ready``
(+38.8 ps against 35 ps). The first ECO stopped with DRT-1231, and the stages up to
detailed routing were built at ``e46e11d`` before the ECO change of
``96ae55c``, so run 8 is not a single ``make signoff`` of one commit from
an empty folder, and no release was made. The ECO reroutes every wire,
not only the touched nets. The "other" hold class is explained but not
fixed. The integration notes were not brought up to date with the run 8
views.
