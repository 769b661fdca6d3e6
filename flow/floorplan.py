#!/usr/bin/env python3
# =============================================================================
# floorplan.py : Fixed sites of the block RAMs and multipliers
# =============================================================================
#
# extract: write the DP16KD and MULT18X18D sites of a placed or routed
#          nextpnr netlist as a floorplan file (the generator of
#          constraints/hard_blocks.txt).
# optimize: given one or more placements made with a floorplan, give each
#          block RAM and multiplier the free site of its type that minimises
#          the summed distance to the cells it connects to (nets of at most
#          20 pins) over all those placements: a minimum-cost assignment
#          (Hungarian method). The sites of the device come from
#          flow/hard_sites.py.
# apply:   copy a synthesized netlist with each of those cells given its
#          BEL attribute from the floorplan, which the placer takes as fixed.
#          Fails when a block RAM or multiplier has no site, when a site names
#          a cell that the netlist lacks or of another type, or when a site is
#          given twice. A multiplier that synthesis named after another bit of
#          its product register keeps its site (stable_name).

import argparse
import json
import re
import sys

HARD_BLOCKS = {"DP16KD": r"X\d+/Y\d+/EBR\d", "MULT18X18D": r"X\d+/Y\d+/MULT18_\d"}


def top_module(design):
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        if len(design["modules"]) == 1:
            return list(design["modules"].values())[0]
        sys.exit("floorplan: expected one top module, found %d" % len(tops))
    return tops[0]


def extract(args):
    with open(args.placed) as handle:
        cells = top_module(json.load(handle))["cells"]
    rows = []
    for name, cell in cells.items():
        if cell["type"] not in HARD_BLOCKS:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            sys.exit("floorplan: %s %s is not placed in %s" % (cell["type"], name, args.placed))
        rows.append((cell["type"], bel, name))
    if not rows:
        sys.exit("floorplan: no block RAM or multiplier in %s" % args.placed)
    write_floorplan(args.out, rows, args.source)


def hungarian(cost):
    """Minimum-cost assignment of every row to a distinct column (rows <= columns)."""
    rows, columns = len(cost), len(cost[0])
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = owner[column0]
            delta = infinity
            column1 = 0
            costs = cost[row0 - 1]
            for column in range(1, columns + 1):
                if not used[column]:
                    current = costs[column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[owner[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if owner[column0] == 0:
                break
        while True:
            column1 = way[column0]
            owner[column0] = owner[column1]
            column0 = column1
            if column0 == 0:
                break
    result = [None] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


def bel_xy(bel):
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        sys.exit("floorplan: unparsed BEL name %r" % bel)
    return int(match.group(1)), int(match.group(2))


def optimize(args):
    sites = {kind: [] for kind in HARD_BLOCKS}
    with open(args.sites) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in HARD_BLOCKS or not re.fullmatch(HARD_BLOCKS[fields[0]], fields[1]):
                sys.exit("floorplan: %s line %d does not parse" % (args.sites, number))
            sites[fields[0]].append(fields[1])
    pulls = {}
    kinds = {}
    for path in args.placed:
        with open(path) as handle:
            cells = top_module(json.load(handle))["cells"]
        location = {}
        for name, cell in cells.items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if bel and cell["type"] not in HARD_BLOCKS:
                location[name] = bel_xy(bel)
        users = {}
        for name, cell in cells.items():
            for bits in cell["connections"].values():
                for bit in bits:
                    if isinstance(bit, int):
                        users.setdefault(bit, []).append(name)
        for name, cell in cells.items():
            if cell["type"] not in HARD_BLOCKS:
                continue
            kinds[name] = cell["type"]
            points = pulls.setdefault(name, [])
            for bits in cell["connections"].values():
                for bit in bits:
                    if isinstance(bit, int) and len(users[bit]) <= 20:
                        points.extend(location[other] for other in users[bit] if other in location)
    if not pulls:
        sys.exit("floorplan: no block RAM or multiplier in the placements")
    rows = []
    for kind in HARD_BLOCKS:
        blocks = sorted(name for name in kinds if kinds[name] == kind)
        if len(blocks) > len(sites[kind]):
            sys.exit("floorplan: %d %s cells for %d sites" % (len(blocks), kind, len(sites[kind])))
        coordinates = [bel_xy(site) for site in sites[kind]]
        cost = []
        for name in blocks:
            points = pulls[name]
            cost.append([sum(abs(x - px) + abs(y - py) for px, py in points) for x, y in coordinates])
        choice = hungarian(cost)
        total = sum(cost[i][choice[i]] for i in range(len(blocks)))
        print("floorplan: %d %s cells, summed distance to their connections %d" % (len(blocks), kind, total))
        rows.extend((kind, sites[kind][choice[i]], name) for i, name in enumerate(blocks))
    write_floorplan(args.out, rows, args.source)


def write_floorplan(path, rows, source):
    rows.sort(key=lambda row: (row[0], row[2]))
    with open(path, "w") as handle:
        handle.write("# Generated by flow/floorplan.py; do not edit by hand.\n")
        for line in source:
            handle.write("# %s\n" % line)
        handle.write("# type, site, cell\n")
        for row in rows:
            handle.write("%s %s %s\n" % row)
    print("floorplan: %d sites written to %s" % (len(rows), path))


def read_floorplan(path):
    sites = {}
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split(" ", 2)
            if len(fields) != 3 or fields[0] not in HARD_BLOCKS \
                    or not re.fullmatch(HARD_BLOCKS[fields[0]], fields[1]):
                sys.exit("floorplan: %s line %d does not parse: %r" % (path, number, line))
            kind, bel, name = fields
            if name in sites:
                sys.exit("floorplan: %s line %d gives %s a second site" % (path, number, name))
            if bel in used:
                sys.exit("floorplan: %s line %d gives site %s to %s and %s"
                         % (path, number, bel, used[bel], name))
            sites[name] = (kind, bel)
            used[bel] = name
    if not sites:
        sys.exit("floorplan: %s holds no site" % path)
    return sites


def stable_name(name):
    """A cell's name without the register bit that synthesis names it after.

    yosys names a multiplier whose product is registered after one bit of
    that register ("square_TRELLIS_FF_Q_6_DI_MULT18X18D_P9"), and which bit
    it takes can change when unrelated logic changes."""
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?_DI_", "_TRELLIS_FF_Q_DI_", name)


def apply(args):
    sites = read_floorplan(args.floorplan)
    with open(args.netlist) as handle:
        design = json.load(handle)
    cells = top_module(design)["cells"]
    problems = []
    placed = 0
    # Cells whose names differ from the floorplan's only in the register bit
    # of stable_name() take the sites of those names, group by group, when a
    # group has as many cells left in the netlist as in the floorplan.
    left_cells = {}
    for name, cell in cells.items():
        if cell["type"] in HARD_BLOCKS and name not in sites:
            left_cells.setdefault((cell["type"], stable_name(name)), []).append(name)
    left_sites = {}
    for name, (kind, _) in sites.items():
        if name not in cells:
            left_sites.setdefault((kind, stable_name(name)), []).append(name)
    renamed = {}
    for key, names in left_cells.items():
        old = left_sites.get(key, [])
        if len(old) == len(names):
            for new_name, old_name in zip(sorted(names), sorted(old)):
                renamed[new_name] = old_name
                print("floorplan: %s takes the site of %s (renamed by synthesis)" % (new_name, old_name))
    for name, cell in cells.items():
        if cell["type"] not in HARD_BLOCKS:
            continue
        site_name = renamed.get(name, name)
        if site_name not in sites:
            problems.append("%s %s has no site" % (cell["type"], name))
            continue
        kind, bel = sites[site_name]
        if kind != cell["type"]:
            problems.append("%s is a %s in the netlist and a %s in the floorplan" % (name, cell["type"], kind))
            continue
        cell.setdefault("attributes", {})["BEL"] = bel
        placed += 1
    taken = set(renamed.values())
    for name in sites:
        if name not in cells and name not in taken:
            problems.append("site for %s, which the netlist lacks" % name)
    if problems:
        for problem in problems[:20]:
            print("floorplan: %s" % problem)
        sys.exit("floorplan: FAILED, %d problems; regenerate %s with flow/floorplan.py extract"
                 % (len(problems), args.floorplan))
    if args.out:
        with open(args.out, "w") as handle:
            json.dump(design, handle)
    print("floorplan: %d block RAMs and multipliers on fixed sites" % placed)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("extract")
    one.add_argument("placed")
    one.add_argument("--out", required=True)
    one.add_argument("--source", action="append", default=[], help="comment line naming the source run")
    one.set_defaults(run=extract)
    three = commands.add_parser("optimize")
    three.add_argument("placed", nargs="+")
    three.add_argument("--sites", required=True, help="output of flow/hard_sites.py")
    three.add_argument("--out", required=True)
    three.add_argument("--source", action="append", default=[], help="comment line naming the source runs")
    three.set_defaults(run=optimize)
    two = commands.add_parser("apply")
    two.add_argument("netlist")
    two.add_argument("floorplan")
    two.add_argument("--out", help="constrained netlist; without it the floorplan is only checked")
    two.set_defaults(run=apply)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
