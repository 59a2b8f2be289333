from dataclasses import dataclass, replace
from collections import namedtuple


# REGISTER MAP

REG_CTRL = 0x000
REG_MODE = 0x004
REG_ORIENT = 0x008
REG_WIN_POS = 0x00C
REG_WIN_SIZE = 0x010
REG_Y_HDR_BASE_LO = 0x014
REG_Y_HDR_BASE_HI = 0x018
REG_Y_HDR_PITCH = 0x01C
REG_Y_PAY_BASE_LO = 0x020
REG_Y_PAY_BASE_HI = 0x024
REG_Y_PAY_PITCH = 0x028
REG_C_HDR_BASE_LO = 0x02C
REG_C_HDR_BASE_HI = 0x030
REG_C_HDR_PITCH = 0x034
REG_C_PAY_BASE_LO = 0x038
REG_C_PAY_BASE_HI = 0x03C
REG_C_PAY_PITCH = 0x040

# SURFACE FORMAT

TILE = 8                      # luma samples per tile side
CHROMA_TILE = 4               # chroma pairs per tile side
LUMA_SAMPLES = 64
CHROMA_SAMPLES = 32           # 16 pairs, Cb first
SAMPLE_MAX = 1023
SAMPLE_BITS = 10

BEAT_BYTES = 32
BEAT_BITS = 256
HEADER_ALIGN = 32
LUMA_SLOT = 128
CHROMA_SLOT = 64

MODE_SOLID = 0
MODE_DELTA = 1
MODE_RAW = 2
MODE_RESERVED = 3

MIN_DELTA_WIDTH = 1
MAX_DELTA_WIDTH = 9
LUMA_RAW_BEATS = 3
CHROMA_RAW_BEATS = 2

# WINDOW LIMITS

MAX_LINE_TILES_ROT_0_180 = 256
MAX_LINE_TILES_ROT_90_270 = 270
ADDRESS_BITS = 40


# CONFIGURATION

@dataclass(frozen=True)
class Plane:
    hdr_base: int
    hdr_pitch: int
    pay_base: int
    pay_pitch: int
    slot: int
    chroma: bool


@dataclass(frozen=True)
class Config:
    rot: int = 0                  # 0, 1, 2, 3 for 0, 90, 180, 270 degrees
    flip_h: int = 0
    flip_v: int = 0
    win_x: int = 0
    win_y: int = 0
    win_w: int = 0
    win_h: int = 0
    y_hdr_base: int = 0
    y_hdr_pitch: int = 0
    y_pay_base: int = 0
    y_pay_pitch: int = 0
    c_hdr_base: int = 0
    c_hdr_pitch: int = 0
    c_pay_base: int = 0
    c_pay_pitch: int = 0

    def luma(self):
        return Plane(self.y_hdr_base, self.y_hdr_pitch, self.y_pay_base, self.y_pay_pitch, LUMA_SLOT, False)

    def chroma(self):
        return Plane(self.c_hdr_base, self.c_hdr_pitch, self.c_pay_base, self.c_pay_pitch, CHROMA_SLOT, True)

    def with_orientation(self, rot, flip_h, flip_v):
        return replace(self, rot=rot, flip_h=flip_h, flip_v=flip_v)

    def with_window(self, win_x, win_y, win_w, win_h):
        return replace(self, win_x=win_x, win_y=win_y, win_w=win_w, win_h=win_h)


# (low register, high register, field, lowest implemented address bit)
BASE_REGISTERS = [
    (REG_Y_HDR_BASE_LO, REG_Y_HDR_BASE_HI, "y_hdr_base", 5),
    (REG_Y_PAY_BASE_LO, REG_Y_PAY_BASE_HI, "y_pay_base", 7),
    (REG_C_HDR_BASE_LO, REG_C_HDR_BASE_HI, "c_hdr_base", 5),
    (REG_C_PAY_BASE_LO, REG_C_PAY_BASE_HI, "c_pay_base", 6),
]

# (register, field, lowest implemented bit); every pitch ends at bit 19
PITCH_REGISTERS = [
    (REG_Y_HDR_PITCH, "y_hdr_pitch", 5),
    (REG_Y_PAY_PITCH, "y_pay_pitch", 7),
    (REG_C_HDR_PITCH, "c_hdr_pitch", 5),
    (REG_C_PAY_PITCH, "c_pay_pitch", 6),
]


def field_mask(high, low):
    return ((1 << (high + 1)) - 1) & ~((1 << low) - 1)


def config_to_writes(cfg):
    """APB writes (address, data) of every staged register, in address order."""
    if cfg.rot not in range(4) or cfg.flip_h not in (0, 1) or cfg.flip_v not in (0, 1):
        raise ValueError("orientation out of range")
    for value in (cfg.win_x, cfg.win_y, cfg.win_w, cfg.win_h):
        if not 0 <= value < 1024:
            raise ValueError("window field out of range")
    writes = [
        (REG_ORIENT, cfg.rot | cfg.flip_h << 2 | cfg.flip_v << 3),
        (REG_WIN_POS, cfg.win_x | cfg.win_y << 16),
        (REG_WIN_SIZE, cfg.win_w | cfg.win_h << 16),
    ]
    for low_reg, high_reg, name, low in BASE_REGISTERS:
        address = getattr(cfg, name)
        if address % (1 << low) or not 0 <= address < 1 << ADDRESS_BITS:
            raise ValueError(f"{name} 0x{address:x} is not aligned to {1 << low} B")
        writes.append((low_reg, address & 0xFFFFFFFF))
        writes.append((high_reg, address >> 32))
    for reg, name, low in PITCH_REGISTERS:
        pitch = getattr(cfg, name)
        if pitch & ~field_mask(19, low):
            raise ValueError(f"{name} {pitch} is not a multiple of {1 << low} below 1 MB")
        writes.append((reg, pitch))
    return sorted(writes)


def config_from_writes(writes):
    """Staged configuration after the writes, starting from reset; unimplemented bits read 0."""
    fields = {}
    registers = {}
    for address, data in writes:
        registers[address] = data & 0xFFFFFFFF
    orient = registers.get(REG_ORIENT, 0)
    fields["rot"] = orient & 3
    fields["flip_h"] = orient >> 2 & 1
    fields["flip_v"] = orient >> 3 & 1
    position = registers.get(REG_WIN_POS, 0)
    size = registers.get(REG_WIN_SIZE, 0)
    fields["win_x"] = position & 0x3FF
    fields["win_y"] = position >> 16 & 0x3FF
    fields["win_w"] = size & 0x3FF
    fields["win_h"] = size >> 16 & 0x3FF
    for low_reg, high_reg, name, low in BASE_REGISTERS:
        low_part = registers.get(low_reg, 0) & field_mask(31, low)
        high_part = registers.get(high_reg, 0) & 0xFF
        fields[name] = high_part << 32 | low_part
    for reg, name, low in PITCH_REGISTERS:
        fields[name] = registers.get(reg, 0) & field_mask(19, low)
    return Config(**fields)


# MEMORY

class Memory:
    """Sparse byte-addressed memory kept as 32-byte beats; unwritten bytes read 0."""

    def __init__(self):
        self.beats = {}           # beat number (address // 32) -> bytearray(32)

    def write_bytes(self, address, data):
        for offset, value in enumerate(data):
            beat = self.beats.setdefault((address + offset) // BEAT_BYTES, bytearray(BEAT_BYTES))
            beat[(address + offset) % BEAT_BYTES] = value

    def read_bytes(self, address, count):
        result = bytearray(count)
        for offset in range(count):
            beat = self.beats.get((address + offset) // BEAT_BYTES)
            if beat is not None:
                result[offset] = beat[(address + offset) % BEAT_BYTES]
        return bytes(result)

    def write_word(self, address, value):
        self.write_bytes(address, value.to_bytes(4, "little"))

    def read_word(self, address):
        return int.from_bytes(self.read_bytes(address, 4), "little")

    def write_bits(self, address, value, beats):
        """Beats as one little-endian integer, beat 0 lowest."""
        self.write_bytes(address, value.to_bytes(beats * BEAT_BYTES, "little"))

    def read_bits(self, address, beats):
        return int.from_bytes(self.read_bytes(address, beats * BEAT_BYTES), "little")


# TILE HEADERS

Descriptor = namedtuple("Descriptor", "kind width base0 base1 beats reserved")


def make_header(mode, width, base0, base1, spare=0):
    return (spare & 0x3F) << 26 | (base1 & 0x3FF) << 16 | (base0 & 0x3FF) << 6 | (width & 0xF) << 2 | (mode & 3)


def split_header(header):
    return header & 3, header >> 2 & 0xF, header >> 6 & 0x3FF, header >> 16 & 0x3FF


def delta_beats(width, chroma):
    samples = CHROMA_SAMPLES if chroma else LUMA_SAMPLES
    return -(-samples * width // BEAT_BITS)


def is_reserved(header):
    mode, width, _, _ = split_header(header)
    if mode == MODE_RESERVED:
        return True
    return mode == MODE_DELTA and not MIN_DELTA_WIDTH <= width <= MAX_DELTA_WIDTH


def classify(header, chroma):
    """Reserved modes and widths become a solid tile of 0 with no payload."""
    mode, width, base0, base1 = split_header(header)
    if is_reserved(header):
        return Descriptor(MODE_SOLID, 0, 0, 0, 0, True)
    if not chroma:
        base1 = 0
    if mode == MODE_SOLID:
        return Descriptor(MODE_SOLID, width, base0, base1, 0, False)
    if mode == MODE_DELTA:
        return Descriptor(MODE_DELTA, width, base0, base1, delta_beats(width, chroma), False)
    raw_beats = CHROMA_RAW_BEATS if chroma else LUMA_RAW_BEATS
    return Descriptor(MODE_RAW, width, base0, base1, raw_beats, False)


# TILE DECODE

def sample_base(descriptor, index, chroma):
    """Cr samples (odd chroma indices) take base1, all others base0."""
    return descriptor.base1 if chroma and index % 2 else descriptor.base0


def decode_samples(descriptor, payload, chroma):
    """Tile samples in raster order (chroma: Cb, Cr of pair 0, then pair 1, ...)."""
    count = CHROMA_SAMPLES if chroma else LUMA_SAMPLES
    samples = []
    for index in range(count):
        base = sample_base(descriptor, index, chroma)
        if descriptor.kind == MODE_SOLID:
            samples.append(base)
        elif descriptor.kind == MODE_DELTA:
            width = descriptor.width
            delta = payload >> (index * width) & ((1 << width) - 1)
            samples.append(min(SAMPLE_MAX, base + delta))
        else:
            samples.append(payload >> (index * SAMPLE_BITS) & SAMPLE_MAX)
    return samples


def header_address(plane, row, col):
    return plane.hdr_base + row * plane.hdr_pitch + col * 4


def payload_address(plane, row, col):
    return plane.pay_base + row * plane.pay_pitch + col * plane.slot


def decode_tile(memory, plane, row, col):
    """Samples of the tile at absolute tile coordinates, and whether its header was reserved."""
    descriptor = classify(memory.read_word(header_address(plane, row, col)), plane.chroma)
    payload = memory.read_bits(payload_address(plane, row, col), descriptor.beats)
    return decode_samples(descriptor, payload, plane.chroma), descriptor.reserved


# WINDOW PICTURE

def window_valid(cfg):
    if cfg.win_w == 0 or cfg.win_h == 0:
        return False
    if cfg.rot in (0, 2):
        return cfg.win_w <= MAX_LINE_TILES_ROT_0_180
    return cfg.win_h <= MAX_LINE_TILES_ROT_90_270


@dataclass
class WindowPicture:
    luma: list                    # [sy][sx], 8H x 8W samples
    chroma: list                  # [sy // 2][sx // 2] of (Cb, Cr)
    bad_headers: int              # reserved headers met, both planes


def decode_window(memory, cfg):
    width = cfg.win_w * TILE
    height = cfg.win_h * TILE
    luma = [[0] * width for _ in range(height)]
    chroma = [[(0, 0)] * (width // 2) for _ in range(height // 2)]
    bad_headers = 0
    for tile_row in range(cfg.win_h):
        for tile_col in range(cfg.win_w):
            row = cfg.win_y + tile_row
            col = cfg.win_x + tile_col
            samples, reserved = decode_tile(memory, cfg.luma(), row, col)
            bad_headers += reserved
            for index, value in enumerate(samples):
                luma[tile_row * TILE + index // TILE][tile_col * TILE + index % TILE] = value
            samples, reserved = decode_tile(memory, cfg.chroma(), row, col)
            bad_headers += reserved
            for pair in range(CHROMA_SAMPLES // 2):
                y = tile_row * CHROMA_TILE + pair // CHROMA_TILE
                x = tile_col * CHROMA_TILE + pair % CHROMA_TILE
                chroma[y][x] = (samples[2 * pair], samples[2 * pair + 1])
    return WindowPicture(luma, chroma, bad_headers)


# ORIENTATION

def output_size(cfg):
    """Output line width and line count in pixels."""
    if cfg.rot in (0, 2):
        return cfg.win_w * TILE, cfg.win_h * TILE
    return cfg.win_h * TILE, cfg.win_w * TILE


def source_position(rot, flip_h, flip_v, source_width, source_height, ox, oy):
    """Source position of output position (ox, oy); works for pixels, tiles and in-tile samples."""
    if rot in (0, 2):
        output_width, output_height = source_width, source_height
    else:
        output_width, output_height = source_height, source_width
    rx = output_width - 1 - ox if flip_h else ox
    ry = output_height - 1 - oy if flip_v else oy
    if rot == 0:
        return rx, ry
    if rot == 1:
        return ry, source_height - 1 - rx
    if rot == 2:
        return source_width - 1 - rx, source_height - 1 - ry
    return source_width - 1 - ry, rx


def in_tile_position(rot, flip_h, flip_v, row, col, size=TILE):
    """Output position (px, py) inside the output tile of source tile sample (row, col)."""
    last = size - 1
    px, py = [(col, row), (last - row, col), (last - col, last - row), (row, last - col)][rot]
    if flip_h:
        px = last - px
    if flip_v:
        py = last - py
    return px, py


# OUTPUT STREAM

def make_pixel(y, cb, cr):
    return y << 20 | cb << 10 | cr


def split_pixel(pixel):
    return pixel >> 20 & 0x3FF, pixel >> 10 & 0x3FF, pixel & 0x3FF


def output_image(memory, cfg):
    """Output lines of pixels (Y, Cb, Cr packed), or None when the window is not fetched."""
    if not window_valid(cfg):
        return None
    picture = decode_window(memory, cfg)
    width, height = output_size(cfg)
    source_width = cfg.win_w * TILE
    source_height = cfg.win_h * TILE
    lines = []
    for oy in range(height):
        line = []
        for ox in range(width):
            sx, sy = source_position(cfg.rot, cfg.flip_h, cfg.flip_v, source_width, source_height, ox, oy)
            cb, cr = picture.chroma[sy // 2][sx // 2]
            line.append(make_pixel(picture.luma[sy][sx], cb, cr))
        lines.append(line)
    return lines


Pair = namedtuple("Pair", "data sof eol")


def image_pairs(lines):
    pairs = []
    for line_number, line in enumerate(lines):
        for first in range(0, len(line), 2):
            data = line[first] | line[first + 1] << 30
            sof = int(line_number == 0 and first == 0)
            eol = int(first == len(line) - 2)
            pairs.append(Pair(data, sof, eol))
    return pairs


def frame_pairs(memory, cfg):
    """The pair stream of one frame; empty when the window breaks a rule."""
    lines = output_image(memory, cfg)
    if lines is None:
        return []
    return image_pairs(lines)


def bad_headers(memory, cfg):
    if not window_valid(cfg):
        return 0
    return decode_window(memory, cfg).bad_headers


# SURFACE ENCODER

@dataclass
class SurfacePicture:
    luma: list                    # [y][x], 8 x rows by 8 x cols
    cb: list                      # [y][x], 4 x rows by 4 x cols
    cr: list

    @staticmethod
    def blank(cols, rows):
        return SurfacePicture(
            [[0] * (cols * TILE) for _ in range(rows * TILE)],
            [[0] * (cols * CHROMA_TILE) for _ in range(rows * CHROMA_TILE)],
            [[0] * (cols * CHROMA_TILE) for _ in range(rows * CHROMA_TILE)],
        )

    @property
    def cols(self):
        return len(self.luma[0]) // TILE

    @property
    def rows(self):
        return len(self.luma) // TILE

    def luma_tile(self, row, col):
        return [self.luma[row * TILE + i // TILE][col * TILE + i % TILE] for i in range(LUMA_SAMPLES)]

    def chroma_tile(self, row, col):
        samples = []
        for pair in range(CHROMA_SAMPLES // 2):
            y = row * CHROMA_TILE + pair // CHROMA_TILE
            x = col * CHROMA_TILE + pair % CHROMA_TILE
            samples += [self.cb[y][x], self.cr[y][x]]
        return samples

    def set_luma_tile(self, row, col, samples):
        for i, value in enumerate(samples):
            self.luma[row * TILE + i // TILE][col * TILE + i % TILE] = value

    def set_chroma_tile(self, row, col, samples):
        for pair in range(CHROMA_SAMPLES // 2):
            y = row * CHROMA_TILE + pair // CHROMA_TILE
            x = col * CHROMA_TILE + pair % CHROMA_TILE
            self.cb[y][x] = samples[2 * pair]
            self.cr[y][x] = samples[2 * pair + 1]


@dataclass(frozen=True)
class TileChoice:
    kind: str                     # "solid", "delta", "raw" or "reserved"
    width: int = 0                # delta width
    base0: int = None             # delta bases; None takes the smallest sample
    base1: int = None
    header: int = 0               # the whole header of a reserved tile


def fit_choice(samples, chroma):
    """The cheapest class that holds the samples exactly."""
    groups = [samples[0::2], samples[1::2]] if chroma else [samples]
    spread = max(max(group) - min(group) for group in groups)
    if spread == 0:
        return TileChoice("solid")
    if spread.bit_length() <= MAX_DELTA_WIDTH:
        return TileChoice("delta", spread.bit_length())
    return TileChoice("raw")


def encode_delta(samples, choice, chroma):
    """Delta payload and bases; a sample of 1023 takes the largest delta, so it saturates where it can."""
    width = choice.width
    if not MIN_DELTA_WIDTH <= width <= MAX_DELTA_WIDTH:
        raise ValueError(f"delta width {width}")
    bases = [choice.base0, choice.base1]
    groups = [samples[0::2], samples[1::2]] if chroma else [samples]
    for number, group in enumerate(groups):
        if bases[number] is None:
            bases[number] = min(group)
    largest = (1 << width) - 1
    payload = 0
    for index, value in enumerate(samples):
        base = bases[index % 2] if chroma else bases[0]
        delta = largest if value == SAMPLE_MAX else value - base
        if not 0 <= delta <= largest or min(SAMPLE_MAX, base + delta) != value:
            raise ValueError(f"sample {value} does not fit base {base} width {width}")
        payload |= delta << (index * width)
    return payload, bases[0], bases[1] if chroma else 0


def encode_tile(samples, choice, chroma, filler=None, junk_fields=False):
    """Header word, payload integer and its beat count for one tile.

    With junk_fields, the header fields that the class does not use carry values from
    filler, so a reader that wrongly uses them is caught.
    """
    def junk(bits):
        return filler.getrandbits(bits) if junk_fields and filler else 0

    spare = junk(6)
    if choice.kind == "solid":
        base0 = samples[0]
        base1 = samples[1] if chroma else junk(10)
        expected = [base0, base1] * (CHROMA_SAMPLES // 2) if chroma else [base0] * LUMA_SAMPLES
        if samples != expected:
            raise ValueError("solid tile is not constant")
        return make_header(MODE_SOLID, junk(4), base0, base1, spare), 0, 0
    if choice.kind == "delta":
        payload, base0, base1 = encode_delta(samples, choice, chroma)
        if not chroma:
            base1 = junk(10)
        header = make_header(MODE_DELTA, choice.width, base0, base1, spare)
        return header, payload, delta_beats(choice.width, chroma)
    if choice.kind == "raw":
        payload = 0
        for index, value in enumerate(samples):
            if not 0 <= value <= SAMPLE_MAX:
                raise ValueError(f"sample {value}")
            payload |= value << (index * SAMPLE_BITS)
        beats = CHROMA_RAW_BEATS if chroma else LUMA_RAW_BEATS
        return make_header(MODE_RAW, junk(4), junk(10), junk(10), spare), payload, beats
    if choice.kind == "reserved":
        if not is_reserved(choice.header):
            raise ValueError(f"header 0x{choice.header:08x} is not reserved")
        if any(samples):
            raise ValueError("a reserved tile decodes as 0")
        return choice.header, 0, 0
    raise ValueError(f"tile class {choice.kind}")


def fill_unused(payload, beats, used_bits, filler):
    """Random bits above the used ones, up to the end of the slot."""
    if filler is None:
        return payload
    total_bits = beats * BEAT_BITS
    return payload | filler.getrandbits(total_bits - used_bits) << used_bits


def encode_plane(memory, plane, tiles, choices, filler, junk_fields):
    rows = len(choices)
    cols = len(choices[0])
    slot_beats = plane.slot // BEAT_BYTES
    for row in range(rows):
        for col in range(cols):
            samples = tiles(row, col)
            header, payload, beats = encode_tile(samples, choices[row][col], plane.chroma, filler, junk_fields)
            memory.write_word(header_address(plane, row, col), header)
            if beats:
                width = choices[row][col].width if choices[row][col].kind == "delta" else SAMPLE_BITS
                used_bits = len(samples) * width
            else:
                used_bits = 0
            memory.write_bits(payload_address(plane, row, col), fill_unused(payload, slot_beats, used_bits, filler), slot_beats)
        for col in range(cols, plane.hdr_pitch // 4):
            memory.write_word(header_address(plane, row, col), filler.getrandbits(32) if filler else 0)


def check_layout(plane, cols):
    if plane.hdr_base % HEADER_ALIGN or plane.hdr_pitch % HEADER_ALIGN:
        raise ValueError("header base and pitch must be multiples of 32 B")
    if plane.pay_base % plane.slot or plane.pay_pitch % plane.slot:
        raise ValueError(f"payload base and pitch must be multiples of {plane.slot} B")
    if plane.hdr_pitch < cols * 4 or plane.pay_pitch < cols * plane.slot:
        raise ValueError("pitch shorter than a surface row")


def encode_surface(memory, cfg, picture, luma_choices, chroma_choices, filler=None, junk_fields=False):
    """Write both planes of the picture, whole surface, at the bases and pitches of cfg.

    The choices are [row][col] tile classes per plane. With a filler (random.Random) the unused
    payload bits, the rest of every slot and the gaps of the header rows are filled with
    random data instead of 0.
    """
    for plane in (cfg.luma(), cfg.chroma()):
        check_layout(plane, picture.cols)
    encode_plane(memory, cfg.luma(), picture.luma_tile, luma_choices, filler, junk_fields)
    encode_plane(memory, cfg.chroma(), picture.chroma_tile, chroma_choices, filler, junk_fields)
