Runs 46 to 54: the compressed record of a tile of one depth, and release 1.8
============================================================================

Release 1.8 lays out all three builds again from the RTL. The packer no
longer sends a tile of a single depth as a one-beat record of status 3:
such a tile is fully covered, and the requirements send every fully
covered tile as four beats, so it now leaves as the compressed record of
one plane (commit a88e3e5). Every assertion of the RTL is disabled while
``scan_en`` is high, with an RTL simulation in mode ``shift`` that failed
before (b09f043), and the pin plan's fallback for a new pin table takes its
channel spans from the north row (358772e). Runs 46 to 51 are ``make
signoff`` of each build on development clones; runs 52, 53 and 54 are
``make signoff``, ``make GRADE=1200 signoff`` and ``make GRADE=wide
signoff`` on clean clones of commit 1f7d69f beside the locked sign-off
limits, with empty build folders, side by side on five cores each.

Runs 46 to 48, first sign-off
-----------------------------

The development builds of 6a19413 gave::

    SIGNOFF FAIL akagi_zrc (not signed off): 28 passed; failed: record
            fail wire_length_um: 2.2147e+05, recorded as 2.1631e+05 (within 4.33e+03)
    SIGNOFF PASS akagi_zrc_1200: 29 passed
    SIGNOFF FAIL akagi_zrc_wide (not signed off): 28 passed; failed: record
            fail wire_length_um: 2.0575e+05, recorded as 2.1158e+05 (within 4.23e+03)

The wire length of the new layouts lies outside the record's tolerance,
and the record was written again from these layouts with ``--record``
(9308876). The spare check failed at 1,000 MHz ("MISS clusters: 28 in the
layout, 27 planned") and in the derivative ("29 in the layout, 30
planned"). The spare stage adds a site for each control register out of
reach of the table's sites, and the new placements need one at
1,000 MHz (``u_select.g_file[12].entry[11]`` at the south edge east of the
candidate macro) and two in the derivative (a command queue register in
the west strip and ``u_fetch.ar_accepted``), against three in release
1.7. The planned counts now follow the placements, and the spare stage
prints the register behind each added site (deacb4f). The project's
checks of these runs were cut short, since a placement of the next try
was started in the same build folders while they ran; their results are
not counted.

Runs 49 to 51, second sign-off
------------------------------

On 9308876 the three builds gave ``SIGNOFF PASS``, and three of the
project's targets failed:

- ``check-floorplan`` of the 1,200 MHz grade's placed design: "16 chains of
  35 to 569, 8569 of 9103 scan flip-flops; chain 8 stops after 35". The
  placement's repair put two INVx1 and a CKINVDCx20 on the scan-out net of
  ``u_select.pick_best[8]``, and the chain walk passed only BUF, INV and
  HB cells. The routed design, where the power recovery had replaced them,
  passed. The walks of the floorplan check, the fanout check, the
  1,200 MHz grade's broadcast marks and the scan simulation's chain reader
  now take CKINV cells as inverters (5bcfc6e); the fanout check gives the
  same output on all three routed designs, and the 1,200 MHz grade rebuilt
  with the new marks gives the same DEF (a1d4a5f4...).
- ``check-lane-stages-bad`` at 1,000 MHz: R6 is now the shortest stage
  (630.0 ps), so the cells ahead of it slowed by 60% make it the longest
  (955.6 ps) while R7 (727.4 ps) becomes the shortest, a spread of
  228.2 ps, and the check passed its bad input. The bad input now doubles
  those cells' delays (8809aac): 1,192.3 ps and a spread of 465.0 ps.
- ``check-view-timing-bad`` in the derivative: the check failed the
  shifted view ("MISS port meta_ready differs by 19.99 ps"), but the
  target looked for "differs by 20", since view and flat timing already
  differ by 0.01 ps there. It now looks for the miss on ``meta_ready``
  (1f7d69f).

Runs 52 to 54, release 1.8
--------------------------

Each run gave ``SIGNOFF PASS`` at the release bars, 29 checks passed with
``lock``, ``goals`` and ``record`` judged, and ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` with nothing to judge::

    SIGNOFF PASS akagi_zrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS akagi_zrc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS akagi_zrc_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed, the staging proof and the three survivor
proofs among them, and every bad input failed as it must (23, 24 and 24;
the 1,200 MHz grade and the derivative also compare their abstracts with
the 1,000 MHz grade's), the new bad inputs of the lane-stage and view
checks included. The runs took 2,495, 2,751 and 2,702 s. The mutant draws
leave the same four survivors as release 1.7 (9, 11, 23 or 24, and 92).

Each routed DEF equals that of the development build of runs 49 to 51
(e58ee130..., a1d4a5f4... and d967f1aa...). A clean clone of 1f7d69f
passed ``.ci/run`` (53 steps, the four new shift simulations among them)
in 243 s with an empty environment apart from the search path, beside
runs 52 to 54.

Against release 1.7
-------------------

Timing at SS and FF with on-chip variation, power on the workload at TT:

==============================  ==================  ==================  ==================
Figure                          1,000 MHz, runs     1,200 MHz, runs     derivative, runs
                                43 -> 52            44 -> 53            45 -> 54
==============================  ==================  ==================  ==================
synthesized cells               23,966 -> 23,990    27,020 -> 27,048    23,954 -> 23,931
standard-cell area (um2)        5,418.6 -> 5,452.6  6,203.8 -> 6,302.1  5,429.6 -> 5,376.7
wire length (um)                216,307 -> 221,466  228,091 -> 228,515  211,576 -> 205,752
setup at SS (ps)                +86.9 -> +90.5      +83.7 -> +78.5      +86.6 -> +84.4
hold at SS / FF (ps)            +29.4 / +9.9 ->     +28.8 / +9.8 ->     +34.1 / +9.9 ->
                                +29.3 / +10.0       +24.4 / +9.9        +29.0 / +9.6
top's wires, setup / hold (ps)  +58.53 / +8.83 ->   +76.19 / +9.10 ->   +61.22 / +9.62 ->
                                +42.38 / +9.37      +63.27 / +9.62      +44.90 / +8.99
tree split, setup / hold (ps)   +30.55 / +7.53 ->   +52.50 / +6.95 ->   +36.69 / +7.39 ->
                                +13.95 / +6.83      +34.68 / +7.26      +19.16 / +7.52
power (mW)                      43.71 -> 43.70      52.93 -> 53.12      37.86 -> 37.81
standard cells' power (mW)      8.44 -> 8.45        10.78 -> 10.96      8.31 -> 8.32
SLVT share                      1.62% -> 1.55%      3.02% -> 1.40%      1.35% -> 2.35%
static drop VDD / VSS (est.)    1.57 / 1.01% ->     1.86 / 1.21% ->     1.57 / 1.02% ->
                                1.56 / 1.01%        1.86 / 1.21%        1.57 / 1.02%
broadcast loads, lane spread    18, 106.1 ->        24, 50.4 ->         18, 131.3 ->
                                18, 137.8 ps        23, 61.7 ps         18, 162.2 ps
spare clusters                  27 -> 28            27 -> 27            30 -> 29
==============================  ==================  ==================  ==================

The derivative's standard cells' power is its power less its macro
power, since its configuration reports no figure of its own. The RTL change is small (the status 3 term, its beat and its one-beat
end), but synthesis and every stage after it start from a new netlist, so
each layout moves as a whole; the cell counts, area and wire length move
by about 1 to 3%. The setup figures with the top's wires and with the
clock tree split fall by 12 to 18 ps in every build. Their worst paths
were not traced against release 1.7's. The split ECO aims at 10 ps of
setup (60 ps at 1,200 MHz) and 7.5 ps of hold: the grades' hold bounds
(+6.83 and +7.26 ps) and the 1,200 MHz grade's setup bound (+34.68 ps)
stay short of the aim, and the check after the final stage, which holds
each bound to 0, passes all three.

Global routing left no overflow in any build. At 1,000 MHz the first
routes overflowed 1,994 tracks and the tightest spot reads 125% at
(75.2, 86.6) um, north of the candidate macro, with 2.4% of the die above
100% (``run52_routed.png``, ``run52_spares.png``; the derivative in
``run54_routed.png``; drawn by ``make pictures-final`` and ``make
pictures-spares`` from the development builds, whose DEFs are these
runs').

Not checked
-----------

No equivalence proof was made between release 1.7's and release 1.8's
netlists, since the function changes; sign-off's ``equiv`` and ``rtl``
prove each netlist against the RTL of 1f7d69f. The abstracts were not
compared with release 1.7's; the pins come from the same committed pin
table, and ``check-abstract-grades`` compares the 1,200 MHz grade's and
the derivative's abstracts with the 1,000 MHz grade's. The cause of the
lower setup figures with the top's wires was not traced.
