Run 05: clock kept off M7 (rejected)
====================================

The first check of the routed design with the top's wires on the reserved
M7 tracks read, on the layout of run 04, +35.5 ps of setup at SS and
-1.88 ps of hold at FF, on paths from input ports such as ``scan_in[12]``.
Most of the hold change came from the clock trunk, whose early and late
delays moved apart once the coupling to the top's wires was counted at 0
and at 2. This run tried the obvious cure, clock routing on M4 to M6 only.

===========================================  ============  ============
Figure                                       Run 04        Run 05
===========================================  ============  ============
setup slack after routed repair              +63.5 ps      +48.2 ps
setup at SS with the top's wires             +35.5 ps      +8.7 ps
hold at FF with the top's wires              -1.88 ps      -17.5 ps
===========================================  ============  ============

Kept off M7, the trunk ran on M6 under every reserved track and coupled to
all of them at the crossings, which made matters worse. The change was
reverted. The hold misses were then traced to the check itself: it took the
shared trunk as fast at the port budgets' reference register and slow at the
capture register, which cannot happen at one clock edge. Run 06 gives the
clock tree one factor on both sides, timed at 0 and at 2.

Run 09 corrects that diagnosis for input paths. The top launches its inputs
on its own tree against the arrival that the views give, so it does not
share the block's trunk, and a slowed trunk does reduce hold at the block's
inputs. Run 09 bounds every endpoint with the tree split and repairs input
hold with 16 ps to spare for it.
