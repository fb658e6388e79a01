Run 24: release 1.3.1, the 1,200 MHz grade with ECO 1
=====================================================

The same clone of commit b8dcc52 then ran ``make GRADE=1200 signoff``:
release 1.2's database of the grade rebuilt from the RTL and signed off at
the release bars with the project's checks, then ``make ECO=eco1
GRADE=1200 signoff``, as in run 23. It took 1,638 s and ended with exit
status 0. Release 1.2's part gave ``SIGNOFF PASS`` with 29 checks passed,
as in runs 18 and 20, and its 18 bad inputs failed as they must. The ECO's
sign-off passed every check that it judged, ``goals`` among them, and gave
``SIGNOFF PASS`` at the release bars; every project check of the ECO passed,
and its 17 bad inputs failed as they must. Nothing stands in
``signoff/pending``. This grade of release 1.3.1 is signed off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 83 s
            note: placement: frozen.except allows 454 changes
    PASS  mutants      2 of 2 items passed, 285 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=28556 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=6502.9 wire_length_um=2.2916e+05 power_mw=56.539 period_ns=0.833 setup_slack_ns=0.073801
      hold_slack_ns=0.008486 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS akagi_zrc_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  utilization_start            49.39% of 25315.8 um2 core, 28562 cells, at most 50% in the outline fixed at RTL freeze
    PASS  m7_reserved_tracks           0 of 20885 M7, V6 and V7 shapes of the block on the top's tracks
    PASS SLVT cells are 7.32% of all cells, limit 35.0%
    PASS every broadcast register drives at most 24 loads (worst 23, u_bcast.bc_sy\[22\]$_DFF_P_)
    PASS lane stages within 99.4 ps (520.5 to 619.9), limit 250 ps
    MET  setup at SS, data factor 2, clock factor 2: WNS 60.14 ps, TNS 0.00 ps; without the top's wires 70.55 ps and 0.00 ps
    MET  hold  at FF, data factor 0, clock factor 2: WNS 5.43 ps, TNS 0.00 ps; without the top's wires 10.07 ps and 0.00 ps
    MET  setup at SS with the clock tree split: worst bound 40.82 ps at u_fetch.g_channel[1].beat_q[10]$_DFF_P_/D, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 0.83 ps at u_fitter.g_pair[3].g_channel[1].g_pixel[3].pixel_q[17]$_DFF_P_/SI, 20613 endpoints
    worst difference 1.49 ps at port meta_data[121] max_slew fall: view 42.49, flat 43.98, tolerance 2.00 ps
    PASS compare_abstracts: the same macro, size, origin and pins
    PASS eco_frozen: signoff/akagi_zrc_1200_eco1_frozen.toml lists the 454 removed cells of this layout

Release 1.2's part
------------------

As in run 23, the release's results were compared with a fresh build of
release 1.2's own commit (fd333fd, ``make GRADE=1200 final``): the netlist
of synthesis, the floorplan DEF and the routed DEF are byte for byte the
same. Their SHA-256 sums::

    2fd5e0e13371d680d5cb10e145e5340bca000e20a15356bc44429879d42d9835  1_synth.v
    dd416f2e33e3a57e3aed0e127e29e34967425847d6ed652d3f646b31e905dfab  2_floorplan.def
    4920c34a75329d5fe7665e5df2866baf7a1974e98b524b232b918cced58c6de6  6_final.def

The ECO's netlist of synthesis, routed DEF and routed netlist of this run
are byte for byte those of run 22 on commit 924bb22, and every check line
of the ECO's sign-off and project checks is the same but for run times. The
ECO's netlist of synthesis and routed DEF have the sums
``8451ffc7...0c727`` and ``a380da51...0cf30``; the 1,000 MHz grade's of run
23 have ``77944103...6c5f`` and ``e7744bdf...7842a``.

The cone
--------

The rounds of proof found the same 133 register pins of ``zrc_pack`` in
three rounds (70 after the first counterexample), as in run 20.

==============================================  ======
Item                                            Count
==============================================  ======
cells of the patched cones, added               414
cells added by the repair of the new logic      37 (36 slew buffers on 21 nets, 1 hold cell)
cells added, sign-off's ``cells_added``         451, against 414 to 456
cells removed, sign-off's ``cells_removed``     454, against 432 to 476
cells resized and moved                         0 and 0
fill cells taken out and put back               57,027
nets whose pins changed, rerouted by the stage  995 (414 new, the rest gaining or losing loads)
nets removed                                    454
sign-off's ``nets_rerouted``                    1,510, against at most 1,990
==============================================  ======

The routed DEF gives where the repair's buffers stand. Twenty are on the
five select nets of the new cones: six, five, four, four and one, from
BUFx6f to BUFx16f, with 16 to 45 loads each. Sixteen are on register
outputs of ``zrc_select`` and ``zrc_pack`` and on ``reset_copy_n``, whose
nets gained loads of the new logic; eight of those stand as BUFx2 and one
as BUFx3, sized down after the buffering, which the stage allows. The hold
cell, a BUFx2, stands on a register output of ``zrc_pack`` too.

The commit message of the change (7d19300) gives 21 buffers on the select
nets; the count from the layout is 20. The repair's log gives 36 buffers
in 21 nets.

For the comparison, release 1.3's commit (454a0f6) was built again beside
run 22 with ``make ECO=eco1 GRADE=1200 final``. Its ECO stage added 45
cells by repair, 459 in all, as in run 20: 30 buffers on the same five
select nets (nine, eight, seven, five and one), 27 of them BUFx2 to BUFx5
with 10 to 24 loads each and the others a BUFx6f, a BUFx8 and a BUFx10 with
21 to 31, and 14 buffers and the hold cell on register outputs of
``zrc_select`` and ``zrc_pack`` and on ``reset_copy_n``, all of them BUFx2.
That rebuild was not signed off.

.. image:: run24_routed.png
   :width: 400
   :alt: the routed layout of the ECO

.. image:: run24_eco.png
   :width: 400
   :alt: the ECO's cells on the 1,200 MHz grade's layout

The routed layout (``make ECO=eco1 GRADE=1200 pictures-final``) and the
ECO's 451 cells highlighted (``make ECO=eco1 GRADE=1200 eco-pictures``),
which lie where the 1,000 MHz grade's do, west of the candidate macro and
above the mask macro.

Before and after
----------------

=================================================  ======================  ======================  ======================
Figure                                             Release 1.2 (run 24)    ECO 1, 1.3 (run 20)     ECO 1, 1.3.1 (run 24)
=================================================  ======================  ======================  ======================
setup at SS, hold at SS, hold at FF                +74.1, +27.1, +8.5 ps   +73.8, +27.1, +8.5 ps   +73.8, +27.1, +8.5 ps
with the top's wires, setup and hold               +60.19, +5.43 ps        +59.27, +5.43 ps        +60.14, +5.43 ps
the same, clock tree split                         +40.87, +0.82 ps        +39.88, +0.83 ps        +40.82, +0.83 ps
views against flat timing, SS, TT and FF           1.49, 0.80, 0.63 ps     1.49, 0.80, 0.63 ps     1.49, 0.80, 0.63 ps
power on the workload at TT                        56.54 mW                56.54 mW                56.54 mW
static IR drop, VDD and VSS                        2.985%, 1.79%           2.985%, 1.79%           2.985%, 1.79%
cells of synthesis (``synth_cells``)               28,463                  28,556                  28,556
placed cells without fill                          40,242                  40,247                  40,239
SLVT share                                         7.40%                   7.33%                   7.32%
standard-cell area                                 6,499.1 um2             6,502.3 um2             6,502.9 um2
=================================================  ======================  ======================  ======================

The release column is this run's first sign-off. In release 1.3 the ECO's
logic came within 1 ps of the block's worst paths with the top's wires:
the worst split setup bound ended at ``u_pack.meta_data[36]``, 39.88 ps.
With the larger buffers on the select nets the ECO's paths leave the
worst again: the worst split bound, 40.82 ps, ends at a register of
``zrc_fetch``, as in the release, and setup with the top's wires is within
0.05 ps of the release's. Sign-off's worst setup path at SS is the
release's own (``axi_rdata[237]`` to ``u_fetch.g_channel[1].beat_q[85]``),
0.3 ps slower than in the release.

What failed on the way
----------------------

The steps of run 23. Release 1.3's attempts at this grade's
``cells_added`` goal and the idea that was dropped after it are in run
20's record; the goal was met by the fourth change, with the goals as they
were set before the first ECO layout.
