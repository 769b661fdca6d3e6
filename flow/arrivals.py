#!/usr/bin/env python3
# ==============================================================================
# arrivals.py : latest arrivals per sink pin from nextpnr's report
# ==============================================================================
"""Lists the sink pins of one clock edge with the latest arrival times that
nextpnr wrote into report.json with --detailed-timing-report, and counts the
pins above a few thresholds by unit. In nextpnr-ecp5 0.11.1 each endpoint's
"delay" pair holds the earliest and the latest arrival at that pin, measured
from the launching edge and without the pin's setup time."""

import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilization  # noqa: E402


def unit_of(cell):
    parts = []
    for part in cell.split("."):
        if "TRELLIS" in part or "$" in part or "_LUT4" in part or "_CCU2" in part or "_PFUMX" in part:
            break
        parts.append(part)
    return ".".join(parts[:4]) or "(top)"


def read_rows(path, event):
    """Sink pins of one clock edge as (arrival, cell, port, driver), latest first."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ValueError(f"{path}: {error}")
    nets = report.get("detailed_net_timings")
    if not nets:
        raise ValueError(f"{path} has no detailed_net_timings")
    rows = []
    for net in nets:
        for endpoint in net["endpoints"]:
            if endpoint["event"] != event:
                continue
            delay = endpoint["delay"]
            if not isinstance(delay, list) or len(delay) != 2:
                raise ValueError(f"unexpected delay {delay!r} at {endpoint['cell']}.{endpoint['port']}")
            rows.append((float(delay[1]), endpoint["cell"], endpoint["port"], net["driver"]))
    if not rows:
        raise ValueError(f"no sink pin on {event} in {path}")
    rows.sort(key=lambda row: -row[0])
    return rows


def by_unit(options):
    latest = []
    for path in options.report:
        units = {}
        for row in read_rows(path, options.event):
            units.setdefault(utilization.unit_of(row[1]), row)
        latest.append(units)
    names = [os.path.basename(os.path.dirname(os.path.abspath(path))) for path in options.report]
    every = set().union(*latest)
    worst = {unit: max((units[unit][0], index) for index, units in enumerate(latest) if unit in units)
             for unit in every}

    print(f"Latest arrival by unit on {options.event}, ns, setup not included")
    print(f"  {'Unit':30s}" + "".join(f"{name:>8s}" for name in names) + "  Latest pin")
    for unit in sorted(every, key=lambda unit: -worst[unit][0]):
        figures = "".join(f"{units[unit][0]:8.2f}" if unit in units else f"{'-':>8s}" for units in latest)
        arrival, index = worst[unit]
        row = latest[index][unit]
        print(f"  {unit:30s}{figures}  {names[index]} {row[1]}.{row[2]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("report", nargs="+", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--event", default="posedge $glbnet$clk_dp")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--thresholds", default="10.5,11.0,11.5,12.0")
    parser.add_argument("--by-unit", action="store_true",
                        help="latest arrival of each unit in each report, units as in flow/utilization.py")
    options = parser.parse_args()

    try:
        if options.by_unit:
            by_unit(options)
            return 0
        if len(options.report) != 1:
            parser.error("one report, or several with --by-unit")
        rows = read_rows(options.report[0], options.event)
    except ValueError as error:
        print(f"arrivals: {error}", file=sys.stderr)
        return 1

    print(f"Latest arrivals on {options.event}, {len(rows)} sink pins, setup not included")
    for arrival, cell, port, driver in rows[:options.top]:
        print(f"  {arrival:6.2f} ns  {cell}.{port}")
        print(f"             from {driver}")

    print()
    print("Pins above each threshold, by unit")
    for threshold in (float(value) for value in options.thresholds.split(",")):
        counts = collections.Counter(unit_of(row[1]) for row in rows if row[0] > threshold)
        listed = ", ".join(f"{unit} {count}" for unit, count in counts.most_common(6))
        print(f"  > {threshold:4.1f} ns: {sum(counts.values()):5d}  {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
