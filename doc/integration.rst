Akagi-ZRC integration notes
===========================

Akagi-ZRC is one flat ASAP7 block of about 25,500 cells and six SRAM macros,
closed at 1.0 GHz at SS (0.63 V, 100 C). Its die is 162.702 x 164.160 um
(run 03). It has one clock, one synchronous reset and two modes, ``func`` and
``shift``. The ports and their behaviour are defined in *Akagi-ZRC
interface*, and the floorplan, power grid and clock tree in *Akagi-ZRC plan*.

Deliverables
------------

``make final`` builds the routed design and its GDS, and ``make views``
builds the abstract and the timing views from that design. At ``LANES`` = 16
both write under ``build/akagi_zrc``. The views below were built from the
routed design of run 06.

============  ======  ===================================  ==============================
View          Target  File                                 Notes
============  ======  ===================================  ==============================
GDS           final   ``6_final.gds``                      SRAM macros are empty cells,
                                                           the kit has no layout for them
routed DEF    final   ``6_final.def``
scan chains   final   ``scan_chains.txt``                  chain order, from placement
LEF abstract  views   ``views/akagi_zrc.lef``              reserved M7 tracks left open
Liberty       views   ``views/akagi_zrc_SS.lib``, ``TT``,  mode ``func``
                      ``FF`` alike
netlist       views   ``views/akagi_zrc.v``                without taps and fill
SPEF          views   ``views/akagi_zrc.spef``             the kit's one set of RC rules
SDC           views   ``views/akagi_zrc_func.sdc``,        as the timer holds them with
                      ``views/akagi_zrc_shift.sdc``        the built tree
============  ======  ===================================  ==============================

Each Liberty view is made in a session of its own, because with several
corners loaded every view would take the slow corner's clock-to-output. The
Liberty views leave out the port driver of the block's constraints. The SS
view is timed with the top's wires present on the reserved M7 tracks and
switching against the block's wires (their coupling doubled), the FF view
with them switching along (coupling removed), and the TT view with the
tracks empty. The SPEF view is the extraction with the tracks empty. The
macros have a typical timing view only, so every arc through them is an
estimate.

Pins and layers
---------------

=====  =====  =====  ==========================================================
Edge   Layer  Pins   Ports
=====  =====  =====  ==========================================================
north  M5     335    ``axi_*``, read data over the two lane channels
west   M4     199    ``cmd_*`` to the north, ``clk`` and ``rst_n`` in the
                     middle, ``meta_*`` to the south
south  M5     33     ``scan_*``, each chain's pair side by side
=====  =====  =====  ==========================================================

The spans of each group are listed in *Akagi-ZRC plan*, section
Floorplan. The block routes signals on M2 to M7 and uses M8 and M9 for power
only.

Every third vertical M7 track belongs to the top over the block's full
height, counting from the first track at x = 0.016 um with a pitch of
0.064 um, which is 848 of 2,542 tracks in run 03. The block has no wire, via,
pin or supply shape on them. The top may route its crossbar wires on these
tracks at the layer's width of 0.032 um. The abstract cuts its M7 obstruction
back to leave each reserved track open with 0.048 um on either side of its
centre, and ``make views`` fails if any M7 shape of the abstract reaches one.
The block's own M7 wires, 6,911 um in run 06, run on the tracks between.

Power
-----

``VDD`` and ``VSS`` are M9 straps, 1.6 um wide at a pitch of 21.6 um, over the
full core height (7 for VDD and 8 for VSS). The top connects to
them from above. The block's static drop is held to 3% on each rail, from its
M9 pins down, with every macro drawing 3 mW, and run 06 read 1.60% on VDD
and 1.05% on VSS (estimates, since the macro power is the specification's
figure). The top's own drop to those pins adds to the block's, so
the chip's budget must hold the top's share and the block's 3% together.

Clock
-----

``clk`` enters on M4 on the west edge, between the command and metadata
pins. One tree drives every register, with clock gates inside, and each macro
hangs on that tree through a buffer of its own. On the routed design of run
06 the registers' mean clock latency is 220.3 ps at SS (208.7 to 234.2 ps)
and 131.7 ps at FF (122.0 to 142.8 ps). The Liberty views are made
with the propagated tree, so their arcs from ``clk`` already hold the
insertion delay, and the top must not add it again as a source latency.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and the block's neighbours
share it. It has the 500 ps input budget and reaches only the four handshake
registers and the block's reset copy. ``cmd_ready``, ``axi_arvalid``,
``axi_rready`` and ``meta_valid`` are low from the first edge that samples
``rst_n`` low, and every other register is reset one edge later. A transfer
at that edge is void on both sides. Commands, reads and records outstanding at
a reset are dropped, and the L2 slice must drop its outstanding reads too. In
the first cycle after the edge that samples ``rst_n`` high, ``cmd_ready`` and
``axi_rready`` are high and a command is accepted. A reset of one cycle has
the full effect. *Akagi-ZRC interface*, section Reset, gives the rule.

Scan
----

=================  =========================================================
Port               Use
=================  =========================================================
``scan_en``        0 in mode ``func``, 1 in mode ``shift``
``scan_in[i]``     input of chain *i*, held at 0 in mode ``func``
``scan_out[i]``    output of chain *i*, ignored in mode ``func``
=================  =========================================================

The 16 chains hold 614 or 615 flip-flops each in run 03, so a load takes 615
shift cycles at 100 MHz (``clk`` at 10 ns). In mode ``shift`` every clock gate
is open and every macro's chip enable is held low, so the SRAMs keep their
contents. Every port has a 3,000 ps budget in that mode. ``scan_en`` changes
only between shift and capture.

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

Open items
----------

* Coupling to the top's wires on the reserved M7 tracks is checked with one
  factor for the whole clock tree at a time. Setup and hold meet with
  48.65 ps and 6.58 ps to spare (run 06).
* The sign-off passed on run 06 and again on run 07, a clean rebuild. The
  DRC deck runs on a sample of the die's windows, and the kit has no LVS
  deck, so LVS traces metal to the cells' pins only.
