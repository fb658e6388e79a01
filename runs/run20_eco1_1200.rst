Run 20: release 1.3, the 1,200 MHz grade with ECO 1
===================================================

The same clone of commit 454a0f6 then ran ``make GRADE=1200 signoff``:
release 1.2's database of the grade rebuilt from the RTL and signed off at
the release bars with the project's checks, then ``make ECO=eco1 GRADE=1200
signoff``, as in run 19. It took 1,672.7 s. Release 1.2's part gave
``SIGNOFF PASS`` with 29 checks passed, as in run 18, and its netlist of
synthesis, floorplan DEF and routed DEF came out byte for byte those of run
18; its 18 bad inputs failed as they must. The ECO's sign-off passed every
check but ``goals``, whose item ``cells_added`` is open in
``signoff/pending``. At the release bars an open item is a failure, so the
ECO's sign-off ended ``SIGNOFF FAIL`` (``SIGNOFF OPEN`` without those bars,
as in the record run before it), ``make`` ended with exit status 2, and this
grade of release 1.3 is not signed off. Every project check of the ECO
passed, and its 17 bad inputs failed as they must::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 92 s
            note: placement: frozen.except allows 454 changes
    PASS  mutants      2 of 2 items passed, 289 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail cells_added/max: 459 (at most 456) [open: 459 cells added against at most 456, ...]
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=28556 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=6502.3 wire_length_um=2.2913e+05 power_mw=56.538 period_ns=0.833 setup_slack_ns=0.073805
      hold_slack_ns=0.008486 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL akagi_zrc_1200_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
    PASS  utilization_start            49.39% of 25315.8 um2 core, 28562 cells, at most 50% in the outline fixed at RTL freeze
    PASS  m7_reserved_tracks           0 of 20891 M7, V6 and V7 shapes of the block on the top's tracks
    PASS SLVT cells are 7.33% of all cells, limit 35.0%
    PASS every broadcast register drives at most 24 loads (worst 23, u_bcast.bc_sy\[22\]$_DFF_P_)
    PASS lane stages within 99.4 ps (520.5 to 619.9), limit 250 ps
    MET  setup at SS, data factor 2, clock factor 2: WNS 59.27 ps, TNS 0.00 ps; without the top's wires 70.61 ps and 0.00 ps
    MET  hold  at FF, data factor 0, clock factor 2: WNS 5.43 ps, TNS 0.00 ps; without the top's wires 10.07 ps and 0.00 ps
    MET  setup at SS with the clock tree split: worst bound 39.88 ps at u_pack.meta_data[36]$_DFF_P_/D, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 0.83 ps at u_fitter.g_pair[3].g_channel[1].g_pixel[3].pixel_q[17]$_DFF_P_/SI, 20613 endpoints
    worst difference 1.49 ps at port meta_data[121] max_slew fall: view 42.49, flat 43.98, tolerance 2.00 ps
    PASS compare_abstracts: the same macro, size, origin and pins
    PASS eco_frozen: signoff/akagi_zrc_1200_eco1_frozen.toml lists the 454 removed cells of this layout

The cone
--------

Synthesis of the patched copy with this grade's settings gives another
netlist than at 1,000 MHz, and the rounds of proof again found the same 133
register pins of ``zrc_pack`` in three rounds.

==============================================  ======
Item                                            Count
==============================================  ======
cells of the patched cones, added               414
cells added by the repair of the new logic      45 (44 slew buffers, 1 hold cell)
cells added, sign-off's ``cells_added``         459, against at most 456
cells removed, sign-off's ``cells_removed``     454
cells resized and moved                         0 and 0
fill cells taken out and put back               57,027
nets whose pins changed, rerouted by the stage  995 (414 new, the rest gaining or losing loads)
nets removed                                    454
sign-off's ``nets_rerouted``                    1,522
==============================================  ======

.. image:: run20_routed.png
   :width: 400
   :alt: the routed layout of the ECO

.. image:: run20_eco.png
   :width: 400
   :alt: the ECO's cells on the 1,200 MHz grade's layout

The routed layout (``make ECO=eco1 GRADE=1200 pictures-final``) and the
ECO's 459 cells highlighted (``make ECO=eco1 GRADE=1200 eco-pictures``), which lie where the
1,000 MHz grade's do, west of the candidate macro.

Before and after
----------------

=================================================  ======================  ======================
Figure                                             Release 1.2 (run 18)    ECO 1 (run 20)
=================================================  ======================  ======================
setup at SS, hold at SS, hold at FF                +74.1, +27.1, +8.5 ps   +73.8, +27.1, +8.5 ps
with the top's wires, setup and hold               +60.19, +5.43 ps        +59.27, +5.43 ps
the same, clock tree split                         +40.87, +0.82 ps        +39.88, +0.83 ps
power on the workload at TT                        56.5 mW                 56.5 mW
static IR drop, VDD and VSS                        2.985%, 1.79%           2.985%, 1.79%
cells of synthesis (``synth_cells``)               28,463                  28,556
placed cells without fill                          40,242                  40,247
SLVT share                                         7.40%                   7.33%
standard-cell area                                 6,499.1 um2             6,502.3 um2
=================================================  ======================  ======================

At this period the ECO's logic is close to the block's worst paths: the
worst setup path with the clock tree split now ends at ``meta_data[36]``,
39.88 ps, about 1 ps below the release's worst there.

The cells_added goal
--------------------

The bound of 456 is the cone's 414 and a tenth more, set before the first
ECO layout. The grade repairs every data net to a slew of 90 ps (*Akagi-ZRC
plan*, section Speed grades), and the cones of synthesis hold no buffer for
that: four select nets of the new cones drive up to 128 loads each, and
registers that gained loads drive longer nets. The release's own cones of the
same pins held 454 cells, 40 more than the new cones, most of them such
buffers. Three attempts, each aimed at a cause, gave:

======================================================================  ===========  =========
Attempt                                                                 Repair adds  Added
======================================================================  ===========  =========
new cells at the mean of their loads, then moved four and twelve        54 and 51    468, 465
times to the mean of drivers and loads (long register nets shorter)
start cells that drive new cells counted four and eight times, so       54 and 63    468, 477
that the nets of cells that cannot be resized stay short
cells sized before any buffering, the new nets' buffers planned as a     45           459
whole, and no hold padding on global routes
======================================================================  ===========  =========

The third is the stage as committed. 44 slew buffers remain, against the 42
that the bound allows, and the item stays open with 459.

After the release commit a fourth idea was tried on an uncommitted copy of
the stage: the dead cones' buffers stayed where they stood and each drove a
group of up to 24 loads of the new select nets. It reused 27 of them, which
leaves 427 cells removed, below that goal's own bound of 432, so the idea
cannot meet both goals at once and was dropped. That trial also stopped on a
fault of its own script after this step, so its added count was not reached.

What failed on the way
----------------------

The same steps as in run 19, and the goal above.
