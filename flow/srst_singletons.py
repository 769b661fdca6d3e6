#!/usr/bin/env python3
# =============================================================================
# srst_singletons.py : Mark flops whose synchronous reset drives no other flop
# =============================================================================
#
# usage: srst_singletons.py IN.il OUT.il
#
# Reads the RTLIL of the synthesis stopped before flop mapping, where every
# flop is a fine-grained cell, and copies it with the attribute
# srst_singleton on each synchronous-reset flop ($_SDFF*, $_SDFFE*,
# $_SDFFCE*) whose clock, reset signal and reset polarity it shares with no other flop.
# `dffunmap -srst-only a:srst_singleton` then turns that reset into logic on
# the flop's data input.
#
# The reason is the placer: on the ECP5 all flops of a logic tile share one
# clock and one LSR net, and yosys makes a synchronous reset out of any
# condition that loads a constant. A flop whose LSR net is its own needs a
# tile with no other flop, which a device at 70 % of its flops has only far
# from the crowded units; in run 12 a fifth of those flops ended more than 20
# tiles from the logic they connect to, against 4 % of the flops without a
# reset, and the worst clk_sdram paths ran through them.
#
# Fails when the input holds no synchronous-reset flop or a flop cell lacks
# its clock or reset connection.

import re
import sys
from collections import defaultdict

SRST_TYPES = re.compile(r"\$_(SDFF|SDFFE|SDFFCE)_[PN]([PN])[01]([PN])?_$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: srst_singletons.py IN.il OUT.il")
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    # first pass: the clock and reset of every synchronous-reset flop
    groups = defaultdict(list)
    module = None
    cell = None
    ports = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "module":
            module = fields[1]
        elif fields[0] == "cell" and len(fields) == 3:
            match = SRST_TYPES.match(fields[1])
            cell = number if match else None
            polarity = match.group(2) if match else None
            ports = {}
        elif cell is not None and fields[0] == "connect" and len(fields) >= 3 and fields[1] in ("\\C", "\\R"):
            ports[fields[1]] = " ".join(fields[2:])
        elif cell is not None and fields[0] == "end":
            if "\\C" not in ports or "\\R" not in ports:
                sys.exit("srst_singletons: the flop at line %d has no clock or reset connection" % (cell + 1))
            groups[(module, ports["\\C"], ports["\\R"], polarity)].append(cell)
            cell = None

    flops = sum(len(cells) for cells in groups.values())
    if flops == 0:
        sys.exit("srst_singletons: no synchronous-reset flop in %s" % source)
    singles = {cells[0] for cells in groups.values() if len(cells) == 1}

    with open(target, "w") as handle:
        for number, line in enumerate(lines):
            if number in singles:
                indent = line[:len(line) - len(line.lstrip())]
                handle.write("%sattribute \\srst_singleton 1\n" % indent)
            handle.write(line)

    print("srst_singletons: %d synchronous-reset flops in %d reset groups, %d alone in theirs marked"
          % (flops, len(groups), len(singles)))


if __name__ == "__main__":
    main()
