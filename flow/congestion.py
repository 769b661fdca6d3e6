#!/usr/bin/env python3
# =============================================================================
# congestion.py : Where the placer and the router find the design crowded
# =============================================================================
#
# density:  reads the static placer's density dump (--static-dump-density,
#           out_conc_density_<iteration>_<group>.csv in the placer's working
#           folder) and its log, and prints how much of the block RAM group
#           lies on the block RAM rows just before the placer legalises the
#           block RAMs and multipliers, and what that legalisation adds to the
#           wirelength.
# heat:     reads router2's congestion heatmaps (--router2-heatmap PREFIX,
#           PREFIX_congestion_by_coordinate_<i>.csv and
#           PREFIX_congestion_by_net_<i>.csv) with the placed netlist, and
#           prints the units and net families in the most congested tiles;
#           with --png it draws the placement beside the congestion.
#
# Every input must exist and parse; anything else fails.

import argparse
import collections
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_png import OTHER, UNITS, write_png  # noqa: E402

# nextpnr-ecp5 0.11.1 static placer groups, in the order of its overlap line
GROUPS = ["COMB", "FF", "RAM", "MUL"]


def read_grid(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip().rstrip(",")
            if not line:
                continue
            try:
                rows.append([float(value) for value in line.split(",")])
            except ValueError:
                sys.exit("congestion: %s line %d does not parse" % (path, number))
    if not rows:
        sys.exit("congestion: %s is empty" % path)
    return rows


def density(args):
    with open(args.log) as handle:
        log = handle.read()
    legalise = re.findall(r"Strict legalising (\d+) cells\.\.\.\nInfo: HPWL after legalise: ([\d.]+) "
                          r"\(delta: ([\d.-]+)\)", log)
    iterations = [int(value) for value in re.findall(r"Info: iter=(\d+) steplen", log)]
    final = re.findall(r"at iteration #\d+: temp = [\d.]+, timing cost = \d+, wirelen = (\d+)", log)
    if len(legalise) < 2 or not iterations or not final:
        sys.exit("congestion: %s lacks the placer's legalisation, iteration or refinement lines" % args.log)
    # the first legalisation is the block RAMs' and multipliers'; the dump of
    # the iteration before it is the last that the global placer made freely
    ip_iteration = None
    position = log.find("Strict legalising")
    before = re.findall(r"Info: iter=(\d+) steplen", log[:position])
    if before:
        ip_iteration = int(before[-1])
    dumps = glob.glob(os.path.join(args.dump_dir, "out_conc_density_*_2.csv"))
    if not dumps or ip_iteration is None:
        sys.exit("congestion: no density dump of the block RAM group in %s" % args.dump_dir)
    dumped = sorted(int(re.search(r"_(\d+)_2\.csv$", path).group(1)) for path in dumps)
    earlier = [value for value in dumped if value <= ip_iteration]
    if not earlier:
        sys.exit("congestion: no density dump before iteration %d in %s" % (ip_iteration, args.dump_dir))
    pick = max(earlier)
    grid = read_grid(os.path.join(args.dump_dir, "out_conc_density_%d_2.csv" % pick))
    total = sum(sum(row) for row in grid)
    if total <= 0:
        sys.exit("congestion: the block RAM group is empty in the dump of iteration %d" % pick)
    on_rows = sum(sum(grid[y]) for row in args.ram_rows for y in range(row - 1, row + 2) if 0 <= y < len(grid))
    cells, after, delta = legalise[0]
    before_hpwl = float(after) - float(delta)
    print("dump iteration %d (last before the block RAM and multiplier legalisation)" % pick)
    print("block RAM group on rows %s (+-1): %.0f of %.0f (%.0f %%)"
          % (",".join(str(row) for row in args.ram_rows), on_rows, total, 100.0 * on_rows / total))
    print("legalising %s block RAM, multiplier and other fixed-site cells: HPWL %.0f to %.0f (+%.0f %%)"
          % (cells, before_hpwl, float(after), 100.0 * float(delta) / before_hpwl))
    print("logic legalisation: HPWL %.0f (delta %.0f); final wirelength after refinement %s"
          % (float(legalise[-1][1]), float(legalise[-1][2]), final[-1]))


def unit_of(name):
    for pattern, unit in [(r"header_test\.g_lane\[\d\]", "header test lanes"), (r"header_test", "header test"),
                          (r"carriers\[\d\]\.search\.control", "search window control"),
                          (r"carriers\[\d\]\.search", "search other"), (r"channelizer", "channelizer"),
                          (r"symbol_path", "symbol path"), (r"sdram", "SDRAM"), (r"link", "link"),
                          (r"regs|spi", "registers"), (r"clock_monitor", "clock monitor"), (r"adc", "ADC input")]:
        if re.search(pattern, name):
            return unit
    return "other"


def heat(args):
    coordinate = read_grid(args.coordinate)
    with open(args.placed) as handle:
        design = json.load(handle)
    modules = list(design["modules"].values())
    if len(modules) != 1:
        sys.exit("congestion: expected one flattened module in %s" % args.placed)
    tiles = collections.defaultdict(list)
    totals = collections.Counter()
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit("congestion: unparsed BEL name %r" % bel)
        x, y = int(match.group(1)), int(match.group(2))
        tiles[(x, y)].append(name)
        totals[unit_of(name)] += 1
    if not tiles:
        sys.exit("congestion: no placed cell in %s" % args.placed)
    ranked = sorted(((value, x, y) for x, column in enumerate(coordinate) for y, value in enumerate(column)
                     if value > 0), reverse=True)
    total_heat = sum(value for value, _, _ in ranked)
    hot = ranked[:args.tiles]
    share = collections.Counter()
    for value, x, y in hot:
        for name in tiles.get((x, y), []):
            share[unit_of(name)] += value
    weight = sum(share.values())
    print("congestion in the %d most congested tiles: %.0f of %.0f overuse" % (len(hot), sum(v for v, _, _ in hot), total_heat))
    xs = sorted(x for _, x, _ in hot)
    ys = sorted(y for _, _, y in hot)
    print("their X from %d to %d (median %d), Y from %d to %d (median %d)"
          % (xs[len(xs) // 10], xs[9 * len(xs) // 10], xs[len(xs) // 2], ys[len(ys) // 10], ys[9 * len(ys) // 10], ys[len(ys) // 2]))
    print("%-24s %14s %14s" % ("unit", "hot-tile share", "share of cells"))
    cells = sum(totals.values())
    for unit, value in share.most_common():
        print("%-24s %13.1f%% %13.1f%%" % (unit, 100.0 * value / weight, 100.0 * totals[unit] / cells))
    if args.nets:
        families = collections.Counter()
        net_total = 0
        with open(args.nets) as handle:
            for number, line in enumerate(handle, 1):
                name, _, value = line.rstrip("\n").rpartition(",")
                if not name:
                    sys.exit("congestion: %s line %d does not parse" % (args.nets, number))
                net_total += int(value)
                families[unit_of(name)] += int(value)
        print("overuse by the unit that the net's name belongs to:")
        for unit, value in families.most_common():
            print("  %-22s %5.1f%%" % (unit, 100.0 * value / net_total))
    if args.png:
        scale, width, height = 4, 128, 98
        image_width = 2 * width * scale
        pixels = bytearray([255] * (image_width * height * scale * 3))

        def put(px, py, colour):
            for dy in range(scale - 1):
                for dx in range(scale - 1):
                    offset = ((py * scale + dy) * image_width + px * scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(colour)

        for (x, y), names in tiles.items():
            votes = collections.Counter()
            for name in names:
                colour = OTHER
                for _, pattern, unit_colour in UNITS:
                    if re.search(pattern, name):
                        colour = unit_colour
                        break
                votes[colour] += 1
            put(x, y, votes.most_common(1)[0][0])
        peak = ranked[0][0] if ranked else 1.0
        for value, x, y in ranked:
            fade = int(255 * (1.0 - value / peak) ** 0.5)
            put(width + x, y, (255, fade, fade))
        write_png(args.png, image_width, height * scale, pixels)
        print("picture written to %s" % args.png)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("density")
    one.add_argument("dump_dir")
    one.add_argument("--log", required=True)
    one.add_argument("--ram-rows", type=int, nargs="+", default=[22, 46, 70, 82],
                     help="Y of the block RAM rows of the LFE5U-85F")
    one.set_defaults(run=density)
    two = commands.add_parser("heat")
    two.add_argument("placed")
    two.add_argument("coordinate")
    two.add_argument("--nets")
    two.add_argument("--tiles", type=int, default=300)
    two.add_argument("--png")
    two.set_defaults(run=heat)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
