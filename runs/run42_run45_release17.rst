Runs 42 to 45: the wide-memory derivative, and release 1.7
==========================================================

Release 1.7 adds the wide-memory derivative ``akagi_zrc_wide``, the
1,000 MHz grade with its depth store in two 256x256 macros (*Akagi-ZRC
plan*, section Wide-memory derivative). Run 42 is ``make GRADE=wide
signoff`` on the development build of commit 718bfff. Runs 43, 44 and 45
are ``make signoff``, ``make GRADE=1200 signoff`` and ``make GRADE=wide
signoff`` on clean clones of commit d6abb28 beside the locked sign-off
limits, with empty build folders, side by side on five cores each.

Before the RTL
--------------

The plan's new section was reviewed before the RTL was written
(*Akagi-ZRC design review*, rows W1 to W7). The generate block that
chooses the depth store renames the grades' four 256x128 macros
(``u_depth_port.g_pairs.u_depth_ram0`` and so on). To see what the rename
costs, the four macros alone were first wrapped in the generate block and
the 1,000 MHz grade was built to the routed DEF: synthesis gave release
1.6's netlist with only the four names changed, and the routed DEF equals
run 40's once those names and the names of the macros' clock buffers and
nets are mapped back. The same held after the flow's changes (the macro
list, the north-row table, one derate pattern for every macro) and with
the derivative's RTL in place, for both grades (``FINAL_1000`` and
``FINAL_1200`` below).

Run 42, first sign-off of the derivative
----------------------------------------

Placement of the derivative put the lanes in the whole gap between the two
wide macros, both channels and the centre column, with the south-east
quarter nearly empty (``run45_placed.png``). Global routing at placement
left 1 track of overflow on 1 edge after 678 on the first routes, and the
flow's global route none after 839; the tightest spot is at the north end
of the candidate macro (119%), as in the 1,000 MHz grade (120%), with 0.4%
of the die above 100% against 2.7% (``run45_congestion.png``).

Of the 27 spare sites of the grade's table, three lay under a wide macro
(c15, c25, c26), three in the even macro's halo (c12, c18, c21) and two
within a cluster's half width of the odd macro's halo (c14, c20), so eight
had to move. The first way of moving them ran every site of the
table through the clusters' placement bound, which also moved the grade's
cluster c00 by 0.06 um and would have changed the grades' layouts; only
sites inside a keep-out now move. The fetch unit's ``ar_accepted`` and
``axi_rready`` registers, placed below the even macro, were then 30.1 and
36.1 um from the nearest cluster, so the placement added three clusters:
30 in all (*Akagi-ZRC plan*, section Wide-memory derivative).

Sign-off: ``SIGNOFF FAIL akagi_zrc_wide (not signed off): 28 passed;
failed: record``; the derivative had no row in ``runs/signoff.csv`` yet,
and its rows were then written with ``--record`` from this layout
(3c571c8). Of the project's checks only ``reset-x-sim`` failed: the RTL
run read ``design.json``, whose file list lacks the 256x256 wrapper that
the derivative's define instantiates, and the simulator stopped on the
unknown module. It now takes the build's design file (f9e213e) and passes.
Every other check passed and all 17 bad-input targets failed as they must.
A clean clone's CI then failed ``grade-wide-place-checks`` alone (48 of 49
steps), which expected six macros; the count now comes from the settings
(d6abb28).

Runs 43 to 45, release 1.7
--------------------------

Each run gave ``SIGNOFF PASS`` at the release bars, 29 checks passed with
``lock``, ``goals`` and ``record`` judged, and ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` with nothing to judge::

    SIGNOFF PASS akagi_zrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS akagi_zrc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS akagi_zrc_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed, the staging proof and the three survivor
proofs among them, and every bad input failed as it must (23, 24 and 24: the 1,200 MHz grade and the derivative also
compare their abstracts with the 1,000 MHz grade's).
The runs took 5,303, 5,887 and 5,724 s, side by side on five cores each, with a CI
run of the same commit beside them.

The grades against release 1.6:

==========================  ==================================  ==================================
Item                        Run 43 against run 40               Run 44 against run 41
==========================  ==================================  ==================================
synthesized netlist         release 1.6's byte for byte once    the same
                            the four depth macros' names are
                            mapped back
routed DEF                  4b2aac7b...; the same lines as run  04960fad...; the same lines as run
                            40's DEF (8cdc3701...) once those   41's DEF (b4ab5759...) once those
                            names and the names of the macros'  names are mapped back
                            clock buffers and nets are mapped
                            back
sign-off figures            equal, but power 43.709 against     equal, but power 52.935 against
                            43.708 mW (macros 35.265 against    52.933 mW
                            35.264 mW)
==========================  ==================================  ==================================

Since the netlists are the same netlists under other names, no further
equivalence proof was made between releases; sign-off's ``equiv`` and
``rtl`` checks prove each netlist against the RTL of d6abb28. The
derivative's DEF of run 45 is run 42's byte for byte (8fd42729...).

Run 40's column in the table below takes its VSS drop from run 43, whose
layout is run 40's under other names, since run 40's record does not give
it.

The derivative against the 1,000 MHz grade
------------------------------------------

Figures of run 45 against run 40 (release 1.6, 1,000 MHz); power on the
workload at TT, timing at SS and FF with on-chip variation:

============================================  =================  =================
Figure                                        Run 40             Run 45
============================================  =================  =================
power in all, sign-off's ``power_mw``         43.71 mW           37.86 mW
macros' Liberty power                         35.26 mW           29.55 mW
standard cells                                8.44 mW            8.31 mW
clock network                                 2.54 mW            2.47 mW
leakage, macros included                      0.788 mW           0.531 mW
standard-cell area after routing              5,418.6 um2        5,429.6 um2
synthesized cells, macros left out            23,966             23,954
buffers and inverters off the clock tree      7,173              7,062
hold delay cells                              2,426              2,561
clock tree buffers                            470                358
registers                                     9,103              9,103
SLVT share of the cells                       1.62%              1.35%
setup at SS                                   +86.9 ps           +86.6 ps
hold at SS / FF                               +29.4 / +9.9 ps    +34.1 / +9.9 ps
with the top's M7 wires, setup / hold         +58.53 / +8.83     +61.22 / +9.62
with the clock tree split, setup / hold       +30.55 / +7.53     +36.69 / +7.39
clock skew / latency at SS                    34.6 / 213 ps      22.1 / 215 ps
static drop, VDD / VSS (est.)                 1.57 / 1.01%       1.57 / 1.02%
wire length (M4 / M6 / M7)                    216,307 um         211,576 um
                                              (49,581 /          (60,182 /
                                              36,017 /           25,455 /
                                              5,683)             4,655)
starting utilization in the frozen outline    47.02%             46.89%
first-route overflow, tightest spot           2,745 tracks,      839 tracks,
                                              120%               119%
broadcast loads, lane-stage spread            18, 106.1 ps       18, 131.3 ps
============================================  =================  =================

Causes. The macros' Liberty power falls by 5.71 mW. The views charge
every macro's clock pin 1.345 pJ on each edge, the same for both sizes, so
two macros fewer save about 5.4 mW at 1 GHz; each 256x128 or 256x256 macro
leaks 0.129 mW, so leakage falls by 0.258 mW with them, and the rest of
leakage is the standard cells' as before. The standard cells take 0.13 mW
less, 0.07 mW of it in the clock network, whose tree has 112 fewer buffers
and 12.5 ps less skew; the tree's difference was not traced further. Cell
area grows by 11 um2, with 135 more hold delay cells and 111 fewer
buffers, also not traced cell by cell. More wire runs on M4, the macros'
pin layer, and less on M6; the write data that crosses the centre column
runs horizontally above the macros' read band (``run45_routed.png``).

The drop at each macro, from sign-off's node voltages (``make
macro-drop``), VDD and VSS:

===================  ==================================  ===============
Macro                Run 40's layout                     Run 45
===================  ==================================  ===============
depth                0.77 to 1.21% / 0.47 to 0.65%       even 0.92 /
                     (four 256x128)                      0.61%, odd
                                                         1.15 / 0.68%
candidate            0.82 / 0.51%                        0.78 / 0.50%
mask                 1.57 / 1.01%                        1.57 / 1.02%
===================  ==================================  ===============

Run 40's column was read from sign-off's node voltages of a run on run
40's inputs, whose layout is run 40's byte for byte.

Not checked
-----------

The survivor and staging proofs read the grades' RTL; the derivative's
mutant draw leaves the same four survivors in units that its define does
not change. No per-channel congestion figure was taken; the congestion
picture and the global router's figures stand for it.
