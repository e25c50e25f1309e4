#!/usr/bin/env python3
"""Hold a placed level to the placement target: setup WNS within 5% of the period."""
import sys

PERIOD_NS = 6.4
LIMIT_NS = -0.05 * PERIOD_NS

failed = False
for path in sys.argv[1:]:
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
    if "setup_wns_ns" not in figures:
        print(f"FAIL {path}: no setup_wns_ns")
        failed = True
        continue
    wns = figures["setup_wns_ns"]
    verdict = "PASS" if wns >= LIMIT_NS else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} {path}: setup WNS {wns:.3f} ns, TNS {figures.get('setup_tns_ns', float('nan')):.3f} ns, limit {LIMIT_NS:.2f} ns")
sys.exit(1 if failed or len(sys.argv) < 2 else 0)
