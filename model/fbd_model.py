#!/usr/bin/env python3
"""Reference model of the lujan-fbd framebuffer decoder, with a test encoder."""

import argparse
import random
import sys

import numpy

SURFACE_TILES_X = 160
SURFACE_TILES_Y = 409
SURFACE_WIDTH = 8 * SURFACE_TILES_X
SURFACE_HEIGHT = 8 * SURFACE_TILES_Y

OP_NOP = 0x0
OP_CONFIG = 0x1
OP_IRQ = 0x2
OP_WAIT_VBLANK = 0x3
OP_FLUSH = 0x4
OP_FILL = 0x5
OP_COPY = 0x6
OP_PALETTE_LOAD = 0x7
OP_PALETTE_TILE = 0x8
OP_XFORM_TILE = 0x9

REG_SCAN_BASE = 0x01
REG_H_TIMING0 = 0x02
REG_H_TIMING1 = 0x03
REG_V_TIMING0 = 0x04
REG_V_TIMING1 = 0x05
REG_SOFT_RESET = 0x06

MAX_LEADING_ZEROS = 12


class ModelError(Exception):
    pass


def initial_pixel(tile, pixel):
    return ((tile & 0x3FF) << 6) | pixel


def tile_id(tx, ty):
    return ty * SURFACE_TILES_X + tx


def wrap14(value):
    return ((value + 0x2000) & 0x3FFF) - 0x2000


def signed12(value):
    return ((value + 0x800) & 0xFFF) - 0x800


def rgb565(red, green, blue):
    return ((red >> 3) << 11) | ((green >> 2) << 5) | (blue >> 3)


def rgb666(pixel):
    red = (pixel >> 11) & 0x1F
    green = (pixel >> 5) & 0x3F
    blue = pixel & 0x1F
    return (red << 1) | (red >> 4), green, (blue << 1) | (blue >> 4)


# reversible Haar (S-transform)

def haar_forward(samples):
    def split(a, b):
        return (a + b) >> 1, a - b

    l1a, h1a = split(samples[0], samples[1])
    l1b, h1b = split(samples[2], samples[3])
    l1c, h1c = split(samples[4], samples[5])
    l1d, h1d = split(samples[6], samples[7])
    l2a, h2a = split(l1a, l1b)
    l2b, h2b = split(l1c, l1d)
    l3, h3 = split(l2a, l2b)
    return [l3, h3, h2a, h2b, h1a, h1b, h1c, h1d]


def haar_inverse(coefficients):
    def merge(low, high):
        a = wrap14(low + (wrap14(high + 1) >> 1))
        return a, wrap14(a - high)

    l3, h3, h2a, h2b, h1a, h1b, h1c, h1d = coefficients
    l2a, l2b = merge(l3, h3)
    l1a, l1b = merge(l2a, h2a)
    l1c, l1d = merge(l2b, h2b)
    x0, x1 = merge(l1a, h1a)
    x2, x3 = merge(l1b, h1b)
    x4, x5 = merge(l1c, h1c)
    x6, x7 = merge(l1d, h1d)
    return [x0, x1, x2, x3, x4, x5, x6, x7]


def plane_forward(samples):
    """Rows then columns. samples[y][x] -> coefficients indexed 8*v + u."""
    rows = [haar_forward(samples[y]) for y in range(8)]
    result = [0] * 64
    for u in range(8):
        column = haar_forward([rows[y][u] for y in range(8)])
        for v in range(8):
            result[8 * v + u] = column[v]
    return result


def plane_inverse(coefficients):
    """Columns (over v) then rows (over u). Returns samples[y][x]."""
    columns = []
    for u in range(8):
        columns.append(haar_inverse([wrap14(coefficients[8 * v + u]) for v in range(8)]))
    return [haar_inverse([columns[u][y] for u in range(8)]) for y in range(8)]


# YCoCg-R

def ycocg_forward(red, green, blue):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return y, co, cg


def ycocg_inverse(y, co, cg):
    t = wrap14(y - (cg >> 1))
    green = wrap14(cg + t)
    blue = wrap14(t - (co >> 1))
    red = wrap14(blue + co)
    return red, green, blue


def clamp8(value):
    return min(max(value, 0), 255)


def xform_pixels(planes):
    """planes = (Y, Co, Cg) coefficient lists. Returns 64 RGB565 pixels and the unclamped RGB."""
    y_plane, co_plane, cg_plane = (plane_inverse(plane) for plane in planes)
    pixels = []
    colours = []
    for row in range(8):
        for col in range(8):
            red, green, blue = ycocg_inverse(y_plane[row][col], co_plane[row][col], cg_plane[row][col])
            colours.append((red, green, blue))
            pixels.append(rgb565(clamp8(red), clamp8(green), clamp8(blue)))
    return pixels, colours


# Exp-Golomb

class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def bit(self):
        index = self.position >> 5
        self.position += 1
        if index >= len(self.words):
            return 1
        return (self.words[index] >> (31 - ((self.position - 1) & 31))) & 1

    def ue(self):
        zeros = 0
        while self.bit() == 0:
            zeros += 1
            if zeros > MAX_LEADING_ZEROS:
                raise ModelError("Exp-Golomb code with more than 12 leading zeros")
        value = 0
        for _ in range(zeros):
            value = (value << 1) | self.bit()
        return (1 << zeros) - 1 + value

    def se(self):
        code = self.ue()
        return (code + 1) // 2 if code & 1 else -(code // 2)


class BitWriter:
    def __init__(self):
        self.bits = []

    def ue(self, value):
        assert value >= 0
        code = value + 1
        length = code.bit_length()
        if length - 1 > MAX_LEADING_ZEROS:
            raise ModelError("value %d needs more than 12 leading zeros" % value)
        self.bits.extend([0] * (length - 1))
        self.bits.extend((code >> shift) & 1 for shift in range(length - 1, -1, -1))

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def words(self, pad=0):
        bits = self.bits + [pad] * (-len(self.bits) % 32)
        result = []
        for start in range(0, len(bits), 32):
            word = 0
            for bit in bits[start:start + 32]:
                word = (word << 1) | bit
            result.append(word)
        return result


def parse_planes(counts, words):
    """counts = (n_y, n_co, n_cg). Returns three lists of 64 coefficients."""
    reader = BitReader(words)
    planes = []
    for count in counts:
        plane = [0] * 64
        position = -1
        for _ in range(count):
            run = reader.ue()
            level = signed12(reader.se())
            position += run + 1
            if position <= 63:
                plane[position] = level
        planes.append(plane)
    return planes


# encoder for tests

def encode_planes(planes):
    """Run-level codes for the nonzero coefficients. Returns (counts, words)."""
    writer = BitWriter()
    counts = []
    for plane in planes:
        count = 0
        last = -1
        for index, level in enumerate(plane):
            if level == 0:
                continue
            writer.ue(index - last - 1)
            writer.se(level)
            last = index
            count += 1
        counts.append(count)
    return tuple(counts), writer.words()


def image_planes(image):
    """image[y][x] = (R, G, B) with 8-bit components -> (Y, Co, Cg) coefficient lists."""
    components = [[[0] * 8 for _ in range(8)] for _ in range(3)]
    for row in range(8):
        for col in range(8):
            for plane, value in enumerate(ycocg_forward(*image[row][col])):
                components[plane][row][col] = value
    return tuple(plane_forward(component) for component in components)


def xform_command(tx, ty, planes):
    (n_y, n_co, n_cg), words = encode_planes(planes)
    if len(words) > 255:
        raise ModelError("tile (%d, %d) needs %d bitstream words" % (tx, ty, len(words)))
    header = (OP_XFORM_TILE << 28) | (ty << 16) | tx
    counts = (len(words) << 24) | (n_cg << 16) | (n_co << 8) | n_y
    return [header, counts] + words


def xform_image_command(tx, ty, image):
    return xform_command(tx, ty, image_planes(image))


# other command builders

def config_command(register, value):
    return [(OP_CONFIG << 28) | register, value & 0xFFFFFFFF]


def rectangle_word(x, y):
    return ((y & 0xFFF) << 16) | (x & 0x7FF)


def fill_command(colour, x, y, width, height):
    return [(OP_FILL << 28) | colour, rectangle_word(x, y), rectangle_word(width, height)]


def copy_command(source_x, source_y, destination_x, destination_y, width, height):
    return [OP_COPY << 28, rectangle_word(source_x, source_y),
            rectangle_word(destination_x, destination_y), rectangle_word(width, height)]


def palette_load_command(first, entries):
    count = len(entries)
    assert 1 <= count <= 256
    words = [(OP_PALETTE_LOAD << 28) | ((first & 0xFF) << 8) | (count - 1)]
    for index in range(0, count, 2):
        low = entries[index]
        high = entries[index + 1] if index + 1 < count else 0
        words.append((high << 16) | low)
    return words


def palette_tile_command(tx, ty, runs):
    """runs = [(length, index), ...] with 1 <= length <= 64."""
    count = len(runs)
    assert 1 <= count <= 64
    words = [(OP_PALETTE_TILE << 28) | (ty << 16) | ((count - 1) << 8) | tx]
    codes = [((length - 1) << 8) | index for length, index in runs]
    for index in range(0, count, 2):
        high = codes[index + 1] if index + 1 < count else 0
        words.append((high << 16) | codes[index])
    return words


def single_command(opcode):
    return [opcode << 28]


# decoder

class Decoder:
    def __init__(self):
        # SDRAM preload, indexed [ty][row][tx][col]
        tiles = numpy.arange(SURFACE_TILES_X * SURFACE_TILES_Y, dtype=numpy.uint32).reshape(
            SURFACE_TILES_Y, 1, SURFACE_TILES_X, 1)
        pixels = numpy.arange(64, dtype=numpy.uint32).reshape(1, 8, 1, 8)
        surface = initial_pixel(tiles, pixels)
        self.surface = surface.reshape(SURFACE_HEIGHT, SURFACE_WIDTH).astype(numpy.uint16)
        self.palette = [None] * 256
        self.scan_base = 0
        self.h_active, self.h_front, self.h_sync, self.h_back = 1280, 110, 40, 220
        self.v_active, self.v_front, self.v_sync, self.v_back = 720, 5, 5, 20
        self.written = set()
        self.irq_count = 0
        self.wait_count = 0
        self.flush_count = 0
        self.soft_resets = []
        self.dropped = []
        self.undefined_tiles = set()

    # tile access

    def tile_pixels(self, tx, ty):
        return [int(value) for value in self.surface[8 * ty:8 * ty + 8, 8 * tx:8 * tx + 8].reshape(64)]

    def write_tile(self, tx, ty, pixels):
        self.surface[8 * ty:8 * ty + 8, 8 * tx:8 * tx + 8] = numpy.array(pixels, dtype=numpy.uint16).reshape(8, 8)
        self.written.add(tile_id(tx, ty))

    def mark_rectangle(self, x, y, width, height):
        for ty in range(y // 8, (y + height - 1) // 8 + 1):
            for tx in range(x // 8, (x + width - 1) // 8 + 1):
                self.written.add(tile_id(tx, ty))

    # commands

    def run(self, words):
        index = 0
        while index < len(words):
            opcode = words[index] >> 28
            length = self.command_length(words, index)
            if index + length > len(words):
                raise ModelError("command at word %d runs past the end of the stream" % index)
            self.execute(opcode, words[index:index + length])
            index += length

    @staticmethod
    def command_length(words, index):
        word = words[index]
        opcode = word >> 28
        if opcode == OP_CONFIG:
            return 2
        if opcode == OP_FILL:
            return 3
        if opcode == OP_COPY:
            return 4
        if opcode == OP_PALETTE_LOAD:
            return 1 + ((word & 0xFF) + 2) // 2
        if opcode == OP_PALETTE_TILE:
            return 1 + (((word >> 8) & 0x3F) + 2) // 2
        if opcode == OP_XFORM_TILE:
            if index + 1 >= len(words):
                return 2
            return 2 + (words[index + 1] >> 24)
        return 1

    def execute(self, opcode, command):
        if opcode == OP_CONFIG:
            self.config(command[0] & 0xFF, command[1])
        elif opcode == OP_IRQ:
            self.irq_count += 1
        elif opcode == OP_WAIT_VBLANK:
            self.wait_count += 1
        elif opcode == OP_FLUSH:
            self.flush_count += 1
        elif opcode == OP_FILL:
            self.fill(command)
        elif opcode == OP_COPY:
            self.copy(command)
        elif opcode == OP_PALETTE_LOAD:
            self.palette_load(command)
        elif opcode == OP_PALETTE_TILE:
            self.palette_tile(command)
        elif opcode == OP_XFORM_TILE:
            self.xform_tile(command)

    def config(self, register, value):
        if register == REG_SCAN_BASE:
            self.scan_base = value & 0x1FF
        elif register == REG_H_TIMING0:
            self.h_active, self.h_front = value & 0xFFF, (value >> 16) & 0xFFF
        elif register == REG_H_TIMING1:
            self.h_sync, self.h_back = value & 0xFFF, (value >> 16) & 0xFFF
        elif register == REG_V_TIMING0:
            self.v_active, self.v_front = value & 0xFFF, (value >> 16) & 0xFFF
        elif register == REG_V_TIMING1:
            self.v_sync, self.v_back = value & 0xFFF, (value >> 16) & 0xFFF
        elif register == REG_SOFT_RESET:
            self.soft_resets.append(value & 0x7)

    @staticmethod
    def rectangle(word):
        return word & 0x7FF, (word >> 16) & 0xFFF

    def inside(self, x, y, width, height):
        return width >= 1 and height >= 1 and x + width <= SURFACE_WIDTH and y + height <= SURFACE_HEIGHT

    def fill(self, command):
        colour = command[0] & 0xFFFF
        x, y = self.rectangle(command[1])
        width, height = self.rectangle(command[2])
        if not self.inside(x, y, width, height):
            self.dropped.append(command)
            return
        self.surface[y:y + height, x:x + width] = colour
        self.mark_rectangle(x, y, width, height)

    def copy(self, command):
        source_x, source_y = self.rectangle(command[1])
        destination_x, destination_y = self.rectangle(command[2])
        width, height = self.rectangle(command[3])
        if not (self.inside(source_x, source_y, width, height)
                and self.inside(destination_x, destination_y, width, height)):
            self.dropped.append(command)
            return

        # Take the whole source first so that overlaps behave as memmove.
        block = self.surface[source_y:source_y + height, source_x:source_x + width].copy()
        self.surface[destination_y:destination_y + height, destination_x:destination_x + width] = block
        self.mark_rectangle(destination_x, destination_y, width, height)

    def palette_load(self, command):
        first = (command[0] >> 8) & 0xFF
        count = (command[0] & 0xFF) + 1
        for entry in range(count):
            word = command[1 + entry // 2]
            self.palette[(first + entry) & 0xFF] = (word >> (16 * (entry & 1))) & 0xFFFF

    def palette_tile(self, command):
        tx = command[0] & 0xFF
        ty = (command[0] >> 16) & 0x1FF
        count = ((command[0] >> 8) & 0x3F) + 1
        if tx >= SURFACE_TILES_X or ty >= SURFACE_TILES_Y:
            self.dropped.append(command)
            return
        pixels = [0] * 64
        position = 0
        for run in range(count):
            code = (command[1 + run // 2] >> (16 * (run & 1))) & 0xFFFF
            length = ((code >> 8) & 0x3F) + 1
            index = code & 0xFF
            for _ in range(length):
                if position > 63:
                    break
                if self.palette[index] is None:
                    raise ModelError("palette entry %d used before it was loaded" % index)
                pixels[position] = self.palette[index]
                position += 1
        self.write_tile(tx, ty, pixels)

    def xform_tile(self, command):
        tx = command[0] & 0xFF
        ty = (command[0] >> 16) & 0x1FF
        counts = (command[1] & 0x7F, (command[1] >> 8) & 0x7F, (command[1] >> 16) & 0x7F)
        if tx >= SURFACE_TILES_X or ty >= SURFACE_TILES_Y:
            self.dropped.append(command)
            return
        try:
            planes = parse_planes(counts, command[2:])
        except ModelError:
            # The hardware's pixels are undefined here, so the tile is flagged and zeros stand in.
            self.undefined_tiles.add(tile_id(tx, ty))
            planes = ([0] * 64,) * 3
        pixels, _ = xform_pixels(planes)
        self.write_tile(tx, ty, pixels)

    # scanout

    def frame(self):
        """Active picture as shown at the video pins: array [v_active][h_active][3] of RGB666."""
        lines = []
        for line in range(self.v_active):
            tile_row = (self.scan_base + line // 8) % SURFACE_TILES_Y
            lines.append(self.surface[8 * tile_row + line % 8, :self.h_active])
        return numpy.stack(rgb666(numpy.array(lines, dtype=numpy.uint32)), axis=-1)

    def line_timing(self):
        """(de, hsync) for each pixel clock of one line, starting with the active pixels."""
        total = self.h_active + self.h_front + self.h_sync + self.h_back
        sync_start = self.h_active + self.h_front
        return [(clock < self.h_active, sync_start <= clock < sync_start + self.h_sync) for clock in range(total)]

    def frame_timing(self):
        """(active, vsync) for each line of one frame, starting with the active lines."""
        total = self.v_active + self.v_front + self.v_sync + self.v_back
        sync_start = self.v_active + self.v_front
        return [(line < self.v_active, sync_start <= line < sync_start + self.v_sync) for line in range(total)]


# files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def expect_lines(decoder):
    lines = []
    for tile in sorted(decoder.written):
        tx, ty = tile % SURFACE_TILES_X, tile // SURFACE_TILES_X
        lines.append("%04x" % tile)
        lines.extend("%04x" % pixel for pixel in decoder.tile_pixels(tx, ty))
    lines.append("ffff")
    return lines


def compare_expect(decoder, values):
    """Returns a list of mismatch descriptions against an expect file's values."""
    errors = []
    index = 0
    while index < len(values) and values[index] != 0xFFFF:
        tile = values[index]
        expected = values[index + 1:index + 65]
        actual = decoder.tile_pixels(tile % SURFACE_TILES_X, tile // SURFACE_TILES_X)
        for pixel, (want, got) in enumerate(zip(expected, actual)):
            if want != got:
                errors.append("tile %d pixel %d: expect %04x, model %04x" % (tile, pixel, want, got))
        index += 65
    return errors


# self-test

def random_image(generator, smooth):
    if smooth:
        base = [generator.randrange(256) for _ in range(3)]
        slope = [generator.randrange(-12, 13) for _ in range(6)]
        image = []
        for row in range(8):
            image.append([tuple(clamp8(base[k] + slope[k] * col + slope[k + 3] * row + generator.randrange(-3, 4))
                                for k in range(3)) for col in range(8)])
        return image
    return [[tuple(generator.randrange(256) for _ in range(3)) for _ in range(8)] for _ in range(8)]


def decode_command(command):
    decoder = Decoder()
    decoder.run(command)
    tx = command[0] & 0xFF
    ty = (command[0] >> 16) & 0x1FF
    return decoder.tile_pixels(tx, ty)


def selftest(tiles, seed):
    failures = []

    def check(name, actual, expected):
        if actual != expected:
            failures.append("%s: got %s, expected %s" % (name, show(actual), show(expected)))

    def show(value):
        if isinstance(value, list) and all(isinstance(item, int) for item in value):
            return " ".join("%04x" % (item & 0xFFFF) for item in value)
        return repr(value)

    # Exp-Golomb codes
    writer = BitWriter()
    writer.ue(0)
    writer.ue(3)
    writer.se(-2)
    writer.se(1)
    check("Exp-Golomb bits", "".join(map(str, writer.bits)), "1" + "00100" + "00101" + "010")
    reader = BitReader([0x00000000])
    try:
        reader.ue()
        failures.append("code with 32 leading zeros was accepted")
    except ModelError:
        pass
    check("bits past the end read as ones", BitReader([]).ue(), 0)
    check("12-bit level wrap", signed12(2049), -2047)

    # lifting step and wrap
    check("lifting of L3 5, H3 3", haar_inverse([5, 3, 0, 0, 0, 0, 0, 0])[:2], [7, 7])
    check("forward pair", haar_forward([7, 4, 0, 0, 0, 0, 0, 0]), [1, 2, 5, 0, 3, 0, 0, 0])
    check("14-bit wrap", wrap14(8191 + 1), -8192)

    # hand-decoded tiles
    flat = [[0] * 64 for _ in range(3)]
    grey = [list(plane) for plane in flat]
    grey[0][0] = 100
    check("grey 100", decode_command(xform_command(3, 4, grey)), [0x632C] * 64)

    horizontal = [list(plane) for plane in grey]
    horizontal[0][1] = 4
    check("u = 1 splits left and right", decode_command(xform_command(0, 0, horizontal)),
          ([0x632C] * 4 + [0x630C] * 4) * 8)

    vertical = [list(plane) for plane in grey]
    vertical[0][8] = 4
    check("v = 1 splits top and bottom", decode_command(xform_command(0, 0, vertical)),
          [0x632C] * 32 + [0x630C] * 32)

    orange = [list(plane) for plane in grey]
    orange[1][0] = 40
    check("Co 40 on grey 100", decode_command(xform_command(0, 0, orange)), [0x7B2A] * 64)

    bright = [list(plane) for plane in flat]
    bright[0][0] = 300
    check("clamp high", decode_command(xform_command(0, 0, bright)), [0xFFFF] * 64)
    bright[0][0] = -5
    check("clamp low", decode_command(xform_command(0, 0, bright)), [0x0000] * 64)

    # Pair positions past 63 are skipped, and the level wraps at 12 bits.
    writer = BitWriter()
    writer.ue(0)
    writer.se(100 - 4096)
    writer.ue(70)
    writer.se(50)
    words = writer.words()
    command = [(OP_XFORM_TILE << 28), (len(words) << 24) | 2] + words
    check("wrapped level, ignored pair", decode_command(command), [0x632C] * 64)

    # initial SDRAM pattern and scanout
    decoder = Decoder()
    check("initial pattern", decoder.tile_pixels(3, 1)[:3] + decoder.tile_pixels(159, 408)[63:],
          [initial_pixel(163, 0), initial_pixel(163, 1), initial_pixel(163, 2), initial_pixel(65439, 63)])
    decoder.run(config_command(REG_SCAN_BASE, 408) + config_command(REG_V_TIMING0, (1 << 16) | 16))
    decoder.run(fill_command(0xF81F, 9, 3264, 1, 1))
    picture = decoder.frame()
    check("frame size", list(picture.shape), [16, 1280, 3])
    check("RGB666 of magenta", [int(value) for value in picture[0, 9]], list(rgb666(0xF81F)))
    check("RGB666 values", list(rgb666(0xF81F)), [63, 0, 63])
    check("scan base wraps", [int(value) for value in picture[8, 0]], list(rgb666(initial_pixel(0, 0))))

    # fill, copy and palette
    decoder = Decoder()
    decoder.run(fill_command(0x1234, 6, 0, 4, 1))
    check("fill across a tile edge", decoder.tile_pixels(0, 0)[:8] + decoder.tile_pixels(1, 0)[:3],
          [0, 1, 2, 3, 4, 5, 0x1234, 0x1234, 0x1234, 0x1234, (1 << 6) | 2])
    decoder.run(fill_command(0xFFFF, 1279, 0, 2, 1))
    check("fill past the right edge is dropped", len(decoder.dropped), 1)
    decoder.run(copy_command(0, 0, 2, 0, 6, 1))
    check("overlapping copy right", decoder.tile_pixels(0, 0)[:8], [0, 1, 0, 1, 2, 3, 4, 5])
    decoder.run(palette_load_command(255, [0xAAAA, 0x5555]))
    decoder.run(palette_tile_command(2, 0, [(3, 255), (2, 0)]))
    check("palette runs and wrapped load", decoder.tile_pixels(2, 0)[:6], [0xAAAA] * 3 + [0x5555] * 2 + [0])

    # lossless round trip
    generator = random.Random(seed)
    for number in range(tiles):
        image = random_image(generator, smooth=number % 2 == 0)
        planes = image_planes(image)
        counts, words = encode_planes(planes)
        decoded = parse_planes(counts, words)
        if decoded != [list(plane) for plane in planes]:
            failures.append("tile %d: coefficients differ after Exp-Golomb" % number)
            continue
        _, colours = xform_pixels(decoded)
        flat_image = [image[row][col] for row in range(8) for col in range(8)]
        if colours != flat_image:
            failures.append("tile %d: RGB888 differs after the round trip" % number)
        expected = [rgb565(*colour) for colour in flat_image]
        if decode_command(xform_image_command(5, 7, image)) != expected:
            failures.append("tile %d: RGB565 pixels differ" % number)

    for failure in failures:
        print("FAIL " + failure)
    print("selftest: %d random tiles, %d failures" % (tiles, len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("words", nargs="?", help="command stream, one 32-bit hex word a line")
    parser.add_argument("--expect", help="compare the surface with this expect file")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--tiles", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.selftest:
        return 0 if selftest(arguments.tiles, arguments.seed) else 1
    if not arguments.words:
        parser.error("give a word file or --selftest")

    decoder = Decoder()
    decoder.run(read_hex(arguments.words))
    if arguments.expect:
        errors = compare_expect(decoder, read_hex(arguments.expect))
        for error in errors[:20]:
            print(error)
        print("%d mismatches" % len(errors))
        return 1 if errors else 0
    print("\n".join(expect_lines(decoder)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
