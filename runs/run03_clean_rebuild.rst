Run 03: rebuild from a clean build folder
=========================================

The whole flow ran from an empty build folder, with the GDS merge reading
every cell LEF and the constant outputs and unread inputs listed with their
reasons. The flow took about 90 s from synthesis to GDS on eight threads,
and the whole sign-off 8.5 minutes. Its routed figures equal those of run
02, which shows that the flow repeats at a fixed thread count.

Sign-off passed 26 checks and failed ``ir``, ``drc`` and ``record``::

    FAIL  drc    rule/V7.M7.EN.1: 3 of 'Min. enclosure of V7 by M7 on at least two
                 opposite sides : 11nm' at (56.00, 162.14), (12.99, 162.14), (142.02, 162.14)
    FAIL  ir     drop/VSS: 15.54 % (at most 3), 109 mV at u_mask_acc.u_mask_ram.u_macro

VDD dropped 2.3%. The VSS map had its worst points at every macro and in
the east of the core, which pointed at the grid rather than at the mask
macro alone. The routed DEF held 15 M7 straps on VDD and one on VSS. The
grid builder keeps 48 nm between a strap and an obstruction and drops a
closer strap without a message. A strap on a free M7 track stands 32 nm from
the obstruction of the reserved track beside it, so the paired straps could
not stand; the VDD straps that did stand lay off the track grid. The three
DRC markers lie where an M7 strap ends inside an M8 strap: the generated V7
array fills the M8 strap, and its last cut lies 4 nm from the strap's end.
Run 04 has the fix.
