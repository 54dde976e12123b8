#!/usr/bin/env python3
"""Congestion map"""

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="GCell capacity and usage by layer, as CSV")
parser.add_argument("--out", required=True, help="PNG with one panel a layer")
parser.add_argument("--scale", type=int, default=1, help="pixels a GCell")
args = parser.parse_args()

# Read the GCell map
layers = {}
try:
    with open(args.map, newline="") as handle:
        for row in csv.DictReader(handle):
            grid = layers.setdefault(row["layer"], {})
            grid[(int(row["column"]), int(row["row"]))] = (int(row["capacity"]), int(row["usage"]))
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL input: cannot read {args.map}: {error}")
    sys.exit(1)
if not layers:
    print(f"FAIL input: {args.map} holds no GCell")
    sys.exit(1)


def colour(capacity, usage):
    """Blue when free, red when full, white when over."""
    if capacity <= 0:
        return (40, 40, 40)
    ratio = usage / capacity
    if ratio > 1.0:
        return (255, 255, 255)
    if ratio < 0.5:
        return (0, int(510 * ratio), 255 - int(510 * ratio))
    return (int(510 * (ratio - 0.5)), 255 - int(510 * (ratio - 0.5)), 0)


# Lay the panels out three a row, north up
names = sorted(layers)
columns = 1 + max(column for grid in layers.values() for column, _ in grid)
rows = 1 + max(row for grid in layers.values() for _, row in grid)
gap = 8
across = min(3, len(names))
down = (len(names) + across - 1) // across
panel_width = columns * args.scale
panel_height = rows * args.scale
width = across * panel_width + (across - 1) * gap
height = down * panel_height + (down - 1) * gap
pixels = bytearray(b"\x00" * (width * height * 3))
for index, name in enumerate(names):
    left = (index % across) * (panel_width + gap)
    top = (index // across) * (panel_height + gap)
    for (column, row), (capacity, usage) in layers[name].items():
        red, green, blue = colour(capacity, usage)
        for dy in range(args.scale):
            y = top + panel_height - 1 - (row * args.scale + dy)
            for dx in range(args.scale):
                offset = (y * width + left + column * args.scale + dx) * 3
                pixels[offset:offset + 3] = bytes((red, green, blue))

# Write the PNG
raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"congestion: wrote {args.out}, panels {' '.join(names)} in rows of {across}")
