"""Self-checks of the reference model, run with python3 -m pytest model -q."""

import itertools

import fmc_model as m


def descriptor_writes(stream, cur, parity, field_type, refs,
                      width_mb=120, height_mb=34, stride=240):
    valid = 0
    writes = []
    for slot, luma, chroma, d, ref_parity in refs:
        valid |= 1 << slot
        writes.append((m.REG_REF_BASE + 16 * slot, luma))
        writes.append((m.REG_REF_BASE + 16 * slot + 4, chroma))
        writes.append((m.REG_REF_BASE + 16 * slot + 8, d | (ref_parity << 8)))
    field = cur | (parity << 8) | (field_type << 9) | (valid << 16)
    size = stride | (width_mb << 16) | (height_mb << 24)
    return ([(m.REG_PIC_FIELD, field), (m.REG_PIC_SIZE, size)] + writes
            + [(m.REG_COMMIT, stream)])


def small_picture():
    picture = m.Picture()
    picture.started = True
    picture.stride = 240
    picture.width_mb = 120
    picture.height_mb = 34
    return picture


# Kernels

def test_luma_kernels_sum_to_128():
    for kernel in m.LUMA_KERNELS:
        assert sum(kernel) == 128


def test_integer_phase_copies_reference():
    picture = small_picture()
    base = 0x10000
    for mvx, mvy in [(0, 0), (4, -8), (-12, 20), (40, 4)]:
        luma = m.luma_block(base, picture, 32, 48, 8, 8, mvx, mvy)
        for r, c in itertools.product(range(8), range(8)):
            expected = m.plane_byte(base, 240, 32 + c + mvx // 4,
                                    48 + r + mvy // 4)
            assert luma[r][c] == expected

    for mvx, mvy in [(0, 0), (8, -16), (-24, 8)]:
        chroma = m.chroma_block(base, picture, 32, 48, 8, 8, mvx, mvy)
        for v, u in itertools.product(range(4), range(4)):
            for c in (0, 1):
                x = 2 * (16 + u + mvx // 8) + c
                expected = m.plane_byte(base, 240, x, 24 + v + mvy // 8)
                assert chroma[v][2 * u + c] == expected


def test_flat_picture_stays_flat(monkeypatch):
    monkeypatch.setattr(m, "plane_byte", lambda base, stride, x, y: 201)
    picture = small_picture()
    for fx, fy in itertools.product(range(4), range(4)):
        rows = m.luma_block(0, picture, 0, 0, 8, 8, 4 * 3 + fx, 4 * 5 + fy)
        assert all(sample == 201 for row in rows for sample in row)
    for fx, fy in itertools.product(range(8), range(8)):
        rows = m.chroma_block(0, picture, 0, 0, 8, 8, 8 + fx, 8 + fy)
        assert all(sample == 201 for row in rows for sample in row)


def test_edge_samples_repeat():
    picture = small_picture()
    rows = m.luma_block(0x10000, picture, 0, 0, 8, 8, -4 * 64, -4 * 64)
    corner = m.plane_byte(0x10000, 240, 0, 0)
    assert all(sample == corner for row in rows for sample in row)


# Lists and vectors

def test_forward_and_backward_list_order():
    refs = [
        (0, 0x100, 0x200, 6, 0),
        (1, 0x101, 0x201, 9, 1),
        (2, 0x102, 0x202, 12, 0),
        (3, 0x103, 0x203, 9, 1),
        (4, 0x104, 0x204, 11, 1),
        (5, 0x105, 0x205, 10, 0),
        (6, 0x106, 0x206, 138, 0),
    ]
    registers = m.DescriptorRegisters(
        descriptor_writes(0, 10, 0, m.FIELD_B, refs))
    picture = m.build_picture(registers.take(0))

    assert [entry.slot for entry in picture.forward] == [1, 3, 0]
    assert [entry.distance for entry in picture.forward] == [1, 1, 4]
    assert [entry.slot for entry in picture.backward] == [4, 2]
    assert [entry.distance for entry in picture.backward] == [1, 2]
    assert [entry.scale for entry in picture.forward] == [512, 1024, 0]


def test_p_field_has_no_backward_list():
    refs = [(0, 0x100, 0x200, 6, 0), (1, 0x101, 0x201, 12, 0)]
    registers = m.DescriptorRegisters(
        descriptor_writes(0, 10, 0, m.FIELD_P, refs))
    picture = m.build_picture(registers.take(0))
    assert [entry.slot for entry in picture.forward] == [0]
    assert picture.backward == []
    assert picture.forward[0].scale == 0


def test_symmetric_vector():
    # f = 3, b = 1: recip 170, scale 170
    # bx = -((13 * 170 + 256) >> 9) = -4
    # bottom field, top references: ay = -7 - 2 = -9,
    # by = -((-9 * 170 + 256) >> 9) + 2 = 3 + 2 = 5
    assert m.symmetric_vector(13, -7, 170, 1, 0, 0) == (-4, 5)
    # equal parities: by = -((-7 * 170 + 256) >> 9) = 2
    assert m.symmetric_vector(13, -7, 170, 0, 0, 0) == (-4, 2)
    assert m.symmetric_vector(2047, 0, 1024, 0, 0, 0) == (-2048, 0)
    assert m.symmetric_vector(-2048, 0, 1024, 0, 0, 0) == (2047, 0)


def test_commit_waits_for_picture_start():
    first = descriptor_writes(0, 10, 0, m.FIELD_P, [(0, 0x100, 0x200, 9, 1)])
    second = descriptor_writes(0, 12, 0, m.FIELD_P, [(0, 0x300, 0x400, 11, 1)])
    registers = m.DescriptorRegisters(first + second)
    registers.advance()
    assert registers.pending is not None
    assert m.build_picture(registers.take(0)).forward[0].luma_base == 0x100
    assert m.build_picture(registers.take(0)).forward[0].luma_base == 0x300


# Command checks

def p_field_writes():
    return descriptor_writes(0, 10, 0, m.FIELD_P,
                             [(0, 0x10000, 0x10100, 9, 1),
                              (1, 0x10200, 0x10300, 8, 0)])


def test_bad_reference_is_substituted():
    good = [m.start_word(0), m.header_word(0, 0, 5, 5),
            m.vector_word(0, 0, m.FORWARD, 0, 0, (0, 0))]
    bad = [m.start_word(0), m.header_word(0, 0, 5, 5),
           m.vector_word(0, 0, m.FORWARD, 5, 0, (13, -6))]
    good_result = m.run(p_field_writes(), good)
    bad_result = m.run(p_field_writes(), bad)

    assert good_result.cmd_errors == 0
    assert not any(beat.error for beat in good_result.beats)
    assert bad_result.cmd_errors == 1
    assert all(beat.error for beat in bad_result.beats)
    assert ([beat.data for beat in bad_result.beats]
            == [beat.data for beat in good_result.beats])


def test_missing_partitions_end_at_header():
    commands = [m.start_word(0), m.header_word(0, 3, 2, 2),
                m.vector_word(0, 0, m.FORWARD, 0, 0, (4, 4)),
                m.header_word(0, 0, 3, 2),
                m.vector_word(0, 0, m.FORWARD, 1, 0, (0, 0))]
    result = m.run(p_field_writes(), commands)
    assert result.macroblocks == 2
    assert result.cmd_errors == 3
    assert [beat.error for beat in result.beats] == [True] * 48 + [False] * 48
    assert [beat.last for beat in result.beats].count(True) == 2


def test_stream_without_picture_is_flat():
    commands = [m.header_word(1, 0, 0, 0),
                m.vector_word(1, 0, m.FORWARD, 0, 0, (17, 3))]
    result = m.run(p_field_writes(), commands)
    assert len(result.beats) == 48
    assert all(beat.data == 0x8080_8080_8080_8080 for beat in result.beats)
    assert all(beat.error and beat.stream == 1 for beat in result.beats)


def test_wrong_mode_in_p_field():
    commands = [m.start_word(0), m.header_word(0, 0, 1, 1),
                m.vector_word(0, 0, m.BACKWARD, 0, 0, (0, 0))]
    result = m.run(p_field_writes(), commands)
    assert result.cmd_errors == 1
    assert all(beat.error for beat in result.beats)


def test_dropped_words_leave_macroblock_waiting():
    reserved = (3 << 62) | (m.vector_word(0, 0, m.FORWARD, 0, 0, (20, 20))
                            & ((1 << 62) - 1))
    clean = [m.start_word(0), m.header_word(0, 0, 1, 1),
             m.vector_word(0, 0, m.FORWARD, 0, 0, (0, 0))]
    damaged = [m.start_word(0),
               m.vector_word(0, 0, m.FORWARD, 0, 0, (8, 8)),
               m.header_word(0, 0, 1, 1),
               reserved,
               m.vector_word(0, 0, m.FORWARD, 0, 0, (0, 0))]
    clean_result = m.run(p_field_writes(), clean)
    result = m.run(p_field_writes(), damaged)
    assert result.cmd_errors == 2
    assert result.macroblocks == 1
    assert not any(beat.error for beat in result.beats)
    assert ([beat.data for beat in result.beats]
            == [beat.data for beat in clean_result.beats])


# AVS positions e, g, p and r

def small_field_writes():
    return [(m.REG_PIC_FIELD, 0x000100C1), (m.REG_PIC_SIZE, 0x04080010),
            (m.REG_REF_BASE, 0x200), (m.REG_REF_BASE + 4, 0x203),
            (m.REG_REF_BASE + 8, 0x1C0), (m.REG_COMMIT, 0)]


def test_odd_phase_pair_is_mean_of_nearest_and_centre():
    commands = [0x0000_0000_0000_0000, 0x4020_4000_0000_0000,
                0x8000_0050_0500_0000]
    assert commands[2] == m.vector_word(0, 0, m.FORWARD, 0, 0, (5, 5))
    result = m.run(small_field_writes(), commands)
    assert result.beats[0].data == 0xA54A_7B55_5661_5BD9

    # sample 0 of every odd pair from the AVS formula, with D beside j
    picture = m.Picture()
    picture.started = True
    picture.stride, picture.width_mb, picture.height_mb = 16, 8, 4

    def sample(x, y):
        return m.plane_byte(0x200, 16, m.clamp(x, 0, 127), m.clamp(y, 0, 63))

    for fx, fy in itertools.product((1, 3), (1, 3)):
        X, Y = 32 + 1, 16 + 1
        half = [-1, 5, 5, -1]
        centre = sum(half[i] * half[j] * sample(X - 1 + i, Y - 1 + j)
                     for i in range(4) for j in range(4))
        nearest = sample(X + (fx == 3), Y + (fy == 3))
        rows = m.luma_block(0x200, picture, 32, 16, 16, 16, 4 + fx, 4 + fy)
        assert rows[0][0] == max(0, min(255, (64 * nearest + centre + 64) >> 7))
