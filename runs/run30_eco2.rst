Run 30: the metal-only stage for ECO 2
=======================================

ECO 2 (PLANE_LIMIT 0 turns recompression off, patches in ``eco/eco2``) was
built with the metal-only stage (*Akagi-ZRC plan*, section Metal-only ECO)
on each grade's routed layout of release 1.4, rebuilt in the build folder
from the sources. The stage's first route failed in the packed spare
clusters; the router's own edit session then routed both grades clean.

Cone and mapping
----------------

Step 3 found the same four register pins in both grades in three rounds:
``u_pack.meta_data[21]`` and the three bits of ``u_cmd.plane_limit``. Step
4's cone held 58 cells of the patched netlist, 54 of whose sources are the
plane entry bits of the packer's constant test. Step M2 found 46 of them
computed already by the routed netlist and kept 12, with 32 inputs, in
both grades, and synthesis mapped them onto 12 spares: two AND5, two
AO221, two INVx1, two OA331x1, and one each of AND4, AO21, OAI22 and OR3.
The register check (step M1) found all 9,970 registers of the patched
netlist in the routed one.

Attempts at the route
---------------------

The first stage held every untouched net as special wires of its own
shapes and routed the touched nets alone. Counts are the router's check
after its last call, at 1,000 MHz.

===========================================================  ==========
Attempt                                                      Violations
===========================================================  ==========
touched nets and whole ties routed again, M2 and M3          171
the same on M2 to M4                                         212
ties keep their wires and the router mends them              124
ties' branches to the cut inputs taken out, ties held        66
the same on M2 to M4, least area kept                        38
the same, ties left to the router                            151
the same, nets over the clusters left to the router          2,566
the same, M1 allowed                                         1,771
the database's incremental global route, every net free      54,142
held ties, at most 14 used inputs a cluster                  25
the same, spare kinds of three inputs at most                14
the router's edit session, touched nets on M2 to M4          0
===========================================================  ==========

With every other wire held, the violations stood at the fourth and fifth
inputs of AO221, AND5 and OA331 spares and on the two M2 tracks over a
packed cluster, where the ties' wires take every other track; at
1,200 MHz the router found no access at all to one OAI22 input. A sign-off
of the held route with 25 violations (``--only logic,timing,layout,decks``)
proved its netlist equal to synthesis of the patched RTL and found the
base layers and M6 to M9 unchanged, but ``lvs`` found five shorts and two
tie nets opened by the trimming, whose wires ran through a cut pin (design
review, rows M1 and M2).

The router's edit session, opened before the edits, routes the touched
nets (the new nets, the 32 nets that gain a load and the ties that lose
inputs) on M2 to M4 and may move another net's wire to make way. It left
no violation, antenna fault or new open in either grade:

=====================================  ==============  ==============
Figure                                 1,000 MHz       1,200 MHz
=====================================  ==============  ==============
spares used                            13 of 945       12 of 945
clusters giving spares                 c05, c17, c24   c03, c05, c17,
                                                       c24
strong drivers for nets past 30 um     BUFx8 after     none
                                       an AO221, two
                                       OA331x2
spare inputs cut from ties             51 of 6 ties    50 of 8 ties
nets touched                           51              52
gates cut from the registers they fed  4               4
router violations, antenna faults      0, 0            0, 0
wiring faults new to the layout        0               0 (the release's
                                                       8 M1 loops on
                                                       clock leaves
                                                       stay)
setup, hold at the stage's extraction  +44.60, +10.10  +78.67, +10.09
(SS setup, FF hold; ps)
=====================================  ==============  ==============

The four gates cut from the registers, an INVx1, two AO33x2 and an AO221x1
in both grades, were the old drivers of the four register pins. They stay
in place, reading their nets.
