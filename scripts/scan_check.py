#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and holds them to the scan targets of its level."""

import argparse
import os
import re
import sys
from collections import defaultdict

import stil

CHAINS = 8
BALANCE_PCT = 5.0
PARTITION_MASTER = "cfar_partition"
PARTITION_ORDER = ["u_part3", "u_part2", "u_part1", "u_part0"]
LEVEL_CLOCK = {"cfar_partition": "clk", "dill_cfar": "shift_clk_top"}
LOCKUPS_PER_FULL_CHAIN = 4

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LOCKUP = re.compile(r"^sg13g2_dllrq_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)[a-z0-9]*_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_MUX = re.compile(r"^sg13g2_mux2_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
SHIFT_SLOT_GATE = re.compile(r"^u_scan_clocking\.")
FIRST_STAGE = re.compile(r"(^|[./])meta_q(\$|\[|$)")
SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SUPPLY_PIN = re.compile(r"^(VDD|VSS)")


class CheckError(Exception):
    pass


# Liberty pin directions

def read_liberty(path, directions):
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)", line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                pin = None


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unparsed netlist text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_range(stream, index):
    if stream[index][1] != "[":
        return None, index
    msb = int(stream[index + 1][1])
    if stream[index + 2][1] == ":":
        lsb = int(stream[index + 3][1])
        return (msb, lsb), index + 5
    return (msb, msb), index + 3


def bits_of(module, name, span):
    if span is None:
        span = module.ranges.get(name)
        if span is None:
            return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_expression(module, stream, index):
    kind, value = stream[index]
    if value == "{":
        bits = []
        index += 1
        while stream[index][1] != "}":
            part, index = parse_expression(module, stream, index)
            bits.extend(part)
            if stream[index][1] == ",":
                index += 1
        return bits, index + 1
    if kind == "number":
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", value)
        if not match:
            return [f"const:{value}"], index + 1
        width = int(match.group(1) or 32)
        return [f"const:{value}"] * width, index + 1
    if kind != "name":
        raise CheckError(f"unexpected {value!r} in an expression")
    span, after = parse_range(stream, index + 1)
    return bits_of(module, value, span), after


def parse_verilog(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    modules = {}
    index = 0
    module = None
    while index < len(stream):
        kind, value = stream[index]
        if module is None:
            if value != "module":
                raise CheckError(f"{path}: expected a module, found {value!r}")
            module = Module(stream[index + 1][1])
            index += 2
            if stream[index][1] == "(":
                while stream[index][1] != ")":
                    index += 1
                    if stream[index][0] == "name":
                        module.ports.append(stream[index][1])
                index += 1
            if stream[index][1] != ";":
                raise CheckError(f"{path}: module {module.name} header not understood")
            index += 1
            continue
        if value == "endmodule":
            modules[module.name] = module
            module = None
            index += 1
            continue
        if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            span, index = parse_range(stream, index + 1)
            while stream[index][1] != ";":
                name = stream[index][1]
                if span is not None:
                    module.ranges[name] = span
                if value in ("input", "output", "inout"):
                    module.directions[name] = value
                index += 1
                if stream[index][1] == ",":
                    index += 1
            index += 1
            continue
        if value == "assign":
            left, index = parse_expression(module, stream, index + 1)
            if stream[index][1] != "=":
                raise CheckError(f"{path}: assign not understood")
            right, index = parse_expression(module, stream, index + 1)
            if stream[index][1] != ";" or len(left) != len(right):
                raise CheckError(f"{path}: assign not understood")
            module.assigns.extend(zip(left, right))
            index += 1
            continue
        if kind == "name":
            master = value
            index += 1
            if stream[index][1] == "#":
                depth = 0
                index += 1
                while True:
                    if stream[index][1] == "(":
                        depth += 1
                    elif stream[index][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                index += 1
            name = stream[index][1]
            index += 1
            if stream[index][1] != "(":
                raise CheckError(f"{path}: instance {name} not understood")
            index += 1
            pins = {}
            while stream[index][1] != ")":
                if stream[index][1] != ".":
                    raise CheckError(f"{path}: instance {name} has a connection by order")
                pin = stream[index + 1][1]
                index += 3
                if stream[index][1] == ")":
                    pins[pin] = []
                else:
                    pins[pin], index = parse_expression(module, stream, index)
                index += 1
                if stream[index][1] == ",":
                    index += 1
            if stream[index + 1][1] != ";":
                raise CheckError(f"{path}: instance {name} not closed")
            module.instances.append((master, name, pins))
            index += 2
            continue
        raise CheckError(f"{path}: statement starting {value!r} not understood")
    if module is not None:
        raise CheckError(f"{path}: module {module.name} has no endmodule")
    return modules


# Connectivity of one module

class Netlist:
    def __init__(self, module, directions, modules):
        self.module = module
        self.alias = {}
        self.master = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.out_ports = defaultdict(list)
        for left, right in module.assigns:
            self.union(left, right)
        for port in module.ports:
            for bit in bits_of(module, port, None):
                if module.directions.get(port) == "input":
                    self.drivers[self.find(bit)] = ("port", bit)
                else:
                    self.out_ports[self.find(bit)].append(bit)
        for master, name, pins in module.instances:
            self.master[name] = master
            self.pins[name] = {}
            for pin, bits in pins.items():
                pin_bits = self.pin_bits(master, pin, len(bits), modules)
                for pin_bit, net in zip(pin_bits, bits):
                    direction = self.direction(master, pin, directions, modules)
                    net = self.find(net)
                    self.pins[name][pin_bit] = net
                    if direction == "output":
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right

    @staticmethod
    def pin_bits(master, pin, width, modules):
        if master in modules:
            return bits_of(modules[master], pin, None)
        if width == 1:
            return [pin]
        return [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]

    @staticmethod
    def direction(master, pin, directions, modules):
        if master in modules:
            direction = modules[master].directions.get(pin)
        else:
            direction = directions.get(master, {}).get(pin)
        if direction is None and SUPPLY_PIN.match(pin):
            direction = "inout"
        if direction is None:
            raise CheckError(f"no direction known for pin {pin} of {master}")
        return direction

    def net(self, name, pin):
        return self.pins[name].get(pin)

    def source(self, net):
        """Clock source of a net: a port or the first cell that is not a repeater, clock mux or bank gate."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "port":
                return pin
            master = self.master[name]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net(name, "A")
            elif CLOCK_MUX.match(master):
                # in scan modes a clock mux selects A1
                net = self.net(name, "A1")
            elif CLOCK_GATE.match(master) and not SHIFT_SLOT_GATE.match(name):
                # a bank's gate is open in shift through its test enable
                net = self.net(name, "CLK")
            else:
                return name
        return None

    def endpoints(self, net, inverted=False, seen=None):
        """Scan loads of a net, through repeaters: (name, pin, inverted)."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = [("port", port, inverted) for port in self.out_ports.get(net, []) if port.startswith("scan_out[")]
        for name, pin in self.loads.get(net, []):
            master = self.master[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((name, pin, inverted))
            elif LOCKUP.match(master) and pin == "D":
                found.append((name, pin, inverted))
            elif master == PARTITION_MASTER and pin.startswith("scan_in["):
                found.append((name, pin, inverted))
            elif BUFFER.match(master) and pin == "A":
                found.extend(self.endpoints(self.net(name, "X"), inverted, seen))
            elif INVERTER.match(master) and pin == "A":
                found.extend(self.endpoints(self.net(name, "Y"), not inverted, seen))
        return found


# Chain trace

class Report:
    def __init__(self):
        self.failed = False

    def item(self, passed, label, detail):
        self.failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")


def trace_chain(netlist, k):
    """Cells of chain k from scan_in[k] to scan_out[k]: (kind, name, clock source), and faults."""
    cells = []
    faults = []
    net = netlist.find(f"scan_in[{k}]")
    visited = set()
    while True:
        found = netlist.endpoints(net)
        if len(found) != 1:
            where = cells[-1][1] if cells else f"scan_in[{k}]"
            if not found:
                faults.append(f"stops after {where}")
            else:
                faults.append(f"forks after {where} to " + ", ".join(f"{n}/{p}" for n, p, _ in found[:3]))
            return cells, faults, False
        name, pin, inverted = found[0]
        if inverted:
            faults.append(f"inverted between {cells[-1][1] if cells else 'scan_in'} and {name}")
        if name == "port":
            if pin != f"scan_out[{k}]":
                faults.append(f"ends at {pin}")
            return cells, faults, pin == f"scan_out[{k}]"
        if name in visited:
            faults.append(f"loops back to {name}")
            return cells, faults, False
        visited.add(name)
        master = netlist.master[name]
        if master == PARTITION_MASTER:
            if pin != f"scan_in[{k}]":
                faults.append(f"enters {name} at {pin}")
            cells.append(("partition", name, netlist.source(netlist.net(name, "clk"))))
            net = netlist.net(name, pin.replace("scan_in", "scan_out"))
        elif LOCKUP.match(master):
            cells.append(("lockup", name, netlist.source(netlist.net(name, "GATE_N"))))
            net = netlist.net(name, "Q")
        else:
            cells.append(("flop", name, netlist.source(netlist.net(name, "CLK"))))
            net = netlist.net(name, "Q")
        if net is None:
            faults.append(f"{name} has no output net")
            return cells, faults, False


def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 5 or not words[1].isdigit() or not words[4].isdigit():
                    raise CheckError(f"{path}:{number}: chain line not understood")
                current = int(words[1])
                chains[current] = {"in": words[2], "out": words[3], "length": int(words[4]), "cells": []}
            elif len(words) == 2 and current is not None:
                chains[current]["cells"].append((words[0], words[1]))
            else:
                raise CheckError(f"{path}:{number}: line not understood")
    return chains


def check_level(netlist, chain_path, report, partition_lengths=None):
    level = netlist.module.name
    level_clock = LEVEL_CLOCK.get(level)
    if level_clock is None:
        raise CheckError(f"no scan targets for level {level}")
    file_chains = read_chain_file(chain_path)
    print(f"level {level}: {len(netlist.master)} cells, chain file {chain_path}")

    # Chains by trace
    traced = {}
    ports_present = all(netlist.find(f"scan_in[{k}]") in netlist.drivers and
                        any(f"scan_out[{k}]" in ports for ports in netlist.out_ports.values())
                        for k in range(CHAINS))
    report.item(ports_present and len(file_chains) == CHAINS, "chain count",
                f"{CHAINS} chains planned, scan ports {'present' if ports_present else 'missing'}, "
                f"{len(file_chains)} in the chain file")
    for k in range(CHAINS):
        traced[k] = trace_chain(netlist, k)

    # Clock names from the chain file, held to one source each
    names = {}
    name_faults = []
    for k, (cells, _, _) in traced.items():
        listed = file_chains.get(k, {"cells": []})["cells"]
        for (kind, name, source), (listed_name, listed_clock) in zip(cells, listed):
            if listed_name == name:
                names.setdefault(listed_clock, set()).add(source)
    sources = {}
    for clock, clock_sources in names.items():
        if len(clock_sources) != 1 or None in clock_sources:
            name_faults.append(f"{clock} has sources {sorted(map(str, clock_sources))}")
        for source in clock_sources:
            sources.setdefault(source, set()).add(clock)
    name_faults += [f"source {s} named {sorted(c)}" for s, c in sources.items() if len(c) > 1]
    level_source = next(iter(names.get(level_clock, {None})))

    # Each chain: whole, in the file's order, own flops on the level's clock, a lockup at each change
    lengths = {}
    full_lengths = {}
    lockup_counts = {}
    on_chain = defaultdict(list)
    last_flops = {}
    for k in range(CHAINS):
        cells, faults, complete = traced[k]
        flops = [name for kind, name, _ in cells if kind == "flop"]
        for name in flops:
            on_chain[name].append(k)
        lengths[k] = len(flops)
        last_flops[k] = flops[-1] if flops else None
        wrong_clock = [name for kind, name, source in cells if kind == "flop" and source != level_source]
        if wrong_clock:
            faults.append(f"{len(wrong_clock)} flops not on {level_clock} ({wrong_clock[0]})")

        # Lockups between shifting cells
        lockups = 0
        previous = None
        pending = []
        for kind, name, source in cells:
            if kind == "lockup":
                pending.append((name, source))
                continue
            if previous is not None:
                changed = source != previous[2]
                if changed and len(pending) != 1:
                    faults.append(f"{len(pending)} lockup latches between {previous[1]} and {name}, "
                                  f"which change shift clock")
                if not changed and pending:
                    faults.append(f"lockup latch {pending[0][0]} where the shift clock does not change")
                for latch, latch_source in pending:
                    if latch_source != previous[2]:
                        faults.append(f"lockup latch {latch} is not clocked by the launching clock of "
                                      f"{previous[1]}")
            elif pending:
                faults.append(f"lockup latch {pending[0][0]} before the first cell")
            lockups += len(pending)
            pending = []
            previous = (kind, name, source)
        if pending:
            faults.append(f"lockup latch {pending[-1][0]} after the last cell")
            lockups += len(pending)
        lockup_counts[k] = lockups

        # Partition order
        parts = [name for kind, name, _ in cells if kind == "partition"]
        if level != PARTITION_MASTER and parts != PARTITION_ORDER:
            faults.append(f"passes {', '.join(parts) or 'no partition'}, planned {', '.join(PARTITION_ORDER)}")
        if parts and partition_lengths is not None:
            full_lengths[k] = lengths[k] + sum(partition_lengths.get(k, 0) for _ in parts)

        # Agreement with the chain file
        listed = file_chains.get(k)
        if listed is None:
            faults.append("missing from the chain file")
        else:
            if (listed["in"], listed["out"]) != (f"scan_in[{k}]", f"scan_out[{k}]"):
                faults.append(f"listed from {listed['in']} to {listed['out']}")
            if listed["length"] != lengths[k]:
                faults.append(f"listed with length {listed['length']}, traced {lengths[k]}")
            traced_names = [name for _, name, _ in cells]
            listed_names = [name for name, _ in listed["cells"]]
            if traced_names != listed_names:
                at = next((i for i, (a, b) in enumerate(zip(traced_names, listed_names)) if a != b),
                          min(len(traced_names), len(listed_names)))
                faults.append(f"chain file differs from the netlist at cell {at} "
                              f"({listed_names[at] if at < len(listed_names) else 'end'} listed, "
                              f"{traced_names[at] if at < len(traced_names) else 'end'} traced)")
        ending = last_flops[k] or "no flop"
        report.item(complete and not faults, f"chain {k}",
                    "; ".join(faults[:4]) if faults else
                    f"{lengths[k]} flops, {lockups} lockup latches, ends on {ending}")

    report.item(not name_faults, "shift clocks",
                "; ".join(name_faults[:4]) if name_faults else
                ", ".join(f"{clock} from {next(iter(s))}" for clock, s in sorted(names.items())))

    # Balance
    shortest = min(lengths.values())
    longest = max(lengths.values())
    spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
    report.item(spread <= BALANCE_PCT, "balance",
                f"{shortest} to {longest} flops, longest {spread:.2f}% over the shortest "
                f"(limit {BALANCE_PCT:.0f}%)")
    if full_lengths:
        full_short = min(full_lengths.values())
        full_long = max(full_lengths.values())
        full_spread = 100.0 * (full_long - full_short) / full_short
        report.item(full_spread <= BALANCE_PCT, "full chain balance",
                    f"{full_short} to {full_long} flops through the partitions, "
                    f"longest {full_spread:.2f}% over the shortest (limit {BALANCE_PCT:.0f}%)")

    # Lockups on full chains
    if level != PARTITION_MASTER:
        wrong = {k: n for k, n in lockup_counts.items() if n != LOCKUPS_PER_FULL_CHAIN}
        report.item(not wrong, "lockup latches",
                    f"chains {sorted(wrong)} have {sorted(set(wrong.values()))} lockup latches, planned "
                    f"{LOCKUPS_PER_FULL_CHAIN}" if wrong else
                    f"{LOCKUPS_PER_FULL_CHAIN} in every chain, one at each change of shift clock")
    else:
        wrong = {k: n for k, n in lockup_counts.items() if n}
        report.item(not wrong, "lockup latches",
                    f"chains {sorted(wrong)} hold lockup latches on one clock" if wrong else
                    "none needed, every flop on clk")

    # Synchronizer first stages
    ends = [f"chain {k} on {name}" for k, name in last_flops.items() if name and FIRST_STAGE.search(name)]
    report.item(not ends, "chain ends", "; ".join(ends) if ends else
                "no chain ends on a synchronizer's first stage")

    # Coverage. Free spare flops, held on a tied clock, stay out of the chains; a spare that a
    # metal-only change has put on a clock must be on one like any other flop.
    def free_spare(name):
        source = netlist.source(netlist.net(name, "CLK"))
        return SPARE.match(name) and (source is None or TIE.match(netlist.master.get(source, "")))
    scan_flops = [name for name, master in netlist.master.items() if SCAN_FLOP.match(master) and not free_spare(name)]
    missing = [name for name in scan_flops if name not in on_chain]
    doubled = [name for name, ks in on_chain.items() if len(ks) > 1]
    plain = [name for name, master in netlist.master.items()
             if PLAIN_FLOP.match(master) and netlist.source(netlist.net(name, "CLK")) == level_source]
    faults = []
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain ({missing[0]})")
    if doubled:
        faults.append(f"{len(doubled)} on two chains ({doubled[0]})")
    if plain:
        faults.append(f"{len(plain)} plain flops on {level_clock} ({plain[0]})")
    report.item(not faults, "coverage", "; ".join(faults) if faults else
                f"{len(scan_flops)} scan flops, each on exactly one chain, no plain flop on {level_clock}")

    # Shift enable
    unreached = [name for name in scan_flops if netlist.source(netlist.net(name, "SCE")) != "scan_en"]
    report.item(not unreached, "shift enable",
                f"{len(unreached)} scan flops without scan_en ({unreached[0]})" if unreached else
                f"SCE of every scan flop from scan_en")

    # Bank gates open in shift
    gates = [name for name, master in netlist.master.items()
             if CLOCK_GATE.match(master) and not SHIFT_SLOT_GATE.match(name)]
    closed = [name for name in gates if netlist.source(netlist.net(name, "SCE")) != "scan_en"]
    report.item(not closed, "clock gates",
                f"{len(closed)} of {len(gates)} bank clock gates without scan_en on SCE ({closed[0]})" if closed else
                f"SCE of every one of the {len(gates)} bank clock gates from scan_en")
    return lengths


# Scan definitions of the top, held to the chains traced through both routed netlists

def check_definitions(netlist, partition, chain_path, definitions_path, report):
    definitions = stil.read(definitions_path)
    print(f"definitions {definitions_path}: {len(definitions.chains)} chains")
    file_chains = read_chain_file(chain_path)
    listed = {chain.scan_in: chain for chain in definitions.chains}
    report.item(len(definitions.chains) == CHAINS and len(listed) == CHAINS, "definitions chain count",
                f"{len(definitions.chains)} chains on {len(listed)} scan inputs, {CHAINS} planned")
    gates = {source for _, _, source in trace_chain(netlist, 0)[0]}
    ports = {netlist.source(netlist.net(gate, "CLK")) for gate in gates
             if gate in netlist.master and netlist.net(gate, "CLK") is not None}
    partition_traces = {k: trace_chain(partition, k)[0] for k in range(CHAINS)}

    for k in range(CHAINS):
        chain = listed.get(f"scan_in[{k}]")
        if chain is None:
            report.item(False, f"definitions chain {k}", f"no ScanChain starts at scan_in[{k}]")
            continue
        faults = []
        if chain.scan_out != f"scan_out[{k}]":
            faults.append(f"ends at {chain.scan_out}")
        if chain.inversion:
            faults.append("listed as inverting")
        if chain.master_clock not in ports:
            faults.append(f"shifts on {chain.master_clock}, traced from {sorted(map(str, ports))}")

        # Cells and lockups as traced, and each segment's shift clock as the chain file names it
        cells = []
        lockups = []
        segments = []
        clocks = {name: clock for name, clock in file_chains.get(k, {"cells": []})["cells"]}
        own = []
        for kind, name, _ in trace_chain(netlist, k)[0]:
            if kind == "partition":
                inner = [f"{name}/{cell}" for kind_inner, cell, _ in partition_traces[k] if kind_inner == "flop"]
                segments.append((name, len(cells) + 1, len(cells) + len(inner), clocks.get(name)))
                cells += inner
            elif kind == "lockup":
                lockups.append((name, len(cells), clocks.get(name)))
            else:
                own.append(name)
        if own:
            segments.append((netlist.module.name, len(cells) + 1, len(cells) + len(own),
                             LEVEL_CLOCK[netlist.module.name]))
            cells += own

        if chain.length != len(cells):
            faults.append(f"ScanLength {chain.length}, traced {len(cells)}")
        if chain.cells != cells:
            at = next((i for i, (a, b) in enumerate(zip(chain.cells, cells)) if a != b),
                      min(len(chain.cells), len(cells)))
            faults.append(f"differs from the netlists at cell {at + 1} "
                          f"({chain.cells[at] if at < len(chain.cells) else 'end'} listed, "
                          f"{cells[at] if at < len(cells) else 'end'} traced)")
        listed_segments, listed_lockups = stil.chain_layout(chain)
        if [segment[:4] for segment in listed_segments] != segments:
            faults.append(f"segments {[segment[:4] for segment in listed_segments]}, traced {segments}")
        if listed_lockups != lockups:
            faults.append(f"lockup latches {listed_lockups}, traced {lockups}")
        report.item(not faults, f"definitions chain {k}", "; ".join(faults[:3]) if faults else
                    f"{len(cells)} cells in {len(segments)} segments, {len(lockups)} lockup latches, "
                    f"as traced")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist of the level")
    parser.add_argument("chains", help="chain file of the level")
    parser.add_argument("--partition-netlist", help="stitched partition netlist, for a top")
    parser.add_argument("--partition-chains", help="chain file of the partition, for a top")
    parser.add_argument("--liberty", action="append", help="Liberty for pin directions (repeatable)")
    parser.add_argument("--definitions", help="scan definitions (STIL) of a top, held to the traced chains")
    args = parser.parse_args()

    report = Report()
    try:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        libraries = args.liberty or [
            os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
            os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
            os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"),
        ]
        directions = {}
        for library in libraries:
            read_liberty(library, directions)

        modules = parse_verilog(args.netlist)
        partition_lengths = None
        if args.partition_netlist:
            partition_modules = parse_verilog(args.partition_netlist)
            if PARTITION_MASTER not in partition_modules:
                raise CheckError(f"{args.partition_netlist} holds no {PARTITION_MASTER}")
            if not args.partition_chains:
                raise CheckError("--partition-netlist needs --partition-chains")
            modules[PARTITION_MASTER] = partition_modules[PARTITION_MASTER]
            partition = Netlist(modules[PARTITION_MASTER], directions, {})
            partition_lengths = check_level(partition, args.partition_chains, report)
        instantiated = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise CheckError(f"{args.netlist}: expected one top module, found {tops}")
        uses_partition = PARTITION_MASTER in instantiated
        if uses_partition and partition_lengths is None:
            raise CheckError(f"{tops[0]} instantiates {PARTITION_MASTER}: give --partition-netlist and "
                             f"--partition-chains")
        definitions = {PARTITION_MASTER: modules[PARTITION_MASTER]} if uses_partition else {}
        netlist = Netlist(modules[tops[0]], directions, definitions)
        check_level(netlist, args.chains, report, partition_lengths)
        if args.definitions:
            if not uses_partition:
                raise CheckError("--definitions is for a top with its partitions")
            check_definitions(netlist, partition, args.chains, args.definitions, report)
    except (CheckError, stil.StilError, OSError, ValueError, IndexError, KeyError) as error:
        report.item(False, "scan check", f"could not run: {error}")

    print("scan check:", "FAIL" if report.failed else "PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
