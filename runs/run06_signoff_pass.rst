Run 06: whole sign-off passes
=============================

.. image:: run06_routed.png
   :width: 600
   :alt: routed layout of run 06, drawn by make pictures-final

The layout of run 04 was rebuilt from the committed flow after the clock
layer trial of run 05 was reverted. The router's figures after repair
(+63.5 ps setup, +10.0 ps hold) equal those of run 04, so the flow repeats at
its fixed thread count. The whole sign-off ran with ``--record`` and wrote
the figures into ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: bench_cycles_per_tile=72 synth_cells=25499 die_area_um2=26709 cell_area_um2=5583.6
      power_mw=46.597 setup_slack_ns=0.072816 hold_slack_ns=0.009062 timed_endpoints=41220
    SIGNOFF PASS akagi_zrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks then ran on the routed database and netlist, and all
passed:

=================================  ===========  ============
Check                              Figure       Limit
=================================  ===========  ============
SLVT share                         3.06%        35%
broadcast register loads           17           24
lane stage spread                  117.6 ps     250 ps
evaluation latency                 12 cycles    12
block shapes on the top's tracks   0 of 23,152  0
scan shift, chains passing         16 of 16     16
unknown control outputs at reset   0            0
=================================  ===========  ============

The check with the top's wires on the reserved M7 tracks now gives the clock
tree one factor for both early and late paths, timed at 0 and at 2, and the
data nets 2 on late paths and 0 on early ones:

=====================  ================  ===============  ===============
Figure                 Tracks empty      Clock factor 0   Clock factor 2
=====================  ================  ===============  ===============
setup WNS at SS        +63.23 ps         +49.59 ps        +48.65 ps
hold WNS at FF         +10.05 ps         +7.57 ps         +6.58 ps
=====================  ================  ===============  ===============

The worst setup path, ``u_select.pick_best[6]`` to ``u_select.load_slot[3]``,
gains 18.3 fF from the top's wires. The worst hold path starts at
``scan_in[12]``. Not checked: the clock tree's branches at different factors
(estimated by hand on the worst hold path at +4.2 ps), and the windows of the
DRC deck outside the sample that sign-off drew.

Global routing on M2 to M7, with every third M7 track obstructed for the
top, had no overflow at placement or before detailed routing. Usage by
layer:

=====  =====================  ==========================
Layer  Placed design (est.)   Before detailed routing
=====  =====================  ==========================
M2     4.81%                  5.54%
M3     11.27%                 12.64%
M4     13.06%                 14.79%
M5     7.03%                  8.58%
M6     12.82%                 13.56%
M7     2.53%                  0.81%
=====  =====================  ==========================

The fullest spot before detailed routing, at (74.1, 80.9) um over the south
end of ``u_depth_ram1``, asked for 122% of what detailed routing can fill,
and 1.9% of the die was above 100%. Detailed routing ended with no
violation.
