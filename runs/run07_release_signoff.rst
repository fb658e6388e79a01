Run 07: make signoff from a clean checkout
==========================================

A fresh clone of commit d39f1fe ran ``make signoff``: synthesis, the whole flow to the merged GDS, the whole
sign-off, and then every project check on the routed design and netlist. It
took 12.5 minutes on the machine's 15 cores and ended with exit status 0::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS akagi_zrc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    check_floorplan: all items met
    PASS evaluation latency 12 cycles, limit 12
    PASS SLVT cells are 3.06% of all cells, limit 35.0%
    PASS every broadcast register drives at most 24 loads (worst 17, u_bcast.bc_sy\[10\]$_DFF_P_)
    PASS lane stages within 117.6 ps (634.1 to 751.7), limit 250 ps
    PASS setup and hold met with the top's M7 wires at both clock factors (worst slack 6.58 ps)
    scan shift: 16 passed, 0 failed
    reset x: pass

Every figure equals run 06, and ``record`` found all 16 recorded figures
within 2%. ``lock`` was not applicable in this run.

The sign-off's DRC deck checks a sample of 58 of the die's 289 windows. The
deck also ran on the layout of run 06 with three more draws (``--seed`` 2, 3
and 4) and found no marker in any of them. How many windows the four draws
cover together was not counted.
