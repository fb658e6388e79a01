from dataclasses import dataclass, field

DEPTH_MASK = 0xFFFFFF
SLOPE_MIN = -(1 << 25)
SLOPE_MAX = (1 << 25) - 1
FULL_MASK = (1 << 64) - 1

OUTER_CORNERS = [(0, 0), (7, 0), (0, 7), (7, 7)]
INNER_CORNERS = [(3, 3), (4, 3), (3, 4), (4, 4)]

OPCODE_DESCRIPTOR = 0x1
OPCODE_CONFIG = 0x2
REGISTER_PLANE_LIMIT = 0x00
REGISTER_AR_ATTR = 0x01

STATUS_COMPRESSED = 0
STATUS_UNCOMPRESSED = 1
STATUS_READ_ERROR = 2

OFF_BIT = 21

ARLEN = 7
ARSIZE = 5
ARBURST = 1


@dataclass
class Plane:
    offset: int
    slope_x: int
    slope_y: int
    valid: bool


@dataclass
class Settings:
    plane_limit: int = 4
    cache: int = 0
    protection: int = 0
    qos: int = 0


@dataclass
class Descriptor:
    address: int
    tag: int
    plane_limit: int
    cache: int
    protection: int
    qos: int


@dataclass
class Read:
    descriptor: Descriptor
    pixels: list = field(default_factory=list)
    beats: int = 0
    error: bool = False


def depth(tile, x, y):
    return tile[8 * y + x] & DEPTH_MASK


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# candidate geometry

def candidate_geometry(candidate):
    quadrant = candidate // 4
    kind = candidate % 4
    if kind < 3:
        anchor_x, anchor_y = OUTER_CORNERS[quadrant]
        span = 1 << kind
        span_x = span if anchor_x < 4 else -span
        span_y = span if anchor_y < 4 else -span
    else:
        anchor_x, anchor_y = INNER_CORNERS[quadrant]
        span_x = -1 if anchor_x < 4 else 1
        span_y = -1 if anchor_y < 4 else 1
    return anchor_x, anchor_y, span_x, span_y


def exact_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    assert quotient * abs(denominator) == abs(numerator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def fit_candidate(tile, candidate):
    anchor_x, anchor_y, span_x, span_y = candidate_geometry(candidate)
    anchor_depth = depth(tile, anchor_x, anchor_y)
    depth_x = depth(tile, anchor_x + span_x, anchor_y)
    depth_y = depth(tile, anchor_x, anchor_y + span_y)
    slope_x = exact_divide((depth_x - anchor_depth) * 64, span_x)
    slope_y = exact_divide((depth_y - anchor_depth) * 64, span_y)
    offset = anchor_depth * 64 - slope_x * anchor_x - slope_y * anchor_y
    valid = SLOPE_MIN <= slope_x <= SLOPE_MAX and SLOPE_MIN <= slope_y <= SLOPE_MAX
    return Plane(offset, slope_x, slope_y, valid)


def fit(tile):
    return [fit_candidate(tile, candidate) for candidate in range(16)]


# pixel test

def plane_value(plane, x, y):
    return (plane.offset + plane.slope_x * x + plane.slope_y * y + 32) >> 6


def coverage_mask(plane, tile):
    if not plane.valid:
        return 0
    mask = 0
    for y in range(8):
        for x in range(8):
            if plane_value(plane, x, y) == depth(tile, x, y):
                mask |= 1 << (8 * y + x)
    return mask


# greedy selection

def select(masks, plane_limit):
    covered = 0
    chosen = []
    while len(chosen) < plane_limit and covered != FULL_MASK:
        gains = [bin(mask & ~covered & FULL_MASK).count("1") for mask in masks]
        best = max(gains)
        if best == 0:
            break
        index = gains.index(best)
        chosen.append(index)
        covered |= masks[index]
    return chosen, covered


def pixel_map(chosen, masks):
    result = 0
    for pixel in range(64):
        for choice, index in enumerate(chosen):
            if masks[index] >> pixel & 1:
                result |= choice << (2 * pixel)
                break
    return result


# record packing

def pack_plane(plane):
    return (to_unsigned(plane.offset, 32)
            | to_unsigned(plane.slope_x, 26) << 32
            | to_unsigned(plane.slope_y, 26) << 58)


def pack_record(tag, status, count=0, pixels=0, planes=(), off=False):
    record = tag & 0xFFFF
    record |= status << 16
    record |= count << 18
    record |= int(off) << OFF_BIT
    record |= pixels << 32
    for place, plane in enumerate(planes):
        record |= pack_plane(plane) << (160 + 84 * place)
    return record


def record_beats(record, status):
    count = 4 if status == STATUS_COMPRESSED else 1
    return [record >> (128 * beat) & ((1 << 128) - 1) for beat in range(count)]


def tile_record(tile, tag, plane_limit, read_error):
    if read_error:
        return pack_record(tag, STATUS_READ_ERROR), STATUS_READ_ERROR
    if plane_limit == 0:
        return pack_record(tag, STATUS_UNCOMPRESSED, off=True), STATUS_UNCOMPRESSED
    planes = fit(tile)
    masks = [coverage_mask(plane, tile) for plane in planes]
    chosen, covered = select(masks, plane_limit)
    if covered != FULL_MASK:
        return pack_record(tag, STATUS_UNCOMPRESSED), STATUS_UNCOMPRESSED
    chosen_planes = [planes[index] for index in chosen]
    record = pack_record(tag, STATUS_COMPRESSED, len(chosen), pixel_map(chosen, masks), chosen_planes)
    return record, STATUS_COMPRESSED


# command queue and settings

def descriptor_command(address, tag, ignored=0):
    return OPCODE_DESCRIPTOR << 60 | (ignored & 0xF) << 56 | (tag & 0xFFFF) << 40 | (address & (1 << 40) - 1)


def config_command(index, value, ignored=0):
    return OPCODE_CONFIG << 60 | (ignored & 0xFFFFF) << 40 | (index & 0xFF) << 32 | (value & 0xFFFFFFFF)


def apply_command(settings, command):
    opcode = command >> 60 & 0xF
    if opcode == OPCODE_DESCRIPTOR:
        return Descriptor(command & (1 << 40) - 1, command >> 40 & 0xFFFF, settings.plane_limit,
                          settings.cache, settings.protection, settings.qos)
    if opcode == OPCODE_CONFIG:
        index = command >> 32 & 0xFF
        value = command & 0xFFFFFFFF
        if index == REGISTER_PLANE_LIMIT and value & 0x7 <= 4:
            settings.plane_limit = value & 0x7
        elif index == REGISTER_AR_ATTR:
            settings.cache = value & 0xF
            settings.protection = value >> 4 & 0x7
            settings.qos = value >> 8 & 0xF
    return None


def read_request(descriptor):
    return {
        "address": descriptor.address << 8,
        "length": ARLEN,
        "size": ARSIZE,
        "burst": ARBURST,
        "cache": descriptor.cache,
        "protection": descriptor.protection,
        "qos": descriptor.qos,
    }


# port-level block

class Block:
    """Transaction model of the block between resets. Events arrive in the order of the clock
    edges at which they are transferred: ('command', data), ('read',), ('beat', data, response, last)
    and ('reset',)."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.settings = Settings()
        self.descriptors = []
        self.requests = []
        self.reads = []
        self.records = []
        self.issued = 0
        self.completed = 0

    def command(self, data):
        descriptor = apply_command(self.settings, data)
        if descriptor is not None:
            self.descriptors.append(descriptor)

    def read(self):
        descriptor = self.descriptors[self.issued]
        self.issued += 1
        self.requests.append(read_request(descriptor))
        self.reads.append(Read(descriptor))

    def beat(self, data, response, last):
        if self.completed == len(self.reads):
            return
        read = self.reads[self.completed]
        for x in range(8):
            read.pixels.append(data >> (32 * x) & 0xFFFFFFFF)
        if response != 0 or last != (read.beats == 7):
            read.error = True
        read.beats += 1
        if read.beats == 8:
            self.completed += 1
            descriptor = read.descriptor
            record, status = tile_record(read.pixels, descriptor.tag, descriptor.plane_limit, read.error)
            self.records.append((record, status))

    def run(self, events):
        for event in events:
            if event[0] == "command":
                self.command(event[1])
            elif event[0] == "read":
                self.read()
            elif event[0] == "beat":
                self.beat(*event[1:])
            elif event[0] == "reset":
                self.reset()
        return self
