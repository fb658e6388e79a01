Run 04: power grid repaired
===========================

Each M7 strap now stands alone in the middle of the gap between two reserved
tracks, 64 nm from each obstruction, and VDD and VSS alternate every
2.688 um. The floorplan stops when a strap of either net is missing or
covers a reserved track; a copy with the straps moved 32 nm to the west
stopped there with "the grid builder left out M7 straps of VDD". The V7
arrays stop at 20 rows, which leaves 43 nm between the last cut and the
strap's end.

=======================  ===================  ===================
Figure                   Run 03               Run 04
=======================  ===================  ===================
M7 straps, VDD and VSS   15 and 1             30 and 29
IR drop, VDD             2.3%                 1.60%, 11.2 mV
IR drop, VSS             15.54%, 109 mV       1.05%, 7.4 mV
DRC markers judged       3                    0
setup slack at SS        +77.7 ps             +72.8 ps
hold slack, worst        +8.9 ps              +9.1 ps (FF)
=======================  ===================  ===================

Sign-off passed every check but ``record``, which needs a recorded run.
The deck ran on a sample of the die's windows, 58 of 289 in run 03, so
markers elsewhere are not ruled out by this run alone.
