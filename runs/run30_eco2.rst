Run 30: ECO 2 in metal alone, both grades
==========================================

ECO 2 (PLANE_LIMIT 0 turns recompression off, patches in ``eco/eco2``) was
built with the metal-only stage (*Akagi-ZRC plan*, section Metal-only ECO)
on each grade's routed layout of release 1.4, rebuilt in this build folder
from commit a2bfcf9's sources. It did not close: the router leaves shorts in
the clusters that give spares, and neither grade's ECO layout is signed
off. Release 1.5 was not made.

Cone and mapping
----------------

Step 3 found the same four register pins in both grades in three rounds:
``u_pack.meta_data[21]`` and the three bits of ``u_cmd.plane_limit``. Step
4's cone held 58 cells of the patched netlist, 54 of whose sources are the
plane entry bits of the packer's constant test. The reduction (step M2)
found 46 of them computed already by the routed netlist and kept 12, with
32 inputs, in both grades.

=============================  =========================================  =========================================
Set-up                         1,000 MHz                                  1,200 MHz
=============================  =========================================  =========================================
any spare kind, 4 cells a      12 cells, 13 spares (a BUFx8, two          --
cluster                        OA331x2); 38 router violations
any kind, 14 inputs a cluster  14 spares; 25 violations                   14 spares; the router stopped, no access
(commit 5b18d49)                                                          point for ``spare_c05_g15_oai22x1/A1``
kinds of three inputs at most, 22 cells, 34 spares; 14 violations         not run
14 inputs (commit 00eb382)
=============================  =========================================  =========================================

Attempts
--------

Every attempt held the release's cells, fill and untouched wires and routed
the touched nets alone. Counts are the router's check after the last call.

===========================================================  ==========
Attempt (1,000 MHz)                                          Violations
===========================================================  ==========
touched nets and whole ties rerouted, M2 and M3              171
the same on M2 to M4                                         212
ties keep their wires and the router mends them              124
ties trimmed and held, M2 and M3                             66
ties trimmed and held, M2 to M4, least area kept             38
the same, ties left to the router                            151
the same, nets over the clusters left to the router          2,566
the same, M1 allowed                                         1,771
the database's own incremental route, every net free         54,142
ties trimmed and held, M2 to M4, 14 inputs a cluster         25
the same, spare kinds of three inputs at most                14
===========================================================  ==========

The violations stand at the fourth and fifth inputs of AO221, AND5 and
OA331 spares and on the two M2 tracks over a packed cluster, where the
ties' held wires take every other track. Nets over the clusters that were
left to the router had no guides and were torn up across the die, and with
M1 allowed the router left 1,328 shorts on M1.

Sign-off of the 1,000 MHz layout (commit 5b18d49 set-up)
--------------------------------------------------------

``signoff run signoff/akagi_zrc_eco2.toml --only logic,timing,layout,decks``
on the layout with 25 router violations (the stage's 1_synth.v came from
the patches before their comment edit in a4809a6):

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       13 of 13 items passed
    FAIL  lvs          5 of 7 items passed
            fail shorts: 5 shorts: _02365_ to _02367_ to eco2_net06_drive to spare_c17_one, ...
            fail opens: 2 of 32625 nets open: spare_c05_one (...), spare_c18_one (...)

``equiv`` proves the ECO's netlist, with its 14 spares, equal to synthesis
of the patched RTL, and ``frozen`` holds base layers, pins, pin order,
outline, clock tree and M6 to M9 with V5 to V8 unchanged against release
1.4's DEF. The two opens are tie nets that the trimming split where their
wires ran through a cut pin (*Akagi-ZRC design review*, row M2). The timing
at the stage's own extraction was +44.6 ps setup at SS and +10.04 ps hold at
FF, against release 1.4's +51.9 and +8.5 at sign-off. The change needs M1
to M5 and V1 to V4: two reused nets were routed on M5 in the release and
lose those wires when they are routed again on M2 to M4.

Function of the patched copy
----------------------------

``make ECO=eco2 signoff-ci`` on a clone of commit 5b18d49 with the
committed patches (sign-off's lock, design, bench, coverage and mutants)
passed: the twelve bench runs, the new ``test=limit_zero`` among them, are
bit-exact against the model in the simulator and in Verilator, the workload
run gives 72.00 cycles a tile in both grades' design files, and the mutant
check catches 29 of its 30 mutants and 20 of 20 in control logic. The
mutant ``limit[2]`` stuck at 1 in the status 3 term, a survivor since
release 1.3, is now caught (``test=config``, seed 3), since a constant tile
under a limit of 0 now tells it apart. The one survivor is the staging
gate's reset term, which ``make staging-proof`` covers.

Not run
-------

The ECO's project checks, its views, the whole sign-off of either grade at
the release bars, and the ECO picture with the used spares marked were not
run, since neither layout routed clean.
