#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : heat map and space totals of global-route overflow
# ============================================================================
"""Reads the router's congestion report (one entry a crowded gcell, with its
capacity, usage and box) and a list of macro boxes (name x1 y1 x2 y2 in um),
and writes a PNG heat map with the macro outlines and a table of the overflow
in each space of the top: bands, channels, the strip and the area over the
macros. Fails on an empty or unparsed report."""

import re
import struct
import sys
import zlib


def read_report(path):
    entries = []
    comment = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("comment:"):
                match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
                if not match:
                    sys.exit(f"congestion_map: unparsed line: {line}")
                comment = int(match.group(3))
            elif line.startswith("bbox"):
                match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if not match or comment is None:
                    sys.exit(f"congestion_map: unparsed line: {line}")
                x1, y1, x2, y2 = map(float, match.groups())
                entries.append(((x1 + x2) / 2, (y1 + y2) / 2, comment))
                comment = None
    if not entries:
        sys.exit(f"congestion_map: no entries in {path}")
    return entries


def read_macros(path):
    macros = []
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"congestion_map: unparsed macro line: {line.strip()}")
            macros.append((fields[0], *map(float, fields[1:])))
    if not macros:
        sys.exit(f"congestion_map: no macros in {path}")
    return macros


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: congestion_map.py REPORT MACROS DIE_W,DIE_H OUT.png")
    entries = read_report(sys.argv[1])
    macros = read_macros(sys.argv[2])
    die_w, die_h = map(float, sys.argv[3].split(","))
    scale = 2.0
    width, height = int(die_w * scale), int(die_h * scale)

    # Overflow per pixel, in tracks
    grid = [[0] * width for _ in range(height)]
    for x, y, overflow in entries:
        column = min(width - 1, int(x * scale))
        row = min(height - 1, height - 1 - int(y * scale))
        grid[row][column] += overflow
    peak = max(max(row) for row in grid) or 1

    pixels = []
    for row in grid:
        line = []
        for value in row:
            level = int(255 * min(1.0, value / peak) ** 0.5) if value else 0
            line += [level, 0, 40 if not value else 0] if value else [24, 24, 24]
        pixels.append(line)

    # Macro outlines
    for name, x1, y1, x2, y2 in macros:
        colour = [90, 160, 255] if "tile" in name else [90, 220, 120]
        left, right = int(x1 * scale), min(width - 1, int(x2 * scale))
        top, bottom = height - 1 - int(y2 * scale), height - 1 - int(y1 * scale)
        for column in range(left, right + 1):
            for row in (top, bottom):
                pixels[row][3 * column:3 * column + 3] = colour
        for row in range(top, bottom + 1):
            for column in (left, right):
                pixels[row][3 * column:3 * column + 3] = colour
    write_png(sys.argv[4], width, height, pixels)

    # Totals: over a macro, else by the rows' gaps
    def space(x, y):
        for name, x1, y1, x2, y2 in macros:
            if x1 <= x <= x2 and y1 <= y <= y2:
                return "over tiles" if "tile" in name else "over SRAMs"
        tiles = [m for m in macros if "tile" in m[0]]
        rows = sorted({round(m[2], 1) for m in tiles})
        tops = sorted({round(m[4], 1) for m in tiles})
        if y < rows[0]:
            return "south band"
        if y > tops[-1]:
            return "north band"
        if tops[0] < y < rows[1]:
            return "south channel"
        if tops[1] < y < rows[2]:
            return "north channel"
        north_end = max(m[3] for m in tiles if round(m[2], 1) == rows[2])
        if y > rows[2] and x > north_end:
            return "strip"
        return "gaps within rows"

    totals = {}
    for x, y, overflow in entries:
        key = space(x, y)
        totals[key] = totals.get(key, 0) + overflow
    print(f"{'space':<18} {'overflow':>9}")
    for key, value in sorted(totals.items(), key=lambda item: -item[1]):
        print(f"{key:<18} {value:>9}")
    print(f"{'total':<18} {sum(totals.values()):>9}")


if __name__ == "__main__":
    main()
