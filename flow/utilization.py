#!/usr/bin/env python3
# =============================================================================
# utilization.py : Logic, flops, block RAMs and multipliers by unit
# =============================================================================

import argparse
import collections
import json
import re
import sys

COLUMNS = ["LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
HEADINGS = ["LUT4", "CCU2C", "Flops", "DP16KD", "MULT18X18D"]

# Units below these instances are counted one by one: the carriers' own
# units, the correlation lanes and the symbol path's carriers.
SPLIT = [re.compile(r"core\.carriers\[\d+\]\.\w+"),
         re.compile(r"core\.header_test\.g_lane\[\d+\]"),
         re.compile(r"core\.symbol_path\.g_carrier\[\d+\]")]


def unit_of(name):
    """Unit of a flattened cell name, which synthesis takes from a net of the cell."""
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    for pattern in SPLIT:
        match = pattern.match(name)
        if match and name[match.end():].startswith("."):
            return match.group(0)
    if parts[0] == "core" and len(parts) > 2:
        return "core." + parts[1]
    return parts[0]


def read_stat(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"\s+(\d+)\s+(\S+)\s*", line)
            if match and match.group(2) in COLUMNS:
                counts[match.group(2)] = int(match.group(1))
    missing = [kind for kind in COLUMNS if kind not in counts]
    if missing:
        sys.exit("utilization: %s has no count of %s" % (path, ", ".join(missing)))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist (yosys write_json)")
    parser.add_argument("--stat", help="yosys stat of the same netlist; the totals must agree with it")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("utilization: expected one top module in %s, found %d" % (args.netlist, len(tops)))

    # count by unit
    counts = collections.defaultdict(collections.Counter)
    for name, cell in tops[0]["cells"].items():
        if cell["type"] in COLUMNS:
            counts[unit_of(name)][cell["type"]] += 1
    total = collections.Counter()
    for unit_counts in counts.values():
        total.update(unit_counts)
    empty = [kind for kind in COLUMNS if not total[kind]]
    if empty:
        sys.exit("utilization: no %s cell in %s" % (", ".join(empty), args.netlist))

    if args.stat:
        stat = read_stat(args.stat)
        differ = ["%s %d against %d" % (kind, total[kind], stat[kind]) for kind in COLUMNS if total[kind] != stat[kind]]
        if differ:
            sys.exit("utilization: the totals differ from %s: %s" % (args.stat, ", ".join(differ)))

    # table
    rows = [[unit] + [str(counts[unit][kind]) for kind in COLUMNS] for unit in sorted(counts, key=sort_key)]
    rows.append(["Total"] + [str(total[kind]) for kind in COLUMNS])
    header = ["Unit"] + HEADINGS
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    if args.rst:
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print(format_row(header, widths))
        print(rule)
        for row in rows:
            print(format_row(row, widths))
        print(rule)
    else:
        print(format_row(header, widths))
        for row in rows:
            print(format_row(row, widths))
    if args.stat:
        print("utilization: totals agree with %s" % args.stat, file=sys.stderr)


def sort_key(unit):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unit)]


def format_row(row, widths):
    return "  ".join([row[0].ljust(widths[0])] + [row[i].rjust(widths[i]) for i in range(1, len(row))]).rstrip()


if __name__ == "__main__":
    main()
