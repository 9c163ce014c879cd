#!/usr/bin/env python3

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rast_model import (MASK32, MEM_BASE, MEM_WORDS, TILE, Frame, Memory, Record,
                        blend_word, covered, descriptor, fill_word, render_frame, render_tile)

HEADER = "// Made by model/gen_cases.py; do not edit."

# Words that an expected file leaves out are taken from the testbench's own default
# image. This value never occurs as an expected word, so the bench can tell them apart.
SENTINEL = int("BAD05EED" * 8, 16)

# CONFIGURATION FILE LAYOUT (32-bit words)
CFG_WORDS = 4096
CFG_READ_ERRORS = 64
CFG_WRITE_ERRORS = 96
CFG_FRAMES = 128
CFG_FRAME_WORDS = 32
MAX_ERRORS = 32
MAX_FRAMES = (CFG_WORDS - CFG_FRAMES) // CFG_FRAME_WORDS

SURFACE_START = MEM_WORDS // 2


# TRIANGLES

def block_code(pixels):
    """Smallest enclosing block of a set of (x, y) pixels."""
    if not pixels:
        return 0
    xs = [x for x, _ in pixels]
    ys = [y for _, y in pixels]
    if min(xs) // 4 == max(xs) // 4 and min(ys) // 4 == max(ys) // 4:
        return 0x40 | (min(ys) // 4) << 3 | min(xs) // 4
    if min(xs) // 16 == max(xs) // 16 and min(ys) // 16 == max(ys) // 16:
        return 0x20 | (min(ys) // 16) << 1 | min(xs) // 16
    return 0


def edge_planes(vertices, rng):
    """Edge planes of a triangle with vertices in 1/16 pixel, inside where E >= 0."""
    (x0, y0), (x1, y1), (x2, y2) = vertices
    cx = x0 + x1 + x2
    cy = y0 + y1 + y2
    edges = []
    for (px, py), (qx, qy) in (((x0, y0), (x1, y1)), ((x1, y1), (x2, y2)), ((x2, y2), (x0, y0))):
        a = qy - py
        b = px - qx
        c = -(a * px + b * py)
        if a * cx + b * cy + 3 * c < 0:
            a, b, c = -a, -b, -c
        origin = a * 8 + b * 8 + c - rng.choice((0, 0, 1))
        edges.append((origin, 16 * a, 16 * b))
    return edges


def coverage(record):
    return [(x, y) for y in range(TILE) for x in range(TILE) if covered(record, x, y)]


def triangle(rng, size, z_range=None, slope=64, full_flag=True):
    """A random triangle within reach of the tile, with its block code."""
    while True:
        centre_x = rng.randrange(-4 * 16, 36 * 16)
        centre_y = rng.randrange(-4 * 16, 36 * 16)
        vertices = [(centre_x + rng.randrange(-size * 8, size * 8 + 1),
                     centre_y + rng.randrange(-size * 8, size * 8 + 1)) for _ in range(3)]
        (x0, y0), (x1, y1), (x2, y2) = vertices
        if (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0) == 0:
            continue
        lo, hi = z_range or (0, MASK32)
        record = Record(edge_planes(vertices, rng), rng.randint(lo, hi),
                        rng.randint(-slope, slope), rng.randint(-slope, slope), 0)
        pixels = coverage(record)
        if not pixels:
            continue
        record.code = block_code(pixels)
        if full_flag and len(coverage(record)) == len(region_pixels(record.code)):
            record.code |= 0x80
        return record


def region_pixels(code):
    probe = Record([(0, 0, 0)] * 3, 0, 0, 0, code | 0x80)
    return coverage(probe)


def random_record(rng, z_range=None):
    """Any record the tiler may send: a triangle, a clipped region, a full region or extreme planes."""
    kind = rng.random()
    if kind < 0.30:
        return triangle(rng, rng.choice((4, 8)), z_range)
    if kind < 0.60:
        return triangle(rng, rng.choice((16, 24, 40)), z_range)
    if kind < 0.72:
        record = triangle(rng, 60, z_range, full_flag=False)
        record.code = random_code(rng)
        return record
    if kind < 0.82:
        lo, hi = z_range or (0, MASK32)
        edges = [(rng.randint(-2 ** 23, 2 ** 23 - 1), rng.randint(-2 ** 15, 2 ** 15 - 1),
                  rng.randint(-2 ** 15, 2 ** 15 - 1)) for _ in range(3)]
        return Record(edges, rng.randint(lo, hi), rng.randint(-64, 64), rng.randint(-64, 64),
                      0x80 | random_code(rng))
    edges = [(rng.choice((2 ** 23 - 1, -2 ** 23, rng.randint(-2 ** 20, 2 ** 20))),
              rng.choice((2 ** 15 - 1, -2 ** 15, rng.randint(-4000, 4000))),
              rng.choice((2 ** 15 - 1, -2 ** 15, rng.randint(-4000, 4000)))) for _ in range(3)]
    return Record(edges, rng.randint(0, MASK32), rng.choice((2 ** 23 - 1, -2 ** 23, rng.randint(-2 ** 23, 2 ** 23 - 1))),
                  rng.choice((2 ** 23 - 1, -2 ** 23, rng.randint(-2 ** 23, 2 ** 23 - 1))), random_code(rng))


def random_code(rng):
    kind = rng.randrange(3)
    if kind == 0:
        return 0x40 | rng.randrange(64)
    if kind == 1:
        return 0x20 | rng.randrange(4)
    return 0


def quad_record(qx, qy, mask, z0, zx=0, zy=0, scale=1):
    """A record that covers exactly the pixels of mask in quad (qx, qy)."""
    x = 2 * qx
    y = 2 * qy
    code = 0x40 | (y // 4) << 3 | (x // 4)
    edges = [(origin * scale, a * scale, b * scale)
             for origin, a, b in quad_edges(x % 4, y % 4, mask)]
    edges = [(origin - a * (x - x % 4) - b * (y - y % 4), a, b) for origin, a, b in edges]
    record = Record(edges, z0, zx, zy, code)
    pixels = [(x + (k & 1), y + (k >> 1)) for k in range(4) if mask >> k & 1]
    assert sorted(coverage(record)) == sorted(pixels), (qx, qy, mask)
    return record


QUAD_EDGES = {}


def quad_edges(x, y, mask):
    """Three half-planes that cut the pixels of mask out of a 4x4 block, in block coordinates."""
    key = (x, y, mask)
    if key not in QUAD_EDGES:
        target = {(x + (k & 1), y + (k >> 1)) for k in range(4) if mask >> k & 1}
        block = [(i, j) for j in range(4) for i in range(4)]
        planes = []
        for a in range(-2, 3):
            for b in range(-2, 3):
                if a or b:
                    planes.append((-min(a * i + b * j for i, j in target), a, b))
        inside = [{p for p in block if e + a * p[0] + b * p[1] >= 0} for e, a, b in planes]
        found = None
        for i in range(len(planes)):
            for j in range(i, len(planes)):
                for k in range(j, len(planes)):
                    if inside[i] & inside[j] & inside[k] == target:
                        found = [planes[i], planes[j], planes[k]]
                        break
                if found:
                    break
            if found:
                break
        QUAD_EDGES[key] = found
    return QUAD_EDGES[key]


# CASES

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.memory = Memory()
        self.next_word = 16
        self.next_surface = SURFACE_START
        self.frames = []
        self.read_errors = []
        self.write_errors = []

    def alloc(self, words):
        start = self.next_word
        self.next_word += words
        assert self.next_word <= SURFACE_START
        return start

    def surface(self, width, height, pitch=None):
        pitch = pitch or 128 * -(-width // 32)
        assert pitch % 128 == 0 and pitch >= 128 * -(-width // 32)
        words = pitch * height // 32
        start = -(-self.next_surface // 128) * 128
        self.next_surface = start + words
        assert self.next_surface <= MEM_WORDS
        return MEM_BASE + 32 * start, pitch, start, words

    def add_frame(self, frame, bins, width, height, depth_store=0, color_pitch=None,
                  depth_pitch=None, record_errors=(), descriptor_errors=(), write_errors=(),
                  expect=True, depth_surface=True):
        """Place a frame's bin table and records, and its surfaces.

        bins is a list of (tile x, tile y, records). record_errors lists (bin, record),
        descriptor_errors lists bins, write_errors lists (surface, bin, row)."""
        frame = copy.copy(frame)
        frame.width = width
        frame.height = height
        frame.depth_store = depth_store
        frame.bin_count = len(bins)
        rows = -(-height // 32) * 32
        frame.color_base, frame.color_pitch, color_start, color_words = self.surface(width, rows, color_pitch)
        if depth_surface or depth_store:
            frame.depth_base, frame.depth_pitch, depth_start, depth_words = self.surface(width, rows, depth_pitch)
        else:
            # nothing is written there, so it may share the color surface's place
            frame.depth_base, frame.depth_pitch, depth_start, depth_words = (frame.color_base, frame.color_pitch,
                                                                             color_start, 0)
        read_start = self.next_word
        table = self.alloc(len(bins))
        frame.bin_base = MEM_BASE + 32 * table
        record_words = []
        for index, (tile_x, tile_y, records) in enumerate(bins):
            # gaps between bins move record runs across 4 KB boundaries
            self.next_word += self.rng.choice((0, 0, 1, 3, 37))
            start = self.alloc(len(records))
            record_words.append(start)
            for offset, record in enumerate(records):
                self.memory.words[start + offset] = record.encode()
            self.memory.words[table + index] = descriptor(tile_x, tile_y, len(records),
                                                          MEM_BASE + 32 * start)
        for bin_index, record_index in record_errors:
            self.read_errors.append(record_words[bin_index] + record_index)
        for bin_index in descriptor_errors:
            self.read_errors.append(table + bin_index)
        for surface, bin_index, row in write_errors:
            tile_x, tile_y, _ = bins[bin_index]
            base, pitch = ((frame.color_base, frame.color_pitch) if surface == "color"
                           else (frame.depth_base, frame.depth_pitch))
            address = base + (32 * tile_y + row) * pitch + 128 * tile_x
            self.write_errors.append(Memory.index(address))
        self.frames.append({
            "frame": frame,
            "color": (color_start, color_words),
            "depth": (depth_start, depth_words) if depth_store else (depth_start, 0),
            "read": (read_start, self.next_word - read_start),
            "expect": expect,
        })
        self.next_word += 5
        return len(self.frames) - 1

    def default_image(self, image, frame):
        """The bench's default: written tile rows hold the clear values, the rest keeps its fill."""
        for bin_index in range(frame.bin_count):
            word = Memory.index(frame.bin_base + 32 * bin_index)
            if word in self.read_errors:
                continue
            desc = self.memory.words[word]
            tile_x = desc & 0xFF
            tile_y = (desc >> 8) & 0xFF
            surfaces = [(frame.color_base, frame.color_pitch, frame.clear_color)]
            if frame.depth_store:
                surfaces.append((frame.depth_base, frame.depth_pitch, frame.clear_depth))
            for base, pitch, value in surfaces:
                for y in range(TILE):
                    row = 32 * tile_y + y
                    if row >= frame.height:
                        continue
                    for x in range(TILE):
                        column = 32 * tile_x + x
                        if column < frame.width:
                            image.write_pixel(base + row * pitch + 4 * column, value)

    def write(self, directory):
        assert len(self.frames) <= MAX_FRAMES
        assert len(self.read_errors) <= MAX_ERRORS and len(self.write_errors) <= MAX_ERRORS
        image = Memory()
        image.words = dict(self.memory.words)
        results = []
        for entry in self.frames:
            results.append(render_frame(image, entry["frame"], set(self.read_errors),
                                        set(self.write_errors)))

        cfg = [0] * CFG_WORDS
        cfg[0] = len(self.frames)
        cfg[1] = len(self.read_errors)
        cfg[2] = len(self.write_errors)
        for i, word in enumerate(self.read_errors):
            cfg[CFG_READ_ERRORS + i] = word
        for i, word in enumerate(self.write_errors):
            cfg[CFG_WRITE_ERRORS + i] = word
        expected = {}
        for number, (entry, result) in enumerate(zip(self.frames, results)):
            frame = entry["frame"]
            block = frame.registers() + [
                result.bins_done, result.error_flags, result.skipped_records, result.pixels,
                result.bursts, *entry["color"], *entry["depth"], *entry["read"], result.quad_sum]
            base = CFG_FRAMES + CFG_FRAME_WORDS * number
            cfg[base:base + len(block)] = block
            if not entry["expect"]:
                continue
            default = Memory()
            self.default_image(default, frame)
            for start, words in (entry["color"], entry["depth"]):
                for index in range(start, start + words):
                    want = image.words.get(index, fill_word(index))
                    if want != default.words.get(index, fill_word(index)):
                        assert want != SENTINEL
                        expected[index] = want

        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, self.name + ".mem"), "w") as handle:
            handle.write(HEADER + "\n")
            write_words(handle, self.memory.words, 64)
        with open(os.path.join(directory, self.name + ".cfg"), "w") as handle:
            handle.write(HEADER + "\n")
            used = max(i for i, value in enumerate(cfg) if value) + 1
            for value in cfg[:used]:
                handle.write("%08x\n" % value)
        with open(os.path.join(directory, self.name + ".exp"), "w") as handle:
            handle.write(HEADER + "\n")
            write_words(handle, expected, 64)
        return results


def write_words(handle, words, digits):
    previous = None
    for index in sorted(words):
        if previous is None or index != previous + 1:
            handle.write("@%x\n" % index)
        handle.write("%0*x\n" % (digits, words[index]))
        previous = index


def tiles(columns, rows):
    return [(x, y) for y in range(rows) for x in range(columns)]


def random_frame(rng):
    return Frame(clear_color=rng.randint(0, MASK32), clear_depth=rng.randint(0, MASK32),
                 depth_function=rng.choice((1, 3, 4, 5, 6, 7)), depth_write=rng.randrange(2),
                 blend=blend_word(int(rng.random() < 0.8), rng.randrange(16), rng.randrange(16),
                                  rng.randrange(16), rng.randrange(16), rng.randrange(8),
                                  rng.randrange(8)))


def bin_length(rng):
    kind = rng.random()
    if kind < 0.05:
        return 0
    if kind < 0.45:
        return rng.randint(1, 8)
    if kind < 0.92:
        return rng.randint(9, 40)
    return rng.choice((63, 64, 65, 66))


# WORKLOAD

def case_workload():
    case = Case("workload", 11)
    rng = case.rng
    frame = Frame(clear_color=0x20406080, clear_depth=MASK32, depth_function=1, depth_write=1,
                  blend=blend_word(1, 6, 7, 1, 7, 0, 0))
    bins = []
    for tile_x, tile_y in tiles(4, 4):
        records = []
        for index in range(12):
            edges = [(rng.randint(-2 ** 23, 2 ** 23 - 1), rng.randint(-2 ** 15, 2 ** 15 - 1),
                      rng.randint(-2 ** 15, 2 ** 15 - 1)) for _ in range(3)]
            records.append(Record(edges, 0xF0000000 - 0x200000 * index,
                                  rng.randint(-64, 64), rng.randint(-64, 64), 0x80))
        bins.append((tile_x, tile_y, records))
    case.add_frame(frame, bins, 128, 128)
    return case


# RANDOM TRIANGLES

def case_random(seed):
    case = Case("random%d" % seed, 100 + seed)
    rng = case.rng
    for number in range(3):
        frame = random_frame(rng)
        width = rng.choice((160, rng.randint(130, 159)))
        height = rng.choice((96, rng.randint(70, 95)))
        places = rng.sample(tiles(6, 3), (8, 5, 3)[number])
        bins = [(x, y, [random_record(rng) for _ in range(bin_length(rng))]) for x, y in places]
        case.add_frame(frame, bins, width, height, depth_store=int(number != seed % 3))
    return case


# HAZARDS (design review R1 and R4)

def hazard_bin(rng, tile_x, tile_y):
    """Single-quad and small records at equal and adjacent positions, close together."""
    records = []

    def quad(qx, qy, mask, z):
        return quad_record(qx, qy, mask, z, scale=rng.choice((1, 1, 7, 1000)))

    while len(records) < 56:
        qx = rng.randrange(15)
        qy = rng.randrange(15)
        pattern = rng.randrange(6)
        z = rng.randint(0x40000000, 0xC0000000)
        if pattern == 0:
            # one position, alternately passing and failing
            for step in range(rng.randint(2, 5)):
                records.append(quad(qx, qy, 0xF, z + rng.choice((-1, 1)) * rng.randint(0, 3) * 0x1000))
        elif pattern == 1:
            # neighbours in x, which use the other bank pair
            for step in range(rng.randint(2, 4)):
                records.append(quad(qx + step % 2, qy, rng.choice((0xF, 0x3, 0xC, 0x5)), z - step * 0x100))
        elif pattern == 2:
            # neighbours in y, the next word of the same banks
            for step in range(rng.randint(2, 4)):
                records.append(quad(qx, qy + step % 2, 0xF, z + step * 0x100))
        elif pattern == 3:
            # a block of k quads, then a record at its first quad
            bx = qx & ~1
            by = qy & ~1
            count = rng.randint(1, 4)
            masks = [0xF if i < count else 0 for i in range(4)]
            rng.shuffle(masks)
            block_record = Record([(0, 0, 0)] * 3, z, rng.randint(-8, 8), rng.randint(-8, 8),
                                 0xC0 | (by // 2) << 3 | (bx // 2))
            if count == 4:
                records.append(block_record)
            else:
                for i, mask in enumerate(masks):
                    if mask:
                        records.append(quad(bx + (i & 1), by + (i >> 1), mask, z))
            records.append(quad(bx, by, 0xF, z - 0x800))
        elif pattern == 4:
            records.append(quad(qx, qy, rng.choice((0x1, 0x2, 0x4, 0x8, 0x9, 0x6, 0x7, 0xE)), z))
            records.append(quad(qx, qy, 0xF, z - 0x10))
        else:
            # a full 16x16 block, then a full 4x4 block at some of its positions
            records.append(Record([(0, 0, 0)] * 3, z, rng.randint(-64, 64), rng.randint(-64, 64),
                                  0xA0 | rng.randrange(4)))
            records.append(Record([(0, 0, 0)] * 3, z - 0x100000, 0, 0, 0x80 | 0x40 | rng.randrange(64)))
    return (tile_x, tile_y, records)


def case_hazard():
    case = Case("hazard", 21)
    rng = case.rng
    frame = Frame(clear_color=0x80808080, clear_depth=0xD0000000, depth_function=1, depth_write=1,
                  blend=blend_word(1, 6, 7, 9, 4, 0, 0))
    case.add_frame(frame, [hazard_bin(rng, x, y) for x, y in tiles(4, 2)], 128, 64)
    frame = Frame(clear_color=0x11223344, clear_depth=0x30000000, depth_function=6, depth_write=1,
                  blend=blend_word(1, 4, 2, 1, 1, 2, 0))
    case.add_frame(frame, [hazard_bin(rng, x, y) for x, y in tiles(4, 2)], 128, 64)
    frame = Frame(clear_color=0x55AA55AA, clear_depth=0x80000000, depth_function=3, depth_write=1,
                  blend=blend_word(1, 1, 1, 1, 1, 0, 0))
    one = []
    for x, y in tiles(4, 4):
        one.append((x, y, [triangle(rng, rng.choice((4, 8, 24)), (0x40000000, 0x80000000))]))
    case.add_frame(frame, one, 128, 128)

    # Every position of every slice twice in a row: bin 2k holds quad rows 0 to 7 and bin 2k+1
    # rows 8 to 15, each quad followed by a second one at its position.
    frame = Frame(clear_color=0x3C5A7896, clear_depth=0x60000000, depth_function=7, depth_write=1,
                  blend=blend_word(1, 6, 7, 9, 4, 0, 0))
    pairs = []
    for number, (x, y) in enumerate(tiles(4, 4)):
        rows = range(0, 8) if number % 2 == 0 else range(8, 16)
        records = []
        for qy in rows:
            for qx in range(16):
                z = rng.randint(0x20000000, 0xE0000000)
                records.append(quad_record(qx, qy, 0xF, z))
                records.append(quad_record(qx, qy, 0xF, z + 0x100))
        pairs.append((x, y, records))
    case.add_frame(frame, pairs, 128, 128)
    return case


# FRAMES (design review R3, bin lengths, frame start while busy)

def case_frames():
    case = Case("frames", 31)
    rng = case.rng
    settings = [
        Frame(clear_color=0x10203040, clear_depth=0x20000000, depth_function=4, depth_write=1,
              blend=0),
        Frame(clear_color=0xC0B0A090, clear_depth=0xE0000000, depth_function=1, depth_write=1,
              blend=blend_word(1, 6, 4, 1, 8, 0, 0)),
        Frame(clear_color=0x7F00FF01, clear_depth=0x80000000, depth_function=6, depth_write=0,
              blend=blend_word(1, 5, 3, 2, 9, 2, 1)),
    ]
    for frame in settings:
        bins = []
        for x, y in tiles(4, 4):
            records = [triangle(rng, rng.choice((8, 16, 24)), (0x10000000, 0xF0000000), slope=4096)
                       for _ in range(rng.randint(2, 4))]
            bins.append((x, y, records))
        case.add_frame(frame, bins, 128, 128)
    case.add_frame(random_frame(rng), [], 64, 64)
    frame = Frame(clear_color=0x01020304, clear_depth=0xFFFFFFFF, depth_function=3, depth_write=1,
                  blend=blend_word(1, 1, 7, 1, 0, 0, 0))
    lengths = [0, 1, 64, 65, 150, 2, 63, 129]
    bins = [(x, y, [triangle(rng, 4) for _ in range(n)]) for (x, y), n in zip(tiles(4, 2), lengths)]
    case.add_frame(frame, bins, 128, 64, depth_store=1)

    # More bins than slots, so slots are freed and taken again, and every slice takes a bin of
    # more than 256 records first.
    frame = Frame(clear_color=0x66554433, clear_depth=0x90000000, depth_function=1, depth_write=1,
                  blend=blend_word(1, 6, 7, 1, 7, 0, 0))
    bins = []
    for number, (x, y) in enumerate(tiles(6, 4)):
        count = rng.randint(257, 262) if number < 16 and number % 2 == 0 else rng.randint(0, 6)
        bins.append((x, y, [triangle(rng, rng.choice((4, 8)), (0x10000000, 0x80000000)) for _ in range(count)]))
    case.add_frame(frame, bins, 192, 128, depth_surface=False)

    frame = Frame(clear_color=0x0A0B0C0D, clear_depth=0xFFFFFFFF, depth_function=7, depth_write=0, blend=0)

    # One bin of one record, on slice 0 alone. The bench runs it twice, with the record arriving
    # inside and after the clear pass.
    record = triangle(rng, 16)
    for _ in range(2):
        case.add_frame(frame, [(1, 1, [record])], 64, 64)

    # The same record behind six empty bins, so that slice 3 renders it while slices 0 to 2 only
    # clear and write back their tiles. The bench runs this one twice as well.
    bins = [(x, y, []) for x, y in tiles(4, 2)[:6]] + [(2, 1, [record])]
    for _ in range(2):
        case.add_frame(frame, bins, 128, 64)
    return case


# DEPTH STORE, WRITEBACK AND SURFACE EDGES (design review R2 and R5)

def case_store():
    case = Case("store", 41)
    rng = case.rng
    frame = Frame(clear_color=0x00FF00FF, clear_depth=0x12345678, depth_function=7, depth_write=1,
                  blend=0)
    bins = [(x, y, [Record([(0, 0, 0)] * 3, 0x40000000 + x, 1, 2, 0xC0 | 9 * (x + y))]) for x, y in tiles(4, 4)]
    case.add_frame(frame, bins, 128, 128, depth_store=1)
    places = tiles(4, 3) + [(4, 0), (1, 3)]
    for store, write in ((1, 1), (0, 1), (1, 0)):
        frame = Frame(clear_color=rng.randint(0, MASK32), clear_depth=0xC0000000, depth_function=1,
                      depth_write=write, blend=blend_word(1, 6, 7, 1, 1, 0, 4))
        bins = [(x, y, [triangle(rng, rng.choice((8, 24, 48)), (0x40000000, 0xB0000000), slope=2000)
                        for _ in range(rng.randint(1, 6))]) for x, y in places]
        case.add_frame(frame, bins, 100, 70, depth_store=store, color_pitch=640, depth_pitch=512)
    return case


# RETURN BURSTS (design review R20)

def case_burst():
    case = Case("burst", 61)
    rng = case.rng
    frame = Frame(clear_color=0x10203040, clear_depth=MASK32, depth_function=3, depth_write=1,
                  blend=blend_word(1, 6, 7, 1, 7, 0, 0))
    bins = []
    for tile_x, tile_y in tiles(4, 4):
        records = [Record([(0, 0, 0)] * 3, 0xE0000000, rng.randint(-64, 64), rng.randint(-64, 64), 0x80)]
        records += [triangle(rng, rng.choice((24, 40)), (0x40000000, 0xD0000000), slope=2000)
                    for _ in range(2)]
        records.append(Record([(0, 0, 0)] * 3, 0x30000000, 0, 0, 0xA0 | rng.randrange(4)))
        bins.append((tile_x, tile_y, records))
    case.add_frame(frame, bins, 128, 128, depth_store=1)
    return case


# DEPTH FUNCTIONS AND BLEND EQUATIONS

def case_functions():
    case = Case("functions", 51)
    rng = case.rng
    for number in range(9):
        control = blend_word(int(number < 8), (2 * number) % 16, (2 * number + 1) % 16,
                             (2 * number + 5) % 16, (2 * number + 10) % 16, number % 8, (number + 3) % 8)
        clear_depth = 0x80000000
        frame = Frame(clear_color=rng.randint(0, MASK32), clear_depth=clear_depth,
                      depth_function=number % 8 if number < 8 else 7, depth_write=int(number % 3 != 1), blend=control)
        bins = []
        for x, y in tiles(2, 1):
            records = [Record([(0, 0, 0)] * 3, clear_depth, 0, 0, 0x80)]
            for _ in range(6):
                records.append(triangle(rng, 48, (0x70000000, 0x90000000), slope=30000))
            records.append(Record([(0, 0, 0)] * 3, clear_depth, 0, 0, 0x80 | 0x20 | rng.randrange(4)))
            records.append(records[rng.randrange(1, 7)])
            bins.append((x, y, records))
        case.add_frame(frame, bins, 64, 32)
    return case


# READ AND WRITE ERRORS

def case_errors():
    case = Case("errors", 61)
    rng = case.rng
    frame = Frame(clear_color=0x33333333, clear_depth=0xF0000000, depth_function=3, depth_write=1,
                  blend=blend_word(1, 1, 1, 1, 0, 0, 0))
    lengths = [5, 3, 4, 6, 70, 2, 8, 7, 1, 0, 3, 66]
    bins = [(x, y, [triangle(rng, rng.choice((8, 24))) for _ in range(n)])
            for (x, y), n in zip(tiles(4, 3), lengths)]
    case.add_frame(frame, bins, 128, 96, depth_store=1,
                   record_errors=[(2, 0), (4, 64), (7, 6), (11, 10)], descriptor_errors=[5],
                   write_errors=[("color", 1, 3), ("depth", 6, 31)])
    frame = random_frame(rng)
    bins = [(x, y, [random_record(rng) for _ in range(4)]) for x, y in tiles(2, 2)]
    case.add_frame(frame, bins, 64, 64, depth_store=1)
    return case


# DIRECTED HAZARDS (design review R1, R4 and R14; counterexamples of the pipeline models)

PROBE_ROW = 14
FILLER_ROW = 15
SRC_OVER = blend_word(1, 6, 7, 6, 7, 0, 0)


# Records of one quad each leave the front end one per cycle only while it holds some of them
# ahead (five at most), and one every two cycles after that. Two spacer records before each
# group, each the full 4x4 block at quad rows and columns 14 and 15 failing the depth test, give
# the front end time to fetch ahead, so the group's records follow one per cycle.
SPACER_CODE = 0xC0 | 7 << 3 | 7
GROUP_RECORDS = 5


class QuadBin:
    """A bin of single-quad records, with chosen quads a set number of cycles apart at early depth.

    A quad k cycles behind another is k records behind it, with fillers that fail the depth
    test in between. A whole-tile record that fails everywhere comes first, so that the rest of
    the bin is fetched while it runs. Probes are passing quads on consecutive records in quad
    row 14, which the bench must see on the shader link on consecutive cycles."""

    def __init__(self, lead_z=None, filler_z=MASK32, probe_z=10, opening=None):
        self.records = []
        self.expected = {}
        self.lead_z = lead_z
        self.filler_z = filler_z
        self.probe_z = probe_z
        self.fillers = 0
        self.used = set()
        lead_survivors = {}
        self.closing = opening is None
        if opening is not None:
            lead_survivors = self.open(opening)
        if lead_z is not None:
            self.expected[len(self.records)] = lead_survivors
            self.records.append(Record([(0, 0, 0)] * 3, lead_z, 0, 0, 0x80))
            self.probe(GROUP_RECORDS, probe_z)

    def open(self, quads):
        """Quads on consecutive records at the start of the bin, as (position, mask, z, surviving mask).

        In a slice's first bin of a frame these wait in the back end's input queue during the clear
        pass, so at 2 pixels per clock the first three reach early depth on consecutive cycles and
        the fourth two cycles later. An entry ("lead", position, mask) names the pixels at
        which the whole-tile record behind them passes; it returns those as {position: mask}."""
        places = {}
        lead = {}
        for entry in quads:
            if entry[0] == "lead":
                qx, qy = places[entry[1]]
                lead[qy << 4 | qx] = entry[2]
                continue
            name, mask, z, survivors = entry
            if name not in places:
                places[name] = self.position()
            self.quad(*places[name], mask, z, survivors)
        return lead

    def quad(self, qx, qy, mask, z, survivors):
        self.expected[len(self.records)] = {qy << 4 | qx: survivors} if survivors else {}
        self.records.append(quad_record(qx, qy, mask, z))

    def filler(self, count):
        for _ in range(count):
            self.quad(self.fillers % 8, FILLER_ROW, 0xF, self.filler_z, 0)
            self.fillers += 1

    def probe(self, count, z):
        for qx in range(count):
            self.quad(qx, PROBE_ROW, 0xF, z, 0xF)

    def position(self, offset=(0, 0)):
        """A fresh position in quad rows 0 to 13, with the one at offset from it fresh too.

        With offset (1, 0) the position has an even qx, so the two quads use different banks."""
        for qy in range(PROBE_ROW):
            for qx in range(0, 16, 2 if offset == (1, 0) else 1):
                other = ((qx + offset[0]) % 16, (qy + offset[1]) % PROBE_ROW)
                if (qx, qy) not in self.used and other not in self.used:
                    self.used.update(((qx, qy), other))
                    return qx, qy
        raise ValueError("bin is out of positions")

    def spacer(self):
        for _ in range(2):
            self.expected[len(self.records)] = {}
            self.records.append(Record([(0, 0, 0)] * 3, self.lead_z, 0, 0, SPACER_CODE))

    def group(self, quads, spaced):
        """quads lists (cycle, qx, qy, mask, z, surviving mask)."""
        if spaced:
            assert max(quad[0] for quad in quads) < GROUP_RECORDS
            self.spacer()
        last = None
        for cycle, qx, qy, mask, z, survivors in sorted(quads):
            if last is not None:
                assert cycle > last
                self.filler(cycle - last - 1)
            self.quad(qx, qy, mask, z, survivors)
            last = cycle

    def finish(self):
        # The closing probes reuse the opening probes' positions with a depth that passes again.
        # A bin with an opening has none, so that it fits one 16-record burst.
        if self.lead_z is not None and self.closing:
            self.spacer()
            self.probe(GROUP_RECORDS, self.probe_z // 2)
        return self.records


def check_outcome(frame, bins):
    """The model must send exactly the surviving masks that each directed quad names."""
    for tag, (_, _, quad_bin) in enumerate(bins):
        sent = []
        render_tile(quad_bin.records, tag, frame, sent)
        seen = {}
        for record_index, position, mask in sent:
            seen.setdefault(record_index, {})[position] = mask
        for record_index, want in quad_bin.expected.items():
            assert seen.get(record_index, {}) == want, (tag, record_index, want, seen.get(record_index))


def spread(groups, count, make_bin, spaced, openings=()):
    """Gives every pair of bins, which one slice renders, all the groups between them.

    Each group is a function of a bin that returns its quads. With openings, the first bin of
    each pair, which its slice renders first, holds only the next of the openings and is short,
    so that every slice has it in time, and the second bin takes all the groups."""
    if openings:
        bins = [make_bin(openings[index // 2 % len(openings)] if index % 2 == 0 else None)
                for index in range(count)]
    else:
        bins = [make_bin() for _ in range(count)]
    for index, group in enumerate(groups):
        for pair in range(0, count, 2):
            quad_bin = bins[pair + (1 if openings else (index + pair // 2) % 2)]
            quad_bin.group(group(quad_bin), spaced)
    return bins


def one_position(*quads):
    """Quads at one fresh position, as (cycle, mask, z, surviving mask)."""
    def place(quad_bin):
        qx, qy = quad_bin.position()
        return [(cycle, qx, qy, mask, z, survivors) for cycle, mask, z, survivors in quads]
    return place


def neighbours(gap, offset, first_z, second_z):
    """Quads at (qx, qy) and the position offset from it, gap cycles apart; both pass."""
    def place(quad_bin):
        if offset == (-1, 0):
            qx, qy = quad_bin.position((1, 0))
            qx += 1
        else:
            qx, qy = quad_bin.position(offset)
        return [(0, qx, qy, 0xF, first_z, 0xF),
                (gap, qx + offset[0], qy + offset[1], 0xF, second_z, 0xF)]
    return place


def case_directed():
    case = Case("directed", 91)
    rng = case.rng
    places = tiles(4, 4)

    def add(frame, bins, quad_bins=True, depth_store=0):
        if quad_bins:
            check_outcome(frame, bins)
        case.add_frame(frame, [(x, y, b.finish() if quad_bins else b) for x, y, b in bins], 128, 128,
                       depth_store=depth_store, depth_surface=False)

    # 0: two quads at one position, shader at its minimum latency
    frame = Frame(clear_color=0x40806080, clear_depth=1000, depth_function=7, depth_write=1, blend=SRC_OVER)
    masks = [(0xF, 0xF), (0x3, 0xC), (0xC, 0x3), (0x1, 0xF), (0xF, 0x8), (0x5, 0xA), (0x6, 0x6)]
    groups = [one_position((0, a, 500, a), (1, b, 400, b)) for a, b in masks] * 2
    groups += [one_position((0, 0xF, 500, 0xF), (1, 0xF, 400, 0xF), (2, 0xF, 300, 0xF))] * 2
    bins = spread(groups, 16, QuadBin, False)
    add(frame, [(x, y, b) for (x, y), b in zip(places, bins)])

    # 1: positions p, q, p with the return of q ahead of p's
    frame = Frame(clear_color=0x2040C0FF, clear_depth=1000, depth_function=7, depth_write=1, blend=SRC_OVER)
    groups = []
    for offset in ((1, 0), (0, 1), (5, 3)):
        def place(quad_bin, offset=offset):
            qx, qy = quad_bin.position(offset)
            other = ((qx + offset[0]) % 16, (qy + offset[1]) % PROBE_ROW)
            return [(0, qx, qy, 0xF, 500, 0xF), (1, other[0], other[1], 0xF, 500, 0xF),
                    (2, qx, qy, 0xF, 400, 0xF)]
        groups += [place] * 4
    bins = spread(groups, 16, QuadBin, False)
    add(frame, [(x, y, b) for (x, y), b in zip(places, bins)])

    # 2: returns held for 200 cycles, in one-record bins of one quad and in bins whose returns are
    # all outstanding when their last quad leaves
    frame = Frame(clear_color=0x10101010, clear_depth=1000, depth_function=1, depth_write=1, blend=SRC_OVER)
    bins = []
    for number, (x, y) in enumerate(places):
        if number % 2 == 0:
            mask = (0xF, 0x1, 0x6, 0x8)[number // 2 % 4]
            records = [quad_record(rng.randrange(16), rng.randrange(16), mask, 500)]
        else:
            block = rng.randrange(64)
            records = [Record([(0, 0, 0)] * 3, 600, 0, 0, 0xC0 | block)]
            taken = {(2 * (block & 7) + i, 2 * (block >> 3) + j) for i in range(2) for j in range(2)}
            free = [(qx, qy) for qy in range(16) for qx in range(16) if (qx, qy) not in taken]
            for qx, qy in rng.sample(free, number // 2 % 4):
                records.append(quad_record(qx, qy, 0xF, 500))
        bins.append((x, y, records))
    add(frame, bins, quad_bins=False)

    # 3: two quads at one position with the return latency swept from 0 to 12 cycles
    frame = Frame(clear_color=0x00FF8040, clear_depth=1000, depth_function=7, depth_write=1, blend=SRC_OVER)
    groups = [one_position((0, 0xF, 500, 0xF), (1, 0xF, 400, 0xF))] * 28
    bins = spread(groups, 16, QuadBin, False)
    add(frame, [(x, y, b) for (x, y), b in zip(places, bins)])

    # 4: early depth, LESS with depth write, clear 1000
    frame = Frame(clear_color=0x30303030, clear_depth=1000, depth_function=1, depth_write=1, blend=SRC_OVER)
    groups = [neighbours(3, (1, 0), 100, 500)]
    for gap in range(1, 5):
        groups.append(one_position((0, 0xF, 500, 0xF), (gap, 0xF, 600, 0x0)))
        groups.append(one_position((0, 0xF, 500, 0xF), (gap, 0xF, 400, 0xF)))
        groups.append(one_position((0, 0x1, 500, 0x1), (gap, 0x1, 600, 0x0)))
        groups.append(one_position((0, 0x3, 500, 0x3), (gap, 0x6, 600, 0x4)))
        for offset in ((1, 0), (-1, 0), (0, 1)):
            groups.append(neighbours(gap, offset, 100, 500))
    groups.append(one_position((0, 0xF, 100, 0xF), (1, 0xF, 500, 0x0), (2, 0xF, 300, 0x0)))
    groups.append(one_position((0, 0xF, 100, 0xF), (1, 0x3, 500, 0x0), (2, 0xF, 300, 0x0)))
    groups.append(one_position((0, 0xF, 500, 0xF), (1, 0x3, 300, 0x3), (2, 0xF, 400, 0xC)))
    groups.append(one_position((0, 0xF, 500, 0xF), (1, 0xF, 300, 0xF), (3, 0xF, 400, 0x0)))
    for first, second in ((1, 1), (1, 2), (2, 1), (1, 3), (2, 2), (3, 1)):
        end = first + second
        groups.append(one_position((0, 0xF, 500, 0xF), (first, 0xF, 300, 0xF), (end, 0xF, 400, 0x0)))
        groups.append(one_position((0, 0xF, 500, 0xF), (first, 0xF, 600, 0x0), (end, 0xF, 550, 0x0)))
        groups.append(one_position((0, 0xF, 500, 0xF), (first, 0xF, 600, 0x0), (end, 0xF, 400, 0xF)))
        groups.append(one_position((0, 0xF, 500, 0xF), (first, 0x9, 300, 0x9), (end, 0xF, 400, 0x6)))
    # Openings meet early depth at t, t+1, t+2 and t+4 at 2 pixels per clock, and at t to t+3 at 4.
    # Slices 0 to 3 get theirs in time, so the first four are the ones that matter most. The
    # first, repeated here and in frame 7 for slices 2 and 3, has a quad that writes no pixel
    # of the one ahead of it, whose old depths the next quad must take.
    openings = [
        [("p", 0x3, 500, 0x3), ("p", 0x3, 600, 0x0), ("p", 0x4, 700, 0x4), ("p", 0xF, 650, 0xC)],
        [("p", 0x3, 500, 0x3), ("p", 0x3, 600, 0x0), ("p", 0x4, 700, 0x4), ("p", 0xF, 650, 0xC)],
        [("p", 0xF, 500, 0xF), ("p", 0xF, 600, 0x0), ("p", 0xF, 550, 0x0), ("p", 0xF, 400, 0xF)],
        [("p", 0x3, 500, 0x3), ("p", 0x6, 600, 0x4), ("p", 0xF, 550, 0xC), ("p", 0xF, 580, 0x0)],
        [("p", 0xF, 500, 0xF), ("p", 0xF, 300, 0xF), ("p", 0xF, 400, 0x0), ("p", 0xF, 350, 0x0)],
        [("p", 0xF, 500, 0xF), ("q", 0xF, 300, 0xF), ("p", 0xF, 600, 0x0), ("q", 0xF, 400, 0x0)],
        [("p", 0xF, 500, 0xF), ("q", 0xF, 300, 0xF), ("q", 0xF, 400, 0x0), ("p", 0xF, 450, 0xF)],
        [("p", 0xF, 500, 0xF), ("q", 0xF, 300, 0xF), ("p", 0xF, 450, 0xF), ("q", 0xF, 350, 0x0)],
        [("p", 0xF, 500, 0xF), ("p", 0x9, 300, 0x9), ("p", 0xF, 400, 0x6), ("p", 0xF, 320, 0x6)],
        [("p", 0xF, 100, 0xF), ("q", 0xF, 500, 0xF), ("p", 0xF, 300, 0x0), ("q", 0xF, 600, 0x0)],
    ]
    bins = spread(groups, 16, lambda opening: QuadBin(lead_z=MASK32, opening=opening), True, openings)
    add(frame, [(x, y, b) for (x, y), b in zip(places, bins)], depth_store=1)
    # bin 1, the first with groups, starts with quads (0,0) and (1,0) three records apart
    first = [index for index, quads in sorted(bins[1].expected.items()) if set(quads) & {0x00, 0x01}]
    assert first[:2] == [first[0], first[0] + 3], first

    # 5: the same with depth write off
    frame = Frame(clear_color=0x30303030, clear_depth=1000, depth_function=1, depth_write=0, blend=SRC_OVER)
    groups = []
    for gap in range(1, 5):
        groups.append(one_position((0, 0xF, 500, 0xF), (gap, 0xF, 600, 0xF)))
        groups.append(one_position((0, 0xF, 500, 0xF), (gap, 0xF, 1000, 0x0)))
    groups.append(one_position((0, 0xF, 100, 0xF), (1, 0xF, 500, 0xF), (2, 0xF, 300, 0xF)))
    groups.append(one_position((0, 0xF, 100, 0xF), (1, 0x3, 500, 0x3), (2, 0xF, 300, 0xF)))
    groups.append(one_position((0, 0xF, 500, 0xF), (1, 0xF, 300, 0xF), (3, 0xF, 400, 0xF)))
    openings = [
        [("p", 0xF, 500, 0xF), ("p", 0xF, 600, 0xF), ("p", 0xF, 1000, 0x0), ("p", 0xF, 999, 0xF)],
        [("p", 0xF, 100, 0xF), ("q", 0xF, 1000, 0x0), ("p", 0xF, 700, 0xF), ("q", 0xF, 900, 0xF)],
    ]
    bins = spread(groups, 16, lambda opening: QuadBin(lead_z=MASK32, opening=opening), True, openings)
    add(frame, [(x, y, b) for (x, y), b in zip(places, bins)])

    # 6: NOTEQUAL, so the third quad compares against the second's depth
    frame = Frame(clear_color=0x30303030, clear_depth=1000, depth_function=5, depth_write=1, blend=SRC_OVER)
    groups = []
    for gap in range(1, 5):
        groups.append(one_position((0, 0xF, 500, 0xF), (gap, 0xF, 500, 0x0)))
        groups.append(one_position((0, 0xF, 500, 0xF), (gap, 0xF, 1000, 0xF)))
    for first, second in ((1, 1), (1, 2), (2, 1), (1, 3), (2, 2), (3, 1)):
        end = first + second
        groups.append(one_position((0, 0xF, 500, 0xF), (first, 0xF, 300, 0xF), (end, 0xF, 300, 0x0)))
        groups.append(one_position((0, 0xF, 500, 0xF), (first, 0xF, 300, 0xF), (end, 0xF, 500, 0xF)))
    openings = [
        [("p", 0xF, 500, 0xF), ("p", 0xF, 300, 0xF), ("p", 0xF, 300, 0x0), ("p", 0xF, 1000, 0xF)],
        [("p", 0xF, 500, 0xF), ("p", 0xF, 500, 0x0), ("p", 0xF, 1000, 0xF), ("p", 0xF, 1000, 0x0)],
        [("p", 0xF, 500, 0xF), ("p", 0x3, 1000, 0x3), ("q", 0xF, 1000, 0x0), ("p", 0xF, 500, 0x3),
         ("lead", "p", 0xF)],
    ]
    bins = spread(groups, 16, lambda opening: QuadBin(lead_z=1000, filler_z=1000, opening=opening), True,
                  openings)
    add(frame, [(x, y, b) for (x, y), b in zip(places, bins)], depth_store=1)

    # 7: LESS, clear 100, first quad 50, the next 70 fails
    frame = Frame(clear_color=0x30303030, clear_depth=100, depth_function=1, depth_write=1, blend=SRC_OVER)
    groups = []
    for gap in range(1, 5):
        groups.append(one_position((0, 0xF, 50, 0xF), (gap, 0xF, 70, 0x0)))
        groups.append(one_position((0, 0xF, 50, 0xF), (gap, 0xF, 40, 0xF)))
        groups.append(one_position((0, 0x8, 50, 0x8), (gap, 0xC, 70, 0x4)))
    openings = [
        [("p", 0xF, 50, 0xF), ("p", 0xF, 70, 0x0), ("q", 0xF, 50, 0xF), ("p", 0xF, 60, 0x0)],
        [("p", 0xF, 50, 0xF), ("q", 0xF, 40, 0xF), ("p", 0xF, 45, 0xF), ("q", 0xF, 45, 0x0)],
        [("p", 0x3, 50, 0x3), ("p", 0x3, 60, 0x0), ("p", 0x4, 70, 0x4), ("p", 0xF, 65, 0xC)],
        [("p", 0x3, 50, 0x3), ("p", 0x3, 60, 0x0), ("p", 0x4, 70, 0x4), ("p", 0xF, 65, 0xC)],
    ]
    bins = spread(groups, 16, lambda opening: QuadBin(lead_z=MASK32, opening=opening), True, openings)
    add(frame, [(x, y, b) for (x, y), b in zip(places, bins)])

    # 8: one long bin beside short ones (design review R14)
    frame = Frame(clear_color=0x0000FF00, clear_depth=MASK32, depth_function=1, depth_write=1, blend=SRC_OVER)
    # The first chunk takes about 2,200 cycles, which is longer than the other slices need for their bins.
    long_bin = [Record([(0, 0, 0)] * 3, 0xF0000000 - 0x10000 * i, 0, 0, (0xA0 | i % 4) if i % 2 else (0xC0 | i))
                for i in range(64)]
    long_bin += [Record([(0, 0, 0)] * 3, 0xE0000000 - 0x10000 * i, 0, 0, 0xC0 | i % 64) for i in range(128)]
    bins = [(0, 0, long_bin)]
    for x, y in places[1:]:
        bins.append((x, y, [triangle(rng, rng.choice((8, 16)), (0x10000000, 0xD0000000))
                            for _ in range(rng.randint(1, 6))]))
    add(frame, bins, quad_bins=False)

    # 9: openings alone, so that every slice has its own before the clear pass ends
    # The second quad fails everywhere or on two pixels, and the third passes only against the
    # exact depth that the second carries on from the first, here 0xFFFFFFFE with every bit but
    # bit 0 set. The fourth passes only against the third's.
    frame = Frame(clear_color=0x50505050, clear_depth=MASK32, depth_function=1, depth_write=1, blend=SRC_OVER)
    near = MASK32 - 1
    openings = [
        [("p", 0xF, near, 0xF), ("p", 0x6, near - 4, 0x6), ("p", 0xF, near - 1, 0x9),
         ("p", 0xF, near - 2, 0x9)],
        [("p", 0xF, near, 0xF), ("p", 0xF, MASK32, 0x0), ("p", 0xF, near - 1, 0xF),
         ("p", 0xF, near - 2, 0xF)],
    ]
    bins = spread([], 16, lambda opening: QuadBin(opening=opening), False, openings)
    add(frame, [(x, y, b) for (x, y), b in zip(places, bins)])
    return case


# RESETS (design review R6 and R7)

def case_reset():
    case = Case("reset", 71)
    rng = case.rng
    for number, count in enumerate((16, 8, 8, 4)):
        frame = random_frame(rng)
        frame.depth_function = 7
        bins = [(x, y, [triangle(rng, rng.choice((4, 8, 16))) for _ in range(rng.randint(6, 14))])
                for x, y in tiles(4, 4)[:count]]
        # the first frame is aborted by a core reset, so it has no expected image
        case.add_frame(frame, bins, 128, 128, depth_store=number % 2, expect=number > 0)
    return case


def case_sweep():
    case = Case("sweep", 81)
    rng = case.rng
    frame = Frame(clear_color=0x0F0F0F0F, clear_depth=0x40000000, depth_function=1, depth_write=1,
                  blend=blend_word(1, 6, 7, 1, 7, 0, 0))
    records = [triangle(rng, 8, (0, 0x3F000000)), triangle(rng, 16, (0, 0x3F000000))]
    case.add_frame(frame, [(1, 0, records)], 64, 32)

    # Records stream to every slice for a long time, to be cut by one-cycle resets.
    bins = [(x, y, [triangle(rng, 4, (0, 0x3F000000)) for _ in range(64)]) for x, y in tiles(4, 4)]
    case.add_frame(frame, bins, 128, 128)
    return case


CASES = {
    "workload": case_workload,
    "random1": lambda: case_random(1),
    "random2": lambda: case_random(2),
    "random3": lambda: case_random(3),
    "random4": lambda: case_random(4),
    "hazard": case_hazard,
    "frames": case_frames,
    "store": case_store,
    "burst": case_burst,
    "functions": case_functions,
    "errors": case_errors,
    "reset": case_reset,
    "sweep": case_sweep,
    "directed": case_directed,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for name in args.names:
        case = CASES[name]()
        results = case.write(args.out)
        summary = ", ".join("%d bins %d px %d bursts flags %d" % (r.bins_done, r.pixels, r.bursts, r.error_flags)
                            for r in results)
        print("%-10s %s" % (name, summary))


if __name__ == "__main__":
    main()
