#!/usr/bin/env python3
"""Netlist patch of a functional change: the logic of a new synthesis that differs from the one
that a routed layout was built from, written as an ECO edit list for that layout."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_check import CheckError, Netlist, parse_verilog, read_liberty  # noqa: E402

SEQUENTIAL = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(|clock_gating_integrated_cell")
SUPPLY_PIN = re.compile(r"^(VDD|VSS)")


def read_sequential(paths):
    """Cells of the Liberty files that hold state, clock gates among them."""
    cells = set()
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                elif cell and SEQUENTIAL.search(line):
                    cells.add(cell)
    return cells


def read_functions(paths):
    """Boolean functions of the cells' outputs, as Python expressions over their input pins."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([01])\b", lambda bit: "MASK" if bit.group(1) == "1" else "0", text)
                    functions.setdefault(cell, {})[pin] = text
    return functions


class Design:
    """One flat netlist: cells by name, their pins' nets, and what drives each net."""

    def __init__(self, path, top, directions, sequential, logic_cells):
        modules = parse_verilog(path)
        if top not in modules:
            raise CheckError(f"{path}: no module {top}")
        self.path = path
        self.netlist = Netlist(modules[top], directions, {})
        self.directions = directions
        self.sequential = sequential
        self.logic_cells = logic_cells
        self.memo = {}

    def master(self, name):
        return self.netlist.master[name]

    def boundary(self, name):
        """Registers, latches, clock gates, SRAMs and partitions end a cone."""
        master = self.master(name)
        return master in self.sequential or master not in self.logic_cells

    def inputs(self, name):
        master = self.master(name)
        pins = []
        for pin, net in sorted(self.netlist.pins[name].items()):
            base = pin.split("[")[0]
            if SUPPLY_PIN.match(base):
                continue
            if self.directions.get(master, {}).get(base) == "input":
                pins.append((pin, net))
        return pins

    def leaves(self, net, limit):
        """Ports, register and macro pins that a net's logic reads; None past the limit."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.drivers.get(current)
            if driver is None or driver[0] == "port" or self.boundary(driver[0]):
                found.add(self.leaf(current))
                if len(found) > limit:
                    return None
            else:
                stack.extend(input_net for _, input_net in self.inputs(driver[0]))
        return found

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return "undriven:" + net
        if driver[0] == "port":
            return "port:" + driver[1]
        return f"pin:{driver[0]}/{driver[1]}"

    def value(self, net, values, functions, mask):
        """Truth table of a net, as an integer of patterns, for the given leaf patterns."""
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None or driver[0] == "port" or self.boundary(driver[0]):
                memo[current] = values[self.leaf(current)]
                stack.pop()
                continue
            name, pin = driver
            waiting = [input_net for _, input_net in self.inputs(name) if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = functions.get(self.master(name), {}).get(pin)
            if function is None:
                raise CheckError(f"no function for {self.master(name)}/{pin}")
            scope = {input_pin: memo[input_net] for input_pin, input_net in self.inputs(name)}
            scope["MASK"] = mask
            memo[current] = eval(function, {"__builtins__": {}}, scope) & mask
            stack.pop()
        return memo[net]

    def sinks(self):
        """Inputs of the cells that end cones, and the output ports: {key: net}."""
        found = {}
        for name in self.netlist.master:
            if self.boundary(name):
                for pin, net in self.inputs(name):
                    found[(name, pin)] = net
        for net, ports in self.netlist.out_ports.items():
            for port in ports:
                found[("port", port)] = net
        return found


def modified_nets(old, after):
    """Nets of the updated netlist whose driver is new or rewired, and every net that they reach
    through logic."""
    reached = set()
    for name, master in after.netlist.master.items():
        if name in old.netlist.master and old.master(name) == master \
                and old.netlist.pins[name] == after.netlist.pins[name]:
            continue
        reached.update(net for pin, net in after.netlist.pins[name].items()
                       if after.netlist.drivers.get(net) == (name, pin))
    for net, driver in after.netlist.drivers.items():
        if old.netlist.drivers.get(net) != driver:
            reached.add(net)
    queue = list(reached)
    while queue:
        net = queue.pop()
        for name, _ in after.netlist.loads.get(net, []):
            if name == "port" or after.boundary(name):
                continue
            for pin, output in after.netlist.pins[name].items():
                if after.netlist.drivers.get(output) == (name, pin) and output not in reached:
                    reached.add(output)
                    queue.append(output)
    return reached


def same_function(old, old_net, new, new_net, functions, limit=16):
    """Whether two cones compute the same function, tried over every value of at most `limit` leaves."""
    old_leaves = old.leaves(old_net, limit)
    new_leaves = new.leaves(new_net, limit)
    if old_leaves is None or new_leaves is None or len(old_leaves | new_leaves) > limit:
        return False
    leaves = sorted(old_leaves | new_leaves)
    mask = (1 << (1 << len(leaves))) - 1
    values = {}
    for index, leaf in enumerate(leaves):
        pattern = 0
        for row in range(1 << len(leaves)):
            if row >> index & 1:
                pattern |= 1 << row
        values[leaf] = pattern
    return old.value(old_net, values, functions, mask) == new.value(new_net, values, functions, mask)


def quote(word):
    return "{" + word + "}"


class Patch:
    """Edit lines that copy the new design's cones into the layout."""

    def __init__(self, new, layout_cells):
        self.new = new
        self.layout_cells = layout_cells
        self.lines = []
        self.copies = {}
        self.cells = 0

    def source(self, net):
        """The patch's name for the signal of a net of the new design, copying its cone as needed."""
        if net.startswith("const:"):
            raise CheckError(f"constant {net} in the new netlist: tie cells were expected")
        driver = self.new.netlist.drivers.get(net)
        if driver is None:
            raise CheckError(f"net {net} of the new netlist has no driver")
        if driver[0] == "port":
            return "port:" + driver[1]
        name, pin = driver
        if self.new.boundary(name):
            if name not in self.layout_cells:
                raise CheckError(f"{name} of the new netlist is not in the layout")
            return f"pin:{name}/{pin}"
        if name not in self.copies:
            copy = f"eco_patch_{self.cells}"
            self.cells += 1
            self.copies[name] = copy
            self.lines.append(f"eco_patch_cell {copy} {self.new.master(name)}")
            for input_pin, input_net in self.new.inputs(name):
                self.lines.append(f"eco_patch_connect {copy} {input_pin} {quote(self.source(input_net))}")
        return f"cell:{self.copies[name]}/{pin}"


def rename_gates(args):
    """Copy of the new netlist whose synthesized gates have names of their own, so that the update
    pairs none of them with a gate of the old netlist by its name and keeps only what its solver
    proves. Cells that the RTL places by name (clock muxes and gates) keep theirs."""
    directions = {}
    for path in args.logic_lib:
        read_liberty(path, directions)
    gates = set(directions) - read_sequential(args.logic_lib)
    pattern = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)([A-Za-z_][A-Za-z0-9_$]*)(\s*\()")
    count = 0
    with open(args.new) as source, open(args.output, "w") as output:
        for line in source:
            match = pattern.match(line)
            if match and match.group(2) in gates:
                line = match.group(1) + match.group(2) + match.group(3) + "eco_new" + match.group(4) + line[match.end(4):]
                count += 1
            output.write(line)
    print(f"eco_patch: {args.output}: {count} gates renamed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    rename = commands.add_parser("rename", help="rename the new netlist's gates for the update")
    rename.add_argument("--new", required=True)
    rename.add_argument("--logic-lib", nargs="+", required=True)
    rename.add_argument("--output", required=True)
    patch_command = commands.add_parser("patch", help="write the edit list")
    patch_command.add_argument("--top", required=True)
    patch_command.add_argument("--before", required=True,
                               help="synthesized netlist that the layout was built from, as the router read it")
    patch_command.add_argument("--after", required=True,
                               help="the same after it took on the change (tools/eco/detect.tcl)")
    patch_command.add_argument("--new", required=True, help="synthesized netlist of the change")
    patch_command.add_argument("--layout", required=True, help="netlist of the routed layout")
    patch_command.add_argument("--logic-lib", nargs="+", required=True, help="Liberty of the standard cells")
    patch_command.add_argument("--lib", nargs="*", default=[], help="Liberty of macros and hardened blocks")
    patch_command.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.command == "rename":
        rename_gates(args)
        return

    try:
        directions = {}
        for path in args.logic_lib + args.lib:
            read_liberty(path, directions)
        logic_directions = {}
        for path in args.logic_lib:
            read_liberty(path, logic_directions)
        sequential = read_sequential(args.logic_lib)
        functions = read_functions(args.logic_lib)
        logic_cells = set(logic_directions)

        old = Design(args.before, args.top, directions, sequential, logic_cells)
        after = Design(args.after, args.top, directions, sequential, logic_cells)
        new = Design(args.new, args.top, directions, sequential, logic_cells)
        layout = Design(args.layout, args.top, directions, sequential, logic_cells)
        layout_cells = set(layout.netlist.master)

        # Cells that end cones, kept, added or removed by the change
        old_ends = {name for name in old.netlist.master if old.boundary(name)}
        new_ends = {name for name in new.netlist.master if new.boundary(name)}
        for name in sorted(old_ends & new_ends):
            if old.master(name) != new.master(name):
                raise CheckError(f"{name} is {old.master(name)} before and {new.master(name)} after the change")
        added = sorted(new_ends - old_ends)
        removed = sorted(old_ends - new_ends)
        for name in removed + sorted(old_ends & new_ends):
            if name not in layout_cells:
                raise CheckError(f"{name} of the synthesized netlist is not in the layout")

        # Sinks that the change reaches: those whose net the update replaced, and those behind a
        # cell that it added or rewired
        old_sinks = old.sinks()
        after_sinks = after.sinks()
        new_sinks = new.sinks()
        reached = modified_nets(old, after)
        changed = []
        kept = 0
        for key, net in sorted(new_sinks.items()):
            if key not in old_sinks or key not in after_sinks or after_sinks[key] != old_sinks[key] \
                    or after_sinks[key] in reached:
                if key in old_sinks and same_function(old, old_sinks[key], new, net, functions):
                    kept += 1
                else:
                    changed.append((key, net))

        layout_cells |= set(added)
        patch = Patch(new, layout_cells)
        for name in added:
            patch.lines.append(f"eco_patch_cell {quote(name)} {new.master(name)}")
        for (name, pin), net in changed:
            source = quote(patch.source(net))
            if name == "port":
                patch.lines.append(f"eco_patch_port {quote(pin)} {source}")
            elif name in added:
                patch.lines.append(f"eco_patch_connect {quote(name)} {pin} {source}")
            else:
                patch.lines.append(f"eco_patch_sink {quote(name)} {pin} {source}")
        for name in removed:
            patch.lines.append(f"eco_patch_remove {quote(name)}")
    except (CheckError, OSError) as error:
        sys.exit(f"eco_patch: {error}")

    with open(args.output, "w") as output:
        output.write(f"# ECO patch of {args.top}, generated by scripts/eco_patch.py from {args.new}\n")
        output.write(f"# {len(changed)} changed inputs, {patch.cells} cells of logic, "
                     f"{len(added)} registers added, {len(removed)} removed\n")
        output.write("eco_patch_begin\n")
        for line in patch.lines:
            output.write(line + "\n")
        output.write("eco_patch_end\n")
    print(f"eco_patch: {args.output}: {len(changed)} changed inputs, {patch.cells} cells of logic, "
          f"{len(added)} registers added, {len(removed)} removed; {kept} inputs that the update rebuilt "
          f"compute the same function and are left alone")
    for (name, pin), _ in changed[:20]:
        print(f"eco_patch: changed {name}/{pin}" if name != "port" else f"eco_patch: changed port {pin}")


if __name__ == "__main__":
    main()
