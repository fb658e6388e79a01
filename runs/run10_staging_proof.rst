Run 10: the staging proof among the checks
==========================================

A fresh clone of commit 6e5d1f9 beside the locked sign-off limits ran
``make signoff``: synthesis, the flow to the merged GDS, the routed clock-tree
report, the hand-off views, the whole sign-off at the release bars, and every
project check with its bad input, the staging proof and its bad input among
them. It took 19.7 minutes and ended with exit status 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 416 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=25499 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=5590.6 wire_length_um=2.2164e+05 power_mw=46.626 period_ns=1 setup_slack_ns=0.076072
      hold_slack_ns=0.008811 ...
    SIGNOFF PASS akagi_zrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    staging proof: frozen has 132 clock gates, 684 registers of 9838 bits, 1667 of them in the staging register's fan-out
    staging proof: registers outside the fan-out equal in both designs (85 s)
    staging proof: PASS after 59 s (0), 44 outputs compared, induction depth 2
    staging proof: FAIL after 59 s (2), 44 outputs compared, induction depth 2
    staging-proof-bad: the proof failed with a counterexample on the AND gate enable, as it must

What changed since run 09
-------------------------

Only the checks. The RTL, the constraints and the flow are those of run 09,
and every figure of the sign-off report, the project's checks and the
routed layout came out the same: the figures line above equals run 09's, and
the layout picture (``run10_routed.png``) is byte for byte run 09's.

``make staging-proof`` now proves that the mutant left by sign-off's mutant
check, the lost reset term of the staging register's clock gate in
``zrc_bcast``, agrees with the frozen RTL at all 44 outputs of the proof (the
block's ports and every macro pin that a macro samples) in every cycle, from
any common start state, with a reset at any time and ``scan_en`` at 0. Its
first part shows the 8,171 register bits outside the staging register's
fan-out equal in both designs. The second part is a k-induction of depth 2
over the remaining 1,667 bits with the invariants of
``tests/proof/staging_invariants.svh``. Sign-off's own mutant check still
reports the mutant as its one survivor (29 of 30 caught, 20 of 20 in control
logic), since it cannot decide it; the project's proof is what covers it.

The bad input of the proof, an AND in place of the reset term's OR, failed
with a counterexample in the second cycle (``one_before_reset``) and an
induction failure (``staging_equal_once_staged``). With it, 17 bad inputs
failed their checks as they must; the other 16 are those of run 09 with the
same results.

A clean clone of the same commit passed ``.ci/run`` (21 steps, the staging
proof and its bad input among them) in 10.1 minutes, run with an empty
environment and no home folder.
