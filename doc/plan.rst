Akagi-ZRC plan
==============

Akagi-ZRC is the depth-tile plane recompressor of one raster partition. It
reads decompressed 8x8 tiles of 24-bit depth from the L2 slice, fits up to
four planes to each tile, and writes one record a tile to the
compression-metadata cache: compressed, uncompressed or read error. It is one
flat block in ASAP7, closed at 1.0 GHz at the SS corner (0.63 V, 100 C) with
hold also checked at FF. The ports, commands, arithmetic and records are
defined in *Akagi-ZRC interface*.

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
evaluated. The block therefore sustains one tile every 72 cycles (136 at 8
lanes) while the slice and the metadata cache keep pace with that rate.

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
sampled at the end of *t*) gives data in cycle *t* + 1. Two kinds of read
keep their port cycle with the macro idle: evaluation reads of a candidate
without a valid plane (section Evaluation pipeline) and packer reads of
entries that the record does not use (section Packer). The chip enable at
the pins is then the request register's bit ANDed with the skip term of the
same cycle.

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
103:101     plane limit (0 to 4)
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

The tag stages q1, q2, e1 and e2 are valid while a read stands in the depth
port's request register, in the macro, in R1 and in R2.

The plane of the next candidate is read from the candidate macro into the
staging register once the second read of the current candidate has been
granted. A tile whose first plane no earlier read has taken reads it when the
tile becomes active. When the first read of a candidate leaves q1, the
coefficient registers (offset, slope_y and the slope_x copies) load the
staging register, so the row base and the lane products are computed while
the depth macros are read and are ready when the pixels reach R2. Each read
takes its row base from its own tag in q2, and what was computed for it then
travels with it. The plane valid bit has a register of its own, which loads
from the staging register two cycles later, when the first read leaves e1,
because the mask accumulator's tag line takes it beside each read in e2. A
read delayed by a fill write or a fitter read therefore never mixes two
planes. The coefficient registers load only for a valid plane and otherwise
keep the last valid one, and the valid bit loads for every candidate when
its first read leaves e1.

A candidate without a valid plane (staging bit 84 clear) is evaluated
without its reads being used. Its mask is zero whatever the lanes compute:
every read of the candidate is in e2 with the valid bit of that candidate,
by the staging argument below, so the tag line carries 0 beside each of its
reads to R8, where the match bits are ANDed with the tag's plane bit before
they load a group. The lanes may therefore compute anything for such a
candidate. Its coefficients stay at the last valid plane, and its depth reads
leave the macros idle and R1 holding. Each evaluation read keeps its grant,
its tags and its port cycle. In the cycle a read stands in the depth port's
request register (q1), the macros' chip enable and R1's load take the
read's plane validity from registers that hold it then. A first read takes
the staged bit, which holds its plane from *G* + 1 on (below). A later read
takes the validity that a register in the broadcast took when the
candidate's first read left q1, and that holds until the next candidate's
first read leaves q1, which is after every later read has. Bit 84 is kept
apart from the gated staging register in a register with a plain enable
(``stage_load`` or reset), so the chip-enable path needs no term of the
staging gate. A top-level assertion checks that a read's plane bit in e2
equals the validity that decided its depth read, and one in the broadcast
that the coefficients take every valid plane.

A plane read requested in cycle *P* is in the staging register from *P* + 3.
A first read granted in cycle *G* leaves q1 at the end of *G* + 1, so its
plane must have been requested by *G* - 2, and the sequencer holds a first
read until its plane request is at least two cycles old. The cases are:

- The next candidate's plane is requested in the cycle after the current
  candidate's second read is granted (*G1*). The next first read follows the
  current candidate's last read, at the earliest in *G1* + 3 at 16 lanes and
  *G1* + 7 at 8 lanes, so it never waits.
- A plane read that the tile's first read itself brings, at a tile start
  with no fitted tile waiting, or at candidate 15 when the next tile is
  fitted only after its second read, holds the first read for up to two
  cycles. With fitted tiles queued neither happens, so the sustained rate
  keeps 72 cycles a tile. In the testbench only tile starts on an idle
  sequencer wait, and the workload run waits once, at its first tile.

The wait at an idle start is not removed by loading the staging register
from the fitter's write of the tile's entry 0. That write comes at least 15
cycles before the tile is fitted, because the fitter writes entries 0 to 15
in order, and the sequencer can still be using the staging register then for
the previous tile's last candidate. Reading the entry again on a free cycle of
the candidate port fails in the same case, since the fitter's writes of
entries 1 to 15 can fill every cycle up to the tile's start. Neither removes
the wait at candidate 15 either, so the start stays two cycles behind the
schedule without the wait.

The staging register is written again only by the next candidate's plane
read, requested no earlier than *G* + 2 and so loaded no earlier than the end
of *G* + 4. The coefficient registers take it at the end of *G* + 1 and the
valid bit at the end of *G* + 3, both before it changes.

The pipeline runs exactly 12 cycles from a candidate's last depth read
(granted in cycle *G*, address sampled at the end of *G* + 1) to its mask
write (sampled at the end of *G* + 13), and it never stalls. The pixel passes
eleven registers (R1, R2, R5 to R7, two match delays and R8 to R11), and the
coefficient work in R3 and R4 runs beside the macro access and R1. The Loads
column gives the end of the cycle in which a register takes a read granted in
cycle *G*:

=====  ==============  ======  ========================================================
Reg    Unit            Loads   Work in the cycle before the register loads
=====  ==============  ======  ========================================================
R1     zrc_depth_port  G + 2   macro output to the read register at the macro pins
R2     zrc_lane        G + 3   transport of the pixel into the lane
R3     lane, row base  G + 2   slope_x * x (a candidate's first read only); slope_y * y
                               and offset + 32
R4     lane, row base  G + 3   row base = (offset + 32) + slope_y * y; the lane's
                               product held (a candidate's first read only)
R5     zrc_lane        G + 4   the three 11-bit slices of row base + slope_x * x, each
                               without carry in; value bits 10:6 against depth bits
                               4:0 from R2
R6     zrc_lane        G + 5   carry into bits 21:11, compared with depth bits 15:5
R7     zrc_lane        G + 6   carry into bits 32:22, compared with {3'b000, depth
                               bits 23:16}; match bit
D1,    zrc_lane        G + 7,  match bit delays (``match_delay``), which bring the
D2                     G + 8   bit to the mask accumulator beside its tag
R8     zrc_mask_acc    G + 9   match bits placed into the candidate's 64-bit mask
R9     zrc_mask_acc    G + 10  mask transport out of the lane channels
R10    zrc_mask_acc    G + 11  mask transport toward the mask macro
R11    zrc_mask_acc    G + 12  mask port request register (write data, address,
                               enable)
=====  ==============  ======  ========================================================

slope_x * x is the same for all reads of a candidate, so the lanes'
``r3_product`` and ``r4_product`` sit behind clock gates that open only for a
candidate's first read, and ``r4_product`` holds the product for the last
reads of a candidate while ``r3_product`` already takes the next one. Assertions in the lane check that every valid read finds
the value that ungated registers would hold.

The value is below 2^32 in magnitude for every valid plane, so the lanes add
33 bits. A pixel matches when the value's bits 32:30 are zero and bits 29:6
equal its depth. The mask is ANDed with the plane valid bit, which travels in
the tag from R5 on, so an invalid candidate writes an all-zero mask.

Lane arithmetic takes five stages (R3 to R7). Each of R5 to R7 adds one
11-bit slice and compares it, so no stage is much shallower than the others
and the slowest and fastest lane stage stay within 250 ps of each other.

Mask port wheel
---------------

A mask write is booked when the last read of a candidate is granted and lands
12 cycles later. The bookings are the valid bits of the stages from R1 to
R10. The selector may read the mask macro in a cycle only when no booked
write enters the mask request register, so the port never reads and writes
in one cycle.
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
36 cycles by this count, well inside a tile's 72. It stops when all pixels
are covered or the best gain is zero. It always runs up to four
rounds, whatever the plane limit: greedy selection with a limit of *L* picks
the first *L* planes of the four-round result, and none at a limit of 0, so
the packer applies the limit.

Packer
------

The packer takes the selector's result (chosen indices, count, full cover,
pixel map), reads the four entries {search slot, chosen index} (index 0 for
unused places) from the candidate macro into its four plane registers, and
frees the search slot. The read of entry 0 also loads the tag, the plane
limit and the error bit. The status is then decided in the order of
*Akagi-ZRC interface*, section Outcomes: read error if the error bit is set,
else compressed if the cover is full and the count is at most the plane
limit, else uncompressed. A tile of a single depth takes no term of its own.
Candidate 0 covers it in full with both slopes zero, so it is compressed
with one plane. A full cover has a count of at least 1, so under a plane
limit of 0 the tile is uncompressed, a tile of a single depth included. An
uncompressed record carries the off bit (bit 21), which is set when the
plane limit is 0 and the error bit is clear, so a read-error record never
has it.

Every record waits for the four entry reads, so the packer's sequence and
its cycles up to the first beat are the same for every status. A read whose
entry the record cannot hold keeps its request and grant, but the candidate
macro's chip enable is low in the cycle its request register holds it. That
is a read of slot 1 to 3 that is at or beyond the count or belongs to a tile
whose cover is not full, both known from the selector's held result. The
read of slot 0 always reaches the macro. The third and fourth
reads are also skipped under a read error or a count above the plane limit,
because entry 0's side fields are loaded two cycles after its grant and so
before either of them reaches the request register. The second read of such
a tile still reaches the macro. A skipped read leaves the macro's output
unknown, but a plane register loads zero for a slot at or beyond the count,
and a compressed record skips no slot below its count. A compressed record
then sends four beats and every other record one, and the beat counter is
back at 0 for the next record. The packer takes the selector's next result
only after the record's last beat has entered the output register, so the
plane registers hold while ``meta_ready`` stalls a record. Records are sent from an
output register at the west pins.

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

Size
----

The block is built at ``LANES`` = 16. Synthesis of both widths gives:

=================================  =====  ======  =========  ==========
Run                                LANES  Cells   Registers  Area (um2)
=================================  =====  ======  =========  ==========
run 01, RTL before its commit      16     26,356
run 01, RTL before its commit      8      22,760
commit 8b4c86e, synthesized again  16     26,273  10,222
commit 8b4c86e, synthesized again  8      22,719
run 03 (commit 627b309)            16     25,505  9,838      11,995.1
earlier run of the run 03 RTL      8      22,719  8,634      11,502.6
=================================  =====  ======  =========  ==========

The cell counts include the six macros, and the areas include their
Liberty area of 7,567.7 um2. The standard cells of run 03 therefore take
4,427.5 um2. Neither width comes near the 50,000 cells that the specification
plans. ``LANES`` is set to 16, which is the nearer of the two to that size and
the width that gives the planned throughput of one tile in 72 cycles. The
planned size is corrected to about 25,500 cells, and no logic is added to
reach a size. The sign-off limits take the corrected figure, with a ceiling of
50,000 cells, twice the planned size. After routing, run 03 holds 29,766 standard cells without taps
and fillers, the growth being mostly the clock tree, the scan-enable tree and
port and hold buffers.

Floorplan
---------

The core is sized so that the standard cells and the macros fill 48% of it.
Run 03 synthesizes 4,427.5 um2 of standard cells, and the six macros cover
7,724.6 um2 by their LEF outlines, so the core needs 25,317 um2. Its height is
the square root of that area rounded to a whole number of eight-row groups
(74 groups of 2.16 um), so that macros flush with the north edge keep their M4 pins on
track. The width follows from the area on the 0.054 um site grid. A margin of
2.16 um on every side gives the die. The halos are keep-outs and are not
counted in the utilization.

==================  ==============================================
Item                Run 03
==================  ==============================================
core                158.382 x 159.840 um (2,933 sites, 592 rows)
die                 162.702 x 164.160 um
utilization         48.00%
aspect              1.009 (limit 1.3)
macro halo          2.16 um east and west (40 sites), 1.08 um north
                    and south (4 rows)
==================  ==============================================

The halos leave room for the macro grid's edge straps and for the M4 pin
escapes at 0.288 um pitch. Along the north edge the core width is shared
between a west strip, the four depth macros, two lane channels and a centre
column, 158.382 = 15.90 + 4 x 16.72 + 2 x 27.0 + 21.6 um. A channel holds the
eight lanes of one macro pair with their read and write registers and the
pair's anchor registers, about 1,150 um2 with scan. At 60% density over the
84 um macro height that needs 22.8 um, and the two halos bring it to 27.0 um.
The centre column takes the candidate macro (16.72 um) between two halos,
21.04 um, rounded up to 21.6 um. The west strip keeps what remains for the
command queue and the read address logic. The floorplan stops with an error
when the strip is narrower than four halos (8.64 um) or the aspect exceeds
1.3.

The kit's macros have every signal pin on their west edge, on M4, in
orientation R0, and MY turns the pins to the east. Each macro faces its pins
to the logic that uses them:

==============  ===============  ======  ================  =====================
Instance        Macro            Orient  Lower left (um)   Pins face
==============  ===============  ======  ================  =====================
u_depth_ram0    fakeram_256x128  MY      18.062, 78.000    east, channel A
u_depth_ram1    fakeram_256x128  R0      61.782, 78.000    west, channel A
u_depth_ram2    fakeram_256x128  MY      100.102, 78.000   east, channel B
u_depth_ram3    fakeram_256x128  R0      143.822, 78.000   west, channel B
u_cand_ram      fakeram_256x128  R0      80.942, 2.160     west, selector and
                                                           packer
u_mask_ram      fakeram_256x64   MY      2.160, 2.160      east, selector
==============  ===============  ======  ================  =====================

The depth macros stand against the north edge in two facing pairs. Channel A
(x 34.782 to 61.782 um) holds the lanes for x 0 to 3, and channel B (x 116.822
to 143.822 um) those for x 4 to 7. The fitter, row-base and broadcast logic
lie in the centre column and below the channels. The candidate macro stands
against the south edge under the centre column, and the mask macro in the
south-west corner turns its pins away from the core edge toward the
selector. Positions are from run 03.

Pins are placed by port group, on M5 along the north and south edges and on
M4 along the west edge. Spans are in die coordinates of run 03:

=====  =====  =====  =========================================================
Edge   Layer  Pins   Ports
=====  =====  =====  =========================================================
north  M5     335    ``axi_rdata`` bits 0 to 127 over channel A (x 36.94 to
                     59.62 um), bits 128 to 255 over channel B (x 118.98 to
                     141.66 um), the rest of the AXI4 ports at x 2.16 to
                     34.78 um
west   M4     199    ``cmd_*`` at y 87.08 to 162.00 um, ``clk`` and ``rst_n``
                     at y 77.08 to 87.08 um, ``meta_*`` at y 2.16 to 77.08 um
south  M5     33     ``scan_in`` and ``scan_out`` of each chain side by side in
                     16 stretches of 9.90 um, ``scan_en`` at x 86.30 to
                     91.25 um
=====  =====  =====  =========================================================

Signals are routed on M2 to M7, and M1 holds only cell pins and rails. The
clock uses M4 to M7. The top owns every third M7 track, counting from the
first (x = 0.016 um, pitch 0.064 um). The floorplan covers each of these
tracks with an obstruction over the full die height, 848 of 2,542 tracks in
run 03, so that no wire or via of the block lands on them. M8 and M9 carry
power only.

Power grid
----------

==========  ===================  ==========  ==========  ===========================
Layer       Shape                Width (um)  Pitch (um)  Reason
==========  ===================  ==========  ==========  ===========================
M1, M2      rails on the rows    0.018       0.54        cell supply pins
M5          vertical straps      0.12        5.4         feed the rails through
                                                         stacked vias from M2
M6          horizontal straps    0.288       5.4         spread current between M5
                                                         straps
M7          vertical straps      0.032       5.376       join M6 to M8 away from the
                                                         top's tracks
M8          horizontal straps    1.6         21.6        distribute from the pins
M9          vertical straps      1.6         21.6        block supply pins
M5 (macro)  straps over a macro  0.12        2.16        cross each macro's M4 rails
                                                         and join the core's M6
M5 (ends)   pairs at rail ends   0.12        one each    feed rows that end at a
                                                         macro's halo
==========  ===================  ==========  ==========  ===========================

Each M7 strap is a minimum-width wire in the middle of the gap between two
reserved tracks, so that no supply shape or via reaches a track of the top.
The grid builder keeps 48 nm between a strap and an obstruction, and a strap
on a free track, 32 nm from the reserved one, would be left out. A strap
stands in every 28th gap of each net, and VDD and VSS alternate every
2.688 um. The floorplan stops when a strap is missing or covers a reserved
track. The VDD and VSS straps on M9 are the block's supply pins, 7 and 8 of
them. The V7 arrays stop at 20 rows, so that the last cut at a strap's end
keeps the M7 end enclosure. The V6 arrays (M6 to M7) use a
cut pitch of 0.078 um and the V8 arrays (M8 to M9) 0.114 um, which keeps them
within the deck's via spacing. Rows stop a halo short of every macro, and tap
cells stand every 25 um. The static drop is held to 3% on each rail, with
every macro drawing 3 mW at full access.

The regular M5 straps stop at the halos too, so a row that ends beside a
macro could run up to a whole pitch past its last strap, and the cells there
were fed along 2 to 5 um of M1 and M2 rail. The grid script finds every row
end against a halo by query and adds a VDD and VSS pair of M5 straps two
sites inside that end, wherever the nearest regular pair inside the row is
more than 1 um short of it. That gives nine pairs in both grades. The pairs
run the height of the core and are cut at every halo like the regular
straps. They stand two sites in because the grid builder drops a strap
within 72 nm of a halo without a message, and a row end can lie up to a site
from it. The M6 to M9 straps and the top's M7 tracks are unchanged.

=========  ====  ==================  ==================  ==================
Grade      Rail  Release 1.3.1       Before the pairs    With the pairs
=========  ====  ==================  ==================  ==================
1,000 MHz  VDD   1.60% (run 23)      1.599%              1.564%
1,000 MHz  VSS   1.05% (run 23)      1.037%              1.013%
1,200 MHz  VDD   2.985% (run 24)     1.906%              1.864%
1,200 MHz  VSS   1.79% (run 24)      1.236%              1.207%
=========  ====  ==================  ==================  ==================

The middle and right columns are sign-off's ``ir`` check alone on layouts of
the merged sources without spare cells, before and after the pairs (built
from commit 86353ce and with the pairs of 989f11e). The 1,200 MHz grade's
2.985% of release 1.3.1 stood at a trunk buffer of the clock tree at a rail
end below depth macro 2; with the merged sources the tree builder places
that buffer mid-row, and the grade reads 1.906% before any change. The pairs
take the worst standard cell of that grade from 1.58% (at the east end of
the rows between depth macros 2 and 3) to 1.37%. The worst spot of every
rail stays at the mask macro (10.52, 23.33 um), which is fed through its own
macro grid and not through the rails. The release figures are in the
records of runs 27 and 28.

Clock tree and scan
-------------------

One tree is built from ``clk`` over the 9,838 registers, with BUFx24 at the
root and BUFx4 to BUFx16f below it, for 30 ps skew and 60 ps slew at the
sinks. At 1,000 MHz the leaves aim at 48 ps of slew at SS, the most that
the 60 ps limit lets the tree builder aim at, in place of the libraries'
37.5 ps. The RVT scan flip-flops, 99% of the registers, draw the same clock
pin power from 5 to 80 ps of slew, so each leaf drives more registers and
the tree needs fewer buffers for the same skew. Trunk nets, which drive only tree cells, are routed at double spacing.
The macros' clock pins are taken off the net while the tree is built, so that
it balances registers alone. Each macro then gets a BUFx12 at its clock pin,
fed from the ungated tree net among its twelve nearest whose arrival brings
the macro closest to the registers' mean latency at the slow corner.

==================================  ===========================
Item (run 03, clock tree stage)     Figure
==================================  ===========================
sinks                               9,838 registers
buffers and levels                  474, 6 levels
latency at the registers            230.4 to 246.5 ps
skew                                16.2 ps
register spread by the timer        52.4 ps with derates
largest slew at a register          37.9 ps
mean register latency, slow         233.2 ps
macros off that mean                0.5 to 24.3 ps
trunk nets at double spacing        174 of 607
==================================  ===========================

These figures come from placement parasitics. On the routed design of run 06,
with extracted wires, the project's clock tree report gives:

======  ==========================  ==========  ==========  ================
Corner  Insertion at the registers  Mean        Skew        Macros off mean
======  ==========================  ==========  ==========  ================
SS      208.7 to 234.2 ps           220.3 ps    25.5 ps     -19.4 to +9.9 ps
TT      153.9 to 174.8 ps           163.3 ps    20.9 ps     -14.4 to +8.5 ps
FF      122.0 to 142.8 ps           131.7 ps    20.8 ps     -11.8 to +7.8 ps
======  ==========================  ==========  ==========  ================

All 9,838 flip-flops are swapped for scan flip-flops in the floorplan stage.
After the first global placement they are stitched into 16 chains of 614 or
615 flip-flops (run 03). The die is cut into 16 slices from west to east with
equal numbers of flip-flops, and each chain runs north through the west half
of its slice and back south through the east half, so that both of its ends
lie near its own pair of pins on the south edge. ``scan_en`` drives a tree of
BUFx4 buffers, each serving at most 24 pins close to it, 547 buffers on 4
levels in run 03. Timing repair may size and buffer that tree but not take
it apart. Chains shift at 100 MHz in mode ``shift``, in which every clock
gate is open and every macro's chip enable is held low.

Spare cells
-----------

Spare gates stand in clusters over the whole core, so that a later change
of a few tens of gates can be made in metal alone. Such a change keeps every
base layer, the fill included, so the spares are placed with the design and
never moved.

Each cluster holds the functions that ECO 1's cones used on the routed
layouts of release 1.2 (runs 23 and 24, section ECO 1), and a general set.
Those cones held 416 and 414 cells: 144 and 142 inverters, 97 and 96 OA331,
73 OA22, 51 and 34 OA332, 17 OA222 (1,200 MHz only), 9 and 10 AND4, 7 AND5,
4 to 6 each of AND3, OR2 and OR3, 4 AO221, 3 each of AO21, AO32 and OAI22,
2 OA33, and single AND2, NAND2, NOR2, OR4, AO331, OA211 and OAI21 cells. A
change of a tenth of that cone, about 42 gates of the same mix, needs about
14 inverters, 10 OA331, 7 OA22, 5 OA332 (or 3 OA332 and 2 OA222) and one or
two gates of each of five or six other functions. The plan provides it from
three clusters, so a cluster holds:

==============================================  =======  ======================
Cells                                           Count    Reason
==============================================  =======  ======================
INVx1, INVx3                                    4, 1     inverters of two
                                                         strengths
BUFx2, BUFx8                                    1, 2     buffers of two
                                                         strengths
NAND2x1, NAND3x1, NOR2x1, NOR3x1                1 each   general set
AOI21x1, AOI22x1, OAI21x1, OAI22x1              1 each   general set
XOR2x1, XNOR2x1                                 1 each   general set
OA331x1, OA331x2                                2, 2     the cones' main
                                                         functions
OA22x2, OA332x1, OA332x2                        3, 1, 1  the cones' main
                                                         functions
AND3x1, AND4x1, AND5x1, AO21x1, AO221x1,        1 each   the cones' other
AO32x1, OR3x1, OA222x2                                   functions
TIELOx1, TIEHIx1                                1 each   ties of the cluster
==============================================  =======  ======================

That is 35 gates and two ties, 37 cells of 4.43 um2, all RVT, since a spare
only leaks until it is used. Three clusters give 15 inverters, 12 OA331, 9
OA22, 6 OA332, 3 OA222 and 3 of each other function. A function that the
cones used once or twice and the cluster lacks is one of these with inputs
tied: OR2 is OR3, AND2 is AND3, OA33 and OA211 are OA331, each with the
spare input at the tie that leaves the function. AO331 and OR4 take two
gates. Each input goes to whichever of the two ties has taken fewer so far,
so each tie drives 63 inputs. Outputs stay open.

A metal-only change can't resize a spare or change its threshold voltage,
so the drive comes with the cluster. At SS an x1 gate into 60 um of new
wire (about 11.5 fF) takes 100 to 120 ps with 170 ps of slew by the
library's tables, against the 90 ps data slew that the 1,200 MHz grade's
repairs keep. A new net longer than 30 um is therefore driven by an x2
gate, an INVx3 or one of the BUFx8, of which three clusters hold 6.

Each grade places its clusters from a site table of its own
(``flow/spare_sites.txt`` and ``flow/spare_sites_1200.txt``), which
``scripts/write_spare_sites.py`` wrote from that grade's placement of
release 1.5, so that a later netlist keeps the same 27 clusters under the
same names. The derivation below moved with the netlist and gave the
sources with ECO 2, and release 1.6's netlist in both grades, only 26
clusters. A control register out of reach of the table's clusters still
gets a site of its own, which the spare check then counts.

A cluster's site is a point of a grid of 30 um over each unit's region. The
region is found from the unit's placed instances: registers and named cells
carry the unit's name (``u_select``, or ``g_lane[N]`` for one lane), and the
region is the span of the middle 90% of their centres in each direction.
Sites closer than half a pitch are merged, and a site inside a macro's halo
moves to the nearest free point. The lanes' regions lie in the two channels
between the depth macros, which therefore get clusters of their own. Every
register of the control units (``zrc_cmd``, ``zrc_fetch``,
``zrc_eval_seq``, ``zrc_select``, ``zrc_mask_acc`` and ``zrc_pack``) must
then have a cluster within 30 um, Manhattan, and three within 60 um. A
register short of either gets a further site, the free point within reach
furthest from the other sites and at least 10 um from each. Sites aim
0.5 um inside the reach, since the check measures from each cluster's
legalized cells. The bound of 60 um holds from a changed register to the
clusters that serve it. A net from a source elsewhere in a large unit can
be longer: the fetch unit's registers span about 90 by 56 um, and two
clusters within reach of one packer register can stand 84 um apart. Such a
net is driven as above and its timing is checked by the change's own
sign-off.

The table's 27 sites were derived from the regions' grids and the reach
(19 and 23 from the grids in runs 28 and 29). On the netlists of release
1.8 the 1,000 MHz grade adds one site for a register of the selector's file
at the south edge east of the candidate macro, 28 clusters, 1,036 cells and
124.1 um2, and the 1,200 MHz grade adds none, 27 clusters, 999 cells and
119.7 um2 (runs 52 and 53). The spares are 3.4% of the 1,000 MHz grade's
30,523 standard cells after routing and 2.5% of the 1,200 MHz grade's
40,490 (taps, fill, decaps and macros left out, spares counted in), and
2.3% and 1.9% of the standard-cell area (``check-spares``).
The clusters join after the timing-driven global placement and its repair
and before legalization, so the starting utilization stays the synthesized
netlist's. Gates, ties and tie nets carry ``dont_touch``, and the cells are
``FIRM`` after legalization, so that the clock tree, the repairs and the
router move none of them. Every name begins with ``spare_`` (cells
``spare_cNN_gMM_FUNCTION`` and ``spare_cNN_tie_low`` or ``_high``, nets
``spare_cNN_zero`` and ``spare_cNN_one``), so that scripts and a
``[frozen]`` table's except list can find them.

Spares include no flip-flop. The clusters join after the scan chains are
stitched, so a spare flop would stand outside the chains, and a change that
used it would add an untested register. Flops that joined before the
stitching would be in the chains and on the tree, but would draw clock
power in every cycle. The one change made so far added no state, and a
change that needs a new register is made as a base-layer ECO (section ECO
flow).

A metal-only change reaches the spares by cutting an input from its tie and
wiring it to the new source, and by wiring the output to its loads. It
keeps the base layers, so it can't take out fill to make room, which is why
the clusters already stand in the rows. The project's spare check
(``check-spares``) holds the routed layout to this plan: every cluster of
the planned kinds and count, placed clear of the halos, every input on its
own cluster's tie, no output loaded, the reach above for every control
register, and every spare where placement put it.

Timing budgets
--------------

Port budgets are given as delays outside the block. Those of the AXI4
request and data channels, the command port and the metadata port are the
specification's. The specification gives none for ``axi_arready``,
``axi_rready``, ``rst_n`` and the scan ports, and those come from the
sign-off limits.
Inputs and outputs of a group share one figure, and every minimum delay is
0 ps. The delays count from the mean clock arrival at the registers, so the
tree's insertion delay is not charged to them, while a port register's
distance from that mean is. What remains inside is the period less the
outside delay and 30 ps of setup uncertainty, and it carries the register's
clock-to-output or setup time, the port buffer and the wire to the pin.

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 12 12

   * - Group
     - Ports
     - Outside (ps)
     - Inside (ps)
     - Mode
   * - AXI4 read data
     - ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast`` in,
       ``axi_rready`` out
     - 550
     - 420
     - func
   * - AXI4 read address
     - ``axi_arready`` in, every ``axi_ar*`` output
     - 500
     - 470
     - func
   * - command
     - ``cmd_valid``, ``cmd_data`` in, ``cmd_ready`` out
     - 350
     - 620
     - func
   * - metadata
     - ``meta_ready`` in, ``meta_valid``, ``meta_data``, ``meta_last`` out
     - 400
     - 570
     - func
   * - reset and test
     - ``rst_n``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 500
     - 470
     - func
   * - every port
     - all
     - 3,000
     - 6,970
     - shift

The read-data channel is registered at the north pins, and the command and
metadata ports at the west pins. ``rst_n`` reaches only the four handshake
registers and the reset copy.

Sign-off counts two exceptions, both case analysis on ``scan_en``, at 0 in
mode ``func`` and at 1 in mode ``shift``. The layout flow times mode
``func`` with ``scan_en`` free, so that the shift paths get hold repair in
the same session, and takes the paths from ``scan_en`` out with a false path,
since the pin changes only between shift and capture. The project's
scan-enable check times those paths in mode ``shift`` with ``scan_en`` free:
they meet setup at SS by 6.1 ns and hold at FF by 79.5 ps (run 07 layout).

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps setup
and 8 ps hold uncertainty in both modes. On-chip variation is a derate of 0.95
early and 1.05 late on cells and nets, widened to 0.90 and 1.10 on the macros,
whose timing view is typical only. The sign-off of run 06 gives these worst
slacks in mode ``func``, which are estimates where a path runs through a
macro:

======  ===========  ==========
Corner  Setup (ps)   Hold (ps)
======  ===========  ==========
SS      72.8         30.7
TT      251.3        19.5
FF      290.7        9.1
======  ===========  ==========

With the top's wires on the reserved M7 tracks, their coupling doubled on
late paths and removed on early ones, setup at SS keeps 48.65 ps and hold at
FF 6.58 ps (run 06).

The project's split check (``make m7-clock-split``) goes further: it takes
the common part of the clock tree, the launch branch and the capture branch
each at either coupling factor. A path whose launch and capture clocks part
at the root can then lose more than the routed repair's margins of 10 ps
(hold) and 0 ps (setup) cover: on the layouts of commit 40b2302 the split
took up to 18.4 and 23.6 ps of hold at FF and 38.6 and 48.3 ps of setup at
SS from a path's slack, at 1,000 and 1,200 MHz. The
flow therefore runs that check on the routed database before fill, and a
split ECO (``flow/split_eco.tcl``) gives every endpoint whose bound falls
short of 10 ps of setup or 4 ps of hold a clock uncertainty at its capture
clock pin. The figure is the endpoint's slack in that session less its
bound, plus the target, less the repair's margin, so that the routed repair
raises that endpoint's slack by the shortfall, reroutes the changed nets
and leaves the rest. Each register padded for hold also gets the setup
uncertainty that keeps its setup bound at the target, since the padding
delays its data. A port can't take a capture pin's uncertainty, so a port
below zero stops the stage, and one above zero but short of a target is
reported and left. Since release 1.6 the hold target is 7.5 ps in both
grades and the setup target 60 ps at 1,200 MHz, so that the figures with
the top's wires stay at or above release 1.5's; the single repair pass,
timed without the top's wires, stops 5 to 10 ps short of the setup target
(run 34). The split bounds after the final stage are in the release runs'
records.

The repair lowers thresholds path by path before it sizes cells and buffers
nets, and its later steps leave many of those lowerings unneeded. At
1,200 MHz it lowered 1,474 thresholds and took the SLVT cells from 551,
after power recovery, to 2,611 (run 39). After the repair the split ECO
therefore times every register with the split's loss at its clock pin, less
the gap between the recovery's setup margin and the split's setup target,
and steps each cell whose threshold the repair lowered back up, one step at
a time, where the power recovery's bounds below keep. A step that keeps
75 ps of setup then keeps both that margin without the split and the
split's target with it. At 1,200 MHz 3,231 steps were taken back, SLVT
cells fell to 3.02% and leakage from 0.8215 to 0.8046 mW; the split bound
read +52.50 ps and the figures with the top's wires +76.19 / +9.10 ps
(run 39). The 1,000 MHz grade's split ECO lowers no threshold.

In both grades a power recovery stage (``flow/power_recovery.tcl``) runs
between detailed routing and the split check. It times the routed database
in functional mode with the coupling check's parasitics (the top's wires
against late paths at clock factor 2 and along early ones at clock factor
0, as the slow and fast timing views take them) and changes cells
off the clock tree one at a time, each timed before the next: a cell takes
the next higher threshold, then the next smaller drive, where its output
keeps 75 ps of setup at SS, 10 ps of hold at every corner and a slew of at
most 90 ps (or its own, where that was higher), and a hold buffer goes
where hold through it keeps 20 ps without its delay. Threshold swaps keep
the footprint and the wires. The nets of resized cells and removed buffers
are routed again, and what falls short is repaired as after detailed
routing. With ``scan_en`` free, as the repairs time the design, a product
path of the fitter read 19 ps faster than with it held low, so the stage
judges its changes in functional mode, as sign-off does.

The evaluation pipeline takes exactly 12 cycles from a candidate's last depth
read to its mask write, the specification's limit, and the mask port's
12-slot wheel depends on that figure. The project's latency check finds 11
register stages between the depth macros and the mask macro in the routed
netlist of run 06, which is 12 cycles.

Cloning and stage balance
-------------------------

Each candidate's offset and slopes fan out to every lane and to the row base.
Offset and slope_y feed only the row base, which adds them once a pixel row,
so they need no copies. slope_x feeds the lanes. The lanes of rows 2p and
2p + 1 at one x share one slope_x * x product, and an even x takes the
product of an odd factor shifted left, so the lanes need the products by 1,
3, 5 and 7 at eight x. One slope_x register for all of them would drive the
inputs of every one of those products. Counted on the routed netlist of run
07, that is up to 34 loads on one bit. Two copies (x = 0 to 3 and 4 to 7)
would still give up to 26 loads on the upper copy, over the limit of 24. Four
copies, one for each pair of neighbouring x, give at most 15, so slope_x has
four copies at 16 lanes (two at 8). Synthesis keeps every register, so the
copies are not merged back.

The lane arithmetic stages R3 to R7 are cut as section Evaluation pipeline
lists them, so that each holds one adder of up to 33 bits or one 11-bit slice
with its compare, and no stage is much deeper than another.

*Akagi-ZRC cloning and stage balance* records the loads of each broadcast
register and the worst path of each stage on the routed database of the
release run.

Verification
------------

The reference model (``model/zrc_model.py``) computes each tile's record
from the commands and read data as *Akagi-ZRC interface* defines them.
``make model`` runs its own checks (``model/check_model.py``):

- worked tiles with known records, among them tiles of a single depth at
  depths 0 and 2^24 - 1 and with each depth bit set and cleared alone, each
  of which must be the compressed record of one plane with both slopes zero,
  in four beats, under a plane limit of 1 to 4 without a read error, and the
  one-beat status 2 record with a count of 0 and no off bit under any limit
  with a read error
- tiles of a single depth, fully covered and uncoverable tiles under a plane
  limit of 0,
  which must give the status 1 record with the off bit, and read errors
  under it, which must not
- writes of 0 to 7 to PLANE_LIMIT, a stream in which 0 and 1 to 4
  alternate between descriptors, and a reset under a limit of 0
- tiles one pixel a unit off a single depth, and single planes with one
  slope zero, none of which may give a compressed record with a count of 1
  and both slopes zero
- 2,000 random tiles under a plane limit of 4 without a read error, half of
  them flat, each of which must give a compressed record with a count of 1
  and both slopes zero exactly when its 64 depths are equal
- the committed vectors against the generator

``model/gen_vectors.py`` writes the vectors in ``tests/cases`` from the
model: 320 random tiles (seed 2024), whose configuration writes draw plane
limits of 0 to 4, then, under each plane limit from 0 to 4, eleven tiles
around a tile of a single depth (a single depth at random, 0 and 2^24 - 1,
six tiles one pixel a unit off it and two single-slope tiles). Under the
limit of 0 two tiles of a single depth with a read error follow, each after
an ignored write of 5 to 7, 377 tiles in all.

The testbench (``tb/akagi_zrc_tb.sv``) checks every request and every
record beat against its own computation of the record
(``tb/akagi_zrc_tb_pkg.sv``), the port rules of *Akagi-ZRC interface*
(held payloads, ``axi_rready`` outside reset, the handshakes in and after
reset) and, in the vectors run, the model's records. Its twelve runs are
listed with their plus-arguments in the design file, and the 1,200 MHz
grade's design file adds ``+period_ns=0.833`` to each:

=======================  ======  ==============================================================
Run                      Seeds   Stimulus
=======================  ======  ==============================================================
``test=workload``        --      sustained traffic of mixed tiles, which fails above 72 cycles
                                 a tile between two marker tiles, or unless tiles of a single
                                 depth occur and are compressed
``test=random``          2       300 tiles of random kinds with configuration writes, read
                                 errors and random handshakes
``test=config``          3       configuration writes between descriptors while
                                 ``axi_arready`` is held low
``test=errors``          4, 9    error responses and misplaced ``axi_rlast`` on 200 tiles, and
                                 beats with no read outstanding
``test=reset``           5, 8    resets at each cycle of a lone tile's work, inside each unit's
                                 work, at each port and in heavy traffic
``test=backpressure``    6, 11   a ``meta_ready`` stall that fills every slot, then stalls of
                                 every port
``test=vectors``         --      the vectors of ``tests/cases``
``test=constant``        7       eight directed sequences around tiles of a single depth
                                 (*Akagi-ZRC design review*, rows E1 to E6), the last of
                                 which is ``test=one_depth`` below
``test=limit_zero``      12      a plane limit of 0 written between descriptors in mid-stream
                                 and behind a waiting read, then 1 to 4 again, with tiles of a
                                 single depth, fully covered and read-error tiles and writes of
                                 5 to 7 under it, records of both settings held by
                                 ``meta_ready``, resets while it stands, and random traffic
=======================  ======  ==============================================================

Every run except ``workload``, ``errors`` and ``vectors`` draws random
configuration writes. Of their plane limit writes, those that are taken
write 0 in one case in ten and 1 to 4 otherwise, and the ignored ones write
5 to 7.

Sign-off takes at most twelve runs. Two more run in ``make ci`` instead
(``make bench-extra``, at the period of each grade), and must end with
``BENCH PASS`` as the twelve do: ``test=config`` with seed 10, and
``test=one_depth`` with seed 13. The latter takes a PLANE_LIMIT write of 1
in the first cycle after a reset and a tile of depth 0x07AEC4 in the next,
then tiles of a single depth at 0, 2^24 - 1, 0x07AEC4 and a random depth
under each plane limit from 1 to 4, and checks that each leaves in exactly
four beats, ``meta_last`` on the fourth alone, as the record that the
testbench builds from the tag and the depth. The twelve were
chosen by the line, branch and toggle points that each run reaches in every
instance of the RTL. Seed 10 of ``test=config`` reaches no point that the
other runs miss. The backpressure run is the only one that backs tiles up in
front of the selector's file (``masked_count`` above 1 in ``zrc_select``), so
it keeps two seeds. ``test=reset`` with seed 8 and each seed of
``test=errors`` reach points that no other run reaches, in ``zrc_pack`` and
``zrc_fetch``.

Every concurrent assertion of the RTL is disabled while ``scan_en`` is high,
as well as in reset. Scan shift opens every clock gate and holds every
macro's chip enable low, so the registers load what the chains shift in, and
the rules that the assertions state do not hold. The assertions are on in a
capture cycle and after shift, and may fail there on the shifted state until
the reset that must follow shift (*Akagi-ZRC integration notes*, section
Scan). ``make rtl-shift-sim`` simulates the RTL in
mode ``shift`` with the assertions on, and ``make rtl-shift-sim-bad`` runs
it on a copy in which one assertion's disable leaves out ``scan_en``, which
must fail. Both run in ``make ci``.

RTL freeze
----------

The RTL was frozen at commit 4d641db. Run 03 synthesized that RTL unchanged,
and its outline is fixed with the freeze:

==============  =========================
Item            Figure
==============  =========================
die             162.702 x 164.160 um
die_area_um2    26,709.16032
core            158.382 x 159.840 um
==============  =========================

The sign-off limits hold the outline as a goal of at most 26,710 um2 of die
area. The outline does not follow later syntheses. A later RTL change needs a
reason from a report, a review or a failing test.

Speed grades
------------

The block has two speed grades from one RTL: the 1,000 MHz grade, which the
sections above plan, and a 1,200 MHz grade at a period of 0.833 ns for the
GPU's next part. ``make GRADE=1200`` builds the second into
``build/akagi_zrc_1200`` and signs it off with its own configuration and
limits. Both grades share:

- the RTL, and so the function, the 12-cycle evaluation latency and the
  72-cycle throughput;
- the constraints of both modes. The functional constraints take the period
  from one variable, and each port budget is the same share of the period
  in both grades, rounded up to 0.1 ps; the shift constraints are the same;
- the outline, the macro placement, the reserved M7 tracks, the power grid,
  the scan ports and the 16 chains;
- the pins. place_pins puts pins where a netlist's connections draw them,
  and the 1,200 MHz netlist drew 473 of the 569 elsewhere (run 12). Both
  grades therefore place every signal pin from the pin table
  ``flow/pin_table.txt``, written by ``scripts/write_pin_table.py`` from the
  1,000 MHz grade's floorplan, whose DEF is the same byte for byte. With
  ``pin_table`` set empty, the pin script places the pins again from the
  floorplan by the groups of section Floorplan, taking the spans of the two
  lane channels from the north row, and ``scripts/write_pin_table.py``
  writes a new table from that floorplan's DEF. The project's grade check
  compares the abstracts' size and pins
  (``make GRADE=1200 check-abstract-grades``).

The 1,200 MHz grade's flow settings (``flow/settings_1200.tcl``) came from
reports of runs 12 and 13:

=============================  ===================  =================================================
Setting                        1,200 MHz grade      Reason
=============================  ===================  =================================================
clock period                   0.833 ns             the grade
setup margin of timing repair  40 ps after the       the top's M7 wires took up to 90 ps from port
                               tree, 70 ps after     paths with weak drivers, and the split clock tree
                               global and detailed   up to 32 ps more on a path between units whose
                               routing (the same     branches part early; with margins of 30 and 50 ps
                               at 1.0 GHz after      the split bound still missed by 2.09 ps
                               release 1.5)
data slew in every repair      at most 90 ps         the same input nets ran at 118 and 380 ps slew
                               (the libraries'       and lost most to the added coupling
                               limit at 1.0 GHz)
full-adder cells               not used              the view writer leaves out the adder's arc from
                                                     its inner carry to its sum, which left the
                                                     views' hold on ``cmd_valid`` 3.9 ps optimistic
=============================  ===================  =================================================

The grade keeps the libraries' leaf slew aim, since the 1,000 MHz grade's
aim of 48 ps was measured on that grade alone. It places release 1.5's
spare clusters of its own placement from its site table, and runs the power
recovery stage, without which its leakage read 0.8396 mW against release
1.5's 0.8173 mW (run 34). Its repairs from the tree on keep the logic cells
behind the broadcast registers as synthesis built them: on release 1.6's
netlist, setup repair rebuilt cones of the row base and the products and
took slope_y and slope_x copy 3 from 23 and 24 loads at placement to 26,
past the specification's 24 (run 36). The tree stage marks those cells, and
the database keeps the mark through the later stages; the recovery stages
may still give them another threshold or a smaller drive, which adds no
load.

The slowest path classes of the 1,000 MHz grade were read at placement, with
the ideal clock and the placer's wire estimate, in both grades' placed
databases of the release runs (17 and 18). The 1,000 MHz netlist's slack
less the 167 ps by which the period shrinks estimates that netlist at
0.833 ns:

==========================================  ==============  ===============  ==============
Path class                                  1,000 MHz       the same less    1,200 MHz
                                            netlist (ps)    167 ps           netlist (ps)
==========================================  ==============  ===============  ==============
``u_fitter.f2_factor_y`` to ``f3_product``  +74.4           -92.6            +26.9
``u_fitter.f1_d0`` to ``f2_plane_valid``    +103.5          -63.5            +37.9
``u_fitter.f3_product_x`` to ``f4_offset``  +66.1           -100.9           +29.5
``u_row_base`` R4 to a lane's ``r5_equal``  +102.2          -64.8            +76.7
``u_select.covered`` to ``partial``         +77.9           -89.1            +64.5
==========================================  ==============  ===============  ==============

The cause was the same in each class: at 1.0 GHz synthesis had time to build
the sums and the products' carries from full-adder cells, whose carry takes
27 to 49 ps a bit at SS (13 of them on the worst product path), in LVT. At 0.833 ns, and without full adders, it builds the carries from
majority cells of about 28 ps a bit, mostly in SLVT, and balances the other
classes the same way. Every class then meets at placement, and no stage
needed an RTL change. Without full adders synthesis builds the sums of
other cells: 28,469 instances with the macros (run 14), against 25,694 with
full adders (run 12).

Port budgets at 0.833 ns, as outside delays (the inside time is the period
less the outside delay and 30 ps of setup uncertainty):

===================  ======  ============  ===========
Group                Share   Outside (ps)  Inside (ps)
===================  ======  ============  ===========
AXI4 read data       55%     458.2         344.8
AXI4 read address    50%     416.5         386.5
command              35%     291.6         511.4
metadata             40%     333.2         469.8
reset and test       50%     416.5         386.5
every port, shift    --      3,000         6,970
===================  ======  ============  ===========

Wide-memory derivative
----------------------

The derivative ``akagi_zrc_wide`` is the 1,000 MHz grade with its depth
store in two 256x256 macros (``fakeram7_256x256``) in place of the four
256x128 depth macros. A top sees the same block: the function, every port,
the 72-cycle throughput, the outline and every pin of the 1,000 MHz
abstract are unchanged, so a top can take either block without moving a
wire. ``make GRADE=wide`` builds it into ``build/akagi_zrc_wide`` and signs
it off with its own configuration and limits. It departs from the
specification's item 2, which plans four 256x128 depth macros and six
macros in all, and from its 3 mW a macro for the drop analysis: the
derivative has five macros, and its limits draw 6 mW from each 256x256
macro, which reads and writes twice the bits of a 256x128 macro in an
access.

The RTL is the same for all three builds. The top-level parameter
``WIDE_DEPTH_STORE`` chooses the depth store, and the derivative's design
file sets it through the define ``ZRC_WIDE_DEPTH_STORE``, since sign-off
reads the RTL without parameter overrides. The 256x256 macro sits behind
its own wrapper (``zrc_sram_256x256``), which gates chip enable with
``scan_en`` like the others. The four 256x128 instances move into a
generate block (``g_pairs``), which renames them in the two grades'
netlists and leaves every other instance and net as it was.

Depth store
~~~~~~~~~~~

==================  ================  ==========================================
Instance            Macro             Contents and address
==================  ================  ==========================================
u_depth_ram_even    fakeram7_256x256  address {depth slot, row pair p}; row 2p,
                                      x 0-7
u_depth_ram_odd     fakeram7_256x256  row 2p+1, x 0-7
==================  ================  ==========================================

A word holds one pixel row, pixel *x* at bits 24x+23:24x. Bits 255:192 are
written as 0 and never read. The top byte of each 32-bit pixel is unused
by the depth format and dropped at the R channel in every build, so a row
needs 192 of the word's 256 bits, as it needs 2 x 96 of 2 x 128 in the
1,000 MHz grade. The capacity (131,072 bits, 64 tiles) and the read width
(512 bits a cycle, 384 of them depth) are unchanged.

The port schedule of section Port schedules holds as it is. Both macros
take the address, write enable and chip enable of the one request register,
so they are accessed together on every port cycle:

==============  ====================================  ==========================
Access          1,000 MHz grade                       Derivative
==============  ====================================  ==========================
fill write      the odd beat and the waiting even     the waiting even beat to
                beat, each split in halves x 0-3 and  the even macro and the
                x 4-7 over a pair, four macros        odd beat to the odd
                                                      macro, one cycle
fitter read     one row pair from four macros         one row pair from two
evaluation      one row pair from four macros         one row pair from two
read
skipped read    four macros idle, R1 holds            two macros idle, R1 holds
==============  ====================================  ==========================

A 256-bit beat therefore writes one macro and not a pair, and the two beats
of a row pair are still written in one cycle at one address. A tile takes
4 + 4 + 64 = 72 port cycles as before. No cycle can write one macro while
reading the other, because they share the request register. A fill write
takes the port from a fitter or evaluation read of another slot by the
priority of section Port schedules, and the read follows one cycle later. A
slot is read only after its fill pointer has passed it (section Depth slots
and search slots), so a read of a slot being written cannot occur.

The request register's write data (``port_wdata``) keeps the grades'
order by channel half: bits 95:0 the even row's x 0-3, 191:96 the odd row's
x 0-3, 287:192 the even row's x 4-7 and 383:288 the odd row's x 4-7. The
macros' pins take it as follows, and R1 takes the read data back into the
same places as in the grades:

==================  ===============================================  ======================================
Macro               ``wd_in``                                        R1 of channel half *h*
==================  ===============================================  ======================================
u_depth_ram_even    {64'b0, ``port_wdata[287:192]``,                 ``r1_row_even`` = ``rd_out[96h+95:96h]``
                    ``port_wdata[95:0]``}
u_depth_ram_odd     {64'b0, ``port_wdata[383:288]``,                 ``r1_row_odd`` = ``rd_out[96h+95:96h]``
                    ``port_wdata[191:96]``}
==================  ===============================================  ======================================

The R1 and write data registers, and their clock gates, stay grouped by
channel half (x 0-3 and x 4-7 of both rows) as in the grades, so that the
grades' registers keep their names. Both halves' gates have the same
enable, so in the derivative each gate clocks registers beside both
macros, and its gated net spans the centre column; the run reports the
tree's skew. R1 holds the same bits in the same places in every build, so
the fitter's anchor reads, the row base and the lanes are unchanged. A reset in mid-tile acts on the
request register and R1's load as in the grades. The macros hold no state
that outlives it, because every slot is filled again before it is read.

Floorplan
~~~~~~~~~

The 256x256 macro is 33.25 x 84.0 um. All 523 signal pins lie on one long
edge, on M4 at a 0.144 um pitch, three M4 tracks: ``rd_out`` over the lower
36.8 um of that edge (bits 191:0 over the lower 27.6 um), ``wd_in`` over
the next 36.8 um from 39.7 um (bits 191:0 up to 67.4 um), then address,
write enable, chip enable and clock. It is exactly as tall as the 256x128
macro and 0.19 um less than twice as wide, and has the same M4 rails across
it at the same pitch.

The two macros take the places of the outer macros of the two pairs,
against the north edge, with their pins facing the centre:

==================  ======  ================  =======================
Instance            Orient  Lower left (um)   Pins face
==================  ======  ================  =======================
u_depth_ram_even    MY      18.442, 78.000    east, channel A
u_depth_ram_odd     R0      127.292, 78.000   west, channel B
u_cand_ram          R0      81.132, 2.160     west, selector and
                                              packer
u_mask_ram          MY      2.160, 2.160      east, selector
==================  ======  ================  =======================

The north row is 158.382 = 16.282 + 2 x 33.25 + 2 x 27.0 + 21.6 um: the
west strip, the two macros, two channels and the centre column, so the
channels and the centre keep their widths and the west strip grows by
0.38 um. Channel A (x 51.692 to 78.692 um) takes the even macro's R1 and
write data bits, and channel B (x 100.292 to 127.292 um) the odd macro's.
Each channel receives the 384 signal wires of one macro's edge, the same
count as the two facing edges of a pair gave it, plus 11 control pins and
64 write pins tied low.

The lanes are placed where their wires draw them. A lane reads its pixel
from R1 of its row's macro, and the lane of row 1 of each x adds the
product slope_x * x of the row-0 lane of the same x (26 to 29 bits) in its
R5 stage, so the two lanes of one x are drawn together. Either the pixels
of one row cross the centre column on their way from R1 to the lane (24
bits a lane, a whole cycle of transport), or, where the two lanes of an x
stand in different channels, the products cross inside R4 to R5. In the
derivative's layout (run 42) the lanes spread over both channels and the
centre column, the row-0 lanes somewhat east of the row-1 lanes, and a
product runs up to about 30 um to its row-1 lane. The lane stages stay
within 131.3 ps of each other against the specification's 250 ps, and R5
ends 36 ps short of the longest stage, the row base's R4 (*Akagi-ZRC
cloning and stage balance*). The read
bits use 192 of the 575 M4 tracks along the lower 27.6 um of the edge and
the write bits 192 of 577 along the band above it, one track in three, and
the channel's other side is the centre column, which has no pins.

The AXI pins stay where the pin table puts them: read data bits 0 to 127
(x 0-3) at x 36.94 to 59.62 um, over the even macro and channel A, and bits
128 to 255 (x 4-7) at x 118.98 to 141.66 um, over channel B and the odd
macro. Each macro needs all eight pixels of its row, so half of its write
data comes from the far group of pins: 96 bits of the even row (x 4-7) run
west and 96 bits of the odd row (x 0-3) run east, about 70 to 90 um each.
Each crossing has a whole cycle, from the R channel register at the pins to
the waiting or write data register, or from there to the macro pins. The
crossing runs horizontally over the centre column in the band of the write
pins (y 117.7 to 145.4 um) and above it: 192 wires against 577 M4 and 433
M6 tracks in that 27.7 um band alone, less the M6 straps (0.672 um of each
5.4 um), so 20% of those tracks. With the lanes' pixels or products
crossing too, up to 384 more bits cross over the macros' read band and the
core below it, which global routing reports as overflow if they do not
fit.

The floorplan script finds the depth macros by their wrapper instances.
It places four of them as two facing pairs and two as the outer pair of
that arrangement; every other step (outline, reserved M7 tracks, taps, grid,
pins and scan swap) is the one script of both grades.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is the grades' grid. The macro grid takes ``fakeram7_256x256`` as
well, so its M5 straps at 2.16 um cross each wide macro's M4 rails, about 15
straps a macro where a 256x128 macro has about 7. The rail-end pairs of M5 are
found by query at the halos of whatever macros stand, which gives the
derivative its own set. Sign-off draws 6 mW from each wide macro and 3 mW
from the others, 12 + 6 = 18 mW in macros against 4 x 3 + 6 = 18 mW in the
grades. A wide macro draws twice the current of a 256x128 macro over twice
as many straps, so each strap carries the same current as in the 1,000 MHz
grade, whose drop is 1.57% (VDD, run 40). The derivative is planned at
under 2% on each rail against the specification's 3%. The drop at each
macro is read from sign-off's node voltages of the routed layout and
reported with the run.

Spare cells and flow
~~~~~~~~~~~~~~~~~~~~

The derivative holds the 27 spare clusters of the 1,000 MHz grade's
table, of the same kinds, under the same names and at the same reach of
the control registers: every control register has a cluster within 30 um
and three within 60 um. Eight of the 27 sites of the grade's table fall inside a wide
macro or its halo (with the cluster's own half width), and each moves to
the nearest free point, clear of the macro. The fetch unit's control
register ``ar_accepted`` below the even macro and a command queue register
in the west strip then lie out of reach, so the placement adds two
clusters for them, 29 in all, and the spare check holds the derivative to
that count. It keeps the reserved M7 tracks, the power
recovery stage and the split ECO of release 1.6 with the 1,000 MHz grade's
settings. Ideas are judged at placement and global route, and detailed
routing starts only with no overflow and setup nearly met.

ECO flow
--------

A change asked for after a release is signed off is made as an ECO on each
grade's routed database of that release. The release's RTL, testbench,
model, test cases, constraints and flow stages stay as they are, so ``make``
still rebuilds the release's databases. The ECO's changes to the sources
are patches in ``eco/NAME``. ``make ECO=NAME`` (with ``GRADE=1200`` for the
second grade) applies them to a copy of the sources in the ECO's build
folder (``build/akagi_zrc_NAME`` or ``build/akagi_zrc_1200_NAME``) and
builds the ECO from that copy. Each grade has a sign-off configuration of
its own for the ECO, ``signoff/akagi_zrc_NAME.toml`` or
``signoff/akagi_zrc_1200_NAME.toml``, with the grade's limits, a
``[frozen]`` table and the ECO's own targets as goals. The make file lists
the ECOs of a release in ``RELEASE_ECOS``: ``make signoff`` then signs off
each of them after the release's own database, and ``make handoff`` builds
the hand-off views from the last one's database. Release 1.5 lists ECO 2.

This ECO is a base-layer change. New cells go into free sites, no cell of
the release moves, and the spare cells (section Spare cells) stay where
they stand, with their ``dont_touch`` set again after the repair of step 9. The stage brings in
combinational logic only: every source of a new cone must be a register,
macro or input port that the routed database already has, and no flip-flop
is added, so the scan chains stay the release's.

The stage runs these steps, each saving its result in the ECO's build
folder:

====  ============================  ===================================================================
Step  Result                        Work
====  ============================  ===================================================================
1     ``src/``                      the patched copy, for which ``scripts/eco_source.py`` copies the
                                    RTL, testbench, model, test cases and design files and applies
                                    the patches. The ECO's sign-off reads its bench and vectors there
2     ``1_synth.v``                 synthesis of the patched copy with the grade's own settings
3     ``eco_registers.txt``         the register pins whose next state changes: the release's netlist of
                                    synthesis with the patched netlist's cones of the pins found so far
                                    is proved against the patched netlist, register by register, and
                                    the pins that still differ are added in rounds until the two are
                                    equivalent
4     ``eco_edits.txt``             the edits (``scripts/eco_cone.py``): the patched netlist's
                                    combinational cells behind those pins, and where each source of
                                    them lies in the routed netlist (a register's or macro's own output
                                    net, or an input port behind its buffer). Its report counts the
                                    cells of the routed netlist that then drive nothing and the nets
                                    whose pins change
5     ``7_1_unfilled.odb``          every fill cell taken out of the routed and filled database, so
                                    that new cells find free sites
6     ``7_2_netlist.odb``           new cells and nets in, the changed pins moved onto the new cones, and
                                    the cells that then drive nothing removed, with what fed only them
7     ``7_3_placed.odb``            each new cell put at the mean place of its loads, then moved twelve
                                    times to the mean place of its drivers and loads, and legalized
                                    with every start cell locked
8     ``7_4_global.odb``            the wires of every net whose pins changed destroyed, and those nets
                                    routed again by incremental global routing
9     ``7_5_repaired.odb``          repair of the new cells and their nets alone: every other cell and
                                    net is held, and the start cells stay locked
10    ``5_route.odb``               detailed routing of the changed nets
11    ``6_final.def``               the release's final stage: fill, supplies, the routed DEF and the
                                    merged GDS
====  ============================  ===================================================================

The repair of step 9 sizes cells before it buffers any net, because each
buffer is a cell that the ECO's ``cells_added`` goal counts. It buffers nets with BUFx6f and larger buffers
alone (``eco_repair_dont_use`` in ``flow/settings_eco.tcl``), which take
more loads each within the slew limit, and the setup repair after it may
still size a buffer down. Hold is left to the extracted wires, as in the
release's global route stage.

The release's final, view and picture stages then run on the ECO's
database. The ECO's checks are those of the routed layout, its abstract
against the release's abstract of its grade (``check-abstract-grades``),
and ``check-eco-frozen``, each with its bad input. The placed design's
checks and the staging proof belong to the release, whose placement and
staging gate the ECO keeps. ``make ECO=NAME eco-pictures`` draws the layout
with the ECO's cells highlighted, and ``make ECO=NAME signoff`` runs the
whole sign-off of the ECO configuration at the release bars, then these
checks.

The ``[frozen]`` table of each ECO configuration starts from the grade's
routed DEF of the release and keeps the ports, pins, pin order, outline,
clock tree and placement, and the supply layers M8 and M9 with the vias V7
and V8. It excepts only the cells that the ECO removed.
``scripts/eco_frozen.py`` writes that list from the two DEFs and holds it to
the ECO stage's log (``make ECO=NAME eco-frozen``), and ``make ECO=NAME
check-eco-frozen`` holds the committed table to the layout. Fill cells are
taken out and put back by the ECO, and sign-off's frozen check does not
compare them.

This stage takes every fill cell out and fills again (57,027 fill cells in
the 1,200 MHz grade's ECO layout of release 1.3.1, run 24), and its new
cells need base layers, so it can't serve a metal-only change, which has a
stage of its own.

Metal-only ECO
~~~~~~~~~~~~~~

An ECO listed in ``METAL_ECOS`` keeps every cell of the release where it
stands, fill included, and makes its logic from free spare cells (section
Spare cells). Steps 1 to 4 are those above. The stage then runs:

====  ============================  ===================================================================
Step  Result                        Work
====  ============================  ===================================================================
M1    ``eco_metal_registers.log``   every register of the patched netlist must stand in the routed
                                    netlist, since the spares hold no flip-flop; a missing one stops
                                    the stage
M2    ``eco_cone.sv``               the cone of step 4 less every net whose function the routed
                                    netlist already computes, as a module of assignments. Functions
                                    are compared by signatures on 4,096 random values at the outputs
                                    of registers, macros and ports, drawn with input probabilities
                                    from 0.02 to 0.98 so that wide gates switch; of several matching
                                    nets, the one routed on the lowest metal and then the one driven
                                    nearest the changed registers is taken, since a net that gains a
                                    load is routed again whole
M3    ``eco_mapped.v``              synthesis of that module onto the spare kinds; the strong kinds
                                    (INVx3, BUFx8, OA331x2, OA332x2) are kept for drive
M4    ``eco_metal_edits.txt``       the mapped cells as edits
M5    ``6_final.def``               on the release's final database, in the router's edit session:
                                    each new cell takes the nearest free spare of its kind within 60 um
                                    of its place (the mean place of what it connects to), the cell with
                                    the fewest choices first; a new net longer than 30 um gets the x2
                                    copy of its driver's kind or a BUFx8 after it. Used inputs are cut
                                    from their ties, the register pins move to the new nets, and an old
                                    net left without loads goes with its driver's output cut, so that
                                    the gates behind it stay in place and wired but drive nothing. The
                                    touched nets (new nets, nets that gain or lose a load, and the ties
                                    that lose inputs) are routed again on M2 to M4, and every other
                                    wire stays unless the router must move it to make way. The route
                                    must come out with no violation, antenna fault or open; the
                                    database, DEF and netlist are written with no new fill
====  ============================  ===================================================================

No cell is added, removed, moved or resized, so no repair runs after the
change: a timing miss is mended with a free spare buffer or by the route,
or stays listed. A net that gains a load is routed again whole, so the
wires that it had above M4 change too, and the reduction of step M2
prefers, among nets of equal function, the one routed on the lowest metal. The ECO's checks are those
of the routed layout, ``check-spares`` against the release's placed DEF
(every spare where placement put it, each used spare with its net and
routed length, every free spare tied and unloaded), and the two bad inputs
of the stage: ``eco-metal-register-bad`` (a register renamed in a copy of
the patched netlist) and ``eco-metal-kind-bad`` (eight copies of the cone,
which the clusters within reach can't hold). The ``[frozen]`` table keeps
base layers, pins, pin order, outline and clock tree against the release's
routed DEF, and the layers that the change does not need.

ECO targets
~~~~~~~~~~~

An ECO's own targets are derived from the report of step 4 alone, and are
written before any ECO layout is judged against them:

=================  ==============================================================
Figure             Derivation
=================  ==============================================================
cells_moved        0, since no start cell moves
cells_added        the cones' cells, and up to a tenth more for repair of the new
                   nets
cells_removed      the cells that then drive nothing, within 5%
nets_rerouted      at most twice the nets whose pins change, for the removed nets
                   and the neighbours that the router rips up
=================  ==============================================================

A metal-only change takes its targets from step M4, before any layout of it
is judged:

==================================  ==============================================================
Figure                              Derivation
==================================  ==============================================================
cells_added, cells_removed,         0, since spares are used in place and nothing else changes
cells_moved, cells_resized
nets_rerouted                       the cone's inputs, twice its cells (their nets and a drive
                                    buffer's each), its register pins, and two ties for each
                                    spare it may use (twice its cells)
==================================  ==============================================================

ECO 1
~~~~~

Releases 1.3 and 1.3.1 made ECO 1 on release 1.2's routed layout of each grade
(runs 19 and 20, then 23 and 24). ECO 1 sent a tile of a single depth as a
one-beat constant record of status 3. Step 3 found 133 register pins of
``zrc_pack`` in three rounds in both grades: the 128 bits of ``meta_data``,
``meta_last``, ``res_ready``, ``sending`` and the two bits of ``beat``. The
cones held 416 cells at 1,000 MHz and 414 at 1,200 MHz, and 395 and 454 cells
of the routed netlists then drove nothing, with 926 and 995 nets whose pins
change. The 1,200 MHz grade lost more cells than it gained because its old
cones carried buffers for its 90 ps slew limit. The targets were therefore 416
to 458 and 414 to 456 cells added, 376 to 415 and 432 to 476 removed, at most
1,852 and 1,990 nets rerouted, and no cell moved.

In release 1.3 the 1,200 MHz grade's ECO added 459 cells (run 20), because
the repair put 44 buffers on the new nets, 30 of them on the five select
nets of the new cones, which drive up to 128 of the packer's output
multiplexers each. Most of those 30 were BUFx2 to BUFx5 with 10 to 24 loads
each. Release 1.3.1 took BUFx2 to BUFx5 out of that repair. The select nets
then took 20 buffers from BUFx6f to BUFx16f with 16 to 45 loads each, and
the grade's ECO added 451 cells, the cones' 414, 36 buffers and one hold
cell (run 24). The 1,000 MHz grade's ECO added 423 cells in place of run
19's 424 (run 23). Both removed the cells listed above, rerouted 1,354 and 1,510 nets
and moved none (runs 23 and 24), within goals that did not change.

ECO 2
~~~~~

ECO 2 lets a PLANE_LIMIT write of 0 turn recompression off, as a
metal-only change of each grade's routed layout of release 1.4 (patches in
``eco/eco2``). Step 3 finds four register pins in both grades,
``u_pack.meta_data[21]`` and the three bits of ``u_cmd.plane_limit``; step
4's cone holds 58 cells, of which step M2 keeps 12 with 32 inputs, and
synthesis maps them onto 12 spares. The targets are no cell added, removed,
moved or resized, and at most 108 nets rerouted (32 inputs, twice 12 cells,
4 register pins and twice 24 ties). The 1,000 MHz grade takes 13 spares
from three clusters (a BUFx8 and two x2 copies drive nets past 30 um), the
1,200 MHz grade 12 from four, and the router's edit session routes both on
M2 to M4 with no violation (run 30). The change needs M1 to M5 and V1 to V4,
since nets that gain a load lose their old wires on M5; M6 to M9 and V5 to
V8 keep every shape.
