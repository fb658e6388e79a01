Run 29: release 1.4, the 1,200 MHz grade
========================================

The same clone of commit 09c4296 then ran ``make GRADE=1200 signoff`` in
1,333 s with exit status 0: sign-off at the release bars, every project
check, the abstract against the 1,000 MHz grade's, and 20 bad inputs, each
failing as it must. The routed DEF is byte for byte the development build's
of 1b15ce0 (SHA-256 30e0f906...2e2c137d); the netlist of synthesis is
8451ffc7...7456c727 and the placed DEF e8ac2de3...b9e3ea3b.

.. image:: run29_routed.png
   :width: 400
   :alt: routed layout of the 1,200 MHz grade, release 1.4

.. image:: run29_spares.png
   :width: 400
   :alt: the same layout with the 27 spare clusters highlighted

Sign-off's lines::

    PASS  mutants      2 of 2 items passed, 384 s
            note: survivor 4 (all): rtl/zrc_pack.sv:100: u_pack.limit[2] stuck at 1 in 'res_count <= limit'
            note: survivor 9 (all): rtl/zrc_bcast.sv:27: '~rst_n' stuck at 0, in the logic of u_bcast.u_staging_gate.en
    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=28556 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=6593.6 wire_length_um=2.2859e+05 power_mw=56.598 period_ns=0.833 setup_slack_ns=0.09155
      hold_slack_ns=0.008507 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS akagi_zrc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks::

    PASS  utilization_start            49.39% of 25315.8 um2 core, 28562 cells, at most 50% in the outline fixed at RTL freeze
    PASS  m7_reserved_tracks           0 of 21090 M7, V6 and V7 shapes of the block on the top's tracks
    PASS check_spares: 27 clusters of 999 spares placed, tied, unloaded and within reach
    PASS SLVT cells are 5.65% of all cells, limit 35.0%
    PASS every broadcast register drives at most 24 loads (worst 23, u_bcast.g_copy\[3\].bc_sx_copy\[18\]$_DFF_P_)
    PASS lane stages within 81.9 ps (529.7 to 611.6), limit 250 ps
    MET  setup at SS, data factor 2, clock factor 2: WNS 66.63 ps, TNS 0.00 ps; without the top's wires 78.67 ps and 0.00 ps
    MET  hold  at FF, data factor 0, clock factor 2: WNS 7.22 ps, TNS 0.00 ps; without the top's wires 10.07 ps and 0.00 ps
    MET  setup at SS with the clock tree split: worst bound 45.57 ps at u_pack.u_output_gate.u_icg/ENA, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 4.08 ps at u_fitter.f1_d0[18]$_DFF_P_/D, 20613 endpoints
    worst difference 1.47 ps at port meta_data[90] min_slew fall: view 42.44, flat 43.91, tolerance 2.00 ps
    PASS compare_abstracts: the same macro, size, origin and pins
    scan shift: 16 passed, 0 failed
    reset x: pass

Placement put 27 clusters (23 from the units' grids, 4 for control
registers) of 999 cells and 119.7 um2. Before fill the split check read hold
-0.56 ps at ``u_select.g_file[9].entry[23]/SI``; the split ECO gave 30
capture pins hold uncertainty and held 60 setup bounds of those registers,
and the repair added 30 hold buffers. Against release 1.3.1 (run 24):

==========================================  =================  ==============
Figure                                      Run 24 (1.3.1)     Run 29 (1.4)
==========================================  =================  ==============
setup at SS / hold at SS / hold at FF       +73.8 / +27.1 /    +91.6 / +24.4
                                            +8.5 ps            / +8.5 ps
with the top's wires, setup / hold          +60.14 / +5.43 ps  +66.63 / +7.22
                                                               ps
with the tree split, setup / hold           +40.82 / +0.83 ps  +45.57 / +4.08
                                                               ps
power on the workload at TT                 56.54 mW           56.60 mW
of it leakage (spares' own, Liberty TT)     0.825 mW (none)    0.817 mW
                                                               (0.15 uW)
IR drop, VDD / VSS                          2.985% / 1.79%     1.86% / 1.21%
cells of synthesis                          28,556             28,556
placed cells (sign-off's figure)            40,239             41,266
spare cells, clusters, area                 none               999, 27,
                                                               119.7 um2
SLVT share                                  7.32%              5.65%
standard-cell area                          6,502.9 um2        6,593.6 um2
loads on a broadcast register               23 (slope_y)       23 (slope_x
                                                               copy 3)
==========================================  =================  ==============

The VDD drop fell from 2.985% to 1.86%. Most of that came with the merged
sources, whose placement moves the clock tree's trunk buffer away from the
rail end below depth macro 2 (1.906% before the rail-end pairs, on the
merged sources without spares), and the pairs took the rest; the worst spot
is now the mask macro, which its own macro grid feeds. Hold with the top's
wires and the split, the grade's thinnest margins in release 1.3.1, are
+7.22 and +4.08 ps. The broadcast loads stay at 23 of 24: slope_y now
drives at most 21, and slope_x copy 3 bit 18 drives 23, the product adders'
taps that synthesis builds at 0.833 ns; no fix of the flow was tried, since
the loads come from synthesis, whose RTL this release does not change. The
IR and power figures rest on the macros' estimated power.
