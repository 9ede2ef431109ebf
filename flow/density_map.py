#!/usr/bin/env python3
"""Placement density map as a PNG, from the bins that the layout step writes (density.csv).

Each bin is drawn as a square: dark blue is empty, green about 40%, yellow 60% and red 80% and more.
Bins without rows (macros and their halos) stay black. A colour bar from 0 to 100% runs along the bottom,
with white marks at 20% steps.
"""

import argparse
import csv
import struct
import zlib

STOPS = [(0.0, (20, 30, 120)), (0.4, (40, 170, 70)), (0.6, (240, 220, 40)), (0.8, (220, 40, 30)),
         (1.0, (150, 0, 40))]


def colour(value):
    value = max(0.0, min(1.0, value))
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bins", help="density.csv")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=6, help="pixels per bin")
    args = parser.parse_args()

    with open(args.bins) as handle:
        rows = [(float(r["x_um"]), float(r["y_um"]), float(r["density"])) for r in csv.DictReader(handle)]
    xs = sorted({x for x, _, _ in rows})
    ys = sorted({y for _, y, _ in rows})
    step = min(b - a for a, b in zip(xs, xs[1:])) if len(xs) > 1 else 1.0
    columns = round((xs[-1] - xs[0]) / step) + 1
    lines = round((ys[-1] - ys[0]) / step) + 1
    bar = 3
    width, height = columns * args.scale, (lines + bar + 1) * args.scale
    pixels = bytearray(width * height * 3)
    for x, y, density in rows:
        column = round((x - xs[0]) / step)
        line = lines - 1 - round((y - ys[0]) / step)
        rgb = colour(density)
        for dy in range(args.scale):
            start = ((line * args.scale + dy) * width + column * args.scale) * 3
            pixels[start:start + args.scale * 3] = bytes(rgb) * args.scale
    for px in range(width):
        rgb = colour(px / (width - 1))
        tick = any(abs(px - round(width * mark / 5)) < 2 for mark in range(1, 5))
        for py in range((lines + 1) * args.scale, height):
            start = (py * width + px) * 3
            pixels[start:start + 3] = bytes((255, 255, 255) if tick else rgb)
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
