#!/usr/bin/env python3
"""Writes the top's scan chains and test procedures as STIL, from the chain files of both levels."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_check import LOCKUP, PARTITION_MASTER, CheckError, bits_of, parse_verilog, read_chain_file  # noqa: E402

CHAINS = 8
TOP = "dill_cfar"
TOP_CLOCK = "shift_clk_top"

# Tester timing inside each 10 ns cycle: inputs change at its start, outputs are strobed 1 ns before
# the rising edge of clk, and clk rises at 60%. Inputs then change 4 ns after the previous rising
# edge, which keeps them inside the 40% input budget of the scan modes.
INPUT_AT = 0.0
STROBE_FRACTION = 0.5
RISE_FRACTION = 0.6

# Levels held through shift and capture: scan mode on, core and ring out of reset, the TAP in reset
# and its clock and the ring clock stopped, since the ring shifts on the top's own shift clock
HELD = {"scan_mode": "1", "rst_n": "1", "ring_rst_n": "1", "tap_trst_n": "0", "ring_clk": "0", "tap_tck": "0"}
CONTROLS = {"clk", "scan_en"}


def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def sdc_clocks(path):
    """Periods of created clocks and the first edge of each generated clock, from a constraint file."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    periods = {}
    edges = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([0-9.]+)", line)
            if name and period:
                periods[name.group(1)] = float(period.group(1))
        elif words[0] == "create_generated_clock":
            name = re.search(r"-name\s+(\S+)", line)
            first = re.search(r"-edges\s+\{\s*(\d+)", line)
            if name and first:
                edges[name.group(1)] = int(first.group(1))
    return periods, edges


def full_chains(module, top_chains, partition_chains):
    """Cells of each chain from scan input to scan output, with its segments and lockup latches."""
    masters = {name: master for master, name, _ in module.instances}
    layouts = []
    for k in range(CHAINS):
        chain = top_chains[k]
        cells = []
        segments = []
        lockups = []
        own = []
        for name, clock in chain["cells"]:
            master = masters.get(name)
            if master is None:
                raise CheckError(f"chain {k} lists {name}, which the netlist does not hold")
            if master == PARTITION_MASTER:
                inner = [f"{name}/{cell}" for cell, _ in partition_chains[k]["cells"]]
                segments.append((name, len(cells) + 1, len(cells) + len(inner), clock))
                cells += inner
            elif LOCKUP.match(master):
                lockups.append((name, len(cells), clock))
            else:
                if clock != TOP_CLOCK:
                    raise CheckError(f"chain {k}: {name} shifts on {clock}, not {TOP_CLOCK}")
                own.append(name)
        if own:
            segments.append((TOP, len(cells) + 1, len(cells) + len(own), TOP_CLOCK))
            cells += own
        if len(own) != chain["length"]:
            raise CheckError(f"chain {k}: {len(own)} own flops, listed with length {chain['length']}")
        layouts.append({"in": chain["in"], "out": chain["out"], "cells": cells, "segments": segments,
                        "lockups": lockups})
    return layouts


def write(args):
    modules = parse_verilog(args.netlist)
    if TOP not in modules:
        raise CheckError(f"{args.netlist} holds no module {TOP}")
    module = modules[TOP]
    inputs = []
    outputs = []
    for port in module.ports:
        bits = bits_of(module, port, None)
        (inputs if module.directions[port] == "input" else outputs).extend(bits)
    missing = [name for name in list(HELD) + sorted(CONTROLS) if name not in inputs]
    if missing:
        raise CheckError(f"{TOP} lacks the test inputs {missing}")

    top_chains = read_chain_file(args.chains)
    partition_chains = read_chain_file(args.partition_chains)
    for chains, path in ((top_chains, args.chains), (partition_chains, args.partition_chains)):
        if sorted(chains) != list(range(CHAINS)):
            raise CheckError(f"{path} does not list chains 0 to {CHAINS - 1}")
    layouts = full_chains(module, top_chains, partition_chains)

    periods, first_edges = sdc_clocks(args.shift_sdc)
    capture_periods, _ = sdc_clocks(args.capture_sdc)
    if "clk" not in periods or "clk" not in capture_periods:
        raise CheckError("the shift and capture constraints must both create clk")
    period = periods["clk"]
    if capture_periods["clk"] != period:
        raise CheckError(f"shift ({period} ns) and capture ({capture_periods['clk']} ns) tester periods differ")
    slots = {}
    for layout in layouts:
        for _, _, _, clock in layout["segments"]:
            if clock not in first_edges:
                raise CheckError(f"{clock} is no generated clock of {args.shift_sdc}")
            slots[clock] = (first_edges[clock] - 1) // 2
    slot_count = max(slots.values()) + 1
    rise = RISE_FRACTION * period
    strobe = STROBE_FRACTION * period

    scan_inputs = [layout["in"] for layout in layouts]
    scan_outputs = [layout["out"] for layout in layouts]
    free_inputs = [name for name in inputs if name not in HELD and name not in CONTROLS]

    out = []
    emit = out.append
    emit(f"// Generated by make views from the chain files and the routed netlist of {TOP}: do not edit")
    emit("STIL 1.0;")
    emit("")
    emit("Header {")
    emit(f'  Title "{TOP} scan chains and test procedures";')
    emit('  Source "make views";')
    emit("  Ann {* Cell names are instance paths of the routed netlist, with / between levels. A chain's")
    emit("         cells are counted from 1 at its scan input. Lockup latches hold no bit of the chain and are")
    emit("         listed in annotations beside the cells that they follow. *}")
    emit("}")
    emit("")

    emit("Signals {")
    for name in inputs:
        emit(f"  {quoted(name)} In;")
    for name in outputs:
        emit(f"  {quoted(name)} Out;")
    emit("}")
    emit("")

    emit("SignalGroups {")
    emit(f"  \"all_inputs\" = {group(inputs)};")
    emit(f"  \"all_outputs\" = {group(outputs)};")
    emit(f"  \"_pi\" = {group(free_inputs)};")
    emit(f"  \"_po\" = {group(outputs)};")
    emit(f"  \"_si\" = {group(scan_inputs)};")
    emit(f"  \"_so\" = {group(scan_outputs)};")
    emit("}")
    emit("")

    emit("Timing {")
    emit('  WaveformTable "tester_cycle" {')
    emit(f"    Period '{period:g}ns';")
    emit("    Waveforms {")
    emit(f"      \"all_inputs\" {{ 01N {{ '{INPUT_AT:g}ns' D/U/N; }} }}")
    emit(f"      \"clk\" {{ P {{ '0ns' D; '{rise:g}ns' U; }} }}")
    emit(f"      \"all_outputs\" {{ LHX {{ '{strobe:g}ns' L/H/X; }} }}")
    emit("    }")
    emit("  }")
    emit("}")
    emit("")

    emit("ScanStructures {")
    for k, layout in enumerate(layouts):
        emit(f'  ScanChain "chain{k}" {{')
        emit(f"    ScanLength {len(layout['cells'])};")
        emit(f"    ScanIn {quoted(layout['in'])};")
        emit(f"    ScanOut {quoted(layout['out'])};")
        emit("    ScanInversion 0;")
        emit('    ScanMasterClock "clk";')
        lockups = {after: (name, clock) for name, after, clock in layout["lockups"]}
        for name, first, last, clock in layout["segments"]:
            slot = slots[clock]
            emit(f"    Ann {{* segment {name} cells {first}-{last} clock {clock} slot {slot}, "
                 f"rising {slot * period + rise:g} ns into each shift *}}")
            if last in lockups:
                latch, latch_clock = lockups.pop(last)
                emit(f"    Ann {{* lockup {latch} after cell {last}, open while {latch_clock} is low *}}")
        if lockups:
            raise CheckError(f"chain {k}: lockup latches {sorted(lockups.values())} follow no segment")
        emit("    ScanCells")
        for cell in layout["cells"]:
            emit(f"      {quoted(cell)}")
        emit("      ;")
        emit("  }")
    emit("}")
    emit("")

    # Values of every input for setup, in the order of all_inputs
    setup = "".join(HELD.get(name, "0") for name in inputs)
    held = " ".join(f"{quoted(name)} = {value};" for name, value in HELD.items())
    width = len(scan_inputs)
    emit("Procedures {")
    emit('  "load_unload" {')
    emit('    W "tester_cycle";')
    emit(f"    C {{ {held} \"scan_en\" = 1; \"clk\" = 0; \"all_outputs\" = \\r{len(outputs)} X; }}")
    emit(f"    Ann {{* A shift takes {slot_count} tester cycles, one slot each. The slot counter starts at slot 0")
    emit("           whenever scan_en rises, and each clock gate passes clk in its own slot, so every segment")
    emit("           shifts before the segment that feeds it. scan_in is applied in slot 0 and taken by the")
    emit("           first segment in the last slot, and scan_out is strobed in slot 0 ahead of the edge that")
    emit("           shifts the top's segment. *}")
    emit("    Shift {")
    emit(f"      V {{ \"_si\" = \\r{width} #; \"_so\" = \\r{width} #; \"clk\" = P; }}")
    for slot in range(1, slot_count):
        masked = f" \"_so\" = \\r{width} X;" if slot == 1 else ""
        emit(f"      V {{{masked} \"clk\" = P; }}")
    emit("    }")
    emit("  }")
    emit('  "capture" {')
    emit('    W "tester_cycle";')
    emit(f"    F {{ {held} }}")
    emit("    Ann {* One capture cycle: with scan_en low every clock gate is open, so all flops take their")
    emit("           functional data on the same edge of clk, and the slot counter returns to slot 0. *}")
    emit(f"    V {{ \"_pi\" = \\r{len(free_inputs)} #; \"_po\" = \\r{len(outputs)} #; \"scan_en\" = 0; \"clk\" = P; }}")
    emit("  }")
    emit("}")
    emit("")
    emit("MacroDefs {")
    emit('  "test_setup" {')
    emit('    W "tester_cycle";')
    emit(f"    V {{ \"all_inputs\" = {setup}; \"all_outputs\" = \\r{len(outputs)} X; }}")
    emit(f"    Ann {{* {slot_count} cycles with scan_en low settle the slot counter and the clock gates *}}")
    emit(f"    Loop {slot_count} {{ V {{ \"clk\" = P; }} }}")
    emit("  }")
    emit("}")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    lengths = ", ".join(str(len(layout["cells"])) for layout in layouts)
    print(f"scan definitions: {args.output}, {CHAINS} chains of {lengths} cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--chains", required=True, help="chain file of the top")
    parser.add_argument("--partition-chains", required=True, help="chain file of the partition")
    parser.add_argument("--shift-sdc", required=True, help="shift-mode constraints, for the tester period and slots")
    parser.add_argument("--capture-sdc", required=True, help="capture-mode constraints, for the capture period")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        write(args)
    except (CheckError, OSError, KeyError) as error:
        print(f"write_scan_stil: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
