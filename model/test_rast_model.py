#!/usr/bin/env python3

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rast_model import (MEM_BASE, Frame, Memory, Record, blend, blend_word, covered, depth_at,
                        depth_passes, descriptor, fill_word, normalize, quad_signature, region,
                        render_frame, render_tile, shade)

# The bench checks the same values of its own shader function at time zero.
SHADE_CHECKS = [((0, 0, 0, 0), 0x54B7EB53), ((5, 7, 0x23, 2), 0x70F74798),
                ((4095, 65535, 255, 3), 0x68FF4CC4)]


class Normalize(unittest.TestCase):
    def test_round(self):
        for product in range(65026):
            self.assertEqual(normalize(product), (2 * product + 255) // 510)

    def test_points(self):
        self.assertEqual(normalize(0), 0)
        self.assertEqual(normalize(127), 0)
        self.assertEqual(normalize(128), 1)
        self.assertEqual(normalize(255 * 128), 128)
        self.assertEqual(normalize(65025), 255)


class Blend(unittest.TestCase):
    def test_off(self):
        self.assertEqual(blend(blend_word(0, 1, 1, 1, 1, 0, 0), 0x12345678, 0x9ABCDEF0), 0x12345678)

    def test_source_alpha(self):
        # R 0 over 255 at alpha 128: 0 + n(255*127) = 127; B 255: n(255*128) = 128
        control = blend_word(1, 6, 7, 1, 0, 0, 0)
        self.assertEqual(blend(control, 0x80FF0000, 0xFF0000FF), 0x8080007F)

    def test_add_saturates(self):
        control = blend_word(1, 1, 1, 1, 1, 0, 0)
        self.assertEqual(blend(control, 0x80C0F001, 0x90501002), 0xFFFFFF03)

    def test_subtract(self):
        control = blend_word(1, 1, 1, 1, 1, 1, 2)
        # RGB: max(0, s - d); A: max(0, d - s)
        self.assertEqual(blend(control, 0x10205030, 0x20104040), 0x10101000)

    def test_min_max_ignore_factors(self):
        control = blend_word(1, 0, 0, 0, 0, 3, 4)
        self.assertEqual(blend(control, 0x10F0207F, 0x20108070), 0x20102070)

    def test_unused_codes(self):
        # factor 12 acts as ZERO, equation 6 as ADD
        control = blend_word(1, 12, 1, 12, 1, 6, 7)
        self.assertEqual(blend(control, 0xFFFFFFFF, 0x01020304), 0x01020304)

    def test_destination_factors(self):
        # R: s 200 * d 100 -> n(20000) = 78, plus d 100 * (255 - 100) -> n(15500) = 61
        control = blend_word(1, 4, 5, 8, 9, 0, 0)
        s = 0x800000C8
        d = 0x40000064
        # A: s 128 * d.a 64 -> n(8192) = 32, d.a 64 * (255 - 64) -> n(12224) = 48
        self.assertEqual(blend(control, s, d), 0x5000008B)


class Depth(unittest.TestCase):
    def test_plane_wraps(self):
        record = Record([(0, 0, 0)] * 3, 0xFFFFFF00, 1, -1, 0x80)
        self.assertEqual(depth_at(record, 1, 0), 0)
        self.assertEqual(depth_at(record, 0, 1), 0xFFFFFE00)
        self.assertEqual(depth_at(record, 31, 31), 0xFFFFFF00)

    def test_functions(self):
        table = {(1, 2): [0, 1, 0, 1, 0, 1, 0, 1], (2, 2): [0, 0, 1, 1, 0, 0, 1, 1],
                 (3, 2): [0, 0, 0, 0, 1, 1, 1, 1], (0, 0xFFFFFFFF): [0, 1, 0, 1, 0, 1, 0, 1]}
        for (z, d), expect in table.items():
            self.assertEqual([int(depth_passes(f, z, d)) for f in range(8)], expect, (z, d))


class Coverage(unittest.TestCase):
    def test_regions(self):
        self.assertEqual(region(0x40 | 2 << 3 | 3), (12, 8, 16, 12))
        self.assertEqual(region(0x20 | 2), (0, 16, 16, 32))
        self.assertEqual(region(0x00), (0, 0, 32, 32))

    def test_edges(self):
        # x + y <= 3 within the whole tile, written as 3 - x - y >= 0
        record = Record([(3, -1, -1), (0, 1, 0), (0, 0, 1)], 0, 0, 0, 0)
        inside = [(x, y) for y in range(32) for x in range(32) if covered(record, x, y)]
        self.assertEqual(len(inside), 10)
        self.assertTrue(covered(record, 3, 0))
        self.assertFalse(covered(record, 2, 2))

    def test_full_cover_ignores_edges(self):
        record = Record([(-1, 0, 0)] * 3, 0, 0, 0, 0x80 | 0x40 | 9)
        self.assertTrue(covered(record, 4, 4))
        self.assertTrue(covered(record, 7, 7))
        self.assertFalse(covered(record, 8, 4))

    def test_region_clips_edges(self):
        record = Record([(0, 0, 0)] * 3, 0, 0, 0, 0x20 | 1)
        self.assertTrue(covered(record, 16, 0))
        self.assertFalse(covered(record, 15, 0))

    def test_encode(self):
        record = Record([(-5, 300, -2), (8388607, -32768, 32767), (-8388608, 1, -1)],
                        0xDEADBEEF, -8388608, 8388607, 0xC5)
        word = record.encode()
        self.assertEqual(word >> 248, 0xC5)
        self.assertEqual(word & 0xFFFFFF, 0xFFFFFB)
        self.assertEqual(Record.decode(word), record)


class Shader(unittest.TestCase):
    def test_values(self):
        for arguments, value in SHADE_CHECKS:
            self.assertEqual(shade(*arguments), value, arguments)

    def test_signature(self):
        self.assertEqual(quad_signature(5, 7, 0x23, 0xA), 0x98201956)
        self.assertEqual(quad_signature(4095, 65535, 255, 0xF), 0xEC339BE0)


def quad_21(z, mask=0xF):
    """A record covering pixels 2 and 3 by 4 and 5 (quad position 0x21), or only row 4 for mask 0x3."""
    bottom = 4 if mask == 0x3 else 5
    return Record([(-2, 1, 0), (bottom, 0, -1), (0, 0, 0)], z, 0, 0, 0x40 | 1 << 3)


class Tiles(unittest.TestCase):
    def test_block_in_order(self):
        frame = Frame(clear_color=0x11111111, clear_depth=0x1000, depth_function=1, depth_write=1)
        first = Record([(0, 0, 0)] * 3, 0x800, 0, 0, 0x80 | 0x40)
        second = Record([(0, 0, 0)] * 3, 0x900, 0, 0, 0x80 | 0x40)
        colors, depths, pixels = render_tile([first, second], 3, frame)
        self.assertEqual(pixels, 16)
        self.assertEqual(colors[0], shade(3, 0, 0, 0))
        self.assertEqual(colors[32 * 3 + 3], shade(3, 0, 0x11, 3))
        self.assertEqual(depths[0], 0x800)
        self.assertEqual(colors[4], 0x11111111)
        self.assertEqual(depths[4], 0x1000)

    def sent(self, function, write, depths, masks=None, clear=1000):
        """Quads sent for records of one quad at position 0x21, in order."""
        frame = Frame(clear_depth=clear, depth_function=function, depth_write=write)
        records = [quad_21(z, mask) for z, mask in zip(depths, masks or [0xF] * len(depths))]
        sent = []
        render_tile(records, 0, frame, sent)
        self.assertTrue(all(position == 0x21 for _, position, _ in sent))
        return [(index, mask) for index, _, mask in sent]

    def test_quad_records(self):
        self.assertEqual(sorted((x, y) for x in range(32) for y in range(32) if covered(quad_21(0), x, y)),
                         [(2, 4), (2, 5), (3, 4), (3, 5)])
        self.assertEqual(sorted((x, y) for x in range(32) for y in range(32) if covered(quad_21(0, 0x3), x, y)),
                         [(2, 4), (3, 4)])

    def test_depth_order(self):
        # LESS from clear 1000: 100 passes, 500 fails, 300 fails against 100
        self.assertEqual(self.sent(1, 1, [100, 500, 300]), [(0, 0xF)])
        # with depth write off every quad compares against the clear depth
        self.assertEqual(self.sent(1, 0, [100, 500, 300]), [(0, 0xF), (1, 0xF), (2, 0xF)])
        # pixels the middle quad does not cover compare against the first quad's depth
        self.assertEqual(self.sent(1, 1, [500, 300, 400], [0xF, 0x3, 0xF]), [(0, 0xF), (1, 0x3), (2, 0xC)])
        # 500, 300, 400: the third fails against 300
        self.assertEqual(self.sent(1, 1, [500, 300, 400]), [(0, 0xF), (1, 0xF)])
        # NOTEQUAL: the third compares against the second's depth
        self.assertEqual(self.sent(5, 1, [500, 300, 300]), [(0, 0xF), (1, 0xF)])
        self.assertEqual(self.sent(5, 1, [500, 300, 500]), [(0, 0xF), (1, 0xF), (2, 0xF)])
        # LESS from clear 100: 50 passes, 70 fails
        self.assertEqual(self.sent(1, 1, [50, 70], clear=100), [(0, 0xF)])

    def test_surface_edge(self):
        memory = Memory()
        frame = Frame(bin_base=MEM_BASE, bin_count=1, color_base=MEM_BASE + 0x1000,
                      color_pitch=256, depth_base=MEM_BASE + 0x8000, depth_pitch=256, width=40,
                      height=35, clear_color=0xAAAAAAAA, clear_depth=0, depth_store=1)
        memory.write(MEM_BASE, descriptor(1, 1, 0, MEM_BASE + 0x100))
        result = render_frame(memory, frame)
        self.assertEqual(result.bursts, 6)
        self.assertEqual(result.pixels, 0)
        row = MEM_BASE + 0x1000 + 32 * 256 + 128
        self.assertEqual(memory.read(row), int("AAAAAAAA" * 8, 16))
        index = Memory.index(row + 32)
        self.assertEqual(memory.read(row + 32), fill_word(index))
        last = MEM_BASE + 0x1000 + 35 * 256 + 128
        self.assertEqual(memory.read(last), fill_word(Memory.index(last)))

    def test_errors(self):
        memory = Memory()
        frame = Frame(bin_base=MEM_BASE, bin_count=2, color_base=MEM_BASE + 0x1000,
                      color_pitch=128, width=32, height=32)
        full = Record([(0, 0, 0)] * 3, 0, 0, 0, 0x80)
        memory.write(MEM_BASE, descriptor(0, 0, 2, MEM_BASE + 0x100))
        memory.write(MEM_BASE + 32, descriptor(0, 1, 0, 0))
        memory.write(MEM_BASE + 0x100, full.encode())
        memory.write(MEM_BASE + 0x120, full.encode())
        result = render_frame(memory, frame, read_errors={Memory.index(MEM_BASE + 0x120),
                                                          Memory.index(MEM_BASE + 32)})
        self.assertEqual((result.bins_done, result.error_flags, result.skipped_records), (2, 3, 1))
        self.assertEqual(result.pixels, 1024)
        self.assertEqual(result.bursts, 32)


if __name__ == "__main__":
    unittest.main()
