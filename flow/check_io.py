#!/usr/bin/env python3
# =============================================================================
# check_io.py : Pin, bank and I/O register checks on a packed design
# =============================================================================

import argparse
import collections
import json
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402

IOBUF_KEYS = {"IO_TYPE", "PULLMODE", "SLEWRATE", "DRIVE", "DIFFRESISTOR", "TERMINATION",
              "HYSTERESIS", "OPENDRAIN", "CLAMP", "DIFFDRIVE"}

CELL_TEXT = {
    "IDDR": "IDDRX1 input register", "ODDR": "ODDRX1 output register",
    "IREG": "input register, rising edge", "OREG": "output register, rising edge",
    "OREG_FALL": "output register, falling edge",
    "IOREG": "input, output and tristate registers", "CLOCK": "clock input, no register",
    "ASYNC": "asynchronous input, no register",
}


class InputError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read the {what} '{path}': {error}")


# -----------------------------------------------------------------------------
# LPF
# -----------------------------------------------------------------------------

Lpf = collections.namedtuple("Lpf", "locate iobuf frequency")


def parse_lpf(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read the LPF '{path}': {error}")

    statements = []
    pending, start = "", None
    for number, line in enumerate(text.splitlines(), 1):
        line = re.split(r"#|//", line, maxsplit=1)[0]
        if not line.strip():
            continue
        if not pending.strip():
            start = number
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            if statement.strip():
                statements.append((start, statement.strip()))
            start = number
    if pending.strip():
        raise InputError(f"{path}:{start}: statement without a closing ';'")

    locate, iobuf, frequency = {}, {}, {}
    for number, statement in statements:
        try:
            words = shlex.split(statement)
        except ValueError as error:
            raise InputError(f"{path}:{number}: cannot parse '{statement}': {error}")
        verb = words[0]
        if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
            if words[2] in locate:
                raise InputError(f"{path}:{number}: second LOCATE for port '{words[2]}'")
            locate[words[2]] = (words[4], number)
        elif verb == "IOBUF" and len(words) >= 4 and words[1] == "PORT":
            settings = {}
            for word in words[3:]:
                key, equals, value = word.partition("=")
                if not equals or key not in IOBUF_KEYS:
                    raise InputError(f"{path}:{number}: unknown IOBUF setting '{word}'")
                settings[key] = value
            if words[2] in iobuf:
                raise InputError(f"{path}:{number}: second IOBUF for port '{words[2]}'")
            iobuf[words[2]] = (settings, number)
        elif verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET") \
                and words[4].upper() in ("MHZ", "KHZ", "HZ"):
            try:
                value = float(words[3]) / {"MHZ": 1.0, "KHZ": 1e3, "HZ": 1e6}[words[4].upper()]
            except ValueError:
                raise InputError(f"{path}:{number}: bad frequency '{words[3]}'")
            frequency[words[2]] = (words[1], number, value)
        elif verb == "SYSCONFIG" and all("=" in word for word in words[1:]):
            pass
        elif verb == "BLOCK" and len(words) == 2 and words[1] in ("ASYNCPATHS", "RESETPATHS"):
            pass
        else:
            raise InputError(f"{path}:{number}: unparsed LPF statement '{statement}'")
    return Lpf(locate, iobuf, frequency)


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def port_bits(module):
    """Bit-level port names, as nextpnr names them, with direction and net bit."""
    result = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        offset = port.get("offset", 0)
        upto = port.get("upto", 0)
        for index, bit in enumerate(bits):
            if len(bits) == 1:
                label = name
            else:
                number = offset + (len(bits) - 1 - index if upto else index)
                label = f"{name}[{number}]"
            result[label] = (port["direction"], bit)
    return result


def top_module(netlist, what):
    modules = netlist.get("modules", {})
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0 ") != ""]
    if len(tops) != 1:
        raise InputError(f"the {what} has {len(tops)} top modules")
    return modules[tops[0]]


class Packed:
    """Cells and net users of a nextpnr JSON written after packing."""

    def __init__(self, netlist):
        modules = netlist.get("modules", {})
        if len(modules) != 1:
            raise InputError(f"the packed design has {len(modules)} modules, expected one")
        self.module = next(iter(modules.values()))
        self.cells = self.module["cells"]
        self.users = collections.defaultdict(list)
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise InputError(f"packed cell '{name}' has no port directions")
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if len(bits) == 1 and not isinstance(bits[0], str) else None

    def used(self, cell, port):
        bit = self.net(cell, port)
        return bit is not None and len(self.users[bit]) > 0


def placement(cell):
    """Bel of a cell, constrained by the packer or chosen by the placer."""
    attributes = cell.get("attributes", {})
    return attributes.get("NEXTPNR_BEL") or attributes.get("BEL") or ""


# -----------------------------------------------------------------------------
# I/O cell modes
# -----------------------------------------------------------------------------

def cell_modes(packed, pio_name, iologic_name):
    """Registers that the I/O cell behind one pad really holds."""
    pio = packed.cells[pio_name]
    params = pio.get("parameters", {})
    modes = set()
    if iologic_name is None:
        return modes, {}
    iol = packed.cells[iologic_name]
    iol_params = iol.get("parameters", {})
    mode = iol_params.get("MODE", "").strip()
    pad_in = packed.net(pio_name, "O")
    pad_out = packed.net(pio_name, "IOLDO")

    if iol_params.get("FF.INREGMODE", "").strip() == "FF" and packed.used(iologic_name, "INFF") \
            and pad_in is not None and packed.net(iologic_name, "PADDI") == pad_in:
        modes.add("ireg")
    if mode == "IDDRX1_ODDRX1" and packed.used(iologic_name, "RXDATA0") \
            and packed.used(iologic_name, "RXDATA1") and packed.net(iologic_name, "PADDI") == pad_in:
        modes.add("iddr")
    if iol_params.get("OUTREG.OUTREGMODE", "").strip() == "FF" \
            and params.get("DATAMUX_OREG", "").strip() == "IOLDO" \
            and pad_out is not None and packed.net(iologic_name, "IOLDO") == pad_out:
        modes.add("oreg")
    if mode == "IDDRX1_ODDRX1" and params.get("DATAMUX_ODDR", "").strip() == "IOLDO" \
            and packed.net(iologic_name, "TXDATA0") is not None \
            and packed.net(iologic_name, "TXDATA1") is not None \
            and pad_out is not None and packed.net(iologic_name, "IOLDO") == pad_out:
        modes.add("oddr")
    if iol_params.get("TSREG.OUTREGMODE", "").strip() == "FF" \
            and params.get("TRIMUX_TSREG", "").strip() == "IOLTO" \
            and packed.net(pio_name, "IOLTO") is not None \
            and packed.net(iologic_name, "IOLTO") == packed.net(pio_name, "IOLTO"):
        modes.add("tsreg")
    edges = {"in": iol_params.get("CLKIMUX", "").strip(), "out": iol_params.get("CLKOMUX", "").strip()}
    return modes, edges


def clock_source(packed, bit, pad_names, frequencies, depth=0):
    """Pin and frequency of the clock on a net, traced back through DCCAs and PLLs."""
    driver = packed.drivers.get(bit) if bit is not None else None
    if driver is None or depth > 4:
        return None
    cell, port = driver
    kind = packed.cells[cell]["type"]
    if kind == "DCCA" and port == "CLKO":
        return clock_source(packed, packed.net(cell, "CLKI"), pad_names, frequencies, depth + 1)
    if kind == "TRELLIS_IO" and port == "O":
        pad = pad_names.get(cell)
        return (pad, frequencies.get(pad)) if pad else None
    if kind == "EHXPLLL" and port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        source = clock_source(packed, packed.net(cell, "CLKI"), pad_names, frequencies, depth + 1)
        if source is None or source[1] is None:
            return None
        params = packed.cells[cell].get("parameters", {})

        def number(key, default):
            text = str(params.get(key, "")).strip()
            return int(text, 2) if text and set(text) <= {"0", "1"} else default

        path = str(params.get("FEEDBK_PATH", "CLKOP")).strip().replace("INT_O", "CLKO")
        if path not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            return None
        divider = {name: number(f"{name}_DIV", 8) for name in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")}
        vco = source[1] / number("CLKI_DIV", 1) * number("CLKFB_DIV", 1) * divider[path]
        return (source[0], vco / divider[port])
    return None


def expected_problems(cell, modes, edges):
    required = {
        "IDDR": {"iddr"}, "ODDR": {"oddr"}, "IREG": {"ireg"}, "OREG": {"oreg"},
        "OREG_FALL": {"oreg"}, "IOREG": {"ireg", "oreg", "tsreg"}, "CLOCK": set(), "ASYNC": set(),
    }[cell]
    problems = []
    missing = required - modes
    if missing:
        problems.append(f"expected {CELL_TEXT[cell]}, I/O cell holds "
                        f"{', '.join(sorted(modes)) or 'no register'} (missing {', '.join(sorted(missing))})")
    if cell in ("CLOCK", "ASYNC") and modes:
        problems.append(f"expected {CELL_TEXT[cell]}, I/O cell holds {', '.join(sorted(modes))}")
    if cell in ("IDDR", "IREG", "IOREG") and modes & {"ireg", "iddr"} and edges.get("in") != "CLK":
        problems.append(f"input register clock is '{edges.get('in')}', expected the rising edge")
    if cell in ("OREG", "IOREG") and "oreg" in modes and edges.get("out") != "CLK":
        problems.append(f"output register clock is '{edges.get('out')}', expected the rising edge")
    if cell == "OREG_FALL" and "oreg" in modes and edges.get("out") != "INV":
        problems.append(f"output register clock is '{edges.get('out')}', expected the falling edge")
    return problems


# -----------------------------------------------------------------------------
# Cells assumed by the interface timing budgets
# -----------------------------------------------------------------------------

def pad_clock(packed, iologic_name):
    """Pad cell whose input reaches the I/O cell clock through one DCCA alone."""
    driver = packed.drivers.get(packed.net(iologic_name, "CLK"))
    if driver is None or packed.cells[driver[0]]["type"] != "DCCA":
        return None
    source = packed.drivers.get(packed.net(driver[0], "CLKI"))
    if source is None or packed.cells[source[0]]["type"] != "TRELLIS_IO" or source[1] != "O":
        return None
    return source[0]


def delay_problems(name, params, what):
    value = str(params.get("DELAY.DEL_VALUE", "0")).strip() or "0"
    value = int(value, 2) if set(value) <= {"0", "1"} else value
    outdel = str(params.get("DELAY.OUTDEL", "DISABLED")).strip()
    if value != 0 or outdel != "DISABLED":
        return [f"{name}: delay cell in use (DEL_VALUE {value}, OUTDEL {outdel}), the {what} assumes none"]
    return []


def budget_problems(packed, cells_of, pad_cell):
    """ADC timing, Link timing and SPI pin timing of the Interface document."""
    problems = []
    constants = {packed.module.get("netnames", {}).get(name, {}).get("bits", [None])[0]: level
                 for name, level in (("$PACKER_GND_NET", 0), ("$PACKER_VCC_NET", 1))}

    def params(name):
        return packed.cells[cells_of[name]].get("parameters", {})

    def members(*prefixes):
        return sorted((name for name in cells_of if cells_of[name] is not None
                       and any(name == p or name.startswith(p + "[") for p in prefixes)),
                      key=pins.natural_key)

    # ADC capture
    for name in members("adc_data"):
        problems += delay_problems(name, params(name), "ADC timing budget")
        if pad_cell.get("adc_clk") is None or pad_clock(packed, cells_of[name]) != pad_cell["adc_clk"]:
            problems.append(f"{name}: IDDRX1F not clocked from the adc_clk pin through one primary "
                            f"clock buffer, as the ADC timing budget assumes")

    # Link outputs
    link = members("link_data", "link_fs", "link_clk")
    if len({packed.net(cells_of[name], "CLK") for name in link}) > 1:
        problems.append("link outputs: ODDRX1F cells on more than one clock net")
    for name in link:
        problems += delay_problems(name, params(name), "link timing budget")
        if str(params(name).get("CLKOMUX", "")).strip() != "CLK":
            problems.append(f"{name}: ODDRX1F clock is '{params(name).get('CLKOMUX')}', expected not inverted")
        first, second = (packed.net(cells_of[name], port) for port in ("TXDATA0", "TXDATA1"))
        if name == "link_clk" and (constants.get(first), constants.get(second)) != (0, 1):
            problems.append("link_clk: ODDRX1F not D0 = 0 and D1 = 1, so the rising edge is not mid-bit")
        elif name != "link_clk" and (first is None or first != second):
            problems.append(f"{name}: ODDRX1F D0 and D1 differ, so the bit changes inside its period")

    # SPI registers and MISO enable
    for name in members("spi_mosi", "spi_miso"):
        problems += delay_problems(name, params(name), "SPI pin timing")
        if pad_cell.get("spi_sclk") is None or pad_clock(packed, cells_of[name]) != pad_cell["spi_sclk"]:
            problems.append(f"{name}: I/O register not clocked from the spi_sclk pin through one "
                            f"primary clock buffer")
    miso = pad_cell.get("spi_miso")
    if miso is not None:
        enable = packed.drivers.get(packed.net(miso, "T"))
        if enable is None or enable != (pad_cell.get("spi_cs_n"), "O"):
            problems.append("spi_miso: output enable not driven by the spi_cs_n pad directly")
    return problems


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check(args):
    problems = []
    sites = pins.load_device()
    plan = {port.name: port for port in pins.plan(sites)}
    lpf = parse_lpf(args.lpf)
    synthesized = top_module(load_json(args.netlist, "synthesized netlist"), "synthesized netlist")
    ports = port_bits(synthesized)
    packed = Packed(load_json(args.packed, "packed design"))
    packed_ports = port_bits(packed.module)
    if not ports:
        raise InputError("the synthesized netlist has no top-level ports")

    # LPF against the port list
    for name in sorted(ports):
        if name not in lpf.locate:
            problems.append(f"{name}: no LOCATE in the LPF")
        if name not in lpf.iobuf or "IO_TYPE" not in lpf.iobuf[name][0]:
            problems.append(f"{name}: no IO_TYPE in the LPF")
    for table, what in ((lpf.locate, "LOCATE"), (lpf.iobuf, "IOBUF")):
        for name, entry in table.items():
            if name not in ports:
                problems.append(f"LPF line {entry[1]}: {what} for port '{name}', which the design does not have")
    for name, (kind, number, _) in lpf.frequency.items():
        if kind == "PORT" and name not in ports:
            problems.append(f"LPF line {number}: FREQUENCY for port '{name}', which the design does not have")

    # Sites, pairs and banks
    occupied = {}
    bank_vccio = collections.defaultdict(set)
    for name in sorted(ports):
        if name not in lpf.locate or name not in lpf.iobuf:
            continue
        pin, number = lpf.locate[name]
        settings = lpf.iobuf[name][0]
        standard = settings.get("IO_TYPE")
        direction = ports[name][0]
        if pin not in sites:
            problems.append(f"{name}: site '{pin}' is not a {pins.PACKAGE} I/O pin")
            continue
        site = sites[pin]
        if standard is None:
            continue
        if standard not in pins.STANDARD_VCCIO and standard not in pins.DIFFERENTIAL:
            problems.append(f"{name}: unknown IO_TYPE '{standard}'")
            continue
        differential = standard in pins.DIFFERENTIAL
        for used in [pin] + ([site.partner] if differential and site.partner else []):
            if used in occupied:
                problems.append(f"{name}: pin {used} is already used by {occupied[used]}")
            occupied[used] = name
        if differential:
            if site.pio != "A" or site.partner is None or sites[site.partner].pio != "B":
                problems.append(f"{name}: {standard} on {pin} ({site.pio} side), which is not the "
                                f"true side of an A/B pair")
            if direction in ("output", "inout"):
                if site.bank not in pins.LVDS_OUTPUT_BANKS:
                    problems.append(f"{name}: {standard} output in bank {site.bank}, outside banks 2, 3, 6 and 7")
                elif not site.lvds_out:
                    problems.append(f"{name}: site {pin} has no true LVDS output driver")
            elif not site.lvds_in:
                problems.append(f"{name}: site {pin} has no LVDS input receiver")
        if "DIFFRESISTOR" in settings and not (differential and direction == "input" and site.diff_term):
            problems.append(f"{name}: DIFFRESISTOR on {pin} is only legal on a differential input "
                            f"at a site with termination")
        if standard in pins.STANDARD_VCCIO:
            bank_vccio[site.bank].add((pins.STANDARD_VCCIO[standard], name))
    for bank, entries in sorted(bank_vccio.items()):
        voltages = sorted({voltage for voltage, _ in entries})
        if len(voltages) > 1:
            examples = ", ".join(f"{v} V ({next(n for w, n in sorted(entries) if w == v)})" for v in voltages)
            problems.append(f"bank {bank}: VCCIO conflict, {examples}")

    # Packed I/O cells
    pio_by_net = {}
    iologic_by_bel = {}
    for name, cell in packed.cells.items():
        if cell["type"] == "TRELLIS_IO":
            bit = packed.net(name, "B")
            if bit is not None:
                pio_by_net[bit] = name
        elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            iologic_by_bel[placement(cell)] = name
        elif "syn_useioff" in cell.get("attributes", {}) and cell["type"] not in ("TRELLIS_IO",):
            problems.append(f"cell '{name}' ({cell['type']}) asks for an I/O register but sits in the fabric")

    pad_names = {pio_by_net[bit]: name for name, (_, bit) in packed_ports.items() if bit in pio_by_net}
    frequencies = {name: entry[2] for name, entry in lpf.frequency.items()}

    rows = []
    cells_of = {}
    for name in sorted(ports, key=pins.natural_key):
        if name not in packed_ports:
            problems.append(f"{name}: not a port of the packed design")
            continue
        pio_name = pio_by_net.get(packed_ports[name][1])
        if pio_name is None:
            problems.append(f"{name}: no I/O buffer in the packed design")
            continue
        pio = packed.cells[pio_name]
        attributes = pio.get("attributes", {})
        bel = placement(pio)
        if name in lpf.locate and attributes.get("LOC") != lpf.locate[name][0]:
            problems.append(f"{name}: packed at '{attributes.get('LOC')}', LPF says '{lpf.locate[name][0]}'")
        if name in lpf.iobuf:
            for key, value in lpf.iobuf[name][0].items():
                if str(attributes.get(key, "")).strip() != value:
                    problems.append(f"{name}: packed {key}='{attributes.get(key)}', LPF says '{value}'")
        match = re.match(r"(X\d+/Y\d+)/PIO([A-D])$", bel)
        if not match:
            problems.append(f"{name}: I/O buffer '{pio_name}' has no PIO placement ('{bel}')")
            continue
        iologic_name = (iologic_by_bel.get(f"{match[1]}/IOLOGIC{match[2]}")
                        or iologic_by_bel.get(f"{match[1]}/SIOLOGIC{match[2]}"))
        modes, edges = cell_modes(packed, pio_name, iologic_name)
        cells_of[name] = iologic_name
        shown = {mode + ("/fall" if edges.get("in" if mode in ("ireg", "iddr") else "out") == "INV" else "")
                 for mode in modes}

        entry = plan.get(name)
        if entry is None:
            problems.append(f"{name}: no entry in the pin plan, so no expected I/O cell")
            rows.append((name, lpf.locate.get(name, ("?",))[0], "?", shown))
            continue
        for problem in expected_problems(entry.cell, modes, edges):
            problems.append(f"{name}: {problem}")
        if entry.clock and modes:
            expected = pins.CLOCK_DOMAINS[entry.clock]
            found = clock_source(packed, packed.net(iologic_name, "CLK"), pad_names, frequencies)
            if found is None or found[1] is None or found[0] != expected[0] \
                    or abs(found[1] - expected[1]) > 1e-6 * expected[1]:
                shown_source = (f"{found[1]:g} MHz from {found[0]}" if found and found[1]
                                else "a clock of unknown source or frequency")
                problems.append(f"{name}: I/O cell clocked by {shown_source}, expected {entry.clock} "
                                f"({expected[1]} MHz from {expected[0]})")
        if entry.cell == "CLOCK":
            problems += clock_problems(name, packed, pio_name, sites.get(lpf.locate.get(name, ("",))[0]))
            if name not in lpf.frequency:
                problems.append(f"{name}: clock input without a FREQUENCY constraint in the LPF")
        rows.append((name, lpf.locate.get(name, ("?",))[0], entry.cell, shown))

    problems += budget_problems(packed, cells_of, {port: pio for pio, port in pad_names.items()})

    if args.report:
        report = load_json(args.report, "nextpnr report")
        utilization = report.get("utilization")
        if not isinstance(utilization, dict):
            raise InputError(f"the nextpnr report '{args.report}' has no utilization section")
        reported = sum(utilization.get(kind, {}).get("used", 0) for kind in ("IOLOGIC", "SIOLOGIC"))
        if reported != len(iologic_by_bel):
            problems.append(f"report lists {reported} I/O logic cells, packed design holds {len(iologic_by_bel)}")

    return rows, problems


def clock_problems(name, packed, pio_name, site):
    problems = []
    pad_in = packed.net(pio_name, "O")
    if site is None:
        return problems
    if not (site.function.startswith("PCLKT") or pins.is_pll_input(site)):
        problems.append(f"{name}: clock input on {site.pin}, which is neither a PCLK nor a PLL input pin")
    loads = packed.users.get(pad_in, []) if pad_in is not None else []
    if not loads:
        problems.append(f"{name}: clock pad drives nothing")
    for cell, port in loads:
        kind = packed.cells[cell]["type"]
        if (kind, port) not in (("DCCA", "CLKI"), ("EHXPLLL", "CLKI")):
            problems.append(f"{name}: clock pad drives {kind}.{port} ('{cell}') outside the clock network")
        if kind == "EHXPLLL" and pins.is_pll_input(site):
            corner = site.function.split("_")[0][:2]
            bel = placement(packed.cells[cell])
            if not bel.endswith(f"EHXPLL_{corner}"):
                problems.append(f"{name}: pin {site.pin} ({site.function}) feeds PLL '{cell}' at '{bel}', "
                                f"not the {corner} PLL it is dedicated to")
    return problems


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check pins, banks and I/O registers of a packed design.")
    parser.add_argument("--lpf", required=True, help="constraint file")
    parser.add_argument("--netlist", required=True, help="yosys JSON netlist (top-level port list)")
    parser.add_argument("--packed", required=True, help="nextpnr-ecp5 --write JSON after packing or routing")
    parser.add_argument("--report", help="nextpnr-ecp5 --report JSON (utilization cross-check)")
    args = parser.parse_args()

    try:
        rows, problems = check(args)
    except (InputError, pins.PlanError) as error:
        print(f"check_io: cannot run: {error}", file=sys.stderr)
        return 2
    except (KeyError, TypeError, AttributeError) as error:
        print(f"check_io: cannot run: malformed input ({error!r})", file=sys.stderr)
        return 2

    for name, pin, cell, modes in rows:
        print(f"{name:<14} {pin:>4}  {cell:<9} {' '.join(sorted(modes)) or '-'}")
    if problems:
        print(f"\ncheck_io: FAIL, {len(problems)} problem(s)")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"\ncheck_io: PASS, {len(rows)} ports, every port placed, typed and in its planned I/O cell, "
          f"I/O cells as the timing budgets assume")
    return 0


if __name__ == "__main__":
    sys.exit(main())
