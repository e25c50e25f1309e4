#!/usr/bin/env python3
"""Routed length by layer of the signal nets that reach given cells, or of those whose pins or wires
differ from a start DEF."""

import argparse
import re
import sys
from collections import defaultdict


def read_nets(path):
    """Each net of the NETS section: its pins and its routed segments."""
    nets = {}
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside:
                text.append(line)
    for statement in "".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[name] = {"pins": [(cell.replace("\\", ""), pin) for cell, pin in pins], "text": statement}
    return nets


def lengths(statement, dbu):
    """Length of each layer's wire in um. A point's * repeats the coordinate before it."""
    by_layer = defaultdict(float)
    routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOROUTE)\s", statement, maxsplit=1)
    if len(routed) < 2:
        return by_layer
    for segment in re.split(r"\bNEW\b", routed[1]):
        segment = re.split(r"\+\s*(?:USE|WEIGHT|SOURCE|PROPERTY)\b", segment)[0]
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None and nx is not None and ny is not None:
                by_layer[layer] += (abs(nx - x) + abs(ny - y)) / dbu
            x, y = nx, ny
    return by_layer


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--cells", nargs="+", default=[])
    parser.add_argument("--start", help="DEF to compare with: only nets whose pins or wires differ")
    parser.add_argument("--dbu", type=float, default=1000.0)
    args = parser.parse_args()
    if not args.cells and not args.start:
        sys.exit("net_lengths: give --cells or --start")
    nets = read_nets(args.def_file)
    start = read_nets(args.start) if args.start else None
    cells = set(args.cells)
    print("net,length_um,layers,pins" + (",start_length_um" if start is not None else ""))
    found = 0
    for name, net in sorted(nets.items()):
        if cells and not cells & {cell for cell, _ in net["pins"]}:
            continue
        if start is not None and name in start and \
                " ".join(start[name]["text"].split()) == " ".join(net["text"].split()):
            continue
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", net["text"]):
            continue
        found += 1
        by_layer = lengths(net["text"], args.dbu)
        layers = " ".join(f"{layer}:{value:.1f}" for layer, value in sorted(by_layer.items()))
        line = f"{name},{sum(by_layer.values()):.1f},{layers},{len(net['pins'])}"
        if start is not None:
            line += f",{sum(lengths(start[name]['text'], args.dbu).values()):.1f}" if name in start else ",new"
        print(line)
    if not found:
        sys.exit("net_lengths: no net reaches the cells given, or none differs")


if __name__ == "__main__":
    main()
