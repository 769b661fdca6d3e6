#!/usr/bin/env python3
# =============================================================================
# routed_timing.py : Routed arc delays and path arrivals of a seed
# =============================================================================

import argparse
import json
import os
import subprocess
import sys
import time

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
TIME_LIMIT = 1800
PARAMS = ("CLKMUX", "CLKIMUX", "CLKOMUX", "MODE")

# nextpnr-ecp5 0.11.1 at speed grade 8, in ps. The logic figures are the
# Project Trellis ones that its chip database holds (SLOGICB and SCCU2C, the
# worst corner), split into the halves of a slice as nextpnr splits them.
# The I/O cell figures are nextpnr's own, and it times every I/O cell
# register on the rising edge of its clock. The arrivals that these figures
# give are compared with nextpnr's report of the same run, so a figure that
# differs fails the checks rather than passing them.
LOGIC = {
    "TRELLIS_COMB": {
        **{(pin, "F"): 180 for pin in "ABCD"},
        **{(pin, "OFX"): 306 for pin in "ABCD"},
        ("M", "OFX"): 193, ("F1", "OFX"): 126, ("FXA", "OFX"): 179, ("FXB", "OFX"): 180,
    },
    "CARRY0": {
        **{(pin, "F"): 180 for pin in "ABCD"},
        **{(pin, "FCO"): 355 for pin in "ABCD"},
        ("FCI", "F"): 328, ("FCI", "FCO"): 56,
    },
    "CARRY1": {
        **{(pin, "F"): 180 for pin in "ABCD"},
        **{(pin, "FCO"): 355 for pin in "ABCD"},
        ("FCI", "F"): 293, ("FCI", "FCO"): 0,
    },
    "DCCA": {("CLKI", "CLKO"): 0},
}
FLOP_CLOCK_TO_OUT = 395
FLOP_SETUP = {"DI": 0, "M": 0, "CE": 0, "LSR": 287}
IO_REGISTER_CLOCK_TO_OUT = 500
IO_REGISTER_SETUP = 100
IO_REGISTER_UNTIMED = {"CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}
IO_REGISTERS = ("IOLOGIC", "SIOLOGIC")
ENDPOINTS = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "DP16KD", "EHXPLLL")

TOLERANCE_NS = 0.0015


class TimingError(Exception):
    pass


# -----------------------------------------------------------------------------
# Dump, run inside nextpnr on the reloaded design
# -----------------------------------------------------------------------------

def entries(mapping):
    iterator = iter(mapping)
    while True:
        try:
            pair = next(iterator)
        except StopIteration:
            return
        yield pair.first, pair.second


def dump(context, path):
    cells = {}
    for name, cell in entries(context.cells):
        params = {key: str(value) for key, value in entries(cell.params) if key in PARAMS}
        cells[name] = [cell.type, str(cell.bel) if cell.bel else "", params]
    nets = {}
    for name, net in entries(context.nets):
        driver = [net.driver.cell.name, net.driver.port] if net.driver.cell else None
        users = []
        for user in net.users:
            users.append([user.cell.name, user.port, int(context.getNetinfoRouteDelay(net, user))])
        nets[name] = [driver, len(net.wires), users]
    with open(path, "w") as handle:
        json.dump({"cells": cells, "nets": nets}, handle)


# Inside nextpnr the dump writes its error for the caller, which fails on it.
# The bindings' iterators work in a plain for loop but not in comprehensions.
if "ctx" in globals():
    target = os.environ["ROUTED_TIMING_OUT"]
    try:
        dump(ctx, target)  # noqa: F821
    except Exception as error:
        with open(target + ".error", "w") as handle:
            handle.write("%s: %s\n" % (type(error).__name__, error))
        raise


# -----------------------------------------------------------------------------
# Reload of a routed design
# -----------------------------------------------------------------------------

def write_delays(routed, output):
    partial = output + ".partial"
    for stale in (output, partial, partial + ".error"):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["nextpnr-ecp5", *DEVICE, "--json", routed, "--run", os.path.abspath(__file__),
               "--log", output + ".log"]
    environment = dict(os.environ, ROUTED_TIMING_OUT=partial)
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE,
                                text=True, timeout=TIME_LIMIT)
    except FileNotFoundError:
        raise TimingError("nextpnr-ecp5 is not on PATH")
    except subprocess.TimeoutExpired:
        raise TimingError("nextpnr did not reload %s within %d s" % (routed, TIME_LIMIT))
    if os.path.exists(partial + ".error"):
        with open(partial + ".error") as handle:
            raise TimingError("the dump inside nextpnr failed: %s" % handle.read().strip())
    if result.returncode != 0 or not os.path.exists(partial):
        tail = " / ".join(result.stderr.strip().splitlines()[-3:])
        raise TimingError("nextpnr exit %d on reloading %s: %s" % (result.returncode, routed, tail))
    os.replace(partial, output)


# -----------------------------------------------------------------------------
# Design graph and the timing model
# -----------------------------------------------------------------------------

def clock_name(net):
    """spi_sclk for $glbnet$spi_sclk$TRELLIS_IO_IN, clk_ref for io.clk_ref."""
    if net is None:
        return None
    name = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name.split(".")[-1]


class Design:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            raise TimingError("cannot read %s: %s" % (path, error))
        for key in ("cells", "nets"):
            if key not in data:
                raise TimingError("%s has no %s" % (path, key))
        self.cells = {name: {"type": entry[0], "bel": entry[1], "params": entry[2]}
                      for name, entry in data["cells"].items()}
        self.nets = {}
        self.pin_net = {}
        self.outputs = {}
        for name, (driver, wires, users) in data["nets"].items():
            self.nets[name] = {"driver": tuple(driver) if driver else None, "wires": wires,
                               "users": [(cell, port) for cell, port, _ in users],
                               "delays": {(cell, port): delay for cell, port, delay in users}}
            if driver:
                self.pin_net[tuple(driver)] = name
                self.outputs.setdefault(driver[0], []).append(driver[1])
            for cell, port, _ in users:
                self.pin_net[(cell, port)] = name

    def cell_type(self, cell):
        return self.cells[cell]["type"]

    def route_delay(self, net, cell, port):
        """Route delay in ps of one routed arc, or TimingError."""
        entry = self.nets[net]
        delay = entry["delays"].get((cell, port))
        if not isinstance(delay, int) or delay < 0 or delay > 100000:
            raise TimingError("no routed delay for %s -> %s.%s (%r)" % (net, cell, port, delay))
        if entry["wires"] == 0:
            raise TimingError("net %s is not routed" % net)
        return delay

    def clock_net(self, cell):
        return self.pin_net.get((cell, "CLK"))

    def clock_delay(self, cell):
        net = self.clock_net(cell)
        return self.route_delay(net, cell, "CLK") if net else 0

    # Register pins

    def is_register(self, cell):
        kind = self.cell_type(cell)
        return kind == "TRELLIS_FF" or kind in IO_REGISTERS

    def register_edges(self, cell, port):
        """(edge in nextpnr's timing, edge in the device) of a register pin."""
        kind = self.cell_type(cell)
        params = self.cells[cell]["params"]
        if kind == "TRELLIS_FF":
            edge = "negedge" if params.get("CLKMUX") == "INV" else "posedge"
            return edge, edge
        if port.startswith(("TXDATA", "TSDATA")):
            mux = params.get("CLKOMUX")
        elif port.startswith(("INFF", "RXDATA")):
            mux = params.get("CLKIMUX")
        else:
            return "posedge", None
        return "posedge", "negedge" if mux == "INV" else "posedge"

    def setup(self, cell, port):
        kind = self.cell_type(cell)
        if kind == "TRELLIS_FF":
            if port not in FLOP_SETUP:
                raise TimingError("no setup figure for %s.%s" % (cell, port))
            return FLOP_SETUP[port]
        return IO_REGISTER_SETUP

    def timed_input(self, cell, port):
        kind = self.cell_type(cell)
        if kind == "TRELLIS_FF":
            return port in FLOP_SETUP and self.clock_net(cell) is not None
        if kind in IO_REGISTERS:
            return port not in IO_REGISTER_UNTIMED and self.clock_net(cell) is not None
        return False

    def launch(self, cell, port):
        """Arrival in ps at a register output, clock insertion included."""
        kind = self.cell_type(cell)
        if kind == "TRELLIS_FF" and port == "Q":
            return self.clock_delay(cell) + FLOP_CLOCK_TO_OUT
        if kind in IO_REGISTERS and port not in IO_REGISTER_UNTIMED:
            return self.clock_delay(cell) + IO_REGISTER_CLOCK_TO_OUT
        return None

    # Logic arcs

    def is_logic(self, cell):
        return self.cell_type(cell) in ("TRELLIS_COMB", "DCCA")

    def logic(self, cell):
        """Arcs of a logic cell. A carry cell is the lower or upper half of a CCU2."""
        kind = self.cell_type(cell)
        if kind == "TRELLIS_COMB" and self.cells[cell]["params"].get("MODE") == "CCU2":
            kind = "CARRY1" if self.cells[cell]["bel"].endswith("K1") else "CARRY0"
        return LOGIC[kind]

    def arcs(self, cell, port):
        """Output pins reached from an input pin of a logic cell, with their delays."""
        return [(output, delay) for (source, output), delay in self.logic(cell).items()
                if source == port and (cell, output) in self.pin_net]


# -----------------------------------------------------------------------------
# Path arrivals
# -----------------------------------------------------------------------------

def propagate(design, starts, within=None):
    """Latest arrival of each label at each endpoint pin reached from starts.

    starts maps an output pin (cell, port) to {label: arrival in ps}. The walk
    goes through logic cells only and stops at every other input pin, which
    is returned with {label: (arrival, path)}, path being the pins passed.
    within, when given, limits the walk to those pins."""
    best = {}
    for pin, labels in starts.items():
        for label, arrival in labels.items():
            best.setdefault(pin, {})[label] = (arrival, (pin,))

    # Depth-first order over the reached subgraph, then one pass in order.
    order = []
    state = {}
    for root in starts:
        if root in state:
            continue
        stack = [(root, iter(successors(design, root, within)))]
        state[root] = 1
        while stack:
            pin, children = stack[-1]
            advanced = False
            for child, _ in children:
                if state.get(child) == 1:
                    raise TimingError("combinational loop through %s.%s" % child)
                if child not in state:
                    state[child] = 1
                    stack.append((child, iter(successors(design, child, within))))
                    advanced = True
                    break
            if not advanced:
                state[pin] = 2
                order.append(pin)
                stack.pop()
    order.reverse()

    endpoints = {}
    for pin in order:
        labels = best.get(pin, {})
        following = successors(design, pin, within)
        net = design.pin_net.get(pin)
        if not following and net is not None and design.nets[net]["driver"] != pin:
            endpoints[pin] = labels
        for child, delay in following:
            target = best.setdefault(child, {})
            for label, (arrival, path) in labels.items():
                if label not in target or arrival + delay > target[label][0]:
                    target[label] = (arrival + delay, path + (child,))
    return endpoints


def successors(design, pin, within):
    cell, port = pin
    net = design.pin_net.get(pin)
    following = []
    if net is not None and design.nets[net]["driver"] == pin:
        for user in design.nets[net]["users"]:
            following.append((user, design.route_delay(net, *user)))
    elif design.is_logic(cell):
        following = [((cell, output), delay) for output, delay in design.arcs(cell, port)]
    elif design.cell_type(cell) not in ENDPOINTS:
        raise TimingError("no timing model for %s (%s), reached at %s" % (cell, design.cell_type(cell), port))
    if within is not None:
        following = [entry for entry in following if entry[0] in within]
    return following


def cone_starts(design, endpoints):
    """Every timed start of the fan-in of the endpoints, as nextpnr labels it,
    and the pins of that fan-in."""
    starts = {}
    pins = set()
    stack = list(endpoints)
    while stack:
        pin = stack.pop()
        if pin in pins:
            continue
        pins.add(pin)
        cell, port = pin
        net = design.pin_net.get(pin)
        if net is None:
            continue
        driver = design.nets[net]["driver"]
        if driver is None or driver == pin:
            continue
        if driver in pins:
            continue
        pins.add(driver)
        source, output = driver
        kind = design.cell_type(source)
        if design.is_register(source):
            arrival = design.launch(source, output)
            if arrival is None:
                continue
            edge, _ = design.register_edges(source, output)
            label = "%s %s" % (edge, design.clock_net(source))
            starts.setdefault(driver, {})[label] = arrival
        elif kind == "TRELLIS_IO":
            if output == "O":
                starts.setdefault(driver, {})["<async>"] = 0
        elif design.is_logic(source):
            for (input_pin, output_pin), _ in design.logic(source).items():
                if output_pin == output and (source, input_pin) in design.pin_net:
                    stack.append((source, input_pin))
        elif kind == "EHXPLLL":
            continue
        else:
            raise TimingError("no timing model for %s (%s), driving %s" % (source, kind, net))
    return starts, pins


# -----------------------------------------------------------------------------
# Agreement with nextpnr's own report of the same run
# -----------------------------------------------------------------------------

def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise TimingError("cannot read %s: %s" % (path, error))
    for section in ("critical_paths", "detailed_net_timings"):
        if not report.get(section):
            raise TimingError("%s has no %s" % (path, section))
    return report


def compare_routing(design, report):
    """Every routed step of nextpnr's critical paths must have the same delay
    in the reloaded design. Returns the number of steps compared."""
    compared = 0
    for path in report["critical_paths"]:
        for step in path["path"]:
            if step["type"] != "routing":
                continue
            net = step.get("net")
            sink = (step["to"]["cell"], step["to"]["port"])
            if net not in design.nets or sink not in design.nets[net]["delays"]:
                raise TimingError("the reloaded design has no arc %s -> %s.%s" % (net, *sink))
            delay = design.route_delay(net, *sink) / 1000.0
            if abs(delay - step["delay"]) > TOLERANCE_NS:
                raise TimingError("arc %s -> %s.%s is %.3f ns reloaded and %.3f ns in the report"
                                  % (net, sink[0], sink[1], delay, step["delay"]))
            compared += 1
    if compared == 0:
        raise TimingError("the report has no routed step to compare")
    return compared


def report_arrivals(report):
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            delay = endpoint.get("delay")
            if not isinstance(delay, list) or len(delay) != 2:
                raise TimingError("unparsed arrival %r at %s.%s" % (delay, endpoint.get("cell"), endpoint.get("port")))
            arrivals.setdefault((endpoint["cell"], endpoint["port"]), []).append(float(delay[1]))
    return arrivals


def compare_arrivals(design, report, endpoints):
    """The model's latest arrival from every start domain of each endpoint
    must be one that nextpnr reported for that pin. Returns the count."""
    reported = report_arrivals(report)
    starts, pins = cone_starts(design, endpoints)
    modelled = propagate(design, starts, pins) if starts else {}
    compared = 0
    for endpoint in endpoints:
        for label, (arrival, _) in modelled.get(endpoint, {}).items():
            values = reported.get(endpoint, [])
            if not any(abs(arrival / 1000.0 - value) <= TOLERANCE_NS for value in values):
                raise TimingError("arrival %.3f ns from %s at %s.%s is not among nextpnr's (%s)"
                                  % (arrival / 1000.0, label, endpoint[0], endpoint[1],
                                     ", ".join("%.3f" % value for value in sorted(values)) or "none"))
            compared += 1
    return compared


# -----------------------------------------------------------------------------
# Command line: the dump of one seed
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed design written by nextpnr --write")
    parser.add_argument("output", help="arc delays, read by the routed timing checks")
    args = parser.parse_args()

    begin = time.time()
    try:
        if not os.path.exists(args.routed):
            raise TimingError("%s is missing" % args.routed)
        write_delays(args.routed, args.output)
        design = Design(args.output)
    except TimingError as error:
        print("routed_timing: FAILED, %s" % error)
        return 1
    arcs = sum(len(net["users"]) for net in design.nets.values())
    print("routed_timing: %d cells, %d nets, %d arcs reloaded in %.0f s"
          % (len(design.cells), len(design.nets), arcs, time.time() - begin))
    return 0


if __name__ == "__main__" and "ctx" not in globals():
    sys.exit(main())
