===================================================
Runs 2 and 3: broadcast strobes in front of adders
===================================================

Run 2 placed the RTL of commit ``4224c9a`` (statistics restart moved after
the adders, search bin select registered a cycle ahead). The worst slack
improved from -201.3 to -157.9 ps and the failing endpoints from 805 to
467. The worst 155 paths now started at the search's broadcast clear::

    wns_ps -157.9
    tns_ps -21959.8
    -157.9  u_search.eval_clear -> u_search.g_eval[1].u_evaluator.delta[24]
    -90.3   u_search.u_rate.rate_step[1] -> u_search.g_eval[2].u_evaluator.cost[25]
    -75.1   u_stats.increment_sum[574] -> u_stats.sum_acc[964]

Run 3 (commit ``1e79923``) registered the load and clear strobes inside
each evaluator and resolved each statistics bin's carry-save pair in
stage 2. It was worse::

    wns_ps -182.1
    tns_ps -32305.2
    206 paths  u_stats.hit_err -> u_stats.increment_sum
    141 paths  u_search.g_eval[0].u_evaluator.clear -> g_eval[N].u_evaluator.delta

Two causes were read from the paths. The stage-2 carry-propagate adder
made stage 2 the longest in the statistics. And synthesis had merged the
16 identical clear flops into one (``g_eval[0]`` drives ``g_eval[1]``), so
the clear still passed a 420 ps buffer tree before the delta adder. Run 4
(commit ``5908dfc``) returns the statistics to the run 2 form and
registers, in each evaluator, the step operand chosen from that bin's own
count, which synthesis cannot merge.

=========== ============ =========== ============ =========================
Run         RTL          WNS, ps     TNS, ns      Failing endpoints
=========== ============ =========== ============ =========================
1           ``b53fd16``  -201.3      -66.7        805
2           ``4224c9a``  -157.9      -22.0        467
3           ``1e79923``  -182.1      -32.3        585
=========== ============ =========== ============ =========================

All figures are at placement, mode func, SS corner, with placement
parasitics and ideal clocks (``scripts/worst_paths.tcl``), before timing
repair, which the flow starts at clock tree synthesis.
