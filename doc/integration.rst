==============================
sao_engine Integration Notes
==============================

1. Block
========

``sao_engine`` is a hardened block of 382.86 x 191.43 um in ASAP7, placed
beside the deblocking filter in each encode pipe. It takes the sample stream
on its west edge, drives the links to the entropy coder and the SAO filter on
its east edge, and has its AHB-Lite slave, clocks, resets and scan on its
south edge. The chip routes its frame-store bus over the block on the M7
tracks that the block leaves free, and feeds the block's supplies through
its M8 and M9 straps. The block holds 16 SRAM macros and eight scan chains,
and its core clock is timed at 941 ps (1.0625 GHz) at SS.

The current release is 1.2. It is implemented from its sources with change
ECO 1 in the RTL (section 10), and it carries 54 groups of spare cells for
metal-only changes (section 11). Its outline, pins, pin order, macro
placement, power grid and M7 reservation are those of release 1.1. The
chip's floorplan, routing and timing therefore take it in place of release
1.1 unchanged. Only the chip's scan test program (section 7) and the
number of wait states of a register access (sao_engine Interface
Specification, section 13) change.
Release 1.2 is laid out (run 23) but not signed off (section 9). Figures
from its layout name run 23, the layout of its sources with the AHB-Lite
reset repair.

Unless another run is named, the figures of sections 2 to 6 come from flow
run 14, which built release 1.0.1 of the block with ``make signoff`` on a
clean checkout of commit ``590ea96`` and an empty build folder. Its
sign-off gave SIGNOFF PASS (section 9). Setup (+8.2 ps at SS) and hold
(+6.6 ps at FF) are met at every corner and in both modes, the port
registers of ``clk`` lie within 47.05 ps of the mean clock arrival, and the
clock slew is within its limit (41.0 ps at TT against 60 ps). The outline,
the pins and their order are those of release 1.0 in every release since.
The hand-off check of the timing model passes at every corner
(section 5.3). The routing probe of section 3 was made on run 6 and not
repeated. Release 1.1 was built and signed off by run 18 (section 10).
Each figure names its run.

``make handoff`` builds the views in the table from the final database of
the current flow variant into ``build/handoff``, and ``make signoff`` builds
them ahead of the sign-off. None of them is committed.

=================== ========================================= =====================================================
View                File                                      Source
=================== ========================================= =====================================================
Layout              ``sao_engine.gds``                        the flow's final GDS
Abstract            ``sao_engine.lef``                        ``write_abstract_lef``, opened by ``handoff_lef.py``
Timing model        ``sao_engine_SS.lib``, ``_TT``, ``_FF``   ``liberty_model.py``, functional mode
Netlist             ``sao_engine.v``                          ``write_verilog``
Netlist, supplies   ``sao_engine.pg.v``                       ``write_verilog -include_pwr_gnd``
Parasitics          ``sao_engine_SS.spef``, ``_TT``, ``_FF``  the flow's OpenRCX extraction with the platform rules
Constraints         ``sao_engine_func.sdc``, ``_shift.sdc``   the block's constraints, resolved by ``write_sdc``
=================== ========================================= =====================================================

The platform's extraction rules have one RC corner, so the three SPEF files
are the same extraction. Both netlists leave out the filler, tap and decap
cells, which have no signal pins. The constraints refer every port delay to
a register whose clock arrival is nearest the mean at SS, as the block's own
constraints do at each corner, so the chip can read them as they are.

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C.

2. Placement and pins
=====================

The block is placed unrotated (R0). Its lower-left corner must lie at a
multiple of 0.192 um in x and in y from the origin of the chip's routing
tracks, where the chip uses the platform's track offsets. In x this puts the
block's reserved M7 tracks on the chip's frame-store tracks and its M5 pins
on the chip's M5 tracks. In y it keeps the M4 and M6 pins on the chip's
tracks. Mirrored about the y axis, the block would swap its west and east
pins and put its reserved tracks 0.172 um off the chip's grid. Mirrored about
the x axis, it would put its south pins on the north edge.

Every signal pin is a 0.192 um stub at the die edge. The table gives the pins
by side (run 14).

======= ======= ========= =========================== =======================================
Side    Pins    Layers    Span along the edge, um     Interfaces
======= ======= ========= =========================== =======================================
West    178     M4, M6    y 3.36 to 104.10            sample stream
East    260     M4, M6    y 3.36 to 144.86            links to the entropy coder and SAO filter
South   108     M5        x 96.77 to 305.88           scan, clocks and resets, AHB-Lite
North   0
======= ======= ========= =========================== =======================================

The exact positions are those of the abstract.

3. M7 reservation
=================

The chip reserves every third M7 track over the block for its frame-store
bus, the tracks at x = 0.016 + 0.192 k um from the block's west edge. The
block keeps 0.048 um on each side of a reserved track's centre line free of
every shape, which is half of a 0.032 um wire and the minimum spacing. Over
the block's width that is 1,994 tracks (k = 0 to 1993), and the keep-out of
the next one, 0.004 um beyond the east edge, also lies in the block.

The chip's router may use only the reserved tracks over the block, with
minimum-width M7 wires running north to south, and may place no via on them
inside the outline. The abstract obstructs the rest:

* M1 to M6 over the whole die, except an opening of 0.072 um around each
  pin, the widest spacing of M4 to M6
* M7 in 0.096 um strips between the reserved tracks, full height
* M8 and M9 everywhere but the supply straps and 1 um around them

The M7 strips carry a design-rule width of 0.032 um. The technology LEF sets
``USEMINSPACING OBS OFF``, so without it a strip would count as a wide shape
and ask 0.072 um of the chip's wire, where the reserved track leaves
0.032 um. The design-rule width holds because every M7 shape of the block is
0.032 um wide (run 14, 3,135 shapes in the GDS). The block's own M7 wires
and the M7 pads of its power grid lie on the two tracks between each pair
of reserved tracks.

In a probe with OpenROAD on the run 6 abstract, six nets ran from north to
south pins on reserved tracks across a die 1.92 um larger than the block on
each side. They were routed with no violation, but the global router counted
almost no M7 capacity over the block. One net crossed the block on a
reserved track 29 um from its pins, and the other five went round the
block's west or east edge. The chip should therefore give its frame-store
bus route guides or route it in advance.

``scripts/check_lef.py`` reads the abstract back against the pin table of the
layout. On run 14 it passes: the macro is the die, all 548 pins lie as placed
on their sides and layers, VDD and VSS are on M8 and M9 only, no pin or
obstruction reaches a reserved track over the whole height, and M1 to M9
are covered but for the pin openings and the reserved tracks. The raw
abstract of ``write_abstract_lef``, which obstructs all of M7, fails it.

4. Supplies
===========

VDD and VSS are pins on M8 and M9 straps 1.6 um wide, at a pitch of 21.6 um
in each direction. The table gives the straps (run 13).

======= ======= ======== ================================== ==================
Supply  Layer   Straps   Position of the first, um          Extent, um
======= ======= ======== ================================== ==================
VDD     M9      17       x 16.48 (vertical)                 y 1.071 to 190.359
VSS     M9      18       x 5.68 (vertical)                  y 1.071 to 190.359
VDD     M8      9        y 8.429 (horizontal)               x 1.08 to 381.78
VSS     M8      9        y 3.029 (horizontal)               x 1.08 to 381.78
======= ======= ======== ================================== ==================

The block draws about 248 mA at 0.70 V in the sustained workload (section 8,
an estimate). Its static drop, with every M9 strap held at the ideal supply,
is 19.4 mV (2.77%) on VDD and 15.5 mV (2.22%) on VSS, both worst at an
up-parameter SRAM in the north-east corner (run 14 sign-off). These are
estimates, because they rest on the SRAM power. Of the 3% limit per rail
they leave 0.23% (1.6 mV) on VDD and 0.78% (5.5 mV) on VSS for the chip's own
grid down to the straps. The chip must feed every M9
strap, because the block's figure assumes all of them.

5. Clocks and timing
====================

5.1 Clocks
----------

``clk`` (941 ps) and ``fab_clk`` (2.0 ns) are asynchronous. Every path
between them passes a two-flop synchronizer or a register that the
four-phase handshake holds stable, so the chip must time no path between
them and needs no phase relation. Section 2 of the sao_engine Interface
Specification gives when each clock may stop and the frequencies at which it
may run. The table gives the insertion delay from
each clock pin to the block's clock sinks, earliest and latest, as the
timing model states it with an ideal edge at the pin, and the mean arrival
at the block's registers that sign-off measured with a BUFx2 driving the pin
and the 5% derates (run 14).

======== ======== ================ ================ ====================
Clock    Corner   Earliest, ps     Latest, ps       Mean, sign-off, ps
======== ======== ================ ================ ====================
clk      SS       263              455              392
clk      TT       199              361              289
clk      FF       162              307              230
fab_clk  SS       105              142              154
fab_clk  TT       78               101              111
fab_clk  FF       63               79               87
======== ======== ================ ================ ====================

5.2 Port budgets
----------------

The block's constraints give each interface the following share of the
period outside the block, counted from the mean clock arrival at the
block's registers. The port registers lie at most 40.97 ps (clk) and
13.07 ps (fab_clk) from that mean (run 14, SS). The clk figure is within
the limit of 47.05 ps at all 389 port registers, with 6.1 ps to spare. The
worst of them (``u_input.port_valid``) is clocked after the mean.

==================== ============= ========= ==========
Interface            Ports         Clock     Budget
==================== ============= ========= ==========
Sample stream        ``smp_*``     clk       330 ps
SAO filter link      ``sf_*``      clk       380 ps
Entropy coder link   ``ec_*``      clk       518 ps
AHB-Lite             ``h*``        fab_clk   1.0 ns
Scan data (shift)    ``scan_*``    both      2.0 ns
==================== ============= ========= ==========

5.3 Timing model
----------------

The timing model of each corner is written from the final layout with its
extracted parasitics, in a session with that corner alone and from the
functional constraints without driving cells and port delays. A driving
cell on the clock pin would add its own delay to every arc. Every arc at a
port carries the sign-off derates (5% early and late on cells and nets),
and every output has a late and an early clock to output. The chip must
therefore read the model without derates of its own on the block's
instance, as in this example for an instance ``u_sao_engine``:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_cells u_sao_engine]
   set_timing_derate -cell_delay -late  1.0 [get_cells u_sao_engine]

Derated again, the model would read each clock to output 5% later for
setup and 5% earlier for hold than the layout does. The setup and hold
values are timing checks, which a cell delay derate leaves alone. The late
and the early arc of an output differ only in their value of the mode
``path_timing`` (``late`` and ``early``), because a Liberty reader keeps
only one arc of the same pins, edge and role otherwise. The chip must leave
both values active, which is the default when no mode is selected.

``write_timing_model`` sets the constraints' derates aside and writes only
the late clock to output. ``scripts/liberty_model.py`` keeps that file's
ports, pin capacitances, clock insertion and load tables, and writes every
arc at a port's own clock again from flat timing of the layout in the same
session. There each port is timed from zero delay against its own clock,
with the derates and without clock uncertainty, at slews of 0, 15, 30, 60
and 120 ps on the clock pins and then on the other inputs. The table gives how
each arc follows from the flat slack.

====================== ============================== ===================================
Arc                    Value                          Tables
====================== ============================== ===================================
Setup                  period minus the setup slack   clock slew and input slew
Hold                   minus the hold slack           clock slew and input slew
Late clock to output   period minus the setup slack   clock slew and load
Early clock to output  the hold slack                 clock slew and load
====================== ============================== ===================================

The setup and hold values are those of the worst register that the port
reaches. The two slews are measured one at a time, and their effects are
added. An output's arrival is the value at the constraints' load (4 fF and
the pin's capacitance), and the load dependence of ``write_timing_model``'s
table, which follows the block's output driver, is scaled by the late or
early derate. ``rst_n`` and ``fab_rst_n`` keep ``write_timing_model``'s
arcs without derates, because they are asserted asynchronously and the block
bounds them by a maximum delay that ignores clock latency. The late arcs of ``scan_out``, whose
setup is a false path in the functional mode, are ``write_timing_model``'s
times 1.05.

``scripts/check_liberty.py`` times the model in a wrapper, used as above,
under the same constraints as the flat layout with every port at zero delay
against its own clock and ideal edges. It compares the slack of each port's
setup and hold checks, rise and fall, with the flat layout's, and the
model's clock insertion with the earliest and latest clock arrival at the
layout's registers without derates.

The limits follow from the construction. At the comparison's conditions
the model repeats the flat slack, so a difference can come only from the
way the model is written or read. The model may be at most 5 ps
optimistic, and the chip must keep those 5 ps as margin on every path that
it times with the model. The check therefore fails when any check is more
than 5 ps optimistic. It also fails when a check is more than 5 ps
pessimistic, since that much would be taken from the port budgets of
section 5.2 without cause. The clock insertion is written by
``write_timing_model`` from the same timing and must agree within 0.5 ps.

On run 14 the check passes at every corner. The table gives the figures of
``make handoff`` on the run 14 database, as the largest difference between
the model's slack and the layout's over every compared check, and the same
comparison with the constraints' BUFx2 at every input of both, which is run
at SS only.

======= ======= ========== ==================== ================================
Corner  Limit   Checks     Largest difference   BUFx2 at every input
======= ======= ========== ==================== ================================
SS      5 ps    1,924      below 0.005 ps       +7.5 ps to -7.1 ps
TT      5 ps    1,924      below 0.005 ps       not run
FF      5 ps    1,924      below 0.005 ps       not run
======= ======= ========== ==================== ================================

The check is also run on two bad inputs, which it must fail. The first is
``write_timing_model``'s own output at SS, which reads up to 31.1 ps more
setup slack at the inputs (``smp_data[114]``) and 55.7 ps more hold slack
at the outputs (``sf_valid``) than the layout (run 13: 33.8 ps at
``sf_ready`` and 54.9 ps). The second is a model written in the same way
from a session with the constraints' driving cells, whose clock insertion
reads up to 50.2 ps late.

With a driver at the ports the model is no longer within 5 ps. At SS, with
the constraints' BUFx2 at every input of both the model and the layout,
clocks included, the model reads up to 7.5 ps more slack than the layout
(hold at ``smp_ready``) and up to 7.1 ps less (setup at ``ec_valid``; run
13's layout: 8.1 and 7.8 ps at ``sf_valid``). The
chip must keep 7.5 ps instead of 5 ps on paths whose ports are driven this
weakly, or time the paths to and from the block flat with the netlist and
SPEF (section 9).

No path through an SRAM reaches a port, so the model's checks rest on no
SRAM view. The clock insertion delays of section 5.1 and the model's clock
to output include the load of the SRAM clock pins, which only the kit's
typical view gives, so they are estimates.

6. Resets
=========

Each clock domain has its own active-low reset, which works alone, so the
chip may assert and release the two in either order. Both clocks must run for
the whole minimum low time given in the table, which comes from section 13 of
the sao_engine Interface Specification.

=========== ============== ===================== ==================================
Reset       Asserted       Released              Minimum low time
=========== ============== ===================== ==================================
rst_n       asynchronously asynchronously        16 ``clk`` and 4 ``fab_clk`` cycles
fab_rst_n   asynchronously in step with fab_clk  2 ``fab_clk`` cycles
=========== ============== ===================== ==================================

``rst_n`` clears every ``clk`` register, the input framing, the CTU buffers
and both output queues. It takes effect, and ends, up to three edges of each
clock after the pin changes, and while it is in effect every AHB-Lite access
ends in ERROR. ``fab_rst_n`` resets only the AHB-Lite slave, as HRESETn does.
It reaches the access logic through a two-flop synchronizer, and the
``hreadyout`` and ``hresp`` registers directly as their synchronous reset,
so the slave shows ``hreadyout`` = 1 and ``hresp`` = 0 from the first
``fab_clk`` edge that samples the reset low. Inside the block the pin is
bounded to one core period (941 ps), like ``rst_n``. The fall needs no
timing, but the release must reach the pin within 1.0 ns of a ``fab_clk``
edge, which a reset released in step with ``fab_clk`` meets. An access in
the first cycle after the release is taken.

7. Scan
=======

Scan is full, with eight chains. Chain 0 holds the ``fab_clk`` registers and
chains 1 to 7 the ``clk`` registers, balanced by count, so no chain crosses a
clock. Every stage is an SDFHx1, whose only output is the inverted QN, so a
chain of odd length inverts between ``scan_in`` and ``scan_out``. The spare
flops of section 11 are stages like any other. The two of the group at the
AHB-Lite slave are in chain 0, and the other 106 are spread over chains 1
to 7.

In shift, the tester holds ``scan_en`` and ``test_mode`` at 1 and ``rst_n``
and ``fab_rst_n`` at 1 (deasserted), and runs ``clk`` and ``fab_clk`` in phase
at 100 MHz. ``test_mode`` at 1 passes ``rst_n`` past its synchronizers, as the
shift constraints assume. A chain takes ``scan_in`` at a rising edge, and in
a chain of length L the bit appears on ``scan_out`` after the L - 1 rising
edges that follow. In functional operation ``scan_en`` and ``test_mode``
must be 0.

The table gives the chains of both releases, with ``scan_out`` against the
bit shifted in. The release 1.1 figures come from the scan shift simulation
on run 18's final netlist, and the release 1.2 figures from the scan shift
simulation on run 23's final netlist (runs 20, 21 and 22 gave the same).

====== ========= =========== ============= =========== =============
Chain  Clock     1.1 length  1.1 output    1.2 length  1.2 output
====== ========= =========== ============= =========== =============
0      fab_clk   96          same          135         inverted
1      clk       2,488       same          2,535       inverted
2      clk       2,488       same          2,534       same
3      clk       2,488       same          2,535       inverted
4      clk       2,487       inverted      2,535       inverted
5      clk       2,488       same          2,535       inverted
6      clk       2,488       same          2,534       same
7      clk       2,488       same          2,535       inverted
====== ========= =========== ============= =========== =============

The new chain lengths and polarities are the one change that the chip's test
program takes from release 1.1 to release 1.2. Chains 0, 1, 3, 5 and 7
become inverting, chain 4 stays inverting, and chains 2 and 6 stay as
they were. A later metal-only change that uses spare flops leaves every
chain as it is (section 11.3).

8. Power
========

The sign-off reports power at TT with the activity of the testbench's
sustained workload. The table splits it by cell group. It was made by
``scripts/power_groups.tcl`` from the sign-off's power of every instance
in run 23's layout of release 1.2. All figures are in mW.

========================== ======== ========== =========== ========= =========
Group                      Cells    Internal   Switching   Leakage   Total
========================== ======== ========== =========== ========= =========
Clock network              4,756    8.870      6.322       0.018     15.210
Sequential                 17,878   13.673     0.954       0.049     14.676
Combinational              80,463   2.909      4.744       0.093     7.746
Macro (SRAM)               16       45.785     0.286       2.062     48.133
Taps and fill              202,260  0.000      0.000       0.000     0.000
Leakage, all groups                                        2.223
Instances                                                            85.765
SRAM allowance (estimate)  16                                        88.000
Total                                                                173.765
========================== ======== ========== =========== ========= =========

The clock network is every buffer, inverter and clock gate between the
clock ports and the clock pins of registers and macros. The SRAM allowance
is the specification's SRAM power for the drop analysis, 6 mW for each of
the 14 ``fakeram_256x128`` and 2 mW for each of the 2 ``fakeram7_128x64``,
which the sign-off adds to the instances whatever the activity.

The macros' internal power of 45.785 mW is the charge that the fakeram
view books on every clock edge, enabled or not, 1.345 pJ on each rising
and each falling edge of every macro (16 x 2 x 1.345 pJ x 1.0625 GHz =
45.7 mW).

Both SRAM figures are estimates, and so is the total. The SRAM power
comes from the kit's typical-only views, and the activity from a
simulation without cell delays, which leaves glitches out. Release 1.1
drew the same 173.2 mW in the sign-off of run 18.

9. What was not checked
=======================

The following were not checked for the hand-off, and the chip must cover
them or accept them.

* The sign-off of run 14 passed 29 checks, and five had nothing to judge
  (frozen, antenna, rebuilt, levels and faults). The kit has no antenna
  rules, so sign-off made no antenna check on the block.
* Sign-off ran the DRC deck on 156 of the die's 780 windows (run 14), with
  the SRAM macros as black boxes taken as their LEF pins. It found no
  marker in the rules that it judges, and did not judge 52,430 markers in
  14 rules that stock blocks also break.
* The abstract was read back by the block's own check and tried in one
  routing probe (section 3), whose script is not part of the project. No
  chip-level DRC has been run with it, and it holds no antenna values, so the
  antenna check of nets that cross the block's edge needs the GDS.
* The timing model covers the functional mode only. Scan shift at the chip is
  timed with the shift constraints on the netlist and SPEF. OpenSTA with the
  kit's stock libraries passes no clock through a clock gate whose test enable
  is held at 1, so it leaves the gated registers untimed in shift mode, which
  sign-off times with its own library views.
* With the constraints' BUFx2 at every input of the model and of the
  layout, the model reads up to 7.5 ps more slack than the layout at SS
  (section 5.3), over the 5 ps limit. This comparison is a listed miss. It
  was run at SS only, and its cause has not been found in full. The model's arcs follow the slews at
  its pins, but the chip times each driver into the model's pin capacitance
  as one lumped load, while in the layout the driver sees the wire behind
  the pin. The BUFx2 at ``clk`` gives 92.7 ps at the model's pin and
  103.7 ps at the layout's (run 13's layout).
* Apart from that comparison, the check replaces the chip's drivers and
  loads by ideal edges and 4 fF loads. The model's tables cover slews up to
  120 ps and loads from 1.44 to 92.16 fF, and a reader extrapolates beyond
  them.
* ``rst_n`` and ``fab_rst_n`` keep ``write_timing_model``'s arcs without
  derates and are not compared (section 5.3).
* The model was read by OpenSTA only. No other timer was tried with its
  ``path_timing`` mode, which keeps the late and the early clock to output
  apart.
* ASAP7 has no LVS deck. Sign-off traced the GDS against the database, and
  ran its gate-level simulation on a netlist that is byte for byte the
  hand-off netlist without supplies (run 13). No device was extracted, and
  the netlist with supplies was compared with no layout.
* Dynamic drop and current density were not analysed. The ASAP7 technology
  LEF states no current limits.
* Release 1.2 is not signed off. Run 23's sign-off met every timing,
  clock, electrical, power, DRC, routing and LVS limit (port skew
  17.08 ps at SS against 47.05 ps, setup +8.7 ps at SS, hold +7.6 ps at
  FF), but its equivalence check leaves the 40 spare flip-flops on gated
  branches undecided, a limit of the check.
* The spare check (section 11.3) ran on run 23's final database. Every
  structural item passed, with the farthest register 25.52 um from a
  group, but the clock arrival item failed for 10 of 108 spare flops:
  6 hang on leaves that carry no register of their branch within 30 um,
  and 4 lie up to 3.3 ps outside their branch's span widened by 5 ps.
  A change that uses one of those flops must be timed with its own
  arrival.
* No metal-only change has been made with the spare cells of section 11,
  in the block's flow or with the chip's tools.

10. Releases 1.1 and 1.2
========================

Release 1.1 (change ECO 1) makes the merge follow slice and tile
boundaries. The deblocker must drive header bit 24 (``left_cut``) to 1
when the left CTU lies in another slice or tile, and bit 25 (``up_cut``)
to 1 when the up CTU does, in every header beat (sao_engine Interface
Specification, section 3.2). Release 1.0.1 ignores both bits, and release
1.1 with both bits at 0 behaves as release 1.0.1. Release 1.2 carries the
same change in its RTL, and its testbench and cases are those of release
1.1.

The table lists the releases and how each was built.

======== ========= ============================================ ======= ==============
Release  Commit    Database                                     Run     Sign-off
======== ========= ============================================ ======= ==============
1.0.1    590ea96   built from the sources                       14      SIGNOFF PASS
1.1      04d3f6a   change ECO 1 as an edit of the final         18      SIGNOFF PASS
                   database of release 1.0.1
1.2      none yet  built from the sources, with change ECO 1    20      SIGNOFF FAIL
                   in the RTL, the spare cells of section 11
                   and the repairs of the fabric reset and the
                   input's ready
======== ========= ============================================ ======= ==============

Release 1.1 is rebuilt from its own commit. ``make signoff`` on a checkout
of ``04d3f6a`` builds release 1.0.1 from its sources, applies change ECO 1
to its final database, and signs off both releases and builds their
hand-off views. Run 18 did so on a clean clone. Release 1.1 gave SIGNOFF
PASS with 31 checks, setup +7.2 ps at SS, hold +6.8 ps at FF and a port
skew of 41.20 ps at SS against the limit of 47.05 ps. Its LEF outline and
548 pins equal those of release 1.0.1, and its timing model passes the
checks of section 5.3 at SS, TT and FF.

Release 1.2 is a new implementation from the sources, so its cells and
wires stand where its own build puts them, and every hand-off view of
section 1 is a new file. What the chip sees is held to release 1.1 as the
table gives.

============================= ================================== ==================
Item                          Release 1.2 against release 1.1    At the chip
============================= ================================== ==================
Ports, registers              the same                           no change
AHB-Lite accesses             three more wait states; a write    register access
                              met by fab_rst_n lands whole or    timing
                              not at all (section 6)
Output queues                 three entries for each link        no change
Outline, pins, pin order      the same, LEF abstract equal       no change
Macro placement, power grid   the same                           no change
M7 reservation                the same                           no change
Port budgets (section 5.2)    the same                           no change
Hand-off views                built from the 1.2 layout          new files
Scan chains (section 7)       new lengths and polarities         new test program
Spare cells (section 11)      54 groups added                    no change
============================= ================================== ==================

Release 1.1's LEF abstract from run 18 is kept with the sources as the
reference of the pins, and the sign-off holds the abstract of every build
of release 1.2 equal to it. The abstract obstructs every layer but the
pins, the reserved M7 tracks and the supply straps, so nothing inside the
block reaches it. The chip's floorplan, routing and timing constraints
therefore take release 1.2 in place of release 1.1 unchanged. The chip's
scan test program takes the new chain lengths and ``scan_out``
polarities, and software sees three more wait states on each register
access.

11. Spare cells
===============

11.1 Groups
-----------

Release 1.2 carries spare cells for metal-only changes, in 54 groups of
19 cells (1,026 cells, about 1% of the placed cells). The groups are
inserted after global placement, before the scan chains are stitched, and
the clock tree is built with them. Every group holds the same LVT cells
(``_ASAP7_75t_L``), which the table gives with the role of each in the
instance names.

======================= ======= ======================== ==========
Cell                    Count   Roles                    Inputs on
======================= ======= ======================== ==========
NAND2x1                 2       ``nand2_0``, ``nand2_1`` low
NOR2x1                  2       ``nor2_0``, ``nor2_1``   high
INVx1                   2       ``inv_0``, ``inv_1``     low
AOI22x1                 1       ``aoi22``                low
OAI22x1                 1       ``oai22``                high
AO22x1                  1       ``ao22``                 low
NAND3x1                 1       ``nand3``                low
NOR3x1                  1       ``nor3``                 high
XOR2x1                  1       ``xor2``                 low
BUFx4                   1       ``buf``                  low
HB4xp67 (delay cell)    2       ``delay_0``, ``delay_1`` low
SDFHx1 (scan flop)      2       ``flop_free``,           D low
                                ``flop_gated``
TIELOx1                 1       ``tielo``
TIEHIx1                 1       ``tiehi``
======================= ======= ======================== ==========

A cell of group NN is named ``spare_NN_ROLE`` (for example
``spare_07_aoi22``). The group's TIELOx1 drives the net ``spare_NN_lo``
and its TIEHIx1 the net ``spare_NN_hi``, and every gate input lies on one
of them, as the last column gives. Gate outputs are left open. The gates
and tie cells are dont_touch, so no repair removes or resizes them. Every
spare cell is placed FIRM. A group takes 9.18 um of one row, or two
adjacent rows where no row has room near its place.

The flops have D on ``spare_NN_lo``, SE on ``scan_en`` and QN on a net of
their own (``spare_NN_flop_free_qn``, ``spare_NN_flop_gated_qn``), and each
is a stage of a scan chain (section 7). ``flop_free`` is clocked from the
ungated tree of the root clock, which is ``clk`` for every group but the
one next to the AHB-Lite slave, where it is ``fab_clk``. ``flop_gated`` is
clocked from the largest clock-gated branch of that clock that has a
register within 30 um of the group, and from the root where no such
register exists. The flops are not dont_touch, because the clock tree
builder stops with an error at a dont_touch sink.

11.2 Placement
--------------

The groups stand on a grid over the band south of the macro row, in the
pin channels of the macro row, around the up-parameter macros, and one at
the centre of each unit whose control logic is the most likely to change.
The table gives them by region (run 19, from the insertion's list of
groups), with the number of groups whose ``flop_gated`` is on a gated
branch and the number where it falls back to the root. Positions are those
of the group's first NAND2, in um from the block's lower-left corner.

================== ====== ============================================== ======= =====
Region             Groups Where                                          Branch  Root
================== ====== ============================================== ======= =====
Grid               30     10 columns by 3 rows at about 38 x 34 um,      25      5
                          x 16.0 to 358.7 um, y 18.2 to 87.3 um
Pin channels       14     two in each of the 7 pin channels of the       13      1
                          macro row, at one and two thirds of its
                          height (y 134.1 and 162.1 um)
East of the row    3      between the east end of the macro row and the  2       1
                          up-parameter macros, x 338.1 um
Up parameters      1      under the up-parameter macros (369.3, 131.9)   1       0
Input framing      1      centre of the input's framing registers        1       0
                          (121.4, 78.7)
Merge              1      centre of the merge (343.7, 99.5)              1       0
Entropy coder link 1      centre of the link (372.9, 107.6)              1       0
SAO filter link    1      centre of the link (373.0, 85.7)               1       0
Register file      1      centre of the register file (314.8, 14.7)      1       0
AHB-Lite slave     1      centre of the slave (278.4, 3.1), ``fab_clk``  1       0
Total              54                                                    47      7
================== ====== ============================================== ======= =====

The gated flops use 13 branches. The table gives the number of groups on
each (run 19).

================================================ =======
Gated branch                                     Groups
================================================ =======
``u_search.eval_clk``                            11
``u_stats.handoff_clk``                          10
``u_input.u_word_gate.gated_clk``                6
``u_window.g_column[0].column_clk``              4
``u_output.g_link[0].head_clk``                  4
``u_search.u_rate.misc_clk``                     3
``u_window.station2_clk``                        2
``u_window.g_field[0].field_clk``                2
``u_window.g_field[3].field_clk``                1
``u_search.u_reduce.cb_offset_clk``              1
``u_search.u_reduce.cb_edge_clk``                1
``u_regs.active_clk``                            1
``u_ahb.request_clk`` (``fab_clk``)              1
================================================ =======

The insertion writes every group's position, clock and gated branch to
``spares.txt`` among the flow's reports. The groups are placed so that every
register has one within about 30 um. With the groups inserted into run 18's
placement, the farthest register lay 25.4 um from its nearest group. On
release 1.2 this is checked on the final database (section 11.3). On run
19's routed database the farthest register lay 25.32 um from a group.

11.3 Metal-only changes
-----------------------

A metal-only change reconnects spare pins with metal and vias alone,
because every spare cell is placed and connected to the supplies. For each
gate that it uses, the change removes the tie connection of the inputs it
needs, connects them to its signals and connects the output. An input that
the function leaves unused stays on a tie net, and either tie net of the
group can hold it at the value that the function needs (a NAND2 with one
input on ``spare_NN_hi`` is an inverter).

A change that needs a register connects a spare flop's D and takes its QN.
SE stays on ``scan_en`` and SI stays in the chain, so the flop stays in its
chain and the chains of section 7 do not change. The QN net also drives the
next stage's scan input, so the shift path to that stage must be timed
again with the new load. SDFHx1 has only QN, so a change takes the
complement with a spare INV, or stores the complement by building the
inverted function in the AOI22 or OAI22 ahead of D. A new register beside
registers of a gated branch takes a ``flop_gated`` on that branch
(section 11.2), so that it keeps the branch's clock and gate. The HB4xp67
delay cells serve the hold of a change between separately gated branches,
and the BUFx4 drives a long or heavily loaded new net.

``scripts/check_spares.tcl`` checks the groups on the final database: the
count and mix of every group and its place, the distance from every
register to its nearest group, tied inputs, open outputs, dont_touch, and
each spare flop's scan enable, chain, clock branch and clock arrival at FF
against the registers of that branch within reach.
