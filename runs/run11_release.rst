Run 11: release 1.1
===================

A fresh clone of commit 453e1c1 beside the locked sign-off limits ran
``make signoff``: synthesis, the flow to the merged GDS, the routed clock-tree
report, the hand-off views, the whole sign-off at the release bars, and every
project check with its bad input. It took 19.9 minutes and ended with exit
status 0. The commit is tagged ``v1.1``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=25499 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=5590.6 wire_length_um=2.2164e+05 power_mw=46.626 period_ns=1 setup_slack_ns=0.076072
      hold_slack_ns=0.008811 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS akagi_zrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    MET  setup at SS with the clock tree split: worst bound 26.05 ps at u_fitter.f3_product_y[23]$_DFF_P_/D, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 1.00 ps at u_select.pick_best[14]$_DFF_P_/SI, 20613 endpoints
    staging proof: registers outside the fan-out equal in both designs (85 s)
    staging proof: PASS after 61 s (0), 44 outputs compared, induction depth 2

What changed since run 10
-------------------------

Only the clock-split check. A setup check's launch and capture edges are a
cycle apart, and the top's wires on the reserved tracks need not switch alike
at both, so the common part of the clock tree may couple differently at each.
The check now also takes each listed register-to-register setup path with
its whole launch clock path at the launch branch's factor and its whole
capture clock path at the capture branch's factor. The worst setup bound went
from +33.13 ps (run 10) to +26.05 ps, on ``u_fitter.f3_product_y[23]`` from
``u_fitter.f2_factor_y[0]`` with the launch at factor 2 and the capture at
factor 0. Hold launches and captures on one edge and stays at +1.00 ps. The
bad input (coupling five times on late data paths) now fails by -105.54 ps
in place of -90.63 ps.

The RTL, the constraints and the flow are those of runs 09 and 10, and every
other figure came out the same. The layout picture (``run11_routed.png``) is
byte for byte that of run 09. All 17 bad inputs failed their checks as they
must, the staging proof's among them (``FAIL after 55 s``, the counterexample
on ``one_before_reset``).

Sign-off's mutant check again caught 29 of 30 mutants and 20 of 20 in
control logic; its survivor is the staging gate's reset term, which the
staging proof covers.

A clean clone of the same commit passed ``.ci/run`` (21 steps) in 10.0
minutes, run with an empty environment and no home folder.
