#!/usr/bin/env python3
"""Changes one gate of a level's last netlist and expects the final equivalence check to find it."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Cells of the kit with the same pins and another function
SWAPS = {
    "nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2",
    "nand3": "nor3", "nor3": "nand3", "and3": "or3", "or3": "and3",
    "nand4": "nor4", "nor4": "nand4", "and4": "or4", "or4": "and4",
    "xor2": "or2", "xnor2": "nand2", "a21oi": "o21ai", "o21ai": "a21oi",
}
KIT_CELLS = {
    "sg13g2_nand2_1", "sg13g2_nand2_2", "sg13g2_nor2_1", "sg13g2_nor2_2", "sg13g2_and2_1", "sg13g2_and2_2",
    "sg13g2_or2_1", "sg13g2_or2_2", "sg13g2_nand3_1", "sg13g2_nor3_1", "sg13g2_nor3_2", "sg13g2_and3_1",
    "sg13g2_and3_2", "sg13g2_or3_1", "sg13g2_or3_2", "sg13g2_nand4_1", "sg13g2_nor4_1", "sg13g2_nor4_2",
    "sg13g2_and4_1", "sg13g2_and4_2", "sg13g2_or4_1", "sg13g2_or4_2", "sg13g2_a21oi_1", "sg13g2_a21oi_2",
    "sg13g2_o21ai_1",
}
FLOP_DATA = "D"
OUTPUT_PINS = ("Y", "X", "Q", "Q_N")
CELL_NAME = re.compile(r"sg13g2_([a-z0-9]+?)_(\d+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def read_netlist(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell == "module":
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.start(1))
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = name
    for target, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+ |\S+)\s*;", text, re.M):
        drivers.setdefault(target, ("assign", net.strip()))
    return instances, drivers


def output_bits(text):
    bits = []
    for width, name in re.findall(r"^\s*output\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        if name.startswith("scan_"):
            continue
        bits += [f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name]
    return bits


def find_gate(instances, drivers, net):
    """Walks back from a port through buffers and flops to the first gate that can be swapped."""
    for _ in range(8):
        driver = drivers.get(net)
        if isinstance(driver, tuple):
            net = driver[1]
            continue
        if driver is None:
            return None
        cell, pins, _ = instances[driver]
        kind = CELL_NAME.match(cell)
        if kind and kind.group(1) in SWAPS:
            return driver
        if kind and kind.group(1).startswith(("buf", "dlygate", "inv")):
            net = pins["A"]
        elif kind and "df" in kind.group(1):
            net = pins[FLOP_DATA]
        else:
            return None
    return None


def swapped(cell):
    kind = CELL_NAME.match(cell)
    for drive in (kind.group(2), "1"):
        other = f"sg13g2_{SWAPS[kind.group(1)]}_{drive}"
        if other in KIT_CELLS:
            return other
    raise SystemExit(f"bad_gate: no swap for {cell}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="cfar_partition")
    parser.add_argument("--netlist", help="default build/LEVEL/6_final.v")
    args = parser.parse_args()
    netlist = args.netlist or os.path.join(ROOT, "build", args.level, "6_final.v")

    # Mutant: the first swappable gate behind an output port
    text = open(netlist).read()
    instances, drivers = read_netlist(text)
    gate = None
    for bit in output_bits(text):
        gate = find_gate(instances, drivers, bit)
        if gate:
            break
    if gate is None:
        raise SystemExit(f"bad_gate: no gate to change behind the outputs of {netlist}")
    cell, _, start = instances[gate]
    other = swapped(cell)
    text = text[:start] + other + text[start + len(cell):]
    folder = os.path.join(ROOT, "build", "equiv_bad")
    os.makedirs(folder, exist_ok=True)
    bad = os.path.join(folder, f"{args.level}.v")
    with open(bad, "w") as out:
        out.write(text)
    print(f"bad_gate: {gate} of {bit}'s cone changed from {cell} to {other}")

    # The check must fail on it with a difference, not on a missing answer
    work = os.path.join(ROOT, "build", args.level, "equiv_bad")
    shutil.rmtree(work, ignore_errors=True)
    command = ["make", "--no-print-directory", "-C", ROOT, "equiv-final", f"EQUIV_LEVELS={args.level}",
               f"EQUIV_NETLIST={os.path.relpath(bad, ROOT)}", "EQUIV_RUN=bad"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout[-3000:])
    verdict_file = os.path.join(work, "verdict")
    verdict = open(verdict_file).read().strip() if os.path.exists(verdict_file) else "none"
    if result.returncode != 0 and verdict == "different":
        print(f"bad_gate: PASS, the check found the changed gate (verdict {verdict})")
        return 0
    print(f"bad_gate: FAIL, make exit {result.returncode}, verdict {verdict}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
