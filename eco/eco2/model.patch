The reference model after the change: PLANE_LIMIT takes 0, a tile under it without a read error gives
the status 1 record with the off field (bit 21) set, and the model's own checks cover both.

--- a/model/check_model.py
+++ b/model/check_model.py
@@ -86,12 +86,36 @@ for value in values:
     record, status = record_of(tile_from(lambda x, y: value), tag=0x0F0F)
     check(f"constant depth {value:#x}", status == 3 and record == 0x0F0F | 0x7 << 16 | value << 32, hex(record))
 
-# the plane limit never changes a constant tile
+# a plane limit of 1 to 4 never changes a constant tile
 
 for limit in range(1, 5):
     record, status = record_of(tile_from(lambda x, y: 0xABCDEF), tag=limit, plane_limit=limit)
     check(f"constant tile at limit {limit}", status == 3 and record == limit | 0x7 << 16 | 0xABCDEF << 32)
 
+# a plane limit of 0 sends every tile without a read error uncompressed, with the off bit
+
+off_record = 0x0A0A | 1 << 16 | 1 << 21
+for name, function in [
+    ("constant", lambda x, y: 0xABCDEF),
+    ("constant at 0", lambda x, y: 0),
+    ("constant at 2^24 - 1", lambda x, y: model.DEPTH_MASK),
+    ("integer plane", lambda x, y: 100 + 3 * x + 5 * y),
+    ("split tile", lambda x, y: 1000 if x < 4 else 5000),
+    ("quadrant tile", lambda x, y: [1000, 2000, 3000, 4000][(x >= 4) + 2 * (y >= 4)]),
+    ("no valid candidate", lambda x, y: model.DEPTH_MASK * [0, 1, 1, 0, 1, 0, 0, 1][x]),
+]:
+    record, status = record_of(tile_from(function), tag=0x0A0A, plane_limit=0)
+    check(f"{name} at limit 0", status == model.STATUS_UNCOMPRESSED and record == off_record, hex(record))
+    check(f"{name} at limit 0 one beat", model.record_beats(record, status) == [off_record])
+for value in (0x123456, model.DEPTH_MASK):
+    record, status = record_of(tile_from(lambda x, y: value), tag=0x0A0A, plane_limit=0, read_error=True)
+    check(f"read error on constant {value:#x} at limit 0", status == model.STATUS_READ_ERROR
+          and record == 0x0A0A | 2 << 16, hex(record))
+for limit in range(1, 5):
+    record, status = record_of(tile_from(lambda x, y: [1000, 2000, 3000, 4000][(x >= 4) + 2 * (y >= 4)]),
+                               tag=0x0A0A, plane_limit=limit)
+    check(f"off bit clear at limit {limit}", field(record, 21, 11) == 0, hex(record))
+
 # one plane with a single zero slope stays a four-beat record
 
 for name, function, fields in [
@@ -233,11 +257,18 @@ for value in (0x123456, model.DEPTH_MASK):
 
 settings = Settings()
 check("reset settings", (settings.plane_limit, settings.cache, settings.protection, settings.qos) == (4, 0, 0, 0))
-for value in (0, 5, 6, 7, 0x10, 0xFFFFFFF8):
+for value in (5, 6, 7, 0xD, 0xFFFFFFFF):
     model.apply_command(settings, model.config_command(0, value))
 check("out of range limits ignored", settings.plane_limit == 4)
+model.apply_command(settings, model.config_command(0, 0))
+check("limit 0 taken", settings.plane_limit == 0)
+for value in (5, 6, 7, 0xFFFFFFFE):
+    model.apply_command(settings, model.config_command(0, value))
+check("out of range limits ignored at limit 0", settings.plane_limit == 0)
 model.apply_command(settings, model.config_command(0, 0xFFFFFFF9))
 check("limit bits 31 to 3 ignored", settings.plane_limit == 1)
+model.apply_command(settings, model.config_command(0, 0xFFFFFFF8))
+check("limit 0 bits 31 to 3 ignored", settings.plane_limit == 0)
 model.apply_command(settings, model.config_command(0, 3, ignored=0xFFFFF))
 check("config bits 59 to 40 ignored", settings.plane_limit == 3)
 model.apply_command(settings, model.config_command(1, 0xFFFFFFFF))
@@ -308,6 +339,28 @@ block.run(events)
 check("reset drops and restores", len(block.records) == 1 and block.requests[0]["qos"] == 0)
 check("reset restores plane limit", block.descriptors[0].plane_limit == 4)
 
+block = Block()
+events = [("command", model.config_command(0, 0)), ("command", model.descriptor_command(1, 1)), ("read",)]
+events += tile_beats(flat)[:3] + [("reset",), ("command", model.descriptor_command(2, 2)), ("read",)] + tile_beats(flat)
+block.run(events)
+check("reset restores plane limit from 0", block.descriptors[0].plane_limit == 4 and block.records[0][1] == 3)
+
+# limit 0 written between descriptors, then 1 to 4, each for the tiles accepted after it
+
+quadrants = tile_from(lambda x, y: levels[(x >= 4) + 2 * (y >= 4)])
+block = Block()
+events = [("command", model.descriptor_command(1, 0))]
+for tag, limit in enumerate([0, 5, 1, 0, 2, 0, 3, 0, 4], 1):
+    events += [("command", model.config_command(0, limit)), ("command", model.descriptor_command(1, tag))]
+events += [("read",)] * 10
+for tag in range(10):
+    events += tile_beats(quadrants, responses=[0, 0, 0, 2, 0, 0, 0, 0] if tag == 7 else [0] * 8)
+block.run(events)
+check("stream limits", [descriptor.plane_limit for descriptor in block.descriptors] == [4, 0, 0, 1, 0, 2, 0, 3, 0, 4])
+check("stream limit 0 records", [(field(record, 16, 2), field(record, 21, 1)) for record, _ in block.records]
+      == [(0, 0), (1, 1), (1, 1), (1, 0), (1, 1), (1, 0), (1, 1), (2, 0), (1, 1), (0, 0)],
+      [hex(record & 0x3FFFFF) for record, _ in block.records])
+
 # properties over random tiles
 
 generator = random.Random(1)
--- a/model/zrc_model.py
+++ b/model/zrc_model.py
@@ -18,6 +18,8 @@ STATUS_UNCOMPRESSED = 1
 STATUS_READ_ERROR = 2
 STATUS_CONSTANT = 3
 
+OFF_BIT = 21
+
 ARLEN = 7
 ARSIZE = 5
 ARBURST = 1
@@ -162,10 +164,11 @@ def pack_plane(plane):
             | to_unsigned(plane.slope_y, 26) << 58)
 
 
-def pack_record(tag, status, count=0, pixels=0, planes=()):
+def pack_record(tag, status, count=0, pixels=0, planes=(), off=False):
     record = tag & 0xFFFF
     record |= status << 16
     record |= count << 18
+    record |= int(off) << OFF_BIT
     record |= pixels << 32
     for place, plane in enumerate(planes):
         record |= pack_plane(plane) << (160 + 84 * place)
@@ -189,6 +192,8 @@ def record_beats(record, status):
 def tile_record(tile, tag, plane_limit, read_error):
     if read_error:
         return pack_record(tag, STATUS_READ_ERROR), STATUS_READ_ERROR
+    if plane_limit == 0:
+        return pack_record(tag, STATUS_UNCOMPRESSED, off=True), STATUS_UNCOMPRESSED
     planes = fit(tile)
     masks = [coverage_mask(plane, tile) for plane in planes]
     chosen, covered = select(masks, plane_limit)
@@ -219,7 +224,7 @@ def apply_command(settings, command):
     if opcode == OPCODE_CONFIG:
         index = command >> 32 & 0xFF
         value = command & 0xFFFFFFFF
-        if index == REGISTER_PLANE_LIMIT and 1 <= value & 0x7 <= 4:
+        if index == REGISTER_PLANE_LIMIT and value & 0x7 <= 4:
             settings.plane_limit = value & 0x7
         elif index == REGISTER_AR_ATTR:
             settings.cache = value & 0xF
