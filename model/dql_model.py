from dataclasses import dataclass

# FORMATS AND CONSTANTS

INT4 = 0
FP4 = 1
INT8 = 2
INT8_ALT = 3

LANES = 32
TILE_LINES = 512
TILE_WORDS = 2048
TILE_SCALES = 512
QUIET_NAN = 0x7FC0
INFINITY = 0x7F80

REGISTER_ID = 0x00
REGISTER_MODE = 0x01
REGISTER_CREDIT = 0x02
REGISTER_SNAP = 0x03
REGISTER_ROWS = 0x04
REGISTER_STALLS = 0x08

ID_VALUE = 0xD1
MODE_RESET = 0x07
CREDIT_RESET = 0x0F

CMD_WRITE = 0x80
CMD_SERVED = 0x40


def row_words(fmt):
    return 8 if fmt >= INT8 else 4


def code_bits(fmt):
    return 8 if fmt >= INT8 else 4


# CODE DECODE

def code_value(fmt, code):
    """Return (sign, numerator, shift) with |value| = numerator * 2**-shift."""
    if fmt == FP4:
        sign = (code >> 3) & 1
        exponent = (code >> 1) & 3
        mantissa = code & 1
        if exponent == 0:
            return sign, mantissa, 1
        return sign, (2 + mantissa) << (exponent - 1), 1
    if fmt == INT4:
        value = code - 16 if code & 0x8 else code
        return (code >> 3) & 1, abs(value), 0
    value = code - 256 if code & 0x80 else code
    return (code >> 7) & 1, abs(value), 0


# DEQUANTIZE ONE LANE

def dequantize(fmt, code, scale):
    scale_sign = (scale >> 15) & 1
    scale_exponent = (scale >> 7) & 0xFF
    scale_fraction = scale & 0x7F
    code_sign, numerator, shift = code_value(fmt, code)
    sign = code_sign ^ scale_sign

    if scale_exponent == 0xFF and scale_fraction != 0:
        return QUIET_NAN
    if scale_exponent == 0xFF:
        if numerator == 0:
            return QUIET_NAN
        return (sign << 15) | INFINITY
    if scale_exponent == 0 or numerator == 0:
        return sign << 15

    # value = product * 2**exponent
    product = numerator * (128 + scale_fraction)
    exponent = scale_exponent - 127 - 7 - shift
    length = product.bit_length()
    if length > 8:
        drop = length - 8
        mantissa = product >> drop
        remainder = product & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
        if mantissa == 256:
            mantissa = 128
            drop += 1
        exponent += drop
    else:
        mantissa = product << (8 - length)
        exponent -= 8 - length

    biased = exponent + 7 + 127
    if biased >= 255:
        return (sign << 15) | INFINITY
    if biased <= 0:
        return sign << 15
    return (sign << 15) | (biased << 7) | (mantissa & 0x7F)


# WEIGHT BUFFER AND SCALE TABLE

class WeightBuffer:
    def __init__(self):
        self.lines = [[0] * TILE_LINES for _ in range(2)]
        self.scales = [[0] * TILE_SCALES for _ in range(2)]

    def fill(self, address, scale, data):
        tile = (address >> 9) & 1
        if scale:
            block = address & 0x3F
            for j in range(8):
                self.scales[tile][8 * block + j] = (data >> (16 * j)) & 0xFFFF
        else:
            self.lines[tile][address & 0x1FF] = data & ((1 << 128) - 1)

    def word(self, tile, word):
        word %= TILE_WORDS
        return (self.lines[tile][word >> 2] >> (32 * (word & 3))) & 0xFFFFFFFF

    def stored_row(self, tile, first_word, fmt):
        bits = 0
        for i in range(row_words(fmt)):
            bits |= self.word(tile, first_word + i) << (32 * i)
        return bits

    def scale(self, tile, index):
        return self.scales[tile][index % TILE_SCALES]


def fill_line_address(tile, line):
    return (tile << 9) | (line & 0x1FF)


def fill_scale_address(tile, block):
    return (tile << 9) | (block & 0x3F)


# DESCRIPTORS

@dataclass
class Descriptor:
    tile: int
    base: int
    fmt: int
    width: int          # N - 1
    groups: int         # G - 1
    transpose: int
    scale_base: int
    tag: int

    @property
    def columns(self):
        return self.width + 1

    @property
    def group_count(self):
        return self.groups + 1

    @property
    def blocks(self):
        return (self.columns + LANES - 1) // LANES

    @property
    def stored_rows(self):
        return self.columns * self.group_count

    @property
    def row_count(self):
        if self.transpose:
            return self.group_count * self.blocks * LANES
        return self.stored_rows

    @property
    def first_word(self):
        if self.transpose:
            return self.base & ~3
        return self.base

    def stored_row_word(self, stored):
        return (self.first_word + stored * row_words(self.fmt)) % TILE_WORDS

    def stored_row_scale(self, stored):
        return (self.scale_base + stored) % TILE_SCALES

    def lines_read(self):
        lines = set()
        for stored in range(self.stored_rows):
            word = self.stored_row_word(stored)
            for i in range(row_words(self.fmt)):
                lines.add(((word + i) % TILE_WORDS) >> 2)
        return lines

    def scales_read(self):
        return {self.stored_row_scale(s) for s in range(self.stored_rows)}


def row_codes(buffer, descriptor, stored):
    bits = buffer.stored_row(descriptor.tile, descriptor.stored_row_word(stored), descriptor.fmt)
    width = code_bits(descriptor.fmt)
    mask = (1 << width) - 1
    return [(bits >> (width * j)) & mask for j in range(LANES)]


def pack_lanes(lanes):
    data = 0
    for i, value in enumerate(lanes):
        data |= (value & 0xFFFF) << (16 * i)
    return data


def operand_rows(buffer, descriptor):
    """Rows of one descriptor as a list of (data, tag, last)."""
    tile = descriptor.tile
    fmt = descriptor.fmt
    rows = []
    if not descriptor.transpose:
        for stored in range(descriptor.stored_rows):
            scale = buffer.scale(tile, descriptor.stored_row_scale(stored))
            codes = row_codes(buffer, descriptor, stored)
            rows.append(pack_lanes([dequantize(fmt, c, scale) for c in codes]))
    else:
        n = descriptor.columns
        for group in range(descriptor.group_count):
            for block in range(descriptor.blocks):
                columns = []
                for lane in range(LANES):
                    column = LANES * block + lane
                    if column < n:
                        stored = group * n + column
                        scale = buffer.scale(tile, descriptor.stored_row_scale(stored))
                        columns.append((row_codes(buffer, descriptor, stored), scale))
                    else:
                        columns.append(None)
                for k in range(LANES):
                    lanes = []
                    for entry in columns:
                        if entry is None:
                            lanes.append(0)
                        else:
                            lanes.append(dequantize(fmt, entry[0][k], entry[1]))
                    rows.append(pack_lanes(lanes))
    count = len(rows)
    return [(data, descriptor.tag, int(i == count - 1)) for i, data in enumerate(rows)]


# RING REGISTERS

class RingRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.mode = MODE_RESET
        self.credit = CREDIT_RESET
        self.snap_busy = 0
        self.rows = 0
        self.stalls = 0
        self.snapshot_requested = False

    def read(self, address):
        address &= 0x1F
        if address == REGISTER_ID:
            return ID_VALUE
        if address == REGISTER_MODE:
            return self.mode
        if address == REGISTER_CREDIT:
            return self.credit
        if address == REGISTER_SNAP:
            return self.snap_busy
        if REGISTER_ROWS <= address < REGISTER_ROWS + 4:
            return (self.rows >> (8 * (address - REGISTER_ROWS))) & 0xFF
        if REGISTER_STALLS <= address < REGISTER_STALLS + 4:
            return (self.stalls >> (8 * (address - REGISTER_STALLS))) & 0xFF
        return 0

    def write(self, address, data):
        address &= 0x1F
        if address == REGISTER_MODE:
            self.mode = data & 0x07
        elif address == REGISTER_CREDIT:
            self.credit = data & 0x0F
        elif address == REGISTER_SNAP and not self.snap_busy:
            self.snapshot_requested = True

    def take_snapshot(self, rows, stalls):
        self.rows = rows & 0xFFFFFFFF
        self.stalls = stalls & 0xFFFFFFFF
        self.snapshot_requested = False

    @property
    def descriptor_credit(self):
        return (self.credit & 3) + 1

    @property
    def fill_credit(self):
        return ((self.credit >> 2) & 3) + 1


class RingNode:
    """A ring node at byte level, which returns the byte it passes on for each byte in."""

    def __init__(self, registers=None):
        self.registers = registers if registers is not None else RingRegisters()
        self.reset_packet()

    def reset_packet(self):
        self.position = 0
        self.serve = False
        self.command = 0

    def ring_reset(self):
        self.registers.reset()
        self.reset_packet()

    def byte(self, value):
        value &= 0xFF
        if self.position == 0:
            self.serve = value == 0
            out = value - 1 if value else 0
        elif self.position == 1:
            self.serve = self.serve and not (value & CMD_SERVED)
            self.command = value
            out = value | CMD_SERVED if self.serve else value
        else:
            out = value
            if self.serve:
                address = self.command & 0x1F
                if self.command & CMD_WRITE:
                    self.registers.write(address, value)
                else:
                    out = self.registers.read(address)
        self.position = (self.position + 1) % 3
        return out

    def packet(self, hop, command, data):
        return [self.byte(hop), self.byte(command), self.byte(data)]
