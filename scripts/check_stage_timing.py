#!/usr/bin/env python3
"""Hold a layout stage's timing summary to its target.

Placement: setup WNS within 5% of the period. Routed: setup and hold WNS not negative.
A miss listed in signoff/pending under STAGE_KEY_LEVEL (placed_setup_wns_ns_cfar_partition, say)
is printed as listed and does not fail; a listed row whose figure has come within its limit fails,
so that the row is removed.
"""
import argparse
import os
import sys

PERIOD_NS = 5.714
TARGETS = {
    "placed": {"setup_wns_ns": -0.05 * PERIOD_NS},
    "routed": {"setup_wns_ns": 0.0, "hold_wns_ns": 0.0},
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("stage", choices=sorted(TARGETS))
parser.add_argument("summaries", nargs="+")
parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending"))
arguments = parser.parse_args()

listed = set()
if os.path.exists(arguments.pending):
    with open(arguments.pending) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                listed.add(line.split()[0])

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
        level = os.path.basename(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(path)))))
        row = f"{arguments.stage}_{key}_{level}"
        met = figures[key] >= limit
        if row in listed:
            verdict = "FAIL" if met else "LISTED"
            note = f" (listed in signoff/pending as {row}" + (", which must now be removed)" if met else ")")
        else:
            verdict = "PASS" if met else "FAIL"
            note = ""
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: {key} {figures[key]:.3f}, limit {limit:.2f}{note}")
sys.exit(1 if failed else 0)
