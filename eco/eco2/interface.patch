The interface after the change: PLANE_LIMIT takes 0, which turns recompression off, and a status 1 record
carries the off field at bit 21.

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -75,8 +75,9 @@
 Index  Register     Reset    Fields
 =====  ===========  =======  ======================================================
 0x00   PLANE_LIMIT  4        bits 2:0 the most planes a tile may use. A value of
-                             1 to 4 is taken. Any other value in bits 2:0
-                             leaves the register unchanged. Bits 31:3 are ignored.
+                             0 to 4 is taken, and 0 turns recompression off. A
+                             value of 5 to 7 leaves the register unchanged.
+                             Bits 31:3 are ignored.
 0x01   AR_ATTR      0        bits 3:0 ARCACHE, bits 6:4 ARPROT, bits 11:8 ARQOS.
                              Bits 7 and 31:12 are ignored.
 =====  ===========  =======  ======================================================
@@ -153,7 +154,8 @@
 going to the lower candidate index, and adds that candidate's pixels to the
 set. It stops after PLANE_LIMIT rounds (the value that travelled with the
 descriptor), when all 64 pixels are covered, or when no candidate adds a
-pixel. A round that adds no pixel takes no plane.
+pixel. A round that adds no pixel takes no plane, and a tile whose descriptor
+left the queue under a PLANE_LIMIT of 0 takes no plane at all.
 
 Outcomes
 --------
@@ -173,11 +175,13 @@
 1       uncompressed  any other tile                                     1
 ======  ============  =================================================  =====
 
-A tile without a read error is constant exactly when its 64 depths are
-equal, and its depth is then exactly the plane's offset divided by 64. The
-plane limit never turns a constant tile into another outcome, because one
-plane always suffices and PLANE_LIMIT is at least 1. In a compressed tile each pixel is assigned
-the first chosen plane, in the order of choice, that covers it.
+Under a PLANE_LIMIT of 1 to 4, a tile without a read error is constant
+exactly when its 64 depths are equal, and its depth is then exactly the
+plane's offset divided by 64, because one plane always suffices. Under a
+PLANE_LIMIT of 0, every tile without a read error is uncompressed, a tile of
+a single depth included, and a read error is still status 2. In a
+compressed tile each pixel is assigned the first chosen plane, in the order
+of choice, that covers it.
 
 Metadata records
 ----------------
@@ -191,8 +195,9 @@
 lost, repeated or added where it does.
 
 The record is a 512-bit word R, sent as beat b = R[128b+127:128b]. A one-beat
-record is R[127:0]. A status 1 or 2 record holds only the tag and the status,
-and a constant record holds the depth in place of the pixel map.
+record is R[127:0]. A status 1 or 2 record holds only the tag, the status and,
+in status 1, the off field, and a constant record holds the depth in place of
+the pixel map.
 
 ==========  ==========  ============================================================
 Bits of R   Field       Contents
@@ -201,7 +206,9 @@
 17:16       status      0 compressed, 1 uncompressed, 2 read error, 3 constant
 20:18       count       planes chosen (1 to 4) in a compressed record, 1 in a constant
                         record, else 0
-31:21       reserved    0
+21          off         1 in a status 1 record whose descriptor left the queue under a
+                        PLANE_LIMIT of 0, else 0
+31:22       reserved    0
 55:32       depth       the tile's 24-bit depth in a constant record
 127:56      reserved    0 in a constant record
 159:32      pixel map   2 bits a pixel, pixel (x, y) at bits 2(8y+x)+33:2(8y+x)+32,
