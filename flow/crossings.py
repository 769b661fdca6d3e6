#!/usr/bin/env python3
# =============================================================================
# crossings.py : Routed delays of clock crossings against budgets
# =============================================================================

import argparse
import re
import sys

# Each crossing must settle within one period of the receiving clock, so that
# a two-flop synchronizer or a Gray pointer never sees a value in flight. A
# falling-edge receiver in spi_sclk gets the shortest SCLK high or low time
# of the host rather than half the period.
HIGH_TIMES_NS = [
    (r"spi_sclk",   18.0),
]

PERIODS_NS = [
    (r"clk_dp",     12.5),
    (r"clk_link",   13.333),
    (r"clk_sdram",  10.0),
    (r"adc_clk",    25.0),
    (r"spi_sclk",   40.0),
    (r"clk_ref",    40.0),
]

LINE = re.compile(r"^Info: Max delay (\S+(?: \S+)?)\s+-> (\S+(?: \S+)?)\s*: ([0-9.]+) ns$")


def budget(endpoint):
    if endpoint == "<async>":
        return None
    edge, _, clock = endpoint.partition(" ")
    if edge == "negedge":
        for pattern, high in HIGH_TIMES_NS:
            if re.search(pattern, clock):
                return high
    for pattern, period in PERIODS_NS:
        if re.search(pattern, clock):
            return period / 2 if edge == "negedge" else period
    raise ValueError("no period known for clock %r" % endpoint)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nextpnr_log")
    args = parser.parse_args()

    rows = []
    with open(args.nextpnr_log) as handle:
        for line in handle:
            if line.startswith("Info: Max delay"):
                match = LINE.match(line.rstrip())
                if not match:
                    sys.exit("unparsed line: %s" % line.rstrip())
                rows.append((match.group(1), match.group(2), float(match.group(3))))
    if not rows:
        sys.exit("no clock crossing in %s" % args.nextpnr_log)

    # nextpnr prints the table twice (after placement and after routing),
    # and only the last one holds routed delays
    seen = {}
    for source, target, delay in rows:
        seen[(source, target)] = delay

    failed = 0
    print("%-44s %-44s %8s %8s" % ("from", "to", "delay", "budget"))
    for (source, target), delay in sorted(seen.items()):
        try:
            limit = budget(target)
        except ValueError as error:
            sys.exit(str(error))
        verdict = "async" if limit is None else ("ok" if delay <= limit else "OVER")
        if verdict == "OVER":
            failed += 1
        print("%-44s %-44s %6.2f ns %s" % (
            source, target, delay, "   none" if limit is None else "%5.2f ns %s" % (limit, verdict)))
    if failed:
        sys.exit("%d crossings over budget" % failed)


if __name__ == "__main__":
    main()
