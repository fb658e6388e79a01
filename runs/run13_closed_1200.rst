Run 13: first closed layout of the 1,200 MHz grade
==================================================

The flow of commit a429656 ran with ``GRADE=1200`` from synthesis to the
views, with the pins of the pin table and the grade's repair margins (30 ps
after the tree, 50 ps after routing) and data slew limit (90 ps). The whole
sign-off then ran on the layout in the working folder, first without and then
with ``--record`` (commit 8fc57fc holds that record), and the project's checks
ran on it.

Sign-off passed every check but ``record``, which had no row for the grade
yet::

    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=25688 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=6168.2 wire_length_um=2.2571e+05 power_mw=56.3 period_ns=0.833 setup_slack_ns=0.057165
      hold_slack_ns=0.007981 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS akagi_zrc_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the top's wires, setup met by 40.89 ps and hold by 6.62 ps, and with the
clock tree split by 17.40 ps and 1.35 ps. Static drop was 1.91% on VDD and
1.24% on VSS, SLVT 5.74% of cells, the lane stages' spread 97.4 ps, and the
evaluation latency 12 cycles. The two grades' abstracts had the same size and
pins, and the comparison failed on its bad input.

Two project checks did not pass as the grade's targets need:

- ``check-view-timing`` failed at SS and TT. The views gave ``cmd_valid`` a
  hold requirement of 41.67 ps at SS and 36.74 ps at TT, where flat timing
  needs 44.82 ps and 40.62 ps, against a tolerance of 2 ps (FF met, 1.66 ps).
  The port's fastest path runs into a full adder, from its input to its inner
  carry output CON and on to its sum output SN::

      ^ _28790_/Y (AND2x2_ASAP7_75t_L)          21.75
      v _37816_/CON (FAx1_ASAP7_75t_R)          14.84
      ^ _37816_/SN (FAx1_ASAP7_75t_R)           11.90
      ^ load_slew4059/Y (BUFx2_ASAP7_75t_R)     20.29

  The timer follows the arc from CON to SN; the view writer leaves it out and
  takes a slower arc to the sum, so its hold requirement is too small by
  about the difference. The 1,000 MHz grade's ports have no full adder on
  their worst arcs.
- ``check-fanout`` passed at its limit: slope_y bit 9 drove 24 loads.

In a scratch copy the same flow without full-adder cells met the view
tolerance (1.24, 0.74 and 0.59 ps), but the split clock tree then missed
setup by 2.09 ps, from ``u_fetch.reads_outstanding`` to
``u_eval_seq.fitted_count[4]``, which met by 29.91 ps with the whole tree at
one factor. A second copy with repair margins of 40 ps after the tree and
70 ps after routing met every bound; commit 7d53f7f took both changes, and
run 14 is that layout.
