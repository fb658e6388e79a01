Runs 35 to 38: release 1.6
==========================

Each run is ``make signoff`` (``make GRADE=1200 signoff`` for the 1,200 MHz
grade) on a clean clone beside the locked sign-off limits with an empty
build folder: the grade built from the RTL, the whole sign-off at the
release bars, then the project's checks and their bad inputs.

Runs 35 and 36, commit 3c97826
------------------------------

Both failed. Run 35 (1,000 MHz, 2,732 s) passed 28 checks and every project
check, and 19 bad inputs failed as they must, but ``record`` failed::

    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): standard_cell_power_mw

The goal's formula adds that figure, and the renewal of ``runs/signoff.csv``
had left ``goals`` out. The row was added (f814c0a). Run 36 (1,200 MHz)
failed the same item and, among the project's checks, ``check-fanout``::

    FAIL 2 broadcast registers drive more than 24 loads, the worst u_bcast.bc_sy\[22\]$_DFF_P_ with 26

Counted on each stage's database, slope_y bit 22 and slope_x copy 3 had 23
and 24 loads at placement and 26 from the tree on, where setup repair
rebuilt cones of the row base and the products. Copying and rebuilding no
gate held 24 loads but left setup with the top's wires at +10.93 ps. The
repairs now keep the 725 cells behind the broadcast registers untouched at
1,200 MHz (a379a21): 24 loads, setup and hold with the top's wires +79.62
and +9.04 ps, +54.10 and +6.96 ps with the tree split. Run 36 was stopped
in its checks.

Run 37, 1,000 MHz, commit f814c0a
---------------------------------

Exit status 0 in 2,284 s. Release 1.6 (c02da93) differs from f814c0a only
in the 1,200 MHz rows of ``runs/signoff.csv`` and in ``signoff/pending``,
whose one row is the 1,200 MHz grade's, so neither is read by this grade's
sign-off. The routed DEF (SHA-256 8cdc3701...) is byte for byte that of
run 35 and of the trial layouts of run 34.

.. image:: run37_routed.png
   :width: 400
   :alt: the routed 1,000 MHz grade of release 1.6

.. image:: run37_spares.png
   :width: 400
   :alt: the same layout with the 27 spare clusters highlighted

Sign-off's lines::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    PASS  mutants      2 of 2 items passed
            note: survivor 9 (all): rtl/zrc_bcast.sv:34: '~rst_n' stuck at 0, in the logic of u_bcast.u_staging_gate.en
            note: survivor 12 (all): rtl/akagi_zrc.sv:326: product_r4_load stuck at 1
            note: survivor 23 (all): rtl/zrc_lane.sv:123: g_lane[3].u_lane.g_product.g_multiply.r4_product[2] inverted
            note: survivor 92 (control): rtl/zrc_bcast.sv:97: ... inverted in '~rst_n', in the logic of u_bcast.g_copy[0].u_copy_gate.en
    SIGNOFF PASS akagi_zrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks (all passed; 19 bad inputs failed as they must)::

    PASS every broadcast register drives at most 24 loads (worst 18, u_bcast.bc_sy\[9\]$_DFF_P_)
    PASS lane stages within 106.1 ps (676.3 to 782.4), limit 250 ps
    PASS setup and hold met with the top's M7 wires at both clock factors (worst slack 8.83 ps)
    PASS setup and hold bounds met with the clock tree split (worst 7.53 ps)
    PASS check_spares: 27 clusters of 999 spares placed, tied, unloaded and within reach
    PASS  utilization_start            47.02% of 25315.8 um2 core, 23972 cells, at most 48.5% ...
    FIGURE slvt_pct 1.62

The abstract has the size and every pin of release 1.5's abstract of the
grade (``scripts/compare_abstracts.py`` against the ECO 2 build's
``views/akagi_zrc.lef``: 569 of 569 pins equal with 582 shapes).

==========================================  =================  =================
Figure                                      Release 1.5 (31)   Release 1.6 (37)
==========================================  =================  =================
power on the workload at TT                 46.78 mW           43.71 mW
standard cells                              11.485 mW          8.443 mW
clock network (sign-off's clock figure)     3.406 mW           2.544 mW
macros (sign-off's figure)                  35.29 mW           35.26 mW
leakage, macros included                    0.7899 mW          0.7878 mW
standard-cell area                          5,703.7 um2        5,418.6 um2
register bits, behind a gate                9,838, 68.1%       9,103, 77.8%
setup at SS / hold at SS / hold at FF       +51.9 / +28.9 /    +86.9 / +29.4 /
                                            +8.5 ps            +9.9 ps
with the top's wires, setup / hold          +33.38 / +7.15 ps  +58.53 / +8.83 ps
with the tree split, setup / hold           +12.45 / +4.01 ps  +30.55 / +7.53 ps
IR drop, VDD                                1.56%              1.57% (est.)
wire length                                 222,251 um         216,307 um
starting utilization                        47.97%             47.02%
==========================================  =================  =================

The breakdown after (``make power-breakdown`` on the trial layout of run
34, whose DEF this run equals): register clock pins 3.03 mW (4.27), clock
tree buffers 2.37 mW (3.25), registers less clock pins 1.57 mW (2.35),
combinational logic 1.29 mW (1.46); 7,086 of 9,103 register bits behind one
of 146 clock gates; depth macro chip enable on 18,692 workload cycles
(23,040), candidate macro on 10,746 (11,520).

Run 38, 1,200 MHz, commit c02da93
---------------------------------

Exit status 2 in 3,200 s. Sign-off passed 28 checks and failed one,
``goals``, on the open leakage item::

    fail leakage_power_mw: 0.82151 (at most 0.8173) [open: ...]
    SIGNOFF FAIL akagi_zrc_1200 (not signed off): 28 passed; failed: goals

The grade is not signed off: at the release bars an open item fails.
Standard cells take 10.815 mW (goal 13.006), cell area is 6,209.3 um2 (goal
6,593.6), setup +85.1 ps, hold +28.2 / +9.5 ps at SS / FF, IR drop 1.86% on
VDD (est.). Every project check passed: broadcast loads at most 24 (slope_x
copy 3, bit 22), lane stages within 65.1 ps, the top's wires +79.62 /
+9.04 ps, the tree split +54.10 / +6.96 ps, 27 spare clusters, SLVT 6.79%,
and the abstract has the size and every pin of release 1.5's (569 of 569).
18 of the 19 bad inputs failed as they must. ``check-fanout-bad`` stopped
with an error instead of a verdict::

    [ERROR ODB-0370] Attempt to disconnect term B of dont_touch instance _37299_

since its copy of the layout keeps the do-not-touch marks that this grade's
repairs now set. The bad input clears the mark of each cell it rewires
(commit after c02da93); run again on run 38's layout by ``make GRADE=1200
check-fanout-bad`` it failed as it must (154 loads moved, 24 registers over
24 loads, the worst 41), and on run 37's layout as well. Neither run 38 nor
the whole sign-off was repeated with that change.
