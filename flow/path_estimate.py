#!/usr/bin/env python3
# ==============================================================================
# path_estimate.py : ranked near-critical paths of a routed image
# ==============================================================================
import argparse
import collections
import glob
import json
import os
import re
import statistics
import sys

import numpy as np


class EstimateError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell delay sources
# ------------------------------------------------------------------------------
TIMING_ROOTS = ("/usr/share", "/usr/local/share", "/opt")

DATABASE_PATTERNS = (
    "{root}/trellis/database/ECP5/timing/speed_8/cells.json",
    "{root}/prjtrellis/database/ECP5/timing/speed_8/cells.json",
    "{root}/*/trellis/database/ECP5/timing/speed_8/cells.json",
    "{root}/*/prjtrellis/database/ECP5/timing/speed_8/cells.json",
    "{root}/*/share/trellis/database/ECP5/timing/speed_8/cells.json",
)


def find_timing_database():
    for root in TIMING_ROOTS:
        for pattern in DATABASE_PATTERNS:
            found = sorted(glob.glob(pattern.format(root=root)))
            if found:
                return found[0]
    return None


def database_delays(path):
    """Arc classes from the speed-8 cell timing file, worst corner, in ns."""
    with open(path) as handle:
        cells = json.load(handle)

    def arc(cell, source, sink):
        for entry in cells[cell]:
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                return min(entry["rising"][2], entry["falling"][2]) / 1000.0
        raise EstimateError(f"timing database {path} has no arc {cell} {source}->{sink}")

    def setup(cell, clock, pin):
        for entry in cells[cell]:
            if entry["type"] == "SetupHold" and entry["clock"][1] == clock and entry["pin"] == pin:
                return entry["setup"][2] / 1000.0
        raise EstimateError(f"timing database {path} has no setup {cell} {pin}")

    delays = {
        "LUT:F": arc("SLOGICB", "A0", "F0"),
        "LUT:OFX": arc("SLOGICB", "A0", "OFX0"),
        "M:OFX": arc("SLOGICB", "M0", "OFX0"),
        "F1:OFX": arc("SLOGICB", "A1", "OFX0") - arc("SLOGICB", "A1", "F1"),
        "FX:OFX": max(arc("SLOGICB", "FXA", "OFX1"), arc("SLOGICB", "FXB", "OFX1")),
        "CARRY0:IN:F": arc("SCCU2C", "A0", "F0"),
        "CARRY0:IN:FCO": arc("SCCU2C", "A0", "FCO"),
        "CARRY0:FCI:F": arc("SCCU2C", "FCI", "F0"),
        "CARRY0:FCI:FCO": arc("SCCU2C", "FCI", "FCO"),
        "CARRY1:IN:F": arc("SCCU2C", "A1", "F1"),
        "CARRY1:IN:FCO": arc("SCCU2C", "A1", "FCO"),
        "CARRY1:FCI:F": arc("SCCU2C", "FCI", "F1") - arc("SCCU2C", "FCI", "FCO"),
        "CARRY1:FCI:FCO": 0.0,
        "MULT:P": max(arc("MULT18X18D:REGS=NONE", "A", "P"), arc("MULT18X18D:REGS=NONE", "B", "P")),
        "FF:Q": arc("SLOGICB", "CLK", "Q0"),
        "FF:DI": setup("SLOGICB", "CLK", "DI0"),
        "FF:M": setup("SLOGICB", "CLK", "M0"),
        "FF:CE": setup("SLOGICB", "CLK", "CE"),
        "FF:LSR": setup("SLOGICB", "CLK", "LSR"),
        "DPRAM:WD": setup("SDPRAME", "WCK", "WD0"),
        "DPRAM:WRE": setup("SDPRAME", "WCK", "WRE"),
        "DPRAM:WAD": max(setup("SDPRAME", "WCK", f"WAD{index}") for index in range(4)),
        # nextpnr gives I/O registers fixed figures, not database ones
        "IOL:Q": 0.5,
        "IOL:SETUP": 0.1,
    }

    # block RAM, per register mode, pins grouped by name without the bit index
    for cell, entries in cells.items():
        if not cell.startswith("DP16KD:REGMODE"):
            continue
        mode = cell.split(":", 1)[1]
        for entry in entries:
            if entry["type"] == "IOPath":
                key = f"RAM[{mode}]:Q:{entry['from_pin']}"
                value = min(entry["rising"][2], entry["falling"][2]) / 1000.0
            elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                key = f"RAM[{mode}]:SETUP:{pin_group(entry['pin'])}"
                value = entry["setup"][2] / 1000.0
            else:
                continue
            delays[key] = max(delays.get(key, value), value)

    # registered multipliers
    for cell, entries in cells.items():
        if not cell.startswith("MULT18X18D:REGS="):
            continue
        regs = cell.split("=", 1)[1]
        for entry in entries:
            if entry["type"] == "IOPath" and entry["from_pin"] == "CLK0":
                delays[f"MULT[{regs}]:Q"] = min(entry["rising"][2], entry["falling"][2]) / 1000.0
            elif entry["type"] == "SetupHold" and entry["pin"] in ("A", "B"):
                key = f"MULT[{regs}]:SETUP"
                delays[key] = max(delays.get(key, 0.0), entry["setup"][2] / 1000.0)
    return delays


def pin_group(port):
    return port.rstrip("0123456789")


# ------------------------------------------------------------------------------
# Netlist model
# ------------------------------------------------------------------------------
LOGIC_INPUTS = ("A", "B", "C", "D")
DEDICATED_SINKS = ("FCI", "F1", "FXA", "FXB")
RAMW_ARCS = {("A0", "WADO3"), ("A1", "WDO1"), ("B0", "WADO1"), ("B1", "WDO3"),
             ("C0", "WADO2"), ("C1", "WDO0"), ("D0", "WADO0"), ("D1", "WDO2")}
DP16KD_READ_PORTS = ("OCEB", "CEB") + tuple(f"ADB{index}" for index in range(5, 14))
IOLOGIC_IGNORED = ("IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270")
MULT_REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")
IGNORED_TYPES = ("DCCA", "EHXPLLL", "TRELLIS_IO")
DPRAM_WRITE_PORTS = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
COMB_INPUTS = {
    "LOGIC": LOGIC_INPUTS + ("M", "F1", "FXA", "FXB"),
    "CARRY0": LOGIC_INPUTS + ("FCI",),
    "CARRY1": LOGIC_INPUTS + ("FCI",),
    "DPRAM": LOGIC_INPUTS + DPRAM_WRITE_PORTS + ("WCK",),
}


def bel_location(cell_name, cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    match = re.match(r"X(\d+)/Y(\d+)/(\S+)$", bel or "")
    if not match:
        raise EstimateError(f"cell {cell_name} has no placed BEL (NEXTPNR_BEL {bel!r})")
    return int(match.group(1)), int(match.group(2)), match.group(3)


def connected(cell, port):
    return bool(cell["connections"].get(port))


def port_bit(cell_name, cell, port):
    bits = cell["connections"].get(port) or []
    if len(bits) != 1:
        raise EstimateError(f"port {cell_name}.{port} has {len(bits)} bits")
    return bits[0]


def comb_mode(cell_name, cell):
    mode = cell["parameters"].get("MODE", "LOGIC")
    if mode == "CCU2":
        slot = bel_location(cell_name, cell)[2]
        if slot.endswith(".K0"):
            return "CARRY0"
        if slot.endswith(".K1"):
            return "CARRY1"
        raise EstimateError(f"carry cell {cell_name} on BEL {slot} is not K0 or K1")
    return mode


def comb_arc_class(cell_name, cell, source, sink):
    """Class of a TRELLIS_COMB arc source -> sink, None if no arc."""
    mode = comb_mode(cell_name, cell)
    if mode in ("LOGIC", "DPRAM"):
        if source in LOGIC_INPUTS:
            return {"F": "LUT:F", "OFX": "LUT:OFX"}.get(sink) if mode == "LOGIC" or sink == "F" else None
        if mode == "LOGIC" and sink == "OFX":
            return {"M": "M:OFX", "F1": "F1:OFX", "FXA": "FX:OFX", "FXB": "FX:OFX"}.get(source)
        return None
    if mode in ("CARRY0", "CARRY1"):
        if source in LOGIC_INPUTS and sink in ("F", "FCO"):
            return f"{mode}:IN:{sink}"
        if source == "FCI" and sink in ("F", "FCO"):
            return f"{mode}:FCI:{sink}"
        return None
    return None


def multiplier_registers(cell):
    used = [name for name in MULT_REGISTERS if cell["parameters"].get(name, "NONE").strip() not in ("NONE", "")]
    if not used:
        return None, None
    clocks = {cell["parameters"][name].strip() for name in used}
    if len(clocks) != 1:
        raise EstimateError("multiplier registers on more than one clock")
    inputs = any("INPUT" in name for name in used)
    pipeline = "REG_PIPELINE_CLK" in used
    output = "REG_OUTPUT_CLK" in used
    if inputs and pipeline and output:
        regs = "ALL"
    elif output and not inputs:
        regs = "OUTPUT"
    elif pipeline and not output:
        regs = "PIPELINE"
    elif inputs and not pipeline and not output:
        regs = "INPUT"
    else:
        raise EstimateError(f"multiplier register set {used} has no timing entry")
    return regs, clocks.pop()


class Netlist:
    """Pins, arcs, startpoints and endpoints of the packed netlist."""

    def __init__(self, routed_path, clock_names):
        with open(routed_path) as handle:
            design = json.load(handle)
        top = design["modules"].get("top")
        if top is None:
            raise EstimateError(f"{routed_path} has no module 'top'")
        self.cells = top["cells"]
        self.bit_names = collections.defaultdict(list)
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.bit_names[bit].append(name)
        self.clock_bits = self.resolve_clock(clock_names)

        self.pin_ids = {}
        self.pin_names = []
        self.location = []
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.cell_arcs = []
        self.starts = []
        self.ends = []
        self.edges_seen = collections.Counter()
        for name, cell in self.cells.items():
            self.add_cell(name, cell)

    # clock net of the asked clock, by any of its names
    def resolve_clock(self, clock_names):
        bits = {bit for bit, names in self.bit_names.items()
                if any(name in clock_names for name in names)}
        if not bits:
            raise EstimateError(f"no net named {' or '.join(sorted(clock_names))}")
        return bits

    def pin(self, cell_name, port, x, y):
        key = (cell_name, port)
        pin_id = self.pin_ids.get(key)
        if pin_id is None:
            pin_id = len(self.pin_names)
            self.pin_ids[key] = pin_id
            self.pin_names.append(key)
            self.location.append((x, y))
        return pin_id

    def net_pin(self, cell_name, cell, port, x, y):
        bit = port_bit(cell_name, cell, port)
        pin_id = self.pin(cell_name, port, x, y)
        if not isinstance(bit, int):
            return pin_id
        if cell["port_directions"][port] == "output":
            self.driver[bit] = pin_id
        else:
            self.sinks[bit].append(pin_id)
        return pin_id

    def clock_edge(self, cell_name, cell, port, inverted):
        bit = port_bit(cell_name, cell, port)
        if bit not in self.clock_bits:
            return None
        edge = "negedge" if inverted else "posedge"
        self.edges_seen[edge] += 1
        return edge

    def add_cell(self, name, cell):
        kind = cell["type"]
        if kind in IGNORED_TYPES:
            return
        ports = [port for port in cell["connections"] if connected(cell, port)]
        x, y, _ = bel_location(name, cell)

        if kind == "TRELLIS_COMB":
            mode = comb_mode(name, cell)
            if mode not in COMB_INPUTS and mode != "RAMW_BLOCK":
                raise EstimateError(f"cannot model TRELLIS_COMB mode {mode} ({name})")
            if mode == "RAMW_BLOCK":
                if ports:
                    raise EstimateError(f"RAMW_BLOCK cell {name} has connected ports {ports}")
                return
            outputs = [port for port in ports if cell["port_directions"][port] == "output"]
            inputs = [port for port in ports if cell["port_directions"][port] == "input"]
            for port in outputs:
                if port not in ("F", "OFX", "FCO"):
                    raise EstimateError(f"cannot model output {name}.{port} ({mode})")
            edge = None
            if mode == "DPRAM":
                edge = self.clock_edge(name, cell, "WCK", cell["parameters"].get("WCKMUX") == "INV")
            for port in inputs:
                if port not in COMB_INPUTS[mode]:
                    raise EstimateError(f"cannot model input {name}.{port} ({mode})")
                if port == "WCK":
                    continue
                pin_id = self.net_pin(name, cell, port, x, y)
                if mode == "DPRAM" and port in DPRAM_WRITE_PORTS:
                    if edge:
                        self.ends.append((pin_id, edge, "DPRAM:" + pin_group(port)))
                    continue
                for sink in outputs:
                    arc_class = comb_arc_class(name, cell, port, sink)
                    if arc_class:
                        self.cell_arcs.append((pin_id, (name, sink), arc_class))
            for port in outputs:
                self.net_pin(name, cell, port, x, y)
            return

        if kind == "TRELLIS_FF":
            edge = self.clock_edge(name, cell, "CLK", cell["parameters"].get("CLKMUX") == "INV")
            for port in ports:
                if port == "CLK":
                    continue
                if port not in ("Q", "DI", "M", "CE", "LSR"):
                    raise EstimateError(f"cannot model port {name}.{port}")
                pin_id = self.net_pin(name, cell, port, x, y)
                if edge is None:
                    continue
                if port == "Q":
                    self.starts.append((pin_id, edge, "FF:Q"))
                else:
                    self.ends.append((pin_id, edge, "FF:" + port))
            return

        if kind == "TRELLIS_RAMW":
            for port in ports:
                if not re.match(r"([A-D][01]|WADO[0-3]|WDO[0-3])$", port):
                    raise EstimateError(f"cannot model port {name}.{port}")
                self.net_pin(name, cell, port, x, y)
            for source, sink in RAMW_ARCS:
                if connected(cell, source) and connected(cell, sink):
                    self.cell_arcs.append((self.pin_ids[(name, source)], (name, sink), "ZERO"))
            return

        if kind == "DP16KD":
            mode = "REGMODE_A={},REGMODE_B={}".format(cell["parameters"].get("REGMODE_A", "NOREG"),
                                                      cell["parameters"].get("REGMODE_B", "NOREG"))
            width_a = cell["parameters"].get("DATA_WIDTH_A", "0")
            pseudo_dual = int(width_a, 2 if set(width_a) <= {"0", "1"} and len(width_a) > 8 else 10) == 36
            edges = {}
            for clock in ("CLKA", "CLKB"):
                if connected(cell, clock):
                    inverted = cell["parameters"].get(clock + "MUX", clock) == "INV"
                    edges[clock] = self.clock_edge(name, cell, clock, inverted)
            for port in ports:
                if port in ("CLKA", "CLKB"):
                    continue
                half = pin_group(port)[-1]
                if half not in "AB":
                    raise EstimateError(f"cannot model port {name}.{port}")
                output = cell["port_directions"][port] == "output"
                if pseudo_dual:
                    clock = "CLKB" if output or port in DP16KD_READ_PORTS else "CLKA"
                else:
                    clock = "CLK" + half
                pin_id = self.net_pin(name, cell, port, x, y)
                edge = edges.get(clock)
                if edge is None:
                    continue
                if output:
                    self.starts.append((pin_id, edge, f"RAM[{mode}]:Q:CLK{half}"))
                else:
                    self.ends.append((pin_id, edge, f"RAM[{mode}]:SETUP:{pin_group(port)}"))
            return

        if kind == "MULT18X18D":
            regs, clock = multiplier_registers(cell)
            edge = self.clock_edge(name, cell, clock, False) if regs else None
            operands = [port for port in ports if re.match(r"[AB]\d+$", port)]
            products = [port for port in ports if re.match(r"P\d+$", port)]
            for port in ports:
                if port in operands or port in products:
                    continue
                if port in ("SIGNEDA", "SIGNEDB", "SOURCEA", "SOURCEB") or re.match(r"(CLK|CE|RST)\d$", port):
                    continue
                raise EstimateError(f"cannot model port {name}.{port}")
            operand_ids = [self.net_pin(name, cell, port, x, y) for port in operands]
            product_ids = [self.net_pin(name, cell, port, x, y) for port in products]
            if regs is None:
                for source_id in operand_ids:
                    for port in products:
                        self.cell_arcs.append((source_id, (name, port), "MULT:P"))
            elif edge:
                self.starts.extend((pin_id, edge, f"MULT[{regs}]:Q") for pin_id in product_ids)
                self.ends.extend((pin_id, edge, f"MULT[{regs}]:SETUP") for pin_id in operand_ids)
            return

        if kind in ("IOLOGIC", "SIOLOGIC"):
            edge = self.clock_edge(name, cell, "CLK", False) if connected(cell, "CLK") else None
            for port in ports:
                if port in ("CLK", "ECLK") or port in IOLOGIC_IGNORED:
                    continue
                pin_id = self.net_pin(name, cell, port, x, y)
                if edge is None:
                    continue
                if cell["port_directions"][port] == "output":
                    self.starts.append((pin_id, edge, "IOL:Q"))
                else:
                    self.ends.append((pin_id, edge, "IOL:SETUP"))
            return

        raise EstimateError(f"cannot model cell type {kind} ({name})")


# ------------------------------------------------------------------------------
# Critical path blocks of the nextpnr log
# ------------------------------------------------------------------------------
BLOCK_START = re.compile(r"Info: Critical path report for (clock '(?P<clock>[^']+)' \((?P<edges>[^)]*)\)"
                         r"|cross-domain path '(?P<launch>[^']+)' -> '(?P<capture>[^']+)'):$")
SEGMENT = re.compile(r"Info:\s+(?P<kind>clk-to-q|source|routing|logic|setup)\s+(?P<delay>-?\d+\.\d+)\s+"
                     r"(?P<total>-?\d+\.\d+)\s+(?P<what>Source|Net)\s+(?P<name>\S+)"
                     r"(?:\s+\((?P<x1>\d+),(?P<y1>\d+)\)\s+->\s+\((?P<x2>\d+),(?P<y2>\d+)\))?$")
SINK = re.compile(r"Info:\s+Sink\s+(?P<name>\S+)$")
SUMMARY = re.compile(r"Info: (?P<logic>\d+\.\d+) ns logic, (?P<routing>\d+\.\d+) ns routing$")
HEADER = re.compile(r"Info:\s+type\s+curr\s+total\s+name$")
DEFINED = re.compile(r"Info:\s+Defined in:$")
SOURCE_FILE = re.compile(r"Info:\s+\S+:\d+\.\d+-\d+\.\d+$")


def split_pin(text):
    cell, _, port = text.rpartition(".")
    if not cell:
        raise EstimateError(f"log pin {text!r} has no port")
    return cell, port


def parse_log(path):
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    first = 0
    for number, line in enumerate(lines):
        if line.startswith("Info: Routing complete."):
            first = number

    blocks = []
    number = first
    while number < len(lines):
        match = BLOCK_START.match(lines[number])
        if not match:
            number += 1
            continue
        title = lines[number][len("Info: Critical path report for "):-1]
        if match.group("clock"):
            launch, capture = match.group("edges").split(" -> ")
            launch = f"{launch} {match.group('clock')}"
            capture = f"{capture} {match.group('clock')}"
        else:
            launch, capture = match.group("launch"), match.group("capture")
        block = {"title": title, "launch": launch, "capture": capture, "line": number + 1, "segments": []}
        number += 1
        if number >= len(lines) or not HEADER.match(lines[number]):
            raise EstimateError(f"{path}:{number + 1}: critical path block without its column header")
        number += 1
        total = 0.0
        while True:
            if number >= len(lines):
                raise EstimateError(f"{path}: critical path block at line {block['line']} has no summary line")
            line = lines[number]
            summary = SUMMARY.match(line)
            segment = SEGMENT.match(line)
            sink = SINK.match(line)
            if summary:
                block["logic"] = float(summary.group("logic"))
                block["routing"] = float(summary.group("routing"))
                break
            if segment:
                entry = {"kind": segment.group("kind"), "delay": float(segment.group("delay")),
                         "total": float(segment.group("total")), "name": segment.group("name")}
                if entry["kind"] == "routing":
                    if segment.group("what") != "Net" or segment.group("x1") is None:
                        raise EstimateError(f"{path}:{number + 1}: routing line without net coordinates")
                    entry["from"] = (int(segment.group("x1")), int(segment.group("y1")))
                    entry["to"] = (int(segment.group("x2")), int(segment.group("y2")))
                elif segment.group("what") != "Source" or segment.group("x1") is not None:
                    raise EstimateError(f"{path}:{number + 1}: unparsed segment line: {line.strip()}")
                total += entry["delay"]
                if abs(total - entry["total"]) > 0.015 * (len(block["segments"]) + 1):
                    raise EstimateError(f"{path}:{number + 1}: running total {entry['total']} against "
                                        f"summed {total:.2f}")
                block["segments"].append(entry)
            elif sink:
                if not block["segments"] or block["segments"][-1]["kind"] != "routing" \
                        or "sink" in block["segments"][-1]:
                    raise EstimateError(f"{path}:{number + 1}: sink line out of place")
                block["segments"][-1]["sink"] = sink.group("name")
            elif not (DEFINED.match(line) or SOURCE_FILE.match(line)):
                raise EstimateError(f"{path}:{number + 1}: unparsed line in critical path block: {line.strip()}")
            number += 1
        for segment in block["segments"]:
            if segment["kind"] == "routing" and "sink" not in segment:
                raise EstimateError(f"{path}: routing segment {segment['name']} in block at line "
                                    f"{block['line']} has no sink")
        if not block["segments"]:
            raise EstimateError(f"{path}: critical path block at line {block['line']} is empty")
        block["delay"] = block["segments"][-1]["total"]
        blocks.append(block)
        number += 1
    if not blocks:
        raise EstimateError(f"{path} has no critical path blocks after routing")
    return blocks


def block_pins(block):
    """Driver and sink pin of every segment, as (cell, port)."""
    pins = []
    previous = None
    for segment in block["segments"]:
        if segment["kind"] == "routing":
            pins.append((previous, split_pin(segment["sink"])))
        else:
            previous = split_pin(segment["name"])
            pins.append((previous, previous))
    return pins


# ------------------------------------------------------------------------------
# Routing estimate
# ------------------------------------------------------------------------------
SINK_GROUPS = ("AB", "CD", "other")


def sink_group(port):
    if port in ("A", "B"):
        return "AB"
    if port in ("C", "D"):
        return "CD"
    return "other"


def dedicated(sink_port, driver_type):
    return sink_port in DEDICATED_SINKS or driver_type == "TRELLIS_RAMW"


def route_features(dx, dy, port):
    group = sink_group(port)
    return [1.0 if group == name else 0.0 for name in SINK_GROUPS] + [abs(dx), abs(dy)]


class RoutingFit:
    def __init__(self, samples):
        if len(samples) < len(SINK_GROUPS) + 4:
            raise EstimateError(f"only {len(samples)} routing lines to fit")
        self.samples = samples
        self.coefficients = self.solve(samples)
        predicted = np.array([self.predict_with(self.coefficients, *sample[:3]) for sample in samples])
        measured = np.array([sample[3] for sample in samples])
        residual = predicted - measured
        self.rms = float(np.sqrt(np.mean(residual ** 2)))
        self.bias = float(np.mean(residual))
        self.worst = float(np.max(np.abs(residual)))

    @staticmethod
    def solve(samples):
        matrix = np.array([route_features(*sample[:3]) for sample in samples])
        target = np.array([sample[3] for sample in samples])
        # groups absent from the samples take the mean intercept
        present = matrix.any(axis=0)
        solution = np.zeros(matrix.shape[1])
        solution[present], *_ = np.linalg.lstsq(matrix[:, present], target, rcond=None)
        intercepts = [solution[index] for index in range(len(SINK_GROUPS)) if present[index]]
        for index in range(len(SINK_GROUPS)):
            if not present[index]:
                solution[index] = float(np.mean(intercepts))
        return solution

    @staticmethod
    def predict_with(coefficients, dx, dy, port):
        return max(0.0, float(np.dot(coefficients, route_features(dx, dy, port))))

    def predict(self, dx, dy, port):
        return self.predict_with(self.coefficients, dx, dy, port)

    def describe(self):
        names = [f"{group}={value:.3f}" for group, value in zip(SINK_GROUPS, self.coefficients)]
        return (f"delay = a[sink pin] + {self.coefficients[-2]:.4f}*|dx| + {self.coefficients[-1]:.4f}*|dy| ns, "
                f"a: {' '.join(names)}")


# ------------------------------------------------------------------------------
# Path search
# ------------------------------------------------------------------------------
def unit_of(cell_name):
    parts = cell_name.split(".")
    while len(parts) > 1 and parts[-1].isdigit():
        parts.pop()
    return ".".join(parts[:-1]) or "(top)"


def short_unit(unit, depth):
    return ".".join(unit.split(".")[:depth])


class Timer:
    def __init__(self, netlist, delays, route_delay):
        self.netlist = netlist
        self.delays = delays
        count = len(netlist.pin_names)
        self.successors = [[] for _ in range(count)]
        self.indegree = [0] * count
        pin_ids = netlist.pin_ids
        for source_id, sink_key, arc_class in netlist.cell_arcs:
            delay = 0.0 if arc_class == "ZERO" else self.delay(arc_class)
            self.link(source_id, pin_ids[sink_key], delay, "cell")
        for bit, driver in netlist.driver.items():
            driver_cell = netlist.pin_names[driver][0]
            driver_type = netlist.cells[driver_cell]["type"]
            for sink in netlist.sinks.get(bit, ()):
                port = netlist.pin_names[sink][1]
                if dedicated(port, driver_type):
                    delay = 0.0
                else:
                    (x1, y1), (x2, y2) = netlist.location[driver], netlist.location[sink]
                    delay = route_delay(x2 - x1, y2 - y1, port)
                self.link(driver, sink, delay, "net")
        self.order = self.topological_order()

    def delay(self, arc_class):
        if arc_class not in self.delays:
            raise EstimateError(f"no delay figure for {arc_class} "
                                "(the log has none and no timing database was found)")
        return self.delays[arc_class]

    def link(self, source, sink, delay, kind):
        self.successors[source].append((sink, delay, kind))
        self.indegree[sink] += 1

    def topological_order(self):
        indegree = list(self.indegree)
        ready = [pin for pin, degree in enumerate(indegree) if degree == 0]
        order = []
        while ready:
            pin = ready.pop()
            order.append(pin)
            for sink, _, _ in self.successors[pin]:
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        if len(order) != len(indegree):
            stuck = [self.netlist.pin_names[pin] for pin, degree in enumerate(indegree) if degree > 0][:6]
            raise EstimateError(f"combinational loop through {len(indegree) - len(order)} pins, e.g. "
                                + ", ".join(f"{cell}.{port}" for cell, port in stuck))
        return order

    def propagate(self, edge, only=None):
        count = len(self.netlist.pin_names)
        arrival = [None] * count
        previous = [-1] * count
        for pin, start_edge, arc_class in self.netlist.starts:
            if start_edge == edge and only in (None, pin):
                arrival[pin] = self.delay(arc_class)
        for pin in self.order:
            time = arrival[pin]
            if time is None:
                continue
            for sink, delay, _ in self.successors[pin]:
                if arrival[sink] is None or time + delay > arrival[sink]:
                    arrival[sink] = time + delay
                    previous[sink] = pin
        return arrival, previous

    def trace(self, pin, previous):
        pins = [pin]
        while previous[pins[-1]] >= 0:
            pins.append(previous[pins[-1]])
        pins.reverse()
        return pins


def endpoint_paths(timer, edge, mixed, only_start=None, only_end=None):
    netlist = timer.netlist
    arrival, previous = timer.propagate(edge, only_start)
    worst = {}
    for pin, end_edge, arc_class in netlist.ends:
        if arrival[pin] is None or only_end not in (None, pin):
            continue
        total = arrival[pin] + timer.delay(arc_class)
        if end_edge != edge:
            mixed.append((total, netlist.pin_names[pin]))
            continue
        cell = netlist.pin_names[pin][0]
        if cell not in worst or total > worst[cell][0]:
            worst[cell] = (total, pin, arc_class)
    paths = []
    for cell, (total, pin, arc_class) in worst.items():
        pins = timer.trace(pin, previous)
        names = [netlist.pin_names[index] for index in pins]
        levels = sum(1 for a, b in zip(names, names[1:]) if a[0] == b[0] and a[1] != b[1])
        routing = sum(arrival[b] - arrival[a] for a, b in zip(pins, pins[1:])
                      if netlist.pin_names[a][0] != netlist.pin_names[b][0])
        units = []
        for cell_name, _ in names:
            unit = unit_of(cell_name)
            if not units or units[-1] != unit:
                units.append(unit)
        paths.append({"delay": total, "levels": levels, "routing": routing, "start": names[0], "end": names[-1],
                      "units": units, "edge": edge})
    return paths


# ------------------------------------------------------------------------------
# Calibration against the log
# ------------------------------------------------------------------------------
def cell_class(netlist, cell_name, port, kind, source_port=None):
    cell = netlist.cells.get(cell_name)
    if cell is None:
        raise EstimateError(f"log cell {cell_name} is not in the routed netlist")
    kind_name = cell["type"]
    if kind == "logic":
        if kind_name == "TRELLIS_COMB":
            return comb_arc_class(cell_name, cell, source_port, port)
        if kind_name == "MULT18X18D":
            return "MULT:P"
        if kind_name in ("TRELLIS_RAMW", "DCCA"):
            return "ZERO"
        return None
    if kind_name == "TRELLIS_FF":
        return "FF:Q" if kind == "clk-to-q" else "FF:" + port
    if kind_name in ("IOLOGIC", "SIOLOGIC"):
        return "IOL:Q" if kind == "clk-to-q" else "IOL:SETUP"
    if kind_name == "DP16KD":
        mode = "REGMODE_A={},REGMODE_B={}".format(cell["parameters"].get("REGMODE_A", "NOREG"),
                                                  cell["parameters"].get("REGMODE_B", "NOREG"))
        if kind == "clk-to-q":
            return f"RAM[{mode}]:Q:CLK{pin_group(port)[-1]}"
        return f"RAM[{mode}]:SETUP:{pin_group(port)}"
    if kind_name == "TRELLIS_COMB" and kind == "setup":
        return "DPRAM:" + pin_group(port)
    if kind_name == "MULT18X18D":
        regs, _ = multiplier_registers(cell)
        return f"MULT[{regs}]:Q" if kind == "clk-to-q" else f"MULT[{regs}]:SETUP"
    return None


def classify_segments(netlist, blocks):
    """Class of every logic, clk-to-q and setup segment, and routing samples."""
    classified = []
    samples = []
    for index, block in enumerate(blocks):
        segments = block["segments"]
        for position, (segment, (driver, sink)) in enumerate(zip(segments, block_pins(block))):
            for cell_name in {driver[0] if driver else None, sink[0]} - {None}:
                if cell_name not in netlist.cells:
                    raise EstimateError(f"log cell {cell_name} is not in the routed netlist")
            if segment["kind"] == "routing":
                driver_type = netlist.cells[driver[0]]["type"] if driver else None
                segment["dedicated"] = dedicated(sink[1], driver_type)
                if not segment["dedicated"]:
                    dx = segment["to"][0] - segment["from"][0]
                    dy = segment["to"][1] - segment["from"][1]
                    samples.append((dx, dy, sink[1], segment["delay"], index))
                continue
            if segment["kind"] == "source":
                segment["class"] = "SOURCE"
                continue
            source_port = split_pin(segments[position - 1]["sink"])[1] if segment["kind"] == "logic" else None
            arc_class = cell_class(netlist, sink[0], sink[1], segment["kind"], source_port)
            if arc_class is None:
                raise EstimateError(f"cannot model {segment['kind']} segment {segment['name']} "
                                    f"in block '{block['title']}'")
            segment["class"] = arc_class
            classified.append((arc_class, segment["delay"]))
    return classified, samples


def log_delays(classified):
    figures = collections.defaultdict(list)
    for arc_class, delay in classified:
        figures[arc_class].append(delay)
    delays = {arc_class: statistics.median(values) for arc_class, values in figures.items()}
    delays["ZERO"] = 0.0

    # a carry cell's inputs pass the same LUT as a logic cell's
    aliases = {"CARRY0:IN:F": "LUT:F", "CARRY1:IN:F": "LUT:F",
               "CARRY0:IN:FCO": "CARRY1:IN:FCO", "CARRY1:IN:FCO": "CARRY0:IN:FCO"}
    for arc_class, other in aliases.items():
        if arc_class not in delays and other in delays:
            delays[arc_class] = delays[other]
    return delays


def replay(block, delays, predict):
    """Estimate of one logged path: the model's cell delays and routing estimates on its pins."""
    estimate = 0.0
    for segment, (_, sink) in zip(block["segments"], block_pins(block)):
        if segment["kind"] == "routing":
            if segment["dedicated"]:
                continue
            dx = segment["to"][0] - segment["from"][0]
            dy = segment["to"][1] - segment["from"][1]
            estimate += predict(dx, dy, sink[1])
        elif segment["kind"] != "source":
            arc_class = segment["class"]
            if arc_class != "ZERO":
                if arc_class not in delays:
                    raise EstimateError(f"no delay figure for {arc_class}")
                estimate += delays[arc_class]
    return estimate


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Rank near-critical same-clock paths of a routed ECP5 image.")
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("--log", required=True, help="nextpnr log with its critical path reports")
    parser.add_argument("--clock", default="clk_dp")
    parser.add_argument("--top", type=int, default=60)
    parser.add_argument("--depth", type=int, default=4, help="hierarchy levels in the unit-pair summary")
    parser.add_argument("--thresholds", default="10,11,12")
    options = parser.parse_args()

    try:
        report(options)
    except EstimateError as error:
        print(f"path_estimate: error: {error}", file=sys.stderr)
        return 1
    except (OSError, json.JSONDecodeError, KeyError, ValueError) as error:
        print(f"path_estimate: error: {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    return 0


def report(options):
    for path in (options.routed, options.log):
        if not os.path.isfile(path):
            raise EstimateError(f"no such file: {path}")
    thresholds = [float(value) for value in options.thresholds.split(",")]

    blocks = parse_log(options.log)
    clock_names = {options.clock, "$glbnet$" + options.clock}
    netlist = Netlist(options.routed, clock_names)
    if not netlist.starts or not netlist.ends:
        raise EstimateError(f"clock {options.clock} has no registers")

    classified, samples = classify_segments(netlist, blocks)
    database = find_timing_database()
    if database:
        delays = database_delays(database)
        delays["ZERO"] = 0.0
        source = f"Trellis timing database {database} (worst corner)"
    else:
        delays = log_delays(classified)
        source = f"median of the log's logic, clk-to-q and setup segments ({len(classified)} segments)"

    fit = RoutingFit(samples)
    routing_source = "placement estimate (fit below)"

    # cell figures against the log
    mismatch = [(arc_class, delay, delays.get(arc_class)) for arc_class, delay in classified
                if arc_class not in delays or abs(delays[arc_class] - delay) > 0.011]

    # leave one block out for an honest routing error
    held_out = []
    for index, block in enumerate(blocks):
        rest = [sample for sample in samples if sample[4] != index]
        if len(rest) == len(samples):
            coefficients = fit.coefficients
        else:
            coefficients = RoutingFit.solve(rest)
        estimate = replay(block, delays, lambda dx, dy, port: RoutingFit.predict_with(coefficients, dx, dy, port))
        held_out.append(estimate)

    timer = Timer(netlist, delays, fit.predict)
    mixed = []
    paths = []
    for edge in sorted(netlist.edges_seen):
        paths.extend(endpoint_paths(timer, edge, mixed))
    paths.sort(key=lambda path: -path["delay"])

    out = []
    out.append(f"Estimated paths, clock {options.clock}, same clock and edge only")
    out.append(f"  routed image   {options.routed}")
    out.append(f"  log            {options.log}")
    out.append(f"  cell delays    {source}")
    out.append(f"  routing        {routing_source}")
    out.append(f"  routing fit    {fit.describe()}")
    out.append(f"                 {len(samples)} routing lines of {len(blocks)} critical path blocks, "
               f"RMS error {fit.rms:.3f} ns, worst {fit.worst:.3f} ns; dedicated carry, mux and "
               f"RAM-write connections taken as 0")
    out.append(f"  cell check     {len(classified) - len(mismatch)} of {len(classified)} logged cell "
               f"figures equal the model within 0.01 ns")
    for arc_class, logged, model in mismatch[:8]:
        out.append(f"                 differs: {arc_class} log {logged:.2f} model "
                   f"{'none' if model is None else format(model, '.2f')}")
    out.append(f"  registers      {len(netlist.starts)} startpoints, {len(netlist.ends)} endpoint pins on "
               f"{options.clock}; edges {dict(netlist.edges_seen)}")
    if mixed:
        worst_mixed = max(mixed)
        out.append(f"  opposite edge  {len(mixed)} endpoint pins reached from the other edge, not ranked; "
                   f"worst {worst_mixed[0]:.2f} ns at {worst_mixed[1][0]}.{worst_mixed[1][1]}")
    out.append("  endpoint       one worst path per register or RAM cell")
    out.append("")

    # calibration table
    out.append("Logged critical paths against the estimate (same pins)")
    out.append(f"  {'logged':>7} {'fit':>7} {'held':>7} {'error':>6}  path")
    errors = []
    for block, estimate_out in zip(blocks, held_out):
        estimate_in = replay(block, delays, fit.predict)
        errors.append(estimate_out - block["delay"])
        out.append(f"  {block['delay']:7.2f} {estimate_in:7.2f} {estimate_out:7.2f} "
                   f"{estimate_out - block['delay']:+6.2f}  {block['title']}")
    out.append(f"  'fit' uses every block, 'held' a fit without the block itself; held-out error RMS "
               f"{float(np.sqrt(np.mean(np.square(errors)))):.2f} ns, mean {float(np.mean(errors)):+.2f} ns")
    clock_blocks = [block for block in blocks if block["launch"].endswith(options.clock)
                    and block["capture"].endswith(options.clock) and
                    block["launch"].split()[0] == block["capture"].split()[0]]
    for block in clock_blocks:
        start = split_pin(block["segments"][0]["name"])
        end = split_pin(block["segments"][-1]["name"])
        rank = next((position for position, path in enumerate(paths, 1) if path["end"][0] == end[0]), None)
        if rank is None:
            out.append(f"  logged worst endpoint {end[0]} not reached by the estimate")
        else:
            path = paths[rank - 1]
            same = "same start" if path["start"][0] == start[0] else f"start {path['start'][0]}"
            out.append(f"  logged worst endpoint {end[0]}: rank {rank}, {path['delay']:.2f} ns, {same}")
        start_pin = netlist.pin_ids.get(start)
        end_pin = netlist.pin_ids.get(end)
        edge = block["launch"].split()[0]
        found = endpoint_paths(timer, edge, [], start_pin, end_pin) if start_pin is not None else []
        if not found:
            out.append(f"  logged path {start[0]}.{start[1]} -> {end[0]}.{end[1]} not found in the graph")
        else:
            path = found[0]
            out.append(f"  logged start and end through the graph: {path['delay']:.2f} ns against "
                       f"{block['delay']:.2f} ns ({path['delay'] - block['delay']:+.2f}), routing "
                       f"{path['routing']:.2f} against {block['routing']:.2f}, levels {path['levels']}")
            out.append(f"       via  {' -> '.join(path['units'])}")
    out.append("")

    out.append(f"Top {options.top} endpoints")
    for position, path in enumerate(paths[:options.top], 1):
        out.append(f"{position:4d} {path['delay']:6.2f} ns  routing {path['routing']:5.2f}  "
                   f"levels {path['levels']:2d}  {path['edge']}")
        out.append(f"       from {path['start'][0]}.{path['start'][1]}")
        out.append(f"       to   {path['end'][0]}.{path['end'][1]}")
        out.append(f"       via  {' -> '.join(path['units'])}")
    out.append("")

    # identical unit pairs
    out.append(f"Unit pairs, endpoints above {', '.join(f'{value:g}' for value in thresholds)} ns "
               f"(units cut at {options.depth} levels)")
    counts = collections.defaultdict(lambda: [0] * len(thresholds))
    worst = collections.defaultdict(float)
    for path in paths:
        if path["delay"] <= thresholds[0]:
            break
        pair = (short_unit(unit_of(path["start"][0]), options.depth), short_unit(unit_of(path["end"][0]),
                                                                                  options.depth))
        for index, value in enumerate(thresholds):
            if path["delay"] > value:
                counts[pair][index] += 1
        worst[pair] = max(worst[pair], path["delay"])
    heading = " ".join(f">{value:g}".rjust(6) for value in thresholds)
    out.append(f"  {heading}  {'worst':>6}  start unit -> end unit")
    for pair in sorted(counts, key=lambda key: (-counts[key][0], -worst[key])):
        row = " ".join(f"{count:6d}" for count in counts[pair])
        out.append(f"  {row}  {worst[pair]:6.2f}  {pair[0]} -> {pair[1]}")
    total = [sum(row[index] for row in counts.values()) for index in range(len(thresholds))]
    out.append(f"  {' '.join(f'{count:6d}' for count in total)}          all")
    print("\n".join(out))


if __name__ == "__main__":
    sys.exit(main())
