Run 34: trial layouts of release 1.6's power recovery
=====================================================

Each fix of release 1.6 was judged on trial layouts of the head of its
time, built with ``make final`` and measured with ``signoff run ... --only
power,timing,goals`` (workload power at TT, setup and hold at every corner,
and the goals of the configuration, of which the bench, placement and size
figures are not measured by those checks). The project's checks of the top's
wires (``make m7-coupling``, ``m7-clock-split``) and of the spares and the
floorplan ran on the layouts that decided something. The starting point is
run 33's breakdown of release 1.5 (runs 31 and 32), whose five largest
causes of waste are its figures below.

Fixes and what each one measured
--------------------------------

1. The lanes' pixel delays (cause 3, 2.01 mW at 1,000 MHz). The broadcast
   now loads two cycles earlier, when a candidate's first read leaves q1, so
   the row base and the products are formed while the depth macros are
   read, and ``r3_pixel`` and ``r4_pixel`` go (768 flip-flops, with two
   match delay stages added so that the evaluation latency stays 12 cycles).
   ``r3_product`` and ``r4_product`` load only when a first read passes
   (cause 5). Commits 1a23034 to baa0322; review rows A1 to A4.
2. Work for candidates whose plane is not valid and for packer reads that a
   record does not use (cause 2). The coefficients hold, the depth macros
   stay idle and R1 holds for a read of an invalid plane, and the candidate
   macro stays idle for a packer read of a slot that the record cannot
   hold. On the workload that is 4,348 depth reads and 774 packer reads
   fewer at the macros (18,692 and 10,746 chip enable cycles against 23,040
   and 11,520). Commits 56b0bb0 and 58a61b5; review row B1.
3. Layout (cause 4 and the repairs). The clock tree's leaves aim at 48 ps of
   slew at SS (368 tree buffers against 442), setup repair keeps margins of
   40, 70 and 70 ps as the 1,200 MHz grade does, a power recovery stage
   after detailed routing moves cells with slack to higher thresholds and
   smaller sizes and removes hold buffers that are not needed, judged with
   the top's wires, and the spare clusters come from tables of release
   1.5's sites (commits 707b5c5 to c18b0e0 and 188299c).

=========================================  ========  ========  ========  ========  =============
Layout (workload at TT, sign-off's          std cell  leakage   clock     setup SS  hold SS / FF
power and timing)                           (mW)      (mW)      (mW)      (ps)      (ps)
=========================================  ========  ========  ========  ========  =============
release 1.5, 1,000 MHz (run 31)            11.485    0.7899    3.406     +51.9     +28.9 / +8.5
fix 1, release 1.5's flow                  9.055     0.7987    2.628     +43.4     +27.6 / +8.6
fixes 1 and 2, release 1.5's flow          8.715     0.7975    2.790     +67.4     +28.5 / +8.7
fixes 1 to 3                               8.441     0.7878    2.544     +86.9     +29.4 / +8.1
fixes 1 to 3, split hold bound 7.5 ps      8.443     0.7878    2.544     +86.9     +29.4 / +9.9
release 1.5, 1,200 MHz (run 32)            14.452    0.8173    3.815     +91.6     +24.4 / +8.5
fixes 1 and 2, release 1.5's flow          10.988    0.8396    3.228     +79.1     +26.3 / +8.8
fixes 1 to 3                               10.739    0.7956    3.167     +84.2     +25.6 / +9.4
fixes 1 to 3, split setup bound 45 ps      10.742    0.7957    3.167     +81.9     +25.4 / +9.6
=========================================  ========  ========  ========  ========  =============

Leakage is sign-off's figure, of which the macros' views give 773.4 uW
whatever the design does, so the standard cells' part is what moves: it
rose with the SLVT cells that repair adds (25.3 uW at 1,000 MHz and 66.2 uW
at 1,200 MHz on the release flow, against 16.5 and 43.9 uW in release 1.5)
and fell again with the power recovery stage. The macros' own power moved
by less than 0.1 mW, since their views charge the clock pin on every cycle
(run 33, cause 1).

The top's wires
---------------

The first layout with all three fixes read, at 1,000 MHz, setup +58.53 ps
and hold +5.54 ps with the top's M7 wires, and +30.55 and +4.39 ps with the
clock tree split. The hold miss against release 1.5's +7.15 ps was on the
candidate macro's write data (``u_eval_seq.ram_wdata[100]`` to
``u_cand_ram/wd_in[100]``), whose early path the top's wires speed up by
7.6 ps. The split ECO's hold bound of 7.5 ps (1beba1e) gives +8.83 and
+7.53 ps, with setup unchanged.

At 1,200 MHz the same layout read setup +44.45 ps with the top's wires and
+17.09 ps at the split, against +65.83 and +44.77 ps in release 1.5. The
worst paths end at the fetch unit's tag registers and the fitter's first
stage, where the top's wires take up to 81 ps from paths that have 112 to
125 ps without them. The split ECO's single repair pass is judged without
the top's wires and stops 5 to 10 ps short of its bound:

===================================  ==================  ==================
Split ECO setup bound, 1,200 MHz     top's wires (ps)    tree split (ps)
===================================  ==================  ==================
10 ps (release 1.5's setting)        +44.45 / +7.68      +17.09 / +4.51
45 ps                                +60.03 / +8.97      +38.01 / +7.52
50 ps                                +66.24 / +9.02      +39.43 / +7.52
55 ps                                stopped             stopped
60 ps, ports above zero left         +74.01 / +8.98      +46.80 / +7.50
===================================  ==================  ==================

(setup at SS / hold at FF.) A bound of 55 ps stopped the stage, since the
port ``scan_out[9]`` then stood 1.02 ps short of it and the ECO mends
registers only::

    Error: split_eco.tcl, 88 split eco: port scan_out[9] is 53.98 ps on setup, short of the target

A port now stops the stage only below zero (commit f1b1d63),
which leaves the 1,000 MHz grade's layout as it was, since none of its
ports fell short there. With 60 ps both figures are above release 1.5's.

What failed or was left
-----------------------

- Fix 1 on release 1.5's flow lost setup (+43.4 ps), since with a repair
  margin of 0 the repairs stop wherever the last one leaves the worst path;
  the margins of fix 3 restore it. The spare clusters were not the cause of
  release 1.4's loss of 24 ps, as the task assumed: built with and without
  the spares step, release 1.5's netlist read 29 and 45 ps after routing,
  and no cell of the worst paths moved by more than 0.4 um.
- With the units' regions, both grades' new netlists gave 26 spare clusters
  against 27; the site tables restore the 27 clusters of release 1.5.
- The tool's own power recovery took its changes back (RSZ-9930) and, held
  to footprints, still resized cells and left 6,246 router violations; the
  project's stage replaced it. A first version judged without the top's
  wires left setup with them at -62.9 ps on ``rst_n`` to
  ``u_fetch.axi_arvalid``, mended by the coupling parasitics and a slew
  bound of 90 ps.
- Split bounds of 35 and 7.5 ps at 1,000 MHz added 546 buffers and 484 hold
  buffers and took setup with the top's wires to -20.0 ps; only the hold
  bound was kept.
