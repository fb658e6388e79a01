Run 27: the 1,000 MHz grade on commit c2afaf3, superseded
=========================================================

A clean clone of commit c2afaf3 (spare clusters of 36 cells, the rail-end
straps, the first split ECO, the stronger bad inputs and the figures of
``runs/signoff.csv`` from that layout) ran ``make signoff`` in 1,255 s and
passed: sign-off at the release bars, every project check, and 19 bad
inputs failing as they must::

    SIGNOFF PASS akagi_zrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    MET  setup at SS with the clock tree split: worst bound 11.57 ps at u_fitter.f3_product_y[28]$_DFF_P_/D, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 4.30 ps at u_fetch.g_side[8].side_q[15]$_DFF_P_/SI, 20613 endpoints
    PASS check_spares: 27 clusters of 972 spares placed, tied, unloaded and within reach

The 1,200 MHz grade's run on the same clone was stopped, because a review of
the plan's new sections (*Akagi-ZRC design review*, rows P1 to P10) found
that the spare x1 gates could not drive the new wires that the plan allows,
that the high tie drove 90 inputs, and that the split ECO left the setup of
the registers it padded for hold unguarded. Commit 1b15ce0 changed the
clusters and the split ECO, and release 1.4 comes from runs 28 and 29. This
run is kept as the first complete pass of the 1,000 MHz grade with spares.
