from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
TILE = 32
WORD_BYTES = 32

# MEMORY WINDOW OF THE TESTBENCH
MEM_BASE = 0x5A_0000_0000
MEM_WORDS = 1 << 16

DEPTH_FUNCTIONS = ("NEVER", "LESS", "EQUAL", "LEQUAL", "GREATER", "NOTEQUAL", "GEQUAL", "ALWAYS")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# RECORDS

@dataclass
class Record:
    edges: list            # three (origin, x slope, y slope)
    z0: int
    zx: int
    zy: int
    code: int

    def encode(self):
        word = 0
        for i, (origin, slope_x, slope_y) in enumerate(self.edges):
            edge = unsigned(origin, 24) | unsigned(slope_x, 16) << 24 | unsigned(slope_y, 16) << 40
            word |= edge << (56 * i)
        word |= unsigned(self.z0, 32) << 168
        word |= unsigned(self.zx, 24) << 200
        word |= unsigned(self.zy, 24) << 224
        word |= unsigned(self.code, 8) << 248
        return word

    @staticmethod
    def decode(word):
        edges = []
        for i in range(3):
            edge = word >> (56 * i)
            edges.append((signed(edge, 24), signed(edge >> 24, 16), signed(edge >> 40, 16)))
        return Record(edges,
                      (word >> 168) & MASK32,
                      signed(word >> 200, 24),
                      signed(word >> 224, 24),
                      (word >> 248) & 0xFF)


EMPTY_RECORD = Record([(-1, 0, 0)] * 3, 0, 0, 0, 0)


def region(code):
    """Pixel rectangle of a block code as (x0, y0, x1, y1), end exclusive."""
    if code & 0x40:
        bx = code & 7
        by = (code >> 3) & 7
        return 4 * bx, 4 * by, 4 * bx + 4, 4 * by + 4
    if code & 0x20:
        bx = code & 1
        by = (code >> 1) & 1
        return 16 * bx, 16 * by, 16 * bx + 16, 16 * by + 16
    return 0, 0, TILE, TILE


def edge_value(edge, x, y):
    origin, slope_x, slope_y = edge
    return origin + slope_x * x + slope_y * y


def covered(record, x, y):
    x0, y0, x1, y1 = region(record.code)
    if not (x0 <= x < x1 and y0 <= y < y1):
        return False
    if record.code & 0x80:
        return True
    return all(edge_value(edge, x, y) >= 0 for edge in record.edges)


def depth_at(record, x, y):
    return (record.z0 + 256 * (record.zx * x + record.zy * y)) & MASK32


def depth_passes(function, z, d):
    return (False, z < d, z == d, z <= d, z > d, z != d, z >= d, True)[function & 7]


# BLEND

def normalize(product):
    return (product + 128 + ((product + 128) >> 8)) >> 8


def channel(color, index):
    return (color >> (8 * index)) & 0xFF


def factor_value(code, s, d, s_alpha, d_alpha):
    table = {0: 0, 1: 255, 2: s, 3: 255 - s, 4: d, 5: 255 - d,
             6: s_alpha, 7: 255 - s_alpha, 8: d_alpha, 9: 255 - d_alpha}
    return table.get(code, 0)


def blend_equation(equation, s, d, s_factor, d_factor):
    if equation == 3:
        return min(s, d)
    if equation == 4:
        return max(s, d)
    source = normalize(s * s_factor)
    dest = normalize(d * d_factor)
    if equation == 1:
        return max(0, source - dest)
    if equation == 2:
        return max(0, dest - source)
    return min(255, source + dest)


def blend(control, src, dst):
    if not control & 1:
        return src
    src_rgb = (control >> 1) & 15
    dst_rgb = (control >> 5) & 15
    src_a = (control >> 9) & 15
    dst_a = (control >> 13) & 15
    eq_rgb = (control >> 17) & 7
    eq_a = (control >> 20) & 7
    s_alpha = channel(src, 3)
    d_alpha = channel(dst, 3)
    result = 0
    for index in range(4):
        s = channel(src, index)
        d = channel(dst, index)
        if index < 3:
            fs = factor_value(src_rgb, s, d, s_alpha, d_alpha)
            fd = factor_value(dst_rgb, s, d, s_alpha, d_alpha)
            value = blend_equation(eq_rgb, s, d, fs, fd)
        else:
            fs = factor_value(src_a, s, d, s_alpha, d_alpha)
            fd = factor_value(dst_a, s, d, s_alpha, d_alpha)
            value = blend_equation(eq_a, s, d, fs, fd)
        result |= value << (8 * index)
    return result


def blend_word(enable, src_rgb, dst_rgb, src_a, dst_a, eq_rgb, eq_a):
    return (enable | src_rgb << 1 | dst_rgb << 5 | src_a << 9 | dst_a << 13
            | eq_rgb << 17 | eq_a << 20)


# SHADER
# The testbench's shader clusters return this color for pixel k of a quad.
# Every operation is on 32 bits, the same in the SystemVerilog bench.

def shade(tag, record_index, position, pixel):
    h = (tag * 0x9E3779B1 + record_index * 0x85EBCA77 + position * 0xC2B2AE3D
         + pixel * 0x27D4EB2F + 0x165667B1) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h


def quad_position(x, y):
    return ((y >> 1) << 4) | (x >> 1)


def quad_pixel(x, y):
    return (x & 1) | ((y & 1) << 1)


# TILE RENDERING

@dataclass
class Frame:
    bin_base: int = MEM_BASE
    bin_count: int = 0
    color_base: int = MEM_BASE
    color_pitch: int = 128
    depth_base: int = MEM_BASE
    depth_pitch: int = 128
    width: int = 32
    height: int = 32
    clear_color: int = 0
    clear_depth: int = 0
    depth_function: int = 7
    depth_write: int = 0
    depth_store: int = 0
    blend: int = 0

    def registers(self):
        """Values of ring registers 0x02 to 0x0F."""
        return [self.bin_base & MASK32, self.bin_base >> 32, self.bin_count,
                self.color_base & MASK32, self.color_base >> 32, self.color_pitch,
                self.depth_base & MASK32, self.depth_base >> 32, self.depth_pitch,
                self.width | self.height << 16, self.clear_color, self.clear_depth,
                self.depth_function | self.depth_write << 3 | self.depth_store << 4,
                self.blend]


def render_tile(records, tag, frame, sent=None):
    """Render one bin. Returns (colors, depths, pixels blended); pixel (x, y) at 32y + x.

    Each quad sent to the shader is appended to sent as (record index, position, mask)."""
    colors = [frame.clear_color] * (TILE * TILE)
    depths = [frame.clear_depth] * (TILE * TILE)
    pixels = 0
    for index, record in enumerate(records):
        survivors = {}
        x0, y0, x1, y1 = region(record.code)
        for y in range(y0, y1):
            for x in range(x0, x1):
                if not covered(record, x, y):
                    continue
                z = depth_at(record, x, y)
                slot = TILE * y + x
                if not depth_passes(frame.depth_function, z, depths[slot]):
                    continue
                if frame.depth_write:
                    depths[slot] = z
                source = shade(tag, index, quad_position(x, y), quad_pixel(x, y))
                colors[slot] = blend(frame.blend, source, colors[slot])
                pixels += 1
                position = quad_position(x, y)
                survivors[position] = survivors.get(position, 0) | 1 << quad_pixel(x, y)
        if sent is not None:
            sent.extend((index, position, mask) for position, mask in sorted(survivors.items()))
    return colors, depths, pixels


def quad_signature(tag, record_index, position, mask):
    """Term of the order-free sum over the quads sent to the shaders, as the bench's."""
    return (shade(tag, record_index, position, 0) * (2 * mask + 1)) & MASK32


def quads_of(record):
    """Covered quads of a record as {position: mask}."""
    quads = {}
    x0, y0, x1, y1 = region(record.code)
    for y in range(y0, y1):
        for x in range(x0, x1):
            if covered(record, x, y):
                position = quad_position(x, y)
                quads[position] = quads.get(position, 0) | 1 << quad_pixel(x, y)
    return quads


# MEMORY

def fill_word(index):
    """Content of a testbench memory word that no file loads."""
    word = 0
    for lane in range(8):
        value = ((index * 8 + lane) * 0x9E3779B1 ^ 0x5A5A5A5A) & MASK32
        word |= value << (32 * lane)
    return word


class Memory:
    """Word-addressed image of the testbench memory window."""

    def __init__(self):
        self.words = {}

    @staticmethod
    def index(address):
        offset = address - MEM_BASE
        assert 0 <= offset < MEM_WORDS * WORD_BYTES and offset % WORD_BYTES == 0, hex(address)
        return offset // WORD_BYTES

    def read(self, address):
        index = self.index(address)
        return self.words.get(index, fill_word(index))

    def write(self, address, word):
        self.words[self.index(address)] = word

    def write_pixel(self, address, value):
        index = self.index(address & ~31)
        lane = (address >> 2) & 7
        word = self.words.get(index, fill_word(index))
        word &= ~(MASK32 << (32 * lane))
        word |= (value & MASK32) << (32 * lane)
        self.words[index] = word


@dataclass
class FrameResult:
    bins_done: int = 0
    error_flags: int = 0
    skipped_records: int = 0
    pixels: int = 0
    quad_sum: int = 0
    bursts: int = 0
    tiles: list = field(default_factory=list)


def parse_descriptor(word):
    return word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFFFF, (word >> 32) & ((1 << 40) - 1)


def descriptor(tile_x, tile_y, count, address):
    return tile_x | tile_y << 8 | count << 16 | address << 32


def store_surface(memory, base, pitch, frame, tile_x, tile_y, values, write_errors, result):
    if TILE * tile_x >= frame.width:
        return
    for y in range(TILE):
        row = TILE * tile_y + y
        if row >= frame.height:
            continue
        burst = base + row * pitch + 4 * TILE * tile_x
        result.bursts += 1
        if Memory.index(burst) in write_errors:
            result.error_flags |= 4
            continue
        for x in range(TILE):
            if TILE * tile_x + x < frame.width:
                memory.write_pixel(burst + 4 * x, values[TILE * y + x])


def render_frame(memory, frame, read_errors=(), write_errors=()):
    """Render a frame from the memory image into its surfaces, as the block must."""
    result = FrameResult()
    for bin_index in range(frame.bin_count):
        result.bins_done += 1
        descriptor_address = frame.bin_base + 32 * bin_index
        if Memory.index(descriptor_address) in read_errors:
            result.error_flags |= 2
            continue
        tile_x, tile_y, count, address = parse_descriptor(memory.read(descriptor_address))
        records = []
        for index in range(count):
            record_address = address + 32 * index
            if Memory.index(record_address) in read_errors:
                result.error_flags |= 1
                result.skipped_records += 1
                records.append(EMPTY_RECORD)
            else:
                records.append(Record.decode(memory.read(record_address)))
        sent = []
        colors, depths, pixels = render_tile(records, bin_index % 4096, frame, sent)
        result.pixels += pixels
        for record_index, position, mask in sent:
            result.quad_sum = (result.quad_sum + quad_signature(bin_index % 4096, record_index,
                                                                position, mask)) & MASK32
        result.tiles.append((tile_x, tile_y))
        store_surface(memory, frame.color_base, frame.color_pitch, frame, tile_x, tile_y,
                      colors, write_errors, result)
        if frame.depth_store:
            store_surface(memory, frame.depth_base, frame.depth_pitch, frame, tile_x, tile_y,
                          depths, write_errors, result)
    return result
