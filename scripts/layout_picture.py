"""Draws a placement picture (PNG) from the boxes that layout_boxes.tcl writes.

Usage: python3 layout_picture.py BOXES OUTPUT.png [WIDTH]
Standard cells are coloured by the unit they belong to (the first part of their name),
macros are dark grey, pins black.
"""

import struct
import sys
import zlib

UNIT_COLOURS = {
    "u_walker": (230, 159, 0),
    "u_return_buffer": (86, 180, 233),
    "u_luma_desc_fifo": (240, 228, 66),
    "u_chroma_desc_fifo": (240, 228, 66),
    "u_luma_decoder": (0, 158, 115),
    "u_chroma_decoder": (0, 114, 178),
    "u_luma_rotation": (213, 94, 0),
    "u_chroma_rotation": (204, 121, 167),
    "u_upsampler": (150, 80, 200),
    "u_output": (120, 40, 40),
    "u_frame_ctrl": (100, 100, 255),
    "u_apb_regs": (40, 160, 40),
}
OTHER = (170, 170, 170)
MACRO = (70, 70, 70)
BACKGROUND = (255, 255, 255)
CORE = (245, 245, 245)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    source, output = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    records = [line.split() for line in open(source) if line.strip()]
    die = next([float(value) for value in record[1:5]] for record in records if record[0] == "die")
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int(round((box[2] - die[0]) * scale))))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int(round((die[3] - box[1]) * scale))))
        for y in range(y0, y1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    for record in records:
        if record[0] == "core":
            fill([float(value) for value in record[1:5]], CORE)
    for kind, colour in (("cell", None), ("macro", MACRO), ("pin", (0, 0, 0))):
        for record in records:
            if record[0] == kind:
                unit = record[5] if len(record) > 5 else ""
                fill([float(value) for value in record[1:5]], colour or UNIT_COLOURS.get(unit, OTHER))
    write_png(output, width, height, pixels)


if __name__ == "__main__":
    main()
