Run 02: first routed design and whole sign-off
==============================================

The flow went on through the clock tree, global and detailed routing, fill
and the GDS merge, and the whole sign-off ran on the result in both modes at
every corner. Timing met with +77.7 ps of setup slack at SS and +8.9 ps of
hold slack, and the design failed five checks:

===========  ===============================================================
Check        Cause
===========  ===============================================================
structure    21 constant AXI4 outputs and 68 unread inputs were not listed
ir           15.54% drop on VSS, 109 mV at the mask macro (limit 3%)
drc, lvs     the GDS did not match the database, because KLayout read only
             the technology LEF and placed every flipped cell a row off
record       no recorded figures yet
===========  ===============================================================

Earlier in the same work, two project checks had failed and were fixed in
the RTL before this run. The mutant check failed at its baseline, because the
selector's choice register was written through a variable part-select that
sign-off reads as a negative offset; a constant-index multiplexer per place
fixed it. The broadcast fanout check read 26 loads on one register of the
first routed layout, over the limit of 24. Sharing one slope_x * x product
between the lanes of one column cut the loads to 17 and the registers by
384.
