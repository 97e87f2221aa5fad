#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import struct
import sys
import zlib

UNITS = [
    (re.compile(r"^\\?inflate\[(\d+)\]\."), "inflate"),
    (re.compile(r"^\\?column\[(\d+)\]\.lane\."), "lane"),
    (re.compile(r"^\\?column\[(\d+)\]\.predicate\."), "predicate"),
    (re.compile(r"^\\?scheduler\."), "scheduler"),
    (re.compile(r"^\\?packer\."), "packer"),
    (re.compile(r"^\\?receive\."), "receive"),
    (re.compile(r"^\\?transmit\."), "transmit"),
]

COLOURS = {
    "inflate": [(230, 80, 60), (240, 140, 40), (200, 60, 140), (250, 190, 60), (170, 70, 50), (240, 110, 150)],
    "lane": [(50, 110, 220), (60, 170, 230), (40, 80, 160), (110, 150, 250)],
    "predicate": [(60, 180, 90)] * 4,
    "scheduler": [(150, 90, 200)],
    "packer": [(30, 160, 150)],
    "receive": [(120, 120, 40)],
    "transmit": [(180, 180, 60)],
    "link": [(150, 150, 50)],
    "other": [(150, 150, 150)],
}


FOLDERS = {"rtl/inflate": "inflate", "rtl/lane": "lane", "rtl/pred": "predicate", "rtl/sched": "scheduler",
           "rtl/pack": "packer", "rtl/link": "link"}


def unit_of(name, source):
    for pattern, unit in UNITS:
        match = pattern.match(name)
        if match:
            index = int(match.group(1)) if match.groups() else 0
            return unit, index
    # cells renamed by synthesis keep their source file
    for folder, unit in FOLDERS.items():
        if source.startswith(folder + "/"):
            return unit, 0
    return "other", 0


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    tiles = collections.defaultdict(collections.Counter)
    cells = collections.defaultdict(collections.Counter)
    rams = set()
    width = height = 0
    rows = 0
    for row in csv.DictReader(open(args.csv)):
        x, y = int(row["x"]), int(row["y"])
        width, height = max(width, x + 1), max(height, y + 1)
        rows += 1
        if row["type"] == "DP16KD":
            rams.add((x, y))
        if row["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
            unit = unit_of(row["name"], row["source"])
            tiles[(x, y)][unit] += 1
            cells[unit[0]][row["type"]] += 1
    if rows == 0:
        print("draw_placement: no placed cells in the dump", file=sys.stderr)
        sys.exit(1)

    scale = args.scale
    pixel_width, pixel_height = width * scale, height * scale
    pixels = bytearray([255] * pixel_width * pixel_height * 3)
    for (x, y), units in tiles.items():
        (unit, index), _ = units.most_common(1)[0]
        colour = COLOURS[unit][index % len(COLOURS[unit])]
        if (x, y) in rams:
            colour = tuple(value // 2 for value in colour)
        for dy in range(scale):
            for dx in range(scale):
                offset = ((y * scale + dy) * pixel_width + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(args.png, pixel_width, pixel_height, pixels)

    print(f"{'unit':<10} {'COMB':>7} {'FF':>7} {'DP16KD':>6}")
    for unit, types in sorted(cells.items()):
        print(f"{unit:<10} {types['TRELLIS_COMB']:>7} {types['TRELLIS_FF']:>7} {types['DP16KD']:>6}")


if __name__ == "__main__":
    main()
