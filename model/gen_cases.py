#!/usr/bin/env python3
"""Writes the test cases in tests/cases from the reference model."""

import argparse
import itertools
import pathlib
import random
import textwrap

import fmc_model as m

WIDTH_MB = 120
HEIGHT_MB = 34
STRIDE = 240
LUMA_WIDTH = WIDTH_MB * 16
LUMA_HEIGHT = HEIGHT_MB * 16

# A standard-definition field, whose width_mb has bit 4 clear unlike 120
SD_SIZE = (45, 18, 90)

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


class Reference:
    def __init__(self, slot, luma, chroma, d):
        self.slot = slot
        self.luma = luma
        self.chroma = chroma
        self.d = d


def field_planes(number):
    """Luma and chroma base of field number n, 2 MB apart from the next."""
    luma = 0x10000 + 0x200 * number
    return luma, luma + 0x100


class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.writes = []
        self.commands = []
        self.result = None

    # Register writes

    def commit(self, stream, cur, field_type, references,
               size=(WIDTH_MB, HEIGHT_MB, STRIDE)):
        valid = 0
        for ref in references:
            valid |= 1 << ref.slot
        field = cur | ((cur & 1) << 8) | (field_type << 9) | (valid << 16)
        width_mb, height_mb, stride = size
        size = stride | (width_mb << 16) | (height_mb << 24)
        self.writes.append((m.REG_PIC_FIELD, field))
        self.writes.append((m.REG_PIC_SIZE, size))
        for ref in references:
            offset = m.REG_REF_BASE + 16 * ref.slot
            self.writes.append((offset, ref.luma))
            self.writes.append((offset + 4, ref.chroma))
            self.writes.append((offset + 8, ref.d | ((ref.d & 1) << 8)))
        self.writes.append((m.REG_COMMIT, stream))

    # Commands

    def start(self, stream):
        self.commands.append(m.start_word(stream))

    def macroblock(self, stream, part_type, mb_x, mb_y, partitions):
        """partitions: (mode, fw_ref, bw_ref, fw_mv, bw_mv) in order."""
        self.commands.append(m.header_word(stream, part_type, mb_x, mb_y))
        for index, (mode, fw_ref, bw_ref, fw_mv, bw_mv) in enumerate(
                partitions):
            self.commands.append(m.vector_word(stream, index, mode, fw_ref,
                                               bw_ref, fw_mv, bw_mv))

    def word(self, value):
        self.commands.append(value)

    def evaluate(self):
        self.result = m.run(self.writes, self.commands)
        return self.result


def saturated(vector):
    return tuple(m.saturate12(value) for value in vector)


def offsets(part_type):
    width, height, positions = m.PARTITIONS[part_type]
    return width, height, positions


def predict_samples(case, stream, part_type, mb_x, mb_y, partitions):
    """Beat data of one macroblock predicted alone with the case's sets."""
    probe = Case("probe", "")
    probe.writes = case.writes
    probe.commands = [word for word in case.commands
                      if (word >> 62) == m.CMD_START]
    probe.macroblock(stream, part_type, mb_x, mb_y, partitions)
    return [beat.data for beat in probe.evaluate().beats]


# Sustained workload

def workload(segment):
    case = Case("workload", "The sustained workload of the specification. "
                "Two streams are interleaved by macroblock row, and each gets "
                "a P field and then a B field. Every picture covers one "
                f"segment of {segment} macroblocks in one row, with a pan "
                "within 16 pixels, up to 2 pixels more for each macroblock "
                "and random phases.")
    rng = random.Random(1)

    p_sets = []
    b_sets = []
    for stream in (0, 1):
        first = 10 * stream
        p_refs = [Reference(slot, *field_planes(first + slot), 19 - slot)
                  for slot in range(4)]
        # slots scrambled so that the list order is not the slot order
        b_refs = [Reference(0, *field_planes(first + 4), 16),
                  Reference(1, *field_planes(first + 5), 20),
                  Reference(2, *field_planes(first + 6), 17),
                  Reference(3, *field_planes(first + 7), 19)]
        p_sets.append((20, p_refs))
        b_sets.append((18, b_refs))

    for stream in (0, 1):
        case.commit(stream, p_sets[stream][0], m.FIELD_P, p_sets[stream][1])
    for stream in (0, 1):
        case.commit(stream, b_sets[stream][0], m.FIELD_B, b_sets[stream][1])

    for field_type in (m.FIELD_P, m.FIELD_B):
        case.start(0)
        case.start(1)
        for stream in (0, 1):
            mb_y = rng.randrange(HEIGHT_MB)
            first_x = rng.randrange(WIDTH_MB - segment + 1)
            pan = (rng.randint(-64, 64), rng.randint(-64, 64))
            for mb_x in range(first_x, first_x + segment):
                if field_type == m.FIELD_P:
                    part_type, partitions = workload_p(rng, pan)
                else:
                    part_type, partitions = workload_b(rng, pan)
                case.macroblock(stream, part_type, mb_x, mb_y, partitions)
    return case


def macroblock_motion(rng, pan):
    """Forward and backward motion of one macroblock around the pan."""
    forward = (pan[0] + rng.randint(-7, 7), pan[1] + rng.randint(-7, 7))
    backward = (-pan[0] + rng.randint(-7, 7), -pan[1] + rng.randint(-7, 7))
    return forward, backward


def jittered(rng, motion):
    return saturated((motion[0] + rng.randint(-1, 1),
                      motion[1] + rng.randint(-1, 1)))


def workload_p(rng, pan):
    draw = rng.random()
    if draw < 0.70:
        part_type = 0
    elif draw < 0.85:
        part_type = rng.choice((1, 2))
    else:
        part_type = 3
    forward, _ = macroblock_motion(rng, pan)
    partitions = []
    for _ in offsets(part_type)[2]:
        fw_ref = rng.choices((0, 1, 2, 3), (60, 25, 10, 5))[0]
        partitions.append((m.FORWARD, fw_ref, 0, jittered(rng, forward),
                           (0, 0)))
    return part_type, partitions


def workload_b(rng, pan):
    draw = rng.random()
    if draw < 0.40:
        part_type, mode = 0, m.SYMMETRIC
    elif draw < 0.55:
        part_type, mode = 0, m.FORWARD
    elif draw < 0.70:
        part_type, mode = 0, m.BACKWARD
    elif draw < 0.85:
        part_type, mode = rng.choice((1, 2)), m.BIDIRECTIONAL
    else:
        part_type, mode = 3, m.BIDIRECTIONAL
    forward, backward = macroblock_motion(rng, pan)
    partitions = []
    for _ in offsets(part_type)[2]:
        fw_ref = rng.choices((0, 1), (70, 30))[0]
        bw_ref = rng.choices((0, 1), (70, 30))[0]
        partitions.append((mode, fw_ref, bw_ref, jittered(rng, forward),
                           jittered(rng, backward)))
    return part_type, partitions


# Hit throughput

def luma_combination(vector):
    mvx, mvy = vector
    return (mvx & 3, mvy & 3, (mvx >> 2) & 7)


def vector_for(rng, combination):
    fx, fy, alignment = combination
    ix = alignment - 8 * rng.randint(0, 1)
    iy = rng.randint(-6, 6)
    return (4 * ix + fx, 4 * iy + fy)


def hit():
    case = Case("hit", "Bidirectional 16x16 macroblocks in symmetric and "
                "bidirectional mode, each sent twice with the same command "
                "words. Over the forward and backward vectors they cover "
                "every luma phase pair (fx, fy) at every word alignment "
                "(x0 + ix) & 7, and the first pair has phase (2, 1) in both "
                "directions at alignments whose 20-sample rows need 4 words.")
    rng = random.Random(2)
    forward = Reference(0, *field_planes(0), 9)
    backward = Reference(1, *field_planes(1), 11)
    case.commit(0, 10, m.FIELD_B, [forward, backward])
    case.start(0)

    # f = b = 1 gives scale 512, so the symmetric vector is the mirror
    remaining = set(itertools.product(range(4), range(4), range(8)))
    pairs = [(m.BIDIRECTIONAL, (2, 1, 7), (2, 1, 0))]
    remaining -= {(2, 1, 7), (2, 1, 0)}

    symmetric = 0
    for combination in sorted(remaining):
        if symmetric == 16:
            break
        vector = vector_for(rng, combination)
        mirrored = m.symmetric_vector(*vector, 512, 0, 1, 1)
        mirror = luma_combination(mirrored)
        if combination in remaining and mirror in remaining - {combination}:
            remaining -= {combination, mirror}
            pairs.append((m.SYMMETRIC, vector, None))
            symmetric += 1

    leftover = sorted(remaining)
    rng.shuffle(leftover)
    while leftover:
        first = leftover.pop()
        second = leftover.pop() if leftover else first
        pairs.append((m.BIDIRECTIONAL, first, second))

    for number, (mode, first, second) in enumerate(pairs):
        if mode == m.SYMMETRIC:
            fw_mv, bw_mv = first, (0, 0)
        else:
            fw_mv = vector_for(rng, first)
            bw_mv = vector_for(rng, second)
        mb_x = 4 + 3 * (number % 37)
        mb_y = 4 + 6 * (number // 37)
        for _ in range(2):
            case.macroblock(0, 0, mb_x, mb_y,
                            [(mode, 0, 0, fw_mv, bw_mv)])
    return case


def hit_coverage(case):
    covered = set()
    words = [word for word in case.commands if (word >> 62) == m.CMD_VECTOR]
    for word in words:
        mode = (word >> 57) & 3
        fw_mv = (m.signed(word >> 36, 12), m.signed(word >> 24, 12))
        bw_mv = (m.signed(word >> 12, 12), m.signed(word, 12))
        if mode == m.SYMMETRIC:
            bw_mv = m.symmetric_vector(*fw_mv, 512, 0, 1, 1)
        covered.add(luma_combination(fw_mv))
        covered.add(luma_combination(bw_mv))
    return covered


# AVS positions with both phases odd

def centre():
    case = Case("centre", "One P field of 128 x 64 luma samples (width_mb 8, "
                "height_mb 4, stride 16), top field 193 with bottom field 192 "
                "as its reference. The first four 16x16 macroblocks have the "
                "vectors (5, 5), (7, 5), (5, 7) and (7, 7), the positions e, "
                "g, p and r of AVS. Then 8x8 partitions cover every luma "
                "phase pair at every word alignment, and some reach past the "
                "edges of the plane.")
    case.writes = [(m.REG_PIC_FIELD, 0x000100C1),
                   (m.REG_PIC_SIZE, 0x04080010),
                   (m.REG_REF_BASE, 0x200), (m.REG_REF_BASE + 4, 0x203),
                   (m.REG_REF_BASE + 8, 0x1C0), (m.REG_COMMIT, 0)]
    case.start(0)
    for vector in [(5, 5), (7, 5), (5, 7), (7, 7)]:
        case.macroblock(0, 0, 2, 1, [(m.FORWARD, 0, 0, vector, (0, 0))])

    rng = random.Random(11)
    combinations = sorted(itertools.product(range(4), range(4), range(8)))
    rng.shuffle(combinations)
    vectors = []
    for fx, fy, alignment in combinations:
        ix = alignment - 8 * rng.randint(0, 2)
        iy = rng.randint(-10, 10)
        vectors.append((4 * ix + fx, 4 * iy + fy))
    for number in range(0, len(vectors), 4):
        mb_x = number // 4 % 8
        mb_y = number // 32
        case.macroblock(0, 3, mb_x, mb_y,
                        [(m.FORWARD, 0, 0, vector, (0, 0))
                         for vector in vectors[number:number + 4]])
    return case


# Mixed stress

def stress():
    case = Case("stress", "Mixed partition types and modes in both streams, "
                "two pictures of each, vectors up to 300 pixels and "
                "positions anywhere in the picture.")
    rng = random.Random(3)
    sets = [
        (0, 40, m.FIELD_P, [Reference(0, *field_planes(0), 39),
                            Reference(1, *field_planes(1), 38),
                            Reference(2, *field_planes(2), 37),
                            Reference(3, *field_planes(3), 35)]),
        (1, 81, m.FIELD_P, [Reference(2, *field_planes(4), 80),
                            Reference(5, *field_planes(5), 79),
                            Reference(7, *field_planes(6), 78)]),
        (0, 43, m.FIELD_B, [Reference(0, *field_planes(7), 42),
                            Reference(1, *field_planes(8), 40),
                            Reference(2, *field_planes(9), 37),
                            Reference(3, *field_planes(10), 44),
                            Reference(4, *field_planes(11), 47)]),
        (1, 84, m.FIELD_B, [Reference(6, *field_planes(12), 83),
                            Reference(4, *field_planes(13), 82),
                            Reference(1, *field_planes(14), 85),
                            Reference(0, *field_planes(15), 86)]),
    ]
    field_types = {}
    for stream, cur, field_type, references in sets:
        case.commit(stream, cur, field_type, references)

    # start, then macroblocks of either stream until the next start
    schedule = [(0, 12), (1, 38), (0, 25), (1, 25)]
    fw_len = {m.FIELD_P: (4, 3), m.FIELD_B: (3, 2)}
    bw_len = {m.FIELD_P: (0, 0), m.FIELD_B: (2, 2)}
    for (stream, count), (_, _, field_type, _) in zip(schedule, sets):
        case.start(stream)
        field_types[stream] = field_type
        for _ in range(count):
            mb_stream = rng.choice(sorted(field_types))
            kind = field_types[mb_stream]
            part_type = rng.randrange(4)
            partitions = []
            for _ in offsets(part_type)[2]:
                forward_count = fw_len[kind][mb_stream]
                backward_count = bw_len[kind][mb_stream]
                if kind == m.FIELD_P:
                    mode = m.FORWARD
                else:
                    mode = rng.randrange(4)
                fw_ref = rng.randrange(forward_count)
                bw_ref = rng.randrange(max(backward_count, 1))
                if mode == m.SYMMETRIC:
                    fw_ref = rng.randrange(backward_count)
                partitions.append((mode, fw_ref, bw_ref,
                                   stress_vector(rng), stress_vector(rng)))
            case.macroblock(mb_stream, part_type, rng.randrange(WIDTH_MB),
                            rng.randrange(HEIGHT_MB), partitions)
    return case


def stress_vector(rng):
    reach = 1200 if rng.random() < 0.2 else 256
    return (rng.randint(-reach, reach), rng.randint(-reach, reach))


# Picture edges

def edge_positions(width_mb, height_mb):
    """Macroblock and outward direction at every corner and edge."""
    return [
        (0, 0, -1, -1), (width_mb - 1, 0, 1, -1),
        (0, height_mb - 1, -1, 1), (width_mb - 1, height_mb - 1, 1, 1),
        (width_mb // 2, 0, 0, -1), (width_mb // 2, height_mb - 1, 0, 1),
        (0, height_mb // 2, -1, 0), (width_mb - 1, height_mb // 2, 1, 0),
    ]


EDGE_DISTANCES = [1, 2, 3, 4, 5, 7, 8, 12, 16, 24, 33, 48, 63, 64]


def outside_component(rng, start, size, limit, direction, distance):
    """Integer part that puts the block distance samples beyond an edge."""
    if direction < 0:
        integer = -distance - start
    elif direction > 0:
        integer = limit + distance - size - start
    else:
        integer = rng.randint(-8, 8)
    return 4 * integer + rng.randrange(4)


def edge_vector(rng, distances, mb_x, mb_y, px, py, width, height, dx, dy,
                plane=(LUMA_WIDTH, LUMA_HEIGHT)):
    distance = next(distances)
    mvx = outside_component(rng, 16 * mb_x + px, width, plane[0], dx,
                            distance)
    mvy = outside_component(rng, 16 * mb_y + py, height, plane[1], dy,
                            distance)
    return (mvx, mvy)


def edges():
    case = Case("edges", "Every corner and edge of the picture with vectors "
                "that put the block 1 to 64 pixels outside, with random "
                "fractional phases, in every partition type for luma and "
                "chroma. Stream 0 is a P field, stream 1 a B field with "
                "bidirectional and symmetric partitions. Stream 0 then "
                "starts a 720 x 288 field (width_mb 45, height_mb 18, "
                "stride 90) and reads past its corners and edges the same "
                "way.")
    rng = random.Random(4)
    case.commit(0, 30, m.FIELD_P, [Reference(0, *field_planes(0), 29),
                                   Reference(1, *field_planes(1), 28)])
    case.commit(1, 61, m.FIELD_B, [Reference(0, *field_planes(2), 60),
                                   Reference(1, *field_planes(3), 62)])
    case.start(0)
    case.start(1)
    distances = itertools.cycle(EDGE_DISTANCES)

    for mb_x, mb_y, dx, dy in edge_positions(WIDTH_MB, HEIGHT_MB):
        for part_type in range(4):
            width, height, positions = offsets(part_type)
            partitions = []
            for number, (px, py) in enumerate(positions):
                vector = edge_vector(rng, distances, mb_x, mb_y, px, py,
                                     width, height, dx, dy)
                partitions.append((m.FORWARD, number % 2, 0, vector, (0, 0)))
            case.macroblock(0, part_type, mb_x, mb_y, partitions)

        for part_type, mode in ((0, m.BIDIRECTIONAL), (3, m.SYMMETRIC)):
            width, height, positions = offsets(part_type)
            partitions = []
            for px, py in positions:
                fw_mv = edge_vector(rng, distances, mb_x, mb_y, px, py,
                                    width, height, dx, dy)
                bw_mv = edge_vector(rng, distances, mb_x, mb_y, px, py,
                                    width, height, dx, dy)
                partitions.append((mode, 0, 0, fw_mv, bw_mv))
            case.macroblock(1, part_type, mb_x, mb_y, partitions)

    # standard-definition field
    width_mb, height_mb, _ = SD_SIZE
    plane = (16 * width_mb, 16 * height_mb)
    case.commit(0, 32, m.FIELD_P, [Reference(0, *field_planes(4), 31),
                                   Reference(1, *field_planes(5), 30)],
                SD_SIZE)
    case.start(0)
    for mb_x, mb_y, dx, dy in edge_positions(width_mb, height_mb):
        for part_type in range(4):
            width, height, positions = offsets(part_type)
            partitions = []
            for number, (px, py) in enumerate(positions):
                vector = edge_vector(rng, distances, mb_x, mb_y, px, py,
                                     width, height, dx, dy, plane)
                partitions.append((m.FORWARD, number % 2, 0, vector, (0, 0)))
            case.macroblock(0, part_type, mb_x, mb_y, partitions)
    return case


# Tag aliasing

def alias():
    case = Case("alias", "Four references in one P field whose planes differ "
                "only in address bit 28 (256 MB apart) or only in bits 20 "
                "and 28, which the assumed set fold maps to the same set. "
                "Each pair is read alternately at the same coordinates, by "
                "whole macroblocks and by the four 8x8 partitions of one "
                "macroblock.")
    rng = random.Random(5)
    # no plane offset carries into address bit 20, so the pairs keep
    # their difference in every line
    luma = [0x80800, 0x90800, 0x90900, 0x80900]
    chroma = [0x81800, 0x91800, 0x91900, 0x81900]
    references = [Reference(slot, luma[slot], chroma[slot], 99 - slot)
                  for slot in range(4)]
    case.commit(0, 100, m.FIELD_P, references)
    case.start(0)

    for first, second in ((0, 1), (0, 2), (1, 3), (2, 3)):
        for _ in range(2):
            mb_x = rng.randrange(2, WIDTH_MB - 2)
            mb_y = rng.randrange(2, HEIGHT_MB - 2)
            vector = (rng.randint(-40, 40), rng.randint(-40, 40))
            for ref in (first, second, first, second):
                case.macroblock(0, 0, mb_x, mb_y,
                                [(m.FORWARD, ref, 0, vector, (0, 0))])
            beats = [predict_samples(case, 0, 0, mb_x, mb_y,
                                     [(m.FORWARD, ref, 0, vector, (0, 0))])
                     for ref in (first, second)]
            assert beats[0] != beats[1]

        mb_x = rng.randrange(2, WIDTH_MB - 2)
        mb_y = rng.randrange(2, HEIGHT_MB - 2)
        vector = (rng.randint(-40, 40), rng.randint(-40, 40))
        partitions = []
        for number, (px, py) in enumerate(offsets(3)[2]):
            ref = (first, second)[number % 2]
            partitions.append((m.FORWARD, ref, 0,
                               (vector[0] - 4 * px, vector[1] - 4 * py),
                               (0, 0)))
        case.macroblock(0, 3, mb_x, mb_y, partitions)
    return case


# Command checks

def errors():
    case = Case("errors", "Damaged commands of every kind in the command "
                "check table, each followed by a good macroblock, starting "
                "with macroblocks of stream 1 before its first picture, "
                "which are flat 128. The first of them comes straight "
                "after reset and ahead of the first picture start, so its "
                "lookups wait for the tag clear that follows reset while "
                "the lists of that start are built.")
    b_refs = [Reference(0, *field_planes(0), 49),
              Reference(1, *field_planes(1), 48),
              Reference(2, *field_planes(2), 51)]
    p_refs = [Reference(0, *field_planes(3), 51),
              Reference(1, *field_planes(4), 50)]
    s1_p_refs = [Reference(0, *field_planes(5), 69)]
    s1_backward_refs = [Reference(0, *field_planes(6), 61),
                        Reference(1, *field_planes(7), 62)]
    case.commit(0, 50, m.FIELD_B, b_refs)
    case.commit(0, 52, m.FIELD_P, p_refs)
    case.commit(1, 70, m.FIELD_P, s1_p_refs)
    case.commit(1, 60, m.FIELD_B, s1_backward_refs)

    good = (m.FORWARD, 0, 0, (9, -6), (0, 0))
    bidirectional = (m.BIDIRECTIONAL, 1, 0, (-13, 7), (22, 5))

    # Stream 1 has no picture yet. Its first macroblock comes before the
    # first start, so that its lookups wait out the tag clear after reset.
    case.macroblock(1, 0, 3, 3, [good])
    case.start(0)
    case.macroblock(1, 3, 4, 3, [good] * 4)

    case.macroblock(0, 0, 10, 10, [bidirectional])
    case.macroblock(0, 0, 11, 10, [(m.FORWARD, 2, 0, (5, 5), (0, 0))])
    case.macroblock(0, 0, 12, 10, [(m.BACKWARD, 0, 1, (0, 0), (5, 5))])
    case.macroblock(0, 0, 13, 10, [(m.BIDIRECTIONAL, 0, 4, (3, 3), (1, 1))])
    case.macroblock(0, 0, 14, 10, [(m.SYMMETRIC, 1, 0, (6, -2), (0, 0))])
    case.macroblock(0, 0, 15, 10, [(m.SYMMETRIC, 0, 0, (6, -2), (0, 0))])

    # wrong partition index
    case.word(m.header_word(0, 1, 16, 10))
    case.word(m.vector_word(0, 0, m.FORWARD, 0, 0, (1, 2)))
    case.word(m.vector_word(0, 0, m.FORWARD, 1, 0, (3, 4)))
    case.word(m.header_word(0, 3, 17, 10))
    case.word(m.vector_word(0, 0, m.FORWARD, 0, 0, (1, 2)))
    case.word(m.vector_word(0, 2, m.FORWARD, 0, 0, (3, 4)))
    case.word(m.vector_word(0, 2, m.BACKWARD, 0, 0, (0, 0), (5, 6)))
    case.word(m.vector_word(0, 3, m.FORWARD, 1, 0, (7, 8)))

    # wrong stream
    case.word(m.header_word(0, 2, 18, 10))
    case.word(m.vector_word(0, 0, m.FORWARD, 0, 0, (1, 2)))
    case.word(m.vector_word(1, 1, m.FORWARD, 0, 0, (3, 4)))

    # stray vector word and reserved types, dropped
    case.word(m.vector_word(0, 0, m.FORWARD, 0, 0, (20, 20)))
    case.word((3 << 62) | (5 << 36))
    case.word(m.header_word(0, 0, 19, 10))
    case.word((3 << 62) | (1 << 61) | (7 << 36))
    case.word(m.vector_word(0, 0, m.FORWARD, 0, 0, (2, 2)))

    # missing vector words ended by a header
    case.word(m.header_word(0, 3, 20, 10))
    case.word(m.vector_word(0, 0, m.FORWARD, 0, 0, (1, 2)))
    case.word(m.vector_word(0, 1, m.BACKWARD, 0, 0, (0, 0), (3, 4)))
    case.macroblock(0, 0, 21, 10, [good])

    # positions outside the picture
    case.macroblock(0, 0, WIDTH_MB, 5, [good])
    case.macroblock(0, 2, 7, HEIGHT_MB, [good, bidirectional])
    case.macroblock(0, 3, 127, 63, [good] * 4)

    # missing vector word ended by a picture start
    case.word(m.header_word(0, 2, 22, 10))
    case.word(m.vector_word(0, 0, m.FORWARD, 0, 0, (1, 2)))
    case.start(0)

    # P field: modes other than forward
    case.macroblock(0, 0, 30, 12, [(m.BACKWARD, 0, 0, (0, 0), (4, 4))])
    case.macroblock(0, 0, 31, 12, [(m.SYMMETRIC, 0, 0, (4, 4), (0, 0))])
    case.macroblock(0, 1, 32, 12, [good, (m.BIDIRECTIONAL, 0, 0, (1, 1),
                                          (2, 2))])
    case.macroblock(0, 0, 33, 12, [(m.FORWARD, 1, 0, (-3, 5), (0, 0))])

    # a header whose only vector word never comes
    case.word(m.header_word(0, 0, 34, 12))
    case.start(1)
    case.macroblock(1, 0, 40, 20, [good])
    case.macroblock(1, 0, 41, 20, [(m.FORWARD, 1, 0, (5, 5), (0, 0))])

    # B field without forward references: substitution from backward 0
    case.start(1)
    case.macroblock(1, 0, 42, 20, [(m.BACKWARD, 0, 1, (0, 0), (-7, 3))])
    case.macroblock(1, 0, 43, 20, [(m.FORWARD, 0, 0, (5, 5), (0, 0))])
    case.macroblock(1, 0, 44, 20, [(m.BACKWARD, 0, 1, (0, 0), (-7, 3))])
    return case


# Descriptor set order

def order():
    case = Case("order", "Three pictures of stream 0 with different bases, "
                "distances and slot orders, interleaved with two pictures of "
                "stream 1. Each set is written and committed as soon as no "
                "commit is pending, ahead of the picture that uses it, so a "
                "picture that used another set would change the output.")
    rng = random.Random(6)
    s0_sets = [
        (100, [Reference(0, *field_planes(0), 99),
               Reference(1, *field_planes(1), 98),
               Reference(2, *field_planes(2), 101),
               Reference(3, *field_planes(3), 102)]),
        (101, [Reference(3, *field_planes(4), 100),
               Reference(1, *field_planes(5), 98),
               Reference(0, *field_planes(6), 102),
               Reference(2, *field_planes(7), 104)]),
        (104, [Reference(2, *field_planes(8), 102),
               Reference(0, *field_planes(9), 103),
               Reference(1, *field_planes(10), 106),
               Reference(4, *field_planes(11), 105)]),
    ]
    s1_sets = [
        (200, [Reference(0, *field_planes(12), 199),
               Reference(1, *field_planes(13), 198)]),
        (202, [Reference(0, *field_planes(14), 201),
               Reference(1, *field_planes(15), 200)]),
    ]
    starts = [(0, 0), (1, 0), (0, 1), (1, 1), (0, 2)]
    for stream, number in starts:
        cur, references = (s0_sets if stream == 0 else s1_sets)[number]
        field_type = m.FIELD_B if stream == 0 else m.FIELD_P
        case.commit(stream, cur, field_type, references)

    s0_macroblocks = []
    for mode in (m.SYMMETRIC, m.BIDIRECTIONAL, m.FORWARD, m.BACKWARD,
                 m.SYMMETRIC, m.BIDIRECTIONAL, m.SYMMETRIC, m.FORWARD):
        vector = (rng.randint(-60, 60), rng.randint(-60, 60))
        s0_macroblocks.append((rng.randrange(WIDTH_MB),
                               rng.randrange(HEIGHT_MB),
                               [(mode, rng.randrange(2), rng.randrange(2),
                                 vector, (-vector[0], -vector[1]))]))
    s1_macroblocks = [(rng.randrange(WIDTH_MB), rng.randrange(HEIGHT_MB),
                       [(m.FORWARD, rng.randrange(2), 0,
                         (rng.randint(-60, 60), rng.randint(-60, 60)),
                         (0, 0))])
                      for _ in range(6)]

    pending_s1 = []
    for stream, number in starts:
        if stream == 1:
            for macroblock in pending_s1:
                case.macroblock(1, 0, *macroblock)
            pending_s1 = list(s1_macroblocks)
        case.start(stream)
        if stream == 1:
            continue
        for index, (mb_x, mb_y, partitions) in enumerate(s0_macroblocks):
            case.macroblock(0, 0, mb_x, mb_y, partitions)
            if pending_s1 and index % 2:
                case.macroblock(1, 0, *pending_s1.pop(0))
    for macroblock in pending_s1:
        case.macroblock(1, 0, *macroblock)
    return case


# Cache sets

def sets():
    case = Case("sets", "Six references in one B field whose planes differ "
                "by multiples of 0x10100 pages, so their lines at the same "
                "coordinates fall in one set under the assumed fold. 8x8 "
                "partitions read the same coordinates from different "
                "references, and partitions clamped into a corner read one "
                "line row after row, so lookups of one set follow each other "
                "within 1 to 3 cycles. Then four references fill the sets of "
                "one window in turn, the first reads it again and a fifth "
                "reads it two rows lower, so that its misses find the "
                "pointer of their set at a way that the queue head may be "
                "about to read.")
    rng = random.Random(7)
    references = []
    for slot in range(6):
        d = (20 - 1 - slot // 2) if slot % 2 == 0 else (20 + 1 + slot // 2)
        references.append(Reference(slot, 0x80800 + 0x10100 * slot,
                                    0x81800 + 0x10100 * slot, d))
    case.commit(0, 20, m.FIELD_B, references)
    case.start(0)

    for number in range(16):
        mb_x = rng.randrange(1, WIDTH_MB - 1)
        mb_y = rng.randrange(1, HEIGHT_MB - 1)
        vector = (rng.randint(-30, 30), rng.randint(-30, 30))
        partitions = []
        for index, (px, py) in enumerate(offsets(3)[2]):
            shifted = (vector[0] - 4 * px, vector[1] - 4 * py)
            mode = m.SYMMETRIC if (number + index) % 4 == 3 else \
                m.BIDIRECTIONAL
            fw_ref = (index + number) % 3
            bw_ref = (index + number + 1) % 3
            if mode == m.SYMMETRIC:
                fw_ref = bw_ref = index % 3
            partitions.append((mode, fw_ref, bw_ref, shifted, shifted))
        case.macroblock(0, 3, mb_x, mb_y, partitions)

    corners = [(0, 0, -1, -1), (WIDTH_MB - 1, 0, 1, -1),
               (0, HEIGHT_MB - 1, -1, 1), (WIDTH_MB - 1, HEIGHT_MB - 1, 1, 1)]
    for mb_x, mb_y, dx, dy in corners:
        for _ in range(2):
            partitions = []
            for index in range(4):
                far = (dx * (400 + rng.randrange(100)),
                       dy * (400 + rng.randrange(100)))
                partitions.append((m.BIDIRECTIONAL, index % 3,
                                   (index + 1) % 3, far, far))
            case.macroblock(0, 3, mb_x, mb_y, partitions)

    # Four references fill the sets of one window in turn, the first is read
    # again, and a fifth reads the window two rows lower. In each set the
    # pointer then names the way of the first, and the fifth misses 28
    # lookups after the last read of that line, close to how far the probe
    # runs ahead of a queue head that the bench's stalls hold.
    for _ in range(24):
        mb_x = rng.randrange(2, WIDTH_MB - 2)
        mb_y = rng.randrange(2, HEIGHT_MB - 2)
        window = (4 * (2 + 8 * rng.randint(-3, 3)), 8 * rng.randint(-8, 8))
        vectors = [(window[0] - 4 * px, window[1] - 4 * py)
                   for px, py in offsets(3)[2]]
        lower = (vectors[2][0], vectors[2][1] + 8)
        far = (rng.randint(-300, 300), rng.randint(-300, 300))
        case.macroblock(0, 3, mb_x, mb_y, [
            (m.BIDIRECTIONAL, 0, 0, vectors[0], vectors[0]),
            (m.BIDIRECTIONAL, 1, 1, vectors[1], vectors[1]),
            (m.BIDIRECTIONAL, 0, 2, vectors[2], lower),
            (m.BIDIRECTIONAL, 2, 1, far, far)])
    return case


# Eviction under a held queue head

EVICT_PICTURES = 32


def line_set(address):
    """Cache set of the unit at a byte address, by the documented fold."""
    unit = address >> 4
    return (unit ^ (unit >> 8) ^ (unit >> 16) ^ (unit >> 24)) & 0xFF


def window_vectors(mb_x, mb_y, left, top):
    """Vectors that put every 8x8 partition's luma window at one place, so
    the partitions of a macroblock read the same units. Their quarter-sample
    phase is (1, 1), which weighs every row and column of the window but the
    first, so each word that a partition reads below the first row reaches
    its prediction."""
    return [(4 * (left + 2 - 16 * mb_x - px) + 1,
             4 * (top + 2 - 16 * mb_y - py) + 1)
            for px, py in offsets(3)[2]]


def window_lines(ref, left, top):
    """Units read by an 8x8 partition whose luma window is at (left, top)."""
    luma = {m.unit_address(ref.luma, STRIDE, x, y)
            for x in range(left, left + 12) for y in range(top, top + 12)}
    chroma = {m.unit_address(ref.chroma, STRIDE, x, y)
              for x in range(left + 2, left + 12)
              for y in range(top // 2 + 1, top // 2 + 6)}
    return luma | chroma


def evict():
    case = Case("evict", f"{EVICT_PICTURES} P fields of stream 0 with eight "
                "references whose planes differ by multiples of 0x10100 "
                "pages, so that the same units of their planes share a set. "
                "In each field references 0 to 3 and then w more read one "
                "window, which leaves every set of the window full with its "
                "pointer at way w and reference w in that way, for w = 0 to 3 "
                "in turn. Reference w then reads the window again and "
                "reference w + 4 reads it four rows lower, while the bench "
                "holds the queue head at the last read of a line of "
                "reference w, which the misses of reference w + 4 must not "
                "evict. A 16x8 macroblock ends each field, which makes the "
                "lookup count of a field odd, so that the held head of each "
                "way sits in every group of four queue entries once. The "
                "vectors of the window have the quarter-sample phase (1, 1), "
                "which weighs every row and column of the window but the "
                "first. The window starts on an even row, so the last read "
                "of each line is a weighed word, and a wrong word read by "
                "the held head reaches the prediction.")
    references = [Reference(slot, 0x80800 + 0x10100 * slot,
                            0x81800 + 0x10100 * slot, 39 - slot)
                  for slot in range(8)]
    mb_x, mb_y = 4, 4
    left, top = 64, 96
    upper = window_vectors(mb_x, mb_y, left, top)
    lower = window_vectors(mb_x, mb_y, left, top + 4)

    # The lines of one reference fall in distinct sets, and every reference
    # has its line of each unit in the same set.
    lines = window_lines(references[0], left, top) | \
        window_lines(references[0], left, top + 4)
    assert len({line_set(line) for line in lines}) == len(lines)
    for ref in references:
        own = window_lines(ref, left, top) | window_lines(ref, left, top + 4)
        assert {line_set(line) for line in own} == \
            {line_set(line) for line in lines}

    def partitions(refs, vectors):
        return [(m.FORWARD, ref, 0, vector, (0, 0))
                for ref, vector in zip(refs, vectors)]

    for number in range(EVICT_PICTURES):
        way = number % 4
        case.commit(0, 40, m.FIELD_P, references)
        case.start(0)

        # fill, then w more allocations and hits
        case.macroblock(0, 3, mb_x, mb_y, partitions((0, 1, 2, 3), upper))
        filled = list(range(4, 4 + way)) + [3 + way] * (4 - way)
        case.macroblock(0, 3, mb_x, mb_y, partitions(filled, upper))

        # last reads of reference w, then the misses of w + 4
        case.macroblock(0, 3, mb_x, mb_y, partitions(
            (way, 4 + way, 3 + way, 3 + way),
            (upper[0], lower[1], upper[2], upper[3])))

        # wide planes for an odd lookup count
        case.macroblock(0, 1, mb_x, mb_y,
                        [(m.FORWARD, 0, 0, (0, 0), (0, 0))] * 2)
    return case


# Output

def write_hex(path, words, digits):
    lines = [f"{len(words):0{digits}x}"]
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(case, root):
    directory = root / case.name
    directory.mkdir(parents=True, exist_ok=True)
    ahb = [((address & 0xFFF) << 32) | (data & m.MASK32)
           for address, data in case.writes]
    write_hex(directory / "ahb.hex", ahb, 11)
    write_hex(directory / "cmd.hex", case.commands, 16)
    write_hex(directory / "exp.hex",
              [beat.word() for beat in case.result.beats], 17)


README_HEAD = """\
.. Generated by model/gen_cases.py from the reference model; do not edit.

Test cases
==========

Every case directory holds ``ahb.hex`` (register writes), ``cmd.hex``
(command words) and ``exp.hex`` (expected prediction beats) in the format of
the Test vectors section of the Korat-MC interface page. The first line of
each file is the word count, in hexadecimal and padded to the word width like
the words. Every picture is a 1920 x 544 luma field (``width_mb`` 120,
``height_mb`` 34, ``stride`` 240), except the last picture of ``edges`` and
the picture of ``centre``, with planes at distinct 4 KB aligned bases.
The register writes of every set end with its ``COMMIT``, and the commits come
in the order of the picture starts that use them.

The expected ``CMD_ERRORS`` value after the last command is given for each
case. Every case is written with fixed seeds by ``python3 model/gen_cases.py``.

.. list-table::
   :header-rows: 1

   * - case
     - macroblocks
     - beats
     - ``CMD_ERRORS``
     - content
"""

README_TAIL = """
In ``hit`` the bench measures, for each pair of identical macroblocks, the
cycles from the last beat of the first copy to the last beat of the second
copy, and ``hit_mb_cycles`` is the largest of these intervals.

The cache set index is not seen at the ports, so ``alias``, ``sets`` and
``evict`` were built for a fold that XORs address bits 19:12, 27:20 and 31:28
into bits 11:4. Under another fold their references still differ only in tag
bits, and the expected beats do not depend on the fold.
"""


def write_readme(cases, root):
    text = README_HEAD
    for case in cases:
        result = case.result
        text += (f"   * - ``{case.name}``\n"
                 f"     - {result.macroblocks}\n"
                 f"     - {len(result.beats)}\n"
                 f"     - {result.cmd_errors}\n")
        text += textwrap.fill(case.summary, 79, initial_indent="     - ",
                              subsequent_indent="       ") + "\n"
    text += README_TAIL
    (root / "README.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path,
                        default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--segment", type=int, default=60,
                        help="macroblocks per picture in the workload case")
    arguments = parser.parse_args()
    if not 1 <= arguments.segment <= WIDTH_MB:
        parser.error(f"--segment must be 1 to {WIDTH_MB}")

    cases = [workload(arguments.segment), hit(), stress(), edges(), alias(),
             errors(), order(), sets(), evict(), centre()]
    arguments.out.mkdir(parents=True, exist_ok=True)
    for case in cases:
        result = case.evaluate()
        write_case(case, arguments.out)
        print(f"{case.name:10s} {result.macroblocks:4d} macroblocks "
              f"{len(result.beats):6d} beats {result.cmd_errors:3d} "
              "command errors")

    hit_case = cases[1]
    missing = (set(itertools.product(range(4), range(4), range(8)))
               - hit_coverage(hit_case))
    if missing:
        raise SystemExit(f"hit case misses phase and alignment {missing}")
    write_readme(cases, arguments.out)


if __name__ == "__main__":
    main()
