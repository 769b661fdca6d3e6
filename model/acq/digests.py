# =============================================================================
# digests.py : SHA-256 listings of the generated test vector cases
# =============================================================================

import argparse
import hashlib
import os
import sys

HEADER = ("# SHA-256 of every file of the test vector cases, written by model/acq/digests.py\n"
          "# (make case-digests) from the output of model/acq/cases.py; do not edit.\n")


def collect(root):
    digests = {}
    readme = os.path.join(root, "README.txt")
    if os.path.isfile(readme):
        digests["README.txt"] = file_digest(readme)
    for case in sorted(os.listdir(root)):
        folder = os.path.join(root, case)
        if case.startswith(".") or not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            if os.path.isfile(path):
                digests[case + "/" + name] = file_digest(path)
    return digests


def file_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read(path):
    digests = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64 or fields[1] in digests:
                raise ValueError("%s line %d is not a digest line: %r" % (path, number, line.rstrip()))
            digests[fields[1]] = fields[0]
    if not digests:
        raise ValueError("%s holds no digest" % path)
    return digests


def write(digests, path, header=""):
    with open(path, "w") as handle:
        handle.write(header)
        for name in sorted(digests):
            handle.write("%s  %s\n" % (digests[name], name))


def compare(found, expected):
    problems = []
    for name in sorted(set(expected) - set(found)):
        problems.append("missing    " + name)
    for name in sorted(set(found) - set(expected)):
        problems.append("not listed " + name)
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            problems.append("differs    " + name)
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write or check SHA-256 listings of the test vector cases")
    parser.add_argument("action", choices=["write", "check", "compare"])
    parser.add_argument("first", help="case folder (write, check) or listing (compare)")
    parser.add_argument("second", help="listing to write or to check against")
    parser.add_argument("--header", action="store_true", help="write the header of the committed listing")
    args = parser.parse_args(argv)

    if args.action == "write":
        digests = collect(args.first)
        if not digests:
            print("digests: no case files in %s" % args.first)
            return 1
        write(digests, args.second, HEADER if args.header else "")
        print("digests: %d files written to %s" % (len(digests), args.second))
        return 0

    try:
        expected = read(args.second)
        found = collect(args.first) if args.action == "check" else read(args.first)
    except (OSError, ValueError) as error:
        print("digests: FAILED, %s" % error)
        return 1
    problems = compare(found, expected)
    for line in problems[:40]:
        print("digests: " + line)
    if problems:
        print("digests: FAILED, %d of %d listed files missing or different, %d not listed"
              % (sum(1 for line in problems if not line.startswith("not")), len(expected),
                 sum(1 for line in problems if line.startswith("not"))))
        return 1
    cases = len({name.split("/")[0] for name in expected if "/" in name})
    print("digests: %d files of %d cases match %s" % (len(expected), cases, args.second))
    return 0


if __name__ == "__main__":
    sys.exit(main())
