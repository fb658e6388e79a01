Run 26: the 1,200 MHz grade with spare cells and the rail-end straps
====================================================================

A clean clone of commit 74c977b (spare tie nets renamed, the rail-end
straps, 27 clusters, the spare check) ran ``make GRADE=1200 signoff``.
Sign-off passed at the release bars::

    SIGNOFF PASS akagi_zrc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The spare check passed on the routed layout, with 27 clusters of 972 cells,
every input tied and no spare moved since placement, and failed on both of
its bad inputs. Two project checks failed::

    MISS hold  at FF with the clock tree split: worst bound -2.22 ps at u_bcast.staging[83]$_DFF_P_/SI, 20613 endpoints
    FAIL bound with the clock tree split: hold -2.22 ps at u_bcast.staging[83]$_DFF_P_/SI
    MET  setup at SS, data factor 5, clock factor 2: WNS 16.86 ps, TNS 0.00 ps; without the top's wires 71.63 ps and 0.00 ps
    m7-coupling-bad: the check passed a setup factor of 5

The hold miss is a scan hop from ``u_row_base.r3_offset[22]`` with 12.05 ps
of slack, whose launch and capture clocks share only the root buffer; the
split puts the capture branch 14.27 ps later than the launch branch. Eight
endpoints read under 2 ps, every one with its clocks parting at the root
(``clkbuf_0_clk``), and the largest change of a branch at FF was 21.72 ps
against a routed hold margin of 10 ps. The split ECO after detailed routing
(40b2302) pads those endpoints alone.

The coupling check's bad input counted the top's coupling five times on
late paths, and this layout still met setup by 16.86 ps at that factor. It
now counts it ten times (c2afaf3), which misses by 76 ps.
