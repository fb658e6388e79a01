--- a/model/zrc_model.py
+++ b/model/zrc_model.py
@@ -16,6 +16,7 @@
 STATUS_COMPRESSED = 0
 STATUS_UNCOMPRESSED = 1
 STATUS_READ_ERROR = 2
+STATUS_CONSTANT = 3
 
 ARLEN = 7
 ARSIZE = 5
@@ -171,6 +172,15 @@
     return record
 
 
+def pack_constant(tag, depth_value):
+    assert 0 <= depth_value <= DEPTH_MASK
+    return (tag & 0xFFFF) | STATUS_CONSTANT << 16 | 1 << 18 | depth_value << 32
+
+
+def is_constant(chosen_planes):
+    return len(chosen_planes) == 1 and chosen_planes[0].slope_x == 0 and chosen_planes[0].slope_y == 0
+
+
 def record_beats(record, status):
     count = 4 if status == STATUS_COMPRESSED else 1
     return [record >> (128 * beat) & ((1 << 128) - 1) for beat in range(count)]
@@ -185,6 +195,8 @@
     if covered != FULL_MASK:
         return pack_record(tag, STATUS_UNCOMPRESSED), STATUS_UNCOMPRESSED
     chosen_planes = [planes[index] for index in chosen]
+    if is_constant(chosen_planes):
+        return pack_constant(tag, exact_divide(chosen_planes[0].offset, 64)), STATUS_CONSTANT
     record = pack_record(tag, STATUS_COMPRESSED, len(chosen), pixel_map(chosen, masks), chosen_planes)
     return record, STATUS_COMPRESSED
 
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -54,18 +54,16 @@
     expected_span = 1 if kind == 3 else 1 << kind
     check(f"candidate {candidate} span size", abs(span_x) == expected_span and abs(span_y) == expected_span)
 
-# constant tile: sixteen tied candidates, candidate 0 taken
+# constant tile: sixteen tied candidates, candidate 0 taken, sent as one beat
 
 tile = tile_from(lambda x, y: 0x123456)
 record, status = record_of(tile, tag=0xBEEF)
-expected = 0xBEEF | 1 << 18 | (0x123456 * 64) << 160
+expected = 0xBEEF | 3 << 16 | 1 << 18 | 0x123456 << 32
 check("constant tile record", record == expected, hex(record))
-check("constant tile status", status == model.STATUS_COMPRESSED)
+check("constant tile status", status == model.STATUS_CONSTANT)
 beats = model.record_beats(record, status)
-check("constant tile beat count", len(beats) == 4)
-check("constant tile beat 0", beats[0] == 0xBEEF | 1 << 18, hex(beats[0]))
-check("constant tile beat 1", beats[1] == 0x48D1580 << 32, hex(beats[1]))
-check("constant tile beats 2 and 3", beats[2] == 0 and beats[3] == 0)
+check("constant tile one beat", beats == [expected], [hex(beat) for beat in beats])
+check("constant tile reserved zero", field(record, 21, 11) == 0 and record >> 56 == 0, hex(record))
 
 # garbage in bits 31 to 24 is ignored
 
@@ -81,11 +79,44 @@
 check("integer plane fields", plane_fields(record, 0) == (6400, 192, 320), plane_fields(record, 0))
 check("integer plane unused slots zero", field(record, 244, 268) == 0)
 
-# depths 0 and 2^24 - 1
+# depths 0 and 2^24 - 1, and each depth bit alone
 
-for value in (0, model.DEPTH_MASK):
-    record, status = record_of(tile_from(lambda x, y: value))
-    check(f"constant depth {value:#x}", status == 0 and plane_fields(record, 0) == (value * 64, 0, 0))
+values = [0, model.DEPTH_MASK] + [1 << bit for bit in range(24)] + [model.DEPTH_MASK ^ 1 << bit for bit in range(24)]
+for value in values:
+    record, status = record_of(tile_from(lambda x, y: value), tag=0x0F0F)
+    check(f"constant depth {value:#x}", status == 3 and record == 0x0F0F | 0x7 << 16 | value << 32, hex(record))
+
+# the plane limit never changes a constant tile
+
+for limit in range(1, 5):
+    record, status = record_of(tile_from(lambda x, y: 0xABCDEF), tag=limit, plane_limit=limit)
+    check(f"constant tile at limit {limit}", status == 3 and record == limit | 0x7 << 16 | 0xABCDEF << 32)
+
+# one plane with a single zero slope stays a four-beat record
+
+for name, function, fields in [
+    ("rows", lambda x, y: 100 + y, (6400, 0, 64)),
+    ("columns", lambda x, y: 100 - x, (6400, -64, 0)),
+    ("rows at slope 16", lambda x, y: 100 + (y + 2) // 4, (6400, 0, 16)),
+    ("columns at slope 16", lambda x, y: 100 + (x + 2) // 4, (6400, 16, 0)),
+]:
+    record, status = record_of(tile_from(function))
+    check(f"single slope {name}", status == 0 and field(record, 18, 3) == 1 and plane_fields(record, 0) == fields,
+          (status, plane_fields(record, 0)))
+
+# one pixel a unit off a constant tile is never constant
+
+for (x, y), delta in [((0, 0), 1), ((7, 7), -1), ((3, 3), 1), ((4, 4), -1), ((2, 0), 1), ((0, 4), -1),
+                      ((1, 1), 1), ((6, 5), -1)]:
+    tile = tile_from(lambda px, py: 0x400000 + (delta if (px, py) == (x, y) else 0))
+    record, status = record_of(tile)
+    check(f"pixel ({x}, {y}) {delta:+d} not constant", status != 3, status)
+    record, status = record_of(tile, plane_limit=1)
+    check(f"pixel ({x}, {y}) {delta:+d} at limit 1 uncompressed", status == 1, status)
+record, status = record_of(tile_from(lambda x, y: 500 + ((x, y) == (7, 0))))
+check("odd candidate pixel takes a second plane", status == 0 and field(record, 18, 3) == 2, (status, hex(record)))
+record, status = record_of(tile_from(lambda x, y: 500 + ((x, y) == (1, 1))))
+check("odd pixel that no candidate reads is uncompressed", status == 1 and record == 1 << 16, (status, hex(record)))
 
 # rounding and the signed shift
 
@@ -189,10 +220,14 @@
 check("quadrant tile choices", offsets == [level * 64 for level in levels], offsets)
 check("quadrant tile reserved zero", field(record, 496, 16) == 0 and field(record, 21, 11) == 0)
 
-# read error overrides a perfect fit
+# read error overrides a perfect fit, constant data included
 
 record, status = record_of(tile_from(lambda x, y: 0), tag=0x55AA, read_error=True)
 check("read error record", record == 0x55AA | 2 << 16 and status == model.STATUS_READ_ERROR)
+for value in (0x123456, model.DEPTH_MASK):
+    record, status = record_of(tile_from(lambda x, y: value), tag=0x55AA, read_error=True)
+    check(f"read error on constant {value:#x}", record == 0x55AA | 2 << 16 and status == model.STATUS_READ_ERROR)
+    check(f"read error on constant {value:#x} one beat", model.record_beats(record, status) == [record])
 
 # commands and settings
 
@@ -243,14 +278,14 @@
 events += tile_beats(flat) + tile_beats(tile, lasts=[0] * 8)
 block.run(events)
 check("stream requests", [r["qos"] for r in block.requests] == [3, 3] and block.requests[1]["address"] == 0x500)
-check("stream records", [status for _, status in block.records] == [0, 2])
+check("stream records", [status for _, status in block.records] == [3, 2])
 check("stream first record", block.records[0][0] == record_of(flat, tag=1)[0])
 
 block = Block()
 events = [("command", model.descriptor_command(1, tag)) for tag in range(3)] + [("read",)] * 3
 events += tile_beats(flat, lasts=[0] * 8) + tile_beats(flat, lasts=[1] + [0] * 7) + tile_beats(flat)
 block.run(events)
-check("late rlast marks both tiles", [status for _, status in block.records] == [2, 2, 0])
+check("late rlast marks both tiles", [status for _, status in block.records] == [2, 2, 3])
 
 block = Block()
 events = [("command", model.descriptor_command(1, tag)) for tag in range(3)] + [("read",)] * 3
@@ -263,7 +298,7 @@
 events = [("beat", 0, 0, 1), ("command", model.descriptor_command(1, 9)), ("read",)] + tile_beats(flat)
 events += [("beat", 0, 2, 0)]
 block.run(events)
-check("beats with no read dropped", [status for _, status in block.records] == [0])
+check("beats with no read dropped", [status for _, status in block.records] == [3])
 
 block = Block()
 events = [("command", model.config_command(0, 1)), ("command", model.config_command(1, 0xFFF)),
@@ -310,6 +345,22 @@
 for name, count in misses.items():
     check(f"random tiles {name}", count == 0, count)
 
+# constant exactly when every depth is equal
+
+generator = random.Random(2)
+misses = 0
+for trial in range(2000):
+    value = generator.randrange(1 << 24)
+    tile = [value | generator.randrange(256) << 24 for _ in range(64)]
+    if trial % 2:
+        pixel = generator.randrange(64)
+        tile[pixel] = (value + generator.choice([1, -1, generator.randrange(1, 1 << 24)])) & model.DEPTH_MASK
+    record, status = record_of(tile, tag=trial, plane_limit=1 + trial % 4)
+    flat = len({pixel & model.DEPTH_MASK for pixel in tile}) == 1
+    if (status == 3) != flat or (flat and record != (trial | 0x7 << 16 | value << 32)):
+        misses += 1
+check("random tiles constant exactly when flat", misses == 0, misses)
+
 # committed vectors are the generator's
 
 files, _ = gen_vectors.vector_files(gen_vectors.TILES, gen_vectors.SEED)
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -4,7 +4,8 @@
 
 import zrc_model as model
 
-HEADER = "// generated by model/gen_vectors.py from the reference model in model/zrc_model.py; do not edit"
+HEADER = ("// generated by python3 model/gen_vectors.py --tiles {tiles} --seed {seed} from the reference model in "
+          "model/zrc_model.py; do not edit")
 STEP_LIMIT = 1 << 19
 TILES = 320
 SEED = 2024
@@ -122,6 +123,19 @@
     return tile_from(lambda x, y: corner.get((x, y), flat))
 
 
+def constant_edge_tiles(generator):
+    value = generator.randrange(1, model.DEPTH_MASK)
+    flat = [value] * 64
+    tiles = [flat, [0] * 64, [model.DEPTH_MASK] * 64]
+    for pixel, delta in [(0, 1), (63, -1), (27, 1), (36, -1), (9, 1), (46, -1)]:
+        tile = list(flat)
+        tile[pixel] = value + delta
+        tiles.append(tile)
+    tiles.append(tile_from(lambda x, y: value + (y + 2) // 4))
+    tiles.append(tile_from(lambda x, y: value - (x + 2) // 4))
+    return tiles
+
+
 def wrap_tile(generator):
     if generator.randrange(2):
         start = generator.randrange(1, 7)
@@ -219,6 +233,15 @@
         if response_kind != "okay" and generator.randrange(3) == 0:
             tile = [generator.randrange(256) << 24 if generator.randrange(2) else 0 for _ in range(64)]
         reads.append((tile, responses, lasts, response_kind))
+
+    # constant tiles and their nearest neighbours under each plane limit, after the random tiles
+    edge_tiles = constant_edge_tiles(generator)
+    for limit in range(1, 5):
+        commands.append(model.config_command(0, limit))
+        for tile in edge_tiles:
+            commands.append(model.descriptor_command(generator.randrange(1 << 40), generator.randrange(1 << 16)))
+            reads.append((tile, [0] * 8, [int(beat == 7) for beat in range(8)], "okay"))
+
     beats = []
     carry_last = 0
     for tile, responses, lasts, response_kind in reads:
@@ -229,7 +252,7 @@
             beats.append((data, responses[beat], last))
         carry_last = int(response_kind == "late")
     events = [("command", command) for command in commands]
-    events += [("read",)] * tiles
+    events += [("read",)] * len(reads)
     events += [("beat",) + beat for beat in beats]
     block = model.Block().run(events)
     return commands, beats, block
@@ -247,9 +270,10 @@
         "vectors_reads.hex": (16, requests),
         "vectors_records.hex": (129, records),
     }
+    header = HEADER.format(tiles=tiles, seed=seed)
     files = {}
     for name, (width, values) in tables.items():
-        files[name] = HEADER + "\n" + "".join(f"{value:0{width}x}\n" for value in values)
+        files[name] = header + "\n" + "".join(f"{value:0{width}x}\n" for value in values)
     return files, block
 
 
@@ -267,6 +291,7 @@
     planes = [record >> 18 & 7 for record, status in block.records if status == model.STATUS_COMPRESSED]
     print(f"{len(block.descriptors)} tiles: {statuses.count(model.STATUS_COMPRESSED)} compressed "
           f"({', '.join(str(planes.count(count)) for count in range(1, 5))} with 1 to 4 planes), "
+          f"{statuses.count(model.STATUS_CONSTANT)} constant, "
           f"{statuses.count(model.STATUS_UNCOMPRESSED)} uncompressed, "
           f"{statuses.count(model.STATUS_READ_ERROR)} read errors")
 
