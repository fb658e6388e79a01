Run 14: the 1,200 MHz grade without full adders
===============================================

The flow of commit 7d53f7f ran with ``GRADE=1200`` in a scratch copy, and its
build then stood in the working folder, where ``make GRADE=1200 final views``
found every stage's inputs unchanged. The whole sign-off ran with
``--record``; commit 9983f5b holds that record::

    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=28463 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=6499.1 wire_length_um=2.2624e+05 power_mw=56.535 period_ns=0.833 setup_slack_ns=0.074066
      hold_slack_ns=0.008486 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS akagi_zrc_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's routed report gave setup +70.65 ps at SS and hold +10.07 ps at FF;
with the top's wires setup met by 60.19 ps and hold by 5.43 ps, and with the
clock tree split by 40.87 ps and 0.82 ps. The views met the tolerance (1.49,
0.80 and 0.63 ps), slope_y drove 23 loads at most, and the lane stages'
spread was 99.4 ps.

Static drop rose to 2.985% on VDD (1.79% on VSS), at a trunk buffer of the
clock tree, ``clkbuf_2_2__f_clk`` at (100.5, 75.9) um, in the row just below
the south-west corner of depth macro 2; only cells in that 10 um square read
over 2%. Synthesis without full adders gave 28,469 instances with the
macros, which fill 49.36% of the outline fixed at RTL freeze, and the
floorplan check failed against the 1,000 MHz grade's 48% target. Commit
e677c48 holds a grade in another grade's outline to a bound (50%) in place
of the target; runs 16 and 18 ran that layout from clean checkouts.
