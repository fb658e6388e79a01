Akagi-ZRC plan
==============

Akagi-ZRC is the depth-tile plane recompressor of one raster partition. It
reads decompressed 8x8 tiles of 24-bit depth from the L2 slice, fits up to
four planes to each tile, and writes a compressed or uncompressed record to
the compression-metadata cache. It is one flat block in ASAP7, closed at
1.0 GHz at the SS corner (0.63 V, 100 C) with hold also checked at FF. The
ports, commands, arithmetic and records are defined in the interface
specification (doc/interface.rst). This page is the implementation
specification: units, pipeline, memory schedules, floorplan and clocking.

Function and throughput
-----------------------

A tile passes through the units in order, and every unit keeps tiles in
descriptor order:

===============  ==============================================================
Unit             Job
===============  ==============================================================
zrc_cmd          command port, four-entry in-order queue, settings
zrc_fetch        64 depth slots in a ring, AR issue, R beats, row pairing, read
                 status, slot side table (tag, plane limit, error)
zrc_depth_port   one schedule for the four depth macros and their read register
zrc_fitter       reads a filled tile, derives 16 planes, writes them to the
                 candidate macro, allocates search slots
zrc_eval_seq     issues a tile's evaluation reads, owns the candidate macro port
zrc_bcast        staging and broadcast registers of the plane under test, and
                 their copies
zrc_row_base     offset + slope_y * y + 32 for the rows of each read
zrc_lane         one pixel test (LANES instances)
zrc_mask_acc     gathers match bits into 64-bit masks, owns the mask macro port
zrc_select       greedy selection over one tile's 16 masks held in a local file
zrc_pack         reads the chosen planes, builds and sends records, frees
                 search slots
===============  ==============================================================

The four depth macros share one single port, and that port sets the
throughput. At 16 lanes one read gives 16 pixels (two rows), so a candidate
takes 4 reads and a tile takes 4 fill writes, 4 fitter reads and 64
evaluation reads, 72 cycles. At 8 lanes each read feeds one row to the lanes,
and a tile takes 4 + 4 + 128 = 136 cycles. The port never idles while a
fitted tile waits, because the next tile is fitted while the current one is
evaluated.

Sizing parameter
----------------

``LANES`` is 8 or 16. At 16, lane *i* tests pixel (x = i mod 8, y = 2p + i/8)
of the read of row pair *p*. At 8, lane *i* tests pixel (x = i, y = 2p + h),
where *h* is the half of the read, and each row pair is read twice (h = 0,
then h = 1). 32 lanes are not built, because a read holds only 16 pixels.

Memories
--------

Every macro sits behind a wrapper that holds chip enable low while
``scan_en`` is high. A read presented in cycle *t* (address at the pins,
sampled at the end of *t*) gives data in cycle *t* + 1.

==============  ===============  ================================================
Instance        Macro            Contents and address
==============  ===============  ================================================
u_depth_ram0    fakeram_256x128  address {depth slot, row pair p}; rows 2p, x 0-3
u_depth_ram1    fakeram_256x128  rows 2p+1, x 0-3
u_depth_ram2    fakeram_256x128  rows 2p, x 4-7
u_depth_ram3    fakeram_256x128  rows 2p+1, x 4-7
u_cand_ram      fakeram_256x128  address {search slot, candidate}; one plane entry
u_mask_ram      fakeram_256x64   address {search slot, candidate}; coverage mask
==============  ===============  ================================================

A depth word holds four pixels of 24 bits, pixel *j* at bits 24j+23:24j.
Bits 127:96 are written as 0.

A candidate entry holds the plane and the tile's side information, which
the packer reads back with the chosen planes:

==========  ===============================================
Bits        Field
==========  ===============================================
31:0        offset
57:32       slope_x
83:58       slope_y
84          plane valid
100:85      tag
103:101     plane limit (1 to 4)
104         read error
127:105     0
==========  ===============================================

Mask bit 8y + x is pixel (x, y).

Port schedules
--------------

Each port has one request register at the macro pins. A request granted in
cycle *g* is loaded into it at the end of *g*, the macro samples it at the end
of *g* + 1, and read data is valid in *g* + 2.

================  ======================================  ====================
Port              Order of priority                       Accesses a tile
================  ======================================  ====================
depth             fill write, fitter read, evaluation     4 + 4 + 64 = 72
                  read
candidate         evaluation read, packer read, fitter    16 + 4 + 16 = 36
                  write
mask              evaluation write (booked), selector     16 + 16 = 32
                  read
================  ======================================  ====================

A fill write is always granted, because ``axi_rready`` never falls. Fill
writes come at most every second cycle, so fitter and evaluation reads are
delayed by at most one cycle in two. The evaluation read of the candidate
macro is always granted, and comes once a candidate.

Depth slots and search slots
----------------------------

A depth slot is allocated when a descriptor moves from the queue into the
read address register, and freed when the tile's last evaluation read is
granted. Slots are used in ring order, so four pointers (allocate, fill, fit,
free) describe them. The side table holds each slot's tag and plane limit from
allocation, and its read error flag from the fill.

The R channel is registered at the north pins. The even beat of each row pair
waits in a 192-bit register, and the odd beat and the waiting one are written
together to all four depth macros in the cycle after the odd beat arrives.
The beat count, RLAST check and response check follow the interface
specification. A tile is filled when its fourth row pair is written.

A search slot is allocated when the fitter starts a tile and freed when the
packer has read the chosen planes of that tile. The sixteen search slots are
a ring too. Evaluation, selection and packing take tiles in order, so each
keeps its own pair of counters for depth and search slot.

Fitter
------

The fitter starts when a tile is filled and a search slot is free. It reads
the four row pairs of the tile and registers the 40 anchor and span pixels
(five pixels a channel a read). It then computes one candidate a cycle and
writes it, with the side information, to the candidate macro at the lowest
priority. When the sixteenth write has been granted it reports the tile as
fitted. Slopes come from a shift of the depth difference, which is exact for
spans of 1, 2 and 4, and are negated for a negative span. The offset needs the
products by ax and ay, which are 0, 3, 4 or 7, and so take one adder each.

Evaluation pipeline
-------------------

The sequencer issues a tile's reads in the order candidate 0 to 15 and, within
a candidate, row pair 0 to 3 (at 8 lanes, each row pair with half 0 then half
1). Every read carries a tag down the pipeline: valid, first and last read of
the candidate, row pair, half, candidate index and search slot.

The plane of the next candidate is read from the candidate macro into the
staging register once the second read of the current candidate has been
granted, and the first read of a candidate is not issued before its own plane
read. When the first read of a candidate leaves the first pipeline register
(stage 1), the broadcast registers load the staging register, so they hold
that candidate's plane in the cycle in which its reads enter the lanes. The
row base and the lanes take every coefficient they need in that entry cycle,
and what they computed then travels with the read. A read delayed by a fill
write or a fitter read therefore never mixes two planes. The broadcast
registers change only when a first read enters.

The pipeline runs exactly 12 cycles from a candidate's last depth read
(cycle *t*, address sampled at its end) to its mask write (sampled at the
end of *t* + 12), and it never stalls. There are eleven register stages:

=====  ==============  ===============================================================
Reg    Unit            Work in the cycle before the register loads
=====  ==============  ===============================================================
R1     zrc_depth_port  macro output to the read register at the macro pins
R2     zrc_lane        transport of the pixel into the lane
R3     lane, row base  entry: slope_x * x; slope_y * y and offset + 32
R4     row base        row base = (offset + 32) + slope_y * y
R5     zrc_lane        the three 11-bit slices of row base + slope_x * x, each
                       without carry in; value bits 10:6 against depth bits 4:0
R6     zrc_lane        carry into bits 21:11, compared with depth bits 15:5
R7     zrc_lane        carry into bits 32:22, compared with {3'b000, depth bits
                       23:16}; match bit
R8     zrc_mask_acc    match bits placed into the candidate's 64-bit mask
R9     zrc_mask_acc    mask transport out of the lane channels
R10    zrc_mask_acc    mask transport toward the mask macro
R11    zrc_mask_acc    mask port request register (write data, address, enable)
=====  ==============  ===============================================================

The value is below 2^32 in magnitude for every valid plane, so the lanes add
33 bits. A pixel matches when the value's bits 32:30 are zero and bits 29:6
equal its depth. The mask is ANDed with the plane valid bit, which travels in
the tag from the entry stage, so an invalid candidate writes an all-zero mask.

Lane arithmetic takes five stages (R3 to R7). Each of R5 to R7 adds one
11-bit slice and compares it, so no stage is much shallower than the others
and the slowest and fastest lane stage stay within 250 ps of each other.

Mask port wheel
---------------

A mask write is booked when the last read of a candidate is granted and lands
12 cycles later. The bookings are the valid bits of stages R1 to R10. The
selector may read the mask macro in a cycle only when no booked write enters
the mask request register, so the port never reads and writes in one cycle.
At 16 lanes a tile books 16 of its 72 mask cycles and leaves 56 for the
selector, which needs 16.

Selector
--------

The selector starts a tile when all sixteen of its masks are written. It loads
the masks into a local file of 16 x 64 flip-flops, then runs up to four
rounds of four stages each. The first two stages compute all 16 gains, the
number of pixels of mask AND NOT covered, by 32-bit halves and then their sum.
The third takes the largest gain, ties to the lower index. The fourth adds the
chosen mask to the covered set and writes the round number into the pixel map
for the pixels that it newly covers. Four rounds and the mask load take about
36 cycles, well inside a tile's 72. It stops when
all pixels are covered or the best gain is zero. It always runs up to four
rounds, whatever the plane limit: greedy selection with a limit of *L* picks
the first *L* planes of the four-round result, so the packer applies the
limit.

Packer
------

The packer takes the selector's result (chosen indices, count, full cover,
pixel map), reads the four entries {search slot, chosen index} (index 0 for
unused places) from the candidate macro, and frees the search slot. The
status is read error if the error bit is set, else compressed if the cover is
full and the count is at most the plane limit, else uncompressed. The record
is sent from an output register at the west pins.

Reset
-----

``rst_n`` is sampled into one register, the reset copy. The four handshake
registers reset on the ``rst_n`` pin, and are also forced to their reset-exit
value while the copy is low: ``axi_arvalid`` and ``meta_valid`` low,
``cmd_ready`` and ``axi_rready`` high. Every other control register resets
synchronously from the copy. Data registers have no reset. Each clock gate's
enable includes the reset copy, so a reset reaches every register behind a
gate. A reset of one cycle thus clears the block as a long one does, and no
stale read or record leaves it.

Clocks and test
---------------

There is one clock, ``clk``, with two modes:

=====  ========  =======  ===================================================
Mode   Period    scan_en  Use
=====  ========  =======  ===================================================
func   1.0 ns    0        operation
shift  10.0 ns   1        scan shift through 16 chains
=====  ========  =======  ===================================================

Register groups with a common enable sit behind ``zrc_clock_gate``, whose
test enable is ``scan_en``. All flip-flops become scan flip-flops after the
floorplan and are stitched into 16 chains of equal length by location after
the first global placement.
