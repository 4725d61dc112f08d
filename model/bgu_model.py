from dataclasses import dataclass, field

# SIZES
CAMERAS = 8
CELLS = 64
SLOTS = 2
CHANNELS = 32
GROUPS = 4
CHUNK_ENTRIES = 128
BUCKETS = 16
TILE_BEATS = 64
TILE_BYTES = 2048
BEAT_BYTES = 32
ADDRESS_MASK = (1 << 40) - 1
REGISTER_FIELD_MASK = (1 << 29) - 1

COUNTER_NAMES = ("ENTRIES", "ILLEGAL", "DUPLICATE", "SPILL", "CHUNKS")


@dataclass
class Config:
    base: list = field(default_factory=lambda: [0] * CAMERAS)      # address bits 39:11
    pitch: list = field(default_factory=lambda: [0] * CAMERAS)     # address bits 39:11
    scale_one: int = 0
    scale_two: int = 0
    shift: int = 0


@dataclass
class Entry:
    weights: tuple      # w00, w01, w10, w11
    ox: int
    oy: int
    tile_x: int
    tile_y: int
    camera: int
    slot: int
    cell: int
    reserved: int

    @property
    def tag(self):
        return (self.camera, self.tile_x, self.tile_y)

    @property
    def legal(self):
        return self.ox != 7 and self.oy != 7 and self.reserved == 0


@dataclass
class Result:
    beats: list         # (data, last), 256-bit data
    counters: dict
    reads: list         # tile byte addresses in fetch order


# FIELDS

def decode_entry(word):
    return Entry(
        weights=tuple((word >> (8 * i)) & 0xFF for i in range(4)),
        ox=(word >> 32) & 0x7,
        oy=(word >> 35) & 0x7,
        tile_x=(word >> 38) & 0x3F,
        tile_y=(word >> 44) & 0x3F,
        camera=(word >> 50) & 0x7,
        slot=(word >> 53) & 0x1,
        cell=(word >> 54) & 0x3F,
        reserved=(word >> 60) & 0xF,
    )


def encode_entry(weights, ox, oy, tile_x, tile_y, camera, slot, cell, reserved=0):
    word = 0
    for i, weight in enumerate(weights):
        word |= (weight & 0xFF) << (8 * i)
    word |= (ox & 0x7) << 32
    word |= (oy & 0x7) << 35
    word |= (tile_x & 0x3F) << 38
    word |= (tile_y & 0x3F) << 44
    word |= (camera & 0x7) << 50
    word |= (slot & 0x1) << 53
    word |= (cell & 0x3F) << 54
    word |= (reserved & 0xF) << 60
    return word


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


# ARITHMETIC

def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat8(value):
    return max(-128, min(127, value))


def lane_value(features, weights):
    products = sum(f * w for f, w in zip(features, weights))
    return rhe(products, 4)


# An empty slot is None
def cell_output(slot_values, scale_one, scale_two, shift):
    present = [v for v in slot_values if v is not None]
    if not present:
        return 0
    if len(present) == 1:
        return sat8(rhe(present[0] * scale_one, shift))
    return sat8(rhe((present[0] + present[1]) * scale_two, shift))


# TILES

def tile_address(config, camera, tile_x, tile_y):
    base = config.base[camera] & REGISTER_FIELD_MASK
    pitch = config.pitch[camera] & REGISTER_FIELD_MASK
    return ((base + tile_y * pitch + tile_x) * TILE_BYTES) & ADDRESS_MASK


def feature_position(x, y, channel):
    group = channel // 8
    beat = 16 * group + 4 * (y // 2) + x // 2
    pixel = 2 * (y % 2) + x % 2
    return beat, 64 * pixel + 8 * (channel % 8)


def read_tile(read_beat, address):
    return [read_beat(address + BEAT_BYTES * b) for b in range(TILE_BEATS)]


def tile_feature(beats, x, y, channel):
    beat, offset = feature_position(x, y, channel)
    return signed8((beats[beat] >> offset) & 0xFF)


def gather_entry(beats, entry):
    taps = ((entry.ox, entry.oy), (entry.ox + 1, entry.oy),
            (entry.ox, entry.oy + 1), (entry.ox + 1, entry.oy + 1))
    lanes = []
    for channel in range(CHANNELS):
        features = [tile_feature(beats, x, y, channel) for x, y in taps]
        lanes.append(lane_value(features, entry.weights))
    return lanes


# SORTER

# Each group of the gather order is fetched as one tile: a bucket, or a single
# spill entry, which gets no read-ahead.
def sort_chunk(words, counters):
    buckets = {}
    spill = []
    for index, word in enumerate(words):
        entry = decode_entry(word)
        if index >= CHUNK_ENTRIES or not entry.legal:
            counters["ILLEGAL"] += 1
            continue
        counters["ENTRIES"] += 1
        if entry.tag in buckets:
            buckets[entry.tag].append(entry)
        elif len(buckets) < BUCKETS:
            buckets[entry.tag] = [entry]
        else:
            spill.append(entry)
            counters["SPILL"] += 1

    # Dicts keep insertion order, which is the bucket allocation order.
    order = list(buckets.values())
    order += [[entry] for entry in spill]
    return order


# WRITEBACK

def pack_beat(values):
    data = 0
    for channel, value in enumerate(values):
        data |= (value & 0xFF) << (8 * channel)
    return data


def run(config, read_beat, chunks):
    counters = {name: 0 for name in COUNTER_NAMES}
    beats = []
    reads = []

    for words in chunks:
        rob = [[None] * SLOTS for _ in range(CELLS)]

        # Gather in sort order
        for group in sort_chunk(words, counters):
            first = group[0]
            address = tile_address(config, first.camera, first.tile_x, first.tile_y)
            reads.append(address)
            tile = read_tile(read_beat, address)
            for entry in group:
                if rob[entry.cell][entry.slot] is not None:
                    counters["DUPLICATE"] += 1
                rob[entry.cell][entry.slot] = gather_entry(tile, entry)

        # One beat per cell
        for cell in range(CELLS):
            slot_lanes = rob[cell]
            values = []
            for channel in range(CHANNELS):
                slot_values = [None if lanes is None else lanes[channel] for lanes in slot_lanes]
                values.append(cell_output(slot_values, config.scale_one & 0xFF,
                                          config.scale_two & 0xFF, config.shift & 0x1F))
            beats.append((pack_beat(values), cell == CELLS - 1))
        counters["CHUNKS"] += 1

    return Result(beats=beats, counters=counters, reads=reads)
