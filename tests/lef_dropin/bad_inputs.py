#!/usr/bin/env python3
"""Runs the LEF drop-in check on spoiled copies of release 1.1's LEF and expects each to fail."""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
REFERENCE = os.path.join(ROOT, "tests", "lef_dropin", "release_1_1.lef")


def check(lef, pending):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "lef_dropin.py"), lef, "--reference", REFERENCE,
                             "--macro", "dill_cfar", "--pending", pending],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    text = open(REFERENCE).read()
    pins = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M))
    cases = []
    moved = re.sub(r"(RECT\s+)(\S+)", lambda m: m.group(1) + f"{float(m.group(2)) + 0.48:g}", pins[5].group(0), count=1)
    cases.append(("a pin moved by one track", text.replace(pins[5].group(0), moved, 1), "FAIL lef_dropin pin shapes"))
    swapped = text[:pins[3].start()] + pins[4].group(0) + pins[3].group(0) + text[pins[4].end():]
    cases.append(("two pins swapped in order", swapped, "FAIL lef_dropin pin order"))
    spoiled = text.replace("ANTENNAGATEAREA", "ANTENNAGATEAREA 1", 1)
    spoiled = re.sub(r"ANTENNAGATEAREA 1 ", "ANTENNAGATEAREA 9", spoiled, count=1)
    cases.append(("an antenna figure changed", spoiled, "FAIL lef_dropin antenna figures"))
    missed = 0
    with tempfile.TemporaryDirectory() as work:
        empty = os.path.join(work, "pending")
        open(empty, "w").close()
        path = os.path.join(work, "good.lef")
        open(path, "w").write(text)
        code, output = check(path, empty)
        print(f"good copy: exit {code}, {'passes' if code == 0 else 'FAILS'}")
        missed += code != 0
        for label, lef, expected in cases:
            path = os.path.join(work, "bad.lef")
            open(path, "w").write(lef)
            code, output = check(path, empty)
            caught = code != 0 and expected in output
            print(f"{label}: exit {code}, {'failed as expected' if caught else 'NOT CAUGHT'}")
            missed += not caught
    print("bad_inputs: every bad input failed, the good one passed" if not missed else f"bad_inputs: {missed} cases wrong")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
