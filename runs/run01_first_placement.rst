======================================
Run 1: first placement of the full RTL
======================================

Flow run 1 took the first complete RTL (commit ``b53fd16``) through
synthesis, floorplan and placement with the project's hooks at 8 threads,
``CORNERS = slow fast``. It decided the outline and showed two structural
long paths.

The synthesis gave 89,612 cells and 32,357 um2 with the macros, against
the plan's estimate of 50,000 cells. The floorplan script sized the core
from that netlist at 48% and the own check passed every floorplan item::

    utilization      PASS 47.99% against 48% +- 1
    outline          PASS die 379.620 x 189.810 um, ratio 2.0000
    reserved_m7      PASS 0 problems in 2520 M7 shapes
    slvt_share       PASS 1564 of 89819 cells (1.7%), at most 25%

Placed timing at SS was far from the target of -47 ps. The worst 800
endpoints were accumulator and evaluator registers::

    wns_ps -201.3
    tns_ps -66730.9
    violating_endpoints 805
    -201.3  u_stats.component_start -> u_stats.sum_acc[367]
    -185.1  u_search.eval_select[2] -> u_search.g_eval[5].u_evaluator.delta[23]

Both start points fan out to 1,728 flops, and their buffer trees
(about 330 ps) came ahead of a 23 to 25-bit adder. The statistics restart
now selects after the adders, and each search evaluator registers its bin
select a cycle ahead (commit ``4224c9a``). The change left every testbench
run passing and the search unit bench bit-identical. Run 2 measures the
result.

====================== ================ ================
Figure                 Run 1            Target
====================== ================ ================
Cells after synthesis  89,612           about 50,000
Utilization            47.99%           48%
Placed WNS at SS       -201.3 ps        -47 ps or better
Placed TNS at SS       -66.7 ns
====================== ================ ================
