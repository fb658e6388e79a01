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
arithmetic stages on the routed database of each build of release 1.8:
the 1,000 MHz grade of run 52, the 1,200 MHz grade of run 53 and the
wide-memory derivative of run 54.
*Akagi-ZRC plan*, section Cloning and stage balance, derives the sizes.
Both grades have the same RTL, and so the same registers and copies; their
loads differ because synthesis builds the arithmetic behind them
differently at each period. The wide-memory derivative, the 1,000 MHz
grade with its depth store in two 256x256 macros, has the same registers
and copies too, and its tables follow each grade's. At 1,200 MHz the layout keeps the logic cells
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
listed from bit 0 upward. The 1,000 MHz grade (run 52):

==================  ====  =====  ===========================================================================
Register            Bits  Most   Loads by bit
==================  ====  =====  ===========================================================================
offset              32    4      2 2 2 1 2 4 3 3 4 4 3 3 4 3 4 3 4 3 4 3 4 4 3 3 4 3 3 4 3 4 3 3
slope_y             26    18     9 8 11 11 9 13 15 13 16 17 15 15 15 14 14 13 13 10 14 14 14 13 18 17 11 10
valid               1     3      3
candidate_valid     1     3      3
slope_x, copy 0     26    2      2 in every bit
slope_x, copy 1     26    12     4 7 6 8 6 4 7 10 6 8 10 10 11 10 12 8 10 9 10 9 8 11 11 10 8 4
slope_x, copy 2     26    11     5 4 5 4 4 5 5 7 9 8 11 8 10 8 8 8 9 10 9 10 10 10 10 11 8 8
slope_x, copy 3     26    18     6 6 7 7 7 7 11 12 9 13 14 17 16 13 15 15 16 13 13 13 16 15 18 13 10 6
==================  ====  =====  ===========================================================================

No broadcast register drives more than 18 loads, against the limit of 24
(slope_y bit 22 and slope_x copy 3 bit 22). Copy 0 has the fewest loads
because x = 0 takes no product and x = 1 takes slope_x itself. Copies 1 to
3 also feed the products by 3, 5 and 7 (x = 3, 5, 6 and 7), whose adders
take each bit of the slope several times. With copies 1 and 2 merged into
copy 3 on a copy of the routed database (225 loads moved), 17 registers
drive more than 24 loads, the worst 39, and the check fails (``make
check-fanout-bad``).

The 1,200 MHz grade (run 53, ``make GRADE=1200 check-fanout``):

==================  ====  =====  ===========================================================================
Register            Bits  Most   Loads by bit
==================  ====  =====  ===========================================================================
offset              32    4      2 2 1 2 2 4 3 3 4 4 3 3 4 3 3 4 3 3 4 3 4 3 4 4 3 4 4 4 4 4 4 3
slope_y             26    23     10 15 12 17 16 15 17 20 19 17 18 18 17 17 14 17 18 19 18 19 18 18 23 15 14 17
valid               1     4      4
candidate_valid     1     3      3
slope_x, copy 0     26    2      2 in every bit
slope_x, copy 1     26    11     6 7 6 6 6 7 7 8 11 10 8 10 9 9 9 9 9 10 8 9 10 9 9 8 9 7
slope_x, copy 2     26    10     5 6 7 9 9 9 9 8 9 9 9 9 10 10 9 8 9 9 8 9 9 8 9 8 9 10
slope_x, copy 3     26    20     11 11 14 13 15 16 18 16 16 19 17 13 13 14 18 18 14 17 17 18 16 16 20 14 15 10
==================  ====  =====  ===========================================================================

slope_y bit 22 drives 23 loads, one short of the limit, and slope_x copy
3 bit 22 drives 20. Without full-adder cells, and with the wider carry
networks that synthesis builds at 0.833 ns, the products' and the row
base's adders take each bit more often than at 1.0 GHz. The layout keeps
the cells behind the broadcast registers as synthesis left them, since
setup repair that rebuilt those cones took a register to 26 loads
(*Akagi-ZRC plan*, section Speed grades). With copies 1 and 2 merged into
copy 3 (153 loads moved), 24 registers drive more than 24 loads, the worst
38, and the check fails.

The wide-memory derivative (run 54, ``make GRADE=wide check-fanout``):

==================  ====  =====  ===========================================================================
Register            Bits  Most   Loads by bit
==================  ====  =====  ===========================================================================
offset              32    4      2 2 2 2 2 4 3 3 4 4 3 3 4 3 3 4 3 3 4 3 4 4 3 4 3 3 3 4 4 4 3 3
slope_y             26    18     8 8 10 11 9 13 15 13 16 18 16 16 16 14 14 13 10 10 12 10 14 18 17 17 13 10
valid               1     3      3
candidate_valid     1     3      3
slope_x, copy 0     26    2      2 in every bit
slope_x, copy 1     26    10     5 6 5 6 4 4 4 7 6 4 7 6 7 8 9 10 6 6 9 10 8 7 4 4 4 4
slope_x, copy 2     26    10     5 4 5 6 4 9 6 10 7 9 7 6 9 4 8 6 7 10 7 9 9 6 9 7 6 7
slope_x, copy 3     26    14     6 7 7 8 5 5 7 7 9 12 11 12 13 11 9 13 11 9 14 9 11 9 13 7 5 6
==================  ====  =====  ===========================================================================

No broadcast register drives more than 18 loads (slope_y bits 9 and 21).
The derivative's netlist is synthesized from the same RTL at the same
period, but the different depth port gives synthesis other choices in the
adders behind the broadcast, and the repairs then work on another
placement, so the loads differ from the 1,000 MHz grade's by a few in most
bits. With copies 1 and 2 merged into copy 3 (182 loads moved), 10
registers drive more than 24 loads, the worst 30, and the check fails.

Stage balance
-------------

The lane arithmetic runs in five register stages, R3 to R7. Each row is
listed with its endpoint count, its worst path and the slack of that path at
SS with the parasitics that sign-off extracted (``make check-lane-stages``).
Since release 1.6 the lanes carry no pixel delay registers at R3 and R4, so
those stages have fewer endpoints. The 1,000 MHz grade (run 52):

=====  =========  =================  ==========  ================================================================
Stage  Endpoints  Worst path (ps)    Slack (ps)  Worst path
=====  =========  =================  ==========  ================================================================
R3     282        767.8              94.8        ``g_copy[2].bc_sx_copy[2]`` to ``g_lane[5]`` product ``r3_product[27]``
R4     258        756.8              100.7       ``u_row_base.r3_offset[0]`` to ``u_row_base.g_pairs.r4_odd[32]``
R5     700        737.8              109.8       ``r4_even[3]`` to ``g_lane[5].u_lane.r5_equal``
R6     334        630.0              167.0       ``g_lane[7]`` carry of R5 to ``g_lane[7].u_lane.r6_equal``
R7     16         727.4              93.2        ``g_lane[9]`` carry of R6 to ``g_lane[9].u_lane.r7_match``
=====  =========  =================  ==========  ================================================================

The worst paths lie between 630.0 and 767.8 ps, a spread of 137.8 ps against
the limit of 250 ps (106.1 ps in release 1.7). R3 is the longest stage, a
slope_x product of lane 5, and R6 the shortest. With the cells ahead of R6
twice as slow, the spread is 465.0 ps and the check fails (``make
check-lane-stages-bad``).

The 1,200 MHz grade (run 53, ``make GRADE=1200 check-lane-stages``):

=====  =========  =================  ==========  ================================================================
Stage  Endpoints  Worst path (ps)    Slack (ps)  Worst path
=====  =========  =================  ==========  ================================================================
R3     282        629.6              81.0        ``g_copy[3].bc_sx_copy[1]`` to ``g_lane[7]`` product ``r3_product[23]``
R4     258        607.8              82.2        ``u_row_base.g_pairs.r3_odd[0]`` to ``u_row_base.g_pairs.r4_odd[31]``
R5     700        602.8              99.3        ``r4_odd[11]`` to ``g_lane[13].u_lane.g_product.r5_middle[10]``
R6     334        577.6              95.0        ``g_lane[15]`` middle sum of R5 to ``g_lane[15].u_lane.r6_equal``
R7     16         567.9              92.1        ``g_lane[5]`` carry of R6 to ``g_lane[5].u_lane.r7_match``
=====  =========  =================  ==========  ================================================================

The worst paths lie between 567.9 and 629.6 ps, a spread of 61.7 ps against
the limit of 250 ps (50.4 ps in release 1.7). R3 is again the longest stage,
a slope_x product. With the cells ahead of R6 twice as slow, the spread is
529.2 ps and the check fails.

The wide-memory derivative (run 54, ``make GRADE=wide check-lane-stages``):

=====  =========  =================  ==========  ================================================================
Stage  Endpoints  Worst path (ps)    Slack (ps)  Worst path
=====  =========  =================  ==========  ================================================================
R3     282        754.6              96.6        ``g_copy[2].bc_sx_copy[3]`` to ``g_lane[5]`` product ``r3_product[26]``
R4     258        784.5              85.8        ``u_row_base.g_pairs.r3_odd[0]`` to ``u_row_base.g_pairs.r4_odd[23]``
R5     700        709.5              140.5       ``r4_odd[22]`` to ``g_lane[12].u_lane.g_product.r5_high[10]``
R6     334        664.7              139.4       ``g_lane[9]`` carry of R5 to ``g_lane[9].u_lane.r6_equal``
R7     16         622.2              142.3       ``g_lane[15]`` carry of R6 to ``g_lane[15].u_lane.r7_match``
=====  =========  =================  ==========  ================================================================

The worst paths lie between 622.2 and 784.5 ps, a spread of 162.2 ps
against the limit of 250 ps (137.8 ps in the 1,000 MHz grade of run 52).
R4, the row base, is the longest stage. The lanes spread over both
channels and the centre column between the wide macros, so the product
that a row-1 lane takes from the row-0 lane of its x in R5 runs farther
than in the grades (up to about 30 um in run 42; not measured on run 54).
With the cells ahead of R6 twice as slow, the spread is 640.8 ps and the
check fails.
