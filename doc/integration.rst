Akagi-ZRC integration notes
===========================

Akagi-ZRC is one flat ASAP7 block of about 24,000 synthesized cells (27,000 at
1,200 MHz) and six SRAM macros, closed at SS (0.63 V, 100 C) in two speed
grades, 1,000 MHz and 1,200 MHz. Its die is 162.702 x 164.160 um in both. It
has one clock, one synchronous reset and two modes, ``func`` and ``shift``.
*Akagi-ZRC interface* defines the ports and their behaviour, and *Akagi-ZRC
plan* the floorplan, power grid, clock tree, the grades and the ECO flow. The
sections from Views to Estimates describe the 1,000 MHz grade, with figures
from run 17, its release run of release 1.2 (commit fd333fd), unless another
run is named; its layout is that of runs 09 and 11, and every figure equals
run 11's. Section The 1,200 MHz grade gives the second grade, from run 18 on
the same commit, and what a top changes when it swaps grades. Release 1.3.1's
layouts move none of those figures by more than the amounts that section
Release 1.3.1 gives, and section Release 1.4 gives the figures of release 1.4,
which is built again from the RTL. Section Release 1.6 gives what release 1.6,
built again from the RTL with lower power, changes for a top, and section
Release 1.7 what a top sees of the wide-memory derivative, a third build of
the same RTL with five macros in the 1,000 MHz grade's outline and pins.
Section Release 1.8 gives what changes for a top in release 1.8, which
builds all three again from the RTL.

Release 1.8
-----------

Release 1.8 (runs 52, 53 and 54) builds the 1,000 MHz grade, the
1,200 MHz grade and the wide-memory derivative again from the RTL. What a
top sees change, against release 1.7 (runs 43, 44 and 45):

- Function: a tile of a single depth leaves as the four-beat compressed
  record of one plane, ``meta_last`` on the fourth beat, where release 1.7
  sent one beat of status 3 with the depth at bits 55:32 (*Akagi-ZRC
  interface*, sections Outcomes and Metadata records). Status 3 is never
  sent. Every other record and port transfer is as before, and the
  workload still takes 72 cycles a tile.
- RTL simulation: every assertion of the RTL is disabled while
  ``scan_en`` is high, so a chip simulation can shift through the block's
  RTL.
- Pins, outline and abstract: the same pin table and outline, and the same
  848 open reserved M7 tracks. The 1,200 MHz grade's and the derivative's
  abstracts have the size and every pin of the 1,000 MHz grade's
  (``check-abstract-grades``).
- Scan: the same 16 chains of 568 or 569 flip-flops on the same ports,
  stitched again from the new placements.
- Spares: 28 clusters at 1,000 MHz, 27 at 1,200 MHz and 29 in the
  derivative, each the 27 sites of the grade's table and one for each
  control register out of their reach (*Akagi-ZRC plan*, section Spare
  cells). The names of the table's clusters are kept, and every spare is
  free.
- Timing and views: every view is delivered again. Setup at SS is
  +90.5, +78.5 and +84.4 ps, and hold +29.3, +24.4 and +29.0 ps at SS and
  +10.0, +9.9 and +9.6 ps at FF. With the top's M7 wires setup is +42.38,
  +63.27 and +44.90 ps and hold +9.37, +9.62 and +8.99 ps, and with the
  clock tree split setup is +13.95, +34.68 and +19.16 ps and hold +6.83,
  +7.26 and +7.52 ps. The figures with the top's wires and with the split
  are lower than release 1.7's in setup (+58.53, +76.19 and +61.22 ps with
  the wires, +30.55, +52.50 and +36.69 ps with the split). The split ECO
  aims at 10 ps of setup (60 ps at 1,200 MHz) and 7.5 ps of hold: the
  1,000 MHz grade and the derivative reach the setup aim and the
  derivative alone the hold aim. The check after the final stage holds
  each bound to 0, and every build passes it.
- Power on the workload at TT: 43.70, 53.12 and 37.81 mW, against 43.71,
  52.93 and 37.86 mW; leakage 0.789, 0.794 and 0.535 mW.
- Drop (estimates): 1.56%, 1.86% and 1.57% on VDD and 1.01%, 1.21% and
  1.02% on VSS, the worst spot of each rail at the mask macro.

Release 1.7
-----------

Release 1.7 adds the wide-memory derivative ``akagi_zrc_wide`` (``make
GRADE=wide``), the 1,000 MHz grade with its depth store in two 256x256
macros (*Akagi-ZRC plan*, section Wide-memory derivative), and keeps
release 1.6's two grades as they were. What a top sees of the derivative,
against the 1,000 MHz grade of release 1.6 (run 40):

- Function, ports and rate: the same. The locked testbench passes on the
  derivative's RTL, and the workload takes 72 cycles a tile.
- Pins, outline and abstract: the same. The derivative's abstract has the
  size and every pin of the 1,000 MHz grade's abstract
  (``check-abstract-grades``), and the same 848 reserved M7 tracks are
  open, so a top can take either block without moving a wire.
- Macros: five instead of six. Two ``fakeram7_256x256``
  (``u_depth_port.g_wide.u_depth_ram_even.u_macro`` and
  ``u_depth_ram_odd``) stand where the outer macros of the grade's pairs
  stand, and the candidate and mask macros are where they were.
- Power on the workload at TT: 37.86 mW against 43.71 mW. The macros'
  Liberty part is 29.55 mW against 35.26 mW, since two clock pins fewer are
  charged on every cycle and two macros' leakage of 0.129 mW each is gone.
  The standard cells take 8.31 mW against 8.44 mW. Leakage in all is
  0.531 mW against 0.788 mW.
- Timing: setup +86.6 ps at SS, hold +34.1 ps at SS and +9.9 ps at FF; with
  the top's M7 wires +61.22 and +9.62 ps, and with the clock tree split
  +36.69 and +7.39 ps (run 40: +58.53 and +8.83, +30.55 and +7.53 ps).
- Drop: 1.57% on VDD and 1.02% on VSS (estimates, with 6 mW drawn from
  each 256x256 macro and 3 mW from the others). The worst spot of each rail
  is still at the mask macro.
- Scan: the same 16 chains of 568 or 569 flip-flops on the same ports.
- Spares: 30 clusters of the same kinds, all free: the grade's 27 under the
  same names, eight of them moved clear of the wide macros, and three more
  for the fetch unit's control registers below the even macro.
- Views: the same set (GDS, LEF abstract, netlist, SPEF, SDC of both modes,
  Liberty at SS, TT and FF), built from the derivative's database.

In the two grades, only the names of the four 256x128 depth macros change,
which now stand in a generate block
(``u_depth_port.g_pairs.u_depth_ram0.u_macro`` to ``u_depth_ram3``), and
with them the names of their clock buffers and nets
(``clkbuf_macro_u_depth_port_g_pairs_u_depth_ram0_u_macro``). Every other
instance, net, shape and figure is release 1.6's.

Release 1.6
-----------

Release 1.6 (runs 40 and 41) builds both grades again from the RTL, with
ECO 2 in the sources and the standard cells' workload power cut by about a
quarter (*Akagi-ZRC plan*, sections Evaluation pipeline, Memories, Packer,
Spare cells and Timing budgets). What a top sees change, in either grade:

- Function: every record and every port transfer is release 1.5's, with
  one difference in time. A tile whose first candidate's plane is read
  together with its first depth read (a tile that starts on an idle block,
  or one fitted while the tile ahead evaluates its last candidate) starts
  its evaluation up to two cycles later, and its record, and what follows
  it, leaves that much later. *Akagi-ZRC interface* fixes no such latency,
  and the sustained rate stays one tile in 72 cycles at 16 lanes.
- Pins, outline and abstract: nothing. Each grade's abstract has the size
  and every pin of release 1.5's abstract of that grade, and the same 848
  reserved M7 tracks are open.
- Scan: the same 16 chains on the same ports, now of 568 or 569 flip-flops
  each (9,103 in all, against 9,838), since the lanes lost 768 pixel
  registers and gained 32 match delay registers.
- Power: standard cells 8.44 mW at 1,000 MHz and 10.79 mW at 1,200 MHz on
  the workload at TT, against 11.49 and 14.45 mW; sign-off's ``power_mw``
  43.7 and 52.9 mW. The macros' figure hardly moves (35.26 and 42.15 mW),
  since their views charge the clock pin on every cycle.
- Timing: every view is delivered again. Setup at SS is +86.9 and +83.7
  ps, and the figures with the top's wires and with the tree split stay at
  or above release 1.5's in both grades (runs 40 and 41).
- Leakage: 0.788 and 0.805 mW with the macros, against release 1.5's
  0.790 and 0.817 mW; SLVT cells are 1.62% and 3.02% of the cells.
- Spares: the same 27 clusters of 999 cells under the same names in each
  grade, placed from release 1.5's sites, all free.

Release 1.5
-----------

Release 1.5 (runs 31 and 32) is release 1.4's layout of each grade with
ECO 2 made on it in metal alone, from free spare cells (*Akagi-ZRC plan*,
sections Metal-only ECO and ECO 2). What a top sees change, in either
grade:

- Function: the command port takes a PLANE_LIMIT write of 0, which turns
  recompression off for the tiles accepted after it, and a status 1 record
  of such a tile carries the new ``off`` field at bit 21 (*Akagi-ZRC
  interface*, sections Configuration registers and Metadata records). A
  metadata cache must accept bit 21 set in a status 1 record. Writes of 1
  to 4 and every other record are as before.
- Pins, outline and abstract: nothing. Each grade's abstract has the size
  and every pin of release 1.4's abstract of that grade
  (``check-abstract-grades`` against the release's own build), and the same
  848 reserved M7 tracks are open.
- Views: every hand-off view is delivered again, built from the ECO's
  database (``make handoff``).
- Layers: the change touches M1 to M5 and V1 to V4. The base layers, the
  fill, the clock tree and M6 to M9 with V5 to V8 keep every shape (sign-off
  ``frozen``). No cell was added, removed, moved or resized; 55 and 58 nets
  were routed again.
- Timing, power and drop: as release 1.4 but for the 1,200 MHz grade's
  setup with the top's wires, which moves from +66.63 to +65.83 ps on the
  whole tree and from +45.57 to +44.77 ps with the tree split; in both
  cases the ECO layout's worst path runs from ``meta_ready`` to the enable
  of the packer's output clock gate.
- Spares left for the next change: 932 of 945 spare gates at 1,000 MHz and
  933 at 1,200 MHz stay free, tied and unloaded in their 27 clusters.

Release 1.4
-----------

Release 1.4 (commit 09c4296, runs 28 and 29) is the block of release 1.3.1
built again from the RTL in both grades, with the constant record in the
sources, spare cell clusters, M5 strap pairs at the rail ends beside the
macros, and the split ECO after detailed routing (*Akagi-ZRC plan*, sections
Spare cells, Power grid and Timing budgets). Its behaviour at the ports is
release 1.3.1's. What a top sees change, in either grade:

- Pins and outline: nothing. Each grade's abstract has the size and origin
  of release 1.3.1's abstract of that grade and all 569 pins equal in name,
  direction, layer and shape (``scripts/compare_abstracts.py`` against the
  abstracts of runs 23 and 24), and the 1,200 MHz grade's abstract equals
  the 1,000 MHz grade's (``check-abstract-grades``, run 29). The same 848
  reserved M7 tracks are open, and no shape of the block lies on them (0 of
  22,646 and 21,090 M7, V6 and V7 shapes).
- Views: every hand-off view is delivered again, built by the release runs
  at 09c4296 (``make views``): GDS, LEF abstract, netlist, SPEF, the SDC of both modes and
  Liberty at SS, TT and FF, each corner's view written in a run of its own.
  They differ from flat timing by at most 0.79, 0.57 and 0.46 ps at
  1,000 MHz and 1.47, 1.00 and 0.78 ps at 1,200 MHz. The netlist carries
  the spare cells (names ``spare_*``), whose inputs are tied and outputs
  open.
- Clock: the tree is built again. The registers' insertion at SS spans
  183.5 to 211.4 ps (mean 197.7 ps, skew 27.9 ps) at 1,000 MHz and 185.7 to
  210.1 ps (mean 196.5 ps, skew 24.4 ps) at 1,200 MHz (the project's report
  of the routed tree, runs 28 and 29). A top balances to the views' clock
  latency as before.
- Timing with the top's wires on the reserved tracks:

  =========================================  ===================  ===================
  Case                                       1,000 MHz (run 28)   1,200 MHz (run 29)
  =========================================  ===================  ===================
  reserved tracks empty (sign-off)           +51.9 / +8.5 ps      +91.6 / +8.5 ps
  top's wires, whole clock tree at 0 or 2    +33.38 / +7.15 ps    +66.63 / +7.22 ps
  top's wires, clock tree split              +12.45 / +4.01 ps    +45.57 / +4.08 ps
  =========================================  ===================  ===================

  Each pair is setup at SS and hold at FF. The split ECO holds every split
  bound at 10 ps of setup and 4 ps of hold; release 1.3.1's hold bounds were
  +1.02 and +0.83 ps.
- Power and drop: 46.78 mW and 56.60 mW on the workload at TT, of which
  leakage is 0.790 and 0.817 mW; the 999 spare cells of each grade leak
  0.15 uW at TT by the Liberty's state-independent figures. The static drop
  is 1.56% and 1.01% (1,000 MHz) and 1.86% and 1.21% (1,200 MHz) on VDD and
  VSS, at the mask macro in every case. They are estimates, for the reasons
  of section Estimates.
- Scan: the 16 chains are stitched again from the new placement, 614 or 615
  flip-flops each; ``scan_chains.txt`` of each build lists them, and the
  shift simulation passes all 16 (runs 28 and 29).
- Port budgets: unchanged.

For the block's own next change, the spares stand in 27 clusters of 37
cells in each grade, every cell named ``spare_cNN_...`` and placed
``FIXED`` in the DEF. A metal-only change cuts a spare's input from its
cluster's tie net (``spare_cNN_zero`` or ``spare_cNN_one``), wires it to
the new source and wires the output to its loads, keeping every base layer
and the fill. Every register of ``zrc_cmd``, ``zrc_fetch``,
``zrc_eval_seq``, ``zrc_select``, ``zrc_mask_acc`` and ``zrc_pack`` has a
cluster within 30 um and three within 60 um; the farthest is 28.1 um away
(``zrc_select``, 1,200 MHz). A new net longer than 30 um is driven by an x2
gate, an INVx3 or a BUFx8 of the cluster. ``make pictures-spares`` draws
the clusters, and ``make check-spares`` holds a layout to the plan.

The first such change, ECO 2, lets a PLANE_LIMIT write of 0 turn
recompression off and marks the records of such tiles with an ``off``
field at bit 21 of a status 1 record. Release 1.5 lists it, and its
section below says what a top sees change.

Release 1.3.1
-------------

Release 1.3.1 sends a tile of a single depth as a one-beat constant record
of status 3, with a count of 1 and the depth at bits 55:32. Its layouts are
release 1.2's of each grade with the packer's new logic added in the base
layers (runs 23 and 24; *Akagi-ZRC plan*, section ECO flow). Release 1.3
has the same behaviour at the ports and was made the same way, with smaller
repair buffers on the new nets, and its 1,200 MHz grade was not signed off
(run 20). A top takes release 1.3.1's views in place of release 1.3's.

What a top changes from release 1.2, in either grade:

- Floorplan and wiring: nothing. The abstract check of runs 23 and 24
  (``check-abstract-grades`` on each grade's layout of release 1.3.1) finds
  each abstract of the same size and origin as release 1.2's of its grade,
  with all 569 pins the same in name, direction, layer and shape, and the
  same 848 reserved M7 tracks open. The M7 obstructions follow the new
  routing.
- Views: every hand-off view is delivered again, built by ``make handoff``
  at commit b8dcc52: the GDS, the LEF abstract, the netlist, the SPEF, the
  SDC of both modes, which are release 1.2's constraints, and Liberty at SS,
  TT and FF. The views differ from flat timing by at most 0.79, 0.58 and
  0.47 ps at 1,000 MHz and 1.49, 0.80 and 0.63 ps at 1,200 MHz (runs 23 and
  24). Each corner's view is written in a run of its own.
- Clock: the tree's cells, places and sinks are release 1.2's (sign-off's
  frozen check). The router moved some clock wires near the new cells.
  The project's report of the routed tree gives the registers' insertion
  delays and skews of release 1.2 unchanged, and moves the macros' by
  0.2 ps at most at 1,000 MHz and 0.3 ps at 1,200 MHz, both at the mask
  macro (runs 23 and 24), so the clock tables of this document stand.
- Scan: no flip-flop is added, and the chains and ``scan_chains.txt`` are
  release 1.2's. The shift simulation passes all 16 chains on release
  1.3.1's netlists (runs 23 and 24).
- Timing with the top's wires on the reserved tracks:

  =========================================  ===================  ===================
  Case                                       1,000 MHz (run 23)   1,200 MHz (run 24)
  =========================================  ===================  ===================
  reserved tracks empty (sign-off)           +76.1 / +8.4 ps      +73.8 / +8.5 ps
  top's wires, whole clock tree at 0 or 2    +47.92 / +5.54 ps    +60.14 / +5.43 ps
  top's wires, clock tree split              +26.04 / +1.02 ps    +40.82 / +0.83 ps
  =========================================  ===================  ===================

  Each pair is setup at SS and hold at FF, and every figure is within 1 ps
  of release 1.2's. In release 1.3 the 1,200 MHz grade's worst split setup
  bound ended at a register of the packer's new logic
  (``u_pack.meta_data[36]``, +39.88 ps, run 20); in release 1.3.1 it ends
  at a register of ``zrc_fetch``, as in release 1.2. The 1,000 MHz grade's
  hold at FF, 8.4 ps, is a scan path into the packer from a register output
  that gained loads of the new logic.
- Power and drop: 46.6 mW and 56.5 mW on the workload at TT, and static drops
  of 1.60% and 1.05% (1,000 MHz) and 2.99% and 1.79% (1,200 MHz) on VDD and
  VSS, each within 0.01 of release 1.2's. They are estimates, for the reasons
  of section Estimates.
- Port budgets: unchanged.

Views
-----

``make views`` builds the views from the routed design, under
``build/akagi_zrc`` at ``LANES`` = 16. ``make final`` builds the GDS and the
routed DEF that they come from.

============  ======================================  ======================================================
View          File                                    Made from
============  ======================================  ======================================================
GDS           ``6_final.gds``                         the routed DEF merged with the cells' layouts; the SRAM
                                                      macros are empty cells, since the kit has no layout for
                                                      them
LEF abstract  ``views/akagi_zrc.lef``                 the routed database, with the M7 obstruction cut back
                                                      around each reserved track
netlist       ``views/akagi_zrc.v``                   the routed database, without taps and fill
SPEF          ``views/akagi_zrc.spef``                the kit's RC rules, with the reserved tracks empty
SDC           ``views/akagi_zrc_func.sdc``,           the constraints of each mode as the timer holds them
              ``views/akagi_zrc_shift.sdc``           with the built tree
Liberty       ``views/akagi_zrc_SS.lib``, ``TT``,     mode ``func``, one corner a session, from the
              ``FF``                                  constraints without the port driver
scan chains   ``scan_chains.txt``                     the chain order after placement
============  ======================================  ======================================================

Each Liberty view is written in a session with only its own corner loaded,
because with several corners loaded every view would take the slow corner's
clock-to-output and hide hold misses at the top. The views leave out the
driving cell of the block's constraints, which the timer would otherwise
count into every arc. The SS view is timed with the top's wires present on
the reserved M7 tracks and switching against the block's wires (coupling
doubled), the FF view with them switching along (coupling removed), and the
TT view with the tracks empty.

The views are checked against the layout that they stand for:

- ``make check-view-timing`` times the routed block flat at each corner, with the
  extraction that the view was written from, and compares every port arc of
  the view with it. The worst difference is 0.79 ps at SS, 0.58 ps at TT
  and 0.46 ps at FF, all at ``cmd_data[63]``, against a tolerance of 2 ps.
  The tolerance is twice the largest error seen from the views' own sources:
  the view writer's reduction of the command decode paths (up to 0.95 ps on
  the layout of run 08), interpolation in the output tables (up to 0.45 ps)
  and the views' two decimals. A fault of 20 ps stands well clear of it. Each
  table is compared at the block's own context, an input slew of 0 and an
  output load of 5 fF plus the port's wire.
- The views' setup and hold arcs carry the block's on-chip-variation derate
  but not its clock uncertainty, which the top applies at its own check.
  Their clock-to-output and clock tree arcs carry no derate: a top that
  applies its cell derate (0.95 early, 1.05 late) to the block's arcs sees the
  flat figures, and one that exempts the block sees clock-to-output about
  22 ps early at SS.
- ``make check-abstract`` compares the abstract with the routed DEF: the pins
  in name, layer, edge and shape, the size with the die, and every reserved M7
  track open over the whole block with the layer's spacing on both sides.
  All 569 pins agree, and all 848 reserved tracks are open. The abstract's
  M7 obstructions merge neighbouring block wires, and each carries
  ``DESIGNRULEWIDTH 0.032``, the width of every M7 shape in the block, so a
  router holds them at the minimum spacing and not at the wide-metal
  spacing of 0.072 um.

Pins and layers
---------------

=====  =====  =====  ==========================================================
Edge   Layer  Pins   Ports
=====  =====  =====  ==========================================================
north  M5     335    ``axi_*``, read data over the two lane channels
west   M4     199    ``cmd_*`` to the north, ``clk`` and ``rst_n`` in the
                     middle, ``meta_*`` to the south
south  M5     33     ``scan_*``, each chain's pair side by side
top    M9     2      ``VDD`` and ``VSS`` straps
=====  =====  =====  ==========================================================

*Akagi-ZRC plan*, section Floorplan, lists the span of each group. Signals
route on M2 to M7, and M8 and M9 carry power only.

The top's M7 tracks
-------------------

Every third vertical M7 track belongs to the top over the block's full height,
counting from the first track at x = 0.016 um with a pitch of 0.064 um (848 of
2,542 tracks). The block has no wire, via, pin or supply shape on them, and
the top may route its crossbar on them at the layer's width of 0.032 um. The
block's own M7 wires (6,911 um) and its M7 supply straps run on the tracks
between.

Block timing assumes that the top fills every reserved track over the core. A
wire of the top that switches against a block wire doubles their coupling, and
one that switches with it removes it. ``make m7-coupling`` fills the 824
reserved tracks over the core with wires on a copy of the routed database,
extracts with couplings, and times setup at SS with the data paths' couplings
doubled and hold at FF with them removed, with the clock tree first at factor
0 and then at factor 2. ``make m7-clock-split`` then bounds every one of the
20,613 endpoints with the common part of the tree, the launch branch and the
capture branch each at factor 0 or 2. A setup check's two edges are a cycle
apart, so for setup the common part may also couple differently at each, and
the launch and capture clock paths then take their branches' factors whole.
A port's budget stays at the arrival
that the views give while the capturing or launching register's whole clock
path takes the other factor, because the top times its side against the
views. The block's clock arrival at a register moves by 7.8 to 16.5 ps at FF
between the two factors (16.1 ps at most on the layout of run 08), so hold
repair asks 16 ps more of every input path than the budgets do, and the
bound below checks what remains:

================================================  =========  =========
Case                                              Setup, SS  Hold, FF
================================================  =========  =========
reserved tracks empty (sign-off)                  +76.1 ps    +8.8 ps 
top's wires, whole clock tree at factor 0 or 2    +47.92 ps   +5.54 ps
top's wires, launch and capture branches split    +26.05 ps   +1.00 ps
================================================  =========  =========

The SS and FF Liberty views are written from the extractions with the top's
wires, so a top that uses them already has this coupling in the block's arcs.

Power
-----

``VDD`` and ``VSS`` are M9 straps, 1.6 um wide at a pitch of 21.6 um, over the
full core height (7 for VDD and 8 for VSS). The top connects to them from
above. The block's static drop is held to 3% of 0.7 V on each rail from its M9
pins down, with the workload's power at TT and every macro drawing the 3 mW
that the specification sets. The block reads 1.60% on VDD and 1.05% on VSS.
These are estimates, because the macro power is the specification's figure
and not a model's. The top's own drop to the block's pins adds to these, so
the chip's budget must hold the top's share and the block's together.

Power on the workload is 46.6 mW at TT (sign-off's ``power_mw``). Of it,
35.3 mW is sign-off's macro power (``macro_power_mw``): the six macros'
Liberty power on the workload, about 17.3 mW, plus the 3 mW a macro, 18 mW
in all, that the sign-off limits add for each macro at full access. The
standard cells, clock tree included, take the other 11.3 mW.

Clock
-----

``clk`` enters on M4 on the west edge, between the command and metadata pins.
One tree drives every register, with clock gates inside, and each macro hangs
on that tree through a buffer of its own. The project's clock-tree report
(``5_route_clock_tree.txt``) gives, on the routed design with the reserved
tracks empty:

=======  ===============  =========  =========  ===============  ===============
Corner   Registers (ps)   Mean (ps)  Skew (ps)  Macros (ps)      All sinks, skew
=======  ===============  =========  =========  ===============  ===============
SS       208.9 to 234.0   220.0      25.1       199.6 to 231.1   34.5 ps
TT       154.1 to 173.9   162.8      19.8       147.2 to 172.5   26.7 ps
FF       122.6 to 142.1   131.1      19.5       118.1 to 140.0   24.0 ps
=======  ===============  =========  =========  ===============  ===============

The Liberty views are made with the propagated tree, so their arcs from
``clk`` already hold the insertion delay, and the top must not add it again as
a source latency. The macros' figures rest on their typical-only timing view
at every corner and are estimates.

Metadata records
----------------

The block sends one record a tile on the metadata port, in descriptor
order (*Akagi-ZRC interface*, sections Outcomes and Metadata records). A
compressed tile leaves as four beats, with ``meta_last`` high on the fourth.
A tile of a single depth is compressed like any other fully covered tile,
with one plane whose offset is 64 times the depth and whose slopes are zero.
Uncompressed and read-error tiles leave as one beat, and a read error gives
status 2 whatever the data. Status 3 is never sent.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and the block's neighbours
share it. It has the 500 ps input budget and reaches only the four handshake
registers and the block's reset copy. ``cmd_ready``, ``axi_arvalid``,
``axi_rready`` and ``meta_valid`` are low from the first edge that samples
``rst_n`` low, and every other register with a reset value is reset one edge
later. A transfer at that edge is void on both sides. Commands, reads and
records outstanding at a reset are dropped, and the L2 slice must drop its
outstanding reads too. In the first cycle after the edge that samples
``rst_n`` high, ``cmd_ready`` and ``axi_rready`` are high and a command is
accepted. A reset of one cycle has the full effect. *Akagi-ZRC interface*,
section Reset, gives the rule.

Scan
----

=================  =========================================================
Port               Use
=================  =========================================================
``scan_en``        0 in mode ``func``, 1 in mode ``shift``
``scan_in[i]``     input of chain *i*, held at 0 in mode ``func``
``scan_out[i]``    output of chain *i*, ignored in mode ``func``
=================  =========================================================

The 16 chains hold 568 or 569 flip-flops each, so a load takes 569
shift cycles at 100 MHz (``clk`` at 10 ns). The scan flip-flops have only an
inverted output, so each stage of a chain inverts the data once, and
``scan_chains.txt`` gives the order. In mode
``shift`` every clock gate is open and every macro's chip enable is held low,
so the SRAMs keep their contents. The registers then hold what was shifted
in, so a reset must follow shift before functional use. The RTL's
assertions are disabled while ``scan_en`` is high, so a chip simulation
can shift through the block's RTL without them firing. Every port has a
3,000 ps budget in mode ``shift``. ``scan_en`` changes only between shift
and capture. Sign-off holds it constant in both modes, and the project's
own check times it in mode ``shift``: 6,191.1 ps of setup slack at SS and
64.5 ps of hold slack at FF (run 52). ``make scan-sim`` shifts a pattern
through every chain of the routed netlist.

Port budgets
------------

The top must meet these outside delays in mode ``func``, counted from the
mean clock arrival at the block's registers. Every minimum delay is 0 ps. The
block is timed with a BUFx4_ASAP7_75t_R driving each input and 5 fF on each
output.

==================  ==========================  ============
Group               Ports                       Outside (ps)
==================  ==========================  ============
AXI4 read data      ``axi_r*``                  550
AXI4 read address   ``axi_ar*``                 500
command             ``cmd_*``                   350
metadata            ``meta_*``                  400
reset and test      ``rst_n``, ``scan_*``       500
==================  ==========================  ============

Estimates
---------

These figures rest on a model that is not the silicon's:

- Every path through a macro, and the macros' clock arrivals, use the fakeram
  macros' typical-only timing view at every corner. No port arc of the
  Liberty views passes through a macro. The minimum clock tree path of
  every view ends at the candidate macro's clock pin, so that figure rests on
  its typical pin capacitance. No path through a macro sets a view's minimum
  period (497 ps at most through a macro at SS, against 952 ps overall).
- Power and IR drop use the 3 mW a macro that the specification sets.
- The GDS has no layout inside the macros, so DRC and LVS stop at their
  outlines.
- The coupling to the top's wires assumes minimum-width wires on every
  reserved track over the core, switching at the worst relative phase.

The 1,200 MHz grade
-------------------

``make GRADE=1200 views`` builds the same views under ``build/akagi_zrc_1200``
from the same RTL, constraints, outline and pins at a period of 0.833 ns, with
the grade's flow settings (*Akagi-ZRC plan*, section Speed grades). Every
figure here comes from run 18.

What a top changes when it swaps grades:

- Floorplan and wiring: nothing. ``make GRADE=1200 check-abstract-grades``
  finds the two abstracts of one size and origin, with all 569 pins the same
  in name, direction, layer and shape. Both grades place their pins from one
  table, keep the same 848 reserved M7 tracks open, and have the same M9
  supply straps. The abstracts' M7 obstructions follow each grade's own
  routing and differ, but neither touches a reserved track.
- Views: the grade's GDS, netlist, SPEF, SDC and Liberty at SS, TT and FF
  replace the other's. They are made and checked as for the 1,000 MHz grade.
  The worst differences from flat timing are 1.49 ps at SS, 0.80 ps at TT
  and 0.63 ps at FF, against the tolerance of 2 ps. The grade uses no
  full-adder cell, because the view writer leaves out a full adder's arc from
  its inner carry to its sum (*Akagi-ZRC design review*, row N9).
- Clock: the top's clock at the block's pin has a period of 0.833 ns, and
  its tree balances to this grade's views, whose insertion delay differs
  (table below).
- Port budgets: the same share of the period as the 1,000 MHz grade's, so
  every outside delay is smaller (table below).
- Scan: the same 16 chains on the same ports and 614 or 615 flip-flops each,
  but a different order of flip-flops in each chain, since the netlist
  differs. The test program takes the grade's own ``scan_chains.txt``.
  The project's check times ``scan_en`` in mode ``shift``: 6,050.2 ps of
  setup slack at SS and 52.0 ps of hold slack at FF.
- Power and drop: more power on the same straps (below).

The clock tree from the project's report on the routed design
(``5_route_clock_tree.txt``), reserved tracks empty:

=======  ===============  =========  =========  ===============  ===============
Corner   Registers (ps)   Mean (ps)  Skew (ps)  Macros (ps)      All sinks, skew
=======  ===============  =========  =========  ===============  ===============
SS       178.7 to 209.5   195.0      30.8       191.0 to 208.0   30.8 ps
TT       132.7 to 160.0   145.5      27.3       144.7 to 153.2   27.3 ps
FF       107.8 to 133.9   118.5      26.1       119.1 to 127.2   26.1 ps
=======  ===============  =========  =========  ===============  ===============

Port budgets in mode ``func``, from the mean clock arrival at the registers,
rounded up to 0.1 ps (mode ``shift`` keeps 3,000 ps at every port):

==================  ==========================  ======  ============
Group               Ports                       Share   Outside (ps)
==================  ==========================  ======  ============
AXI4 read data      ``axi_r*``                  55%     458.2
AXI4 read address   ``axi_ar*``                 50%     416.5
command             ``cmd_*``                   35%     291.6
metadata            ``meta_*``                  40%     333.2
reset and test      ``rst_n``, ``scan_*``       50%     416.5
==================  ==========================  ======  ============

Timing with the top's wires on the reserved tracks, as for the 1,000 MHz
grade:

================================================  =========  =========
Case                                              Setup, SS  Hold, FF
================================================  =========  =========
reserved tracks empty (sign-off)                  +74.1 ps    +8.5 ps
top's wires, whole clock tree at factor 0 or 2    +60.19 ps   +5.43 ps
top's wires, launch and capture branches split    +40.87 ps   +0.82 ps
================================================  =========  =========

Power on the workload at TT is 56.5 mW. Of it, 42.2 mW is sign-off's macro
power: the macros' Liberty power on the workload at 1.2 GHz, about 20.6 mW,
plus the 3.6 mW a macro (21.6 mW in all) that the grade's limits add, the
specification's 3 mW scaled with the access rate. The standard cells, clock
tree included, take the other 14.4 mW. The static drop, with the workload's
power and every macro at 3.6 mW, is 2.99% on VDD, at the clock tree's
buffers in the middle of the die, and 1.79% on VSS, against 3% on each rail.
Both figures are estimates, and the VDD margin is thin: the chip's budget
must hold the top's own drop to the block's pins beside it.
