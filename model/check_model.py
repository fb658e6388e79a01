import os
import random
import sys

import gen_vectors
import zrc_model as model
from zrc_model import Block, Plane, Settings

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name} {detail}")


def tile_from(function):
    return [function(x, y) for y in range(8) for x in range(8)]


def record_of(tile, tag=0, plane_limit=4, read_error=False):
    return model.tile_record(tile, tag, plane_limit, read_error)


def field(record, low, width):
    return record >> low & ((1 << width) - 1)


def plane_fields(record, place):
    base = 160 + 84 * place
    return (model.to_signed(field(record, base, 32), 32),
            model.to_signed(field(record, base + 32, 26), 26),
            model.to_signed(field(record, base + 58, 26), 26))


def one_depth_record(tag, value):
    return tag | 1 << 18 | 64 * value << 160


def one_flat_plane(record, status):
    return status == model.STATUS_COMPRESSED and field(record, 18, 3) == 1 and plane_fields(record, 0)[1:] == (0, 0)


# geometry from the specification's examples

geometry = model.candidate_geometry(5)
check("candidate 5 anchor", geometry[:2] == (7, 0), geometry)
check("candidate 5 span pixels", (7 + geometry[2], 0, 7, 0 + geometry[3]) == (5, 0, 7, 2), geometry)
geometry = model.candidate_geometry(3)
check("candidate 3 anchor", geometry[:2] == (3, 3), geometry)
check("candidate 3 span pixels", (3 + geometry[2], 3 + geometry[3]) == (2, 2), geometry)
for candidate in range(16):
    anchor_x, anchor_y, span_x, span_y = model.candidate_geometry(candidate)
    inside = 0 <= anchor_x + span_x < 8 and 0 <= anchor_y + span_y < 8
    check(f"candidate {candidate} spans inside the tile", inside)
    kind = candidate % 4
    expected_span = 1 if kind == 3 else 1 << kind
    check(f"candidate {candidate} span size", abs(span_x) == expected_span and abs(span_y) == expected_span)

# constant tile: sixteen tied candidates, candidate 0 taken, sent as one plane with both slopes zero in four beats

tile = tile_from(lambda x, y: 0x123456)
record, status = record_of(tile, tag=0xBEEF)
expected = 0xBEEF | 1 << 18 | 0x123456 * 64 << 160
check("constant tile record", record == expected, hex(record))
check("constant tile status", status == model.STATUS_COMPRESSED)
beats = model.record_beats(record, status)
check("constant tile four beats", beats == [0xBEEF | 1 << 18, 0x048D1580 << 32, 0, 0], [hex(beat) for beat in beats])
check("constant tile reserved zero", field(record, 21, 11) == 0 and field(record, 32, 128) == 0 and record >> 192 == 0,
      hex(record))

tile = tile_from(lambda x, y: 0x07AEC4)
record, status = record_of(tile, tag=0xC001, plane_limit=1)
beats = model.record_beats(record, status)
check("constant tile at 0x07aec4 beats", beats == [0xC001 | 1 << 18, 0x01EBB100 << 32, 0, 0],
      [hex(beat) for beat in beats])

# garbage in bits 31 to 24 is ignored

tile = tile_from(lambda x, y: 0x123456 | random.Random(8 * y + x).randrange(256) << 24)
check("pixel bits 31 to 24 ignored", record_of(tile, tag=0xBEEF)[0] == expected)

# integer plane

tile = tile_from(lambda x, y: 100 + 3 * x + 5 * y)
record, status = record_of(tile, tag=7)
check("integer plane compressed", status == model.STATUS_COMPRESSED)
check("integer plane count", field(record, 18, 3) == 1)
check("integer plane fields", plane_fields(record, 0) == (6400, 192, 320), plane_fields(record, 0))
check("integer plane unused slots zero", field(record, 244, 268) == 0)

# depths 0 and 2^24 - 1, and each depth bit alone

values = [0, model.DEPTH_MASK] + [1 << bit for bit in range(24)] + [model.DEPTH_MASK ^ 1 << bit for bit in range(24)]
for value in values:
    record, status = record_of(tile_from(lambda x, y: value), tag=0x0F0F)
    check(f"constant depth {value:#x}", status == 0 and record == one_depth_record(0x0F0F, value), hex(record))
    check(f"constant depth {value:#x} four beats", len(model.record_beats(record, status)) == 4)

# a plane limit of 1 to 4 never changes a constant tile

for limit in range(1, 5):
    record, status = record_of(tile_from(lambda x, y: 0xABCDEF), tag=limit, plane_limit=limit)
    check(f"constant tile at limit {limit}", status == 0 and record == one_depth_record(limit, 0xABCDEF), hex(record))

# a plane limit of 0 sends every tile without a read error uncompressed, with the off bit

off_record = 0x0A0A | 1 << 16 | 1 << 21
for name, function in [
    ("constant", lambda x, y: 0xABCDEF),
    ("constant at 0", lambda x, y: 0),
    ("constant at 2^24 - 1", lambda x, y: model.DEPTH_MASK),
    ("integer plane", lambda x, y: 100 + 3 * x + 5 * y),
    ("split tile", lambda x, y: 1000 if x < 4 else 5000),
    ("quadrant tile", lambda x, y: [1000, 2000, 3000, 4000][(x >= 4) + 2 * (y >= 4)]),
    ("no valid candidate", lambda x, y: model.DEPTH_MASK * [0, 1, 1, 0, 1, 0, 0, 1][x]),
]:
    record, status = record_of(tile_from(function), tag=0x0A0A, plane_limit=0)
    check(f"{name} at limit 0", status == model.STATUS_UNCOMPRESSED and record == off_record, hex(record))
    check(f"{name} at limit 0 one beat", model.record_beats(record, status) == [off_record])
for value in (0x123456, model.DEPTH_MASK):
    record, status = record_of(tile_from(lambda x, y: value), tag=0x0A0A, plane_limit=0, read_error=True)
    check(f"read error on constant {value:#x} at limit 0", status == model.STATUS_READ_ERROR
          and record == 0x0A0A | 2 << 16, hex(record))
for limit in range(1, 5):
    record, status = record_of(tile_from(lambda x, y: [1000, 2000, 3000, 4000][(x >= 4) + 2 * (y >= 4)]),
                               tag=0x0A0A, plane_limit=limit)
    check(f"off bit clear at limit {limit}", field(record, 21, 11) == 0, hex(record))

# one plane with a single zero slope stays a four-beat record

for name, function, fields in [
    ("rows", lambda x, y: 100 + y, (6400, 0, 64)),
    ("columns", lambda x, y: 100 - x, (6400, -64, 0)),
    ("rows at slope 16", lambda x, y: 100 + (y + 2) // 4, (6400, 0, 16)),
    ("columns at slope 16", lambda x, y: 100 + (x + 2) // 4, (6400, 16, 0)),
]:
    record, status = record_of(tile_from(function))
    check(f"single slope {name}", status == 0 and field(record, 18, 3) == 1 and plane_fields(record, 0) == fields,
          (status, plane_fields(record, 0)))

# one pixel a unit off a constant tile never gives one plane with both slopes zero

for (x, y), delta in [((0, 0), 1), ((7, 7), -1), ((3, 3), 1), ((4, 4), -1), ((2, 0), 1), ((0, 4), -1),
                      ((1, 1), 1), ((6, 5), -1)]:
    tile = tile_from(lambda px, py: 0x400000 + (delta if (px, py) == (x, y) else 0))
    record, status = record_of(tile)
    check(f"pixel ({x}, {y}) {delta:+d} not one flat plane", not one_flat_plane(record, status), (status, hex(record)))
    record, status = record_of(tile, plane_limit=1)
    check(f"pixel ({x}, {y}) {delta:+d} at limit 1 uncompressed", status == 1, status)
record, status = record_of(tile_from(lambda x, y: 500 + ((x, y) == (7, 0))))
check("odd candidate pixel takes a second plane", status == 0 and field(record, 18, 3) == 2, (status, hex(record)))
record, status = record_of(tile_from(lambda x, y: 500 + ((x, y) == (1, 1))))
check("odd pixel that no candidate reads is uncompressed", status == 1 and record == 1 << 16, (status, hex(record)))

# rounding and the signed shift

plane = Plane(-64, 0, 0, True)
check("value below zero", model.plane_value(plane, 0, 0) == -1)
plane = Plane(-33, 0, 0, True)
check("round half up below zero", model.plane_value(plane, 0, 0) == -1)
plane = Plane(-32, 0, 0, True)
check("round half up at zero", model.plane_value(plane, 0, 0) == 0)
plane = Plane(31, 0, 0, True)
check("round down below half", model.plane_value(plane, 0, 0) == 0)
plane = Plane(32, 0, 0, True)
check("round half up at one half", model.plane_value(plane, 0, 0) == 1)
plane = Plane(95, 0, 0, True)
check("round down below one and a half", model.plane_value(plane, 0, 0) == 1)

# plane below zero and above 2^24 - 1 never matches a wrapped depth

tile = tile_from(lambda x, y: (3 - x) & model.DEPTH_MASK)
planes = model.fit(tile)
mask = model.coverage_mask(planes[0], tile)
check("decreasing plane anchor fields", (planes[0].offset, planes[0].slope_x, planes[0].slope_y) == (192, -64, 0))
check("wrapped depths not covered", mask == 0x0F0F0F0F0F0F0F0F, hex(mask))
tile = tile_from(lambda x, y: (model.DEPTH_MASK - 3 + x) & model.DEPTH_MASK)
mask = model.coverage_mask(model.fit(tile)[0], tile)
check("depths past 2^24 - 1 not covered", mask == 0x0F0F0F0F0F0F0F0F, hex(mask))

# slope limit at 26 bits

step = 1 << 19
for name, function, valid in [
    ("slope 2^25 rising", lambda x, y: x * step, False),
    ("slope -2^25 falling", lambda x, y: (7 - x) * step, True),
    ("slope 2^25 - 64 rising", lambda x, y: x * (step - 1), True),
    ("slope -2^25 - 64 falling", lambda x, y: (7 - x) * (step + 1), False),
    ("slope 2^25 rising in y", lambda x, y: y * step, False),
    ("slope -2^25 falling in y", lambda x, y: (7 - y) * step, True),
]:
    planes = model.fit(tile_from(function))
    check(name, all(plane.valid == valid for plane in planes), [plane.valid for plane in planes])
record, status = record_of(tile_from(lambda x, y: (7 - x) * step))
check("slope -2^25 packed", field(record, 192, 26) == 0x2000000 and status == 0, hex(field(record, 192, 26)))
check("slope -2^25 offset", plane_fields(record, 0)[0] == 7 << 25)
plane = model.fit_candidate(tile_from(lambda x, y: (1 << 21) if x == 0 else 0), 2)
check("span 4 slope -2^25 valid", plane.valid and plane.slope_x == -(1 << 25), plane)
plane = model.fit_candidate(tile_from(lambda x, y: (1 << 21) if x == 4 else 0), 2)
check("span 4 slope 2^25 invalid", not plane.valid and plane.slope_x == 1 << 25, plane)
plane = model.fit_candidate(tile_from(lambda x, y: ((1 << 21) - 1) if x == 4 else 0), 2)
check("span 4 slope 2^25 - 16 valid", plane.valid and plane.slope_x == (1 << 25) - 16, plane)
plane = model.fit_candidate(tile_from(lambda x, y: (1 << 20) if x == 5 else 0), 5)
check("negative span 2 slope -2^25 valid", plane.valid and plane.slope_x == -(1 << 25), plane)
plane = model.fit_candidate(tile_from(lambda x, y: (1 << 20) if y == 2 else 0), 5)
check("span 2 slope 2^25 invalid", not plane.valid and plane.slope_y == 1 << 25, plane)

# no valid candidate

pattern = [0, 1, 1, 0, 1, 0, 0, 1]
tile = tile_from(lambda x, y: model.DEPTH_MASK * pattern[x])
planes = model.fit(tile)
check("no valid candidate", not any(plane.valid for plane in planes))
record, status = record_of(tile, tag=0x1234)
check("no valid candidate record", record == 0x1234 | 1 << 16 and status == model.STATUS_UNCOMPRESSED, hex(record))
check("uncompressed one beat", len(model.record_beats(record, status)) == 1)

# ties to the lower index and the plane limit

tile = tile_from(lambda x, y: 1000 if x < 4 else 5000)
planes = model.fit(tile)
masks = [model.coverage_mask(plane, tile) for plane in planes]
chosen, covered = model.select(masks, 4)
check("split tile choices", chosen == [0, 4], chosen)
record, status = record_of(tile, tag=1)
pixels = sum(1 << (2 * (8 * y + x)) for y in range(8) for x in range(4, 8))
check("split tile pixel map", field(record, 32, 128) == pixels)
check("split tile count", field(record, 18, 3) == 2)
check("split tile planes", plane_fields(record, 0) == (64000, 0, 0) and plane_fields(record, 1) == (320000, 0, 0))
record, status = record_of(tile, tag=1, plane_limit=1)
check("split tile over the limit", status == model.STATUS_UNCOMPRESSED and record == 1 | 1 << 16)

# first chosen plane owns shared pixels

tile = tile_from(lambda x, y: 2000 if y == 7 else 1000)
planes = model.fit(tile)
masks = [model.coverage_mask(plane, tile) for plane in planes]
chosen, covered = model.select(masks, 4)
check("row tile choices", chosen == [0, 8], chosen)
record, status = record_of(tile)
pixels = sum(1 << (2 * (56 + x)) for x in range(8))
check("row tile pixel map", field(record, 32, 128) == pixels, hex(field(record, 32, 128)))
check("row tile second plane", plane_fields(record, 1) == (-320000, 0, 64000), plane_fields(record, 1))

# four quadrants

levels = [1000, 2000, 3000, 4000]
tile = tile_from(lambda x, y: levels[(x >= 4) + 2 * (y >= 4)])
for limit in range(1, 5):
    record, status = record_of(tile, plane_limit=limit)
    check(f"quadrant tile at limit {limit}", status == (0 if limit == 4 else 1))
record, status = record_of(tile)
offsets = [plane_fields(record, place)[0] for place in range(4)]
check("quadrant tile choices", offsets == [level * 64 for level in levels], offsets)
check("quadrant tile reserved zero", field(record, 496, 16) == 0 and field(record, 21, 11) == 0)

# read error overrides a perfect fit, constant data included

record, status = record_of(tile_from(lambda x, y: 0), tag=0x55AA, read_error=True)
check("read error record", record == 0x55AA | 2 << 16 and status == model.STATUS_READ_ERROR)
for value in (0x123456, model.DEPTH_MASK):
    record, status = record_of(tile_from(lambda x, y: value), tag=0x55AA, read_error=True)
    check(f"read error on constant {value:#x}", record == 0x55AA | 2 << 16 and status == model.STATUS_READ_ERROR)
    check(f"read error on constant {value:#x} one beat", model.record_beats(record, status) == [record])

# commands and settings

settings = Settings()
check("reset settings", (settings.plane_limit, settings.cache, settings.protection, settings.qos) == (4, 0, 0, 0))
for value in (5, 6, 7, 0xD, 0xFFFFFFFF):
    model.apply_command(settings, model.config_command(0, value))
check("out of range limits ignored", settings.plane_limit == 4)
model.apply_command(settings, model.config_command(0, 0))
check("limit 0 taken", settings.plane_limit == 0)
for value in (5, 6, 7, 0xFFFFFFFE):
    model.apply_command(settings, model.config_command(0, value))
check("out of range limits ignored at limit 0", settings.plane_limit == 0)
model.apply_command(settings, model.config_command(0, 0xFFFFFFF9))
check("limit bits 31 to 3 ignored", settings.plane_limit == 1)
model.apply_command(settings, model.config_command(0, 0xFFFFFFF8))
check("limit 0 bits 31 to 3 ignored", settings.plane_limit == 0)
model.apply_command(settings, model.config_command(0, 3, ignored=0xFFFFF))
check("config bits 59 to 40 ignored", settings.plane_limit == 3)
model.apply_command(settings, model.config_command(1, 0xFFFFFFFF))
check("attr all ones", (settings.cache, settings.protection, settings.qos) == (0xF, 0x7, 0xF))
model.apply_command(settings, model.config_command(1, 0x00000A5B | 0xFFFFF000 | 0x80))
check("attr ignored bits", (settings.cache, settings.protection, settings.qos) == (0xB, 0x5, 0xA))
model.apply_command(settings, model.config_command(2, 1))
model.apply_command(settings, model.config_command(0xFF, 1))
model.apply_command(settings, 0x3 << 60 | 0x0000000100000001)
model.apply_command(settings, 0x0 << 60 | 0x0000000000000001)
check("unknown index and opcode dropped", (settings.plane_limit, settings.qos) == (3, 0xA))
model.apply_command(settings, model.config_command(0, 2))
model.apply_command(settings, model.config_command(0, 4))
check("later write wins", settings.plane_limit == 4)
descriptor = model.apply_command(settings, model.descriptor_command(0xAB_CDEF_0123, 0x9876, ignored=0xF))
check("descriptor fields", (descriptor.address, descriptor.tag, descriptor.plane_limit) == (0xAB_CDEF_0123, 0x9876, 4))
request = model.read_request(descriptor)
check("read address", request["address"] == 0xAB_CDEF_0123_00 and request["length"] == 7)
check("read attributes", (request["cache"], request["protection"], request["qos"]) == (0xB, 0x5, 0xA))

# port-level stream


def tile_beats(tile, responses=(0,) * 8, lasts=None):
    lasts = lasts or [beat == 7 for beat in range(8)]
    beats = []
    for beat in range(8):
        data = sum(tile[8 * beat + x] << (32 * x) for x in range(8))
        beats.append(("beat", data, responses[beat], int(lasts[beat])))
    return beats


flat = tile_from(lambda x, y: 77)
block = Block()
events = [("command", model.config_command(1, 0x321)), ("command", model.descriptor_command(5, 1)),
          ("command", model.config_command(0, 1)), ("command", model.descriptor_command(5, 2)),
          ("read",), ("read",)]
events += tile_beats(flat) + tile_beats(tile, lasts=[0] * 8)
block.run(events)
check("stream requests", [r["qos"] for r in block.requests] == [3, 3] and block.requests[1]["address"] == 0x500)
check("stream records", [status for _, status in block.records] == [0, 2])
check("stream first record", block.records[0][0] == record_of(flat, tag=1)[0])

block = Block()
events = [("command", model.descriptor_command(1, tag)) for tag in range(3)] + [("read",)] * 3
events += tile_beats(flat, lasts=[0] * 8) + tile_beats(flat, lasts=[1] + [0] * 7) + tile_beats(flat)
block.run(events)
check("late rlast marks both tiles", [status for _, status in block.records] == [2, 2, 0])

block = Block()
events = [("command", model.descriptor_command(1, tag)) for tag in range(3)] + [("read",)] * 3
events += tile_beats(flat, lasts=[0, 0, 1, 0, 0, 0, 0, 1]) + tile_beats(flat, responses=[0, 0, 0, 0, 0, 3, 0, 0])
events += tile_beats(flat, responses=[2] * 8)
block.run(events)
check("early rlast and responses", [status for _, status in block.records] == [2, 2, 2])

block = Block()
events = [("beat", 0, 0, 1), ("command", model.descriptor_command(1, 9)), ("read",)] + tile_beats(flat)
events += [("beat", 0, 2, 0)]
block.run(events)
check("beats with no read dropped", [status for _, status in block.records] == [0])

block = Block()
events = [("command", model.config_command(0, 1)), ("command", model.config_command(1, 0xFFF)),
          ("command", model.descriptor_command(1, 1)), ("read",)] + tile_beats(flat)[:3]
events += [("reset",), ("command", model.descriptor_command(2, 2)), ("read",)] + tile_beats(tile)
block.run(events)
check("reset drops and restores", len(block.records) == 1 and block.requests[0]["qos"] == 0)
check("reset restores plane limit", block.descriptors[0].plane_limit == 4)

block = Block()
events = [("command", model.config_command(0, 0)), ("command", model.descriptor_command(1, 1)), ("read",)]
events += tile_beats(flat)[:3] + [("reset",), ("command", model.descriptor_command(2, 2)), ("read",)] + tile_beats(flat)
block.run(events)
check("reset restores plane limit from 0", block.descriptors[0].plane_limit == 4
      and block.records[0] == (one_depth_record(2, 77), 0))

# limit 0 written between descriptors, then 1 to 4, each for the tiles accepted after it

quadrants = tile_from(lambda x, y: levels[(x >= 4) + 2 * (y >= 4)])
block = Block()
events = [("command", model.descriptor_command(1, 0))]
for tag, limit in enumerate([0, 5, 1, 0, 2, 0, 3, 0, 4], 1):
    events += [("command", model.config_command(0, limit)), ("command", model.descriptor_command(1, tag))]
events += [("read",)] * 10
for tag in range(10):
    events += tile_beats(quadrants, responses=[0, 0, 0, 2, 0, 0, 0, 0] if tag == 7 else [0] * 8)
block.run(events)
check("stream limits", [descriptor.plane_limit for descriptor in block.descriptors] == [4, 0, 0, 1, 0, 2, 0, 3, 0, 4])
check("stream limit 0 records", [(field(record, 16, 2), field(record, 21, 1)) for record, _ in block.records]
      == [(0, 0), (1, 1), (1, 1), (1, 0), (1, 1), (1, 0), (1, 1), (2, 0), (1, 1), (0, 0)],
      [hex(record & 0x3FFFFF) for record, _ in block.records])

# properties over random tiles

generator = random.Random(1)
misses = {"own pixels": 0, "offset width": 0, "limit prefix": 0, "repeated choice": 0}
for trial in range(3000):
    kind = trial % 3
    if kind == 0:
        offset = generator.randrange(-(1 << 28), 1 << 30)
        slope_x = generator.randrange(-(1 << 22), 1 << 22)
        slope_y = generator.randrange(-(1 << 22), 1 << 22)
        tile = tile_from(lambda x, y: ((offset + slope_x * x + slope_y * y + 32) >> 6) & model.DEPTH_MASK)
    elif kind == 1:
        tile = [generator.randrange(1 << 32) for _ in range(64)]
    else:
        values = [generator.randrange(1 << 24) for _ in range(3)]
        tile = [generator.choice(values) for _ in range(64)]
    planes = model.fit(tile)
    masks = [model.coverage_mask(plane, tile) for plane in planes]
    for candidate, plane in enumerate(planes):
        if not plane.valid:
            continue
        anchor_x, anchor_y, span_x, span_y = model.candidate_geometry(candidate)
        own = [(anchor_x, anchor_y), (anchor_x + span_x, anchor_y), (anchor_x, anchor_y + span_y)]
        if not all(masks[candidate] >> (8 * y + x) & 1 for x, y in own):
            misses["own pixels"] += 1
        if not -(1 << 31) <= plane.offset < 1 << 31:
            misses["offset width"] += 1
    full, _ = model.select(masks, 4)
    for limit in range(1, 5):
        chosen, covered = model.select(masks, limit)
        if chosen != full[:limit]:
            misses["limit prefix"] += 1
    if len(full) != len(set(full)):
        misses["repeated choice"] += 1
for name, count in misses.items():
    check(f"random tiles {name}", count == 0, count)

# one plane with both slopes zero exactly when every depth is equal

generator = random.Random(2)
misses = 0
for trial in range(2000):
    value = generator.randrange(1 << 24)
    tile = [value | generator.randrange(256) << 24 for _ in range(64)]
    if trial % 2:
        pixel = generator.randrange(64)
        tile[pixel] = (value + generator.choice([1, -1, generator.randrange(1, 1 << 24)])) & model.DEPTH_MASK
    record, status = record_of(tile, tag=trial, plane_limit=1 + trial % 4)
    flat = len({pixel & model.DEPTH_MASK for pixel in tile}) == 1
    if one_flat_plane(record, status) != flat or (flat and record != one_depth_record(trial, value)):
        misses += 1
check("random tiles one flat plane exactly when flat", misses == 0, misses)

# committed vectors are the generator's

files, _ = gen_vectors.vector_files(gen_vectors.TILES, gen_vectors.SEED)
for name, text in files.items():
    path = os.path.join(gen_vectors.CASES, name)
    committed = open(path).read() if os.path.exists(path) else ""
    check(f"{name} matches the generator", committed == text)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
