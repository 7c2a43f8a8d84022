==================================
sao_engine Interface Specification
==================================

1. Overview
===========

The SAO parameter decision engine ``sao_engine`` receives the deblocked and
original samples of one 64x64 CTU (4:2:0, 10-bit) at a time from the
deblocking filter. For every CTU header it returns exactly one decision on
each of two output links, in header order. The link to the entropy coder
carries the SAO syntax, and the link to the SAO filter carries the resolved
parameters. Enables, the lambda scale and the bit-cost table are held in
registers behind a 32-bit AHB-Lite slave.

The engine has eight classification lanes (``LANES`` = 8). All cycle counts
in this document are ``clk`` cycles unless a fabric clock cycle is named. A
beat is taken in a cycle in which its valid and ready signals are both 1.

2. Ports
========

The table lists every port of ``sao_engine``, with the edge of the block on
which it is placed and the clock to which it is timed.

=============== ===== ======= ====== ======== ==========================================
Port            Dir   Width   Side   Clock    Description
=============== ===== ======= ====== ======== ==========================================
clk             in    1       south           Core clock, 941 ps
rst_n           in    1       south           Core reset, active low, asynchronous
fab_clk         in    1       south           Fabric clock, 2.0 ns, asynchronous to clk
fab_rst_n       in    1       south           Fabric reset, active low, asserted asynchronously
smp_valid       in    1       west   clk      Sample stream beat valid
smp_ready       out   1       west   clk      Sample stream beat ready
smp_data        in    176     west   clk      Sample stream beat
ec_valid        out   1       east   clk      Entropy coder link beat valid
ec_ready        in    1       east   clk      Entropy coder link beat ready
ec_data         out   128     east   clk      SAO syntax of one CTU
sf_valid        out   1       east   clk      SAO filter link beat valid
sf_ready        in    1       east   clk      SAO filter link beat ready
sf_data         out   128     east   clk      Resolved SAO parameters of one CTU
hsel            in    1       south  fab_clk  AHB-Lite slave select
haddr           in    12      south  fab_clk  AHB-Lite byte address
htrans          in    2       south  fab_clk  AHB-Lite transfer type
hwrite          in    1       south  fab_clk  AHB-Lite write
hsize           in    3       south  fab_clk  AHB-Lite transfer size
hwdata          in    32      south  fab_clk  AHB-Lite write data
hready          in    1       south  fab_clk  AHB-Lite bus ready
hrdata          out   32      south  fab_clk  AHB-Lite read data
hreadyout       out   1       south  fab_clk  AHB-Lite slave ready
hresp           out   1       south  fab_clk  AHB-Lite response, 1 = ERROR
scan_en         in    1       south  both     Scan shift enable
test_mode       in    1       south  both     Test mode, bypasses the reset synchronizers
scan_in         in    8       south  both     Scan chain inputs
scan_out        out   8       south  both     Scan chain outputs
=============== ===== ======= ====== ======== ==========================================

Every functional output is driven directly by a flip-flop. Every input goes
directly to its first flip-flop, with three exceptions. ``ec_ready`` and
``sf_ready`` only drive their own link's valid flags, release flag and
output-register load enable, and
the AHB-Lite address-phase decode (``hsel``, ``htrans[1]``, ``hready``) feeds
the data-phase registers, including the one that drives ``hreadyout``.
``fab_rst_n`` goes to its synchronizer and, as their synchronous reset, to
the ``hreadyout`` and ``hresp`` registers (section 13).
``scan_out`` is tied low in RTL and is driven by the scan chains after
stitching. ``scan_en`` and ``test_mode`` must be 0 in functional operation.

``clk`` must run whenever ``rst_n`` is high, because an AHB-Lite access waits
for it without a bound. It may stop only while the core reset is in effect,
after the minimum low time of section 13. ``fab_clk`` may stop while no
access is in flight and no reset is within its minimum low time. Each clock
may run at any frequency up to its rated one (periods of 941 ps and 2.0 ns
or longer), in any ratio to the other.

3. Sample stream
================

3.1 Transfers
-------------

A beat is taken in a cycle in which ``smp_valid`` and ``smp_ready`` are both
1. Once ``smp_valid`` is raised, the deblocker must keep it at 1 and keep
``smp_data`` unchanged until the beat is taken. While the core reset is in
effect, the deblocker may withdraw or change a beat that was not taken.
``smp_data[175]`` is 1 on a header beat and 0 on a sample beat.

A CTU is one header beat followed by 768 sample beats. Every CTU is sent
whole, including the rows below the picture's last line.

3.2 Header beat
---------------

The header fields are placed as in the table. All other bits are ignored.

========= ============ ==========================================================
Bits      Field        Meaning
========= ============ ==========================================================
[6:0]     col          CTU column, 0 to 119
[14:8]    row          CTU row, 0 to 127
[22:16]   valid_rows   Valid luma rows, 1 to 64
[24]      left_cut     The left CTU lies in another slice or tile
[25]      up_cut       The up CTU lies in another slice or tile
[47:32]   lambda       Lagrange multiplier, unsigned, squared sample error per bit
========= ============ ==========================================================

HEVC codes ``sao_merge_left_flag`` only when the left CTB lies in the same
slice and tile as the current one, and ``sao_merge_up_flag`` only when the up
CTB does. The deblocker must therefore set ``left_cut`` and ``up_cut`` at
every slice and tile boundary. The cut bits change the merge alone (section
8). They do not change sample availability, because the SAO filter works
across slice and tile boundaries. The cut bits of a bad header or of a
dropped CTU have no effect. A deblocker that drives both bits 0 gets the
decisions of release 1.0.

``valid_rows`` is 64 for every CTU except those of the picture's last CTU
row, which has 32 valid rows at 4,320 lines. A header with ``col`` above 119,
``valid_rows`` of 0 or ``valid_rows`` above 64 is a bad header (section 10).

3.3 Sample beat
---------------

A sample beat carries eight pairs, i = 0 to 7, each a deblocked sample and
the original sample at the same position. Bits [174:160] are ignored.

================= =========================================
Bits              Contents
================= =========================================
[20i+9 : 20i]     Deblocked sample of pair i, unsigned
[20i+19 : 20i+10] Original sample of pair i, unsigned
================= =========================================

3.4 Block order
---------------

The sample beats of a CTU follow the deblocker's block order. The components
come in the order Y, Cb, Cr. Each component is sent as vertical strips eight
samples wide, from left to right, and each strip from its top row to its
bottom row, one row of eight pairs per beat. The table gives the position of
pair i of sample beat k (0 to 767).

============ ========= ======================== ================= =========
Beat k       Component Strip s                  Row y             Column x
============ ========= ======================== ================= =========
0 to 511     Y         k / 64, 0 to 7           k mod 64          8s + i
512 to 639   Cb        (k - 512) / 32, 0 to 3   (k - 512) mod 32  8s + i
640 to 767   Cr        (k - 640) / 32, 0 to 3   (k - 640) mod 32  8s + i
============ ========= ======================== ================= =========

The component width W is 64 for Y and 32 for Cb and Cr. The valid height H
is ``valid_rows`` for Y and (``valid_rows`` + 1) / 2, rounded down, for Cb and
Cr.

4. Classification
=================

4.1 Band and error
------------------

Every sample with y < H of a CTU that is not dropped counts in its band bin.
The band is the deblocked sample shifted right by 5 (0 to 31). The error of a
sample is the original minus the deblocked sample, an 11-bit signed value
from -1,023 to 1,023.

4.2 Edge classes
----------------

A sample takes part in the edge classes only if x < W - 1 and y < H - 1,
because its right and lower neighbours are otherwise not yet delivered. It
takes part in class k only if both neighbours of class k are available. The
neighbours a and b of the sample at (x, y) are listed in the table.

===== =============== ============== ==============
Class Direction       Neighbour a    Neighbour b
===== =============== ============== ==============
0     horizontal      (x - 1, y)     (x + 1, y)
1     vertical        (x, y - 1)     (x, y + 1)
2     135 degree      (x - 1, y - 1) (x + 1, y + 1)
3     45 degree       (x + 1, y - 1) (x - 1, y + 1)
===== =============== ============== ==============

With c the deblocked sample and s = sign(c - a) + sign(c - b), the category
follows from s as in the table. Category 0 enters no bin.

====== ========
s      Category
====== ========
-2     1
-1     2
0      0
+1     3
+2     4
====== ========

4.3 Neighbour values
--------------------

Neighbours inside the CTU are the delivered deblocked samples of the same
component. Neighbours outside the CTU are taken from the places listed in the
table.

============ ================================================================
Neighbour    Value
============ ================================================================
x = -1       Column W - 1 of the left CTU, same component and row, as
             delivered
y = -1       Row 63 (Y) or row 31 (Cb, Cr) of the most recent CTU processed
             at the same column, as delivered
(-1, -1)     Sample x = W - 1 of row y = -1 of column ``col`` - 1, as the
             previous CTU read it before it overwrote that entry
============ ================================================================

4.4 Availability
----------------

A neighbour in column -1 needs ``left_avail``, a neighbour in row -1 needs
``up_avail``, and the corner (-1, -1) needs ``corner_avail`` alone. The three
flags are decided when the CTU's header is taken and stay fixed for the CTU.

============= ====================================================================
Flag          Set when
============= ====================================================================
left_avail    ``col`` > 0, and the previous CTU (the one whose header came just
              before) completed with 768 beats and was not dropped, and it had
              column ``col`` - 1 and the same row
up_avail      ``row`` > 0 and ``column_valid[col]`` is 1
corner_avail  ``left_avail`` is 1 and the previous CTU had ``up_avail`` of 1
============= ====================================================================

``column_valid`` holds one bit per CTU column (120 bits). A bit is set when a
CTU at that column completes with 768 beats and a good header, and it is
cleared when a CTU at that column is dropped, before the flags of the header
that drops it are decided. The core reset clears every bit. The line-buffer
row and the up-parameter entry of a column are written by the pass of the
CTU that set its bit. Any CTU order is accepted. For
example, the order (5,0), (6,0), (5,1), (6,1) gives CTU (5,1) an up neighbour
and no left neighbour, and CTU (6,1) both.

Every sample of a dropped CTU is excluded from every bin.

In tile scan order the first CTU of a tile column follows the last CTU of
the previous tile. With two tile columns (0 to 59 and 60 to 119), CTU
(60, 5) follows (119, 4), so its ``left_avail`` is 0. Its column 0 then stays
out of edge classes 0, 2 and 3, although the SAO filter uses column 63 of
CTU (59, 5) there. This costs coding quality only, and the bitstream stays
legal.

5. Statistics
=============

Each component has 48 bins. Edge class k and category 1 to 4 use bin
4k + category - 1 (bins 0 to 15), and band b uses bin 16 + b (bins 16 to 47).
Each bin holds a sample count N (13-bit unsigned) and an error sum E (23-bit
signed). A luma bin receives at most 4,096 samples, each with an error of
magnitude 1,023 at most, so N is at most 4,096 and the magnitude of E at most
4,190,208, below the 23-bit limit of 4,194,303.

6. Rate table
=============

The rate table is derived from the CTU's lambda, the active lambda scale S
(8-bit unsigned, Q4.4) and the active bit-cost table BC[0] to BC[39] (8-bit
unsigned, in eighths of a bit). The scaled lambda is
ls = (lambda x S) >> 4, which fits in 20 bits, and each entry is
rate[i] = (ls x BC[i]) >> 3, which fits in 25 bits, for i = 0 to 39.

The table gives the meaning of each entry and its reset value.

========== ============================== =============
Entry i    Meaning                        Reset BC[i]
========== ============================== =============
0 to 30    Offset magnitude m = i         8 x (m + 1)
31         Offset magnitude 31            248
32         Band offset sign               8
33         Type off                       8
34         Type band                      16
35         Type edge                      16
36         Band position                  40
37         Edge class                     16
38         Merge flag 0                   8
39         Merge flag 1                   8
========== ============================== =============

Each CTU is priced with one complete table, taken from the active copy at the
moment its luma statistics are handed to the search (section 12.4).

7. Offset search
================

7.1 Best offset of a bin
------------------------

For bin b with count N and sum E, the distortion change of offset o is
dD(b, o) = N x o\ :sup:`2` - 2 x o x E. Its cost is
J(b, o) = dD(b, o) + rate[\|o\|], plus rate[32] when b is a band bin and o is
not 0. The allowed offsets depend on the bin.

==================================== ===============
Bins                                 Allowed o
==================================== ===============
Edge, categories 1 and 2             0 to 31
Edge, categories 3 and 4             -31 to 0
Band                                 -31 to 31
==================================== ===============

The best offset best(b) is the allowed o with the lowest J. A tie goes to the
smaller \|o\|, and then to the positive o. Jb(b) is J(b, best(b)).

7.2 Class and band costs
------------------------

The cost of edge class k is EO[k], the sum of Jb over the bins of categories
1 to 4 of class k. The cost of band position p (0 to 31) is BO[p], the sum of
Jb over bands p, p + 1, p + 2 and p + 3, each taken modulo 32. The best band
position pbest is the lowest p with the minimum BO.

7.3 Luma choice
---------------

When ``luma_en`` is 1 the three candidate costs are:

* C_off = rate[33]
* C_edge = the minimum over k of EO_Y[k], plus rate[35] and rate[37], where
  the lowest k wins a tie
* C_band = BO_Y[pbest] + rate[34] + rate[36].

The choice starts as off. Edge replaces it if C_edge is strictly less than
the current cost, and band then replaces the result if C_band is strictly
less than the current cost. J_Y is the cost of the choice. When ``luma_en``
is 0, luma is off and J_Y is 0.

7.4 Chroma choice
-----------------

Cb and Cr share their type and edge class, because HEVC codes them once.
When ``chroma_en`` is 1 the candidate costs are:

* C_off = rate[33]
* C_edge = the minimum over k of EO_Cb[k] + EO_Cr[k], plus rate[35] and
  rate[37], where the lowest k wins a tie
* C_band = BO_Cb[pbest_Cb] + BO_Cr[pbest_Cr] + rate[34] + 2 x rate[36], with
  each band position chosen on its own component.

The choice is made in the same order with the same strict comparisons. J_C is
the cost of the choice. When ``chroma_en`` is 0, Cb and Cr are off and J_C is
0.

7.5 Parameters of a component
-----------------------------

The parameters of one component are its kind, its position and four offsets.

====== ============ ============================ ==================================
Kind   Value        Position                     Offsets o0 to o3
====== ============ ============================ ==================================
Off    0            0                            all 0
Band   1            band position p              best offsets of bands p to p + 3,
                                                 modulo 32
Edge   2            edge class k                 best offsets of categories 1 to 4
                                                 of class k
====== ============ ============================ ==================================

8. Merge
========

With L = ``left_avail`` and ``merge_en`` and not ``left_cut``, and
U = ``up_avail`` and ``merge_en`` and not ``up_cut``, three costs are formed:

* cost_new = J_Y + J_C, plus rate[38] if L, plus rate[38] if U
* cost_left = dD(left parameters) + rate[39]
* cost_up = dD(up parameters) + rate[39], plus rate[38] if L.

dD(parameters) is the sum, over the enabled components, of dD of the four
bins that the parameters select at their offsets. A component that is off or
disabled adds 0. The choice starts as new. Left replaces it if L is 1 and
cost_left is strictly less than the current cost, and up then replaces the
result if U is 1 and cost_up is strictly less than the current cost.

The resolved parameters are the search's choice for new, the left CTU's
resolved parameters for left, and the up entry's resolved parameters for up.
A disabled component is always off in the resolved parameters. The resolved
parameters become the next CTU's left candidate and are written to the
up-parameter entry of column ``col``, whatever the cut bits.

A bin's dD is below 2\ :sup:`28` in magnitude and a rate entry is below
2\ :sup:`25`, so every sum of the search and the merge fits in 36-bit signed
arithmetic with margin.

9. Output links
===============

Both links are valid/ready streams of 128-bit beats in ``clk``. Each link
carries one beat per header, in header order, and the two links are
back-pressured independently. One component's parameters are packed into a
31-bit field as in the table. Offsets are 6-bit two's complement.

======= ===========
Bits    Field
======= ===========
[1:0]   kind
[6:2]   position
[12:7]  o0
[18:13] o1
[24:19] o2
[30:25] o3
======= ===========

The beat of each link is laid out as in the table. Bits that are not listed
are 0.

========= ============================== ==========================
Bits      ec_data (SAO syntax)           sf_data (resolved)
========= ============================== ==========================
[6:0]     col                            col
[14:8]    row                            row
[16]      merge_left                     0
[17]      merge_up                       0
[18]      dropped                        dropped
[19]      luma_en of the CTU             0
[20]      chroma_en of the CTU           0
[52:22]   Y parameters, 0 if merged      Y resolved parameters
[83:53]   Cb parameters, 0 if merged     Cb resolved parameters
[114:84]  Cr parameters, 0 if merged     Cr resolved parameters
========= ============================== ==========================

``luma_en`` and ``chroma_en`` on the entropy coder link are the values that
were sampled from CTRL at the CTU's header. The fields of a disabled
component are 0 on both links. A dropped CTU has ``dropped`` = 1 and every
other bit 0 apart from ``col`` and ``row``, which are the raw fields of its
header, also for a bad header (for example 125).

10. Framing errors and sticky status
====================================

The engine expects a header after reset and after every 768th sample beat.
The table gives the handling of each departure from that order and the
STATUS bit that it sets. A STATUS bit stays set until software clears it.

+--------------------------------+----------------------------------------------+---------------+
| Event                          | Handling                                     | STATUS bit    |
+================================+==============================================+===============+
| Header before the 768th sample | The current CTU ends early and is dropped.   | SHORT, bit 0  |
| beat of the current CTU        | The new header starts the next CTU.          |               |
+--------------------------------+----------------------------------------------+---------------+
| Sample beat where a header is  | The beat is taken and discarded.             | STRAY, bit 1  |
| due                            |                                              |               |
+--------------------------------+----------------------------------------------+---------------+
| Bad header                     | Its CTU takes its 768 sample beats and is    | HEADER, bit 2 |
|                                | dropped. Its decision can be presented       |               |
|                                | before all of those beats have been taken.   |               |
+--------------------------------+----------------------------------------------+---------------+

A header followed directly by another header is a dropped CTU that sets
SHORT. A dropped CTU gets its decision in order on both links (section 9),
clears ``column_valid`` at its column (no bit changes for a column above
119), and is never a left neighbour, so the next CTU has ``left_avail`` of 0.

11. Throughput and latency
==========================

With ``smp_valid`` held at 1 and both links always ready, the period between
successive headers taken, and between successive decisions on each link, is
at most 6,144 / ``LANES`` + 32 = 800 cycles in steady state.

Let t_end be the cycle in which the beat that completes a CTU is taken. That
beat is the 768th sample beat, or the header that ends the CTU early. Let
t_prev be the cycle in which the previous beat on a link was taken. The CTU's
beat on that link is first presented (valid at 1 with that beat) no later
than cycle max(t_end + 6,144 / ``LANES``, t_prev + 1).

The engine processes each CTU in a pass over its buffered samples, which
reads the CTU in 257 word groups, one every three cycles. ``smp_ready`` is
held at 0 on the beat that would complete a CTU until that CTU's pass has
issued word group 191, at cycle 576 of the pass, so that no more than 66
groups are left to read after that beat. A CTU completed by its 768th sample
beat under a good header is therefore first presented on each link no later
than cycle max(t_end + 336, t_prev + 1), where 336 =
3 x 66 + 1,024 / ``LANES`` + 10 at ``LANES`` = 8. At full rate the input takes a CTU
in 770 cycles and a pass takes 774, so in a long stream the input gains 4
cycles a CTU on the passes until the hold meets the completing beat, for 4
cycles in each CTU, and from then on each such CTU is presented 336 cycles
after that beat. The hold costs no throughput. A header that ends a CTU early
cannot be told from a sample beat before it is taken, so no beat is taken
while that CTU's pass would have to wait for an output queue entry. Once
the pass has its entries it does not wait for the missing sample beats,
because they are excluded from every bin.

Passes take their output queue entries in CTU order (section 14, row
"Back-pressure on the two links"). ``smp_ready`` is 0 in the cycles listed
in the table, and in no other.

+----------------------------------------------+----------------------------------------------------+
| Cycles with ``smp_ready`` at 0               | Reason                                             |
+==============================================+====================================================+
| During the core reset                        | The input is in reset.                             |
+----------------------------------------------+----------------------------------------------------+
| The second cycle after each header is taken  | The header enters the header queue.                |
+----------------------------------------------+----------------------------------------------------+
| While a header waits in the header queue     | Both CTU buffer banks are in use.                  |
+----------------------------------------------+----------------------------------------------------+
| While a CTU is received and its pass has not | A beat could be a header that ends the CTU early.  |
| started, if no queue entry is left for it    |                                                    |
| after the passes ahead of it                 |                                                    |
+----------------------------------------------+----------------------------------------------------+
| The cycle after each cycle with              | The beat taken in that cycle could be a header,    |
| ``smp_ready`` at 1, while no queue entry     | and the next beat a header that ends its CTU at    |
| would be left for a CTU opened after every   | once.                                              |
| buffered one                                 |                                                    |
+----------------------------------------------+----------------------------------------------------+
| On the beat that would complete a CTU, until | The hold above.                                    |
| its pass issues word group 191 (cycle 576)   |                                                    |
+----------------------------------------------+----------------------------------------------------+

12. Registers
=============

12.1 Register map
-----------------

The registers are reached by byte address on ``haddr[11:0]``. The table gives
each register, its access and its reset value. Unused bits read 0 and
ignore writes.

============== =================== =========== ============================================== ============
Address        Name                Access      Bits                                           Reset
============== =================== =========== ============================================== ============
0x000          CTRL                RW          [0] luma_en, [1] chroma_en, [2] merge_en       0x0000_0007
0x004          SCALE               RW staging  [7:0] lambda scale, Q4.4                       0x0000_0010
0x008          COMMIT              RW          [0] write 1 to request, reads 1 while pending  0x0000_0000
0x00C          STATUS              R, W1C      [0] SHORT, [1] STRAY, [2] HEADER               0x0000_0000
0x010          ACTIVE_SCALE        RO          [7:0] active lambda scale                      0x0000_0010
0x014          INFO                RO          [4:0] LANES                                    0x0000_0008
0x100 + 4w     BITCOST[w]          RW staging  entry 4w + j in [8j+7 : 8j], w = 0 to 9        see 12.2
0x200 + 4w     ACTIVE_BITCOST[w]   RO          as BITCOST[w], active copy                     see 12.2
============== =================== =========== ============================================== ============

12.2 Bit-cost reset values
--------------------------

BITCOST and ACTIVE_BITCOST reset to the same words, built from the reset
values of section 6.

=== ========= =============
w   Entries   Reset value
=== ========= =============
0   0 to 3    0x2018_1008
1   4 to 7    0x4038_3028
2   8 to 11   0x6058_5048
3   12 to 15  0x8078_7068
4   16 to 19  0xA098_9088
5   20 to 23  0xC0B8_B0A8
6   24 to 27  0xE0D8_D0C8
7   28 to 31  0xF8F8_F0E8
8   32 to 35  0x1010_0808
9   36 to 39  0x0808_1028
=== ========= =============

12.3 Access rules
-----------------

Only word accesses (``hsize`` = 2, ``haddr[1:0]`` = 0) to a mapped address
are accepted. The table lists the response to every other access.

============================================== ============= =====================
Access                                         Response      Effect
============================================== ============= =====================
IDLE or BUSY transfer, or ``hsel`` = 0         OKAY, no wait none
Byte or halfword access, or unaligned address  ERROR         none
Unmapped address                               ERROR         none
Write to an RO register                        ERROR         none
Write to SCALE or BITCOST while COMMIT reads 1 ERROR         none
Write of 0 to COMMIT                           OKAY          none
Write of 1 to COMMIT while pending             OKAY          still pending
Any access while the core is in reset          ERROR         none, no request
============================================== ============= =====================

A NONSEQ or SEQ access crosses to ``clk`` through a four-phase request and
acknowledge handshake, and ``hreadyout`` is 0 while it does. The number of
wait states depends on the phase of the two clocks and is not fixed. An OKAY
read returns its data on ``hrdata`` in the cycle in which ``hreadyout`` is 1,
and ``hrdata`` has no defined value in other cycles. ERROR is the two-cycle
response of AHB-Lite: ``hresp`` = 1 with ``hreadyout`` = 0, then ``hresp`` = 1
with ``hreadyout`` = 1. An access that follows another at once may wait
until the previous handshake has returned to idle.

12.4 Staging and commit
-----------------------

SCALE and BITCOST are a staging copy. The search uses the active copy, which
software reads as ACTIVE_SCALE and ACTIVE_BITCOST. To change the tables,
software writes the staging copy and then writes 1 to COMMIT. COMMIT reads 1
from then on. The commit is taken at the next luma handoff of a CTU that is
not known to be dropped at that moment. The luma handoff is the moment at
which a CTU's luma statistics pass to the search. The whole staging copy
becomes active before that CTU's rate table is computed, and COMMIT reads 0
again. Every CTU is therefore priced with one complete table, either the old
one or the new one.

A CTU is known to be dropped from the moment its bad header is taken or a
header ends it early. A CTU with a bad header never takes a commit, and
neither does a CTU that a header ends before its 512th sample beat, because
its luma handoff cannot come before that beat. A CTU that a header ends
after its luma handoff has already taken the commit and is still sent with
SAO off. The next CTU is then priced with the new table, as it would have
been had it taken the commit itself, so the decisions on the links are the
same in both cases and only the moment at which COMMIT returns to 0 differs.
The luma handoff follows the CTU's luma beats by a time that depends on how
far its pass trails the input, so the order of the handoff and a header that
ends the CTU after its 512th sample beat is free (section 14). When the
stream stops inside a CTU after its 640th sample beat, with both links ready,
the CTU still reaches its luma handoff within 800 cycles of its 640th sample
beat, and a pending commit is taken while the CTU waits for its remaining
beats.

A write to the staging copy while COMMIT reads 1 gets ERROR and changes
nothing. A commit stays pending for as long as no CTU that is not known to
be dropped reaches its luma handoff, so software must not wait for COMMIT to
read 0 before it starts the sample stream.

CTRL has no staging copy. Its value is sampled into a CTU's descriptor when
the CTU's header is taken and holds for that CTU.

13. Resets
==========

Each clock domain has its own reset. The table gives what each reset does
alone and its minimum low time. Both clocks must run for the whole minimum.

========== ================================== ==================================== =====================
Reset      Clears                             Keeps                                Minimum low time
========== ================================== ==================================== =====================
rst_n      Every ``clk`` register to its      SRAM contents, which are never read  16 ``clk`` cycles and
           reset value, the input framing     as valid again                       4 ``fab_clk`` cycles
           (a header is expected), both CTU
           buffer banks, ``column_valid``,
           the left chain, the search, the
           merge and both output queues.
           CTUs in flight get no decision.
fab_rst_n  The AHB-Lite slave, to             Every register value and all core    2 ``fab_clk`` cycles
           ``hreadyout`` = 1, ``hresp`` = 0   state
           and no access pending
========== ================================== ==================================== =====================

``rst_n`` is asserted and released asynchronously. It reaches the ``clk``
logic through a two-flop synchronizer and the AHB-Lite slave through a second
two-flop synchronizer in ``fab_clk``, so it takes effect, and ends, up to
three edges of each clock after the port changes. While the core reset is in
effect, ``smp_ready``, ``ec_valid`` and ``sf_valid`` are 0, and every AHB-Lite
access gets the two-cycle ERROR and raises no request. A request that is
pending when the slave sees the core reset ends with ERROR. The minimum of 16
``clk`` cycles and 4 ``fab_clk`` cycles covers both synchronizers, the edge
that clears every register, the ERROR that ends a pending access, and the
return of that handshake to idle before the core leaves reset.

``fab_rst_n`` is asserted asynchronously and released synchronously to
``fab_clk``, as HRESETn is. The registers that drive ``hreadyout`` and
``hresp`` take the pin itself as a synchronous reset, so the outputs
registered at the first edge that samples it low, and at every later edge
until the release, are ``hreadyout`` = 1 and ``hresp`` = 0, whatever access
the reset cut. Because the release also reaches these two registers, it must
arrive at the pin within 1.0 ns of a ``fab_clk`` edge (the 2.0 ns period
less the block's bound of 941 ps).

The access logic sees the pin only through a two-flop synchronizer in
``fab_clk``. The slave takes an address phase whatever the synchronizer
shows, so an access in the first cycle after the reset rises is accepted. It
may wait for the previous handshake to return to idle. An access raises its
request only after the synchronizer has shown the reset high at the access's
address-phase edge and at the next two edges, which adds three wait states to
every access. A reset that the synchronizer shows at any of these edges
cancels the access without a response. A reset seen after the request is
raised ends the access at once, and the request still finishes its handshake.

A write that is in flight when ``fab_rst_n`` falls therefore completes
entirely or not at all, and never at another address or with other data,
because the request's address, data and write flag have no reset, load only
when an access is accepted, and reach the register file only from an access
whose address and data were sampled before the reset fell. With the minimum
low time of 2 ``fab_clk`` cycles the synchronizer shows the reset by the
first edge after the release, which cancels the access that the reset cut.
That edge therefore answers OKAY, and no wait or ERROR of the cut access
follows it.

With ``test_mode`` at 1 both synchronizers of ``rst_n`` are bypassed, so the
core reset follows ``rst_n`` directly and scan capture controls it.

The tester follows the levels in the table during scan shift. Both resets
stay deasserted from the first shift cycle to the last, because every reset
acts through synchronous logic and ``scan_en`` at 1 selects the scan input of every
flip-flop, so a reset would not act.

============= ======= ============================================
Port          Level   Note
============= ======= ============================================
``scan_en``   1       every flip-flop loads its scan input
``test_mode`` 1       reset synchronizers bypassed
``rst_n``     1       held for the whole shift
``fab_rst_n`` 1       held for the whole shift
``clk``       100 MHz shift clock of chains 1 to 7
``fab_clk``   100 MHz shift clock of chain 0
============= ======= ============================================

14. Requests that meet on one resource
======================================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

+--------------------------------+--------------------------------------------------------------+
| Requests                       | Outcome                                                      |
+================================+==============================================================+
| Input write and sequencer      | A bank is served on a fixed schedule of three slots, two     |
| reads of one CTU buffer bank   | reads and the input's write, so a write never shares a cycle |
|                                | with a read of its bank. The sequencer reads a word only     |
|                                | after the cycle in which it was written.                     |
+--------------------------------+--------------------------------------------------------------+
| Line-buffer read and the       | The word is read for its above-row samples first and written |
| overwrite of the same word     | with the current CTU's bottom row afterwards, never in the   |
|                                | same cycle. The corner sample that the write destroys is     |
|                                | kept in a register for the next CTU.                         |
+--------------------------------+--------------------------------------------------------------+
| Up-parameter read and write of | CTU n reads the entry of its column at its luma handoff and  |
| one column                     | writes it at the end of its merge, at least 352 cycles       |
|                                | before the luma handoff of the next CTU. A CTU at the same   |
|                                | column in the next row therefore reads what the previous one |
|                                | wrote. A read and a write never share a cycle.               |
+--------------------------------+--------------------------------------------------------------+
| Register write and a CTU in    | CTRL is sampled when a header is taken, and the tables       |
| flight                         | change only at a luma handoff through COMMIT. The order of a |
|                                | write and a header or luma handoff is free only for one that |
|                                | comes during the write's transfer, from the fab_clk edge     |
|                                | that takes its address phase to the one at which hreadyout   |
|                                | returns to 1. A header taken before that uses the old value  |
|                                | of CTRL, and one taken after it the new one. A luma handoff  |
|                                | after the transfer of a write of 1 to COMMIT takes the       |
|                                | commit under the rules of section 12.4, and one before it    |
|                                | does not.                                                    |
+--------------------------------+--------------------------------------------------------------+
| Pending commit and a header    | The commit is taken at the luma handoff of the first CTU     |
| that ends a CTU early          | that is not known to be dropped at that moment. The order of |
|                                | that handoff and a header that ends the CTU after its 512th  |
|                                | sample beat is free, so either that CTU or the next one may  |
|                                | take the commit. The decisions on the links are the same     |
|                                | either way, because the CTU ended early is sent with SAO off |
|                                | and the next one is priced with the new table.               |
+--------------------------------+--------------------------------------------------------------+
| STATUS clear and a new error   | An error whose beat is taken before the clear's address      |
|                                | phase is cleared, and one whose beat is taken after its      |
|                                | transfer stays set. For a beat taken during the transfer the |
|                                | order is free.                                               |
+--------------------------------+--------------------------------------------------------------+
| Back-pressure on the two links | Each output queue has three entries, and a pass reserves one |
|                                | entry in each queue when it starts. A stalled link keeps its |
|                                | entries reserved, so the next pass cannot start, and the     |
|                                | input stops at smp_ready once it has taken the header of the |
|                                | CTU of that pass, before any of its sample beats. Until then |
|                                | the other link takes its decisions without delay. It         |
|                                | receives no new decision while passes are stopped.           |
+--------------------------------+--------------------------------------------------------------+
| AHB-Lite access and the start  | A request that is pending when the core reset is seen in     |
| of the core reset              | fab_clk ends with ERROR. Whether its write took effect does  |
|                                | not matter, because the core reset returns every register to |
|                                | its reset value.                                             |
+--------------------------------+--------------------------------------------------------------+
| fab_rst_n and a write in       | The write completes at its own address with its own data, or |
| flight                         | not at all.                                                  |
+--------------------------------+--------------------------------------------------------------+
