Run 28: release 1.4, the 1,000 MHz grade
========================================

A clean clone of commit 09c4296, beside the locked sign-off limits and with
an empty build folder, ran ``make signoff`` in 1,293 s with exit status 0:
the grade rebuilt from the RTL, its views, sign-off at the release bars,
then every project check and its bad inputs (19, each failing as it must).
The routed DEF is byte for byte the one that the development build of
1b15ce0 gave (SHA-256 0a3cec3b...fd52fd16); the netlist of synthesis is
77944103...1a6d6c5f and the placed DEF 158eacd3...6b3594f.

.. image:: run28_routed.png
   :width: 400
   :alt: routed layout of the 1,000 MHz grade, release 1.4

.. image:: run28_spares.png
   :width: 400
   :alt: the same layout with the 27 spare clusters highlighted

Sign-off's lines::

    PASS  mutants      2 of 2 items passed, 382 s
            note: survivor 4 (all): rtl/zrc_pack.sv:100: u_pack.limit[2] stuck at 1 in 'res_count <= limit'
            note: survivor 9 (all): rtl/zrc_bcast.sv:27: '~rst_n' stuck at 0, in the logic of u_bcast.u_staging_gate.en
    PASS  ir           2 of 2 items passed, 420 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=25365 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=5703.7 wire_length_um=2.2127e+05 power_mw=46.779 period_ns=1 setup_slack_ns=0.051937
      hold_slack_ns=0.008467 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS akagi_zrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks::

    PASS  utilization_start            47.97% of 25315.8 um2 core, 25371 cells, target 48%
    PASS  m7_reserved_tracks           0 of 22646 M7, V6 and V7 shapes of the block on the top's tracks
    PASS check_spares: 27 clusters of 999 spares placed, tied, unloaded and within reach
    reference: 999 spares in build/akagi_zrc/3_place.def; 0 moved or changed, 0 removed, 0 added
    PASS SLVT cells are 2.24% of all cells, limit 35.0%
    PASS every broadcast register drives at most 24 loads (worst 20, u_bcast.bc_sy\[22\]$_DFF_P_)
    PASS lane stages within 159.3 ps (629.4 to 788.7), limit 250 ps
    MET  setup at SS, data factor 2, clock factor 2: WNS 33.38 ps, TNS 0.00 ps; without the top's wires 44.60 ps and 0.00 ps
    MET  hold  at FF, data factor 0, clock factor 2: WNS 7.15 ps, TNS 0.00 ps; without the top's wires 10.10 ps and 0.00 ps
    MET  setup at SS with the clock tree split: worst bound 12.45 ps at g_lane[5].u_lane.g_product.g_multiply.r3_product[26]$_DFF_P_/D, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 4.01 ps at u_eval_seq.ram_wdata[10]$_DFF_P_/SI, 20613 endpoints
    worst difference 0.79 ps at port cmd_data[63] setup fall: view 112.26, flat 111.47, tolerance 2.00 ps
    scan shift: 16 passed, 0 failed
    reset x: pass

The placement stage put 27 clusters (19 from the units' grids, 8 for
control registers out of reach) of 999 cells and 119.7 um2, and the floorplan
nine M5 pairs at rail ends. Before fill, the split check read setup +9.43 ps
(``u_select.partial[9][1][4]``) and hold short of 4 ps on 18 registers; the
split ECO gave 19 capture pins setup uncertainty (one short, 18 to hold the
padded registers' setup) and 18 hold uncertainty, and the repair swapped one
cell to a faster threshold and added 35 hold buffers. Against release 1.3.1
(run 23, the same RTL applied as ECO 1 on release 1.2's layout):

==========================================  =================  ==============
Figure                                      Run 23 (1.3.1)     Run 28 (1.4)
==========================================  =================  ==============
setup at SS / hold at SS / hold at FF       +76.1 / +28.4 /    +51.9 / +28.9
                                            +8.4 ps            / +8.5 ps
with the top's wires, setup / hold          +47.92 / +5.54 ps  +33.38 / +7.15
                                                               ps
with the tree split, setup / hold           +26.04 / +1.02 ps  +12.45 / +4.01
                                                               ps
power on the workload at TT                 46.63 mW           46.78 mW
of it leakage (spares' own, Liberty TT)     0.794 mW (none)    0.790 mW
                                                               (0.15 uW)
IR drop, VDD / VSS                          1.60% / 1.05%      1.56% / 1.01%
cells of synthesis                          25,365             25,365
placed cells (sign-off's figure)            29,844             30,761
spare cells, clusters, area                 none               999, 27,
                                                               119.7 um2
SLVT share                                  3.07%              2.24%
standard-cell area                          5,594.8 um2        5,703.7 um2
==========================================  =================  ==============

Setup at SS lost 24 ps, which came at the clock tree stage once the spares
stood in the rows (run 25): the worst paths are the fitter's and a lane's
multiplier chains, whose slack the flow's repairs hold at their 0 ps margin
for this grade. The split bounds, which were the thin margins of release
1.3.1, are now held by the split ECO to 10 and 4 ps. The IR figures rest on
the macros' estimated power. On the way, runs 25 to 27 failed or were
superseded: the tie net names (run 25), the split hold miss and a weak bad
input (runs 25 and 26), and the review of the spare plan (run 27).
