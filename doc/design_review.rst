Design review
=============

The plan was reviewed twice against the requirements, by reading only. The
first review worked concrete cases through ordinary operation, limits, errors
and mode changes, and budgets. The second added two cases on reset length and
on coupling from the top's wires. Rows N3 and N4 were found later by the
project's checks of the routed design and its views, rows N5 and N6 by
sign-off's mutant check, and rows N7 to N9 by the project's checks of the
1,200 MHz grade's first layouts (runs 12 and 13). Rows E1 to E6 are the
hazards of ECO 1 of release 1.3 (*Akagi-ZRC plan*, section ECO 1), which
sent a tile of a single depth as a one-beat record of status 3, and row E7
was found by sign-off's mutant check of that ECO. Such a tile now leaves as
the compressed record of one plane, and those rows give each case for that
record. Each row gives the failing case, its severity, the fix now in the
specification, and the test, assertion or run that covers it. Bench runs
are named by their plus-arguments, and the sequences of ``test=constant``
(seed 7) by their task names in the testbench. The model's checks are
those of ``make model``, and the vectors those of ``tests/cases``, which
``test=vectors`` runs. Rows S6 and S7 come from a review of release 1.3.1,
and rows P1 to P10 from a review, by reading only, of the plan's sections on
spare cells, the rail-end straps and the split ECO, which release 1.4 added.
Rows S8 and S9 come from a review of release 1.4. Rows F1 to F6 come from a review of
ECO 2 (PLANE_LIMIT 0, patches in ``eco/eco2``) that traced the patched RTL
cycle by cycle and ran a testbench of its own on the simulator; it was made
after the stage's first trial layouts, not before them. Rows M1 and M2 were
found by the metal-only stage's trial runs (run 30). Rows S10 to S13 come from a review
of release 1.5. Rows A1 to A4 come from the review of release 1.6's change
to the evaluation pipeline (the broadcast two cycles earlier, the lanes'
pixel delays removed, gated products), and row B1 from the review of its
change that idles the macros and holds the broadcast for candidates whose
plane is not valid and for packer reads that a record does not use. Each of
those reviews traced the RTL cycle by cycle, ran simulations of its own,
and was made before the first layout that carried the change. Row A5 comes
from a review of release 1.6 after its sign-off. Rows W1 to W7 come from
the review of the wide-memory derivative's plan (two 256x256 depth
macros), by reading the requirements, the plan, the kit's macro views and
the grades' RTL. It worked the cases of a fill beat against a read of the
same macro, a fill and a read of one slot, the fitter's anchor reads, reset
in mid-tile, the macro edge against its channel, the drop at 6 mW a macro
and the spares' reach, and it came before the derivative's RTL was
written. Rows D1 to D7 come from a review of the change that
sends a tile of a single depth as the compressed record and disables the
assertions in shift, by reading the requirements, the plan and the
interface. It worked tiles of a single depth under each plane limit, with
and without a read error, the record's layout, the selector's ties, the
rate at four beats a tile, and reset in mid-record, and it came after the
change's first layouts and before its release runs. The review also found
the cycle at which ``cmd_ready`` rises after a command leaves the queue
unstated, and left ARCACHE encodings that AXI4 reserves unstated beyond the
rule that they must not be written. The interface states neither further.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A configuration write leaves the queue while a descriptor waits at the
       read address register with ``axi_arready`` low. ARQOS changes under a
       pending request, and the tile is read with a setting written after it.
     - serious
     - Every setting that a tile uses leaves the queue with its descriptor.
       All AR fields load with the address and hold while ``axi_arvalid`` is
       high.
     - Bench run ``test=config``. Assertion in ``akagi_zrc`` that the AR
       payload holds while ``axi_arvalid`` waits, and the bench's own port
       check.
   * - R2
     - The slice answers SLVERR with zero data on every beat. Candidate 0
       covers all 64 pixels and the tile would leave compressed with invented
       depth.
     - serious
     - A tile with any response other than OKAY, or a misplaced RLAST, leaves
       as a one-beat read-error record whatever its coverage.
     - Bench run ``test=errors`` (SLVERR and DECERR on one and on all beats,
       planar and zero data, RLAST early, late and missing).
   * - R3
     - A clock gate enabled only by traffic keeps the fill beat counter from
       seeing a reset in the middle of a tile. The next tile's beats land in
       stale rows and the block hangs.
     - serious
     - Every clock gate's enable includes the reset copy.
     - Bench run ``test=reset`` with resets inside each unit's work, then
       normal traffic checked bit-exact. Four-state netlist simulation in
       which no control output is unknown after reset.
   * - R4
     - ``cmd_ready`` loaded high before ``rst_n`` falls stays high in reset.
       Gating the ports with the pin instead makes a pin-to-pin path that
       cannot meet 1 ns.
     - serious
     - The four handshake registers reset on the pin itself, the rest on the
       registered copy. ``cmd_ready`` is high in the first cycle after the
       edge that samples ``rst_n`` high.
     - Bench run ``test=reset`` (reset at each port, command in the first
       cycle after reset). Sign-off timing of ``rst_n`` against its 500 ps
       budget.
   * - R5
     - At 32 lanes a read still holds 16 pixels, so half of the lanes idle,
       and two candidates a read would book two mask writes in one slot.
     - serious
     - ``LANES`` is 8 or 16. The planned size is corrected from the first
       synthesis rather than padded.
     - Cell counts of the first synthesis at 8 and 16 lanes in the plan.
   * - R6
     - A stage after lane entry, or a row-base stage ahead of it, reads the
       broadcast registers while the next candidate's first read follows one
       cycle behind.
     - serious if built
     - The row base and every lane take all coefficients in the entry cycle,
       and the partial results travel with the read. Since release 1.6 the
       entry cycle is the one after q1, in parallel with the depth macro
       access, and the broadcast loads when a first read leaves q1.
     - Bench run ``test=backpressure`` (fill writes and fitter reads between
       a candidate's reads). Assertion in ``zrc_bcast`` that the broadcast
       registers change only when a first read leaves q1; ``make
       eval-checks`` (rows A2 and A3).
   * - R7
     - The fitter's 40 pixels and the write data do not stay on M4 inside
       the channels, so about 750 wires were missing from the M7 budget.
     - moderate
     - The fitter registers its pixels in each channel, and only those cross
       the macros on M6. Write data runs on M3 and M5. M7 is kept for the
       broadcast.
     - Global-route usage and overflow for each layer, at placement and
       before detailed routing (run 06). The floorplan check finds no block shape on the top's M7
       tracks.
   * - R8
     - The mask port was said to have 72 free cycles a tile, but 16 of them
       are booked by writes.
     - minor
     - Corrected to 56 unbooked slots a tile in the plan.
     - Assertion in ``zrc_mask_acc`` that the mask port never reads and
       writes in one cycle.
   * - N1
     - A reset of one cycle clears ``axi_arvalid`` and the reset copy, but
       at the next edge the handshake registers leave reset while the fetch
       state still holds old requests. A stale read or record leaves the
       block, and later tiles get their predecessors' data.
     - serious
     - While the reset copy is low, ``axi_arvalid`` and ``meta_valid`` load 0
       and ``cmd_ready`` and ``axi_rready`` load 1.
     - Bench run ``test=reset`` with a one-cycle reset in mid-traffic.
   * - N2
     - Every block wire on M7 runs beside a reserved track that is empty in
       the block's extraction but carries the top's crossbar wires in the
       chip. A broadcast path that just meets 1.0 ns in the block misses in
       the chip.
     - moderate
     - Timing is closed on a copy of the routed database with the reserved
       tracks filled by temporary wires, their coupling counted at twice its
       value on late paths and taken away on early ones. The delivered
       layout keeps the tracks open.
     - ``make m7-coupling`` on the routed database: a wire on each of the
       824 reserved tracks over the core, coupling doubled on late data
       paths and removed on early ones, the clock tree at one factor on
       both sides (0 and 2). Run 06 met setup by 48.65 ps at SS and hold by
       6.58 ps at FF. The clock tree is kept on M4 to M7, since a tree kept
       under M7 crossed every reserved track and lost more (run 05).
   * - N3
     - The top's wires on the reserved tracks can slow the block's clock tree
       by up to 16.5 ps at FF, while the top launches its inputs against the
       clock arrival that the views give. On the layout of run 08, an input
       path from ``scan_in[12]`` that met hold by 8.93 ps in the block missed
       by 1.88 ps with the capture clock slowed and the port budget held.
     - moderate
     - Hold repair after the tree and after routing asks 16 ps more of every
       input path, by a minimum input delay of -16 ps that only the flow
       sets. Sign-off keeps the specification's budgets.
     - ``make m7-clock-split`` on every setup and hold endpoint, with the
       common part of the tree, the launch branch and the capture branch
       each at factor 0 or 2, for setup the common part also split between
       the two edges, and port budgets held at one factor. Run 11.
   * - N4
     - The abstract merges neighbouring M7 wires of the block into shapes
       wider than the layer's width, and a top's router keeps such shapes
       0.072 um from its wires. 620 of the 848 reserved tracks were closed
       to the top, although no block wire is near them.
     - serious
     - Every M7 shape of the block is of minimum width, which the abstract
       step checks, so the abstract's M7 obstructions carry that width for
       spacing.
     - ``make check-abstract``: pins, size and every reserved track open at
       the spacing that the shapes' width calls for.
   * - N5
     - A one-cycle reset lands while a mask write is booked. Were the mask
       port's enable register not reset, the mask macro would read the
       booked word, which no tile has written yet. No port shows it, so the
       bench did not see the fault (a surviving mutant).
     - minor
     - None in the design, whose enable register is reset. The macro models
       flag a read of a word never written since power-up, and the bench
       places one-cycle resets at every offset through a lone tile's work.
     - Bench run ``test=reset``, first task after power-up, with the macro
       models' check. Sign-off's mutant run of run 09 catches the mutant.
   * - N6
     - A reset lands while no plane waits in the staging register. Without
       the reset term in the staging register's clock gate, the register
       keeps the plane from before the reset, where the unmutated design
       loads the candidate macro's idle output. No port shows a difference,
       so the bench did not see the change (a surviving mutant).
     - none
     - None needed: the register has no specified value until its first
       plane read after the reset, which comes before any read of it. The
       term stays, so that the reset reaches every register behind a gate.
     - ``make staging-proof``: a proof by induction that the design without
       the term agrees with the frozen RTL at every port and at every macro
       pin that a macro samples, from any common start state, with a reset
       at any time. ``make staging-proof-bad`` shows it failing on an AND in
       place of the term's OR.
   * - N7
     - The pins are placed by the flow from each netlist's connections. The
       1,200 MHz grade's netlist put 473 of its pins elsewhere than the
       1,000 MHz grade's, so a top could not swap one grade's abstract for
       the other without moving its wires.
     - serious
     - Both grades place every signal pin from one pin table, written once
       from the 1,000 MHz grade's floorplan (*Akagi-ZRC plan*, section
       Speed grades). The 1,000 MHz grade's floorplan is the same byte for
       byte.
     - ``make GRADE=1200 check-abstract-grades``: size, origin and every
       pin's layer and shapes against the 1,000 MHz grade's abstract;
       ``check-abstract-grades-bad`` fails on a moved pin.
   * - N8
     - At 0.833 ns the port budgets leave 83.5 ps less inside the block for
       ``rst_n`` and the scan inputs. Repair timed without the top's wires
       left weak drivers on those long input nets (a two-fold buffer at
       118 ps slew, a hold delay cell at 380 ps), and with the top's wires
       beside them setup missed by 35 ps, and by 61 ps with the clock tree
       split (run 12).
     - serious
     - The 1,200 MHz grade repairs to a setup margin over sign-off's bar and
       holds data slew to 90 ps in every repair (*Akagi-ZRC plan*, section
       Speed grades).
     - ``make GRADE=1200 m7-coupling`` and ``m7-clock-split`` in the grade's
       ``make signoff``.
   * - N9
     - The view writer leaves out the timing arc inside a full adder from its
       carry output to its sum output, which the timer follows. Where a
       port's fastest path passes a full adder's sum, the view's hold
       requirement is too small: ``cmd_valid`` by 3.15 ps at SS and 3.88 ps
       at TT in the 1,200 MHz grade's first closed layout (run 13), against a
       tolerance of 2 ps.
     - moderate
     - The 1,200 MHz grade uses no full-adder cell, so no path of its views
       meets that arc. The 1,000 MHz grade keeps them: no port's worst arc
       there passes one, and its views meet the tolerance.
     - ``make GRADE=1200 check-view-timing`` at SS, TT and FF.
   * - E1
     - A tile of a single depth whose read has an error response, an early
       or late ``axi_rlast`` or a missing one on any beat. Its data still
       fits one flat plane, and a packer that tests the cover before the
       error bit sends a compressed record of a read in error.
     - serious
     - Status 2 overrides every other outcome, a full cover included
       (*Akagi-ZRC interface*, section Outcomes). The packer tests the error
       bit first.
     - Bench run ``test=constant``, sequence ``constant_read_errors``: codes
       1 to 3 on each of the eight beats, every beat in error, ``axi_rlast``
       early on beats 0 to 6, missing, and one beat late (which marks the
       next tile). The model's checks of a read error on data of a single
       depth at two depths.
   * - E2
     - A one-beat record follows a four-beat record, or the reverse, while
       ``meta_ready`` is low. The beat counter, ``meta_last`` and the end of
       the record must change length from one record to the next without a
       lost, repeated or extra beat.
     - serious
     - A one-beat record ends on its first beat and the beat counter is back
       at 0 for the next record. ``meta_valid``, ``meta_data`` and
       ``meta_last`` hold while a beat waits.
     - Bench run ``test=constant``, sequence ``constant_record_order``: four
       rounds of a mixed order behind a low ``meta_ready``, with waits of 1,
       2 and 5 cycles on each beat and a random ``meta_ready`` in the last
       round, tiles of a single depth expected as four beats. Bench runs
       ``test=limit_zero`` (records of both settings held by
       ``meta_ready``) and ``test=random``.
   * - E3
     - A tile one depth unit off a single depth at one pixel, or one whose
       single plane has one slope zero and the other not, is sent as a tile
       of a single depth.
     - serious
     - The record is now the compressed one, so no term tests the slopes,
       and each such tile gets the record of its own cover.
     - Bench run ``test=constant``, sequences ``near_constant_tiles`` (plus
       and minus one at 12 pixels, limits 1 and 4, wraps at depths 0 and
       0xFFFFFF) and ``single_slope_planes``, every record checked exactly.
       The model's checks of one pixel off at eight places, of four
       single-slope planes, and of 2,000 random tiles, one flat plane
       exactly when flat. Six such tiles and two single-slope tiles under
       each plane limit in the vectors.
   * - E4
     - A tile of a single depth at 0 or 0xFFFFFF, or with one depth bit set
       or cleared alone, gets a wrong plane or is handled as a special case.
     - moderate
     - The record is now the compressed one, whose plane 0 offset is 64
       times the depth, and no field is cut from it.
     - Bench run ``test=one_depth`` (seed 13, in ``make bench-extra`` and
       as the last sequence of ``test=constant``): tiles of a single depth
       at 0, 0xFFFFFF and depths between under each PLANE_LIMIT of 1 to 4,
       each checked for four beats and the exact record. Bench run
       ``test=constant``, sequence ``constant_depths``: 0, 0xFFFFFF, 0 with
       the stencil byte set, and each depth bit set and cleared alone. The
       model's checks of the same depths and bits, and tiles of a single
       depth at 0, 0xFFFFFF and a random depth in the vectors.
   * - E5
     - A reset arrives in the cycle in which a beat of a single-depth tile's
       record is valid, or the first tile after a reset has a single depth.
       A beat counter or status left from before the reset sends a stale
       record or one of the wrong length.
     - serious
     - The packer's sequence registers reset with every other control
       register, so the first record after a reset starts at beat 0.
     - Bench run ``test=constant``, sequence ``constant_resets``: a tile of
       a single depth first after power-up, then four resets of 1 and 3
       edges while its beat is valid, voided or waiting, each followed by a
       tile of a single depth whose command is taken in the first cycle,
       every record expected as four beats.
   * - E6
     - A tile of a single depth under a plane limit of 1 to 4, which a
       misplaced limit test could turn uncompressed.
     - moderate
     - The record is now the compressed one. One plane always suffices, so
       every limit of 1 to 4 leaves the tile compressed.
     - Bench run ``test=one_depth`` (seed 13) under limits 1 to 4. Bench run
       ``test=constant``, sequence ``constant_plane_limits``: limits 1 to 4,
       with junk upper bits, then an ignored write. The workload run's check
       that tiles of a single depth occur and are compressed. The model's
       checks of a tile of a single depth at limits 1 to 4, and such tiles
       under each plane limit in the vectors.
   * - E7
     - ECO 1's status 3 term repeated the limit comparison,
       ``res_count <= limit``, which a count of 1 meets at every limit of 1
       to 4, so sign-off's mutant ``limit[2]`` stuck at 1 there survived
       (survivor 4 of runs 23 to 29).
     - minor
     - The status 3 term is gone, and the compressed term's comparison
       decides a limit of 0 (row F3).
     - Bench run ``test=limit_zero``, in which fully covered tiles under a
       limit of 0 must be uncompressed.

   * - S6
     - The 1,200 MHz grade's slew guard was set in five stages after the
       constraints were read; ``design_1200.json`` repeated ``design.json``
       with no check; the abstracts' comparison was said to run its
       sub-make twice.
     - minor
     - The guard is set once, in the constraints, from a flow-only
       variable. ``design_1200.json`` is made by ``scripts/grade_design.py``.
       The comparison has one phony prerequisite, which make runs once.
     - ``make check-design-grades`` and its bad input in CI; ``make -n
       GRADE=1200 check-abstract-grades check-abstract-grades-bad`` shows
       one sub-make; runs 28 and 29.
   * - S7
     - The base-layer ECO stage takes every fill cell out and fills again
       (57,027 in run 24), so it can't serve a change that must keep the
       base layers.
     - moderate
     - Spare clusters stand in the rows from placement on, for a
       metal-only change of its own stage; the base-layer stage keeps them.
     - ``make check-spares`` on the routed layouts of runs 28 and 29, with
       every spare where placement put it.
   * - S8
     - ``check-spares`` was not among an ECO's checks, so an ECO could use
       or disturb spares unseen.
     - moderate
     - In ECO mode the check holds the layout to the release's placed DEF
       and lists every used spare; it is one of the ECO's checks.
     - ``make ECO=eco2 check-spares`` and ``check-spares-bad`` (a used spare
       moved, a free spare's input open), runs 31 and 32.
   * - S9
     - The split ECO adds hold buffers, which a metal-only change can't.
     - moderate
     - A metal-only ECO runs no repair; a miss is mended with a free spare
       or by the route, or stays listed.
     - The plan, section Metal-only ECO; runs 31 and 32 (no cell added).
   * - F1
     - A PLANE_LIMIT write of 0 right behind a descriptor that waits for a
       depth slot, and right ahead of one.
     - none found
     - The queue pops at its head only, so the waiting descriptor takes the
       old value and the next one takes 0.
     - Traced and simulated by the review; the ECO's bench test
       (``eco/eco2/tb.patch``).
   * - F2
     - Limit 0 in the fitter's and the selector's copies of the setting.
     - none found
     - The value rides in the candidate entry to the packer alone; the
       selector always runs its four rounds and reads no limit.
     - Traced by the review.
   * - F3
     - A tile of a single depth under a limit of 0 must become status 1 with
       count 0, and no compressed or read-error record may carry ``off``.
     - none found
     - A full tile has a count of at least 1, which fails
       ``res_count <= limit`` at 0, so the ``limit[2]`` mutant can change an
       output.
     - Simulated by the review (54 tiles of a single depth under 0); bench
       run ``test=limit_zero``; sign-off's mutant check of ECO 2's patched
       copy caught ``limit[2]`` stuck at 1 (``test=config``, seed 3).
   * - F4
     - ``meta_data`` and ``meta_last`` under ``meta_ready`` low across
       records of both settings.
     - none found
     - The output register loads only on a beat transfer, and the packer's
       limit and error reload only after the record's last beat.
     - Simulated by the review (a 30,000-cycle stall); the ECO's bench test.
   * - F5
     - Scan: a new register or clock gate would stand outside the chains.
     - none found
     - ``off`` is logic alone, and ``meta_data[21]`` is already a scan
       flip-flop, so the change needs no register.
     - ``make ECO=eco2 eco-metal-register-bad``; sign-off ``equiv``.
   * - F6
     - The release's bench, model and vectors take a write of 0 as dropped,
       and the plan and rows E6 and E7 say the limit is 1 to 4.
     - minor
     - The ECO's patches change them, each with its reason.
     - ``eco/eco2`` (tb, model, vectors, design and plan patches).
   * - M1
     - In a packed cluster the ties' wires take the tracks over the cells.
       With every untouched wire held as special shapes, the router found no
       room for several new inputs of one spare (AO221, AND5, OA331) or for
       one pin at all (DRT-0073 at 1,200 MHz), leaving 14 to 171 violations.
     - serious
     - The touched nets, the ties among them, are routed by the router's own
       edit session, which may move a neighbour's wire to make way; the
       stage stops unless the route is clean.
     - Run 30; sign-off ``routing`` and ``lvs`` of the ECO layouts, runs 31
       and 32.
   * - M2
     - Taking the tie branches to the cut inputs out by script opened two
       tie nets whose wires ran through a cut pin.
     - serious
     - The trimming is gone; the edit session routes the ties again.
     - Sign-off ``lvs`` of the ECO layouts, runs 31 and 32.
   * - P1
     - A spare x1 gate driving 60 um of new wire (11.5 fF) takes 100 to
       120 ps with 170 ps of slew at SS, and a metal-only change can't
       resize it.
     - major
     - Each cluster holds two BUFx8 and x2 copies of OA331 and OA332; a new
       net past 30 um is driven by one of them or an INVx3.
     - ``make check-spares`` holds the cluster's kinds; runs 28 and 29.
   * - P2
     - The 60 um bound holds from a changed register to a cluster, not for
       every new net: two clusters in reach of one packer register stand
       84 um apart.
     - moderate
     - The plan states the bound's scope, and a longer net is driven as in
       P1 and timed by the change's own sign-off.
     - None beyond the plan; the next change's sign-off.
   * - P3
     - The split's losses were quoted as one branch's change (22 and
       41 ps), where a path takes both branches (up to 24 and 48 ps).
     - minor
     - The plan and settings quote a path's slack less its bound.
     - The split check's listings of commit 40b2302.
   * - P4
     - Hold padding of the split ECO took 29 to 41 ps of setup from the
       padded endpoints, with nothing to hold their setup bound.
     - moderate
     - Each padded register also gets the setup uncertainty that keeps its
       setup bound at 10 ps.
     - ``make m7-clock-split`` after the final stage, runs 28 and 29.
   * - P5
     - The low tie took 35 inputs and the high tie 90.
     - minor
     - Each input goes to the tie with fewer so far, 63 each.
     - ``make check-spares`` (every input on its own cluster's tie).
   * - P6
     - The spares' share was given as 3.2% and 2.9%; the 1,200 MHz grade's
       is 2.4% of its standard cells.
     - minor
     - The plan gives both shares with their counts and the area shares.
     - ``check-spares`` figures of runs 28 and 29.
   * - P7
     - The cone census left out functions and counts, and the need of a
       tenth did not add up to 42 gates.
     - minor
     - The census is restated from the edit lists of runs 23 and 24, with
       the functions that others stand in for.
     - The plan, section Spare cells.
   * - P8
     - A port short of a split target was passed by with a message.
     - minor
     - The split ECO stops on such a port.
     - None short in runs 28 and 29.
   * - P9
     - The split ECO takes the endpoint's worst slack in the session, not
       the slack of the path that sets the bound, so a bound path with more
       slack than the worst path by the shortfall may be left short.
     - minor
     - None: the check after the final stage judges the real bound, and no
       such case occurred.
     - ``make m7-clock-split``, runs 28 and 29.
   * - P10
     - The reason given for no spare flop (an unbalanced tree) was wrong: a
       used spare flop keeps its clock pin.
     - minor
     - The plan gives the real reason: the clusters join after the chains
       are stitched, so a spare flop would be untested.
     - The plan, section Spare cells.
   * - S10
     - ECO 2's ``limit_zero`` run took the place of ``backpressure`` seed 11
       among sign-off's twelve bench runs, leaving one backpressure run while
       ``reset``, ``errors`` and ``config`` kept two.
     - minor
     - The twelve are chosen by what each reaches (the plan, section
       Verification): ``backpressure`` seed 11 is back, and ``config`` seed
       10, which reaches nothing that the others miss, runs in CI.
     - ``make bench-extra`` and ``bench-extra-bad`` in ``make ci``; sign-off
       ``bench``, ``coverage`` and ``mutants``.
   * - S11
     - ECO 2's change was reviewed after the stage's first trial layouts.
     - minor
     - Each RTL change of release 1.6 was reviewed before the first layout
       that carried it (rows A1 to A4 and B1).
     - Rows A1 to A4 and B1.
   * - S12
     - Five picture scripts repeated one LEF-reading preamble, two repeated
       the display settings, and the metal-only ECO stage repeated the
       base-layer stage's extraction and reports.
     - minor
     - One sourced file serves each block (``flow/lef.tcl``,
       ``flow/picture_cells.tcl``, ``flow/eco_timing.tcl``).
     - Every picture, and both ECO stages' databases and reports, byte for
       byte equal before and after on release 1.5's layouts.
   * - S13
     - ``.ci/run`` took 25 minutes against the 20 that CI aims at.
     - minor
     - The CI steps run in lanes side by side (the two grades' flows, the
       RTL's sign-off, each staging proof), each with its own log and
       verdict.
     - ``.ci/run`` on a clean clone (README, section Status).
   * - A1
     - The first read of a tile fitted during candidate 15, behind a late
       plane read, waits for its plane; no bench run reached that wait, so
       a sequencer that waited only for its own plane read passed all
       twelve runs and wrote a wrong mask.
     - moderate
     - A directed testbench sweeps the second tile's read delay so that
       both late waits occur, at 16 and 8 lanes, and checks every mask
       write.
     - ``make eval-first-read-sim`` and ``eval-first-read-sim-bad`` in
       ``make ci``.
   * - A2
     - Nothing checked the staging timing itself: the RTL's assertions
       restate its own conditions, and a staging register loaded a cycle
       late failed only on records.
     - moderate
     - A checker bound into the design follows the plane's address from its
       request to staging and holds the staged plane to the first read at
       q1 and at e1.
     - ``make eval-checks`` (the twelve runs with the checkers bound) and
       ``eval-checks-bad``.
   * - A3
     - The product registers' clock gates could open on every cycle unseen,
       since ungated registers hold the same values.
     - moderate
     - The checker allows each gate's enable only with a first read in its
       stage, or in reset.
     - ``make eval-checks`` and ``eval-checks-bad``.
   * - A4
     - An RTL assertion that fails makes the simulator exit non-zero while
       the bench still prints ``BENCH PASS``, and sign-off's mutants carry no
       assertions.
     - minor
     - The project's bench steps fail on a non-zero exit as well as on a
       missing ``BENCH PASS``. Sign-off takes no checker bound into the
       design (its ``design`` check refuses a bench that reaches inside), so
       the checkers run in CI only.
     - ``make bench-extra-bad``; the three mutant survivors in row A5.
   * - A5
     - Three mutants of release 1.6's change survive sign-off's mutant check
       (runs 40 and 41): the hold product registers loading on every cycle
       (12), bit 2 of lane 3's hold product inverted (23), and slope_x copy
       0's reset term inverted (92). Each was argued to change no output,
       and none was proved.
     - minor
     - None in the design. Each mutant is proved equal to the RTL at every
       port and macro pin from the first reset on, by induction with
       invariants of its own (``tests/proof``). The proof of mutant 23
       assumes that every valid plane staged from the candidate macro has
       bits 3:0 of its offset and slopes at zero, and proves it of every
       plane written; that a plane read is one written stays argued.
     - ``make survivor-proofs``: 12 by ``survivor-proof-hold_load``, 23 by
       ``survivor-proof-product_bit`` (under the assumption), 92 by
       ``survivor-proof-copy_reset``. ``make survivor-proofs-bad``: the
       hold registers loading with the entry registers, bit 6 of lane 3's
       hold product inverted, and copy 0's reset term taken with AND; the
       testbench fails each, and each proof ends UNKNOWN.
   * - B1
     - Undoing every part of the change that idles the macros and holds the
       broadcast for unused work passed every check, since the RTL's
       assertions are written in terms of the skip terms.
     - moderate
     - The checker states the intent at the macro pins and registers: depth
       chip enable and R1 load equal the read's plane valid bit, the
       coefficients hold for a plane that is not valid, and a packer read
       of a slot that the record cannot hold leaves the candidate macro idle.
     - ``make eval-checks`` and ``eval-checks-bad`` (one bad input for each
       part).
   * - W1
     - The row-1 lane of each x adds the row-0 lane's product (26 to 29
       bits) in R5. With the lanes of the even row in channel A and those
       of the odd row in channel B, 192 product bits would cross the centre
       column inside a lane stage, and the plan counted only the 192 write
       data bits that cross.
     - moderate
     - The plan no longer assigns lanes to channels by row. The placer puts
       each lane where its wires draw it, so either the pixels cross on the
       R1 to lane transport or the products cross inside R4 to R5, and the
       plan counts up to 384 crossing bits beyond the write data.
     - Global route overflow of the derivative's placement, the lane-stage
       check (within 250 ps) and setup on the routed layout.
   * - W2
     - The generate block that holds the four 256x128 macros renames them
       in the grades' netlists, which the sources had kept since release
       1.4.
     - moderate
     - The rename is kept, since a top-level parameter chooses the store.
       Synthesis gives the grades' netlists of release 1.6 with only the
       four macro instances renamed, and the 1,000 MHz routed layout of
       those sources equals run 40's with only those names and the names of
       the macros' clock buffers changed. No release ECO reads the names:
       ECO 2 is part of the sources, and release 1.6 has none.
     - The grades' release runs from the derivative's commit, with their
       netlists and routed DEFs compared with release 1.6's after the names
       are mapped back.
   * - W3
     - The derivative departs from the specification's item 2 (four 256x128
       depth macros, six macros) and from its 3 mW a macro, and the plan
       did not say so.
     - moderate
     - The plan's section Wide-memory derivative states the departure; the
       derivative's limits draw 6 mW from each 256x256 macro.
     - The derivative's sign-off, whose ``ir`` check uses its limits.
   * - W4
     - R1, write data and anchor registers stay grouped by channel half, so
       each clock gate clocks registers beside both macros, and grouping by
       row would cost nothing in enables.
     - minor
     - Not changed in the RTL: regrouping would rename the grades'
       registers. The plan states the cost, a gated net across the centre
       column.
     - The derivative's clock tree report and sign-off's hold and setup.
   * - W5
     - The write data map into the wide words was not stated, and a map
       written by analogy with the read data (even ``wd_in`` =
       ``port_wdata[191:0]``) stores the odd row's x 0-3 where the even
       row's x 4-7 belongs.
     - minor
     - The plan states both macros' ``wd_in`` and R1's map. The bench model
       of the 256x256 macro replaces the word on a write, and sign-off
       corrects the kit's model, which ORs it.
     - The locked bench's twelve runs on the derivative's RTL (sign-off's
       ``bench`` check of the derivative), whose vectors and workload
       compare every tile with the reference model.
   * - W6
     - Six of the 27 spare sites of the 1,000 MHz grade lie inside the
       wide macros or their halos (c12, c15, c18, c21, c25, c26), so the
       count of 27 was asserted, not derived.
     - minor
     - The derivative places the grade's 27 sites, each site inside a
       macro or its halo moved to the nearest free point (eight of them),
       and the placement adds a site for each control register then out of
       reach (three in release 1.7, two in release 1.8): 30 and then 29
       clusters of the same kinds and reach, which its settings give the
       spare check.
     - The derivative's spare check (runs 42 and 45: 30 clusters, run 54:
       29, placed, tied, unloaded and within reach).
   * - W7
     - Text: the macro has 523 signal pins on its edge, not 525; it is
       0.19 um short of twice the 256x128 macro's width; a read cannot
       follow a fill of its own slot; and the top byte of a pixel is not the
       stencil, which is kept elsewhere.
     - minor
     - The plan is corrected.
     - None needed.
   * - D1
     - The plan's model check of tiles of a single depth asked for the
       four-beat compressed record under every plane limit and with a read
       error. Depth 0 under a limit of 4 with an error response on beat 3 is
       status 2 in one beat (section Outcomes), so a correct model would
       fail that check.
     - moderate
     - The plan asks for the compressed record under a limit of 1 to 4
       without a read error, and for the one-beat status 2 record with a
       count of 0 and no off bit under any limit with a read error.
     - ``make model`` (checks of a read error on data of a single depth).
   * - D2
     - The plan let a plane register take the unknown output of a skipped
       read. A tile of a single depth has a count of 1, so slots 1 to 3 are
       skipped, and plane 1's offset would reach bits 275:244 of the record
       where the interface asks for zero.
     - moderate
     - A plane register loads zero for a slot at or beyond the count, as the
       RTL does; the plan says so.
     - Bench run ``test=one_depth`` (seed 13), which checks beats 1 to 3
       exactly, and every compressed record of the other runs.
   * - D3
     - A fully covered tile leaves as one beat in two cases: when its cover
       needs more planes than PLANE_LIMIT allows (three planes under a limit
       of 2), and when its read has an error.
     - minor
     - None. The selector takes at most PLANE_LIMIT planes, so a cover with
       more is not a cover under that limit, and a tile read in error is not
       known to be covered. At the reset value of 4 every fully covered tile
       without a read error leaves in four beats.
     - Bench runs ``test=limit_zero`` and ``test=errors``.
   * - D4
     - The rules that a waiting beat holds and that an accepted command holds
       a queue entry read as if they held through a reset, which drops both.
     - minor
     - Both rules are stated outside reset.
     - Bench run ``test=reset``.
   * - D5
     - The status 1 and 2 beat did not say that the count and pixel map bits
       are 0; a tile of a single depth under a limit of 0 has a count of 1 at
       the selector.
     - minor
     - The interface says that every other bit of the beat is 0.
     - Bench run ``test=limit_zero``, which checks each beat exactly.
   * - D6
     - The plan did not say that the plane registers hold while a stalled
       record waits with the next tile already selected.
     - minor
     - The packer takes the next result only after the record's last beat
       has entered the output register; the plan says so.
     - Bench runs ``test=backpressure`` (seeds 6 and 11).
   * - D7
     - The assertions' disable in shift left open their behaviour in reset,
       in a capture cycle and after shift. In capture and after shift the
       registers hold shifted values, and an assertion can fail.
     - minor
     - The plan states that reset also disables them and that they can fail
       in capture and after shift until the reset that must follow shift.
       No assertion is changed for capture, and a chip's scan simulation
       runs on the netlist.
     - ``make rtl-shift-sim`` covers shift alone.
