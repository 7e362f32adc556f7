"""Reference model of the Korat-MC field motion compensator.

The model follows the interface page function by function and has no notion
of time. It takes the register writes and the command words and returns the
prediction beats that the block must send, in order.
"""

MASK32 = 0xFFFF_FFFF

# register map
REG_IRQ_ENABLE = 0x008
REG_IRQ_STATUS = 0x00C
REG_COMMIT = 0x010
REG_PIC_FIELD = 0x040
REG_PIC_SIZE = 0x044
REG_REF_BASE = 0x080
SLOTS = 8

# command types and modes
CMD_START = 0
CMD_HEADER = 1
CMD_VECTOR = 2
CMD_RESERVED = 3

FORWARD = 0
BACKWARD = 1
SYMMETRIC = 2
BIDIRECTIONAL = 3

FIELD_P = 0
FIELD_B = 1

# partition type: (width, height, offsets of the partitions in raster order)
PARTITIONS = {
    0: (16, 16, [(0, 0)]),
    1: (16, 8, [(0, 0), (0, 8)]),
    2: (8, 16, [(0, 0), (8, 0)]),
    3: (8, 8, [(0, 0), (8, 0), (0, 8), (8, 8)]),
}

BEATS_PER_MB = 48
FLAT_SAMPLE = 128

# luma kernels by phase, and the offset of their first tap; positions with
# both phases odd take the half kernel in both directions instead
LUMA_KERNELS = [
    [0, 0, 128, 0, 0],
    [-1, -2, 96, 42, -7],
    [0, -16, 80, 80, -16],
    [-7, 42, 96, -2, -1],
]
LUMA_FIRST_TAP = [-2, -2, -2, -1]
LUMA_HALF = [-1, 5, 5, -1]


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate12(value):
    return max(-2048, min(2047, value))


def clamp(value, low, high):
    return max(low, min(high, value))


# Frame store

def frame_byte(address):
    h = ((address & MASK32) * 0x9E37_79B1) & MASK32
    return ((h >> 24) ^ (h >> 11)) & 0xFF


def unit_address(base, stride, x, y):
    return (base * 4096 + (y >> 1) * stride * 16 + (x >> 3) * 16) & MASK32


def plane_byte(base, stride, x, y):
    return frame_byte(unit_address(base, stride, x, y) + 8 * (y & 1) + (x & 7))


# Descriptor sets and reference lists

class ListEntry:
    def __init__(self, slot, luma_base, chroma_base, parity, distance):
        self.slot = slot
        self.luma_base = luma_base
        self.chroma_base = chroma_base
        self.parity = parity
        self.distance = distance
        self.scale = 0

    def __repr__(self):
        return (f"ListEntry(slot={self.slot}, d={self.distance}, "
                f"parity={self.parity}, scale={self.scale})")


class Picture:
    """Current lists and parameters of one stream."""

    def __init__(self):
        self.started = False
        self.field_type = FIELD_P
        self.parity = 0
        self.stride = 0
        self.width_mb = 0
        self.height_mb = 0
        self.forward = []
        self.backward = []


def build_picture(registers):
    field = registers.get(REG_PIC_FIELD, 0)
    size = registers.get(REG_PIC_SIZE, 0)

    picture = Picture()
    picture.started = True
    cur = field & 0xFF
    picture.parity = (field >> 8) & 1
    picture.field_type = (field >> 9) & 1
    valid = (field >> 16) & 0xFF
    picture.stride = size & 0xFFF
    picture.width_mb = (size >> 16) & 0x7F
    picture.height_mb = (size >> 24) & 0x3F

    forward = []
    backward = []
    for slot in range(SLOTS):
        if not (valid >> slot) & 1:
            continue
        offset = REG_REF_BASE + 16 * slot
        luma_base = registers.get(offset, 0) & 0xF_FFFF
        chroma_base = registers.get(offset + 4, 0) & 0xF_FFFF
        ref_field = registers.get(offset + 8, 0)
        d = ref_field & 0xFF
        parity = (ref_field >> 8) & 1
        f = (cur - d) % 256
        b = (d - cur) % 256
        if 1 <= f <= 127:
            forward.append(ListEntry(slot, luma_base, chroma_base, parity, f))
        elif picture.field_type == FIELD_B and 1 <= b <= 127:
            backward.append(ListEntry(slot, luma_base, chroma_base, parity, b))

    # stable sort keeps the lower slot first on equal distance
    picture.forward = sorted(forward, key=lambda entry: entry.distance)
    picture.backward = sorted(backward, key=lambda entry: entry.distance)

    if picture.field_type == FIELD_B:
        for index, entry in enumerate(picture.forward):
            if index < len(picture.backward):
                recip = 512 // entry.distance
                entry.scale = picture.backward[index].distance * recip
    return picture


class DescriptorRegisters:
    """Staging set, committed sets and a commit pending behind a full set.

    Writes are applied as far as they can go. A commit that finds its
    stream's committed set full stays pending, and the later writes wait
    until a picture start of that stream releases the set, as software must
    let them: it writes the next set only once STATUS shows no commit
    pending.
    """

    def __init__(self, writes):
        self.writes = list(writes)
        self.cursor = 0
        self.staging = {}
        self.committed = [None, None]
        self.pending = None
        self.irq_enable = 0

    def advance(self):
        while True:
            if self.pending is not None:
                stream, snapshot = self.pending
                if self.committed[stream] is not None:
                    return
                self.committed[stream] = snapshot
                self.pending = None
            if self.cursor >= len(self.writes):
                return
            address, data = self.writes[self.cursor]
            self.cursor += 1
            self.apply(address & 0xFFC, data & MASK32)

    def apply(self, address, data):
        if address == REG_COMMIT:
            stream = data & 1
            snapshot = dict(self.staging)
            if self.committed[stream] is None:
                self.committed[stream] = snapshot
            else:
                self.pending = (stream, snapshot)
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 0xF
        elif address in (REG_PIC_FIELD, REG_PIC_SIZE):
            self.staging[address] = data
        elif REG_REF_BASE <= address < REG_REF_BASE + 16 * SLOTS:
            if address & 0xF != 0xC:
                self.staging[address] = data

    def take(self, stream):
        self.advance()
        snapshot = self.committed[stream]
        if snapshot is None:
            raise RuntimeError(
                f"picture start of stream {stream} finds no committed set "
                "and none can arrive")
        self.committed[stream] = None
        self.advance()
        return snapshot


# Symmetric vector

def parity_offset(current, reference):
    if current == reference:
        return 0
    return 2 if current == 0 else -2


def symmetric_vector(mvx, mvy, scale, current_parity, forward_parity,
                     backward_parity):
    bx = -((mvx * scale + 256) >> 9)
    ay = mvy + parity_offset(current_parity, forward_parity)
    by = (-((ay * scale + 256) >> 9)
          - parity_offset(current_parity, backward_parity))
    return saturate12(bx), saturate12(by)


# Sample arithmetic

def luma_block(base, picture, x0, y0, width, height, mvx, mvy):
    plane_width = picture.width_mb * 16
    plane_height = picture.height_mb * 16
    ix, fx = mvx >> 2, mvx & 3
    iy, fy = mvy >> 2, mvy & 3
    kernel_x, tap_x = LUMA_KERNELS[fx], LUMA_FIRST_TAP[fx]
    kernel_y, tap_y = LUMA_KERNELS[fy], LUMA_FIRST_TAP[fy]

    def sample(x, y):
        x = clamp(x, 0, plane_width - 1)
        y = clamp(y, 0, plane_height - 1)
        return plane_byte(base, picture.stride, x, y)

    rows = []
    for y in range(y0, y0 + height):
        row = []
        for x in range(x0, x0 + width):
            X = x + ix
            Y = y + iy
            if fx & 1 and fy & 1:
                row.append(luma_odd_odd(sample, X, Y, fx, fy))
                continue
            total = 0
            for j in range(5):
                h = 0
                for k in range(5):
                    h += kernel_x[k] * sample(X + tap_x + k, Y + tap_y + j)
                total += kernel_y[j] * h
            row.append(clamp((total + 8192) >> 14, 0, 255))
        rows.append(row)
    return rows


def luma_odd_odd(sample, X, Y, fx, fy):
    """Positions e, g, p and r: the rounded mean of the nearest integer
    sample and the unrounded centre half sample j'."""
    half = LUMA_HALF
    centre = 0
    for j in range(4):
        h = 0
        for k in range(4):
            h += half[k] * sample(X - 1 + k, Y - 1 + j)
        centre += half[j] * h
    nearest = sample(X + (fx >> 1), Y + (fy >> 1))
    return clamp((64 * nearest + centre + 64) >> 7, 0, 255)


def chroma_block(base, picture, x0, y0, width, height, mvx, mvy):
    pairs = picture.width_mb * 8
    plane_height = picture.height_mb * 8
    ix, fx = mvx >> 3, mvx & 7
    iy, fy = mvy >> 3, mvy & 7

    # clamped by pairs, so both components of an edge pair repeat
    def component(c, u, v):
        u = clamp(u, 0, pairs - 1)
        v = clamp(v, 0, plane_height - 1)
        return plane_byte(base, picture.stride, 2 * u + c, v)

    rows = []
    for v in range(y0 // 2, y0 // 2 + height // 2):
        row = []
        for u in range(x0 // 2, x0 // 2 + width // 2):
            U = u + ix
            V = v + iy
            for c in (0, 1):
                g0 = (8 - fx) * component(c, U, V) + fx * component(c, U + 1, V)
                g1 = ((8 - fx) * component(c, U, V + 1)
                      + fx * component(c, U + 1, V + 1))
                row.append(((8 - fy) * g0 + fy * g1 + 32) >> 6)
        rows.append(row)
    return rows


def predict_one(entry, picture, x0, y0, width, height, mvx, mvy):
    luma = luma_block(entry.luma_base, picture, x0, y0, width, height,
                      mvx, mvy)
    chroma = chroma_block(entry.chroma_base, picture, x0, y0, width, height,
                          mvx, mvy)
    return luma + chroma


def average(forward_rows, backward_rows):
    return [[(f + b + 1) >> 1 for f, b in zip(forward_row, backward_row)]
            for forward_row, backward_row in zip(forward_rows, backward_rows)]


# Commands

def start_word(stream):
    return (CMD_START << 62) | (stream << 61)


def header_word(stream, part_type, mb_x, mb_y):
    return ((CMD_HEADER << 62) | (stream << 61) | ((part_type & 3) << 59)
            | ((mb_x & 0x7F) << 52) | ((mb_y & 0x3F) << 46))


def vector_word(stream, index, mode, fw_ref, bw_ref, fw_mv, bw_mv=(0, 0)):
    return ((CMD_VECTOR << 62) | (stream << 61) | ((index & 3) << 59)
            | ((mode & 3) << 57) | ((fw_ref & 7) << 54) | ((bw_ref & 7) << 51)
            | ((fw_mv[0] & 0xFFF) << 36) | ((fw_mv[1] & 0xFFF) << 24)
            | ((bw_mv[0] & 0xFFF) << 12) | (bw_mv[1] & 0xFFF))


class Partition:
    def __init__(self, index, mode=FORWARD, fw_ref=0, bw_ref=0,
                 fw_mv=(0, 0), bw_mv=(0, 0), error=False):
        self.index = index
        self.mode = mode
        self.fw_ref = fw_ref
        self.bw_ref = bw_ref
        self.fw_mv = fw_mv
        self.bw_mv = bw_mv
        self.error = error


class Macroblock:
    def __init__(self, stream, part_type, mb_x, mb_y, error):
        self.stream = stream
        self.part_type = part_type
        self.mb_x = mb_x
        self.mb_y = mb_y
        self.header_error = error
        self.partitions = []

    @property
    def expected(self):
        return len(PARTITIONS[self.part_type][2])

    @property
    def complete(self):
        return len(self.partitions) == self.expected


def check_vector(word, macroblock, picture):
    """Return the parsed partition, with error set if any check fails."""
    index = (word >> 59) & 3
    mode = (word >> 57) & 3
    fw_ref = (word >> 54) & 7
    bw_ref = (word >> 51) & 7
    fw_mv = (signed(word >> 36, 12), signed(word >> 24, 12))
    bw_mv = (signed(word >> 12, 12), signed(word, 12))
    stream = (word >> 61) & 1

    fw_len = len(picture.forward)
    bw_len = len(picture.backward)
    ok = index == len(macroblock.partitions)
    ok = ok and stream == macroblock.stream
    if picture.field_type == FIELD_P and mode != FORWARD:
        ok = False
    if mode == FORWARD:
        ok = ok and fw_ref < fw_len
    elif mode == BACKWARD:
        ok = ok and bw_ref < bw_len
    elif mode == SYMMETRIC:
        ok = ok and fw_ref < fw_len and fw_ref < bw_len
    else:
        ok = ok and fw_ref < fw_len and bw_ref < bw_len
    return Partition(len(macroblock.partitions), mode, fw_ref, bw_ref,
                     fw_mv, bw_mv, error=not ok)


def substitute(partition, picture):
    """Error partition: zero vector from forward entry 0, else backward 0."""
    if picture.forward:
        return Partition(partition.index, FORWARD, 0, 0, error=True)
    if picture.backward:
        return Partition(partition.index, BACKWARD, 0, 0, error=True)
    return None


def predict_partition(partition, picture, x0, y0, width, height):
    if partition.error:
        partition = substitute(partition, picture)
        if partition is None:
            rows = height + height // 2
            return [[FLAT_SAMPLE] * width for _ in range(rows)]

    mode = partition.mode
    if mode == FORWARD:
        entry = picture.forward[partition.fw_ref]
        return predict_one(entry, picture, x0, y0, width, height,
                           *partition.fw_mv)
    if mode == BACKWARD:
        entry = picture.backward[partition.bw_ref]
        return predict_one(entry, picture, x0, y0, width, height,
                           *partition.bw_mv)

    forward_entry = picture.forward[partition.fw_ref]
    if mode == SYMMETRIC:
        backward_entry = picture.backward[partition.fw_ref]
        backward_mv = symmetric_vector(*partition.fw_mv, forward_entry.scale,
                                       picture.parity, forward_entry.parity,
                                       backward_entry.parity)
    else:
        backward_entry = picture.backward[partition.bw_ref]
        backward_mv = partition.bw_mv
    forward_rows = predict_one(forward_entry, picture, x0, y0, width, height,
                               *partition.fw_mv)
    backward_rows = predict_one(backward_entry, picture, x0, y0, width,
                                height, *backward_mv)
    return average(forward_rows, backward_rows)


def macroblock_beats(macroblock, picture):
    width, height, offsets = PARTITIONS[macroblock.part_type]
    error = macroblock.header_error or any(
        partition.error for partition in macroblock.partitions)

    samples = []
    for partition, (px, py) in zip(macroblock.partitions, offsets):
        x0 = 16 * macroblock.mb_x + px
        y0 = 16 * macroblock.mb_y + py
        for row in predict_partition(partition, picture, x0, y0, width,
                                     height):
            samples.extend(row)

    beats = []
    for number in range(BEATS_PER_MB):
        data = 0
        for lane, sample in enumerate(samples[8 * number:8 * number + 8]):
            data |= sample << (8 * lane)
        last = number == BEATS_PER_MB - 1
        beats.append(Beat(macroblock.stream, error, last, data))
    return beats


class Beat:
    def __init__(self, stream, error, last, data):
        self.stream = stream
        self.error = error
        self.last = last
        self.data = data

    def word(self):
        return ((self.stream << 66) | (int(self.error) << 65)
                | (int(self.last) << 64) | self.data)

    def samples(self):
        return [(self.data >> (8 * lane)) & 0xFF for lane in range(8)]


class Result:
    def __init__(self):
        self.beats = []
        self.macroblocks = 0
        self.cmd_errors = 0
        self.pictures = 0
        self.error_macroblocks = 0


class Compensator:
    """Command parser with the current pictures of both streams."""

    def __init__(self, writes):
        self.registers = DescriptorRegisters(writes)
        self.pictures = [Picture(), Picture()]
        self.waiting = None
        self.result = Result()

    def fail(self, count=1):
        self.result.cmd_errors = min(MASK32, self.result.cmd_errors + count)

    def finish(self, macroblock):
        picture = self.pictures[macroblock.stream]
        missing = macroblock.expected - len(macroblock.partitions)
        for _ in range(missing):
            macroblock.partitions.append(
                Partition(len(macroblock.partitions), error=True))
        self.fail(missing)
        beats = macroblock_beats(macroblock, picture)
        self.result.beats.extend(beats)
        self.result.macroblocks += 1
        self.result.error_macroblocks += int(beats[0].error)
        self.waiting = None

    def command(self, word):
        kind = (word >> 62) & 3
        stream = (word >> 61) & 1

        if kind == CMD_START:
            if self.waiting is not None:
                self.finish(self.waiting)
            snapshot = self.registers.take(stream)
            self.pictures[stream] = build_picture(snapshot)
            self.result.pictures += 1

        elif kind == CMD_HEADER:
            if self.waiting is not None:
                self.finish(self.waiting)
            picture = self.pictures[stream]
            mb_x = (word >> 52) & 0x7F
            mb_y = (word >> 46) & 0x3F
            outside = mb_x >= picture.width_mb or mb_y >= picture.height_mb
            if outside:
                self.fail()
            self.waiting = Macroblock(stream, (word >> 59) & 3, mb_x, mb_y,
                                      outside)

        elif kind == CMD_VECTOR and self.waiting is not None:
            macroblock = self.waiting
            partition = check_vector(word, macroblock,
                                     self.pictures[macroblock.stream])
            if partition.error:
                self.fail()
            macroblock.partitions.append(partition)
            if macroblock.complete:
                self.finish(macroblock)

        else:
            # stray vector word or reserved type, dropped
            self.fail()


def run(writes, commands):
    """Expected beats for a list of (address, data) writes and command words.

    A macroblock still waiting for vector words after the last command gives
    no beats, because the block would wait for them.
    """
    compensator = Compensator(writes)
    for word in commands:
        compensator.command(word)
    compensator.registers.advance()
    return compensator.result
