#!/usr/bin/env python3
"""Layout picture of xtc_top from the outline list of report_placed.tcl."""

import struct
import sys
import zlib

# Fill colors: macros by master, standard cells by top-level module
MACRO_COLORS = {"xtc_tile": (200, 205, 215), "fakeram_256x128": (235, 200, 150)}
PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207),
    (57, 59, 121), (99, 121, 57), (140, 109, 49), (132, 60, 57), (123, 65, 115),
    (0, 0, 0), (82, 84, 163), (181, 207, 107), (231, 186, 82), (214, 97, 107),
]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    outline_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

    # Read the die, the macros and the cells
    macros, cells, groups = [], [], {}
    with open(outline_file) as outlines:
        for line in outlines:
            kind, name, x0, y0, x1, y1 = line.split()
            box = tuple(float(v) for v in (x0, y0, x1, y1))
            if kind == "die":
                die = box
            elif kind == "macro":
                macros.append((name, box))
            else:
                groups.setdefault(name, len(groups))
                cells.append((name, box))
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(box, color, border=None):
        x0 = max(0, int(box[0] * scale))
        x1 = min(width - 1, max(x0, int(box[2] * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, max(y0, int((die[3] - box[1]) * scale)))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                edge = border and (x in (x0, x1) or y in (y0, y1))
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(border if edge else color)

    # Draw the die edge, the cells and the macros
    fill(die, (255, 255, 255), (0, 0, 0))
    for group, box in cells:
        fill(box, PALETTE[groups[group] % len(PALETTE)])
    for master, box in macros:
        fill(box, MACRO_COLORS.get(master, (220, 220, 220)), (60, 60, 60))

    write_png(png_file, width, height, pixels)
    print(f"picture.py: {png_file}, {width} x {height} pixels, {len(macros)} macros, {len(cells)} cells")
    for group, index in sorted(groups.items(), key=lambda item: item[1]):
        print(f"picture.py: color {PALETTE[index % len(PALETTE)]} {group}")


if __name__ == "__main__":
    main()
