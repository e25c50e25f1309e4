#!/usr/bin/env python3
"""Input-port buffers of a placed block from its DEF: master, place and orientation of the one cell
that each input port drives, as port_buffer commands for the placement stage."""
import argparse
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        sys.exit(f"port_plan: no {name} section")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first line")
    parser.add_argument("--skip", nargs="*", default=[], help="ports whose loads the clock tree places")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    inputs = set()
    for pin in re.finditer(r"^\s*- (\S+) \+ NET (\S+) \+ DIRECTION (\w+) \+ USE (\w+)", section(text, "PINS"), re.M):
        if pin.group(3) == "INPUT" and pin.group(4) == "SIGNAL":
            inputs.add(pin.group(2))
    places = {}
    for component in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", component.group(3))
        if place:
            places[component.group(1)] = (component.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
    lines = [f"# Input-port buffers of {args.source}, written by scripts/port_plan.py; do not edit", ""]
    count = 0
    for net in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))+)", section(text, "NETS"), re.M):
        name = net.group(1)
        if name not in inputs or name.replace("\\", "") in args.skip:
            continue
        cells = [cell for cell, pin in re.findall(r"\( (\S+) (\S+) \)", net.group(2)) if cell != "PIN"]
        if len(cells) != 1:
            sys.exit(f"port_plan: input {name} drives {len(cells)} cells, one expected")
        if cells[0] not in places:
            sys.exit(f"port_plan: {cells[0]} on {name} is not placed")
        master, x, y, orientation = places[cells[0]]
        lines.append(f"port_buffer {{{name.replace(chr(92), '')}}} {master} {x / units:.3f} {y / units:.3f} {orientation}")
        count += 1
    if not count:
        sys.exit("port_plan: no input port buffers")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"port_plan: {count} input-port buffers to {args.output}")


if __name__ == "__main__":
    main()
