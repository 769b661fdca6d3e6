#!/usr/bin/env python3
# =============================================================================
# floorplan.py : Fixed sites of the block RAMs and multipliers
# =============================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilization  # noqa: E402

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


# -----------------------------------------------------------------------------
# Floorplan file
# -----------------------------------------------------------------------------

# A line gives one block its site by type, instance and rank. The rank orders
# the blocks of one type in one instance by name, and the name is the one
# that synthesis gave when the floorplan was made.
COLUMNS = ("type", "site", "instance", "rank", "cell")


def split_name(name):
    """Instance path and local name of a flattened cell name.

    A block RAM is named after its memory and slice ("fifo.memory.0.0"), a
    multiplier after a net of its own instance ("detector.threshold_y_MULT18X18D_B9")."""
    base = re.sub(r"(\.\d+)+$", "", name)
    if "." not in base:
        return "-", name
    instance = base.rsplit(".", 1)[0]
    return instance, name[len(instance) + 1:]


def unit_of(instance):
    """The unit of an instance, as flow/utilization.py counts it."""
    return utilization.unit_of(instance + ".cell") if instance != "-" else "(top)"


def stable_name(name):
    """A cell's name without the register bit that synthesis names it after.

    yosys names a multiplier whose product is registered after one bit of
    that register ("square_TRELLIS_FF_Q_6_DI_MULT18X18D_P9"), and which bit
    it takes can change when unrelated logic changes."""
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?_DI_", "_TRELLIS_FF_Q_DI_", name)


def rank_order(local):
    return (stable_name(local), local)


def write_floorplan(path, rows, source):
    """Write (type, site, full cell name) rows with their instance and rank."""
    groups = {}
    for kind, bel, name in rows:
        instance, local = split_name(name)
        groups.setdefault((kind, instance), []).append((local, bel))
    lines = []
    for (kind, instance), members in groups.items():
        members.sort(key=lambda member: rank_order(member[0]))
        for rank, (local, bel) in enumerate(members):
            lines.append((kind, bel, instance, str(rank), local))
    lines.sort(key=lambda line: (line[0], line[2], int(line[3])))
    header = ("# " + COLUMNS[0],) + COLUMNS[1:]
    widths = [max(len(line[i]) for line in lines + [header]) for i in range(4)]
    with open(path, "w") as handle:
        handle.write("# Generated by flow/floorplan.py; do not edit by hand.\n")
        for line in source:
            handle.write("# %s\n" % line)
        for line in [header] + lines:
            handle.write("  ".join(line[i].ljust(widths[i]) for i in range(4)) + "  " + line[4] + "\n")
    print("floorplan: %d sites written to %s" % (len(lines), path))


def read_floorplan(path):
    """Entries keyed by (type, instance, rank), each with its site and cell name."""
    entries = {}
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or fields[0] not in HARD_BLOCKS \
                    or not re.fullmatch(HARD_BLOCKS[fields[0]], fields[1]) or not fields[3].isdigit():
                sys.exit("floorplan: %s line %d does not parse as type, site, instance, rank, cell: %r"
                         % (path, number, line))
            kind, bel, instance, rank, local = fields
            key = (kind, instance, int(rank))
            if key in entries:
                sys.exit("floorplan: %s line %d gives %s %s rank %s a second site" % (path, number, kind, instance, rank))
            if bel in used:
                sys.exit("floorplan: %s line %d gives site %s to %s and %s %s rank %s"
                         % (path, number, bel, used[bel], kind, instance, rank))
            entries[key] = {"site": bel, "local": local}
            used[bel] = "%s %s rank %s" % (kind, instance, rank)
    if not entries:
        sys.exit("floorplan: %s holds no site" % path)
    return entries


def convert(args):
    """Rewrite a floorplan of (type, site, cell) lines in the current format."""
    rows = []
    source = []
    with open(args.old) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                text = line[1:].strip()
                if text and not text.startswith("Generated by flow/floorplan.py") and text != "type, site, cell":
                    source.append(text)
                continue
            if not line:
                continue
            fields = line.split(" ")
            if len(fields) != 3 or fields[0] not in HARD_BLOCKS or not re.fullmatch(HARD_BLOCKS[fields[0]], fields[1]):
                sys.exit("floorplan: %s line %d does not parse as type, site, cell: %r" % (args.old, number, line))
            rows.append(tuple(fields))
    source.append("converted by flow/floorplan.py convert from the format type, site, cell")
    write_floorplan(args.out, rows, source)


# -----------------------------------------------------------------------------
# Apply
# -----------------------------------------------------------------------------

def inject(cells, fault):
    """Planted netlist changes for the pack stage's own checks."""
    instances = {}
    for name, cell in cells.items():
        if cell["type"] == "MULT18X18D":
            instance, local = split_name(name)
            instances.setdefault(instance, []).append(local)
    shared = sorted(instance for instance, members in instances.items() if len(members) > 1)
    if not shared:
        sys.exit("floorplan: no instance with two multipliers to plant %s on" % fault)
    instance = shared[0]
    victim = "%s.%s" % (instance, max(instances[instance], key=rank_order))
    if fault == "rename":
        # The last multiplier of its instance takes a name that sorts first,
        # so rank alone would give it a neighbour's site.
        new_name = "%s.aaa_renamed_MULT18X18D_P9" % instance
        cells[new_name] = cells.pop(victim)
    elif fault == "extra":
        new_name = "%s.extra_MULT18X18D_B9" % instance
        cells[new_name] = json.loads(json.dumps(cells[victim]))
    print("floorplan: planted %s: %s -> %s" % (fault, victim, new_name))
    return victim, new_name


def apply(args):
    entries = read_floorplan(args.floorplan)
    with open(args.netlist) as handle:
        design = json.load(handle)
    cells = top_module(design)["cells"]
    planted = inject(cells, args.inject) if args.inject else None

    # blocks of the netlist and of the floorplan, unit by unit
    netlist_units = {}
    for name, cell in cells.items():
        if cell["type"] in HARD_BLOCKS:
            instance, local = split_name(name)
            netlist_units.setdefault((cell["type"], unit_of(instance)), []).append((instance, local, name))
    floorplan_units = {}
    for (kind, instance, rank), entry in entries.items():
        floorplan_units.setdefault((kind, unit_of(instance)), []).append((instance, rank, entry))

    problems = []
    for key in sorted(set(netlist_units) | set(floorplan_units)):
        have, want = len(netlist_units.get(key, [])), len(floorplan_units.get(key, []))
        if have != want:
            problems.append("unit %s has %d %s cells in the netlist and %d in the floorplan"
                            % (key[1], have, key[0], want))
    if problems:
        for problem in problems:
            print("floorplan: %s" % problem)
        sys.exit("floorplan: FAILED, the count of blocks of %d unit(s) changed; regenerate %s with make floorplan"
                 " (about 75 minutes)" % (len(problems), args.floorplan))

    placed = {}
    moved = 0
    for key in sorted(netlist_units):
        blocks = netlist_units[key]
        sites = floorplan_units[key]

        # same instance and name
        by_name = {(instance, entry["local"]): entry for instance, _, entry in sites}
        left_blocks = []
        for instance, local, name in blocks:
            entry = by_name.pop((instance, local), None)
            if entry:
                placed[name] = entry["site"]
            else:
                left_blocks.append((instance, local, name))
        taken = set(placed.values())
        left_sites = [(instance, rank, entry) for instance, rank, entry in sites if entry["site"] not in taken]

        # renamed blocks take the free sites of their instance by rank, then
        # of their unit, when synthesis named them after a net of a sibling
        for scope in (lambda instance: instance, lambda instance: key[1]):
            groups = {}
            for block in left_blocks:
                groups.setdefault(scope(block[0]), [[], []])[0].append(block)
            for site in left_sites:
                groups.setdefault(scope(site[0]), [[], []])[1].append(site)
            left_blocks, left_sites = [], []
            for group_blocks, group_sites in groups.values():
                if len(group_blocks) != len(group_sites):
                    left_blocks.extend(group_blocks)
                    left_sites.extend(group_sites)
                    continue
                group_blocks.sort(key=lambda block: (block[0], rank_order(block[1])))
                group_sites.sort(key=lambda site: (site[0], site[1]))
                for (_, _, name), (instance, rank, entry) in zip(group_blocks, group_sites):
                    placed[name] = entry["site"]
                    moved += 1
                    print("floorplan: %s takes the site %s of %s %s rank %d (%s)"
                          % (name, entry["site"], key[0], instance, rank, entry["local"]))
        for _, _, name in left_blocks:
            problems.append("%s %s has no site" % (key[0], name))

    if problems:
        for problem in problems[:20]:
            print("floorplan: %s" % problem)
        sys.exit("floorplan: FAILED, %d problems; regenerate %s with make floorplan (about 75 minutes)"
                 % (len(problems), args.floorplan))
    if planted and args.inject == "rename":
        instance, local = split_name(planted[0])
        kind = cells[planted[1]]["type"]
        old_site = [entry["site"] for (entry_kind, entry_instance, _), entry in entries.items()
                    if (entry_kind, entry_instance, entry["local"]) == (kind, instance, local)]
        if old_site != [placed.get(planted[1])]:
            sys.exit("floorplan: FAILED, the renamed %s is on %s instead of its own site %s"
                     % (planted[1], placed.get(planted[1]), old_site))
    for name, bel in placed.items():
        cells[name].setdefault("attributes", {})["BEL"] = bel
    if args.out:
        with open(args.out, "w") as handle:
            json.dump(design, handle)
    print("floorplan: %d block RAMs and multipliers on fixed sites, %d of them by rank after a rename"
          % (len(placed), moved))


def summary(args):
    """Sites of each unit, by row, as the floorplan document lists them."""
    entries = read_floorplan(args.floorplan)
    rows = {}
    for (kind, instance, _), entry in entries.items():
        x, y = bel_xy(entry["site"])
        rows.setdefault((unit_of(instance), kind), []).append((y, x))
    lines = [("Unit", "Type", "Blocks", "Rows (blocks)", "Columns")]
    for (unit, kind), sites in sorted(rows.items(), key=lambda item: (utilization.sort_key(item[0][0]), item[0][1])):
        count = collections.Counter(y for y, _ in sites)
        xs = [x for _, x in sites]
        lines.append((unit, kind, str(len(sites)), ", ".join("Y%d (%d)" % (y, count[y]) for y in sorted(count)),
                      "X%d to X%d" % (min(xs), max(xs))))
    widths = [max(len(line[i]) for line in lines) for i in range(4)]
    for line in lines:
        print("  ".join(line[i].ljust(widths[i]) for i in range(4)) + "  " + line[4])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("extract", help="sites of a placed netlist as a floorplan")
    one.add_argument("placed")
    one.add_argument("--out", required=True)
    one.add_argument("--source", action="append", default=[], help="comment line naming the source run")
    one.set_defaults(run=extract)
    three = commands.add_parser("optimize", help="minimum-distance sites over several placements")
    three.add_argument("placed", nargs="+")
    three.add_argument("--sites", required=True, help="output of flow/hard_sites.py")
    three.add_argument("--out", required=True)
    three.add_argument("--source", action="append", default=[], help="comment line naming the source runs")
    three.set_defaults(run=optimize)
    two = commands.add_parser("apply", help="check a floorplan against a netlist and fix the sites")
    two.add_argument("netlist")
    two.add_argument("floorplan")
    two.add_argument("--out", help="constrained netlist; without it the floorplan is only checked")
    two.add_argument("--inject", choices=("rename", "extra"),
                     help="planted change of the netlist: rename one multiplier, or add one to its unit")
    two.set_defaults(run=apply)
    four = commands.add_parser("convert", help="rewrite a floorplan of type, site, cell lines")
    four.add_argument("old", help="floorplan of type, site, cell lines")
    four.add_argument("--out", required=True)
    four.set_defaults(run=convert)
    five = commands.add_parser("summary", help="sites of each unit by row")
    five.add_argument("floorplan")
    five.set_defaults(run=summary)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
