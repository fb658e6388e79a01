Run 09: release 1.0
===================

A fresh clone of commit fe704f0 beside the locked sign-off limits ran
``make signoff``: synthesis, the flow to the merged GDS, the routed clock-tree
report, the hand-off views, the whole sign-off at the release bars, and every
project check with its bad input. It took 14.0 minutes and ended with exit
status 0. The commit is tagged ``v1.0``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 387 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=25499 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=5590.6 wire_length_um=2.2164e+05 power_mw=46.626 period_ns=1 setup_slack_ns=0.076072
      hold_slack_ns=0.008811 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS akagi_zrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS setup and hold met with the top's M7 wires at both clock factors (worst slack 5.54 ps)
    MET  setup at SS with the clock tree split: worst bound 33.13 ps at u_fitter.f2_plane_valid$_DFF_P_/D, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 1.00 ps at u_select.pick_best[14]$_DFF_P_/SI, 20613 endpoints
    PASS build/akagi_zrc/views/akagi_zrc_SS.lib: every port arc within 2.00 ps of flat timing at SS
    PASS build/akagi_zrc/views/akagi_zrc.lef: pins, size and 848 open reserved tracks agree with build/akagi_zrc/6_final.def

What changed since run 08
-------------------------

The locked limits now hold a cell ceiling of 50,000 and the RTL-freeze outline
as a goal, and this run is the first beside them, so ``lock`` and both goals
(``bench_cycles_per_tile`` and ``die_area_um2``) were judged and passed.

The new clock-split check found hold at -1.88 ps at FF on the layout of run
08, on input paths such as ``scan_in[12]`` to ``u_row_base.g_pairs.r4_odd[1]``.
The top's wires on the reserved tracks can slow the block's clock by up to
16.1 ps at FF on that layout (7.8 to 16.5 ps in run 09), while the top launches its inputs against the arrival that the
views give. Hold repair now asks 16 ps more of every input path, in the flow
only. The abstract check found that the abstract's merged M7 obstructions
closed 620 of the 848 reserved tracks at the wide-metal spacing; they now
carry the layer's minimum width. The macro models flag a read of a word never
written, and the reset run steps one-cycle resets through a lone tile, which
catches the lost reset of the mask port's enable.

=======================================  ============  ============
Figure                                   Run 08        Run 09
=======================================  ============  ============
setup slack at SS                        +72.8 ps      +76.1 ps
hold slack at FF                         +9.1 ps       +8.8 ps
hold at FF, clock tree split             -1.88 ps      +1.00 ps
setup at SS, clock tree split            +33.84 ps     +33.13 ps
hold at FF, top's wires, one factor      +6.58 ps      +5.54 ps
hold buffers after the tree and routing  1,838         1,872
standard-cell area                       5,583.6 um2   5,590.6 um2
reserved tracks open in the abstract     228 of 848    848 of 848
mutants caught, all and control          28, 20        29, 20
=======================================  ============  ============

Run 08's clock-split figures come from the check run on its layout before the
flow change. Global routing ended with no overflow, and the router left no
violation.

Each bad input failed its check as it must (16 cases):

=========================  ==============================================  =================================
Check                      Bad input                                       Failure
=========================  ==============================================  =================================
floorplan                  broken copy of the placed design                8 items missed
evaluation latency         13 stages; one macro's data a register longer   13 cycles, both
SLVT share                 every cell swapped to SLVT                      92.28%
broadcast fanout           two slope_x clones merged                       26 loads
lane stages                cells ahead of R6 60% slower                    spread 275.4 ps
M7 coupling                coupling five times on late data paths          setup -82.84 ps
clock-split bound          the same parasitics                             setup -90.63 ps
scan shift                 chain 5 broken                                  15 passed, 1 failed
four-state reset           ``cmd_ready`` without reset                     FAIL
clock tree report          the placed design, with no tree                 no tree to read
scan enable                shift clock at 1 ns                             setup -2,870.0 ps
Liberty views              FF view against SS timing; a table 20 ps off    477 faults; 20.00 ps
abstract                   a pin moved; an obstruction on a track          both missed
=========================  ==============================================  =================================

Mutant 9 (the staging gate's reset term) survives, and ``make staging-proof``
(the equivalence tool's attempt, since renamed ``make staging-equivalence``)
ended undecided, so it stays open; run 10 closes it with a proof by induction. ``antenna`` had nothing to judge, since
the kit has no antenna rules, and the DRC deck checked its usual sample of 58
of the die's 289 windows.

A clean clone of the same commit passed ``.ci/run`` (19 steps) in 3 minutes
48 seconds. ``make staging-proof``, run from the committed script beside
this run, ended undecided after 1,121 s (exit 2).
