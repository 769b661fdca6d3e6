#!/usr/bin/env python3
# ==============================================================================
# fanout.py : large nets of one clock in yosys's JSON netlist
# ==============================================================================
"""Lists the nets of one clock domain with more sink pins than a limit, from
the netlist that synthesis writes (write_json after synth_ecp5). A net belongs
to the domain when its driver or one of its sinks is a cell clocked by that
clock, and a net that reaches a clock pin is left out. Each row gives the sink count, the net's name, its driver and the sink
pins by kind (CE, LSR, D for a flop's data input, LUT for any LUT4 input, and
the cell type and port for the rest)."""

import argparse
import collections
import json
import sys

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK"}


class NetlistError(Exception):
    pass


def read_top(path):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise NetlistError(f"{path}: {error}")
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not modules:
        raise NetlistError(f"{path} holds no modules")
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise NetlistError(f"{path} has {len(tops)} top modules, one expected")
    top = modules[tops[0]]
    if not top.get("cells") or not top.get("netnames"):
        raise NetlistError(f"{path}: top module {tops[0]} has no cells or no nets")
    return top


def net_names(top):
    """Shortest public name of every net bit, with its bit index where the name is a vector."""
    names = {}
    for name, entry in top["netnames"].items():
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            label = name if len(bits) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
            rank = (entry.get("hide_name", 0), name.startswith("$"), len(label))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    return {bit: label for bit, (rank, label) in names.items()}


def clock_bit(top, clock):
    bits = {bit for name, entry in top["netnames"].items()
            if name == clock or name.endswith("." + clock)
            for bit in entry["bits"] if isinstance(bit, int)}
    if len(bits) != 1:
        raise NetlistError(f"{len(bits)} nets are named {clock}, one expected")
    return bits.pop()


def pin_kind(cell, port):
    if cell["type"] == "TRELLIS_FF":
        return {"CE": "CE", "LSR": "LSR", "DI": "D", "M": "D"}.get(port, f"FF.{port}")
    if cell["type"] == "LUT4":
        return "LUT"
    return f"{cell['type']}.{port}"


def large_nets(top, clock, limit):
    clock_net = clock_bit(top, clock)
    drivers = {}
    sinks = collections.defaultdict(list)
    clocked = set()

    for name, cell in top["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            raise NetlistError(f"cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            if port not in directions:
                raise NetlistError(f"cell {name} port {port} has no direction")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if port in CLOCK_PORTS and bit == clock_net:
                    clocked.add(name)
                if directions[port] == "output":
                    drivers[bit] = (name, port)
                else:
                    sinks[bit].append((name, port))

    for name, port in top.get("ports", {}).items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    drivers.setdefault(bit, (f"port {name}", ""))

    cells = top["cells"]
    rows = []
    for bit, pins in sinks.items():
        if bit == clock_net or len(pins) <= limit or any(port in CLOCK_PORTS for cell, port in pins):
            continue
        driver = drivers.get(bit)
        in_domain = (driver is not None and driver[0] in clocked) or any(cell in clocked for cell, port in pins)
        if not in_domain:
            continue
        kinds = collections.Counter(pin_kind(cells[cell], port) for cell, port in pins)
        rows.append((len(pins), bit, driver, kinds))
    rows.sort(key=lambda row: (-row[0], row[1]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("--clock", default="clk_dp", help="clock net, by its name or the last part of it")
    parser.add_argument("--min-sinks", type=int, default=300, help="list nets with more sink pins than this")
    options = parser.parse_args()

    try:
        top = read_top(options.netlist)
        rows = large_nets(top, options.clock, options.min_sinks)
    except NetlistError as error:
        print(f"fanout: {error}", file=sys.stderr)
        return 1

    names = net_names(top)
    cells = top["cells"]
    print(f"{options.clock} nets with more than {options.min_sinks} sink pins: {len(rows)}")
    print(f"{'Sinks':>6}  {'Net':60s}  {'Driver':12s}  Sink pins")
    for count, bit, driver, kinds in rows:
        if driver is None:
            source = "none"
        elif driver[0].startswith("port "):
            source = driver[0]
        else:
            source = f"{cells[driver[0]]['type']}.{driver[1]}"
        pins = ", ".join(f"{kind} {number}" for kind, number in kinds.most_common())
        print(f"{count:6d}  {names.get(bit, f'bit {bit}'):60s}  {source:12s}  {pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
