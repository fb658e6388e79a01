Run 23: release 1.3.1, the 1,000 MHz grade with ECO 1
=====================================================

A fresh clone of commit b8dcc52, with the build folder empty, beside the
locked sign-off limits, ran ``make signoff``, as run 19 did for release 1.3:
release 1.2's database of the grade rebuilt from the RTL and signed off at
the release bars with the project's checks and their bad inputs, then
``make ECO=eco1 signoff``: the patched copy of the sources, its synthesis,
the ECO stage on the release's routed database, the release's final, view
and check stages on the ECO's database, the whole sign-off of the ECO
configuration at the release bars, and the ECO's checks with their bad
inputs. It took 1,806 s and ended with exit status 0. Release 1.2's part
gave ``SIGNOFF PASS`` with 29 checks passed, as in runs 17 and 19, and its
17 bad inputs failed as they must; so did the ECO's 17. The commit is
tagged ``v1.3.1``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 91 s
            note: placement: frozen.except allows 395 changes
    PASS  mutants      2 of 2 items passed, 323 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=25365 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=5594.8 wire_length_um=2.2374e+05 power_mw=46.627 period_ns=1 setup_slack_ns=0.076072
      hold_slack_ns=0.00839 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS akagi_zrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  utilization_start            47.97% of 25315.8 um2 core, 25371 cells, target 48%
    PASS  m7_reserved_tracks           0 of 23084 M7, V6 and V7 shapes of the block on the top's tracks
    PASS SLVT cells are 3.07% of all cells, limit 35.0%
    PASS every broadcast register drives at most 24 loads (worst 17, u_bcast.bc_sy\[10\]$_DFF_P_)
    PASS lane stages within 116.7 ps (635.2 to 751.9), limit 250 ps
    MET  setup at SS, data factor 2, clock factor 2: WNS 47.92 ps, TNS 0.00 ps; without the top's wires 65.41 ps and 0.00 ps
    MET  hold  at FF, data factor 0, clock factor 2: WNS 5.54 ps, TNS 0.00 ps; without the top's wires 9.26 ps and 0.00 ps
    MET  setup at SS with the clock tree split: worst bound 26.04 ps at u_fitter.f3_product_y[23]$_DFF_P_/D, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 1.02 ps at u_select.pick_best[14]$_DFF_P_/SI, 20613 endpoints
    worst difference 0.79 ps at port cmd_data[63] setup fall: view 100.10, flat 99.31, tolerance 2.00 ps
    PASS compare_abstracts: the same macro, size, origin and pins
    PASS eco_frozen: signoff/akagi_zrc_eco1_frozen.toml lists the 395 removed cells of this layout

Release 1.2's part
------------------

The files of runs 17 and 19 were not kept, so the release's results were
compared with a fresh build of release 1.2's own commit (fd333fd, ``make
final``, its routing stages on cores 8 to 14 at the same 8 threads) made
beside run 21: the netlist of synthesis, the floorplan DEF and the routed
DEF are byte for byte the same. Their SHA-256 sums, for the next
comparison::

    1d27bd9741b43e2115217bbdb5e91e19a7a1c885ca3f6e97174637aee034cb2e  1_synth.v
    4a4f9cdbe6d54f7838eb83cd7bd56f5d8592422b911968a476410e4155a79c8d  2_floorplan.def
    68a385485c855de78ebb15ad61ff7d79fb2f4b77f15c23a6ee31a643137924fa  6_final.def

The cone
--------

The rounds of proof between the patched netlist of synthesis and the
release's found the same 133 register pins of ``zrc_pack`` in three rounds
(69 after the first counterexample, all 133 after the second), as in run 19.
The ECO stage's log and sign-off's frozen check give:

==============================================  ======
Item                                            Count
==============================================  ======
cells of the patched cones, added               416
cells added by the repair of the new logic      7 (4 slew buffers, 2 inverters of the setup repair, 1 hold cell)
cells added, sign-off's ``cells_added``         423, against 416 to 458
cells removed, sign-off's ``cells_removed``     395, against 376 to 415
cells resized and moved                         0 and 0
fill cells taken out and put back               57,907
nets whose pins changed, rerouted by the stage  926 (416 new, the rest gaining or losing loads)
nets removed                                    395
sign-off's ``nets_rerouted``                    1,354, against at most 1,852
==============================================  ======

The repair of release 1.3 put five slew buffers on this grade's new nets;
without the five smallest buffers it puts four, and the ECO adds one cell
fewer than run 19's 424. The cones, the removed cells and the nets whose
pins changed are run 19's.

.. image:: run23_routed.png
   :width: 400
   :alt: the routed layout of the ECO

.. image:: run23_eco.png
   :width: 400
   :alt: the ECO's cells on the 1,000 MHz grade's layout

The routed layout (``make ECO=eco1 pictures-final``) and, beside it, the
ECO's 423 cells highlighted (``make ECO=eco1 eco-pictures``), which lie west
of the candidate macro and above the mask macro, between the packer's
registers and the metadata pins on the west edge, as in run 19.

Before and after
----------------

=================================================  ======================  ======================  ======================
Figure                                             Release 1.2 (run 23)    ECO 1, 1.3 (run 19)     ECO 1, 1.3.1 (run 23)
=================================================  ======================  ======================  ======================
setup at SS, hold at SS, hold at FF                +76.1, +28.4, +8.8 ps   +76.1, +28.4, +8.8 ps   +76.1, +28.4, +8.4 ps
with the top's wires, setup and hold               +47.92, +5.54 ps        +47.92, +5.54 ps        +47.92, +5.54 ps
the same, clock tree split                         +26.05, +1.00 ps        +26.04, +1.01 ps        +26.04, +1.02 ps
views against flat timing, SS, TT and FF           0.79, 0.58, 0.46 ps     0.79, 0.58, 0.46 ps     0.79, 0.58, 0.47 ps
power on the workload at TT                        46.63 mW                46.63 mW                46.63 mW
static IR drop, VDD and VSS                        1.60%, 1.05%            1.60%, 1.05%            1.60%, 1.05%
cells of synthesis (``synth_cells``)               25,499                  25,365                  25,365
placed cells without fill                          29,816                  29,845                  29,844
SLVT share                                         3.06%                   3.07%                   3.07%
standard-cell area                                 5,590.6 um2             5,594.7 um2             5,594.8 um2
=================================================  ======================  ======================  ======================

The release column is this run's first sign-off. Hold at FF moves from
8.8 ps to 8.4 ps: the worst hold path at FF now runs from
``u_select.res_map[77]`` to the scan input of
``u_pack.g_plane[0].entry[78]``, and that register output is a source net
of the new logic, which gained loads and was rerouted by the stage. Every
other figure is run 19's within 0.01 ps, 0.01 mW or one cell.

The release 1.2 testbench on the patched RTL
--------------------------------------------

The RTL patch, the bench and the model are those of release 1.3, so the
finding of run 19 stands and was not run again: the release 1.2 testbench
fails on the patched RTL at the first constant tile without a read error,
where the block sends one beat of status 3.

What failed on the way
----------------------

- Release 1.3's 1,200 MHz ECO missed its ``cells_added`` goal (run 20). The
  cause was read from the repair's log: of its 44 buffers, 30 stood on the
  five select nets of the new cones, most of them BUFx2 to BUFx5 with 10 to
  24 loads each. The stage now keeps those five buffers from the repair of
  the new nets (*Akagi-ZRC plan*, section ECO 1 repair buffers).
- Runs 21 and 22 passed on commit 924bb22, which had also moved the slew
  guard of the repairs into the constraints and out of the release's
  stages. The ECO keeps those files as release 1.2 has them, so b8dcc52
  undid the move, and this run and run 24 were made on it. The ECO's
  netlist of synthesis, routed DEF and routed netlist of this run are byte
  for byte those of run 21, and every check line of the ECO's sign-off and
  project checks is the same but for run times.
- A first release run on the commit before 924bb22 was stopped after its
  release part had passed, when that move came in.
