import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dql_model as m  # noqa: E402

# HAND-WORKED PRODUCTS
# Each list is indexed by the 4-bit code. The values follow from the definition
# (exact product, 8 significant bits, ties to even) and are typed in here, so
# that they do not come from the model under test.

INT4_TIMES_ONE = [  # scale 0x3F80 (1.0)
    0x0000, 0x3F80, 0x4000, 0x4040, 0x4080, 0x40A0, 0x40C0, 0x40E0,
    0xC100, 0xC0E0, 0xC0C0, 0xC0A0, 0xC080, 0xC040, 0xC000, 0xBF80,
]

INT4_TIMES_MINUS_FIVE = [  # scale 0xC0A0 (-5.0)
    0x8000, 0xC0A0, 0xC120, 0xC170, 0xC1A0, 0xC1C8, 0xC1F0, 0xC20C,
    0x4220, 0x420C, 0x41F0, 0x41C8, 0x41A0, 0x4170, 0x4120, 0x40A0,
]

INT4_TIMES_ALMOST_TWO = [  # scale 0x3FFF (255/128), products round down
    0x0000, 0x3FFF, 0x407F, 0x40BF, 0x40FF, 0x411F, 0x413F, 0x415F,
    0xC17F, 0xC15F, 0xC13F, 0xC11F, 0xC0FF, 0xC0BF, 0xC07F, 0xBFFF,
]

FP4_TIMES_ONE = [  # 0, 0.5, 1, 1.5, 2, 3, 4, 6 and their negatives
    0x0000, 0x3F00, 0x3F80, 0x3FC0, 0x4000, 0x4040, 0x4080, 0x40C0,
    0x8000, 0xBF00, 0xBF80, 0xBFC0, 0xC000, 0xC040, 0xC080, 0xC0C0,
]

FP4_TIMES_MINUS_FIVE = [
    0x8000, 0xC020, 0xC0A0, 0xC0F0, 0xC120, 0xC170, 0xC1A0, 0xC1F0,
    0x0000, 0x4020, 0x40A0, 0x40F0, 0x4120, 0x4170, 0x41A0, 0x41F0,
]

FP4_TIMES_ALMOST_TWO = [
    0x0000, 0x3F7F, 0x3FFF, 0x403F, 0x407F, 0x40BF, 0x40FF, 0x413F,
    0x8000, 0xBF7F, 0xBFFF, 0xC03F, 0xC07F, 0xC0BF, 0xC0FF, 0xC13F,
]

HAND_TABLES = [
    (m.INT4, 0x3F80, INT4_TIMES_ONE),
    (m.INT4, 0xC0A0, INT4_TIMES_MINUS_FIVE),
    (m.INT4, 0x3FFF, INT4_TIMES_ALMOST_TWO),
    (m.FP4, 0x3F80, FP4_TIMES_ONE),
    (m.FP4, 0xC0A0, FP4_TIMES_MINUS_FIVE),
    (m.FP4, 0x3FFF, FP4_TIMES_ALMOST_TWO),
]

# (format, code, scale, result)
HAND_CASES = [
    # ties and rounding carries
    (m.INT4, 3, 0x3F81, 0x4042),    # 387/128, tie, odd kept bit rounds up
    (m.INT4, 5, 0x3F81, 0x40A1),    # 645/128 rounds down
    (m.INT4, 7, 0x3F81, 0x40E2),    # 903/128 rounds up
    (m.INT4, 3, 0x3F83, 0x4044),    # 393/128, tie, even kept bit stays
    (m.INT4, 13, 0x3F83, 0xC044),   # -3 times the same scale
    (m.INT4, 7, 0x3F92, 0x4100),    # 7 * 146/128 = 1022/128, tie carries to 8.0
    (m.INT8, 127, 0x3F81, 0x4300),  # 16383/128 carries to 128.0
    # INT8 corners
    (m.INT8, 0x80, 0x3F80, 0xC300),
    (m.INT8, 0x7F, 0x3F80, 0x42FE),
    (m.INT8, 0xFF, 0x3F80, 0xBF80),
    (m.INT8, 0x81, 0xBF80, 0x42FE),
    (m.INT8, 0x80, 0x3FFF, 0xC37F),
    (m.INT8, 100, 0x3F80, 0x42C8),
    (m.INT8, 3, 0x3F81, 0x4042),
    (m.INT8, 0x00, 0xBF80, 0x8000),
    (m.INT8_ALT, 0x80, 0x3F80, 0xC300),
    # NaN scales
    (m.INT4, 0, 0x7FC1, 0x7FC0),
    (m.INT4, 5, 0x7F81, 0x7FC0),
    (m.FP4, 9, 0xFF81, 0x7FC0),
    (m.INT8, 0x80, 0xFFFF, 0x7FC0),
    # infinite scales
    (m.INT4, 0, 0x7F80, 0x7FC0),
    (m.FP4, 8, 0x7F80, 0x7FC0),
    (m.INT8, 0, 0xFF80, 0x7FC0),
    (m.INT4, 1, 0x7F80, 0x7F80),
    (m.INT4, 15, 0x7F80, 0xFF80),
    (m.INT4, 1, 0xFF80, 0xFF80),
    (m.INT4, 15, 0xFF80, 0x7F80),
    (m.FP4, 1, 0x7F80, 0x7F80),
    # zero and subnormal scales
    (m.INT4, 5, 0x0000, 0x0000),
    (m.INT4, 5, 0x8000, 0x8000),
    (m.INT4, 11, 0x8000, 0x0000),
    (m.INT4, 11, 0x0000, 0x8000),
    (m.INT4, 7, 0x0001, 0x0000),
    (m.INT4, 7, 0x807F, 0x8000),
    (m.INT4, 15, 0x007F, 0x8000),
    (m.FP4, 15, 0x0040, 0x8000),
    # zero codes
    (m.INT4, 0, 0x3F80, 0x0000),
    (m.INT4, 0, 0xBF80, 0x8000),
    (m.FP4, 8, 0x3F80, 0x8000),
    (m.FP4, 8, 0xBF80, 0x0000),
    (m.FP4, 0, 0xBF80, 0x8000),
    # overflow
    (m.INT4, 7, 0x7F7F, 0x7F80),
    (m.INT4, 1, 0x7F7F, 0x7F7F),
    (m.INT4, 8, 0x7F7F, 0xFF80),
    (m.INT4, 7, 0x7E12, 0x7F80),    # rounding carries past the largest exponent
    (m.INT4, 7, 0x7E11, 0x7F7E),
    (m.FP4, 7, 0x7F7F, 0x7F80),
    (m.FP4, 1, 0x7F7F, 0x7EFF),
    (m.INT8, 0x80, 0xFF7F, 0x7F80),
    # underflow
    (m.FP4, 1, 0x0080, 0x0000),
    (m.FP4, 1, 0x8080, 0x8000),
    (m.FP4, 9, 0x0080, 0x8000),
    (m.FP4, 3, 0x0080, 0x00C0),
    (m.FP4, 1, 0x0100, 0x0080),
    (m.FP4, 1, 0x00FF, 0x0000),
    (m.INT4, 1, 0x0080, 0x0080),
]


@pytest.mark.parametrize("fmt,scale,table", HAND_TABLES)
def test_every_code_by_hand(fmt, scale, table):
    for code, expected in enumerate(table):
        assert m.dequantize(fmt, code, scale) == expected, (fmt, code, hex(scale))


@pytest.mark.parametrize("fmt,code,scale,expected", HAND_CASES)
def test_hand_cases(fmt, code, scale, expected):
    assert m.dequantize(fmt, code, scale) == expected


# INDEPENDENT RATIONAL REFERENCE

def code_fraction(fmt, code):
    if fmt == m.FP4:
        magnitudes = [Fraction(0), Fraction(1, 2), Fraction(1), Fraction(3, 2),
                      Fraction(2), Fraction(3), Fraction(4), Fraction(6)]
        return (code >> 3) & 1, magnitudes[code & 7]
    if fmt == m.INT4:
        value = code - 16 if code >= 8 else code
        return int(code >= 8), Fraction(abs(value))
    value = code - 256 if code >= 128 else code
    return int(code >= 128), Fraction(abs(value))


def rational_dequantize(fmt, code, scale):
    scale_sign = scale >> 15
    exponent = (scale >> 7) & 0xFF
    fraction = scale & 0x7F
    code_sign, magnitude = code_fraction(fmt, code)
    sign = code_sign ^ scale_sign
    if exponent == 255:
        if fraction or magnitude == 0:
            return 0x7FC0
        return (sign << 15) | 0x7F80
    if exponent == 0 or magnitude == 0:
        return sign << 15
    value = magnitude * Fraction(128 + fraction, 128) * Fraction(2) ** (exponent - 127)
    unbiased = 0
    while value >= 2:
        value /= 2
        unbiased += 1
    while value < 1:
        value *= 2
        unbiased -= 1
    scaled = value * 128
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 256:
        whole = 128
        unbiased += 1
    biased = unbiased + 127
    if biased >= 255:
        return (sign << 15) | 0x7F80
    if biased <= 0:
        return sign << 15
    return (sign << 15) | (biased << 7) | (whole - 128)


def test_integer_rounding_matches_rationals():
    generator = random.Random(7)
    scales = list(range(0, 0x10000, 509)) + [generator.randrange(0x10000) for _ in range(60)]
    scales += [0x0080, 0x00FF, 0x0100, 0x7F7F, 0x7E12, 0xFF7F, 0x3F81, 0x3F83]
    for fmt, codes in ((m.INT4, range(16)), (m.FP4, range(16)), (m.INT8, range(256))):
        for scale in scales:
            for code in codes:
                assert m.dequantize(fmt, code, scale) == rational_dequantize(fmt, code, scale)


def test_format_three_is_int8():
    for code in range(256):
        for scale in (0x3F80, 0xC2AB, 0x0080, 0x7F80):
            assert m.dequantize(m.INT8_ALT, code, scale) == m.dequantize(m.INT8, code, scale)


# FILL BEATS

def test_code_and_scale_beats():
    buffer = m.WeightBuffer()
    buffer.fill(m.fill_line_address(1, 5), 0, 0x44443333222211110000000000000000 | 0xDDCCBBAA)
    assert buffer.word(1, 20) == 0xDDCCBBAA
    assert buffer.word(1, 22) == 0x22221111
    assert buffer.word(1, 23) == 0x44443333
    assert buffer.word(0, 20) == 0
    data = sum((0x1000 + j) << (16 * j) for j in range(8))
    buffer.fill((1 << 9) | (0x7 << 6) | 3, 1, data)   # bits 8:6 are ignored
    assert [buffer.scale(1, 24 + j) for j in range(8)] == [0x1000 + j for j in range(8)]
    assert buffer.scale(0, 24) == 0


def test_later_fill_wins():
    buffer = m.WeightBuffer()
    buffer.fill(7, 0, 1)
    buffer.fill(7, 0, 2)
    assert buffer.lines[0][7] == 2


# DESCRIPTORS

def filled_buffer(seed):
    generator = random.Random(seed)
    buffer = m.WeightBuffer()
    for tile in range(2):
        for line in range(512):
            buffer.fill(m.fill_line_address(tile, line), 0, generator.getrandbits(128))
        for block in range(64):
            scales = [generator.choice([0x3F80, 0xBF00, 0x4000, 0x3E80]) for _ in range(8)]
            buffer.fill(m.fill_scale_address(tile, block), 1, m.pack_lanes(scales))
    return buffer


def lane(data, index):
    return (data >> (16 * index)) & 0xFFFF


def test_untransposed_int4_misaligned():
    buffer = m.WeightBuffer()
    # words 1 to 4 of tile 0: codes 0..7 repeated
    for w in range(1, 5):
        line, position = divmod(w, 4)
        buffer.lines[0][line] |= 0x76543210 << (32 * position)
    buffer.scales[0][9] = 0x3F80
    d = m.Descriptor(tile=0, base=1, fmt=m.INT4, width=0, groups=0, transpose=0, scale_base=9, tag=0x5A)
    rows = m.operand_rows(buffer, d)
    assert len(rows) == 1
    data, tag, last = rows[0]
    assert (tag, last) == (0x5A, 1)
    assert [lane(data, j) for j in range(8)] == INT4_TIMES_ONE[:8]
    assert lane(data, 31) == 0x40E0


def test_untransposed_order_and_wrap():
    buffer = filled_buffer(1)
    d = m.Descriptor(tile=1, base=2045, fmt=m.INT8, width=2, groups=1, transpose=0, scale_base=510, tag=3)
    rows = m.operand_rows(buffer, d)
    assert len(rows) == 6
    for s, (data, _, last) in enumerate(rows):
        word = (2045 + 8 * s) % 2048
        bits = sum(buffer.word(1, word + i) << (32 * i) for i in range(8))
        scale = buffer.scales[1][(510 + s) % 512]
        for j in range(32):
            assert lane(data, j) == m.dequantize(m.INT8, (bits >> (8 * j)) & 0xFF, scale)
        assert last == (s == 5)


def test_transposed_partial_block():
    buffer = filled_buffer(2)
    n, g = 45, 2
    d = m.Descriptor(tile=0, base=7, fmt=m.FP4, width=n - 1, groups=g - 1, transpose=1, scale_base=3, tag=9)
    rows = m.operand_rows(buffer, d)
    assert len(rows) == g * 2 * 32
    for group in range(g):
        for block in range(2):
            for k in range(32):
                data = rows[(group * 2 + block) * 32 + k][0]
                for l in range(32):
                    column = 32 * block + l
                    if column >= n:
                        assert lane(data, l) == 0
                        continue
                    stored = group * n + column
                    word = 4 + 4 * stored        # base 7 starts on line 1
                    bits = sum(buffer.word(0, word + i) << (32 * i) for i in range(4))
                    code = (bits >> (4 * k)) & 0xF
                    scale = buffer.scales[0][(3 + stored) % 512]
                    assert lane(data, l) == m.dequantize(m.FP4, code, scale)


def test_row_counts():
    d = m.Descriptor(0, 0, m.INT8, 32, 2, 1, 0, 0)
    assert d.row_count == 3 * 2 * 32
    d = m.Descriptor(0, 0, m.INT8, 32, 2, 0, 0, 0)
    assert d.row_count == 33 * 3


def test_lines_and_scales_read():
    d = m.Descriptor(tile=0, base=2046, fmt=m.INT4, width=1, groups=0, transpose=0, scale_base=511, tag=0)
    assert d.lines_read() == {511, 0, 1}
    assert d.scales_read() == {511, 0}


# RING

def test_register_reset_values():
    registers = m.RingRegisters()
    expected = {0: 0xD1, 1: 0x07, 2: 0x0F, 3: 0x00}
    for address in range(32):
        assert registers.read(address) == expected.get(address, 0)


def test_ring_read_and_write():
    node = m.RingNode()
    assert node.packet(0, 0x01, 0x55) == [0, 0x41, 0x07]
    assert node.packet(0, 0x81, 0xFD) == [0, 0xC1, 0xFD]
    assert node.registers.mode == 0x05
    assert node.packet(0, 0x01, 0) == [0, 0x41, 0x05]
    assert node.packet(0, 0x82, 0xA6) == [0, 0xC2, 0xA6]
    assert node.packet(0, 0x22, 0) == [0, 0x62, 0x06]       # bit 5 passes
    assert node.packet(0, 0x80, 0x00) == [0, 0xC0, 0x00]    # ID is read-only
    assert node.packet(0, 0x00, 0) == [0, 0x40, 0xD1]
    assert node.packet(0, 0x9F, 0x12) == [0, 0xDF, 0x12]
    assert node.packet(0, 0x1F, 0x77) == [0, 0x5F, 0x00]


def test_ring_pass_on():
    node = m.RingNode()
    assert node.packet(3, 0x81, 0x00) == [2, 0x81, 0x00]
    assert node.packet(0xFF, 0x01, 0x99) == [0xFE, 0x01, 0x99]
    assert node.packet(0, 0xC1, 0x00) == [0, 0xC1, 0x00]     # already served
    assert node.packet(1, 0x41, 0x33) == [0, 0x41, 0x33]
    assert node.registers.mode == 0x07


def test_ring_reset_drops_packet():
    node = m.RingNode()
    node.packet(0, 0x81, 0x00)
    node.byte(0)
    node.byte(0x82)
    node.ring_reset()
    assert node.registers.mode == 0x07
    assert node.packet(0, 0x02, 0) == [0, 0x42, 0x0F]


def test_credit_fields():
    registers = m.RingRegisters()
    assert (registers.descriptor_credit, registers.fill_credit) == (4, 4)
    registers.write(2, 0x06)
    assert (registers.descriptor_credit, registers.fill_credit) == (3, 2)


def test_snapshot_registers():
    registers = m.RingRegisters()
    registers.write(m.REGISTER_SNAP, 1)
    assert registers.snapshot_requested
    registers.take_snapshot(0x12345678, 0x9ABCDEF0)
    assert [registers.read(4 + i) for i in range(4)] == [0x78, 0x56, 0x34, 0x12]
    assert [registers.read(8 + i) for i in range(4)] == [0xF0, 0xDE, 0xBC, 0x9A]
