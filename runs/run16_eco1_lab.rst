==============================================
Run 16: ECO 1 slew repair, in a lab on run 14
==============================================

Run 16 repeated the ECO 1 edit in the lab build of run 15 (the final
database of run 14, release 1.0.1) to find and repair the slew misses
that run 15's sign-off showed. This is not a clean ``make signoff``. Each
edit ran at 4 threads in 7 to 8 minutes; the release build of run 17 ran
beside them.

Cause
=====

Sign-off in run 15 named 8 pins over the slew limit at SS on two nets,
the QN outputs of ``u_search.rate_index_restart`` (453 ps at
``eco1_hold20656/A``) and ``u_search.result[505]`` (347 ps), against
320 ps. Run 15's record blamed the copied cones; the pins of the two
nets on the edited database show otherwise. Both nets gained one load
only, the delay cell in front of a new flop's scan input:
``u_input.queue_cut[2]`` at 99.3, 72.5 um joined clk chain 7 after
``u_search.rate_index_restart`` at 317.4, 52.5 um, 238.6 um away, and
another new flop joined 160.4 um from ``u_search.result[505]``. Each clk
chain takes exactly two new flops, so that the chains stay within two
stages of each other, and a flop far from every chain but one is placed
on a long hop. Every net of the start is don't-touch for the edit's
resizer, so nothing repaired the released QN nets.

The edit did not see it either. Its estimated view, meant to give every
touched net the global-route estimate, gave those nets no wire at all:
reading a SPEF drops every parasitic that the session holds, estimates
included, and a net that the file lacks keeps only its pin loads. A probe
on the edited database read ``eco1_hold20656/A`` at 40.7 ps with pin
loads alone, 178.1 ps with the start's extraction of the net (which
lacks the new branch), and 737.4 ps with the placement estimate; a second
SPEF read after the first drops the first in the same way. Run 15's
edit therefore judged new-path hold on touched nets without their wires
(14 delay cells) and could not have seen a slew miss there.

Fix
===

Both are in ``8cda827``:

- New loads of a released net, anchor inputs and new flops' scan inputs
  alike, that lie more than 15 um from its driver's pin take a
  ``BUFx2_ASAP7_75t_L`` beside that pin. The released net gains one input
  pin and a short wire, and the new net behind the buffer is the
  resizer's to repair, now with a slew margin of 20%.
- Each view reads one SPEF a corner: the start's extraction without the
  estimated nets, with those nets' sections from the estimate that
  ``estimate_parasitics -spef_file`` writes, converted to the
  extraction's units (``scripts/eco1_spef.py``). Clock nets, which the
  estimate leaves out, keep their extracted sections. In the extracted
  view only the new nets take the estimate.
- The edit checks the Liberty slew and load limits over the design in
  both views (``electrical``) and reports the worst slew on a touched net.

Edits
=====

``eco1new`` is the edit of ``8cda827``; ``eco1newbad`` is the same edit
with the buffer reach set to 100,000 um, so that no branch buffer is
made, as a bad input for the new check::

    eco1new      Cells added 108: 14 SDFHx1, 70 gates, 13 BUFx2 (branches), 8 BUFx3, 1 HB4xp67
                 Branch buffers 13 (reach 15.1 to 238.6 um)
                 new_paths   PASS setup 410.29 ps, hold 11.18 ps
                 electrical  PASS ... estimated 0 slew and 0 capacitance pins over the limit,
                             worst touched-net slew 262.4 ps at u_input.port_data[100]$_DFF_P_/SI (limit 320.0)
                 PASS
    eco1newbad   Cells added 96, branch buffers 0
                 electrical  FAIL ... estimated 8 slew and 0 capacitance pins over the limit,
                             worst touched-net slew 652.3 ps at u_input.queue_cut[2]$_DFFE_PP_/SI (limit 320.0)
                 FAIL

The failing edit names as many pins as run 15's sign-off did. With wires
on the touched nets, hold on the new paths needed 1 delay cell instead of
14. Both views read setup +8.23 ps at SS and hold +7.83 ps at FF over the
design, and the port skew 40.95 ps (limit 47.05 ps).

``scripts/eco1_check_test.sh`` on ``eco1new`` passed its clean case and
failed each broken copy at its item, 8 of 8, with a new case
``held_over``: a new gate moved onto a held M2 wire of an unlisted net
fails ``held_wires`` (2 held nets over ``eco1_branch1``).

Routes
======

Neither route in this run finished, so the route of these edits is
judged in run 17:

- The edit of ``8cda827`` without the SPEF fix (13 branch buffers, 11
  delay cells, 380 nets) routed from 945 violations to 1 by the sixth
  iteration, rose to 5 at the seventeenth and stayed at 5 to the
  forty-sixth. It was stopped there, before the release build's detailed
  route, and wrote no marker list, since the router writes it at the end.
- The route of ``eco1new`` started beside the sign-off of run 17's
  release 1.0.1. Together they reached 44 GB, and the kernel stopped the
  route (given the higher kill priority beforehand) in its first pass.

Open
====

The edit of ``44db28b`` (this edit with a corrected design-wide gate)
routed with 0 markers and signed off in run 17 on that run's own rebuild
of 1.0.1, not on run 14's database. Why the route of the first edit
stayed at 5 violations is not known.
