Run 17: release 1.2, the 1,000 MHz grade
========================================

A fresh clone of commit fd333fd beside the locked sign-off limits ran
``make signoff``: synthesis, the flow to the merged GDS, the routed clock-tree
report, the hand-off views, the whole sign-off at the release bars, and every
project check with its bad input. The 1,200 MHz grade's flow (``make
GRADE=1200 final views`` and its clock-tree report, 145 s) ran in the same
checkout at the start on other cores, and the continuous-integration run of
the same commit ran beside it in a clone of its own. It took 1,272 s and ended
with exit status 0. All 17 bad inputs failed their checks as they must. The
commit is tagged ``v1.2``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 422 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=25499 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=5590.6 wire_length_um=2.2164e+05 power_mw=46.626 period_ns=1 setup_slack_ns=0.076072
      hold_slack_ns=0.008811 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS akagi_zrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  utilization_start            48.00% of 25315.8 um2 core, 25505 cells, target 48%
    PASS every broadcast register drives at most 24 loads (worst 17, u_bcast.bc_sy\[10\]$_DFF_P_)
    PASS lane stages within 116.7 ps (635.2 to 751.9), limit 250 ps
    MET  setup at SS, data factor 2, clock factor 2: WNS 47.92 ps, TNS 0.00 ps; without the top's wires 65.41 ps and 0.00 ps
    MET  hold  at FF, data factor 0, clock factor 2: WNS 5.54 ps, TNS 0.00 ps; without the top's wires 10.06 ps and 0.00 ps
    MET  setup at SS with the clock tree split: worst bound 26.05 ps at u_fitter.f3_product_y[23]$_DFF_P_/D, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 1.00 ps at u_select.pick_best[14]$_DFF_P_/SI, 20613 endpoints
    worst difference 0.79 ps at port cmd_data[63] setup fall: view 100.09, flat 99.30, tolerance 2.00 ps
    staging proof: PASS after 63 s (0), 44 outputs compared, induction depth 2

What changed since run 11
-------------------------

The configuration of the 1,000 MHz grade now includes the locked limits and
a file of the entries that both grades share. The constraints take the period
from a variable and give each budget as a share of it, the pins come from the
pin table, the layout scripts read settings that this grade leaves unused,
and synthesis reads the grade's flow settings. None of it changed a result:
the synthesized netlist, the floorplan DEF and the routed DEF of this run are
the same byte for byte as those that release 1.1's sources built, and every
sign-off figure and project figure above equals run 11's. The layout picture
(``run17_routed.png``) is byte for byte that of runs 09 and 11.

The sign-off's ``lock`` check counts three items: none of the 15 locked
files (both grades' limits, the testbench and its vectors) is missing or
changed, no pending row is off the locked list, and the configuration
includes the locked limits of its name.
