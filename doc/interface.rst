Akagi-ZRC interface
===================

Akagi-ZRC takes tile descriptors on its command port, reads each 8x8 depth
tile from the L2 slice over AXI4, tries to describe the tile with up to four
planes, and sends one record per tile to the compression-metadata cache.
Every port is sampled and driven on the rising edge of ``clk``. The two
speed grades and the wide-memory derivative have this interface alike,
cycle for cycle.

Ports
-----

=================  =====  =====  ==================================================
Port               Dir    Width  Function
=================  =====  =====  ==================================================
clk                in     1      core clock, 1.0 GHz
rst_n              in     1      synchronous reset, active low
cmd_valid          in     1      command offered
cmd_ready          out    1      command accepted when both are high
cmd_data           in     64     command packet
axi_arvalid        out    1      read address valid
axi_arready        in     1      read address accepted
axi_araddr         out    48     tile base address, 256-byte aligned
axi_arlen          out    8      constant 7 (eight beats)
axi_arsize         out    3      constant 5 (32 bytes a beat)
axi_arburst        out    2      constant 1 (INCR)
axi_arcache        out    4      from the configuration in force for the tile
axi_arprot         out    3      from the configuration in force for the tile
axi_arqos          out    4      from the configuration in force for the tile
axi_rvalid         in     1      read data valid
axi_rready         out    1      high in every cycle outside reset
axi_rdata          in     256    one tile row a beat
axi_rresp          in     2      read response of the beat
axi_rlast          in     1      last beat of the burst
meta_valid         out    1      record beat valid
meta_ready         in     1      record beat accepted when both are high
meta_data          out    128    record beat
meta_last          out    1      last beat of a record
scan_en            in     1      scan shift enable, low in functional mode
scan_in            in     16     scan chain inputs
scan_out           out    16     scan chain outputs
=================  =====  =====  ==================================================

All reads use one AXI ID, so the ID signals are left out and read data comes
back in request order. ``scan_en``, ``scan_in`` and ``scan_out`` serve
manufacturing test only and are held at 0 (``scan_en``, ``scan_in``) or
ignored (``scan_out``) in functional mode.

Commands
--------

A command is transferred at every rising edge at which ``cmd_valid`` and
``cmd_ready`` are both high. Commands enter one in-order queue of four
entries. Outside reset, ``cmd_ready`` is low while the queue is full and
high while it has room. ``cmd_valid`` may fall and ``cmd_data`` may change
before a transfer, and only their values at the transfer edge count. Bits 63
to 60 of ``cmd_data`` hold the opcode.

=======  ======================  ==================================================
Opcode   Command                 Fields
=======  ======================  ==================================================
0x1      tile descriptor         bits 39:0 tile address (byte address bits 47:8),
                                 bits 55:40 tag, bits 59:56 ignored
0x2      configuration write     bits 31:0 value, bits 39:32 register index,
                                 bits 59:40 ignored
other    none                    accepted and dropped
=======  ======================  ==================================================

A configuration write takes effect when it leaves the queue. Each descriptor
leaves the queue with a copy of the settings then in force, so a write
changes only the tiles whose descriptors were accepted after it. A write to an
index that is not listed below is accepted and dropped. Outside reset, every
accepted command holds a queue entry until it leaves the queue, and one that
is dropped is dropped as it leaves.

Configuration registers
-----------------------

=====  ===========  =======  ======================================================
Index  Register     Reset    Fields
=====  ===========  =======  ======================================================
0x00   PLANE_LIMIT  4        bits 2:0 the most planes a tile may use. A value of
                             0 to 4 is taken, and 0 turns recompression off. A
                             value of 5 to 7 leaves the register unchanged.
                             Bits 31:3 are ignored.
0x01   AR_ATTR      0        bits 3:0 ARCACHE, bits 6:4 ARPROT, bits 11:8 ARQOS.
                             Bits 7 and 31:12 are ignored. ARCACHE must be an
                             encoding that AXI4 allows, and every field is sent
                             as written.
=====  ===========  =======  ======================================================

AXI4 reads
----------

Each descriptor gives one read of eight 32-byte beats from ``axi_araddr`` =
{tile address, 8'h00}. The descriptor leaves the queue for the read address
register only when one of the 64 depth slots is free, so every read that has
been requested already has room for its data. ``axi_rready`` is therefore high
in every cycle outside reset, and the block never stalls the read data
channel. Every AR field, including ARCACHE, ARPROT and ARQOS, is loaded
together with ``axi_araddr`` and holds while ``axi_arvalid`` is high.
``axi_arvalid`` falls after each handshake and stays low for at least one
cycle between two reads.

Beat *r* of a read (counting from 0) holds tile row *y* = *r*. Pixel *x* of the
row is ``axi_rdata[32x+31:32x]``, and its depth is bits 23 to 0 of that word
(unsigned). Bits 31 to 24 of every pixel are ignored.

The block counts beats and takes exactly eight beats for each read, in the
order of the reads. ``axi_rlast`` is checked against the count and never ends
a burst early or late. A tile is marked as a read error when any of its beats
has ``axi_rresp`` other than OKAY (2'b00), when a beat other than beat 7 has
``axi_rlast`` high, or when beat 7 has ``axi_rlast`` low. A misplaced
``axi_rlast`` therefore marks the tile whose beat carries it, which can be the
next tile when the slice sends ``axi_rlast`` one beat late. A beat that
arrives while no read is outstanding is dropped.

Plane fit
---------

For each tile sixteen candidate planes *c* = 4q + k are derived (q = 0 to 3,
k = 0 to 3). Quadrant q has an outer corner and an inner corner:

====  ============  ============
q     outer corner  inner corner
====  ============  ============
0     (0, 0)        (3, 3)
1     (7, 0)        (4, 3)
2     (0, 7)        (3, 4)
3     (7, 7)        (4, 4)
====  ============  ============

Candidates k = 0, 1 and 2 take the outer corner as anchor (ax, ay), with a
span of 1, 2 and 4 pixels toward the inside of the tile in both x and y.
Candidate k = 3 takes the inner corner as anchor, with a span of 1 toward the
outer corner. The signed spans are sx = +s where the anchor's x is below 4 and
-s otherwise for k = 0 to 2, and the opposite sign for k = 3 (likewise for y).
For example, candidate 5 (q = 1, k = 1) has anchor (7, 0) and reads (5, 0) and
(7, 2), and candidate 3 has anchor (3, 3) and reads (2, 3) and (3, 2).

With anchor depth d0, depth dx at (ax + sx, ay) and dy at (ax, ay + sy):

* slope_x = (dx - d0) * 64 / sx and slope_y = (dy - d0) * 64 / sy, exact for
  these spans;
* offset = d0 * 64 - slope_x * ax - slope_y * ay, the plane's value at pixel
  (0, 0), in 1/64 units;
* the candidate is valid only if both slopes lie in -2^25 to 2^25 - 1
  (26-bit signed). An invalid candidate covers no pixel. The offset of a valid
  candidate always fits in 32 bits signed.

Pixel (x, y) is covered by a valid candidate when
(offset + slope_x * x + slope_y * y + 32) >>> 6, evaluated without overflow as
a signed number, equals the pixel's 24-bit depth. Every valid candidate covers
its anchor and both of its span pixels.

Selection
---------

The selector keeps a set of covered pixels, empty at the start. In each round
it takes the candidate that covers the most pixels outside the set, with ties
going to the lower candidate index, and adds that candidate's pixels to the
set. It stops after PLANE_LIMIT rounds (the value that travelled with the
descriptor), when all 64 pixels are covered, or when no candidate adds a
pixel. A round that adds no pixel takes no plane, and a tile whose descriptor
left the queue under a PLANE_LIMIT of 0 takes no plane at all.

Outcomes
--------

Each tile has exactly one outcome, the first in this table whose condition
holds:

======  ============  =================================================  =====
Status  Outcome       Condition                                          Beats
======  ============  =================================================  =====
2       read error    the tile's read is marked as a read error          1
                      (section AXI4 reads), however well the data fits.
                      The tile stays uncompressed, as in status 1.
0       compressed    the chosen planes cover all 64 pixels              4
1       uncompressed  any other tile                                     1
======  ============  =================================================  =====

Status 3 is reserved and never sent. Under a PLANE_LIMIT of 1 to 4, a tile
of a single depth without a read error is compressed like any other fully
covered tile. Every candidate then has both slopes zero and covers all 64
pixels, so the first round takes candidate 0, and the record has a count of
1, every pixel map entry 0 and plane 0 with an offset of 64 times the depth
and both slopes zero. Under a PLANE_LIMIT of 0, every tile without a read
error is uncompressed, a tile of a single depth included, and a read error
is still status 2. In a compressed tile each pixel is assigned the first
chosen plane, in the order of choice, that covers it.

Metadata records
----------------

Each descriptor gives exactly one record, and records leave in descriptor
order. A beat is transferred at every rising edge at which ``meta_valid`` and
``meta_ready`` are both high. Outside reset, while a beat waits
(``meta_valid`` high and ``meta_ready`` low), ``meta_valid``, ``meta_data``
and ``meta_last`` hold until the beat is transferred. A record has the number of beats that section
Outcomes gives for its status, and ``meta_last`` is high on its last beat.
The length may change from one record to the next, and no beat is lost,
repeated or added where it does.

The record is a 512-bit word R, sent as beat b = R[128b+127:128b]. A status 1
or 2 record is the one beat R[127:0] and holds only the tag, the status and,
in status 1, the off field. Its other bits, the count and the pixel map
among them, are 0.

==========  ==========  ============================================================
Bits of R   Field       Contents
==========  ==========  ============================================================
15:0        tag         the descriptor's tag
17:16       status      the outcome's status (section Outcomes)
20:18       count       planes chosen (1 to 4) in a compressed record, else 0
21          off         1 in a status 1 record whose descriptor left the queue under a
                        PLANE_LIMIT of 0, else 0
31:22       reserved    0
159:32      pixel map   2 bits a pixel, pixel (x, y) at bits 2(8y+x)+33:2(8y+x)+32,
                        holding the choice index (0 to 3) of its plane; compressed
                        records only
243:160     plane 0     offset at bits 191:160, slope_x at 217:192, slope_y at 243:218
327:244     plane 1     the same layout, 84 bits above plane 0
411:328     plane 2
495:412     plane 3
511:496     reserved    0
==========  ==========  ============================================================

Planes are listed in the order of choice. A plane slot beyond the count is
zero. For example, under a PLANE_LIMIT of 1 to 4 a tile with tag 0xC001 and
every pixel 0x0007AEC4 leaves as these four beats, with ``meta_last`` high
on beat 3:

====  ==========================================
Beat  ``meta_data``
====  ==========================================
0     0x0000_0000_0000_0000_0000_0000_0004_C001
1     0x0000_0000_0000_0000_01EB_B100_0000_0000
2     0
3     0
====  ==========================================

Requests on one resource
------------------------

================================================  ==================================================
Case                                              Outcome
================================================  ==================================================
The same tile address in two descriptors          Two reads and two records, each from the data of
                                                  its own read. Nothing is cached or merged.
A configuration write between two descriptors     The first tile uses the old value, the second the
                                                  new one, including the AR fields of a read that
                                                  waits for ``axi_arready``.
Two configuration writes to one register          The later one, in command order, wins.
``meta_ready`` low for a long time                Records wait in order. The search slots, then the
                                                  depth slots, then the command queue fill, and
                                                  ``cmd_ready`` falls. ``axi_rready`` stays high.
``axi_arready`` low for a long time               The read waits with its payload held. The queue
                                                  fills and ``cmd_ready`` falls.
``axi_rvalid`` sparse                             Tiles wait for their data. Records still leave
                                                  in descriptor order.
================================================  ==================================================

Reset
-----

``rst_n`` is synchronous and the block's neighbours share it. The four
handshake outputs (``cmd_ready``, ``axi_arvalid``, ``axi_rready``,
``meta_valid``) are low from the first rising edge that samples ``rst_n``
low. Every other register with a reset value is reset one edge later, from a
copy of ``rst_n`` registered inside the block. Registers without a reset
value (the staging, broadcast and pipeline data registers) are loaded from
their inputs at each edge in reset and hold no specified value until a
transfer loads them. A transfer at the edge that first samples
``rst_n`` low is void on both sides. Commands, reads and records that are
outstanding at a reset are dropped, and the L2 slice drops its outstanding
reads too.

In the first cycle after the edge that samples ``rst_n`` high, ``cmd_ready``
and ``axi_rready`` are high, ``axi_arvalid`` and ``meta_valid`` are low, and
a command offered in that cycle is accepted. The configuration registers are
back at their reset values. A reset of a single cycle has the same effect as
a long one: ``axi_arvalid`` and ``meta_valid`` stay low, and ``cmd_ready`` and
``axi_rready`` are high, in the cycle after it.

The memories are not cleared by reset, because nothing is read before it is
written for the same tile.
