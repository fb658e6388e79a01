Run 16: the 1,200 MHz grade on commit e677c48
=============================================

The same clean checkout of commit e677c48 as run 15 ran ``make GRADE=1200
signoff`` after run 15, its flow having run beside run 15 on other cores
(119 s). It took 968 s and ended with exit status 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 287 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_tile=72 bench_cycles=23139 synth_cells=28463 die_area_um2=26709 core_area_um2=25316
      cell_area_um2=6499.1 wire_length_um=2.2624e+05 power_mw=56.535 period_ns=0.833 setup_slack_ns=0.074066
      hold_slack_ns=0.008486 timed_endpoints=41220 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS akagi_zrc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 14's, which the record holds. The project's checks
passed and 17 bad inputs failed as they must, but the grade's comparison of
abstracts (``check-abstract-grades``) and its bad input were not among them:
the make file set the list of the grade's own checks below the rule that
takes it, and make expands a rule's prerequisites as it reads them. The
comparison had passed on the same layout in the working folder, and
``make GRADE=1200 equivalence`` proved the placed netlist of this checkout
equal to the RTL (8.3 s) and found the netlist with two address outputs
exchanged unequal. Commit fd333fd sets the list before the rule and adds the
grade's equivalence to CI; runs 17 and 18 are the release runs of that commit.
