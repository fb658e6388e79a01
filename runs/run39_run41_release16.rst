Runs 39 to 41: the 1,200 MHz grade's leakage, and release 1.6 signed off
=======================================================================

Run 38 left the 1,200 MHz grade of release 1.6 with one open goal: leakage
0.8215 mW against release 1.5's 0.8173 mW. Run 39 traced the cause and
tried the fix on the development build. Runs 40 and 41 are ``make
signoff`` and ``make GRADE=1200 signoff`` on clean clones of commit
d13d6ad beside the locked sign-off limits, with empty build folders.

Run 39, trial layouts of the 1,200 MHz grade
--------------------------------------------

Sign-off's power table of run 38 (``power/instances.tsv``), summed by
threshold class: 4,683 SLVT cells leak 37.9 uW of the standard cells'
48.1 uW, 5,690 LVT cells 5.3 uW and 89,294 RVT cells 4.9 uW; the six
macros 773.4 uW. The goal needed about 4.2 uW less, some 530 SLVT cells
one step higher.

1. The cells behind the broadcast registers, which the 1,200 MHz grade
   keeps from the repairs, were left out of power recovery (478 logic
   cells, 118 of them SLVT). The recovery now takes them too, for another
   threshold or a smaller drive alone, which adds no load to the register
   (``flow/thresholds.tcl``). Result: 31 more threshold swaps, leakage
   0.8211 mW. Not enough on its own.
2. Counting the thresholds of each stage's database showed where the SLVT
   cells come from:

   ====================  =====  =====  ======
   Database              SLVT   LVT    RVT
   ====================  =====  =====  ======
   global route          2,563  4,084  34,908
   detailed route        2,547  4,083  35,516
   power recovery        551    2,320  39,291
   split ECO             2,611  2,777  37,472
   ====================  =====  =====  ======

   The split ECO, whose setup target is 60 ps at this grade, padded 301
   capture pins and repaired: 2,378 cells resized, 1,474 of them by
   threshold, and 510 buffers. Its repair lowers thresholds path by path
   before it buffers, and the buffering of its step ``4b`` took the
   shortfall from -81 to -13 ps, so many earlier lowerings were no longer
   needed. After the repair each cell whose threshold it lowered now steps
   back up, one step at a time, where the recovery's bounds keep (75 ps of
   setup, 11 ps of hold, the slew limit).

   a. With the padding of the short endpoints alone: 3,242 steps, SLVT
      3.01%, leakage 0.8046 mW, the top's wires +67.95 / +9.10 ps, but the
      split's setup bound fell to +43.03 ps at
      ``u_select.partial[10][1][5]`` against release 1.5's +44.77 ps. The
      endpoints that the padding did not cover lost slack that only the
      split sees. Rejected.
   b. With every register's split loss (its slack less its bound), less
      the 15 ps between the recovery's margin and the split's target, at
      its clock pin during the steps: 3,231 steps, SLVT 3.02%, leakage
      0.8046 mW, the top's wires +76.19 / +9.10 ps, the split +52.50 /
      +6.95 ps, 24 broadcast loads. Taken (4f64c29).

The 1,000 MHz grade's split ECO lowers no threshold, and its routed DEF is
run 37's byte for byte (SHA-256 8cdc3701...).

Run 40, 1,000 MHz, commit d13d6ad
---------------------------------

Exit status 0 in 2,670 s. Sign-off passed 29 checks at the release bars
(``SIGNOFF PASS akagi_zrc``; not applicable: frozen, antenna, rebuilt,
levels, faults), ``goals`` 6 of 6 and ``record`` 17 of 17. Every project
check passed and 19 bad inputs failed as they must. The routed DEF is run
37's byte for byte, so every figure of run 37 stands (the record of runs
35 to 38): standard cells 8.443 mW, leakage 0.7878 mW, cell area
5,418.6 um2, setup +86.9 ps, hold +29.4 / +9.9 ps, the top's wires
+58.53 / +8.83 ps, the split +30.55 / +7.53 ps, 18 broadcast loads, lane
stages within 106.1 ps, SLVT 1.62%, IR drop 1.57% (est.).

Run 41, 1,200 MHz, commit d13d6ad
---------------------------------

Exit status 0 in 3,148 s. The routed DEF (SHA-256 b4ab5759...) is run 39's
taken trial byte for byte.

.. image:: run41_routed.png
   :width: 400
   :alt: the routed 1,200 MHz grade of release 1.6

.. image:: run41_spares.png
   :width: 400
   :alt: the same layout with the 27 spare clusters highlighted

Sign-off's lines::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1350 s
            note: survivor 9 (all): rtl/zrc_bcast.sv:34: '~rst_n' stuck at 0, in the logic of u_bcast.u_staging_gate.en
            note: survivor 12 (all): rtl/akagi_zrc.sv:326: product_r4_load stuck at 1
            note: survivor 23 (all): rtl/zrc_lane.sv:123: g_lane[3].u_lane.g_product.g_multiply.r4_product[2] inverted
            note: survivor 92 (control): rtl/zrc_bcast.sv:97: ... inverted in '~rst_n', in the logic of u_bcast.g_copy[0].u_copy_gate.en
    SIGNOFF PASS akagi_zrc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks (all passed; 20 bad inputs failed as they must,
``check-fanout-bad`` among them with 154 loads moved and 24 registers over
24 loads, the worst 41)::

    PASS every broadcast register drives at most 24 loads (worst 24, u_bcast.g_copy\[3\].bc_sx_copy\[22\]$_DFF_P_)
    PASS lane stages within 50.4 ps (571.1 to 621.5), limit 250 ps
    PASS setup and hold met with the top's M7 wires at both clock factors (worst slack 9.10 ps)
    PASS setup and hold bounds met with the clock tree split (worst 6.95 ps)
    PASS check_spares: 27 clusters of 999 spares placed, tied, unloaded and within reach
    PASS  utilization_start            48.42% of 25315.8 um2 core, 27026 cells, at most 50.0% ...
    FIGURE slvt_pct 3.02

The abstract has the size and every pin of release 1.5's abstract of the
grade (``scripts/compare_abstracts.py`` against the ECO 2 build's
``views/akagi_zrc.lef``: 569 of 569 pins equal with 582 shapes).

==========================================  =================  =================  =================
Figure                                      Release 1.5 (32)   Run 38             Release 1.6 (41)
==========================================  =================  =================  =================
power on the workload at TT                 56.60 mW           52.96 mW           52.93 mW
standard cells                              14.452 mW          10.815 mW          10.785 mW
clock network (sign-off's clock figure)     --                 --                 3.157 mW
macros (sign-off's figure)                  42.15 mW           42.16 mW           42.15 mW
leakage, macros included                    0.8173 mW          0.8215 mW          0.8046 mW
of it, the standard cells'                  43.9 uW            48.1 uW            31.2 uW
standard-cell area                          6,593.6 um2        6,209.3 um2        6,203.8 um2
setup at SS / hold at SS / hold at FF       +91.6 / +24.4 /    +85.1 / +28.2 /    +83.7 / +28.8 /
                                            +8.5 ps            +9.5 ps            +9.8 ps
with the top's wires, setup / hold          +65.83 / +7.22 ps  +79.62 / +9.04 ps  +76.19 / +9.10 ps
with the tree split, setup / hold           +44.77 / +4.08 ps  +54.10 / +6.96 ps  +52.50 / +6.95 ps
IR drop, VDD                                1.86%              1.86% (est.)       1.86% (est.)
wire length                                 229,345 um         228,206 um         228,091 um
SLVT cells                                  --                 6.79%              3.02%
broadcast loads, most                       23                 24                 24
lane-stage spread                           --                 65.1 ps            50.4 ps
==========================================  =================  =================  =================

Release 1.5's column comes from the records of runs 32 and 33 (the
macros' figure is run 33's Liberty power and limits' figure, 20.547 +
21.600 mW); a dash marks a figure that those records do not give. The
breakdown of run 33 was not made again on this layout.

Cell counts by kind on the routed databases, spares left out, release 1.5
(the ECO 2 builds of each grade) against runs 40 and 41: buffers and
inverters off the clock tree 7,764 -> 7,173 at 1,000 MHz and 14,545 ->
12,123 at 1,200 MHz; hold delay cells 1,929 -> 2,426 (138.8 -> 173.5 um2)
and 2,376 -> 2,912 (158.6 -> 196.6 um2); clock tree buffers 605 -> 470 and
523 -> 426. The hold delay cells grew with the routed hold margin of 11 ps
and the split hold bound of 7.5 ps, which keep the figures with the top's
wires above release 1.5's.

CI
--

``.ci/run`` on a clean clone of d13d6ad with an empty environment and no
home folder, on eight cores after runs 40 and 41: 40 steps passed, 0
failed, in 512 s.
