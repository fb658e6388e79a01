Akagi-ZRC cloning and stage balance
===================================

Each candidate plane reaches the evaluation lanes through the broadcast
registers of ``zrc_bcast``: a 32-bit offset, a 26-bit slope_y, a valid bit
and a 26-bit slope_x. They load together when a candidate's first depth read
enters the lanes and drive the row base and all 16 lanes for the 12 cycles of
the evaluation. This record gives the loads of each broadcast register and the
balance of the lane arithmetic stages on the routed database of each speed
grade: the 1,000 MHz grade of run 09, the release run of release 1.0 (the
same layout as runs 11 and 17), and the 1,200 MHz grade of run 18, the release
run of release 1.2 (commit fd333fd). *Akagi-ZRC plan*, section Cloning and
stage balance, derives the sizes. Both grades have the same RTL, and so the
same registers and copies; their loads differ because synthesis builds the
arithmetic behind them differently at each period.

ECO 1 of release 1.3 changes only the packer's output logic. On its layouts
(runs 19 and 20) every broadcast register has the same loads as below, and
every stage's worst path is the same path with the same delay; the slacks of
R4 and R7 move by 0.1 ps, as the stage tables give. On release 1.3.1's
layouts (runs 23 and 24) the loads of every broadcast register are again
those below, and each stage's worst path, delay and slack are those of the
stage tables, which come from runs 19 and 20.

Cloning
-------

The sections Cloning and Stage balance give the 1,000 MHz grade; section The
1,200 MHz grade gives the second grade's figures.


Offset and slope_y feed only the row base, which forms the plane value at the
start of each pixel row, so they are not cloned. slope_x feeds the lanes. It
has one copy for each pair of neighbouring x (``g_copy[0]`` serves x = 0 and 1,
``g_copy[3]`` x = 6 and 7), and the lanes of rows 2p and 2p + 1 at one x share
a single slope_x * x product. Each copy therefore feeds the products of two x.
The copies load from the same staging register under clock gates of their own,
so they hold equal values in every cycle.

The copies are written as separate registers in the RTL, and synthesis is set
to keep every register, so it merges no copy back into another. The routed
netlist holds the four copies as 104 registers.

The loads of each register are counted on the routed netlist through buffers
and hold delay cells to the first logic cell (``make check-fanout``). Bits are
listed from bit 0 upward:

==================  ====  =====  ===========================================================================
Register            Bits  Most   Loads by bit
==================  ====  =====  ===========================================================================
offset              32    5      2 2 2 2 2 4 3 3 4 3 3 3 4 3 4 3 4 3 4 3 4 3 3 4 3 3 3 5 3 3 3 3
slope_y             26    17     12 8 9 10 9 12 14 13 15 17 17 17 17 14 15 13 10 15 12 11 15 12 14 11 11 10
valid               1     2      2
slope_x, copy 0     26    2      2 in every bit
slope_x, copy 1     26    8      6 7 6 6 6 7 6 8 7 7 5 4 4 6 7 7 6 4 4 6 7 6 7 6 7 4
slope_x, copy 2     26    11     5 4 6 5 5 7 5 9 7 9 9 9 8 8 10 9 9 9 10 9 9 11 8 8 6 8
slope_x, copy 3     26    15     7 6 6 7 8 9 9 9 10 13 11 12 12 12 9 12 13 9 13 11 8 15 15 10 9 6
==================  ====  =====  ===========================================================================

No broadcast register drives more than 17 loads, against the limit of 24
(slope_y bits 9 to 12). Copy 0 has the fewest loads because x = 0 takes no
product and x = 1 takes slope_x itself. Copies 1 to 3 also feed the products
by 3, 5 and 7 (x = 3, 5, 6 and 7), whose adders take each bit of the slope
several times. With copies 2 and 3 merged on a copy of the routed database, one
register drives 26 loads and the check fails (``make check-fanout-bad``).

Stage balance
-------------

The lane arithmetic runs in five register stages, R3 to R7. Each row is
listed with its endpoint count, its worst path and the slack of that path at
SS with the parasitics that sign-off extracted (``make check-lane-stages``),
slacks from run 19:

=====  =========  =================  ==========  ============================================================
Stage  Endpoints  Worst path (ps)    Slack (ps)  Worst path
=====  =========  =================  ==========  ============================================================
R3     666        751.9              102.9       ``bc_sy[2]`` to ``u_row_base.g_pairs.r3_odd[15]``
R4     642        708.4              86.8        ``r3_even[1]`` to ``u_row_base.g_pairs.r4_even[32]``
R5     700        690.7              75.8        ``r4_even[3]`` to ``g_lane[5].u_lane.r5_equal``
R6     334        635.2              168.4       ``g_lane[12]`` carry of R5 to ``g_lane[12].u_lane.r6_equal``
R7     16         704.9              112.5       ``g_lane[7]`` carry of R6 to ``g_lane[7].u_lane.r7_match``
=====  =========  =================  ==========  ============================================================

The worst paths lie between 635.2 and 751.9 ps, a spread of 116.7 ps against
the limit of 250 ps. The longest stage, R3, starts at the slope_y register
with the most loads. With the cells ahead of R6 slowed by 60%, the spread is
275.4 ps and the check fails (``make check-lane-stages-bad``).

The 1,200 MHz grade
-------------------

Loads of each broadcast register on the routed netlist of run 18
(``make GRADE=1200 check-fanout``), bits from bit 0 upward:

==================  ====  =====  ===========================================================================
Register            Bits  Most   Loads by bit
==================  ====  =====  ===========================================================================
offset              32    5      2 2 2 2 2 5 4 4 4 4 3 3 4 3 4 4 3 4 4 4 5 4 3 4 4 3 4 3 4 3 3 3
slope_y             26    23     11 15 14 18 16 14 18 18 19 18 20 19 19 16 16 16 18 17 18 16 22 20 23 17 17 19
valid               1     2      2
slope_x, copy 0     26    2      2 in every bit
slope_x, copy 1     26    12     6 8 7 7 6 6 5 7 7 9 9 9 10 10 12 10 11 11 11 12 10 12 10 12 11 7
slope_x, copy 2     26    13     5 7 6 12 7 9 8 8 10 9 9 8 11 8 12 10 10 11 11 10 9 12 8 13 11 11
slope_x, copy 3     26    21     13 14 17 13 17 18 17 16 17 16 16 18 15 15 13 16 17 18 19 19 17 19 21 14 14 10
==================  ====  =====  ===========================================================================

No broadcast register drives more than 23 loads, against the limit of 24
(slope_y bit 22). Without full-adder cells, and with the wider carry networks
that synthesis builds at 0.833 ns, the row base's and the products' adders
take each bit of slope_y and of copy 3 more often than at 1.0 GHz (17 and 15
loads at most there). slope_y has one load less than the limit; it feeds only
the row base and is not cloned.

The lane arithmetic stages at SS with the parasitics that sign-off extracted
(``make GRADE=1200 check-lane-stages``), slacks from run 20:

=====  =========  =================  ==========  ================================================================
Stage  Endpoints  Worst path (ps)    Slack (ps)  Worst path
=====  =========  =================  ==========  ================================================================
R3     666        619.9              110.6       ``bc_sy[1]`` to ``u_row_base.g_pairs.r3_odd[24]``
R4     642        571.8              118.4       ``r3_offset[1]`` to ``u_row_base.g_pairs.r4_odd[28]``
R5     700        591.3              106.4       ``r4_even[22]`` to ``g_lane[5].u_lane.g_product.r5_high[10]``
R6     334        525.0              134.4       ``g_lane[11]`` carry of R5 to ``g_lane[11].u_lane.r6_equal``
R7     16         520.5              133.6       ``g_lane[14]`` carry of R6 to ``g_lane[14].u_lane.r7_match``
=====  =========  =================  ==========  ================================================================

The worst paths lie between 520.5 and 619.9 ps, a spread of 99.4 ps against
the limit of 250 ps. R3 is again the longest stage and starts at slope_y.
