#!/usr/bin/env python3
"""Draw the global router's congestion report as a PNG heat map.

Reads the report that global_route writes with -congestion_report_file (one
entry per overflowing gcell edge: its kind, capacity, usage, overflow and
box), sums the overflow per pixel, and draws horizontal overflow in red and
vertical overflow in blue, brighter with more overflow. Outlines given with
--box (macros, regions) are drawn in grey. Uses only the standard library.

    congestion_map.py REPORT OUT.png --die W,H [--scale UM_PER_PIXEL] [--box X0,Y0,X1,Y1 ...]

It fails on an entry that it can't parse and on a report with no entries.
"""

import argparse
import re
import struct
import sys
import zlib

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"(?:.*\n)*?"
    r"\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
)


def parse(text):
    entries = []
    for match in ENTRY.finditer(text):
        kind, _capacity, _usage, overflow, x0, y0, x1, y1 = match.groups()
        entries.append((kind, int(overflow), float(x0), float(y0), float(x1), float(y1)))
    expected = text.count("violation type:")
    if expected != len(entries):
        sys.exit(f"congestion_map: parsed {len(entries)} of {expected} entries")
    if not entries:
        sys.exit("congestion_map: the report has no entries")
    return entries


def png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--die", required=True, help="die width and height in um, W,H")
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    parser.add_argument("--box", action="append", default=[], help="outline X0,Y0,X1,Y1 in um")
    args = parser.parse_args()

    die_w, die_h = (float(v) for v in args.die.split(","))
    width = int(die_w / args.scale) + 1
    height = int(die_h / args.scale) + 1
    horizontal = [[0] * width for _ in range(height)]
    vertical = [[0] * width for _ in range(height)]
    with open(args.report) as handle:
        entries = parse(handle.read())
    for kind, overflow, x0, y0, x1, y1 in entries:
        grid = horizontal if kind == "Horizontal" else vertical
        for py in range(int(y0 / args.scale), min(height, int(y1 / args.scale) + 1)):
            for px in range(int(x0 / args.scale), min(width, int(x1 / args.scale) + 1)):
                grid[py][px] += overflow

    def level(value):
        return 0 if value == 0 else min(255, 90 + 55 * value)

    rows = []
    for py in range(height - 1, -1, -1):
        row = []
        for px in range(width):
            red = level(horizontal[py][px])
            blue = level(vertical[py][px])
            row += [red, 0, blue] if red or blue else [255, 255, 255]
        rows.append(row)
    for box in args.box:
        x0, y0, x1, y1 = (float(v) / args.scale for v in box.split(","))
        for px in range(int(x0), min(width, int(x1) + 1)):
            for py in (int(y0), int(y1)):
                if 0 <= py < height:
                    rows[height - 1 - py][3 * px:3 * px + 3] = [128, 128, 128]
        for py in range(int(y0), min(height, int(y1) + 1)):
            for px in (int(x0), int(x1)):
                if 0 <= px < width:
                    rows[height - 1 - py][3 * px:3 * px + 3] = [128, 128, 128]
    png(args.out, width, height, rows)
    total_h = sum(e[1] for e in entries if e[0] == "Horizontal")
    total_v = sum(e[1] for e in entries if e[0] == "Vertical")
    print(f"congestion_map: {len(entries)} entries, overflow {total_h} horizontal and {total_v} vertical, {args.out}")


if __name__ == "__main__":
    main()
