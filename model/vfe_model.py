"""Brooklime-VFE reference model"""

from dataclasses import dataclass, field

RING_BITS = 1968
INPUTS = 10
OUTPUTS = 16
SLOTS = 1024
MAX_PROBES = 8
MAX_VOXELS = 511
DROPPED_ID = 511

H3 = (
    0x32d, 0x24c, 0x34a, 0x053, 0x1f1,
    0x30d, 0x10c, 0x026, 0x001, 0x096,
    0x2a7, 0x259, 0x1e2, 0x3dd, 0x30a,
    0x2f1, 0x17f, 0x148, 0x315, 0x017,
    0x118, 0x1f5, 0x336, 0x0cb, 0x2ec,
)

RECIPROCAL = tuple([0] + [(131072 + count) // (2 * count) for count in range(1, 256)])


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Configuration

@dataclass
class Config:
    origin: list = field(default_factory=lambda: [0, 0, 0])
    recip: list = field(default_factory=lambda: [0, 0, 0])
    weight: list = field(default_factory=lambda: [[0] * INPUTS for _ in range(OUTPUTS)])
    bias: list = field(default_factory=lambda: [0] * OUTPUTS)
    scale: list = field(default_factory=lambda: [0] * OUTPUTS)
    shift: list = field(default_factory=lambda: [0] * OUTPUTS)


def config_fields(config):
    """List (position, width, value) for every field of the ring word."""
    fields = []
    for axis in range(3):
        fields.append((16 * axis, 16, to_unsigned(config.origin[axis], 16)))
    for axis in range(3):
        fields.append((48 + 16 * axis, 16, to_unsigned(config.recip[axis], 16)))
    for output in range(OUTPUTS):
        for index in range(INPUTS):
            position = 96 + 8 * (INPUTS * output + index)
            fields.append((position, 8, to_unsigned(config.weight[output][index], 8)))
    for output in range(OUTPUTS):
        fields.append((1376 + 16 * output, 16, to_unsigned(config.bias[output], 16)))
    for output in range(OUTPUTS):
        fields.append((1632 + 16 * output, 16, to_unsigned(config.scale[output], 16)))
    for output in range(OUTPUTS):
        fields.append((1888 + 5 * output, 5, to_unsigned(config.shift[output], 5)))
    return fields


def pack_config(config):
    word = 0
    for position, width, value in config_fields(config):
        word |= value << position
    return word


def unpack_config(word):
    def take(position, width):
        return (word >> position) & ((1 << width) - 1)

    config = Config()
    config.origin = [to_signed(take(16 * axis, 16), 16) for axis in range(3)]
    config.recip = [take(48 + 16 * axis, 16) for axis in range(3)]
    config.weight = [
        [to_signed(take(96 + 8 * (INPUTS * output + index), 8), 8) for index in range(INPUTS)]
        for output in range(OUTPUTS)
    ]
    config.bias = [to_signed(take(1376 + 16 * output, 16), 16) for output in range(OUTPUTS)]
    config.scale = [take(1632 + 16 * output, 16) for output in range(OUTPUTS)]
    config.shift = [take(1888 + 5 * output, 5) for output in range(OUTPUTS)]
    return config


# Points and beats

def pack_point(x, y, z, intensity, lag):
    return (
        to_unsigned(x, 16)
        | to_unsigned(y, 16) << 16
        | to_unsigned(z, 16) << 32
        | (intensity & 0xff) << 48
        | (lag & 0xff) << 56
    )


def unpack_point(word):
    return (
        to_signed(word, 16),
        to_signed(word >> 16, 16),
        to_signed(word >> 32, 16),
        (word >> 48) & 0xff,
        (word >> 56) & 0xff,
    )


def pack_beat(points):
    if len(points) != 4:
        raise ValueError("a beat holds exactly four points")
    data = 0
    for lane, point in enumerate(points):
        data |= (point & ((1 << 64) - 1)) << (64 * lane)
    return data


def unpack_beat(data):
    return [(data >> (64 * lane)) & ((1 << 64) - 1) for lane in range(4)]


def beats_from_sectors(sectors, pad_point):
    """Pack sectors of 64-bit points into (tdata, tlast) beats, padding the last beat."""
    beats = []
    for points in sectors:
        points = list(points)
        if not points:
            points = [pad_point]
        while len(points) % 4:
            points.append(pad_point)
        for start in range(0, len(points), 4):
            last = start + 4 == len(points)
            beats.append((pack_beat(points[start:start + 4]), last))
    return beats


# Quantization

@dataclass(frozen=True)
class Quantized:
    key: int
    index: tuple
    offset: tuple


def quantize(config, point):
    """Return the point's key, indices and offsets, or None when it is outside the grid."""
    x, y, z, _, _ = unpack_point(point)
    index = []
    offset = []
    for axis, value in enumerate((x, y, z)):
        difference = value - config.origin[axis]
        if difference < 0:
            return None
        product = difference * config.recip[axis]
        index.append(product >> 16)
        offset.append((product >> 8) & 0xff)
    if index[0] >= 1024 or index[1] >= 1024 or index[2] >= 32:
        return None
    key = index[0] << 15 | index[1] << 5 | index[2]
    return Quantized(key, tuple(index), tuple(offset))


def key_index(key):
    return ((key >> 15) & 0x3ff, (key >> 5) & 0x3ff, key & 0x1f)


def h3_slot(key):
    slot = 0
    for bit in range(25):
        if (key >> bit) & 1:
            slot ^= H3[bit]
    return slot


def coord_record(key):
    i_x, i_y, i_z = key_index(key)
    return 1 << 31 | i_z << 20 | i_y << 10 | i_x


# Voxel record

@dataclass(frozen=True)
class Record:
    count: int = 0
    sum_ox: int = 0
    sum_oy: int = 0
    sum_oz: int = 0
    sum_int: int = 0
    max_oz: int = 0
    inv_min_oz: int = 0
    inv_min_lag: int = 0


def point_record(offset, intensity, lag):
    return Record(1, offset[0], offset[1], offset[2], intensity,
                  offset[2], ~offset[2] & 0xff, ~lag & 0xff)


def merge_records(first, second):
    return Record(
        min(255, first.count + second.count),
        min(65535, first.sum_ox + second.sum_ox),
        min(65535, first.sum_oy + second.sum_oy),
        min(65535, first.sum_oz + second.sum_oz),
        min(65535, first.sum_int + second.sum_int),
        max(first.max_oz, second.max_oz),
        max(first.inv_min_oz, second.inv_min_oz),
        max(first.inv_min_lag, second.inv_min_lag),
    )


def pack_record(record):
    return (
        record.count
        | record.sum_ox << 8
        | record.sum_oy << 24
        | record.sum_oz << 40
        | record.sum_int << 56
        | record.max_oz << 72
        | record.inv_min_oz << 80
        | record.inv_min_lag << 88
    )


def unpack_record(word):
    return Record(
        word & 0xff,
        (word >> 8) & 0xffff,
        (word >> 24) & 0xffff,
        (word >> 40) & 0xffff,
        (word >> 56) & 0xffff,
        (word >> 72) & 0xff,
        (word >> 80) & 0xff,
        (word >> 88) & 0xff,
    )


# Encoder

def mean(total, count):
    return min(255, (total * RECIPROCAL[count] + 32768) >> 16)


def feature_values(record):
    """Return the ten unsigned values u0 to u9 of a record."""
    mean_oz = mean(record.sum_oz, record.count)
    min_oz = ~record.inv_min_oz & 0xff
    return [
        mean(record.sum_ox, record.count),
        mean(record.sum_oy, record.count),
        mean_oz,
        mean(record.sum_int, record.count),
        record.max_oz,
        min_oz,
        ~record.inv_min_lag & 0xff,
        record.count,
        record.max_oz - min_oz,
        max(0, record.max_oz - mean_oz),
    ]


def shift_round_half_even(value, shift):
    quotient = value >> shift
    if shift == 0:
        return quotient
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def layer_output(config, centred, output):
    total = config.bias[output]
    for index in range(INPUTS):
        total += config.weight[output][index] * centred[index]
    total = to_signed(total, 32)
    product = to_signed(total * config.scale[output], 48)
    rounded = shift_round_half_even(product, config.shift[output])
    return max(0, min(127, rounded))


def encode(config, record):
    """Return the 128-bit feature word of a record, output j in byte j."""
    centred = [value - 128 for value in feature_values(record)]
    word = 0
    for output in range(OUTPUTS):
        word |= layer_output(config, centred, output) << (8 * output)
    return word


# Hash table

class HashTable:
    """Linear-probing voxel table of one sector."""

    def __init__(self):
        self.keys = [None] * SLOTS
        self.ids = [0] * SLOTS
        self.voxels = 0

    def lookup(self, key):
        """Return (outcome, id, probes) with outcome hit, insert, probe or full."""
        slot = h3_slot(key)
        for probe in range(MAX_PROBES):
            position = (slot + probe) % SLOTS
            stored = self.keys[position]
            if stored == key:
                return "hit", self.ids[position], probe + 1
            if stored is None:
                if self.voxels == MAX_VOXELS:
                    return "full", DROPPED_ID, probe + 1
                self.keys[position] = key
                self.ids[position] = self.voxels
                self.voxels += 1
                return "insert", self.ids[position], probe + 1
        return "probe", DROPPED_ID, MAX_PROBES


# Bank reads

RECENT_ENTRIES = 16
BANKS = 4


def bank_reads(bursts):
    """Count the hash bank reads of one sector.

    bursts lists the sector's keys in stream order (None for a point outside
    the grid), split where the stream pauses long enough for every lookup to
    end. The recent-key table keeps the last 16 entries added: every insert,
    and every row read with the key that it holds. A key in the table reads
    nothing, and a slot in the table with another key is stepped over. A
    taken slot is read, at no macro access if its bank fetched that row last.
    Within a burst, a point of a key that an earlier point read waits for
    that read. The count is exact when no waiting point reads a bank itself.
    """
    recent = []
    stored = {}
    fetched = {}
    reads = 0
    for burst in bursts:
        being_read = set()
        for key in burst:
            if key is None or key in being_read:
                continue
            home = h3_slot(key)
            for probe in range(MAX_PROBES):
                slot = (home + probe) % SLOTS
                if any(entry_key == key for entry_key, _ in recent):
                    break
                if any(entry_slot == slot for _, entry_slot in recent):
                    continue
                if slot not in stored:
                    stored[slot] = key
                    recent = (recent + [(key, slot)])[-RECENT_ENTRIES:]
                    break
                bank, row = slot % BANKS, slot // BANKS
                if fetched.get(bank) != row:
                    reads += 1
                    fetched[bank] = row
                recent = (recent + [(stored[slot], slot)])[-RECENT_ENTRIES:]
                if stored[slot] == key:
                    being_read.add(key)
                    break
    return reads


# Sectors

@dataclass
class Voxel:
    id: int
    key: int
    coord: int
    record: Record
    features: int


@dataclass
class Sector:
    voxels: list
    points: int = 0
    outside: int = 0
    probe: int = 0
    full: int = 0


def run_sector(config, points):
    """Voxelize and encode the 64-bit points of one sector, in stream order."""
    table = HashTable()
    records = []
    keys = []
    sector = Sector(voxels=[], points=len(points))

    # Quantize, look up and accumulate
    for point in points:
        quantized = quantize(config, point)
        if quantized is None:
            sector.outside += 1
            continue
        outcome, voxel_id, _ = table.lookup(quantized.key)
        if outcome == "probe":
            sector.probe += 1
            continue
        if outcome == "full":
            sector.full += 1
            continue
        if outcome == "insert":
            records.append(Record())
            keys.append(quantized.key)
        _, _, _, intensity, lag = unpack_point(point)
        update = point_record(quantized.offset, intensity, lag)
        records[voxel_id] = merge_records(records[voxel_id], update)

    # Encode every voxel
    for voxel_id, record in enumerate(records):
        key = keys[voxel_id]
        sector.voxels.append(
            Voxel(voxel_id, key, coord_record(key), record, encode(config, record)))
    return sector


def run(config, beats):
    """Return one Sector for every sector of a beat sequence.

    config is a Config or the 1968-bit ring word, and beats is a sequence of
    (tdata, tlast). Points are taken in stream order, one at a time, and a
    sector ends with the beat whose tlast is set. Points after the last tlast
    form no sector and are ignored.

    Voxel IDs follow this stream order. The block's hash lanes may reach the
    table in another order within a sector, so the ID of a voxel, and which
    point is dropped when the probe or voxel limit is reached, can differ from
    the model. The set of voxels, their coordinate records and their features
    agree exactly whenever no point of the sector is dropped at a limit.
    """
    if isinstance(config, int):
        config = unpack_config(config)
    sectors = []
    points = []
    for data, last in beats:
        points.extend(unpack_beat(data))
        if last:
            sectors.append(run_sector(config, points))
            points = []
    return sectors
