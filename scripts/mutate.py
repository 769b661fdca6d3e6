#!/usr/bin/env python3
# =============================================================================
# mutate.py : Planted bugs, drawn from the design and run in copies
# =============================================================================

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FIELDS = ["id", "file", "line", "operator", "replacement", "check", "status"]
COPIED = ["Makefile", "rtl", "tb", "flow", "constraints", "scripts", "model"]
LINKED = ["tests", "doc"]
SEED = 20261221


# -----------------------------------------------------------------------------
# Operators
# -----------------------------------------------------------------------------

# Each operator takes a line and returns the faulty line, or None where it
# does not apply. The list and its order are fixed, so a seed always draws
# the same rows.

def invert_condition(line):
    match = re.search(r"\b(if|while)\s*\(", line)
    if not match:
        return None
    start = match.end()
    depth = 1
    for index in range(start, len(line)):
        if line[index] == "(":
            depth += 1
        elif line[index] == ")":
            depth -= 1
            if depth == 0:
                return line[:start] + "!(" + line[start:index] + ")" + line[index:]
    return None


def swap_add_sub(line):
    code = line.split("//")[0]
    match = re.search(r"(?<=[\w\)\]]) ([+-]) (?=[\w\(])", code)
    if not match:
        return None
    other = "-" if match.group(1) == "+" else "+"
    return line[:match.start(1)] + other + line[match.end(1):]


def off_by_one(line):
    code = line.split("//")[0]
    for match in re.finditer(r"(\d+)'(s?[dh])([0-9a-fA-F_]+)|(?<![\w'.])(\d+)(?![\w'.])", code):
        before = code[:match.start()]
        after = code[match.end():]
        # widths, part selects and replication counts would only break the build
        if before.count("[") > before.count("]") or after.startswith("{") or before.rstrip().endswith("{"):
            continue
        if match.group(4) is not None:
            value = int(match.group(4))
            return line[:match.start()] + str(value + 1) + line[match.end():]
        width, radix, digits = match.group(1), match.group(2), match.group(3).replace("_", "")
        value = int(digits, 16 if radix.endswith("h") else 10) + 1
        if value >= 1 << int(width):
            continue
        text = ("%x" if radix.endswith("h") else "%d") % value
        return line[:match.start()] + "%s'%s%s" % (width, radix, text) + line[match.end():]
    return None


def swap_operands(line):
    code = line.split("//")[0]
    operand = r"[A-Za-z_][\w.]*(?:\[[^\]]*\])?"
    pattern = r"(?<![\w.\]])(%s)\s*(-|<(?![<=])|>(?![>=])|>=|>>|<<)\s*(%s)(?![\w\[])" % (operand, operand)
    match = re.search(pattern, code)
    if not match:
        return None
    if match.group(2) in ("<", ">") and "=" in code[match.end():match.end() + 1]:
        return None
    swapped = "%s %s %s" % (match.group(3), match.group(2), match.group(1))
    return line[:match.start()] + swapped + line[match.end():]


def flip_bit_constant(line):
    match = re.search(r"1'b([01])", line.split("//")[0])
    if not match:
        return None
    return line[:match.start()] + "1'b" + ("1" if match.group(1) == "0" else "0") + line[match.end():]


def delete_locate(line):
    match = re.search(r"LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\"[^\"]+\"\s*;\s*", line)
    if not match:
        return None
    return line[:match.start()] + line[match.end():]


def delete_io_type(line):
    match = re.search(r"\s*IO_TYPE=\w+", line)
    if not match:
        return None
    return line[:match.start()] + line[match.end():]


IO_SWAP = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33D": "LVCMOS33"}


def change_io_standard(line):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match or match.group(1) not in IO_SWAP:
        return None
    return line[:match.start(1)] + IO_SWAP[match.group(1)] + line[match.end(1):]


RTL_OPERATORS = [invert_condition, swap_add_sub, off_by_one, swap_operands, flip_bit_constant]
CONSTRAINT_OPERATORS = [delete_locate, delete_io_type, change_io_standard]
OPERATORS = {op.__name__: op for op in RTL_OPERATORS + CONSTRAINT_OPERATORS}


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit("%s: row %s has columns %s" % (path, row.get("id"), sorted(row)))
    return rows


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def design_files(kind):
    found = []
    if kind == "rtl":
        for folder, _, names in os.walk(os.path.join(ROOT, "rtl")):
            if os.path.relpath(folder, ROOT).startswith(os.path.join("rtl", "generated")):
                continue
            found += [os.path.join(folder, name) for name in names if name.endswith((".sv", ".v"))]
    else:
        for folder in ("constraints", "flow"):
            path = os.path.join(ROOT, folder)
            if os.path.isdir(path):
                found += [os.path.join(path, name) for name in os.listdir(path)
                          if name.endswith((".lpf", ".ys", ".tcl"))]
    return sorted(os.path.relpath(path, ROOT) for path in found)


def code_lines(path):
    with open(os.path.join(ROOT, path)) as handle:
        lines = [line.rstrip("\n") for line in handle]
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    usable = []
    for line in lines:
        text = line.strip()
        if not text or text.startswith(("//", "#", "/*", "*")) or counts[text] != 1:
            continue
        usable.append(text)
    return usable


# An RTL row is checked by its unit's testbench where one exists, else by the
# top-level smoke run. A constraint row is checked by packing and the I/O check.
def default_check(path):
    if not path.startswith("rtl/"):
        return "pack"
    unit = path.split("/")[1]
    folder = os.path.join(ROOT, "tb", "unit", unit)
    if os.path.isdir(folder) and any(name.startswith("tb_") for name in os.listdir(folder)):
        return "unit-" + unit
    return "tb-smoke"


def draw(args):
    rows = read_table(args.table)
    used = {(row["file"], row["line"]) for row in rows}
    rng = random.Random(args.seed + len(rows))
    files = design_files(args.kind)
    if not files:
        sys.exit("draw: no %s files to draw from" % args.kind)
    operators = RTL_OPERATORS if args.kind == "rtl" else CONSTRAINT_OPERATORS
    added = 0
    attempts = 0
    while added < args.count:
        attempts += 1
        if attempts > 10000:
            sys.exit("draw: no further line takes an operator")
        path = rng.choice(files)
        lines = code_lines(path)
        if not lines:
            continue
        text = rng.choice(lines)
        if (path, text) in used:
            continue
        choices = [op for op in operators if op(text) is not None]
        if not choices:
            continue
        operator = rng.choice(choices)
        number = max([int(row["id"][1:]) for row in rows] + [0]) + 1
        rows.append({"id": "m%02d" % number, "file": path, "line": text, "operator": operator.__name__,
                     "replacement": operator(text), "check": default_check(path), "status": "active"})
        used.add((path, text))
        added += 1
        print("drew m%02d %s: %s" % (number, path, operator.__name__))
    write_table(args.table, rows)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def locate(row, root):
    """Line numbers whose stripped text is the row's line."""
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return None, []
    with open(path) as handle:
        lines = handle.read().split("\n")
    return lines, [index for index, line in enumerate(lines) if line.strip() == row["line"]]


def verify(rows):
    problems = []
    for row in rows:
        # A lost row keeps its number with no line, fault or check.
        if row["status"].startswith("lost"):
            if any(row[field] for field in ("file", "line", "operator", "replacement", "check")):
                problems.append("%s: a lost row holds no line, fault or check" % row["id"])
            continue
        if row["operator"] not in OPERATORS:
            problems.append("%s: unknown operator %s" % (row["id"], row["operator"]))
            continue
        if OPERATORS[row["operator"]](row["line"]) != row["replacement"]:
            problems.append("%s: the replacement is not what %s gives" % (row["id"], row["operator"]))
        lines, found = locate(row, ROOT)
        if lines is None:
            problems.append("%s: %s no longer exists" % (row["id"], row["file"]))
        elif len(found) != 1:
            problems.append("%s: %d lines of %s match '%s'" % (row["id"], len(found), row["file"], row["line"]))
    return problems


def make_tree(row, work):
    tree = os.path.join(work, row["id"], "tree")
    if os.path.exists(tree):
        shutil.rmtree(tree)
    os.makedirs(tree)
    for name in COPIED:
        source = os.path.join(ROOT, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(tree, name),
                            ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))
        elif os.path.exists(source):
            shutil.copy2(source, os.path.join(tree, name))
    for name in LINKED:
        if os.path.exists(os.path.join(ROOT, name)):
            os.symlink(os.path.join(ROOT, name), os.path.join(tree, name))

    lines, found = locate(row, tree)
    index = found[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["replacement"]
    with open(os.path.join(tree, row["file"]), "w") as handle:
        handle.write("\n".join(lines))
    return tree


def run_row(row, work, netlist, jobs, build_first=True):
    begin = time.time()
    tree = make_tree(row, work)
    build = os.path.join(work, row["id"], "build")
    log = os.path.join(work, row["id"], "check.log")
    command = ["make", "-C", tree, "--no-print-directory", "BUILD=" + build, "JOBS=%d" % jobs]
    if netlist:
        command.append("PACK_NETLIST=" + netlist)

    with open(log, "w") as handle:
        # An RTL mutant that does not compile has no place in the table.
        if build_first and row["file"].startswith("rtl/"):
            built = subprocess.run(command + ["tb-build"], stdout=handle, stderr=subprocess.STDOUT)
            if built.returncode != 0:
                return row, "does not build", time.time() - begin
        result = subprocess.run(command + [row["check"]], stdout=handle, stderr=subprocess.STDOUT)
    return row, "caught" if result.returncode != 0 else "MISSED", time.time() - begin


def row_kind(row):
    if not row["file"]:
        return ""
    return "rtl" if row["file"].startswith("rtl/") else "constraint"


def run(args):
    rows = read_table(args.table)
    if not rows:
        sys.exit("run: %s holds no rows" % args.table)
    problems = verify(rows)
    for problem in problems:
        print("mutation table: " + problem)
    if problems:
        sys.exit(1)

    active = [row for row in rows if row["status"] == "active"]
    if args.only:
        active = [row for row in active if row["id"] in args.only.split(",")]
    kinds = {row_kind(row) for row in active}
    if len(active) < 3 or kinds != {"rtl", "constraint"}:
        if not args.only:
            sys.exit("run: the table needs three active rows, one of them in the constraints or flow")

    # The table rule above holds for the whole table, whichever kind runs.
    if args.kind:
        active = [row for row in active if row_kind(row) == args.kind]
        if not active:
            sys.exit("run: no active %s row" % args.kind)

    os.makedirs(args.work, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_row(row, args.work, args.netlist, 4, not args.skip_build), active))

    failures = 0
    for row, outcome, seconds in results:
        print("%-4s %-8s %-36s %-20s %-10s %4.0f s" % (row["id"], outcome, row["file"], row["operator"],
                                                       row["check"], seconds))
        if outcome != "caught":
            failures += 1
    for row in rows:
        if row["status"] != "active" and (not args.kind or row_kind(row) in (args.kind, "")):
            print("%-4s %-8s %-36s %s" % (row["id"], "listed", row["file"], row["status"]))
    print("%d passed, %d failed" % (len(results) - failures, failures))
    sys.exit(1 if failures else 0)


def check(args):
    problems = verify(read_table(args.table))
    for problem in problems:
        print("mutation table: " + problem)
    print("%d rows, %d problems" % (len(read_table(args.table)), len(problems)))
    sys.exit(1 if problems else 0)


def checks(args):
    rows = [row for row in read_table(args.table) if row["status"] == "active"
            and (not args.kind or row_kind(row) == args.kind)]
    print(" ".join(sorted({row["check"] for row in rows})))


def main():
    parser = argparse.ArgumentParser(description="Planted bugs in copies of the design")
    commands = parser.add_subparsers(dest="command", required=True)

    parser_draw = commands.add_parser("draw", help="add rows to the table")
    parser_draw.add_argument("--table", default=os.path.join(ROOT, "tests", "mutations.csv"))
    parser_draw.add_argument("--count", type=int, default=1)
    parser_draw.add_argument("--kind", choices=["rtl", "constraint"], default="rtl")
    parser_draw.add_argument("--seed", type=int, default=SEED)
    parser_draw.set_defaults(handler=draw)

    parser_check = commands.add_parser("check", help="report rows that no longer match")
    parser_check.add_argument("--table", default=os.path.join(ROOT, "tests", "mutations.csv"))
    parser_check.set_defaults(handler=check)

    parser_checks = commands.add_parser("checks", help="list the checks that the active rows name")
    parser_checks.add_argument("--table", default=os.path.join(ROOT, "tests", "mutations.csv"))
    parser_checks.add_argument("--kind", choices=["rtl", "constraint"], default="")
    parser_checks.set_defaults(handler=checks)

    parser_run = commands.add_parser("run", help="apply each active row to a copy and run its check")
    parser_run.add_argument("--table", default=os.path.join(ROOT, "tests", "mutations.csv"))
    parser_run.add_argument("--work", required=True)
    parser_run.add_argument("--netlist", default="")
    parser_run.add_argument("--jobs", type=int, default=3)
    parser_run.add_argument("--only", default="")
    parser_run.add_argument("--kind", choices=["rtl", "constraint"], default="",
                            help="run the rows of one kind, after the rule for the whole table")
    parser_run.add_argument("--skip-build", action="store_true",
                            help="leave out the top-level build that proves an RTL row compiles")
    parser_run.set_defaults(handler=run)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
