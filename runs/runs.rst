====
Runs
====

The table lists every flow run that decided something. Timing is mode func
at the SS corner, from ``scripts/worst_paths.tcl`` on the stage given. A
dash means the stage was not reached or the figure was not measured.

===== ============ ============ ========== ========== ======== ========== ===== ============ ==================================
Run   RTL          Stage        WNS, ps    TNS, ns    Hold     Overflow   DRC   Cells        Record
===== ============ ============ ========== ========== ======== ========== ===== ============ ==================================
1     ``b53fd16``  placement    -201.3     -66.7      --       --         --    89,612       run01_first_placement.rst
1     ``b53fd16``  clock tree   -305.8     -186.1     5,575    --         --    89,612       run04_placement_repair.rst
1     ``b53fd16``  global route -205.5     -120.9     901      0          --    89,612       run04_placement_repair.rst
2     ``4224c9a``  placement    -157.9     -22.0      --       --         --    --           run02_03_long_fanouts.rst
3     ``1e79923``  placement    -182.1     -32.3      --       --         --    --           run02_03_long_fanouts.rst
4     ``5908dfc``  placement    -2.5       -0.019     --       --         --    93,133       run04_placement_repair.rst
5     ``5908dfc``  clock tree   -29.8      -0.075     0        --         --    93,133       run05_tree_and_route.rst
5     ``5908dfc``  global route -35.1      -0.192     --       0          --    93,133       run05_tree_and_route.rst
5     ``5908dfc``  sign-off     -23.7      --         81       0          376   93,133       run05_tree_and_route.rst
6     ``5908dfc``  clock tree   -28.1      -0.104     --       --         --    93,117       run06_grid_leaves_eco.rst
6     ``5908dfc``  global route -28.1      -0.150     --       0          --    93,117       run06_grid_leaves_eco.rst
6     ``5908dfc``  sign-off     -42.9      -0.572     33       0          0     93,117       run06_grid_leaves_eco.rst
7     ``4c10d17``  global route +8.7       0          3,457    0          --    91,161       run07_hold_correlation.rst
7     ``4c10d17``  sign-off     +3.8       0          15       0          0     91,161       run07_hold_correlation.rst
8     ``4c10d17``  global route +10.0      0          3,545    0          --    91,161       run08_make_signoff.rst
8     ``4c10d17``  sign-off     +4.8       0          0        0          0     91,161       run08_make_signoff.rst
9     ``4c10d17``  global route +10.0      0          3,562    0          --    91,161       run09_10_release.rst
9     ``4c10d17``  sign-off     +4.5       0          0        0          0     91,161       run09_10_release.rst
10    ``4c10d17``  global route +10.0      0          3,562    0          --    91,161       run09_10_release.rst
10    ``4c10d17``  sign-off     -0.02      -0.00002   0        0          0     91,161       run09_10_release.rst
11    ``4c10d17``  clock tree   --         --         --       --         --    91,161       run11_12_release.rst
12    ``4c10d17``  global route +10.0      0          --       0          --    91,161       run11_12_release.rst
12    ``4c10d17``  sign-off     +5.7       0          0        0          0     91,161       run11_12_release.rst
13    ``4c10d17``  global route +10.0      0          3,562    0          --    91,161       run13_release.rst
13    ``4c10d17``  sign-off     +5.7       0          0        0          0     91,161       run13_release.rst
14    ``fbe8500``  global route -1.3       -0.001     4,296    0          --    91,589       run14_release.rst
14    ``fbe8500``  sign-off     +8.2       0          0        0          0     91,589       run14_release.rst
15    ``47ca1fe``  ECO edit     +8.2       0          --       --         --    92,690       run15_eco1_lab.rst
15    ``47ca1fe``  ECO route    --         --         --       --         16    92,690       run15_eco1_lab.rst
16    ``8cda827``  ECO edit     +8.2       0          --       --         --    92,690       run16_eco1_lab.rst
17    ``9a3ee92``  global route -1.3       -0.001     --       0          --    91,589       run17_release.rst
17    ``9a3ee92``  sign-off     +8.6       0          0        0          0     91,589       run17_release.rst
17    ``44db28b``  ECO route    --         --         --       --         0     92,690       run17_release.rst
17    ``44db28b``  sign-off     +7.2       0          0        0          0     92,690       run17_release.rst
18    ``04d3f6a``  sign-off     +8.6       0          0        0          0     91,589       run18_release.rst
18    ``04d3f6a``  ECO edit     +8.6       0          --       --         --    92,690       run18_release.rst
18    ``04d3f6a``  ECO route    --         --         --       --         0     92,690       run18_release.rst
18    ``04d3f6a``  sign-off     +7.2       0          0        0          0     92,690       run18_release.rst
19    ``b907c86``  global route +11.1      0          --       0          --    92,603       run19_dev_build.rst
19    ``b907c86``  detail route --         --         --       --         0     92,603       run19_dev_build.rst
20    ``2f5b518``  global route +9.0       0          --       0          --    92,549       run20_release.rst
20    ``2f5b518``  ECO route    --         --         --       --         0     92,549       run20_release.rst
20    ``2f5b518``  sign-off     +2.1       0          0        0          0     92,549       run20_release.rst
21    ``d4bab5f``  ECO route    --         --         --       --         0     92,549       run21_eco.rst
21    ``d4bab5f``  sign-off     +8.3       0          0        0          0     92,549       run21_eco.rst
22    ``8919cb5``  global route +10.1      0          --       0          --    92,742       run22_release.rst
22    ``af09ddc``  ECO route    --         --         --       --         0     92,742       run22_release.rst
22    ``af09ddc``  sign-off     +8.2       0          0        0          0     92,742       run22_release.rst
23    ``cd263ab``  ECO route    --         --         --       --         0     92,742       run23_eco.rst
23    ``7a5d37d``  sign-off     +8.7       0          0        0          0     92,742       run23_eco.rst
===== ============ ============ ========== ========== ======== ========== ===== ============ ==================================

Run 11 was stopped in global routing (its port chains, see the record).
Run 12's sign-off slack was timed with five nets open and unannotated
(the trim's database lost their wires; fixed in ``22b160c``), and its
global-route WNS is the hook's own figure. Run 13, on commit ``a2aff9b``
(the code and flow of ``b5ec317``), is release 1.0: SIGNOFF PASS. Run 14,
on commit ``590ea96``, is release 1.0.1: SIGNOFF PASS, with new RTL in
``u_output`` (hence the new cell count), an ECO that holds the wires it
keeps, and a timing model with the derates in its arcs.
Run 15 is ECO 1 (release 1.1) in a lab on run 14's final database: its
cells are those of the resynthesized patched RTL, which the ECO copies
cones from, its edit slack is the estimate with the start's extraction,
and its route stopped at 16 markers.
Run 16 repeated the edit in that lab with branch buffers and a corrected
estimated view; its figure is the edit's estimate, and none of its routes
finished. Run 17 is ``make signoff`` on a clean clone: release 1.0.1
rebuilt from ``9a3ee92`` (SIGNOFF PASS), then ECO 1 with the clone moved
to ``44db28b``, which changes only the ECO 1 edit (release 1.1).

Cells are those of the flat synthesis. Hold is the number of hold
violations reported after the tree (global route rows of runs 7 to 9, 13 and 14: hold buffers in the
database; sign-off rows: endpoints missing hold at FF), and DRC counts the router's markers and the judged deck markers.
Run 5 and 6 timing is mode flow for the tree and global route and the
sign-off's own for the sign-off rows. Area: every run keeps the outline at
48% of the synthesized cell and macro area (run 4: die 382.86 x 191.43 um).

The landing checks (``.ci/run``, ``make ci``) ran on a clean clone of
commit ``e46e11d`` with an empty home folder, in three streams side by
side: model tests, case regeneration, the window testbench, the formal
strip proof, the four-state simulation, the checks of the GDS, LEF and
Liberty checkers, lock, design, bench, mutants, coverage, and the flow
through global placement with the floorplan and placement checks and
``signoff --early``. All 12 passed in 15 min 29 s, beside the first
stages of run 8 (15 min 44 s on an otherwise idle machine for ``de7e095``,
34 min for the sequential run before). On commit ``57f1d41``, which adds
the clock leaf change, all 12 passed again in 16 min 47 s. On commit ``669afc6``, whose
code and flow are those of ``e615eb6`` (the commit of run 10), all 12
passed in 13 min 40 s, beside the own checks and hand-off of run 10. On commits
``1396073`` and ``782ea85`` (the code of runs 11 and 12) all 12 passed,
in 13 min 39 s and 14 min 6 s, beside the first stages of runs 11 and 12. On
``b5ec317``, which adds the split trim of ``22b160c``, all 12 passed in
13 min 20 s on an otherwise idle machine. On ``88b6d11``, the documents of release 1.0
(code and flow of ``b5ec317``), all 12 passed in 13 min 15 s on an
otherwise idle machine. On ``f80d521``, the code and flow of
release 1.0.1 (``590ea96``) with the route-input script, all 12 passed in
21 min 18 s, beside the sign-off of run 14. On ``8e6fcf4``, the documents
and record of release 1.0.1, all 12 passed in 22 min 4 s, beside
``signoff run --release`` on run 14's build. On ``47ca1fe``, which adds the bench of the ECO 1 copy as a fourth
stream, all 13 passed in 20 min 9 s, beside the ECO route labs. On ``5bca84e``, the ECO 1 stage and its sign-off
configuration, all 13 passed in 17 min 34 s, beside the sign-off of run 15. On ``44db28b``, the code of
release 1.1, all 13 passed in 25 min 40 s, beside the sign-off of run 17. On ``fb02b20``, its
documents and records, all 13 passed in 17 min 47 s on an otherwise idle machine. On ``8f0a5db``,
whose code is that of release 1.1 (``04d3f6a``), all 13 passed in 22 min 32 s, beside the ECO 1
stage of run 18. On ``b907c86``, which drops the ECO 1 stream and adds the
spare cells, 11 of 12 passed and the floorplan check failed in 27 min 44 s, beside
run 19's route: every spare gate had its supply pins unconnected, which
``36a78aa`` mends. On ``def6b6e``, with the spare check and the repair's hold
rule, all 13 passed in 20 min 46 s on an otherwise idle machine, in three
streams, the gate test of the repair among them.

Run 19's and run 20's global-route figures are the flow's own report of
that stage, not ``scripts/worst_paths.tcl``. Run 20 lays out the repaired
RTL of ``2f5b518`` on a clean clone; its sign-off ran with the clone at
``3b4b84e`` (bench and documents only) and failed on the port skew, on
the equivalence of the gated spare flip-flops and on the record.

The landing checks passed 13 of 13 on ``3fbbb23`` (the repaired RTL with
its bench) in 19 min 23 s, beside run 20's global and detailed route, and
13 of 13 on ``e50d003`` (run 20's record) in 19 min 7 s on an otherwise
idle machine.

Run 21 runs the repair on run 20's routed database again with the late
port-register step, useful skew and the spare flip-flop plan of
``d4bab5f``, and every stage after it, in run 20's build folder; the
stages before the repair were not rebuilt. Its sign-off met the port skew
and failed only on the pending row left for it, which ``f4191e7`` removes.

The landing checks passed 13 of 13 on ``d68baca`` (run 21's record) in
26 min 56 s on an otherwise idle machine.

Run 22 is the layout of the sources with the AHB-Lite reset repair
(``8919cb5``) on a clean clone. The second round of its repair on the
routed database had no trim; ``73d20e7`` adds it, and that trim, the
final stage and the sign-off ran at ``af09ddc``. The DRC column counts
judged DRC markers; the routing and LVS checks found one short that the
router had not marked (the record).

Run 23 runs the repair of ``cd263ab``, which releases every held wire
that crosses a new or moved cell, on run 22's routed database, in a copy
of run 22's build folder (the stages before the repair were not rebuilt;
their sources are unchanged), and the final stage; its sign-off ran with
the clone at ``7a5d37d`` (the stage's test). Routing and LVS found no
short, and the three pending rows of run 22's short were removed.

The landing checks passed 13 of 13 on ``23859da`` in 21 min 12 s, beside
the second sign-off of run 23, and 13 of 13 on ``6b53f3f`` (run 23's
records) in 18 min 37 s on an otherwise idle machine.

The landing checks passed 13 of 13 on ``cc1de9b`` (run 22's figures in the
README) in 21 min 29 s, beside the last of run 22's own checks.

The bench's checks of the hold on the completing beat and of a core reset
before a header-only CTU's decision (no flow run; the RTL is unchanged)
are recorded in bench_hold_reset.rst. The landing checks passed 13 of 13
on ``25c0067`` in 21 min 17 s, and on ``fca5df9`` (that record) in 19 min 35 s.

Row 14 of the design review still gave the hold on the completing beat as
first planned (the pass at 1,024 / ``LANES`` + 48 cycles, a 752-cycle bound,
and a completing beat that never meets the hold in normal flow). The row was
not brought along when the RTL set the hold at word group 191, nor when the
specifications were corrected. ``19ab4b6`` mends the row (documents only, no
flow run). The landing checks passed 13 of 13 on ``19ab4b6`` in 22 min 17 s.
