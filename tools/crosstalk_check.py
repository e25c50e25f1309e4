#!/usr/bin/env python3
"""Crosstalk warnings of the layout's repairs (laypnr's RSZ-9971) in the stage logs: a routed stage
with any such warning fails, and the placed and tree stages are reported."""
import argparse
import os
import re
import sys

WARNING = re.compile(r"\[WARNING RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: "
                     r"(\S+) may move by ([0-9.]+) of the supply")
MENTION = "RSZ-9971"


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"crosstalk_check: no log {path}")
    found = []
    for number, line in enumerate(open(path, errors="replace"), 1):
        if MENTION not in line:
            continue
        match = WARNING.search(line)
        if not match:
            sys.exit(f"crosstalk_check: {path}:{number}: unparsed line: {line.strip()}")
        found.append((int(match.group(1)), match.group(2), float(match.group(3))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", nargs="+", required=True, help="logs of routed stages, judged")
    parser.add_argument("--placed", nargs="*", default=[], help="logs of placed stages, reported")
    args = parser.parse_args()
    failed = False
    for path in args.placed + args.routed:
        judged = path in args.routed
        found = read(path)
        if not found:
            print(f"{'PASS' if judged else 'REPORT'} {path}: no crosstalk warning")
            continue
        for count, net, swing in found:
            print(f"{'FAIL' if judged else 'REPORT'} {path}: {count} net(s) could flip, worst {net} by {swing:.2f} of the supply")
        failed |= judged
    print("crosstalk_check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
