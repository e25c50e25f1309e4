#!/usr/bin/env python3
"""Scan chain file of an ECO round: the start's chains with the flops that the round joined."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="chain file of the start layout")
    parser.add_argument("figures", help="the round's figures.txt")
    parser.add_argument("output")
    args = parser.parse_args()

    inserts = []
    with open(args.figures) as handle:
        for line in handle:
            match = re.match(r"^edit scan_insert (\S+) after (\S+) before (\S+)\s*$", line)
            if match:
                inserts.append(match.groups())

    header = []
    chains = []
    with open(args.start) as handle:
        for line in handle:
            fields = line.split()
            if not fields or line.startswith("#"):
                header.append(line.rstrip("\n"))
            elif fields[0] == "chain":
                chains.append([fields, []])
            else:
                if not chains:
                    sys.exit(f"eco_chains: {args.start}: cell before the first chain")
                chains[-1][1].append(fields)

    for flop, previous, following in inserts:
        placed = False
        for chain in chains:
            names = [cell[0] for cell in chain[1]]
            if previous in names:
                at = names.index(previous)
                if at + 1 >= len(names) or names[at + 1] != following:
                    sys.exit(f"eco_chains: {following} does not follow {previous} in chain {chain[0][1]}")
                chain[1].insert(at + 1, [flop, chain[1][at][1]])
                chain[0][4] = str(int(chain[0][4]) + 1)
                placed = True
                break
        if not placed:
            sys.exit(f"eco_chains: {previous} is on no chain")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write(f"# scan chains of the ECO round, written by scripts/eco_chains.py from {args.start}\n")
        for line in header:
            if not line.startswith("# scan chains"):
                output.write(line + "\n")
        for fields, cells in chains:
            output.write(" ".join(fields) + "\n")
            for cell in cells:
                output.write(" ".join(cell) + "\n")
    print(f"eco_chains: {len(inserts)} flops joined, {args.output}")


if __name__ == "__main__":
    main()
