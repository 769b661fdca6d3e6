#!/usr/bin/env python3
# =============================================================================
# wrapper.py : Netlist wrapper for the top-level testbench's references
# =============================================================================

import argparse
import json
import re
import sys

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
REFERENCE = re.compile(r"\bdut\.((?:[A-Za-z_]\w*(?:\[\d+\])?\.)*[A-Za-z_]\w*)")
COMPONENT = re.compile(r"([A-Za-z_]\w*)(?:\[(\d+)\])?$")

# Nets that synthesis folds into LUTs, so that no net of the netlist keeps
# their name. Each is rebuilt from kept registers with the RTL's own
# expression, and the build fails if one of those registers is gone too.
DERIVED = {
    "core.link.word_ready": (
        1, "{core.link.filling} && {core.link.fill_index} == 5'd30 && !{core.link.fill_status} && !{core.link.rst}"),
    "core.host_busy": (
        1, "{core.sdram_replay.host_pending_dp} || {core.sdram_replay.host_crossing.launch}"
           " || {core.sdram_replay.host_crossing.request} || {core.sdram_replay.host_crossing.acknowledge_seen}"
           " || {core.sdram_replay.host_crossing.acknowledge_last}"),
    "core.sdram_replay.sd_host_pending": (
        1, "{core.sdram_replay.host_crossing.request_seen} && !{core.sdram_replay.host_crossing.acknowledge_local}"),
}


def escape(name):
    return name if IDENTIFIER.match(name) else "\\" + name + " "


def declaration(net):
    width = len(net["bits"])
    signed = "signed " if net.get("signed") else ""
    if width == 1 and "offset" not in net:
        return "logic " + signed
    low = net.get("offset", 0)
    high = low + width - 1
    return "logic " + signed + (f"[{low}:{high}] " if net.get("upto") else f"[{high}:{low}] ")


def references(sources, ports):
    found = set()
    for path in sources:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        text = re.sub(r"`ifndef NETLIST_SIM\b.*?`endif", "", text, flags=re.S)
        for match in REFERENCE.finditer(text):
            if match.group(1).split(".")[0] not in ports:
                found.add(match.group(1))
    return sorted(found)


# -----------------------------------------------------------------------------
# Net lookup
# -----------------------------------------------------------------------------

def resolve(reference, nets):
    """Returns the declaration and the expression of one reference."""
    if reference in nets:
        return declaration(nets[reference]), "netlist." + escape(reference), None
    if reference not in DERIVED:
        raise KeyError(reference)
    width, template = DERIVED[reference]
    missing = []

    def substitute(match):
        name = match.group(1)
        if name not in nets:
            missing.append(name)
        return "netlist." + escape(name)

    expression = re.sub(r"\{([^}]+)\}", substitute, template)
    if missing:
        raise KeyError(reference + " (derived from " + ", ".join(missing) + ")")
    kind = "logic " if width == 1 else f"logic [{width - 1}:0] "
    return kind, expression, "rebuilt, synthesis keeps no net of this name"


# -----------------------------------------------------------------------------
# Scope tree
# -----------------------------------------------------------------------------

def build_tree(reference_list):
    tree = {}
    for reference in reference_list:
        node = tree
        parts = reference.split(".")
        for part in parts[:-1]:
            name, index = COMPONENT.match(part).groups()
            node = node.setdefault((name, None if index is None else int(index)), {})
        node[(parts[-1], "net")] = reference
    return tree


def emit_scope(node, nets, depth, lines):
    pad = "  " * depth
    leaves = sorted((key, value) for key, value in node.items() if key[1] == "net")
    for (name, _), reference in leaves:
        lines.append(f"{pad}{resolve(reference, nets)[0]}{name};")
    for (name, _), reference in leaves:
        _, expression, note = resolve(reference, nets)
        if note:
            lines.append(f"{pad}// {note}")
        lines.append(f"{pad}assign {name} = {expression};")

    scopes = sorted(key for key in node if key[1] != "net")
    done = set()
    for name, index in scopes:
        if name in done:
            continue
        done.add(name)
        if index is None:
            lines.append("")
            lines.append(f"{pad}if (1) begin : {name}")
            emit_scope(node[(name, None)], nets, depth + 1, lines)
            lines.append(f"{pad}end")
            continue

        # An indexed generate block becomes a loop whose nets pick their
        # netlist net by the loop index.
        indices = sorted(other for other_name, other in scopes if other_name == name)
        merged = {}
        variable = f"index_{depth}"
        for number in indices:
            collect(node[(name, number)], (), merged, number)
        lines.append("")
        lines.append(f"{pad}for (genvar {variable} = 0; {variable} <= {indices[-1]}; {variable}++) begin : {name}")
        emit_indexed(merged, nets, depth + 1, lines, variable)
        lines.append(f"{pad}end")


def collect(node, prefix, merged, number):
    for key, value in node.items():
        if key[1] == "net":
            merged.setdefault(prefix + (key[0],), []).append((number, value))
        elif key[1] is None:
            collect(value, prefix + (key[0],), merged, number)
        else:
            sys.exit(f"wrapper: nested indexed scopes are not supported ({value})")


def emit_indexed(merged, nets, depth, lines, variable):
    pad = "  " * depth
    scopes = {}
    for path, options in merged.items():
        scopes.setdefault(path[:-1], []).append((path[-1], options))
    for scope in sorted(scopes):
        inner = pad + "  " * len(scope)
        for level, name in enumerate(scope):
            lines.append(pad + "  " * level + f"if (1) begin : {name}")
        for name, options in sorted(scopes[scope]):
            kind = resolve(options[0][1], nets)[0]
            lines.append(f"{inner}{kind}{name};")
            chain = " : ".join(f"{variable} == {index} ? {resolve(path, nets)[1]}" for index, path in options)
            lines.append(f"{inner}assign {name} = {chain} : 'x;")
        for level in reversed(range(len(scope))):
            lines.append(pad + "  " * level + "end")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="yosys JSON netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+", help="testbench sources")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]
    nets = module["netnames"]
    ports = module["ports"]

    reference_list = references(args.sources, ports)
    missing = []
    for reference in reference_list:
        try:
            resolve(reference, nets)
        except KeyError as error:
            missing.append(str(error).strip("'\""))
    if missing:
        for name in missing:
            print(f"wrapper: testbench reads dut.{name}, which the netlist does not have")
        sys.exit(1)

    direction = {"input": "input  logic", "output": "output logic", "inout": "inout  wire "}
    lines = [
        "// " + "=" * 76,
        f"// {args.out.rsplit('/', 1)[-1]} : Generated netlist wrapper for the testbench",
        "// " + "=" * 76,
        "",
        f"module {args.top} (",
    ]
    port_lines = []
    for name, port in ports.items():
        width = len(port["bits"])
        span = f"[{width - 1}:0] " if width > 1 else ""
        port_lines.append(f"  {direction[port['direction']]} {span}{name}")
    lines.append(",\n".join(port_lines))
    lines.append(");")
    lines.append("")
    lines.append(f"  {args.top}_netlist netlist (")
    lines.append(",\n".join(f"    .{name} ({name})" for name in ports))
    lines.append("  );")
    lines.append("")
    lines.append("  // Nets that the testbench reads by hierarchical name. Forcing one of")
    lines.append("  // them does not reach the netlist.")

    body = []
    emit_scope(build_tree(reference_list), nets, 1, body)
    lines.extend(body)
    lines.append("")
    lines.append("endmodule")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    derived = [reference for reference in reference_list if reference not in nets]
    print(f"wrapper: {len(reference_list)} nets, {len(derived)} rebuilt ({', '.join(derived) or 'none'})")


if __name__ == "__main__":
    main()
