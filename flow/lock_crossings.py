#!/usr/bin/env python3
# =============================================================================
# lock_crossings.py : Routed delays from the PLL locks to their flops
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crossings  # noqa: E402
import routed_timing  # noqa: E402
from routed_timing import TimingError  # noqa: E402

# Receiving clocks of each lock, as the Clock and Reset Plan lists them: the
# domain resets, and the lock status in the register unit.
RECEIVERS = {
    "pll_a": ("clk_dp", "clk_sdram"),
    "pll_b": ("clk_link", "clk_dp"),
}


def plls(design):
    found = {}
    for cell, entry in design.cells.items():
        if entry["type"] == "EHXPLLL":
            name = cell.split(".")[-1]
            if name not in RECEIVERS:
                raise TimingError("PLL %s is not in the list of lock crossings" % cell)
            found[name] = cell
    return found


def lock_sinks(design, cell):
    """Rows (clock, edge, delay ps, path) for every pin that LOCK reaches."""
    if (cell, "LOCK") not in design.pin_net:
        raise TimingError("PLL %s has no LOCK net" % cell)
    rows = []
    for (sink, port), labels in routed_timing.propagate(design, {(cell, "LOCK"): {"lock": 0}}).items():
        arrival, path = labels["lock"]
        if not design.is_register(sink) or not design.timed_input(sink, port):
            rows.append((None, None, arrival, path))
            continue
        _, edge = design.register_edges(sink, port)
        clock = routed_timing.clock_name(design.clock_net(sink))
        rows.append((clock, edge, arrival + design.setup(sink, port), path))
    return rows


def plant(design, fault, found):
    """Planted faults in the design as read, which the check must report."""
    if fault is None:
        return
    lock = found.get("pll_a")
    if lock is None or (lock, "LOCK") not in design.pin_net:
        raise TimingError("no LOCK net of pll_a to plant a fault in")
    net = design.pin_net[(lock, "LOCK")]
    if fault == "slow":
        for user in design.nets[net]["delays"]:
            design.nets[net]["delays"][user] += 13000
    elif fault == "no-lock":
        design.pin_net.pop((lock, "LOCK"))
        design.nets.pop(net)
    elif fault == "no-sink":
        for clock, _, _, path in lock_sinks(design, lock):
            if clock == "clk_sdram":
                sink = path[-1]
                design.pin_net.pop(sink)
                for entry in design.nets.values():
                    if sink in entry["users"]:
                        entry["users"].remove(sink)
    elif fault == "unread":
        user = design.nets[net]["users"][0]
        design.nets[net]["delays"][user] = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("delays", help="arc delays of the routed design (flow/routed_timing.py)")
    parser.add_argument("report", help="nextpnr --report JSON of the same run, with --detailed-timing-report")
    parser.add_argument("--inject", choices=("slow", "no-lock", "no-sink", "unread"),
                        help="planted fault in the inputs as read, which the check must report")
    args = parser.parse_args()

    problems = []
    rows = {}
    try:
        design = routed_timing.Design(args.delays)
        report = routed_timing.read_report(args.report)
        found = plls(design)
        plant(design, args.inject, found)
        for name in RECEIVERS:
            if name not in found:
                raise TimingError("the design has no PLL %s" % name)
            rows[name] = lock_sinks(design, found[name])
    except TimingError as error:
        print("lock_crossings: FAILED, cannot check: %s" % error)
        return 1

    print("Routed delays from PLL LOCK, setup included")
    print("  %-6s %-10s %5s %9s %9s  %s" % ("PLL", "clock", "pins", "worst", "budget", "worst pin"))
    endpoints = []
    for name, sinks in rows.items():
        clocks = sorted(set(row[0] for row in sinks if row[0]) | set(RECEIVERS[name]))
        for clock in clocks:
            group = [row for row in sinks if row[0] == clock]
            if not group:
                print("  %-6s %-10s %5d %9s" % (name, clock, 0, "none"))
                problems.append("%s lock reaches no flop in %s" % (name, clock))
                continue
            if clock not in RECEIVERS[name]:
                problems.append("%s lock reaches %d flops in %s, which is not a listed crossing" % (
                    name, len(group), clock))
            try:
                limits = {edge: crossings.budget("%s %s" % (edge, clock)) for edge in set(row[1] for row in group)}
            except ValueError as error:
                problems.append(str(error))
                continue
            worst = max(group, key=lambda row: row[2] / limits[row[1]])
            over = [row for row in group if row[2] / 1000.0 > limits[row[1]]]
            sink = worst[3][-1]
            print("  %-6s %-10s %5d %6.2f ns %6.2f ns  %s.%s  %s" % (
                name, clock, len(group), worst[2] / 1000.0, limits[worst[1]], sink[0], sink[1],
                "OVER" if over else "ok"))
            if over:
                problems.append("%s lock over budget at %d pin%s in %s" % (
                    name, len(over), "" if len(over) == 1 else "s", clock))
            endpoints.extend(row[3][-1] for row in group)
        for row in sinks:
            if row[0] is None:
                problems.append("%s lock reaches %s.%s, which is no clocked register" % (name, *row[3][-1]))

    try:
        steps = routed_timing.compare_routing(design, report)
        agreed = routed_timing.compare_arrivals(design, report, endpoints)
        print("  model agrees with nextpnr at %d arrivals and %d routed steps" % (agreed, steps))
    except TimingError as error:
        problems.append("cannot check: %s" % error)

    for problem in problems:
        print("lock_crossings: %s" % problem)
    if problems:
        print("lock_crossings: FAILED, %s" % problems[0])
        return 1
    print("lock_crossings: %d pins reached from %d PLL locks, each within one period of its clock" % (
        len(endpoints), len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
