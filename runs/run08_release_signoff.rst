Run 08: make signoff from a clean checkout, with every bad input
================================================================

After the checks of run 07 were widened (latency by every read data bit,
``scan_en`` timed in mode ``shift``, the routed floorplan check) and every
check's bad input joined ``make signoff``, a fresh clone of commit 6060fa2
ran ``make signoff`` again. It took 9.3 minutes and ended with exit status
0::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS akagi_zrc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FIGURE eval_latency_cycles 12
    FIGURE slvt_pct 3.06
    FIGURE broadcast_max_loads 17
    FIGURE lane_stage_spread_ps 117.6
    FIGURE m7_coupling_slack_ps 6.58
    FIGURE scan_enable_setup_slack_ps 6123.4
    scan shift: 16 passed, 0 failed

Each bad input failed its check as it must:

=========================  ==============================================  =================================
Check                      Bad input                                       Failure
=========================  ==============================================  =================================
floorplan                  broken copy of the placed design                8 items missed
evaluation latency         13 stages; one macro's data a register longer   13 cycles, both
SLVT share                 every cell swapped to SLVT                      92.27%
broadcast fanout           two slope_x clones merged                       26 loads
lane stages                cells ahead of R6 60% slower                    spread 276.1 ps
M7 coupling                coupling five times on late data paths          setup -58.47 ps
scan shift                 chain 5 broken                                  15 passed, 1 failed
four-state reset           ``cmd_ready`` without reset                     FAIL
clock tree report          the placed design, with no tree                 no tree to read
scan enable                shift clock at 1 ns                             setup missed
=========================  ==============================================  =================================

The layout is the same as in runs 06 and 07, and so are the figures.
``lock`` was not applicable in this run. A clean clone of the same commit
also passed ``.ci/run`` (19 steps) in 3 minutes 53 seconds.
