#!/usr/bin/env python3
# =============================================================================
# sclk_edges.py : SCLK paths between opposite edges against the high time
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import routed_timing  # noqa: E402
from routed_timing import TimingError  # noqa: E402

CLOCK = "spi_sclk"

# A path from one SCLK edge to the other, with the setup time of the
# receiving register, must fit in the shortest SCLK high or low time of the
# Interface document (Timing), 18 ns, less the 0.2 ns duty-cycle error that
# its SPI pin timing assumes for the primary clock network. nextpnr allows
# these paths half the 40 ns period of the LPF.
BUDGET_NS = 17.8


def sclk_registers(design):
    registers = [cell for cell in design.cells
                 if design.is_register(cell) and routed_timing.clock_name(design.clock_net(cell)) == CLOCK]
    if not registers:
        raise TimingError("no register is clocked by %s" % CLOCK)
    return registers


def opposite_edge_paths(design):
    """Rows (launch edge, capture edge, delay ps, path) of every endpoint pin
    reached from the other edge, and every SCLK endpoint reached."""
    registers = sclk_registers(design)
    starts = {}
    for cell in registers:
        for port in design.outputs.get(cell, []):
            arrival = design.launch(cell, port)
            if arrival is None:
                continue
            _, edge = design.register_edges(cell, port)
            if edge is None:
                raise TimingError("the edge of %s.%s is not known" % (cell, port))
            starts.setdefault((cell, port), {})[edge] = arrival

    rows = []
    timed = []
    for (cell, port), labels in routed_timing.propagate(design, starts).items():
        if not design.is_register(cell) or not design.timed_input(cell, port):
            continue
        if routed_timing.clock_name(design.clock_net(cell)) != CLOCK:
            continue
        timed.append((cell, port))
        _, capture = design.register_edges(cell, port)
        for launch, (arrival, path) in labels.items():
            if capture is None:
                raise TimingError("the edge of %s.%s, reached from the %s, is not known" % (cell, port, launch))
            if launch == capture:
                continue
            delay = arrival - design.clock_delay(cell) + design.setup(cell, port)
            rows.append((launch, capture, delay, path))
    return rows, timed


def plant(design, fault):
    """Planted faults in the design as read, which the check must report."""
    if fault == "path19":
        rows, _ = opposite_edge_paths(design)
        if not rows:
            raise TimingError("no path to lengthen")
        launch, capture, delay, path = max(rows, key=lambda row: row[2])
        start = path[0]
        extra = 19000 - delay
        net = design.pin_net[start]
        for user in design.nets[net]["delays"]:
            design.nets[net]["delays"][user] += extra
    elif fault == "one-edge":
        for cell in sclk_registers(design):
            params = design.cells[cell]["params"]
            for key in ("CLKMUX", "CLKIMUX", "CLKOMUX"):
                params[key] = "INV"
    elif fault == "no-clock":
        for cell in sclk_registers(design):
            net = design.clock_net(cell)
            design.pin_net.pop((cell, "CLK"))
            design.nets[net]["users"].remove((cell, "CLK"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("delays", help="arc delays of the routed design (flow/routed_timing.py)")
    parser.add_argument("report", help="nextpnr --report JSON of the same run, with --detailed-timing-report")
    parser.add_argument("--inject", choices=("path19", "one-edge", "no-clock", "no-detail"),
                        help="planted fault in the inputs as read, which the check must report")
    args = parser.parse_args()

    try:
        design = routed_timing.Design(args.delays)
        report = routed_timing.read_report(args.report)
        if args.inject == "no-detail":
            report["detailed_net_timings"] = [net for net in report["detailed_net_timings"]
                                              if CLOCK not in net.get("event", "")
                                              and not any(CLOCK in end.get("event", "") for end in net["endpoints"])]
        plant(design, args.inject)
        rows, timed = opposite_edge_paths(design)
    except TimingError as error:
        print("sclk_edges: FAILED, cannot check: %s" % error)
        return 1

    # Verdict first, then agreement with nextpnr, so that a planted delay
    # shows both.
    problems = []
    print("Paths between opposite %s edges, setup included, budget %.2f ns" % (CLOCK, BUDGET_NS))
    print("  %-8s %-8s %6s %9s  %s" % ("launch", "capture", "pins", "worst", "path"))
    for launch, capture in (("posedge", "negedge"), ("negedge", "posedge")):
        pair = [row for row in rows if row[0] == launch and row[1] == capture]
        if not pair:
            print("  %-8s %-8s %6d %9s" % (launch, capture, 0, "none"))
            continue
        worst = max(pair, key=lambda row: row[2])
        over = sum(1 for row in pair if row[2] / 1000.0 > BUDGET_NS)
        path = worst[3]
        print("  %-8s %-8s %6d %6.2f ns  %s.%s -> %s.%s  %s" % (
            launch, capture, len(pair), worst[2] / 1000.0, path[0][0], path[0][1], path[-1][0], path[-1][1],
            "OVER" if over else "ok"))
        if over:
            problems.append("%d endpoint pin%s over %.2f ns from %s to %s" % (
                over, "" if over == 1 else "s", BUDGET_NS, launch, capture))
    if not rows:
        problems.append("no path between opposite %s edges, although the MOSI register feeds the "
                        "falling-edge shift logic" % CLOCK)

    try:
        steps = routed_timing.compare_routing(design, report)
        agreed = routed_timing.compare_arrivals(design, report, timed)
        if agreed == 0:
            raise TimingError("nextpnr reports no arrival at the %d %s endpoints" % (len(timed), CLOCK))
        print("  model agrees with nextpnr at %d arrivals and %d routed steps" % (agreed, steps))
    except TimingError as error:
        problems.append("cannot check: %s" % error)

    for problem in problems:
        print("sclk_edges: %s" % problem)
    if problems:
        print("sclk_edges: FAILED, %s" % problems[0])
        return 1
    print("sclk_edges: %d endpoints between opposite %s edges, worst %.2f ns against %.2f ns" % (
        len(rows), CLOCK, max(row[2] for row in rows) / 1000.0, BUDGET_NS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
