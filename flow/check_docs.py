#!/usr/bin/env python3
# =============================================================================
# check_docs.py : Pin plan and register tables against LPF and RTL
# =============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_io  # noqa: E402
import pins  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# reStructuredText tables
# -----------------------------------------------------------------------------

def read_tables(path):
    """Simple tables by their title ("Table 3. Pins"), as a list of rows of cells.

    A line whose first cell is empty continues the row above it."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tables = {}
    number = 0
    while number < len(lines):
        match = re.match(r"\.\. table:: (Table \d+\..*)$", lines[number])
        number += 1
        if not match:
            continue
        title = match.group(1).strip()
        while number < len(lines) and not lines[number].strip():
            number += 1
        rule = lines[number]
        if not re.fullmatch(r"\s*=+( +=+)*\s*", rule):
            raise CheckError(f"{path}:{number + 1}: {title} is not a simple table")
        spans = [(found.start(), found.end()) for found in re.finditer(r"=+", rule)]
        rules = 0
        rows = []
        while number < len(lines) and rules < 3:
            line = lines[number]
            number += 1
            if line.strip() and re.fullmatch(r"\s*=+( +=+)*\s*", line):
                rules += 1
                continue
            if not line.strip():
                raise CheckError(f"{path}:{number}: blank line inside {title}")
            cells = []
            for index, (start, end) in enumerate(spans):
                stop = spans[index + 1][0] if index + 1 < len(spans) else len(line)
                cells.append(line[start:stop].strip())
            if rows and not cells[0] and rules == 2:
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
            else:
                rows.append(cells)
        if rules < 3:
            raise CheckError(f"{path}: {title} does not end")
        tables[title] = rows
    return tables


def plant(rows, name, column, value):
    """Planted mismatch: one cell of the row that names NAME, as read."""
    for row in rows:
        if name in row[:2]:
            row[column] = value
            return
    raise CheckError(f"no row {name} to plant a mismatch in")


def table(tables, prefix, path):
    found = [title for title in tables if title.split(". ", 1)[1].startswith(prefix)]
    if len(found) != 1:
        raise CheckError(f"{path} has {len(found)} tables titled '{prefix}'")
    rows = tables[found[0]]
    return found[0], rows[0], rows[1:]


# -----------------------------------------------------------------------------
# SystemVerilog ports
# -----------------------------------------------------------------------------

def module_ports(path, module):
    """Ports of an ANSI module header as {name: (direction, width)}."""
    try:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"\bmodule\s+%s\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);" % re.escape(module), text, re.S)
    if not match:
        raise CheckError(f"no module {module} in {path}")
    ports = {}
    for declaration in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)",
                                   match.group(1)):
        width = int(declaration.group(3)) - int(declaration.group(4)) + 1 if declaration.group(2) else 1
        ports[declaration.group(5)] = (declaration.group(1), width)
    if not ports:
        raise CheckError(f"no port found in module {module} of {path}")
    return ports


# -----------------------------------------------------------------------------
# Pin and bank plan
# -----------------------------------------------------------------------------

def check_pins(args, inject):
    problems = []
    tables = read_tables(args.pin_plan)
    sites = pins.load_device()
    ports = pins.plan(sites)
    planned = {port.name: port for port in ports}

    # pins against the plan, the device and the LPF
    title, header, rows = table(tables, "Pins", args.pin_plan)
    expected_header = ["Port", "Pin", "Pair", "Bank", "Standard", "Dir.", "I/O cell", "Clock", "Pin function"]
    if header != expected_header:
        raise CheckError(f"{title} has the columns {header}, expected {expected_header}")
    if inject == "pin":
        plant(rows, "adc_clk", 1, "A3")
    documented = {row[0]: row for row in rows}
    if len(documented) != len(rows):
        problems.append(f"{title} lists a port twice")
    lpf = check_io.parse_lpf(args.lpf)
    for name in sorted(set(planned) | set(documented), key=pins.natural_key):
        if name not in documented:
            problems.append(f"{title} lacks the port {name} of flow/pins.py")
            continue
        if name not in planned:
            problems.append(f"{title} lists {name}, which flow/pins.py does not plan")
            continue
        port, site = planned[name], sites[planned[name].pin]
        pair = site.partner if port.standard in pins.DIFFERENTIAL else ""
        want = [name, port.pin, pair or "", str(site.bank), port.standard, port.direction,
                port.cell, port.clock, site.function]
        for column, have, should in zip(header, documented[name], want):
            if have != should:
                problems.append(f"{title} {name} {column}: {have or '(empty)'}, the plan gives {should or '(empty)'}")
        if lpf.locate.get(name, (None,))[0] != documented[name][1]:
            problems.append(f"{title} {name} pin {documented[name][1]}, the LPF gives "
                            f"{lpf.locate.get(name, ('none',))[0]}")
        if lpf.iobuf.get(name, ({},))[0].get("IO_TYPE") != documented[name][4]:
            problems.append(f"{title} {name} standard {documented[name][4]}, the LPF gives "
                            f"{lpf.iobuf.get(name, ({},))[0].get('IO_TYPE')}")
    for name in sorted(set(lpf.locate) - set(documented), key=pins.natural_key):
        problems.append(f"the LPF locates {name}, which {title} lacks")

    # pins against the top-level ports of the RTL
    top = module_ports(args.top, "ehime_acq_top")
    bits = {}
    for name, (direction, width) in top.items():
        for bit in range(width):
            bits[f"{name}[{bit}]" if width > 1 else name] = direction
    for name in sorted(set(bits) | set(documented), key=pins.natural_key):
        if name not in bits:
            problems.append(f"{title} lists {name}, which ehime_acq_top lacks")
        elif name not in documented:
            problems.append(f"{title} lacks the port {name} of ehime_acq_top")
        elif bits[name] != documented[name][5]:
            problems.append(f"{title} {name} is an {documented[name][5]}, ehime_acq_top has an {bits[name]}")

    # banks against the device and the plan
    title, header, rows = table(tables, "Banks", args.pin_plan)
    used, total = collections.Counter(), collections.Counter(site.bank for site in sites.values())
    for port in ports:
        used[sites[port.pin].bank] += 2 if port.standard in pins.DIFFERENTIAL else 1
    ab_pairs = collections.Counter(site.bank for site in sites.values() if site.pio == "A" and site.partner)
    lvds_out = collections.Counter(site.bank for site in sites.values() if site.lvds_out)
    figures = {}
    for bank in total:
        figures[str(bank)] = {"VCCIO": "%.1f V" % pins.BANK_VCCIO[bank], "Pins": total[bank],
                              "A/B pairs": ab_pairs[bank], "LVDS output": lvds_out[bank],
                              "Used": used[bank], "Free": total[bank] - used[bank]}
    figures["All"] = {"Pins": sum(total.values()), "A/B pairs": sum(ab_pairs.values()),
                      "LVDS output": sum(lvds_out.values()), "Used": sum(used.values()),
                      "Free": sum(total.values()) - sum(used.values())}
    seen = set()
    for row in rows:
        cells = dict(zip(header, row))
        bank = cells.get("Bank")
        if bank not in figures:
            problems.append(f"{title} lists bank {bank}, which the device lacks")
            continue
        seen.add(bank)
        for column, should in figures[bank].items():
            if cells.get(column) != str(should):
                problems.append(f"{title} bank {bank} {column}: {cells.get(column)}, the device and plan give {should}")
    for bank in sorted(set(figures) - seen):
        problems.append(f"{title} lacks bank {bank}")

    # core-side ports against acq_io
    title, header, rows = table(tables, "Core-side ports", args.pin_plan)
    rtl = module_ports(args.io, "acq_io")
    direction_words = {"in": "input", "out": "output"}
    documented = {}
    for row in rows:
        cells = dict(zip(header, row))
        documented[cells["Port"]] = (direction_words.get(cells["Dir."], cells["Dir."]), cells["Width"])
    board = {pins.natural_key(name)[0] for name in bits}
    for name in sorted((set(rtl) - board) | set(documented)):
        if name in documented and name not in rtl:
            problems.append(f"{title} lists {name}, which acq_io lacks")
        elif name not in documented:
            problems.append(f"{title} lacks the port {name} of acq_io")
        elif (rtl[name][0], str(rtl[name][1])) != documented[name]:
            problems.append(f"{title} {name} is {documented[name][0]} {documented[name][1]}, "
                            f"acq_io has {rtl[name][0]} {rtl[name][1]}")
    return problems, len(planned)


# -----------------------------------------------------------------------------
# Register tables
# -----------------------------------------------------------------------------

def package_constants(path):
    with open(path) as handle:
        text = handle.read()
    constants = {}
    for match in re.finditer(r"localparam\s+(?:int|integer|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", text):
        value = match.group(2).strip()
        try:
            constants[match.group(1)] = parse_number(value)
        except ValueError:
            pass
    return constants


def parse_number(text):
    text = text.strip().replace("_", "")
    match = re.fullmatch(r"(\d*)'([hdb])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {"h": 16, "d": 10, "b": 2}[match.group(2)])
    if re.fullmatch(r"0x[0-9a-fA-F]+", text):
        return int(text, 16)
    if re.fullmatch(r"\d+", text):
        return int(text)
    raise ValueError(text)


class RegisterFile:
    """Map, access and reset values of acq_regs, read from its source."""

    def __init__(self, path, constants):
        with open(path) as handle:
            self.text = re.sub(r"//[^\n]*", "", handle.read())
        self.constants = dict(constants)
        for match in re.finditer(r"localparam\s+logic\s*\[[^\]]*\]\s+(\w+)\s*=\s*([^;]+);", self.text):
            self.constants[match.group(1)] = parse_number(match.group(2))
        for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*(\d+);", self.text):
            self.constants[match.group(1)] = int(match.group(2))
        for match in re.finditer(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", self.text):
            self.constants[match.group(1)] = int(match.group(2))
        self.ranges = {}
        for match in re.finditer(r"\b(?:output|input)?\s*logic\s*((?:\[[^\]]+\])*)\s*([\w\s,]+?)\s*[;,\n]",
                                 self.text):
            widths = [self.evaluate(high) - self.evaluate(low) + 1
                      for high, low in re.findall(r"\[([^\]:]+):([^\]]+)\]", match.group(1))]
            for name in re.split(r"\s*,\s*", match.group(2).strip()):
                if re.fullmatch(r"\w+", name):
                    self.ranges.setdefault(name, widths)
        self.resets = {}
        for block in re.finditer(r"if\s*\(\s*rst\w*\s*\)\s*begin(.*?)\bend\b", self.text, re.S):
            for assignment in re.finditer(r"(\w+)(\[\w+\])?\s*<=\s*([^;]+);", block.group(1)):
                self.resets[assignment.group(1)] = self.reset_value(assignment.group(3))
        for assignment in re.finditer(r"if\s*\(\s*rst\w*\b[^)]*\)\s*(\w+)\s*<=\s*([^;]+);", self.text):
            self.resets[assignment.group(1)] = self.reset_value(assignment.group(2))
        self.inputs = set(re.findall(r"\binput\s+logic\s*(?:\[[^\]]+\])*\s*(\w+)", self.text))
        self.written = set(re.findall(r"^\s*((?:ADDR|OFFSET)_\w+)\s*:", self.text, re.M))
        self.cleared = set(re.findall(r"request_address\s*==\s*(ADDR_\w+)\s*\)\s*\?\s*request_data", self.text))
        self.reads = {}
        for match in re.finditer(r"(\w+)_table\[((?:ADDR|OFFSET)_\w+)(?:\[[^\]]*\])?\]\s*=\s*([^;]+);", self.text):
            self.reads[match.group(2)] = match.group(3).strip()

    def evaluate(self, text):
        text = text.strip()
        match = re.fullmatch(r"(\w+)\s*-\s*(\d+)", text)
        if match:
            return self.evaluate(match.group(1)) - int(match.group(2))
        if text in self.constants:
            return self.constants[text]
        return parse_number(text)

    def reset_value(self, text):
        text = text.strip()
        if text in ("'0", "1'b0", "'b0"):
            return 0
        match = re.fullmatch(r"\d+'\((\w+)\)", text)
        try:
            return self.evaluate(match.group(1) if match else text)
        except ValueError:
            return None

    def registers(self, prefix):
        return {name[len(prefix):]: value for name, value in self.constants.items() if name.startswith(prefix)}

    def access(self, constant):
        if constant in self.cleared:
            return "W1C"
        return "RW" if constant in self.written else "RO"

    def fields(self, constant):
        """Signals of a register's read expression, least significant first, with their widths."""
        expression = self.reads.get(constant)
        if expression is None:
            raise CheckError(f"acq_regs has no read of {constant}")
        inner = re.fullmatch(r"32'\((.*)\)", expression)
        inner = inner.group(1) if inner else expression
        concatenation = re.fullmatch(r"\{(.*)\}", inner)
        fields = []
        for name in reversed([part.strip() for part in (concatenation.group(1).split(",")
                                                         if concatenation else [inner])]):
            if name not in self.ranges:
                raise CheckError(f"no declaration of {name}, a field of {constant}, in acq_regs")
            width = 1
            for size in self.ranges[name]:
                width *= size
            fields.append((name, width))
        return fields

    def default(self, constant):
        """Reset value of a register, None when a field comes from another unit.

        A field that is neither a constant, nor reset here, nor an input of
        acq_regs cannot be decided and stops the check."""
        expression = self.reads.get(constant)
        if expression is None:
            raise CheckError(f"acq_regs has no read of {constant}")
        if expression in self.constants:
            return self.constants[expression]
        inner = re.fullmatch(r"32'\((.*)\)", expression)
        inner = inner.group(1) if inner else expression
        fields = re.fullmatch(r"\{(.*)\}", inner)
        names = [part.strip() for part in (fields.group(1).split(",") if fields else [inner])]
        value = 0
        for name in names:
            base = re.sub(r"\[[^\]]+\]$", "", name)
            if base in self.inputs:
                return None
            if self.resets.get(base) is None or base not in self.ranges:
                raise CheckError(f"no reset value of {base}, a field of {constant}, in acq_regs")
            index = name[len(base):]
            widths = self.ranges[base][1:] if index else self.ranges[base]
            width = 1
            for size in widths:
                width *= size
            part = self.resets[base]
            selection = re.fullmatch(r"\[(\d+):(\d+)\]", index)
            if selection:
                width = int(selection.group(1)) - int(selection.group(2)) + 1
                part = (part >> int(selection.group(2))) & ((1 << width) - 1)
            value = (value << width) | part
        return value


def check_interface_ports(args, tables):
    """Top-level port table of the interface document against the RTL and the LPF."""
    problems = []
    title, header, rows = table(tables, "Top-level ports", args.interface)
    top = module_ports(args.top, "ehime_acq_top")
    lpf = check_io.parse_lpf(args.lpf)
    directions = {"in": "input", "out": "output", "io": "inout"}
    standards = {"LVDS25": "LVDS"}
    documented = set()
    for row in rows:
        cells = dict(zip(header, row))
        match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", cells["Port"])
        if not match:
            problems.append(f"{title}: unparsed port {cells['Port']!r}")
            continue
        name = match.group(1)
        documented.add(name)
        width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
        if name not in top:
            problems.append(f"{title} lists {name}, which ehime_acq_top lacks")
            continue
        if (directions.get(cells["Dir"]), width) != top[name]:
            problems.append(f"{title} {cells['Port']} is {cells['Dir']} of width {width}, "
                            f"ehime_acq_top has {top[name][0]} of width {top[name][1]}")
        if not re.fullmatch(r"%d( pairs?)?" % width, cells["Width"]):
            problems.append(f"{title} {cells['Port']} width {cells['Width']!r} for {width} bits")
        pin_names = [f"{name}[{bit}]" for bit in range(width)] if match.group(2) else [name]
        for pin in pin_names:
            have = lpf.iobuf.get(pin, ({},))[0].get("IO_TYPE")
            if standards.get(cells["Standard"], cells["Standard"]) != have:
                problems.append(f"{title} {pin} standard {cells['Standard']}, the LPF gives {have}")
    for name in sorted(set(top) - documented):
        problems.append(f"{title} lacks the port {name} of ehime_acq_top")
    return problems


def check_registers(args, inject):
    problems = []
    unchecked = []
    tables = read_tables(args.interface)
    problems.extend(check_interface_ports(args, tables))
    regs = RegisterFile(args.regs, package_constants(args.package))

    regions = [("Global registers", "ADDR_", lambda address: address < 0x100),
               ("SDRAM registers", "ADDR_", lambda address: address >= 0x100),
               ("Carrier registers", "OFFSET_", lambda address: True)]
    documented_sdram_dq = False
    count = 0
    for prefix, constant_prefix, in_region in regions:
        title, header, rows = table(tables, prefix, args.interface)
        if inject == "default" and prefix == "Global registers":
            plant(rows, "DUMP_LOG2", 3, "33")
        if inject == "address" and prefix == "Carrier registers":
            plant(rows, "AGC", 0, "0x5")
        key = header[0]
        rtl = {name: address for name, address in regs.registers(constant_prefix).items() if in_region(address)}
        documented = {}
        for row in rows:
            cells = dict(zip(header, row))
            try:
                address = parse_number(cells[key])
            except ValueError:
                problems.append(f"{title}: unparsed {key.lower()} {cells[key]!r}")
                continue
            if prefix == "Global registers" and address >= 0x100:
                documented_sdram_dq = documented_sdram_dq or cells["Name"] == "SDRAM_DQ"
                continue
            documented[cells["Name"]] = (address, cells)
        if prefix == "SDRAM registers" and documented_sdram_dq:
            documented["SDRAM_DQ"] = (0x100, {"Access": "RO", "Default": ""})
        for name in sorted(set(rtl) | set(documented)):
            if name not in documented:
                problems.append(f"{title} lacks {name} at 0x{rtl[name]:03X} of acq_regs")
                continue
            if name not in rtl:
                problems.append(f"{title} lists {name}, which acq_regs does not decode")
                continue
            address, cells = documented[name]
            count += 1
            if address != rtl[name]:
                problems.append(f"{title} {name} at 0x{address:03X}, acq_regs decodes it at 0x{rtl[name]:03X}")
            constant = constant_prefix + name
            access = regs.access(constant)
            if cells["Access"] != access:
                problems.append(f"{title} {name} is {cells['Access']}, acq_regs makes it {access}")
            if not cells["Default"]:
                continue
            try:
                want = parse_number(cells["Default"])
            except ValueError:
                problems.append(f"{title} {name}: unparsed default {cells['Default']!r}")
                continue
            value = regs.default(constant)
            if value is None:
                unchecked.append(name)
                continue
            if value != want:
                problems.append(f"{title} {name} default {cells['Default']}, acq_regs resets it to 0x{value:08X}")

    # bits of STATUS and IRQ_STATUS
    for prefix, constant in (("STATUS", "ADDR_STATUS"), ("IRQ_STATUS", "ADDR_IRQ_STATUS")):
        title, header, rows = table(tables, prefix, args.interface)
        fields = regs.fields(constant)
        bits = {}
        position = 0
        for name, width in fields:
            for bit in range(width):
                bits[position + bit] = name if width == 1 else None
            position += width
        documented = {}
        for row in rows:
            try:
                documented[int(row[0])] = row[1]
            except ValueError:
                problems.append(f"{title}: unparsed bit {row[0]!r}")
        if sorted(documented) != sorted(bits):
            problems.append(f"{title} lists bits {sorted(documented)}, acq_regs reads {position} bits "
                            f"({', '.join(name for name, _ in fields)})")
            continue
        for bit, name in documented.items():
            if bits[bit] and not bits[bit].startswith(name.lower()):
                problems.append(f"{title} bit {bit} is {name}, acq_regs reads {bits[bit]} there")
    return problems, count, unchecked


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin-plan", default=os.path.join(ROOT, "doc", "pin_plan.rst"))
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "ehime_acq.lpf"))
    parser.add_argument("--top", default=os.path.join(ROOT, "rtl", "core", "ehime_acq_top.sv"))
    parser.add_argument("--io", default=os.path.join(ROOT, "rtl", "io", "acq_io.sv"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--regs", default=os.path.join(ROOT, "rtl", "infra", "acq_regs.sv"))
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "generated", "acq_pkg.sv"))
    parser.add_argument("--inject", choices=("pin", "default", "address"),
                        help="planted mismatch in a table as read, which the check must report")
    args = parser.parse_args()

    try:
        pin_problems, port_count = check_pins(args, args.inject)
        register_problems, register_count, unchecked = check_registers(args, args.inject)
    except (CheckError, check_io.InputError, pins.PlanError, OSError, ValueError) as error:
        print(f"check_docs: cannot check: {error}")
        return 2
    for problem in pin_problems + register_problems:
        print(f"check_docs: {problem}")
    if pin_problems or register_problems:
        print(f"check_docs: FAILED, {len(pin_problems)} pin plan and {len(register_problems)} interface problems")
        return 1
    print(f"check_docs: pin plan matches the LPF, the device and the RTL ({port_count} pins); "
          f"ports and {register_count} registers of the interface match the RTL "
          f"(defaults of {len(unchecked)} read-only registers come from other units)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
