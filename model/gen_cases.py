import argparse
import copy
import dataclasses
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dql_model as m  # noqa: E402

# VECTOR FILE LAYOUT
# Fill stream word, 160 bits: data [127:0], address [137:128], scale [138],
# race [139], operation [143:140], argument [159:144].
# Descriptor stream word, 128 bits: tile [0], base [11:1], format [13:12],
# width [22:14], groups [31:23], transpose [32], scale base [41:33], tag [49:42],
# old or new [50], first row [79:64], row count [95:80], argument [111:96],
# flags [119:112], operation [127:124]. Rows are 512-bit operand rows, row 0 is
# a marker. An old-or-new descriptor has four sets of rows, one after another:
# old lines and scales, new lines, new scales, then both new.

OP_END = 0x0
OP_BEAT = 0x1
OP_DESC = 0x1
OP_IDLE = 0x2
OP_WAIT_DONE = 0x3
OP_WAIT_ROWS = 0x3
OP_WAIT_ACCEPTED = 0x4
OP_HEADER = 0xE
OP_EOF = 0xF

FLAG_RACE = 0x01
FLAG_LATENCY = 0x02
FLAG_MEASURE_BEGIN = 0x04
FLAG_MEASURE_END = 0x08
FLAG_GAP_BEFORE = 0x10
FLAG_GAP_INSIDE = 0x20
FLAG_NEXT_CYCLE = 0x40
FLAG_FOCUS = 0x80

OLD_OR_NEW = 1 << 50

FILL_MAGIC = 0xD0F1
DESC_MAGIC = 0xD0D5
ROW_MARKER = int("5A" * 64, 16)

FILL_DEPTH = 16384
DESC_DEPTH = 4096
ROW_DEPTH = 16384

COMMAND = "python3 model/gen_cases.py tests/cases/bench"


class Program:
    """Fill and descriptor streams of one bench run, split into segments."""

    def __init__(self, name):
        self.name = name
        self.buffer = m.WeightBuffer()
        self.fill = [self.fill_word(OP_HEADER, FILL_MAGIC)]
        self.desc = [self.desc_word(OP_HEADER, DESC_MAGIC)]
        self.rows = [ROW_MARKER]
        self.segments = []
        self.tag = 0
        self.ever_written = set()
        self.begin_segment()

    # WORDS

    @staticmethod
    def fill_word(op, argument=0, address=0, scale=0, race=0, data=0):
        return (argument << 144) | (op << 140) | (race << 139) | (scale << 138) | (address << 128) | data

    @staticmethod
    def desc_word(op, argument=0, d=None, first=0, count=0, flags=0):
        word = (op << 124) | (flags << 112) | (argument << 96) | (count << 80) | (first << 64)
        if d is not None:
            word |= (d.tag << 42) | (d.scale_base << 33) | (d.transpose << 32) | (d.groups << 23)
            word |= (d.width << 14) | (d.fmt << 12) | (d.base << 1) | d.tile
        return word

    # SEGMENTS

    def begin_segment(self):
        self.segment_beats = 0
        self.last_beat_of_tile = [0, 0]
        self.open_descriptor = [None, None]
        self.written = set()
        self.read_before_write = set()
        self.reads = set()
        self.race_beat = None
        self.fill_start = len(self.fill)
        self.desc_start = len(self.desc)

    def end_segment(self, abortable=False):
        if abortable:
            clash = self.written & self.read_before_write
            assert not clash, f"{self.name}: segment {len(self.segments)} reads {sorted(clash)[:4]} before rewriting them"
        self.fill.append(self.fill_word(OP_END))
        self.desc.append(self.desc_word(OP_END))
        self.segments.append({"written": set(self.written), "reads": set(self.reads)})
        self.begin_segment()
        return len(self.segments) - 1

    # FILL STREAM

    def beat(self, address, scale, data, race=False):
        tile = (address >> 9) & 1
        if self.open_descriptor[tile] is not None:
            self.fill.append(self.fill_word(OP_WAIT_DONE, self.open_descriptor[tile]))
            self.open_descriptor[tile] = None
        self.record_beat(address, scale, data, race)
        if race:
            self.race_beat = self.segment_beats

    def record_beat(self, address, scale, data, race):
        tile = (address >> 9) & 1
        self.fill.append(self.fill_word(OP_BEAT, 0, address, scale, int(race), data))
        self.buffer.fill(address, scale, data)
        if scale:
            keys = {(tile, "scale", 8 * (address & 0x3F) + j) for j in range(8)}
        else:
            keys = {(tile, "line", address & 0x1FF)}
        self.written |= keys
        self.ever_written |= keys
        self.segment_beats += 1
        self.last_beat_of_tile[tile] = self.segment_beats

    def line(self, tile, line, data, race=False):
        self.beat(m.fill_line_address(tile, line), 0, data, race)

    def scales(self, tile, block, values, race=False):
        self.beat(m.fill_scale_address(tile, block), 1, m.pack_lanes(values), race)

    def fill_idle(self, cycles):
        self.fill.append(self.fill_word(OP_IDLE, cycles))

    def wait_accepted(self, index):
        self.fill.append(self.fill_word(OP_WAIT_ACCEPTED, index))

    def wait_done(self, index):
        self.fill.append(self.fill_word(OP_WAIT_DONE, index))

    def beat_in_flight(self, address, scale, data):
        self.record_beat(address, scale, data, False)

    # DESCRIPTOR STREAM

    def descriptor(self, d, flags=0, mark=None):
        if d.tag is None:
            d.tag = self.tag
            self.tag = (self.tag + 1) & 0xFF
        if flags & FLAG_RACE:
            assert self.race_beat == self.segment_beats, "a race descriptor follows its race beat"
            mark = self.race_beat - 1
            self.race_beat = None
        elif mark is None:
            mark = self.last_beat_of_tile[d.tile]
        keys = {(d.tile, "line", line) for line in d.lines_read()}
        keys |= {(d.tile, "scale", index) for index in d.scales_read()}
        unwritten = keys - self.ever_written
        assert not unwritten, f"{self.name}: descriptor reads {sorted(unwritten)[:4]} before any fill"
        self.read_before_write |= keys - self.written
        self.reads |= keys
        rows = m.operand_rows(self.buffer, d)
        first = len(self.rows)
        self.rows.extend(data for data, _, _ in rows)
        index = len(self.desc)
        self.desc.append(self.desc_word(OP_DESC, mark, d, first, len(rows), flags))
        self.open_descriptor[d.tile] = index
        return index

    # A fill of every line and scale block that the descriptor reads, offered
    # once the descriptor is accepted. Each line and scale pair may be read
    # old or new, so the rows of all four mixes follow the descriptor's own.
    def old_or_new(self, d, lines, blocks, rng):
        old = copy.deepcopy(self.buffer)
        index = self.descriptor(d)
        self.desc[index] |= OLD_OR_NEW
        self.wait_accepted(index)
        beats = [(m.fill_line_address(d.tile, line), 0, data) for line, data in lines]
        beats += [(m.fill_scale_address(d.tile, block), 1, m.pack_lanes(values)) for block, values in blocks]
        rng.shuffle(beats)
        for address, scale, data in beats:
            self.beat_in_flight(address, scale, data)
        rows = [[data for data, _, _ in m.operand_rows(old, d)]]
        for new_lines, new_scales in ((1, 0), (0, 1), (1, 1)):
            mix = m.WeightBuffer()
            mix.lines = copy.deepcopy((self.buffer if new_lines else old).lines)
            mix.scales = copy.deepcopy((self.buffer if new_scales else old).scales)
            rows.append([data for data, _, _ in m.operand_rows(mix, d)])
        for row in range(len(rows[0])):
            for lane in range(m.LANES):
                values = {(rows[c][row] >> (16 * lane)) & 0xFFFF for c in range(4)}
                assert len(values) in (1, 4), f"{self.name}: row {row} lane {lane} does not tell old from new"
        for mix in rows[1:]:
            self.rows.extend(mix)
        return index

    def add_flags(self, index, flags):
        self.desc[index] |= flags << 112

    def desc_idle(self, cycles):
        self.desc.append(self.desc_word(OP_IDLE, cycles))

    def wait_rows(self):
        self.desc.append(self.desc_word(OP_WAIT_ROWS))

    # OUTPUT

    def write(self, folder):
        self.fill.append(self.fill_word(OP_EOF))
        self.desc.append(self.desc_word(OP_EOF))
        assert len(self.fill) <= FILL_DEPTH and len(self.desc) <= DESC_DEPTH and len(self.rows) <= ROW_DEPTH
        assert all(entry >> 64 & 0xFFFF < ROW_DEPTH for entry in self.desc)
        note = f"// {self.name}: written by {COMMAND}; do not edit"
        for suffix, words, digits in (("fill", self.fill, 40), ("desc", self.desc, 32), ("rows", self.rows, 128)):
            text = "\n".join([note] + [f"{word:0{digits}x}" for word in words]) + "\n"
            (folder / f"{self.name}.{suffix}.hex").write_text(text)


def descriptor(tile, base, fmt, n, g, transpose, scale_base):
    return m.Descriptor(tile=tile, base=base % 2048, fmt=fmt, width=n - 1, groups=g - 1,
                        transpose=transpose, scale_base=scale_base % 512, tag=None)


# DATA

def random_scale(rng):
    return (rng.getrandbits(1) << 15) | (rng.randint(112, 140) << 7) | rng.getrandbits(7)


# Codes of old-or-new lines are never zero in either format, and a new line
# changes every nibble. Old and new scales are exact powers of two far apart,
# so each of the four mixes gives a different value in every lane.
CODES = [code for code in range(16) if code not in (0, 8)]


def nonzero_line(rng, old=None):
    data = 0
    for nibble in range(32):
        choices = CODES
        if old is not None:
            choices = [code for code in CODES if code != (old >> (4 * nibble)) & 0xF]
        data |= rng.choice(choices) << (4 * nibble)
    return data


def power_scale(rng, old=None):
    low = old is not None and (old >> 7) & 0xFF > 115
    exponent = rng.randint(96, 102) if low else rng.randint(124, 130)
    return (rng.getrandbits(1) << 15) | (exponent << 7)


def fill_region(program, rng, tile, lines, blocks, idle=0.0):
    for line in lines:
        program.line(tile, line, rng.getrandbits(128))
        if idle and rng.random() < idle:
            program.fill_idle(rng.randint(1, 3))
    for block in blocks:
        program.scales(tile, block, [random_scale(rng) for _ in range(8)])


def fragment(rng, tile, fmt, transpose, align=None, low=64, high=128):
    if transpose:
        n = rng.choice([32, 64, 45, 96, 20, 33, 70])
        blocks = (n + 31) // 32
        g = max(1, round(rng.randint(low, high) / (32 * blocks)))
        if g * blocks < 2:
            g = 2
        base = rng.randrange(2048)
        return descriptor(tile, base, fmt, n, g, 1, rng.randrange(512))
    rows = rng.randint(low, high)
    g = rng.choice([1, 1, 2, 3, 4])
    n = (rows + g - 1) // g
    if align is None:
        align = rng.randrange(4)
    base = 4 * rng.randrange(512) + align
    return descriptor(tile, base, fmt, n, g, 0, rng.randrange(512))


# RUNS

def build_workload():
    rng = random.Random(101)
    program = Program("workload")

    # PREFILL
    for tile in (0, 1):
        fill_region(program, rng, tile, range(512), range(64))
    program.end_segment()

    # IDLE-START LATENCY PROBES
    for repeat in range(2):
        for fmt in range(4):
            for align in range(4):
                tile = (fmt + align + repeat) & 1
                n = rng.randint(4, 12)
                program.wait_rows()
                program.desc_idle(3)
                base = 4 * rng.randrange(512) + align
                program.descriptor(descriptor(tile, base, fmt, n, 1, 0, rng.randrange(512)), FLAG_LATENCY)
    program.end_segment()

    # SUSTAINED STREAM
    # Three epochs alternate the tiles. Each epoch refills the other tile while
    # it reads its own, so every epoch boundary is a tile switch. Transposed
    # INT8, which takes every bank, comes late in an epoch, after the refill.
    tiles = [0, 1, 0]
    first = True
    last_index = None
    previous_format = None
    for epoch, tile in enumerate(tiles):
        other = 1 - tile
        if epoch < len(tiles) - 1:
            start = rng.randrange(0, 512 - 96)
            block = rng.randrange(0, 64 - 12)
            fill_region(program, rng, other, range(start, start + 96), range(block, block + 12))

        light = []
        for fmt in range(4):
            for align in range(4):
                light.append((fmt, 0, align))
        for fmt in (m.INT4, m.FP4):
            light.append((fmt, 1, 0))
        rng.shuffle(light)
        light = light[:4]
        misaligned = [(fmt, 0, align) for fmt, align in zip(rng.sample(range(4), 3), (1, 2, 3))]
        alternating = [(m.INT4, 1, 0), (m.INT8, 1, 0), (m.FP4, 1, 0), (m.INT8_ALT, 1, 0)]
        heavy = [(m.INT8, 0, rng.randrange(4)), (m.INT8_ALT, 1, 0)]
        plan = light + misaligned + alternating + heavy

        for fmt, transpose, align in plan:
            if fmt == previous_format:
                fmt = (fmt + 1) % 4 if not transpose else (m.INT4 if fmt != m.INT4 else m.FP4)
            d = fragment(rng, tile, fmt, transpose, align, 64, 96)
            flags = FLAG_MEASURE_BEGIN if first else 0
            first = False
            last_index = program.descriptor(d, flags)
            previous_format = fmt
    program.add_flags(last_index, FLAG_MEASURE_END)
    program.end_segment()
    return program


def build_backpressure():
    rng = random.Random(202)
    program = Program("backpressure")

    for tile in (0, 1):
        fill_region(program, rng, tile, range(512), range(64))
    program.end_segment()

    cases = []
    for fmt in range(4):
        for align in range(4):
            cases.append((fmt, 0, align))
            cases.append((fmt, 1, align))
    rng.shuffle(cases)
    for number, (fmt, transpose, align) in enumerate(cases):
        tile = rng.randrange(2)
        d = fragment(rng, tile, fmt, transpose, align, 24, 56)
        if transpose:
            d.base = (d.base & ~3) | align
        program.descriptor(d)
        if number % 6 == 5:
            other = 1 - tile
            start = rng.randrange(0, 512 - 8)
            fill_region(program, rng, other, range(start, start + 8), [rng.randrange(64)])
    program.end_segment()
    return program


def build_race():
    rng = random.Random(303)
    program = Program("race")

    for tile in (0, 1):
        fill_region(program, rng, tile, range(256), range(32))
    program.end_segment()

    # FILLS RACING DESCRIPTORS OF THE SAME TILE
    # Each case starts its fill when the previous case's rows are done, so the
    # descriptor is waiting at the port when the last beat goes in.
    number = 0
    previous = None
    for transpose in (0, 1):
        for ending in ("code", "scale"):
            for timing in ("same", "next"):
                for fmt in (m.INT4, m.FP4, m.INT8) if transpose else (m.INT4, m.INT8_ALT):
                    tile = number & 1
                    number += 1
                    scale_base = 8 * rng.randrange(24) + rng.randrange(2)
                    if transpose:
                        line = rng.randrange(0, 256 - 64, 2)
                        n = 32
                        d = descriptor(tile, 4 * line + rng.randrange(4), fmt, n, 1, 1, scale_base)
                    else:
                        line = rng.randrange(0, 256 - 24)
                        n = 8
                        d = descriptor(tile, 4 * line + rng.randrange(4), fmt, n, 1, 0, scale_base)
                    lines = sorted(d.lines_read())
                    blocks = sorted({index // 8 for index in d.scales_read()})
                    program.wait_rows()
                    if previous is not None:
                        program.wait_done(previous)
                    code_beats = [(line, rng.getrandbits(128)) for line in lines]
                    scale_beats = [(block, [random_scale(rng) for _ in range(8)]) for block in blocks]
                    if ending == "code":
                        rng.shuffle(code_beats)
                        for block, values in scale_beats:
                            program.scales(tile, block, values)
                        for i, (line, data) in enumerate(code_beats):
                            program.line(tile, line, data, race=timing == "same" and i == len(code_beats) - 1)
                    else:
                        for line, data in code_beats:
                            program.line(tile, line, data)
                        for i, (block, values) in enumerate(scale_beats):
                            program.scales(tile, block, values, race=timing == "same" and i == len(scale_beats) - 1)
                    previous = program.descriptor(d, FLAG_RACE if timing == "same" else FLAG_NEXT_CYCLE)

    # FILLS OF THE OTHER TILE DURING READS
    for tile, fmt, transpose in ((0, m.INT8, 1), (1, m.INT4, 0), (0, m.FP4, 1), (1, m.INT8, 0)):
        other = 1 - tile
        program.wait_rows()
        if transpose:
            d = descriptor(tile, 4 * rng.randrange(0, 64), fmt, 32, 2, 1, rng.randrange(192))
        else:
            d = descriptor(tile, rng.randrange(0, 256), fmt, 32, 2, 0, rng.randrange(192))
        index = program.descriptor(d)
        program.wait_accepted(index)
        start = rng.randrange(0, 256 - 48)
        fill_region(program, rng, other, range(start, start + 48), [rng.randrange(32)])
        program.descriptor(descriptor(other, 4 * start + 1, m.INT4, 40, 1, 0, 8 * rng.randrange(26)))

    # LATER FILL WINS
    for tile in (0, 1):
        line = rng.randrange(256)
        block = rng.randrange(32)
        for _ in range(3):
            program.line(tile, line, rng.getrandbits(128))
            program.scales(tile, block, [random_scale(rng) for _ in range(8)])
        program.descriptor(descriptor(tile, 4 * line, m.INT4, 1, 1, 0, 8 * block))
        program.descriptor(descriptor(tile, 4 * line, m.FP4, 1, 1, 0, 8 * block + 7))
    program.end_segment()

    # FILLS OF THE TILE THAT A DESCRIPTOR IN FLIGHT READS
    # Lines 256 to 511 and scale blocks 32 to 63 of both tiles, which the
    # earlier segments leave alone.
    cases = [
        descriptor(0, 4 * 256, m.INT4, 64, 1, 0, 256),
        descriptor(1, 4 * 260 + 2, m.FP4, 24, 2, 0, 300),
        descriptor(0, 4 * 330 + 1, m.INT8, 20, 2, 0, 352),
        descriptor(1, 4 * 400, m.INT4, 32, 2, 1, 384),
        descriptor(0, 4 * 420 + 3, m.INT8, 32, 1, 1, 448),
        descriptor(1, 4 * 470, m.FP4, 40, 1, 1, 460),
    ]
    for d in cases:
        for line in sorted(d.lines_read()):
            program.line(d.tile, line, nonzero_line(rng))
        for block in sorted({index // 8 for index in d.scales_read()}):
            program.scales(d.tile, block, [power_scale(rng) for _ in range(8)])
    for d in cases:
        program.wait_rows()
        lines = [(line, nonzero_line(rng, program.buffer.lines[d.tile][line])) for line in sorted(d.lines_read())]
        blocks = []
        for block in sorted({index // 8 for index in d.scales_read()}):
            blocks.append((block, [power_scale(rng, program.buffer.scale(d.tile, 8 * block + j)) for j in range(8)]))
        program.old_or_new(d, lines, blocks, rng)
    for d in cases[:2]:
        program.descriptor(dataclasses.replace(d, tag=None))
    program.end_segment()
    return program


def build_partial():
    rng = random.Random(404)
    program = Program("partial")

    for tile in (0, 1):
        fill_region(program, rng, tile, range(512), range(64))
    program.end_segment()

    widths = [1, 5, 31, 32, 33, 45, 63, 100]
    for number, n in enumerate(widths):
        for fmt in range(4):
            tile = (number + fmt) & 1
            g = 1 + (number + fmt) % 3 if n <= 33 else 1 + (number + fmt) % 2
            if n == 100:
                g = 1
            scale_base = rng.randrange(512)
            if number % 3 == 0:
                scale_base = 511 - rng.randrange(4)
            if fmt % 2:
                scale_base |= 1
            else:
                scale_base &= ~1
            align = (number + fmt) % 4
            if n * g * m.row_words(fmt) <= 1024 and number % 2:
                base = 2048 - 4 * rng.randrange(1, 4) + align
            else:
                base = 4 * rng.randrange(512) + align
            program.descriptor(descriptor(tile, base, fmt, n, g, 0, scale_base))
            if (number + fmt) % 2 == 0:
                t_base = 4 * rng.randrange(512) + (number % 4)
                if number % 2:
                    t_base = 2048 - 4 * rng.randrange(1, 8) + (number % 4)
                t_groups = min(g, 2) if n <= 64 else 1
                program.descriptor(descriptor(1 - tile, t_base, fmt, n, t_groups, 1, scale_base + 3))

    # TRANSPOSED LAST-BLOCK WIDTHS
    # One transposed fragment for every N mod 32 not met above, so that each
    # lane count from 1 to 31 ends a block. Odd entries add a full first block.
    covered = {n % 32 for n in widths}
    for number, residue in enumerate(r for r in range(1, 32) if r not in covered):
        n = residue + 32 * (number % 2)
        base = 4 * rng.randrange(512) + rng.randrange(4)
        program.descriptor(descriptor(number & 1, base, number % 4, n, 1, 1, rng.randrange(512)))
    program.end_segment()
    return program


NUMERIC_SCALES = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0040, 0x0080, 0x8080, 0x00FF,
    0x0100, 0x8100, 0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1,
    0x7F81, 0xFFFF, 0x3F80, 0xBF80, 0x3FFF, 0xC0A0, 0x3F81, 0x3F83,
    0x3F92, 0x7E12, 0x7E11, 0xFE12, 0x7F00, 0x7E80, 0x0180, 0x00C0,
    0x3C00, 0x4300, 0x3E80, 0xBE7F, 0x2000, 0x5E00, 0x0200, 0x7D80,
]

INT8_CORNERS = [
    0x00, 0x01, 0x7F, 0x80, 0x81, 0xFF, 0xFE, 0x40, 0xC0, 0x03, 0x05, 0x07, 0x64, 0x9C, 0x55, 0xAA,
    0x7E, 0x82, 0x0F, 0xF1, 0x3F, 0xC1, 0x10, 0xF0, 0x2B, 0xD5, 0x6D, 0x93, 0x11, 0xEF, 0x08, 0xF8,
]


def tie_scales(rng, count):
    """Scales whose product with some INT8 corner code is an exact tie."""
    found = []
    for fraction in range(128):
        scale = (127 << 7) | fraction
        for code in INT8_CORNERS:
            _, numerator, _ = m.code_value(m.INT8, code)
            product = numerator * (128 + fraction)
            length = product.bit_length()
            if length > 8 and product & ((1 << (length - 8)) - 1) == 1 << (length - 9):
                found.append(scale | (rng.getrandbits(1) << 15))
                break
    rng.shuffle(found)
    return found[:count]


def build_numeric():
    rng = random.Random(505)
    program = Program("numeric")

    scales = NUMERIC_SCALES + tie_scales(rng, 24)
    scales = (scales + [random_scale(rng) for _ in range(64)])[:64]
    nibbles = sum(code << (4 * code) for code in range(16))
    all_codes = nibbles | (nibbles << 64)
    int8_line = [sum(code << (8 * i) for i, code in enumerate(INT8_CORNERS[16 * half:16 * half + 16])) for half in (0, 1)]

    # tile 0: lines 0..63 hold every 4-bit code twice, lines 64..191 hold the INT8 corners
    for line in range(64):
        rotate = 4 * (line % 32)
        program.line(0, line, ((all_codes >> rotate) | (all_codes << (128 - rotate))) & ((1 << 128) - 1))
    for row in range(64):
        program.line(0, 64 + 2 * row, int8_line[row % 2])
        program.line(0, 65 + 2 * row, int8_line[1 - row % 2])
    for block in range(8):
        program.scales(0, block, scales[8 * block:8 * block + 8])
        program.scales(0, 8 + block, scales[8 * block:8 * block + 8][::-1])

    # tile 1: random codes against every scale exponent
    for line in range(256):
        program.line(1, line, rng.getrandbits(128))
    for block in range(32):
        values = []
        for j in range(8):
            exponent = (8 * block + j) % 256
            values.append((rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7))
        program.scales(1, block, values)
    program.end_segment()

    for fmt in (m.INT4, m.FP4):
        program.descriptor(descriptor(0, 0, fmt, 64, 1, 0, 0))
        program.descriptor(descriptor(0, 1, fmt, 32, 2, 0, 64))
        program.descriptor(descriptor(0, 0, fmt, 32, 2, 1, 0))
    for fmt in (m.INT8, m.INT8_ALT):
        program.descriptor(descriptor(0, 256, fmt, 64, 1, 0, 64))
        program.descriptor(descriptor(0, 256, fmt, 32, 2, 1, 0))
    for fmt in range(4):
        program.descriptor(descriptor(1, 0, fmt, 64, 2 if fmt < 2 else 1, 0, 0))
        program.descriptor(descriptor(1, 0, fmt, 32, 4 if fmt < 2 else 2, 1, 64 * fmt))
    program.end_segment()
    return program


def build_ring():
    rng = random.Random(606)
    program = Program("ring")

    # segment 0: prefill
    for tile in (0, 1):
        fill_region(program, rng, tile, range(256), range(32))
    program.end_segment()

    # segment 1: mixed traffic for the counters
    for number in range(8):
        tile = number & 1
        fmt = number % 4
        transpose = number % 3 == 2
        if transpose:
            d = descriptor(tile, 4 * rng.randrange(0, 64), fmt, 32, 2, 1, rng.randrange(192))
        else:
            d = descriptor(tile, rng.randrange(0, 400), fmt, rng.randint(20, 60), 1, 0, rng.randrange(192))
        program.descriptor(d)
    program.line(1, 511, rng.getrandbits(128))
    program.end_segment()

    # segment 2: descriptor credit probe
    for number in range(6):
        program.descriptor(descriptor(0, 64 * number + 1, m.INT4, 64, 1, 0, rng.randrange(192)))
    program.end_segment()

    # segment 3: fill credit probe, code beats to tile 1 with the banks idle
    for line in range(300, 324):
        program.line(1, line, rng.getrandbits(128))
        if line % 8 == 7:
            program.fill_idle(line % 3 + 1)
    program.end_segment()

    # segment 4: one descriptor and one fill beat
    program.line(1, 511, rng.getrandbits(128))
    program.descriptor(descriptor(0, 8, m.INT4, 8, 1, 0, 5))
    program.end_segment()
    return program


def build_reset():
    rng = random.Random(707)
    program = Program("reset")

    # segment 0: prefill
    for tile in (0, 1):
        fill_region(program, rng, tile, range(256), range(32))
    program.end_segment()

    # segment 1: traffic that a reset may cut; tile 0 lines 0..63 are rewritten before any read
    program.descriptor(descriptor(1, 4 * rng.randrange(64), m.INT8, 32, 2, 1, rng.randrange(192)))
    program.descriptor(descriptor(1, rng.randrange(512), m.INT4, 48, 2, 0, rng.randrange(160)))
    fill_region(program, rng, 0, range(64), range(8), idle=0.2)
    program.descriptor(descriptor(1, rng.randrange(512), m.FP4, 33, 1, 1, rng.randrange(192)))
    program.descriptor(descriptor(0, 3, m.INT4, 60, 1, 0, 1))
    program.descriptor(descriptor(0, 0, m.INT8, 32, 1, 1, 20))
    program.descriptor(descriptor(0, 130, m.INT8_ALT, 12, 2, 0, 40))
    cut = program.end_segment(abortable=True)

    # segment 2: descriptor credit probe after a reset, with a fill beat to a spare line
    # of the other tile, so that the descriptors do not wait for it
    program.line(0, 511, rng.getrandbits(128))
    for number in range(6):
        program.descriptor(descriptor(1, 64 * number + 2, m.INT4, 64, 1, 0, rng.randrange(192)))
    probe = program.end_segment()

    # segment 3: one descriptor and one fill beat
    program.line(0, 511, rng.getrandbits(128))
    program.descriptor(descriptor(1, 9, m.FP4, 10, 1, 0, 77))
    short = program.end_segment()

    # segment 4: fill credit probe, code beats to lines of tile 0 that no segment reads
    for line in range(256, 296):
        program.line(0, line, rng.getrandbits(128))
        if line % 16 == 9:
            program.fill_idle(2)
    credit = program.end_segment()

    for other in (probe, short, credit):
        assert not (program.segments[other]["written"] & program.segments[cut]["reads"])
        assert not (program.segments[cut]["written"] & program.segments[other]["reads"])
    return program


def build_review():
    rng = random.Random(808)
    program = Program("review")

    for tile in (0, 1):
        fill_region(program, rng, tile, range(512), range(64))
    program.end_segment()

    # (a) (d) aligned and misaligned fragments of every format, back to back
    first = True
    for align in (0, 1, 2, 3):
        for fmt in range(4):
            d = fragment(rng, (fmt + align) & 1, fmt, 0, align, 64, 80)
            program.descriptor(d, FLAG_GAP_INSIDE | (0 if first else FLAG_GAP_BEFORE))
            first = False
    # (c) transposed fragments alternating every format
    for fmt in (m.INT4, m.INT8, m.FP4, m.INT8_ALT, m.INT4, m.FP4, m.INT8, m.INT4):
        d = fragment(rng, rng.randrange(2), fmt, 1, None, 64, 96)
        program.descriptor(d, FLAG_GAP_INSIDE | FLAG_GAP_BEFORE)
    program.end_segment()

    # (e) fill of the idle tile during a transposed INT8 fragment
    index = program.descriptor(descriptor(0, 0, m.INT8, 32, 8, 1, 0), FLAG_FOCUS)
    program.wait_accepted(index)
    fill_region(program, rng, 1, range(0, 128), range(16))
    program.descriptor(descriptor(1, 0, m.INT8, 32, 2, 1, 0))
    program.end_segment()

    # (i) tile 0 read four times by transposed INT8 while tile 1 is filled
    reads = [program.descriptor(descriptor(0, 0, m.INT8, 32, 8, 1, 0)) for _ in range(4)]
    program.wait_accepted(reads[0])
    fill_region(program, rng, 1, range(128, 256), range(16, 24))
    program.descriptor(descriptor(1, 512, m.INT8, 32, 2, 1, 128), FLAG_FOCUS | FLAG_GAP_BEFORE)
    program.end_segment()

    # (j) untransposed INT8 to the end of tile 0, then transposed INT8 of resident tile 1
    program.descriptor(descriptor(0, 1024, m.INT4, 64, 2, 0, 7))
    program.descriptor(descriptor(0, 1536, m.INT8, 64, 1, 0, 200), FLAG_GAP_BEFORE)
    program.descriptor(descriptor(1, 0, m.INT8, 32, 2, 1, 300), FLAG_FOCUS | FLAG_GAP_BEFORE)
    program.end_segment()
    return program


BUILDERS = [build_workload, build_backpressure, build_race, build_partial, build_numeric,
            build_ring, build_reset, build_review]


README = f"""# Bench vectors

The files in this folder are the stimulus and expected operand rows of the
top-level testbench. They are written by `{COMMAND}`
(also `make cases`) from the reference model, with fixed seeds, and must not
be edited by hand. `make cases-check` writes them again into the build folder
and compares.

Each set of vectors is three files: `NAME.fill.hex` (fill stream),
`NAME.desc.hex` (descriptor stream) and `NAME.rows.hex` (expected rows). The
word layouts are at the top of model/gen_cases.py. A set is split into
segments, which the bench runs in the order its test procedure gives.

| Vectors | Bench runs |
| --- | --- |
| workload | `+test=workload` |
| backpressure | `+test=backpressure` |
| race | `+test=race` |
| partial | `+test=partial` |
| numeric | `+test=numeric` |
| ring | `+test=ring` |
| reset | `+test=reset_core`, `+test=reset_ring`, `+test=reset_both`, `+test=snapshot_reset` |
| review | `+test=review` |
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    folder = parser.parse_args().folder
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "README.md").write_text(README)
    for build in BUILDERS:
        program = build()
        program.write(folder)
        rows = len(program.rows) - 1
        descriptors = sum(1 for word in program.desc if word >> 124 == OP_DESC)
        beats = sum(1 for word in program.fill if (word >> 140) & 0xF == OP_BEAT)
        print(f"{program.name}: {len(program.segments)} segments, {beats} fill beats, {descriptors} descriptors, {rows} rows")


if __name__ == "__main__":
    main()
