import struct
from collections import Counter
from dataclasses import dataclass

# SIZES
LANES = 4
CORNERS = 4
LINE_BITS = 34
LINE_MASK = (1 << LINE_BITS) - 1
SLOTS = 256
BANKS = 8
SLICES = 4
MAP_WORDS = 128
DESCRIPTOR_WORDS = 64
PAIR_LINE_LIMIT = 8
FIXED_MIN = -(1 << 31)
FIXED_MAX = (1 << 31) - 1

# LOAD TARGETS
TARGET_MAP_EYE0 = 0
TARGET_MAP_EYE1 = 1
TARGET_DESCRIPTOR = 2

# LANE DATA LAYOUT
LANE_FIELD_BASE = 16
LANE_FIELD_BITS = 28


# FIXED POINT

def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def fx(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF

    if exponent == 0:
        return 0
    if exponent == 0xFF:
        if mantissa:
            return 0
        return FIXED_MIN if sign else FIXED_MAX

    significand = (1 << 23) | mantissa
    if sign:
        significand = -significand

    # value * 2^16 = significand * 2^(exponent - 150 + 16); the right shift floors negatives too
    shift = exponent - 134
    if shift >= 0:
        scaled = significand << shift
    else:
        scaled = significand >> -shift
    return max(FIXED_MIN, min(FIXED_MAX, scaled))


# RATE MAP

def map_address(tile_x, tile_y):
    return (3 * tile_y + (tile_x >> 4)) % MAP_WORDS


def decode_rate(map_word, tile_x):
    code = (map_word >> (4 * (tile_x & 15))) & 0xF
    return min(code & 3, 2), min(code >> 2, 2)


def set_rate_code(map_word, tile_x, code):
    shift = 4 * (tile_x & 15)
    return (map_word & ~(0xF << shift)) | (code << shift)


# DESCRIPTOR

@dataclass(frozen=True)
class Descriptor:
    base_line: int
    width: int        # w, log2 after the clamp
    height: int       # h
    min_lod: int
    max_lod: int

    @classmethod
    def decode(cls, word):
        return cls(
            base_line=word & LINE_MASK,
            width=min(max((word >> 34) & 0xF, 2), 11),
            height=min(max((word >> 38) & 0xF, 2), 11),
            min_lod=(word >> 42) & 0xF,
            max_lod=(word >> 46) & 0xF,
        )


def encode_descriptor(base_line, width_log2, height_log2, min_lod, max_lod, reserved=0):
    return ((base_line & LINE_MASK)
            | (width_log2 & 0xF) << 34
            | (height_log2 & 0xF) << 38
            | (min_lod & 0xF) << 42
            | (max_lod & 0xF) << 46
            | reserved << 50)


# TABLES

@dataclass(frozen=True)
class Load:
    mask: int         # slice mask
    target: int
    address: int
    data: int


class UnloadedWord(Exception):
    pass


class Tables:
    """Contents of every slice's rate maps and descriptor table; words never loaded raise UnloadedWord."""

    def __init__(self):
        self.maps = [[{}, {}] for _ in range(SLICES)]
        self.descriptors = [{} for _ in range(SLICES)]

    def copy(self):
        other = Tables()
        other.maps = [[dict(eye) for eye in maps] for maps in self.maps]
        other.descriptors = [dict(table) for table in self.descriptors]
        return other

    def apply(self, load):
        for slice_index in range(SLICES):
            if not load.mask >> slice_index & 1:
                continue
            if load.target == TARGET_DESCRIPTOR:
                self.descriptors[slice_index][load.address] = load.data
            else:
                self.maps[slice_index][load.target][load.address] = load.data & ((1 << 64) - 1)

    def apply_all(self, loads):
        for load in loads:
            self.apply(load)
        return self

    def map_word(self, slice_index, view, address):
        try:
            return self.maps[slice_index][view][address]
        except KeyError:
            raise UnloadedWord(f"slice {slice_index} map {view} word {address}") from None

    def descriptor_word(self, slice_index, address):
        try:
            return self.descriptors[slice_index][address]
        except KeyError:
            raise UnloadedWord(f"slice {slice_index} descriptor {address}") from None


# QUAD

@dataclass(frozen=True)
class Quad:
    slice: int
    view: int
    tile_x: int
    tile_y: int
    desc_index: int
    coords: tuple     # FP32 bit patterns u0, v0, u1, v1, u2, v2, u3, v3

    def lane_coords(self, lane):
        return self.coords[2 * lane], self.coords[2 * lane + 1]


@dataclass(frozen=True)
class LaneTexel:
    tex_x: int
    tex_y: int
    frac_x: int
    frac_y: int

    def pack(self):
        return self.tex_x | self.tex_y << 2 | self.frac_x << 4 | self.frac_y << 8

    @classmethod
    def unpack(cls, value):
        return cls(value & 3, (value >> 2) & 3, (value >> 4) & 0xF, (value >> 8) & 0xF)


@dataclass(frozen=True)
class Footprint:
    view: int
    lines: tuple      # corner c = 4 * lane + (0 TL, 1 TR, 2 BL, 3 BR)
    lanes: tuple      # LaneTexel per lane
    lod: int
    rate: tuple       # (rate_x, rate_y)

    @property
    def unique_lines(self):
        return unique_lines(self.lines)


def unique_lines(lines):
    seen = []
    for line in lines:
        if line not in seen:
            seen.append(line)
    return tuple(seen)


# ADDRESS COMPUTATION

def level_of_detail(fixed, rate_x, rate_y, descriptor):
    du_x = fixed[1][0] - fixed[0][0]
    du_y = fixed[2][0] - fixed[0][0]
    dv_x = fixed[1][1] - fixed[0][1]
    dv_y = fixed[2][1] - fixed[0][1]

    terms = [
        (abs(du_x) >> rate_x, descriptor.width),
        (abs(du_y) >> rate_y, descriptor.width),
        (abs(dv_x) >> rate_x, descriptor.height),
        (abs(dv_y) >> rate_y, descriptor.height),
    ]
    exponents = [magnitude.bit_length() - 1 + size - 16 for magnitude, size in terms if magnitude]

    lod = descriptor.min_lod
    if exponents:
        lod = max(max(exponents), descriptor.min_lod)
    return min(lod, descriptor.max_lod, min(descriptor.width, descriptor.height) - 2)


def level_base(descriptor, lod):
    size = descriptor.width + descriptor.height - 4
    return descriptor.base_line + sum(1 << (size - 2 * k) for k in range(lod))


def texel_axis(fixed, size_log2):
    scaled = fixed * (1 << size_log2) - (1 << 15)
    texel = scaled >> 16
    fraction = (scaled >> 12) & 0xF
    wrap = 1 << size_log2
    return texel % wrap, (texel + 1) % wrap, fraction


def quad_footprint(quad, tables):
    map_word = tables.map_word(quad.slice, quad.view, map_address(quad.tile_x, quad.tile_y))
    rate_x, rate_y = decode_rate(map_word, quad.tile_x)
    descriptor = Descriptor.decode(tables.descriptor_word(quad.slice, quad.desc_index))

    fixed = [tuple(fx(bits) for bits in quad.lane_coords(lane)) for lane in range(LANES)]
    lod = level_of_detail(fixed, rate_x, rate_y, descriptor)
    level_width = descriptor.width - lod
    level_height = descriptor.height - lod
    base = level_base(descriptor, lod)

    def line(x, y):
        return (base + ((y >> 2) << (level_width - 2)) + (x >> 2)) & LINE_MASK

    lines = []
    lanes = []
    for fixed_u, fixed_v in fixed:
        x_a, x_b, frac_x = texel_axis(fixed_u, level_width)
        y_a, y_b, frac_y = texel_axis(fixed_v, level_height)
        lines += [line(x_a, y_a), line(x_b, y_a), line(x_a, y_b), line(x_b, y_b)]
        lanes.append(LaneTexel(x_a & 3, y_a & 3, frac_x, frac_y))

    return Footprint(quad.view, tuple(lines), tuple(lanes), lod, (rate_x, rate_y))


# PAIRING

def pair_slots(slots):
    """Group a slice's slots (Footprint, or None for a slot without a quad) into issues of one or two positions."""
    issues = []
    position = 0
    while position < len(slots):
        first = slots[position]
        if first is None:
            position += 1
            continue

        second = slots[position + 1] if position + 1 < len(slots) else None
        if (first.view == 0 and second is not None and second.view == 1
                and len(first.unique_lines) <= PAIR_LINE_LIMIT
                and len(second.unique_lines) <= PAIR_LINE_LIMIT):
            issues.append((position, position + 1))
            position += 2
        else:
            issues.append((position,))
            position += 1
    return issues


# LANE DATA

@dataclass(frozen=True)
class LaneData:
    texel: LaneTexel
    indexes: tuple    # TL, TR, BL, BR positions in the issue

    def pack(self):
        value = self.texel.pack()
        for corner, index in enumerate(self.indexes):
            value |= index << (12 + 4 * corner)
        return value

    @classmethod
    def unpack(cls, value):
        indexes = tuple((value >> (12 + 4 * corner)) & 0xF for corner in range(CORNERS))
        return cls(LaneTexel.unpack(value & 0xFFF), indexes)


@dataclass(frozen=True)
class LaneEntry:
    slot_base: int
    free_count: int
    view: int
    lanes: tuple      # LaneData per lane

    def pack(self):
        value = self.slot_base | self.free_count << 8 | self.view << 13
        for lane, data in enumerate(self.lanes):
            value |= data.pack() << (LANE_FIELD_BASE + LANE_FIELD_BITS * lane)
        return value

    @classmethod
    def unpack(cls, value):
        if (value >> 14) & 3:
            raise ValueError("lane entry bits [15:14] must be zero")
        lanes = tuple(
            LaneData.unpack((value >> (LANE_FIELD_BASE + LANE_FIELD_BITS * lane)) & ((1 << LANE_FIELD_BITS) - 1))
            for lane in range(LANES))
        return cls(value & 0xFF, (value >> 8) & 0x1F, (value >> 13) & 1, lanes)

    def corner_slots(self):
        return [(self.slot_base + data.indexes[corner]) % SLOTS
                for data in self.lanes for corner in range(CORNERS)]


# ISSUE

@dataclass
class SliceTraffic:
    requests: list    # (line, slot) in issue order
    entries: list     # LaneEntry in acceptance order
    next_slot: int

    def request_multiset(self):
        return Counter(self.requests)

    def entry_words(self):
        return [entry.pack() for entry in self.entries]


def issue_slice(slots, first_slot=0):
    requests = []
    entries = []
    next_slot = first_slot

    for issue in pair_slots(slots):
        union = unique_lines([line for position in issue for line in slots[position].unique_lines])
        slot_base = next_slot
        for index, line in enumerate(union):
            requests.append((line, (slot_base + index) % SLOTS))
        next_slot = (slot_base + len(union)) % SLOTS

        for order, position in enumerate(issue):
            footprint = slots[position]
            free_count = len(union) if order == len(issue) - 1 else 0
            lanes = tuple(
                LaneData(footprint.lanes[lane],
                         tuple(union.index(footprint.lines[CORNERS * lane + corner]) for corner in range(CORNERS)))
                for lane in range(LANES))
            entries.append(LaneEntry(slot_base, free_count, footprint.view, lanes))

    return SliceTraffic(requests, entries, next_slot)


def expected_traffic(accepted):
    """Expected requests and lane data of each slice from its slots since reset or BIST.

    accepted maps a slice index to its slots in order: a Footprint for a slot with a quad, None for a slot
    that passed without one (quad_ready high and quad_valid low, or a load's write cycle).
    """
    return {slice_index: issue_slice(slots) for slice_index, slots in accepted.items()}


def decode_traffic(traffic):
    """Rebuild each entry's view, corner lines and texel fields from the requests, as the filter unit does."""
    footprints = []
    line_of_slot = {}
    request_index = 0

    for position, entry in enumerate(traffic.entries):
        if position == 0 or traffic.entries[position - 1].free_count:
            size = entry.free_count or traffic.entries[position + 1].free_count
            for index in range(size):
                line, slot = traffic.requests[request_index + index]
                if slot != (entry.slot_base + index) % SLOTS:
                    raise ValueError(f"request {request_index + index} has slot {slot}, entry expects {entry.slot_base}+{index}")
                line_of_slot[slot] = line
            request_index += size

        lines = tuple(line_of_slot[slot] for slot in entry.corner_slots())
        footprints.append((entry.view, lines, tuple(data.texel for data in entry.lanes)))

    if request_index != len(traffic.requests):
        raise ValueError("requests left over after the last entry")
    return footprints
