========================================
Run 4: placed timing within the target
========================================

Run 4 placed the RTL of commit ``5908dfc`` (statistics back to
carry-save increments, evaluator step operands chosen a cycle ahead) with a
new placement hook, ``flow/post_detail_place.tcl``, that repairs setup after
detailed placement. The stock placement stage repairs only slew and load,
so runs 1 to 3 showed timing before any setup repair. Run 4 is the first
placed database that meets the placement target of -47 ps::

    database .../r4/3_place.odb, mode func, corner slow
    wns_ps -2.5
    tns_ps -19.0
    violating_endpoints 30
    15 paths  u_search.u_reduce.edge_sum -> u_search.u_reduce
     4 paths  u_stats.increment_sum -> u_stats.sum_acc
     4 paths  u_search.u_rate.rate_step -> u_search.g_eval[*].u_evaluator.cost

The floorplan of run 4, from its own netlist (93,133 cells), is a core of
380.70 x 189.27 um at 47.90% and a die of 382.86 x 191.43 um. SLVT is
1.6% of the placed cells (``scripts/check_vt.py``). The picture in
``doc/layout.png`` is this placement (``scripts/layout_image.py``).

On the run 4 placement, ``signoff --early`` passed lock, placement (taps),
exceptions, constrained and sdc, and ``signoff run --only
crossings,structure,size`` passed all three (crossings 6 of 6, structure 7
of 7, size 2 of 2).

Not run on this database: clock tree synthesis, routing and the whole
sign-off. The first clock tree of the flow, built on the run 1 netlist,
ended at setup WNS -305.8 ps with 5,575 hold violations, most on the SRAM
data inputs, which need 50 ps of hold at every corner. Global routing of
that database had no overflow (911 mm of wire) and ended at WNS -205.5 ps,
TNS -120.9 ns, with 901 hold violations. Closing the tree on the current
RTL is the next work.

The clock-tree and routing attempt on the run 1 netlist also showed three
facts for the next run. The tree step inserted 16,874 hold buffers, and the
SRAM clock taps chosen by ``flow/pre_cts.tcl`` came 20 to 150 ps ahead of
their stations rather than the planned 25 ps, so each SRAM pin group needs
its own station analysis. Hold repair at global route stalled at -136.7 ps
on a line-buffer write-data input and was skipped
(``SKIP_INCREMENTAL_REPAIR=1``). Detailed routing then crashed with signal
11 at 35.6 GB at 8 threads, and at 4 threads its first iteration left
26,958 violations at 37 GB before it was stopped, so no routed database
exists.
