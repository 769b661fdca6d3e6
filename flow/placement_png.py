#!/usr/bin/env python3
# =============================================================================
# placement_png.py : Small placement picture coloured by unit
# =============================================================================

import argparse
import json
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilization  # noqa: E402

# unit colours, matched against the hierarchical cell name in this order
UNITS = [
    ("channelizer", r"channelizer",       (230, 159,   0)),
    ("search",      r"search",            ( 86, 180, 233)),
    ("lanes",       r"lane",              (  0, 158, 115)),
    ("header test", r"header_test|hdr",   (  0, 114, 178)),
    ("link",        r"link",              (213,  94,   0)),
    ("registers",   r"regs|spi",          (204, 121, 167)),
    ("ADC input",   r"adc_input|adc",     (120, 120, 120)),
    ("symbol path", r"symbol_path",       (240, 228,  66)),
    ("SDRAM",       r"sdram",             (150,  60,  30)),
]
OTHER = (40, 40, 40)
SCALE = 4
GRID_X = 128
GRID_Y = 98


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--regions", action="store_true",
                        help="also list the tiles that hold the middle 80 %% of each unit's cells")
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)
    modules = list(design["modules"].values())
    if len(modules) != 1:
        sys.exit("expected one flattened module, found %d" % len(modules))
    cells = modules[0]["cells"]

    width, height = GRID_X * SCALE, GRID_Y * SCALE
    pixels = bytearray([255] * (width * height * 3))
    counts = {name: 0 for name, _, _ in UNITS}
    counts["other"] = 0
    unplaced = 0
    points = {}

    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            unplaced += 1
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit("unparsed BEL name %r" % bel)
        x, y = int(match.group(1)), int(match.group(2))
        colour, unit = OTHER, "other"
        for unit_name, pattern, unit_colour in UNITS:
            if re.search(pattern, name):
                colour, unit = unit_colour, unit_name
                break
        counts[unit] += 1
        points.setdefault(utilization.unit_of(name), []).append((x, y))
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                px, py = x * SCALE + dx, y * SCALE + dy
                if px < width and py < height:
                    offset = (py * width + px) * 3
                    pixels[offset:offset + 3] = bytes(colour)

    write_png(args.png, width, height, pixels)
    for unit, count in counts.items():
        print("%-12s %7d cells" % (unit, count))
    if args.regions:
        print_regions(points)
    if unplaced:
        sys.exit("%d cells have no placement" % unplaced)


def print_regions(points):
    print("%-30s %7s  %-9s  %-9s  %s" % ("Unit", "Cells", "X", "Y", "Centre"))
    for unit in sorted(points, key=utilization.sort_key):
        xs = sorted(x for x, _ in points[unit])
        ys = sorted(y for _, y in points[unit])
        count = len(xs)
        low, high = count // 10, max(count // 10, (9 * count) // 10 - 1)
        print("%-30s %7d  %3d to %3d  %3d to %3d  X%d/Y%d" % (
            unit, count, xs[low], xs[high], ys[low], ys[high], xs[count // 2], ys[count // 2]))


if __name__ == "__main__":
    main()
