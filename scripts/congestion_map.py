#!/usr/bin/env python3
"""Congestion map"""

import argparse
import csv
import struct
import sys
import zlib

WHITE = (255, 255, 255)
MEMORY = (196, 208, 226)
OUTLINE = (24, 60, 160)
COLUMN = (0, 140, 90)
HOT_LOW = (255, 190, 60)
HOT_HIGH = (200, 0, 0)


def blend(low, high, share):
    return tuple(round(a + (b - a) * share) for a, b in zip(low, high))


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_png(path, pixels, width, height):
    raw = bytearray()
    for y in range(height):
        raw.append(0)
        raw.extend(pixels[y * width * 3:(y + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stem", help="path of the tables without .gcells.csv and the like")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    parser.add_argument("--full", type=float, default=4.0, help="gcell overflow drawn in the deepest red")
    args = parser.parse_args()

    gcells = read_rows(args.stem + ".gcells.csv")
    regions = read_rows(args.stem + ".regions.csv")
    memories = read_rows(args.stem + ".memories.csv")
    if not gcells or not regions or not memories:
        sys.exit("congestion_map: empty table under " + args.stem)

    # Grid size and the um to pixel mapping
    columns = max(int(row["x"]) for row in gcells) + 1
    rows = max(int(row["y"]) for row in gcells) + 1
    width = columns * args.scale
    height = rows * args.scale
    die_ux = max(float(row["ux"]) for row in gcells)
    die_uy = max(float(row["uy"]) for row in gcells)
    pixels = bytearray(WHITE * (width * height))

    def to_pixel(x, y):
        px = min(width - 1, max(0, round(x / die_ux * width)))
        py = min(height - 1, max(0, round((die_uy - y) / die_uy * height)))
        return px, py

    def fill(x0, y0, x1, y1, color):
        for y in range(y0, y1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(color) * (x1 - x0)

    def box(lx, ly, ux, uy, color, thick=1):
        x0, y1 = to_pixel(lx, ly)
        x1, y0 = to_pixel(ux, uy)
        fill(x0, y0, x1 + 1, y0 + thick, color)
        fill(x0, y1 - thick + 1, x1 + 1, y1 + 1, color)
        fill(x0, y0, x0 + thick, y1 + 1, color)
        fill(x1 - thick + 1, y0, x1 + 1, y1 + 1, color)

    # Draw cell density in grey, memories, then overflowing gcells
    for row in gcells:
        area = (float(row["ux"]) - float(row["lx"])) * (float(row["uy"]) - float(row["ly"]))
        density = min(1.0, float(row["cell_um2"]) / area) if area > 0 else 0.0
        if density > 0:
            x = int(row["x"]) * args.scale
            y = (rows - 1 - int(row["y"])) * args.scale
            fill(x, y, x + args.scale, y + args.scale, blend(WHITE, (60, 60, 60), density))
    for row in memories:
        x0, y1 = to_pixel(float(row["lx"]), float(row["ly"]))
        x1, y0 = to_pixel(float(row["ux"]), float(row["uy"]))
        fill(x0, y0, x1, y1, MEMORY)
    hot = 0
    for row in gcells:
        overflow = max(float(row["layer_overflow"]), float(row["edge_overflow"]))
        if overflow > 0:
            hot += 1
            x = int(row["x"]) * args.scale
            y = (rows - 1 - int(row["y"])) * args.scale
            fill(x, y, x + args.scale, y + args.scale, blend(HOT_LOW, HOT_HIGH, min(1.0, overflow / args.full)))

    # Outline the regions, the center column thicker
    for row in regions:
        color = COLUMN if row["region"] == "center_column" else OUTLINE
        thick = 2 if row["region"] == "center_column" else 1
        box(float(row["lx"]), float(row["ly"]), float(row["ux"]), float(row["uy"]), color, thick)

    write_png(args.png, pixels, width, height)
    print(f"congestion_map: {args.png}, {width} x {height} pixels, {hot} overflowing gcells")


if __name__ == "__main__":
    main()
