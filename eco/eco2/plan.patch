The plan after the change: the plane limit of 0 in the candidate entry, the selector and the packer,
and the model's checks, the vectors and the bench's runs in section Verification.

--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -84,7 +84,7 @@ Bits        Field
 83:58       slope_y
 84          plane valid
 100:85      tag
-103:101     plane limit (1 to 4)
+103:101     plane limit (0 to 4)
 104         read error
 127:105     0
 ==========  ===============================================
@@ -219,8 +219,8 @@ for the pixels that it newly covers. Four rounds and the mask load take about
 36 cycles by this count, well inside a tile's 72. It stops when all pixels
 are covered or the best gain is zero. It always runs up to four
 rounds, whatever the plane limit: greedy selection with a limit of *L* picks
-the first *L* planes of the four-round result, so the packer applies the
-limit.
+the first *L* planes of the four-round result, and none at a limit of 0, so
+the packer applies the limit.
 
 Packer
 ------
@@ -234,9 +234,13 @@ limit and the error bit. The status is then decided in the order of
 else constant if the cover is full, the count is 1 and bits 83:32 of plane
 entry 0 (its two slopes) are zero, else compressed if the cover is full and
 the count is at most the plane limit, else uncompressed. The constant term
-in the RTL also repeats the limit comparison, which a count of 1 always
-meets. A constant record carries bits 29:6 of plane entry 0's offset, which
-is the tile's depth.
+in the RTL also repeats the limit comparison. A full cover has a count of at
+least 1, so under a plane limit of 0 neither term holds and the tile is
+uncompressed, a tile of a single depth included. A constant record carries
+bits 29:6 of plane entry 0's offset, which is the tile's depth. An
+uncompressed record carries the off bit (bit 21), which is set when the
+plane limit is 0 and the error bit is clear, so a read-error record never
+has it.
 
 Every record waits for the four entry reads, so the packer's sequence and
 its cycles up to the first beat are the same for every status. A
@@ -749,6 +753,11 @@ from the commands and read data as *Akagi-ZRC interface* defines them.
 - worked tiles with known records, among them constant tiles at depths 0
   and 2^24 - 1 and with each depth bit set and cleared alone, under each
   plane limit and with a read error
+- constant, fully covered and uncoverable tiles under a plane limit of 0,
+  which must give the status 1 record with the off bit, and read errors
+  under it, which must not
+- writes of 0 to 7 to PLANE_LIMIT, a stream in which 0 and 1 to 4
+  alternate between descriptors, and a reset under a limit of 0
 - tiles one pixel a unit off a constant depth, and single planes with one
   slope zero, none of which may be constant
 - 2,000 random tiles, half of them flat, each of which must be constant
@@ -756,10 +765,12 @@ from the commands and read data as *Akagi-ZRC interface* defines them.
 - the committed vectors against the generator
 
 ``model/gen_vectors.py`` writes the vectors in ``tests/cases`` from the
-model: 320 random tiles (seed 2024), then, under each plane limit, eleven
-tiles around the constant record (constant at a random depth, at 0 and at
-2^24 - 1, six tiles one pixel a unit off it and two single-slope tiles),
-364 tiles in all.
+model: 320 random tiles (seed 2024), whose configuration writes draw plane
+limits of 0 to 4, then, under each plane limit from 0 to 4, eleven tiles
+around the constant record (constant at a random depth, at 0 and at
+2^24 - 1, six tiles one pixel a unit off it and two single-slope tiles).
+Under the limit of 0 two constant tiles with a read error follow, each after
+an ignored write of 5 to 7, 377 tiles in all.
 
 The testbench (``tb/akagi_zrc_tb.sv``) checks every request and every
 record beat against its own computation of the record
@@ -782,13 +793,24 @@ Run                      Seeds   Stimulus
                                  beats with no read outstanding
 ``test=reset``           5, 8    resets at each cycle of a lone tile's work, inside each unit's
                                  work, at each port and in heavy traffic
-``test=backpressure``    6, 11   a ``meta_ready`` stall that fills every slot, then stalls of
+``test=backpressure``    6       a ``meta_ready`` stall that fills every slot, then stalls of
                                  every port
 ``test=vectors``         --      the vectors of ``tests/cases``
 ``test=constant``        7       seven directed sequences of constant tiles (*Akagi-ZRC design
                                  review*, rows E1 to E6)
+``test=limit_zero``      12      a plane limit of 0 written between descriptors in mid-stream
+                                 and behind a waiting read, then 1 to 4 again, with constant,
+                                 fully covered and read-error tiles and writes of 5 to 7 under
+                                 it, records of both settings held by ``meta_ready``, resets
+                                 while it stands, and random traffic
 =======================  ======  ==============================================================
 
+Every run except ``workload``, ``errors`` and ``vectors`` draws random
+configuration writes. Of their plane limit writes, those that are taken
+write 0 in one case in ten and 1 to 4 otherwise, and the ignored ones write
+5 to 7. Sign-off takes at most twelve runs, so ``test=backpressure`` runs
+with one seed.
+
 RTL freeze
 ----------
 
