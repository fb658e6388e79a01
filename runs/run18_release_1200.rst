Run 18: release 1.2, the 1,200 MHz grade
========================================

The clean checkout of commit fd333fd of run 17 ran ``make GRADE=1200
signoff`` after run 17 ended. The grade's flow had run at the start of run 17
on other cores (145 s, exit status 0), so this step took the sign-off at the
release bars and every project check with its bad input: 994 s, exit status
0. All 18 bad inputs failed their checks as they must, the grade's abstract
comparison among them. The commit is tagged ``v1.2``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 366 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=28463 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=6499.1 wire_length_um=2.2624e+05 power_mw=56.535 period_ns=0.833 setup_slack_ns=0.074066
      hold_slack_ns=0.008486 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS akagi_zrc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  utilization_start            49.36% of 25315.8 um2 core, 28469 cells, at most 50% in the outline fixed at RTL freeze
    PASS  m7_reserved_tracks           0 of 20873 M7, V6 and V7 shapes of the block on the top's tracks
    PASS SLVT cells are 7.40% of all cells, limit 35.0%
    PASS every broadcast register drives at most 24 loads (worst 23, u_bcast.bc_sy\[22\]$_DFF_P_)
    PASS lane stages within 99.4 ps (520.5 to 619.9), limit 250 ps
    MET  setup at SS, data factor 2, clock factor 2: WNS 60.19 ps, TNS 0.00 ps; without the top's wires 70.60 ps and 0.00 ps
    MET  hold  at FF, data factor 0, clock factor 2: WNS 5.43 ps, TNS 0.00 ps; without the top's wires 10.07 ps and 0.00 ps
    MET  setup at SS with the clock tree split: worst bound 40.87 ps at u_fetch.g_channel[1].beat_q[10]$_DFF_P_/D, 20613 endpoints
    MET  hold  at FF with the clock tree split: worst bound 0.82 ps at u_fitter.g_pair[3].g_channel[1].g_pixel[3].pixel_q[17]$_DFF_P_/SI, 20613 endpoints
    worst difference 1.49 ps at port meta_data[121] min_slew fall: view 42.49, flat 43.98, tolerance 2.00 ps
    pins: 569 in the reference, 569 in the other, 569 equal with 582 shapes
    PASS compare_abstracts: the same macro, size, origin and pins
    scan shift: 16 passed, 0 failed
    staging proof: PASS after 61 s (0), 44 outputs compared, induction depth 2

Sign-off's other items at this layout: hold +27.05 ps at SS, +16.10 ps at TT
and +8.49 ps at FF; static drop 2.985% on VDD, at ``clkbuf_2_2__f_clk``
(100.548, 75.87) um, and 1.79% on VSS; power on the workload at TT 56.5 mW
against the goal of 60 mW; the bench's 12 runs passed at 0.833 ns (the bench
applied 0.834 ns, its half period rounded to the picosecond); mutants 29 of
30 and 20 of 20 in control logic, the survivor again the staging gate's reset
term. The routed DEF is the same byte for byte as run 14's.

The layout picture is ``run18_routed.png``. The continuous-integration run
of the same commit (``.ci/run`` in a clone of its own, with an empty
environment and no home folder) passed its 22 steps in 763 s; the grade's
step proved its placed netlist equal to the RTL.
