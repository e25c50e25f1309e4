#!/usr/bin/env python3
"""Hold a layout stage's timing summary to its target.

Placement: setup WNS within 5% of the period. Routed: setup and hold WNS not negative.
"""
import argparse
import sys

PERIOD_NS = 6.4
TARGETS = {
    "placed": {"setup_wns_ns": -0.05 * PERIOD_NS},
    "routed": {"setup_wns_ns": 0.0, "hold_wns_ns": 0.0},
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("stage", choices=sorted(TARGETS))
parser.add_argument("summaries", nargs="+")
arguments = parser.parse_args()

failed = False
for path in arguments.summaries:
    figures = {}
    try:
        with open(path) as summary:
            for line in summary:
                key, value = line.split()
                figures[key] = float(value)
    except (OSError, ValueError) as error:
        print(f"FAIL {path}: unreadable ({error})")
        failed = True
        continue
    for key, limit in TARGETS[arguments.stage].items():
        if key not in figures:
            print(f"FAIL {path}: no {key}")
            failed = True
            continue
        verdict = "PASS" if figures[key] >= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: {key} {figures[key]:.3f}, limit {limit:.2f}")
sys.exit(1 if failed else 0)
