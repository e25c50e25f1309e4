#!/usr/bin/env python3
"""Moves and adds TopMetal2 lines in copies of the top's grid DEF; TM2.bR must fail exactly the bad ones."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_tm2_spacing.py")
STRIPE = re.compile(r"^( *(?:NEW|\+ ROUTED) TopMetal2 )(\d+)( \+ SHAPE STRIPE \( )(-?\d+) (-?\d+)"
                    r"( \) \( )(-?\d+) (-?\d+)( \).*)$")


def stripes(lines):
    """Horizontal TopMetal2 stripes: (line index, net, width, x1, x2, y)."""
    found = []
    net = None
    for index, line in enumerate(lines):
        header = re.match(r"^ {4}- (\S+) ", line)
        if header:
            net = header.group(1)
        match = STRIPE.match(line)
        if match and match.group(5) == match.group(8):
            found.append((index, net, int(match.group(2)), int(match.group(4)), int(match.group(7)),
                          int(match.group(5))))
    return found


def run(path):
    result = subprocess.run([sys.executable, CHECK, path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, cwd=ROOT)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build/dill_cfar/2_pdn.def"))
    parser.add_argument("--keep", help="folder to keep the bad inputs in")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_path):
        print(f"bad_inputs: missing {arguments.def_path}")
        return 1
    with open(arguments.def_path) as file:
        lines = file.read().split("\n")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:50])).group(1))
    um = lambda value: round(value * units)  # noqa: E731

    # The highest wide stripe of one net, and the nearest wide stripe of another net above it
    found = [stripe for stripe in stripes(lines) if stripe[2] > um(5.0)]
    lower = max(found, key=lambda stripe: (stripe[5] if any(
        other[1] != stripe[1] and other[5] > stripe[5] for other in found) else -1))
    upper = min((other for other in found if other[1] != lower[1] and other[5] > lower[5]),
                key=lambda other: other[5])
    lower_index, lower_net, lower_width, lower_x1, lower_x2, lower_y = lower
    upper_index, upper_net, upper_width, _, _, upper_y = upper

    # Moved: the upper stripe 4 um from the lower one
    moved = list(lines)
    new_y = lower_y + lower_width // 2 + um(4.0) + upper_width // 2
    match = STRIPE.match(moved[upper_index])
    moved[upper_index] = (match.group(1) + match.group(2) + match.group(3) + match.group(4) + f" {new_y}"
                          + match.group(6) + match.group(7) + f" {new_y}" + match.group(9))

    # Stubs of the upper stripe's net, 10 um wide, 3 um below the lower stripe
    def with_stub(length_um):
        centre = lower_y - lower_width // 2 - um(3.0) - um(5.0)
        start = (lower_x1 + lower_x2) // 2
        end = start + um(length_um)
        stub = f"      NEW TopMetal2 {um(10.0)} + SHAPE STRIPE ( {start} {centre} ) ( {end} {centre} )"
        return lines[:upper_index + 1] + [stub] + lines[upper_index + 1:]

    cases = [
        (f"{upper_net} stripe at y {upper_y / units:.2f} um moved 4 um from {lower_net}'s", moved, 1,
         r"^FAIL tm2_spacing .*\n +4\.000 um apart"),
        (f"10 um wide stub 3 um from a {lower_net} stripe over 60 um", with_stub(60.0), 1,
         r"^FAIL tm2_spacing .*\n +3\.000 um apart over 60\.0 um"),
        (f"10 um wide stub 3 um from a {lower_net} stripe over 40 um, under the rule's run", with_stub(40.0), 0,
         r"^PASS tm2_spacing "),
    ]

    failures = 0
    with tempfile.TemporaryDirectory() as work:
        folder = arguments.keep or work
        os.makedirs(folder, exist_ok=True)
        status, output = run(arguments.def_path)
        if status != 0:
            print(f"bad_inputs: the good input fails (exit {status}):\n{output}")
            failures += 1
        else:
            print(f"good input: exit 0\n{output}", end="")
        for index, (label, text, expected_status, expected) in enumerate(cases):
            path = os.path.join(folder, f"case{index}.def")
            with open(path, "w") as file:
                file.write("\n".join(text))
            status, output = run(path)
            caught = status == expected_status and re.search(expected, output, re.MULTILINE)
            print(f"{label}: exit {status}, {'as expected' if caught else 'NOT AS EXPECTED'}\n{output}", end="")
            failures += not caught
    print(f"bad_inputs: all {len(cases)} cases as expected" if failures == 0
          else f"bad_inputs: {failures} cases not as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
