#!/usr/bin/env python3
# ============================================================================
# run_cases.py : Runs the header test testbench over its cases
# ============================================================================

import argparse
import os
import subprocess
import sys

# Every case runs plain; spread over all 24 buffers at once for the drain
# time; with decision-word back-pressure and epoch restarts; with one window
# released while queued, one while its jobs run and one while its jobs are
# placed in a plan; in reverse tag order so that new windows overtake running
# ones; with tags across the wrap of the sample count; at a threshold raised
# by a quarter, the locks found again by the testbench; with the settings
# changed while windows are queued; and with a reset in mid-traffic followed
# by a window event in the first cycle after it.
VARIANTS = [
    ("plain",   []),
    ("drain",   ["+drain"]),
    ("stall",   ["+stall=60", "+release=300", "+seed=7", "+epoch_every=5000"]),
    ("queued",  ["+kill=1", "+kill_delay=200"]),
    ("running", ["+kill_first", "+kill_delay=1500"]),
    ("placing", ["+place_kill"]),
    ("reverse", ["+reverse", "+gap=1500"]),
    ("wrap",    ["+wrap"]),
    ("line",    ["+threshold_percent=125"]),
    ("settings", ["+scramble", "+reverse", "+gap=2500", "+seed=5"]),
    ("reset",   ["+reset_at=6000", "+stall=30", "+seed=3"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    os.makedirs(args.log, exist_ok=True)
    if not args.cases:
        print("no header test cases found")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for case in args.cases:
        name = os.path.basename(case.rstrip("/"))
        for variant, plusargs in VARIANTS:
            log = os.path.join(args.log, "%s.%s.log" % (name, variant))
            try:
                run = subprocess.run([args.binary, "+case=" + case] + plusargs, capture_output=True,
                                     text=True, timeout=900)
                text = run.stdout + run.stderr
            except subprocess.TimeoutExpired:
                text = "timeout\n"
            with open(log, "w") as handle:
                handle.write(text)
            ok = ("PASS " in text) and ("FAIL " not in text) and ("%Error" not in text)
            summary = [line for line in text.splitlines() if line.startswith(("passes", "checked"))]
            print("%-6s %s %-8s %s" % ("pass" if ok else "FAIL", name, variant, " | ".join(summary)))
            if ok:
                passed += 1
            else:
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
