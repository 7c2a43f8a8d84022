==================================================
Run 19: first build of release 1.2 (development)
==================================================

Run 19 is the first build of release 1.2 from its sources: change ECO 1 in
the RTL (``e6bc586``), spare cells inserted after global placement
(``b907c86``) and the hold rule in the repair on the routed database
(``2af4bc8``). It ran stage by stage in the working folder at 10 threads
(14 for the repair), not from a clean clone, so it decides the flow but is
not a release run. It reached the routed database and the repair. The
sign-off had not run when this record was written.

Placement and spares
====================

The first two placements stopped in the spare-cell hook after global
placement. The floorplan's ``MACRO_PLACE_HALO`` does not reach that stage,
and the hook is sourced inside a procedure, so its own procedures could
not see the script's variables. Both were fixed in ``flow/spares.tcl``
(the halo is now read from the macros' keep-out blockages, shared values
live in the namespace), and the third placement ran through::

    spares: 54 groups of 19 cells
    scan_stitch: chain 0 has 98 flops
    scan_stitch: chain 1 has 2503 flops
    ...
    scan_stitch: chain 7 has 2503 flops

The stitch took the 108 spare flip-flops like any other register and kept
the chains within one flop of each other. The second flip-flop went on a
gated branch in 25 of the 30 grid groups, 13 of the 14 channel groups, 2 of
the 3 groups east of the macro row and every unit group. The other 7 groups
have no gated register within 30 um and clock both flip-flops from the
root.

The landing checks on ``b907c86`` then showed that every spare gate had its
supply pins unconnected (the placement check's supplies item). The flow's
``global_connect`` skips dont_touch cells, and the gates were made
dont_touch before it ran. ``36a78aa`` connects the supply pins in
``flow/spares.tcl`` before the gates become dont_touch (2,052 pins on a
test placement). Run 19 was already routing, so its 1,836 gate supply pins
were connected on the routed database by a one-off script that changes no
shape. The next build makes them in the flow.

Tree and route
==============

The table compares run 19 with run 18's rebuild of release 1.0.1, whose
netlist has neither the cut-bit registers nor the spares.

=============================== ================= =================
Figure                          Run 18 (1.0.1)    Run 19 (1.2)
=============================== ================= =================
Synthesized cells               91,589            92,603
Placement, worst setup          --                +61.9 ps
Global route, setup (flow)      -1.3 ps           +11.1 ps
Global route, hold (flow)       +10.0 ps          +10.0 ps
Global route overflow           0                 0
Utilization at global route     --                50%
Detailed route                  47 min, 14 thr.   72 min, 10 thr.
Router violations               0                 0
Wire length                     695.3 mm          697.5 mm
Route peak memory               38.1 GB           39.9 GB
=============================== ================= =================

Repair on the routed database
=============================

The repair's one-corner readings of the routed database found 96 endpoints
under the 5 ps hold target at FF (worst -10.23 ps at
``u_input.staged0[111]``) and setup +8.95 ps at SS. The port paths read
8.4 ps apart between the flow's session, with both corners loaded, and
the one-corner sessions, in both directions::

    check  from                              to                             both corners  one corner
    hold   port:sf_ready                     u_output.g_link[1].spare_valid  4.67          -3.72
    hold   u_output.ec_data[3]$_DFF_P_/QN    port:ec_data[3]                 -1.25         7.13

On run 18's database the same difference was 3.3 ps. With both corners
loaded, one reference register serves both corners for the port budgets,
and in run 19 that register arrives 8.4 ps away from the fast corner's
mean. The flow's hold repair, which loads both corners, therefore bought
buffers for about a hundred output paths that the sign-off reads at +7 ps
or more. The first repair added 491 cells (487 HB4xp67) and touched 978
nets, with 1,003 neighbour nets.

Its touched-net route was killed by the kernel at 43.7 GB, 34 minutes in,
while other checks ran beside it on the 47 GB machine, and the stage fell
back to routing every signal net again with the clock wires held. That
route was stopped, because it could not end in time and its database
held the needless buffers. ``de68c95`` leaves port paths out of the
flow's hold repair and to the one-corner plan. On the same routed
database the edit then adds 379 cells (375 HB4xp67) and touches 756 nets,
and the one port endpoint under the target at FF (``sf_ready`` to
``u_output.g_link[1].spare_valid``, -3.72 ps) takes a planned delay cell.
The repair was run again with that change. Its touched-net route (756
nets and 903 neighbours, every other of 100,326 wires held) stopped after
33 minutes with DRT-1231, a pin without an access point, on
``u_stats.g_tree[35].hit_value[12]/SE``, a pin of the ``scan_en`` net
that no edit touched. The stage's retry, which routes that pin's net as
well, was stopped 1 minute in to free the machine for the landing checks.

Endpoints with less than 110 ps of setup at SS (15 bits of
``u_search.u_reduce.cb_param``) are refused a planned cell and left to the
repair's own buffers.

Spare check
===========

``scripts/check_spares.tcl`` ran on copies of run 19's placement, tree,
global route and routed databases. Every structural item passes on each:
54 groups and 1,026 cells as listed, 1,890 tied inputs, 918 open outputs,
dont_touch on every gate, tie and tie net, both ``fab_clk`` spare flops in
chain 0, and every one of 17,511 registers within 30 um of a group (worst
25.32 um, ``u_window.station2_word[312]``). The arrival item fails on 19 of
108 spare flops on the routed database with its extraction. Eleven have no
register of their branch within 30 um and hang on leaves that the tree
builder gave to spare flops alone, and eight lie 5.0 to 28.9 ps outside the
span of their branch's registers in reach. The bad-input test passes 15 of
its 16 cases; the miss is the good database failing the arrival item.

One attempt at a fix was made in a lab copy of run 19's placement: each
spare flip-flop was taken off the clock net before the tree was built and
hung afterwards on the leaf of its branch whose registers lay nearest, as
the SRAM clock pins are. With the tree's placement parasitics the arrival
item then passed for 90 of 108 flip-flops, against 88 of 108 on run 19's
own tree. The misses lie where the nearest register of the branch is far
from the group (the groups in the empty south-west of the band reach
303.8 to 324.3 ps against 282.6 to 290.7 ps on their leaf), so the wire
to the spare, not the choice of leaf, sets the arrival there. The change
was not kept.

Not run
=======

The repair's route with the port fix did not complete, and the final
stage, the hand-off views, the sign-off and the own checks on the final
database had not run when this record was written, so run 19 gives no
sign-off figure.
