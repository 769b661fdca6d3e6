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
import sys


def unit_of(cell):
    parts = []
    for part in cell.split("."):
        if "TRELLIS" in part or "$" in part or "_LUT4" in part or "_CCU2" in part or "_PFUMX" in part:
            break
        parts.append(part)
    return ".".join(parts[:4]) or "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--event", default="posedge $glbnet$clk_dp")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--thresholds", default="10.5,11.0,11.5,12.0")
    options = parser.parse_args()

    try:
        with open(options.report) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        print(f"arrivals: {options.report}: {error}", file=sys.stderr)
        return 1
    nets = report.get("detailed_net_timings")
    if not nets:
        print(f"arrivals: {options.report} has no detailed_net_timings", file=sys.stderr)
        return 1

    rows = []
    for net in nets:
        for endpoint in net["endpoints"]:
            if endpoint["event"] != options.event:
                continue
            delay = endpoint["delay"]
            if not isinstance(delay, list) or len(delay) != 2:
                print(f"arrivals: unexpected delay {delay!r} at {endpoint['cell']}.{endpoint['port']}",
                      file=sys.stderr)
                return 1
            rows.append((float(delay[1]), endpoint["cell"], endpoint["port"], net["driver"]))
    if not rows:
        print(f"arrivals: no sink pin on {options.event}", file=sys.stderr)
        return 1
    rows.sort(key=lambda row: -row[0])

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
