Run 19: release 1.3, the 1,000 MHz grade with ECO 1
===================================================

A fresh clone of commit 454a0f6 beside the locked sign-off limits ran ``make
signoff``. It rebuilt release 1.2's database of the grade from the RTL and
signed it off at the release bars, with the project's checks and their bad
inputs, and then ran ``make ECO=eco1 signoff``: the patched copy of the
sources, its synthesis, the ECO stage on the release's routed database, the
release's final, view and check stages on the ECO's database, the whole
sign-off of the ECO configuration at the release bars, and the ECO's checks
with their bad inputs. It took 1,852.6 s and ended with exit status 0.
Release 1.2's part gave ``SIGNOFF PASS`` with 29 checks passed, as in run
17, and its netlist of synthesis, floorplan DEF and routed DEF came out byte
for byte those of run 17. Its 17 bad inputs failed as they must, and so did
the ECO's 17. The commit is tagged ``v1.3``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 85 s
            note: placement: frozen.except allows 395 changes
    PASS  mutants      2 of 2 items passed, 330 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=25365 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=5594.7 wire_length_um=2.2375e+05 power_mw=46.627 period_ns=1 setup_slack_ns=0.076072
      hold_slack_ns=0.008807 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS akagi_zrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  utilization_start            47.97% of 25315.8 um2 core, 25371 cells, target 48%
    PASS  m7_reserved_tracks           0 of 23062 M7, V6 and V7 shapes of the block on the top's tracks
    PASS every broadcast register drives at most 24 loads (worst 17, u_bcast.bc_sy\[10\]$_DFF_P_)
    PASS lane stages within 116.7 ps (635.2 to 751.9), limit 250 ps
    MET  setup at SS, data factor 2, clock factor 2: WNS 47.92 ps, TNS 0.00 ps; without the top's wires 65.41 ps and 0.00 ps
    MET  hold  at FF, data factor 0, clock factor 2: WNS 5.54 ps, TNS 0.00 ps; without the top's wires 9.64 ps and 0.00 ps
    MET  setup at SS with the clock tree split: worst bound 26.04 ps at u_fitter.f3_product_y[23]$_DFF_P_/D, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 1.01 ps at u_select.pick_best[14]$_DFF_P_/SI, 20613 endpoints
    worst difference 0.79 ps at port cmd_data[63] setup fall: view 100.09, flat 99.30, tolerance 2.00 ps
    PASS compare_abstracts: the same macro, size, origin and pins
    PASS eco_frozen: signoff/akagi_zrc_eco1_frozen.toml lists the 395 removed cells of this layout

The cone
--------

The rounds of proof between the patched netlist of synthesis and the
release's, with the patched cones of the pins found so far, took three
rounds and found 133 register pins, all in ``zrc_pack``: the 128 bits of
``meta_data``, ``meta_last``, ``res_ready``, ``sending`` and the two bits of
``beat``. The ECO stage's log and sign-off's frozen check give:

==============================================  ======
Item                                            Count
==============================================  ======
cells of the patched cones, added               416
cells added by the repair of the new logic      8 (5 slew buffers, 2 setup buffers, 1 hold cell)
cells added, sign-off's ``cells_added``         424
cells removed, sign-off's ``cells_removed``     395
cells resized and moved                         0 and 0
fill cells taken out and put back               57,907
nets whose pins changed, rerouted by the stage  926 (416 new, the rest gaining or losing loads)
nets removed                                    395
sign-off's ``nets_rerouted``                    1,351
==============================================  ======

Sign-off's count of rerouted nets holds the 926 nets whose pins changed, the
395 removed nets, and 30 nets that the router moved beside them.

.. image:: run19_routed.png
   :width: 400
   :alt: the routed layout of the ECO

.. image:: run19_eco.png
   :width: 400
   :alt: the ECO's cells on the 1,000 MHz grade's layout

The routed layout (``make ECO=eco1 pictures-final``) and, beside it, the
ECO's 424 cells highlighted (``make ECO=eco1 eco-pictures``), which lie west of the
candidate macro and above the mask macro, between the packer's registers and
the metadata pins on the west edge.

Before and after
----------------

=================================================  ======================  ======================
Figure                                             Release 1.2 (run 17)    ECO 1 (run 19)
=================================================  ======================  ======================
setup at SS, hold at SS, hold at FF                +76.1, +28.4, +8.8 ps   +76.1, +28.4, +8.8 ps
with the top's wires, setup and hold               +47.92, +5.54 ps        +47.92, +5.54 ps
the same, clock tree split                         +26.05, +1.00 ps        +26.04, +1.01 ps
power on the workload at TT                        46.63 mW                46.63 mW
static IR drop, VDD and VSS                        1.60%, 1.05%            1.60%, 1.05%
cells of synthesis (``synth_cells``)               25,499                  25,365
placed cells without fill                          29,816                  29,845
SLVT share                                         3.06%                   3.07%
standard-cell area                                 5,590.6 um2             5,594.7 um2
=================================================  ======================  ======================

The ECO's paths are not the block's worst: the new logic of the packer meets
setup with margin, and every worst path and figure above is the release's
within 0.01 ps or 0.01 mW, but the cell counts and the area.

The release 1.2 testbench on the patched RTL
--------------------------------------------

The release 1.2 testbench (``tb/``, ``tests/cases`` and ``design.json`` as
committed) was built in Verilator, as sign-off builds it, with the RTL of
``eco/eco1/rtl.patch``. Every one of its 12 runs ends in ``BENCH FAIL``, and
each first error is the first constant tile without a read error. The
workload run::

    ERROR cycle 2426: record 27 (tag a59d) beat 0: got 0000000000000000004d307f0007a59d last 1, expected 0000000000000000000000000004a59d last 0

The block sends one beat with status 3, count 1 and the depth 0x4d307f, and
``meta_last`` high, where the release 1.2 bench expects the first of four
beats of a one-plane compressed record. The change is seen at the ports.

What failed on the way
----------------------

- Comparing the two netlists of synthesis cone by cone, by the cells' kinds
  and connections, marked 1,749 register pins in every unit as changed:
  synthesis of the whole patched RTL builds many unchanged functions from
  other cells. The changed pins are found by proof instead.
- The equivalence tool names the differing points of one counterexample
  only, 69 of the 133 in the first round. The stage therefore proves in
  rounds, adding the new cones of the pins found so far, until the start
  netlist with them is proved equivalent to the patched netlist.
- Putting the ECO's command into the make include that every release stage
  reads made make rerun all of release 1.2's stages, since their stamps hold
  that file's content. The ECO's commands stand in a file of their own, and
  the release's results came out byte for byte again.
- With each new cell at the mean place of its loads, the new logic missed
  setup by 144.3 ps at global routing: the slope test's chain ran from the
  packer's plane registers to cells next to the metadata registers. Moving
  each new cell twelve times to the mean place of its drivers and loads
  left -41.1 ps before repair (-14.5 ps after four moves), and +46.6 ps after
  repair of the new logic.
- Sign-off's frozen check found one start cell moved (``cells_moved`` 1): an
  inverter of the release moved one site while the repair made room for a
  buffer, since it was locked only during the placement of new cells. The
  start cells now stay locked to the end of the repair.
- The first continuous-integration run of the ECO's steps failed: its
  sign-off read a design file of the patched copy that a clean checkout had
  not made yet. The CI target now makes the copy first.
