"""Draws a placement dump (cell, type, x, y) as a small PNG, one color per region of the floorplan."""

import json
import struct
import sys
import zlib

SCALE = 4
COLORS = [
    ("pol[0].beam", (220, 60, 60)),
    ("pol[1].beam", (60, 60, 220)),
    ("pol[0].lane", (240, 150, 40)),
    ("pol[1].lane", (40, 170, 200)),
    ("ctrl", (60, 170, 60)),
    ("rx[", (160, 60, 170)),
    ("out_", (120, 80, 40)),
]
OTHER = (120, 120, 120)


def color_of(name):
    for key, rgb in COLORS:
        if key in name:
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    placement = json.load(open(sys.argv[1]))["cells"]
    columns, rows = 127, 96
    width, height = columns * SCALE, rows * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            if row in (10, 34, 58) or row in (22, 46, 70, 82):
                for dy in range(SCALE):
                    for dx in range(SCALE):
                        y, x = row * SCALE + dy, column * SCALE + dx
                        pixels[y][3 * x:3 * x + 3] = [235, 235, 235]
    occupancy = {}
    for name, kind, x, y in placement:
        occupancy.setdefault((x, y), []).append(color_of(name))
    for (x, y), colors in occupancy.items():
        rgb = max(set(colors), key=colors.count)
        for dy in range(1, SCALE):
            for dx in range(1, SCALE):
                py, px = y * SCALE + dy, x * SCALE + dx
                if py < height and px < width:
                    pixels[py][3 * px:3 * px + 3] = list(rgb)
    write_png(sys.argv[2], width, height, pixels)


if __name__ == "__main__":
    main()
