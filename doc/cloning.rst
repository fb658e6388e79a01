Akagi-ZRC cloning and stage balance
===================================

Each candidate plane reaches the evaluation lanes through the broadcast
registers of ``zrc_bcast``: a 32-bit offset, a 26-bit slope_y, a valid bit
and a 26-bit slope_x. They load together when a candidate's first depth read
enters the lanes and drive the row base and all 16 lanes for the 12 cycles of
the evaluation. This record gives the loads of each broadcast register and the
balance of the lane arithmetic stages on the routed database of each speed
grade of release 1.4 (commit 09c4296): the 1,000 MHz grade of run 28 and the
1,200 MHz grade of run 29. *Akagi-ZRC plan*, section Cloning and stage
balance, derives the sizes. Both grades have the same RTL, and so the same
registers and copies; their loads differ because synthesis builds the
arithmetic behind them differently at each period, and from release 1.3.1's
because release 1.4 synthesizes the constant record with the rest and
places the spare cells among the lanes.

Cloning
-------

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
listed from bit 0 upward. The 1,000 MHz grade (run 28):

==================  ====  =====  ===========================================================================
Register            Bits  Most   Loads by bit
==================  ====  =====  ===========================================================================
offset              32    4      2 2 2 2 2 4 3 3 4 4 3 3 4 3 4 3 4 3 4 3 4 4 3 3 4 3 3 4 4 3 3 3
slope_y             26    20     9 8 10 11 8 13 13 14 18 17 16 16 16 15 15 14 10 13 11 17 13 13 20 14 13 8
valid               1     1      1
slope_x, copy 0     26    2      2 in every bit
slope_x, copy 1     26    8      6 7 6 6 6 7 8 7 7 5 4 4 4 4 4 7 6 4 4 6 7 4 4 4 4 4
slope_x, copy 2     26    10     5 4 5 4 4 4 5 4 5 7 6 9 7 6 7 4 8 7 10 9 6 9 4 9 4 7
slope_x, copy 3     26    15     8 7 7 8 7 12 9 7 11 12 11 12 13 12 9 11 13 11 14 12 8 15 10 5 7 5
==================  ====  =====  ===========================================================================

No broadcast register drives more than 20 loads, against the limit of 24
(slope_y bit 22). Copy 0 has the fewest loads because x = 0 takes no
product and x = 1 takes slope_x itself. Copies 1 to 3 also feed the products
by 3, 5 and 7 (x = 3, 5, 6 and 7), whose adders take each bit of the slope
several times. With copies 1 and 2 merged into copy 3 on a copy of the
routed database, five registers drive more than 24 loads, the worst 28, and
the check fails (``make check-fanout-bad``).

The 1,200 MHz grade (run 29, ``make GRADE=1200 check-fanout``):

==================  ====  =====  ===========================================================================
Register            Bits  Most   Loads by bit
==================  ====  =====  ===========================================================================
offset              32    5      2 2 2 2 2 5 4 3 3 3 3 3 4 4 5 3 3 3 4 4 5 4 5 5 5 3 3 3 3 3 3 3
slope_y             26    21     11 16 18 16 15 17 16 21 21 17 20 16 15 16 16 19 17 17 16 16 20 18 20 18 16 18
valid               1     2      2
slope_x, copy 0     26    2      2 in every bit
slope_x, copy 1     26    12     6 7 6 6 6 6 6 6 8 9 8 9 10 9 11 11 12 11 9 10 9 11 10 12 11 7
slope_x, copy 2     26    13     6 5 11 7 13 9 8 10 9 9 10 9 11 10 12 10 11 11 9 10 9 10 11 8 11 10
slope_x, copy 3     26    23     12 15 18 12 15 17 17 13 17 15 16 17 17 15 18 17 21 19 23 18 20 17 18 12 13 9
==================  ====  =====  ===========================================================================

No broadcast register drives more than 23 loads (slope_x copy 3, bit 18).
Without full-adder cells, and with the wider carry networks that synthesis
builds at 0.833 ns, the products' and the row base's adders take each bit
more often than at 1.0 GHz. Copy 3 has one load less than the limit there;
slope_y, at 21, is not cloned. With copies 1 and 2 merged into copy 3, 25
registers drive more than 24 loads, the worst 44, and the check fails.

Stage balance
-------------

The lane arithmetic runs in five register stages, R3 to R7. Each row is
listed with its endpoint count, its worst path and the slack of that path at
SS with the parasitics that sign-off extracted (``make check-lane-stages``).
The 1,000 MHz grade (run 28):

=====  =========  =================  ==========  ================================================================
Stage  Endpoints  Worst path (ps)    Slack (ps)  Worst path
=====  =========  =================  ==========  ================================================================
R3     666        788.7              51.9        ``g_copy[2].bc_sx_copy[0]`` to ``g_lane[5]`` product ``r3_product[26]``
R4     642        786.0              69.5        ``u_row_base.r3_offset[0]`` to ``u_row_base.g_pairs.r4_odd[32]``
R5     700        703.0              123.1       ``r4_odd[22]`` to ``g_lane[14].u_lane.g_product.r5_high[10]``
R6     334        629.4              157.1       ``g_lane[12]`` carry of R5 to ``g_lane[12].u_lane.r6_equal``
R7     16         697.7              132.4       ``g_lane[9]`` carry of R6 to ``g_lane[9].u_lane.r7_match``
=====  =========  =================  ==========  ================================================================

The worst paths lie between 629.4 and 788.7 ps, a spread of 159.3 ps against
the limit of 250 ps (116.7 ps in release 1.3.1). R3 is the longest stage and
holds the grade's worst setup path, a slope_x product of lane 5. With the
cells ahead of R6 slowed by 60%, the spread is 254.0 ps and the check fails
(``make check-lane-stages-bad``).

The 1,200 MHz grade (run 29, ``make GRADE=1200 check-lane-stages``):

=====  =========  =================  ==========  ================================================================
Stage  Endpoints  Worst path (ps)    Slack (ps)  Worst path
=====  =========  =================  ==========  ================================================================
R3     666        611.6              100.5       ``bc_sy[2]`` to ``u_row_base.g_pairs.r3_odd[25]``
R4     642        581.6              98.7        ``u_row_base.r3_offset[5]`` to ``u_row_base.g_pairs.r4_even[32]``
R5     700        577.3              96.9        ``r4_odd[11]`` to ``g_lane[15].u_lane.g_product.r5_middle[10]``
R6     334        529.7              140.7       ``g_lane[7]`` carry of R5 to ``g_lane[7].u_lane.r6_equal``
R7     16         538.3              125.0       ``g_lane[11]`` carry of R6 to ``g_lane[11].u_lane.r7_match``
=====  =========  =================  ==========  ================================================================

The worst paths lie between 529.7 and 611.6 ps, a spread of 81.9 ps against
the limit of 250 ps. R3 is again the longest stage and starts at slope_y.
With the cells ahead of R6 slowed by 60%, the spread is 265.6 ps and the
check fails.
