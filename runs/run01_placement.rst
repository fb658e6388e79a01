Run 01: first placement
=======================

The first synthesis at ``LANES`` = 16 gave 26,356 cells, and at 8 lanes
22,760. The RTL was not yet committed; the first committed RTL (8b4c86e),
synthesized again later, gives 26,273 and 22,719. Both lie far below the 50,000 cells that the specification plans, so
the planned size was corrected to the 16-lane count and nothing was padded.

The floorplan stood the four depth macros in facing pairs against the north
edge with a 27 um lane channel in each pair, and reserved every third M7
track for the top. After scan insertion, stitching of 16 chains and
timing-driven placement at 48% start utilization, the slow corner in mode
``func`` read a worst setup slack of -21.8 ps, within the 50 ps (5% of the
period) that the placement stage allows. Global routing of the placed design
had no overflow on any layer.

The floorplan check passed on this design and failed on a broken copy of
it. TNS, hold and area were not kept for this run.
