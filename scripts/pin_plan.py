#!/usr/bin/env python3
"""Pin plan of a block from its abstract LEF: one place_pin command a signal pin, for the floorplan."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--source", required=True, help="what the LEF is, for the file's first line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    macro = re.search(rf"^MACRO {re.escape(args.macro)}\n(.*?)^END {re.escape(args.macro)}$", text, re.S | re.M)
    if not macro:
        sys.exit(f"pin_plan: no MACRO {args.macro} in {args.lef}")
    lines = [f"# Pins of {args.macro} as in {args.source}, written by scripts/pin_plan.py; do not edit",
             ""]
    count = 0
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.S | re.M):
        name, body = pin.group(1), pin.group(2)
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        ports = re.findall(r"^    PORT\n(.*?)^    END$", body, re.S | re.M)
        if len(ports) != 1:
            sys.exit(f"pin_plan: pin {name} has {len(ports)} ports, one expected")
        layers = re.findall(r"LAYER (\S+) ;", ports[0])
        rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", ports[0])
        if len(layers) != 1 or len(rects) != 1:
            sys.exit(f"pin_plan: pin {name} has {len(layers)} layers and {len(rects)} rectangles, one each expected")
        x1, y1, x2, y2 = (float(value) for value in rects[0])
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layers[0]} -location {{{(x1 + x2) / 2:.3f} "
                     f"{(y1 + y2) / 2:.3f}}} -pin_size {{{x2 - x1:.3f} {y2 - y1:.3f}}}")
        count += 1
    if not count:
        sys.exit(f"pin_plan: no pins in {args.macro}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_plan: {count} pins of {args.macro} to {args.output}")


if __name__ == "__main__":
    main()
