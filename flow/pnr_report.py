#!/usr/bin/env python3
# =============================================================================
# pnr_report.py : Utilization, clocks, hold and worst paths from nextpnr
# =============================================================================

import argparse
import json
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "EHXPLLL", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA"]

# nextpnr-ecp5 0.11.1 writes no hold figure to its JSON report. The routed
# timing report in the log prints a count line and one path per violation,
# and prints nothing at all when there is none, so a clean result is only
# accepted from a log that reached the end of that report.
ROUTED = re.compile(r"^Info: Routing complete\.$")
PATH_REPORT = re.compile(r"^Info: Critical path report for ")
FINISHED = re.compile(r"^Info: Program finished normally\.$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing (\d+) worst paths\):$")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for "
                       r"(?:clock '(.+)'|path '(.+)' -> '(.+)'):$")
HOLD_STEP = re.compile(r"^Info:\s+hold\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+Source (\S+)$")


def path_summary(path):
    steps = path["path"]
    if not steps:
        return None
    total = sum(step["delay"] for step in steps)
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    return {
        "from": steps[0]["from"]["cell"],
        "to": steps[-1]["to"]["cell"],
        "total": total,
        "routing": routing,
        "logic_levels": sum(1 for step in steps if step["type"] == "logic"),
        "clocks": "%s -> %s" % (path["from"], path["to"]),
    }


def hold_result(log_path):
    """Returns (violations, worst paths) or raises ValueError when undecided."""
    try:
        with open(log_path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise ValueError("cannot read %s (%s)" % (log_path, error.strerror))

    routed = [number for number, line in enumerate(lines) if ROUTED.match(line)]
    if not routed:
        raise ValueError("the log has no finished routing")
    tail = lines[routed[-1] + 1:]
    if not any(PATH_REPORT.match(line) for line in tail):
        raise ValueError("the log has no routed timing report")
    if not any(FINISHED.match(line) for line in tail):
        raise ValueError("nextpnr did not finish normally")

    count = None
    paths = []
    for line in tail:
        if "Hold/min" in line:
            match = HOLD_COUNT.match(line)
            if match:
                if count is not None:
                    raise ValueError("two hold counts in the routed report")
                count = int(match.group(1))
                continue
            match = HOLD_PATH.match(line)
            if not match:
                raise ValueError("unparsed line: %s" % line)
            clocks = match.group(1) or "%s -> %s" % (match.group(2), match.group(3))
            paths.append({"clocks": clocks, "slack": None, "to": None})
            continue
        match = HOLD_STEP.match(line)
        if match and paths and paths[-1]["slack"] is None:
            paths[-1]["slack"] = float(match.group(2))
            paths[-1]["to"] = match.group(3)

    if count is None:
        if paths:
            raise ValueError("hold paths listed without a count")
        return 0, []
    if count == 0 or len(paths) != min(count, 10):
        raise ValueError("%d hold paths listed for a count of %d" % (len(paths), count))
    if any(path["slack"] is None for path in paths):
        raise ValueError("a listed hold path has no hold step")
    return count, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--require-met", action="store_true",
                        help="fail unless every clock meets its constraint")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            sys.exit("report has no %s section" % section)

    print("Utilization")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry is None:
            sys.exit("report has no utilization entry for %s" % name)
        print("  %-14s %7d of %7d (%5.1f %%)" % (name, entry["used"], entry["available"],
                                                 100.0 * entry["used"] / entry["available"]))

    print("Clocks")
    failed = []
    if not report["fmax"]:
        sys.exit("report has no clock in its fmax section")
    for clock, entry in sorted(report["fmax"].items()):
        met = entry["achieved"] >= entry["constraint"]
        print("  %-40s %8.2f MHz against %8.2f MHz  %s" % (
            clock, entry["achieved"], entry["constraint"], "met" if met else "MISSED"))
        if not met:
            failed.append(clock)

    print("Hold")
    try:
        violations, hold_paths = hold_result(args.log)
    except ValueError as error:
        print("  UNDECIDED: %s" % error)
        sys.exit("hold result undecided: %s" % error)
    if violations:
        worst = min(path["slack"] for path in hold_paths)
        print("  %d violations, worst slack %.2f ns" % (violations, worst))
        for path in hold_paths:
            print("  %6.2f ns %s" % (path["slack"], path["clocks"]))
            print("      to   %s" % path["to"])
    else:
        print("  no violation in the routed timing report")

    print("Worst paths")
    summaries = [s for s in (path_summary(p) for p in report["critical_paths"]) if s]
    summaries.sort(key=lambda s: -s["total"])
    for summary in summaries[:args.paths]:
        print("  %6.2f ns (routing %5.2f, %2d logic) %s" % (
            summary["total"], summary["routing"], summary["logic_levels"], summary["clocks"]))
        print("      from %s" % summary["from"])
        print("      to   %s" % summary["to"])

    if violations:
        sys.exit("hold violated on %d paths" % violations)
    if args.require_met and failed:
        sys.exit("clocks missed: " + ", ".join(failed))


if __name__ == "__main__":
    main()
