Run 25: the 1,000 MHz grade with spare cells, first sign-off
============================================================

A clean clone of commit b066883 (the merged sources, the slew guard in the
constraints and the first spare-cell placement, without the rail-end straps)
ran ``make signoff``. The flow reached the routed layout with 24 spare
clusters, and sign-off ended ``SIGNOFF FAIL`` with 20 checks passed::

    ERROR rtl          0 of 1 items passed, 7 s
            error run: yosys exited with 1: .../layout/final.v:113477: ERROR: Cannot add cell
            `\spare_c00_tie_high' because a signal with the same name was already created at
            .../layout/final.v:32368.7-32368.25!
    FAIL  parasitics   0 of 3 items passed, 90 s
            fail SS: 48 of 32462 loaded nets have no or partial parasitics (unrouted or open?):
            spare_c00_tie_high, spare_c00_tie_low, spare_c01_tie_high, ...
    FAIL  record       13 of 15 items passed, 0 s
            fail measured: 1 recorded figures were not measured: power_mw
            fail setup_slack_ns: 0.049676, recorded as 0.076072 (within 0.02)
    SIGNOFF FAIL akagi_zrc (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure,
      crossings, power, ir, parasitics, record

The placement stage named each tie net after its tie cell. A Verilog module
gives nets and instances one name space, so every check that reads the
routed netlist (``rtl``, ``structure``, ``crossings``, ``equiv``,
``gatesim``, and ``power`` and ``ir`` through it) stopped, and the SPEF's
name map gave both objects one name, which ``parasitics`` read as 48 nets
without wires. The router had routed all of them. Fix (613c6b3): the tie
nets are named by their value, ``spare_cNN_zero`` and ``spare_cNN_one``.

``record`` compares with the figures of release 1.3.1, whose setup slack at
1,000 MHz was 76.1 ps. The layout with spares reads 49.7 ps. The worst paths
are the fitter's full-adder chains, and the loss came at the clock tree
stage (52.0 ps before the spares and 33.3 ps with them, in the flow's own reports of builds of 86353ce and b066883),
so ``runs/signoff.csv`` takes the new figures from the release layouts.

Two of the project's checks missed. The split check read hold -0.25 ps at
``u_depth_port.u_depth_ram3.u_macro/we_in``, whose launch and capture clocks
part at the root, and ``check-fanout-bad`` passed its broken copy: merging
slope_x copy 2 into copy 3 left the worst register at 24 loads, the limit.
The split ECO (40b2302) and a stronger bad input (c2afaf3) followed. The
other 16 bad inputs failed as they must, and the spare check did not yet
exist.
