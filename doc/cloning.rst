Akagi-ZRC cloning and stage balance
===================================

Each candidate plane reaches the evaluation lanes through the broadcast
registers of ``zrc_bcast``: a 32-bit offset, a 26-bit slope_y, a valid bit
and a 26-bit slope_x. The coefficients load when a candidate's first depth
read leaves q1, two cycles before that read enters the lanes, so the row
base and the products are formed while the macro is read; they then drive
the row base and all 16 lanes for the 12 cycles of the evaluation. The
valid bit loads two cycles later, and ``candidate_valid`` holds the
validity of the candidate whose reads follow its first. This record gives
the loads of each broadcast register and the balance of the lane
arithmetic stages on the routed database of each speed grade of release
1.6: the 1,000 MHz grade of run 40 and the 1,200 MHz grade of run 41.
*Akagi-ZRC plan*, section Cloning and stage balance, derives the sizes.
Both grades have the same RTL, and so the same registers and copies; their
loads differ because synthesis builds the arithmetic behind them
differently at each period. The wide-memory derivative of release 1.7
(run 42), the 1,000 MHz grade with its depth store in two 256x256 macros,
has the same registers and copies too, and its tables follow each
grade's. At 1,200 MHz the layout keeps the logic cells
behind the broadcast registers as synthesis left them, so that no repair
copies or rebuilds them and adds loads (*Akagi-ZRC plan*, section Speed
grades).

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
listed from bit 0 upward. The 1,000 MHz grade (run 40, whose routed DEF is
run 37's):

==================  ====  =====  ===========================================================================
Register            Bits  Most   Loads by bit
==================  ====  =====  ===========================================================================
offset              32    4      2 2 2 2 2 4 3 3 4 4 3 3 4 3 4 3 4 3 4 3 4 4 3 4 3 3 3 4 4 4 3 3
slope_y             26    18     8 8 10 11 9 12 15 14 16 18 16 15 15 15 14 13 13 10 11 14 11 14 17 16 13 10
valid               1     3      3
candidate_valid     1     3      3
slope_x, copy 0     26    2      2 in every bit
slope_x, copy 1     26    11     5 6 5 6 4 4 4 7 6 4 7 6 7 11 10 7 7 6 7 6 6 10 11 10 7 4
slope_x, copy 2     26    12     5 4 5 4 4 6 6 8 10 8 10 8 11 8 9 9 10 12 9 11 10 9 11 8 7 8
slope_x, copy 3     26    18     6 6 7 7 5 5 10 11 9 11 9 9 13 10 12 14 11 11 12 11 13 11 18 11 8 6
==================  ====  =====  ===========================================================================

No broadcast register drives more than 18 loads, against the limit of 24
(slope_y bit 9 and slope_x copy 3 bit 22). Copy 0 has the fewest loads
because x = 0 takes no product and x = 1 takes slope_x itself. Copies 1 to
3 also feed the products by 3, 5 and 7 (x = 3, 5, 6 and 7), whose adders
take each bit of the slope several times. With copies 1 and 2 merged into
copy 3 on a copy of the routed database (193 loads moved), 15 registers
drive more than 24 loads, the worst 40, and the check fails (``make
check-fanout-bad``).

The 1,200 MHz grade (run 41, ``make GRADE=1200 check-fanout``):

==================  ====  =====  ===========================================================================
Register            Bits  Most   Loads by bit
==================  ====  =====  ===========================================================================
offset              32    5      2 2 2 2 2 4 3 3 3 3 4 3 4 4 5 4 3 4 4 4 5 4 3 4 4 3 3 3 3 3 3 3
slope_y             26    23     8 12 12 15 15 18 19 22 18 19 20 18 16 15 18 16 17 18 19 16 18 20 23 18 14 16
valid               1     3      3
candidate_valid     1     3      3
slope_x, copy 0     26    2      2 in every bit
slope_x, copy 1     26    10     6 7 6 6 6 6 5 10 6 8 8 9 9 10 9 9 9 8 10 8 10 9 9 9 9 6
slope_x, copy 2     26    10     5 6 7 9 8 10 9 8 9 8 8 7 10 10 8 8 10 9 9 8 8 9 8 10 10 9
slope_x, copy 3     26    24     12 15 16 14 14 15 17 16 14 17 15 15 15 14 18 19 14 17 16 16 18 14 24 14 14 8
==================  ====  =====  ===========================================================================

slope_x copy 3, bit 22, drives 24 loads, the limit, and slope_y bit 22
drives 23. Without full-adder cells, and with the wider carry networks
that synthesis builds at 0.833 ns, the products' and the row base's adders
take each bit more often than at 1.0 GHz. Synthesis gives these two bits 23
and 24 loads at placement; the layout keeps the cells behind them as they
are, since setup repair that rebuilt those cones took them to 26 (*Akagi-ZRC
plan*, section Speed grades). With copies 1 and 2 merged into copy 3 (154
loads moved), 24 registers drive more than 24 loads, the worst 41, and the
check fails.

The wide-memory derivative (run 42, ``make GRADE=wide check-fanout``):

==================  ====  =====  ===========================================================================
Register            Bits  Most   Loads by bit
==================  ====  =====  ===========================================================================
offset              32    5      2 2 2 2 2 4 3 3 4 4 5 3 4 3 4 3 4 3 4 3 3 4 3 3 4 3 3 4 4 4 4 3
slope_y             26    18     11 8 9 11 9 14 14 14 16 17 17 16 15 14 14 18 11 14 14 12 16 12 17 18 12 10
valid               1     3      3
candidate_valid     1     3      3
slope_x, copy 0     26    2      2 in every bit
slope_x, copy 1     26    12     5 7 7 8 5 4 6 10 9 8 10 9 10 12 10 9 9 8 9 10 10 12 12 10 7 4
slope_x, copy 2     26    11     5 4 5 4 4 4 8 6 9 8 9 10 11 11 9 10 10 11 9 9 10 8 9 9 8 8
slope_x, copy 3     26    17     7 7 8 8 9 12 11 14 11 13 15 14 17 13 16 17 16 14 13 13 15 12 16 10 7 6
==================  ====  =====  ===========================================================================

No broadcast register drives more than 18 loads (slope_y bits 15 and 23).
The derivative's netlist is synthesized from the same RTL at the same
period, but the different depth port gives synthesis other choices in the
adders behind the broadcast, and the repairs then work on another
placement, so the loads differ from the 1,000 MHz grade's by a few in most
bits.

Stage balance
-------------

The lane arithmetic runs in five register stages, R3 to R7. Each row is
listed with its endpoint count, its worst path and the slack of that path at
SS with the parasitics that sign-off extracted (``make check-lane-stages``).
Since release 1.6 the lanes carry no pixel delay registers at R3 and R4, so
those stages have fewer endpoints. The 1,000 MHz grade (run 40):

=====  =========  =================  ==========  ================================================================
Stage  Endpoints  Worst path (ps)    Slack (ps)  Worst path
=====  =========  =================  ==========  ================================================================
R3     282        782.4              95.7        ``g_copy[1].bc_sx_copy[3]`` to ``g_lane[3]`` product ``r3_product[24]``
R4     258        781.0              95.1        ``u_row_base.g_pairs.r3_odd[0]`` to ``u_row_base.g_pairs.r4_odd[15]``
R5     700        749.7              98.6        ``r4_odd[3]`` to ``g_lane[15].u_lane.r5_equal``
R6     334        676.3              134.7       ``g_lane[1]`` carry of R5 to ``g_lane[1].u_lane.r6_equal``
R7     16         704.6              101.8       ``g_lane[9]`` carry of R6 to ``g_lane[9].u_lane.r7_match``
=====  =========  =================  ==========  ================================================================

The worst paths lie between 676.3 and 782.4 ps, a spread of 106.1 ps against
the limit of 250 ps (159.3 ps in release 1.4). R3 is the longest stage, a
slope_x product of lane 3. With the cells ahead of R6 slowed by 60%, the
spread is 324.4 ps and the check fails (``make check-lane-stages-bad``).

The 1,200 MHz grade (run 41, ``make GRADE=1200 check-lane-stages``):

=====  =========  =================  ==========  ================================================================
Stage  Endpoints  Worst path (ps)    Slack (ps)  Worst path
=====  =========  =================  ==========  ================================================================
R3     282        621.5              98.3        ``g_copy[2].bc_sx_copy[0]`` to ``g_lane[5]`` product ``r3_product[22]``
R4     258        588.9              88.8        ``u_row_base.g_pairs.r3_even[1]`` to ``u_row_base.g_pairs.r4_even[32]``
R5     700        603.1              109.0       ``r4_even[22]`` to ``g_lane[4].u_lane.g_product.r5_high[10]``
R6     334        571.1              89.1        ``g_lane[14]`` carry of R5 to ``g_lane[14].u_lane.r6_equal``
R7     16         573.7              104.2       ``g_lane[4]`` carry of R6 to ``g_lane[4].u_lane.r7_match``
=====  =========  =================  ==========  ================================================================

The worst paths lie between 571.1 and 621.5 ps, a spread of 50.4 ps against
the limit of 250 ps (81.9 ps in release 1.4). R3 is again the longest stage,
a slope_x product. With the cells ahead of R6 slowed by 60%, the spread is
307.5 ps and the check fails.

The wide-memory derivative (run 42, ``make GRADE=wide check-lane-stages``):

=====  =========  =================  ==========  ================================================================
Stage  Endpoints  Worst path (ps)    Slack (ps)  Worst path
=====  =========  =================  ==========  ================================================================
R3     282        761.1              92.0        ``g_copy[2].bc_sx_copy[2]`` to ``g_lane[5]`` product ``r3_product[26]``
R4     258        765.6              95.5        ``u_row_base.r3_offset[10]`` to ``u_row_base.g_pairs.r4_even[30]``
R5     700        729.5              106.5       ``r4_even[3]`` to ``g_lane[5].u_lane.r5_equal``
R6     334        642.0              139.0       ``g_lane[14]`` carry of R5 to ``g_lane[14].u_lane.r6_equal``
R7     16         634.3              140.8       ``g_lane[7]`` carry of R6 to ``g_lane[7].u_lane.r7_match``
=====  =========  =================  ==========  ================================================================

The worst paths lie between 634.3 and 765.6 ps, a spread of 131.3 ps
against the limit of 250 ps (106.1 ps in the 1,000 MHz grade of run 40).
R4, the row base, is the longest stage. The lanes spread over both
channels and the centre column between the wide macros: the median cell of
each row-0 lane stands at x 60.7 to 102.2 um and that of each row-1 lane at
65.3 to 85.6 um, so the product that a row-1 lane takes from the row-0 lane
of its x in R5 runs up to about 30 um. R5 still ends 36 ps short of R4.
