#!/usr/bin/env python3
"""Power of a sign-off power run by group, unit and register bank."""

import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw", "power_mw"]
PARTITION_UNITS = [("lanes", r"g_lane\["), ("u_vi", r"u_vi\."), ("u_window", r"u_window\."),
                   ("u_line_buffer", r"u_line_buffer\."), ("u_scheduler", r"u_scheduler\."),
                   ("u_hit_fifo", r"u_hit_fifo\."), ("u_mbist", r"u_mbist\.")]
GATE_BANK_FLOPS = 8


class BadInput(Exception):
    pass


def need(path):
    if not path.is_file():
        raise BadInput(f"missing file {path}")
    return path


# Figures

def read_figures(run):
    path = need(run / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise BadInput(f"{path}: no figures ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BadInput(f"{path}: figure {', '.join(missing)} missing")
    return {name: float(figures[name]) for name in FIGURES}


def read_power_script(run):
    path = need(run / "power" / "power.tcl")
    text = path.read_text()
    found = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    spef = re.search(r'^set ::so::spef "(.*)"$', text, re.M)
    if not found or not spef:
        raise BadInput(f"{path}: no Liberty list or parasitics line")
    libraries = [Path(name) for name in re.findall(r'"([^"]+)"', found.group(1))]
    for library in libraries:
        need(library)
    corner = Path(spef.group(1)).stem
    return libraries, corner


def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    instances = {}
    with path.open() as lines:
        if lines.readline().rstrip("\n") != header:
            raise BadInput(f"{path}:1: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise BadInput(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise BadInput(f"{path}:{number}: parts do not add up to the total")
            if fields[0] in instances:
                raise BadInput(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise BadInput(f"{path}: no instances")
    return instances


# Activity

ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(run):
    path = need(run / "activity" / "activity.tcl")
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    tail = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = entry.match(line)
        if found and not tail:
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            try:
                activity[name] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise BadInput(f"{path}:{number}: unparsed line {line!r}")
            continue
        tail.append(line)
        if len(tail) > len(ACTIVITY_TAIL) or line != ACTIVITY_TAIL[len(tail) - 1]:
            raise BadInput(f"{path}:{number}: unparsed line {line!r}")
    if len(tail) != len(ACTIVITY_TAIL):
        raise BadInput(f"{path}: the closing loop is missing or cut short")
    return activity


def read_clocks(run):
    path = need(run / "activity" / "run.log")
    clocks = {}
    for name, period, cycles in re.findall(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", path.read_text(), re.M):
        clocks[name] = (float(period), int(cycles))
    if "clk" not in clocks:
        raise BadInput(f"{path}: no SIGNOFF clock line for clk")
    return clocks


# Liberty

LIBERTY_TOKEN = re.compile(r'\n|[ \t\r]+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text, path):
    position = 0
    for found in LIBERTY_TOKEN.finditer(text):
        if found.start() != position:
            raise BadInput(f"{path}: unparsed text at offset {position}")
        position = found.end()
        token = found.group()
        if token == "\n":
            yield token
        elif not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token
    if position != len(text):
        raise BadInput(f"{path}: unparsed text at offset {position}")


def next_token(tokens):
    for token in tokens:
        if token != "\n":
            return token
    raise BadInput("Liberty file ends inside a group")


def parse_liberty_group(tokens, path):
    """Returns [(name, arguments, attribute value or body list)] up to the closing brace."""
    items = []
    for token in tokens:
        if token == "}":
            return items
        if token in ("\n", ";"):
            continue
        name = token
        following = next_token(tokens)
        if following == ":":
            # A simple attribute may end at the line's end without its semicolon.
            value = []
            for part in tokens:
                if part in (";", "\n"):
                    break
                value.append(part)
            items.append((name, None, " ".join(value).strip('"')))
        elif following == "(":
            arguments = []
            for part in tokens:
                if part == ")":
                    break
                if part not in (",", "\n"):
                    arguments.append(part.strip('"'))
            after = next_token(tokens)
            if after == "{":
                items.append((name, arguments, parse_liberty_group(tokens, path)))
            elif after != ";":
                raise BadInput(f"{path}: unexpected {after!r} after {name}(...)")
            else:
                items.append((name, arguments, None))
        else:
            raise BadInput(f"{path}: unexpected {following!r} after {name!r}")
    return items


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = "logic"


def read_liberty(path, cells):
    tokens = liberty_tokens(path.read_text(), path)
    top = parse_liberty_group(tokens, path)
    for name, arguments, body in top:
        if name != "library" or body is None:
            continue
        for item_name, item_arguments, item_body in body:
            if item_name != "cell" or item_body is None:
                continue
            cell = Cell(item_arguments[0])
            for group, group_arguments, group_body in item_body:
                if group in ("pin", "bus") and group_body is not None:
                    attributes = {key: value for key, args, value in group_body if args is None}
                    direction = attributes.get("direction")
                    if direction is None:
                        raise BadInput(f"{path}: pin {group_arguments[0]} of {cell.name} has no direction")
                    cell.directions[group_arguments[0]] = direction
                    if "function" in attributes:
                        cell.functions[group_arguments[0]] = attributes["function"]
                    if attributes.get("clock") == "true" or "clock_gate_clock_pin" in attributes:
                        cell.clock_pins.add(group_arguments[0])
                elif group == "ff" and group_body is not None:
                    cell.kind = "flop"
                    clocked = dict((key, value) for key, args, value in group_body if args is None)
                    cell.clock_pins.update(re.findall(r"\w+", clocked["clocked_on"]))
                elif group == "latch" and group_body is not None:
                    cell.kind = "latch"
                    enabled = dict((key, value) for key, args, value in group_body if args is None)
                    cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", enabled["enable"]))
                elif group == "clock_gating_integrated_cell":
                    cell.kind = "clock gate"
                elif group == "memory" or (group == "is_macro_cell" and group_body == "true"):
                    cell.kind = "macro"
            cells[cell.name] = cell


def compile_function(text, pins):
    """Liberty Boolean function to a Python expression over a dict v."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\s+", text)
    if "".join(tokens) != text:
        raise BadInput(f"unparsed function {text!r}")
    tokens = [token for token in tokens if not token.isspace()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise BadInput(f"unbalanced function {text!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"({token} == 1)"
        elif token in pins:
            value = f"v[{token!r}]"
        else:
            raise BadInput(f"unknown pin {token!r} in function {text!r}")
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    def conjunction():
        terms = [primary()]
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " and ".join(terms)

    def exclusive():
        terms = [f"({conjunction()})"]
        while peek() == "^":
            take()
            terms.append(f"({conjunction()})")
        return " != ".join(terms) if len(terms) == 2 else terms[0] if len(terms) == 1 else \
            "(sum(bool(t) for t in [" + ",".join(terms) + "]) % 2 == 1)"

    def alternatives():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " or ".join(f"({term})" for term in terms)

    expression = alternatives()
    if position != len(tokens):
        raise BadInput(f"unparsed function {text!r}")
    return eval(f"lambda v: bool({expression})")


# Netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|"
                           r"\d+|[.(){},;:\[\]]", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)


def verilog_statements(path):
    text = path.read_text()
    statement = []
    position = 0
    for found in VERILOG_TOKEN.finditer(text):
        if found.start() != position:
            break
        position = found.end()
        token = found.group()
        if token.isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise BadInput(f"{path}: unterminated statement before endmodule")
            yield [token]
        else:
            statement.append(token)
    if position != len(text) or statement:
        raise BadInput(f"{path}: unparsed text at offset {position}")


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, cells):
    netlist = Netlist()
    for statement in verilog_statements(need(path)):
        head = statement[0]
        if head == "module":
            netlist.module = plain(statement[1])
        elif head in ("input", "output", "inout", "wire"):
            width = 1
            rest = statement[1:]
            if rest[0] == "[":
                if len(rest) < 6 or rest[2] != ":" or rest[4] != "]":
                    raise BadInput(f"{path}: unparsed declaration {' '.join(statement)}")
                high, low = int(rest[1]), int(rest[3])
                rest = rest[5:]
                width = (high, low)
            if len(rest) != 1:
                raise BadInput(f"{path}: unparsed declaration {' '.join(statement)}")
            if head != "wire":
                names = [plain(rest[0])] if width == 1 else \
                    [f"{plain(rest[0])}[{bit}]" for bit in range(min(width), max(width) + 1)]
                for name in names:
                    netlist.ports[name] = head
        elif head == "endmodule":
            pass
        else:
            read_instance(statement, netlist, cells, path)
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[port] = ("", port)
        else:
            netlist.loads[port].append(("", port))
    return netlist


def read_instance(statement, netlist, cells, path):
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise BadInput(f"{path}: unparsed statement {' '.join(statement[:6])} ...")
    master, name = statement[0], plain(statement[1])
    if master not in cells:
        raise BadInput(f"{path}: cell {master} of {name} is in no Liberty file")
    cell = cells[master]
    pins = {}
    tokens = statement[3:-1]
    position = 0
    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise BadInput(f"{path}: unparsed connection in {name}")
        pin = tokens[position + 1]
        position += 3
        nets = []
        while tokens[position] != ")":
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                nets.append(None)
                position += 1
                continue
            net = plain(token)
            if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                net = f"{net}[{tokens[position + 2]}]"
                position += 3
            nets.append(net)
            position += 1
        position += 1
        if pin not in cell.directions:
            raise BadInput(f"{path}: {master} has no pin {pin} ({name})")
        pins[pin] = nets
    netlist.instances[name] = (master, pins)
    for pin, nets in pins.items():
        direction = cell.directions[pin]
        for net in nets:
            if net is None:
                continue
            if direction == "output":
                if net in netlist.drivers:
                    raise BadInput(f"{path}: net {net} has two drivers")
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))


# Design

class Design:
    def __init__(self, run, level):
        self.run = run
        self.level = level
        self.figures = read_figures(run)
        self.libraries, self.corner = read_power_script(run)
        self.cells = {}
        for library in self.libraries:
            read_liberty(library, self.cells)
        self.power = read_instances(run)
        self.activity = read_activity(run)
        self.clocks = read_clocks(run)
        self.netlist = read_netlist(run / "layout" / "final.v", self.cells)
        self.functions = {}
        self.check_cover()

    def check_cover(self):
        for name, (master, internal, switching, leakage) in self.power.items():
            if name in self.netlist.instances:
                continue
            if master not in self.cells or self.cells[master].directions or internal + switching + leakage > 0:
                raise BadInput(f"{name} ({master}) is in the power table but not in the netlist")
        for name, (master, pins) in self.netlist.instances.items():
            if name not in self.power:
                raise BadInput(f"{name} is in the netlist but not in the power table")
            if self.power[name][0] != master:
                raise BadInput(f"{name} is {master} in the netlist and {self.power[name][0]} in the power table")
        if self.netlist.module != {"partition": "cfar_partition", "top": "dill_cfar"}[self.level]:
            raise BadInput(f"the netlist is of {self.netlist.module}, not the {self.level}")

    def kind(self, instance):
        return self.cells[self.netlist.instances[instance][0]].kind

    def net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        return nets[0] if nets and len(nets) == 1 else None

    def inputs(self, instance):
        cell = self.cells[self.netlist.instances[instance][0]]
        return [(pin, nets[0]) for pin, nets in self.netlist.instances[instance][1].items()
                if cell.directions[pin] != "output" and len(nets) == 1 and nets[0] is not None]

    def outputs(self, instance):
        cell = self.cells[self.netlist.instances[instance][0]]
        return [net for pin, nets in self.netlist.instances[instance][1].items()
                if cell.directions[pin] == "output" for net in nets if net is not None]

    def function(self, master):
        if master not in self.functions:
            cell = self.cells[master]
            outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
            inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
            if len(outputs) != 1 or outputs[0] not in cell.functions:
                self.functions[master] = None
            else:
                self.functions[master] = (inputs, outputs[0], compile_function(cell.functions[outputs[0]], inputs))
        return self.functions[master]

    def follower(self, instance):
        """Parity of a buffer (0) or inverter (1), else None."""
        master = self.netlist.instances[instance][0]
        function = self.function(master) if self.cells[master].kind == "logic" else None
        if function is None or len(function[0]) != 1:
            return None
        pin = function[0][0]
        low, high = function[2]({pin: False}), function[2]({pin: True})
        return 0 if (low, high) == (False, True) else 1 if (low, high) == (True, False) else None

    def rate(self, key):
        if key not in self.activity:
            raise BadInput(f"no activity for {key}")
        return self.activity[key]


def power_mw(design, instance, part="total"):
    master, internal, switching, leakage = design.power[instance]
    return 1e3 * {"internal": internal, "switching": switching, "leakage": leakage,
                  "dynamic": internal + switching, "total": internal + switching + leakage}[part]


# Clock network

def clock_network(design):
    """Instances that carry a clock from a clock port to the clock pins, and the clock sinks."""
    netlist = design.netlist
    pending = []
    for clock in design.clocks:
        if netlist.ports.get(clock) != "input":
            raise BadInput(f"clock {clock} is not an input port of {netlist.module}")
        pending.append(clock)
    seen_nets = set(pending)
    tree, sinks, strays = set(), set(), []
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads.get(net, []):
            if not instance:
                continue
            cell = design.cells[netlist.instances[instance][0]]
            if cell.kind == "logic" or (cell.kind == "clock gate" and pin in cell.clock_pins):
                tree.add(instance)
                for output in design.outputs(instance):
                    if output not in seen_nets:
                        seen_nets.add(output)
                        pending.append(output)
            elif pin in cell.clock_pins:
                sinks.add(instance)
            else:
                strays.append(f"{instance}.{pin}")
    if strays:
        raise BadInput(f"clock nets reach data pins: {', '.join(strays[:5])}")
    return tree, sinks


# Feedback of held registers

def through_followers(design, net, limit=4):
    """Walks back from net through buffers and inverters: (root net, parity, instances passed)."""
    parity, passed = 0, []
    for _ in range(limit):
        driver = design.netlist.drivers.get(net)
        if driver is None or not driver[0]:
            break
        step = design.follower(driver[0])
        if step is None:
            break
        passed.append(driver[0])
        parity ^= step
        net = design.inputs(driver[0])[0][1]
    return net, parity, passed


def hold_logic(design, flop, levels=3, most_inputs=14):
    """The logic that feeds Q back to D: its cells and the select literals that every hold needs.

    We take the cells of D's fan-in, up to a few logic levels, that lie on a path from Q, and treat
    their other inputs as free. The hold is every assignment of those inputs for which D equals Q.
    """
    d_net = design.net(flop, "D")
    q_net, q_inverted = (design.net(flop, "Q"), False) if design.net(flop, "Q") else (design.net(flop, "Q_N"), True)
    if d_net is None or q_net is None:
        return None

    # cone of D
    depth = {}
    pending = [(d_net, 0)]
    while pending:
        net, level = pending.pop()
        driver = design.netlist.drivers.get(net)
        if net == q_net or driver is None or not driver[0] or design.kind(driver[0]) != "logic":
            continue
        instance = driver[0]
        level += design.follower(instance) is None
        if level > levels or depth.get(instance, levels + 1) <= level:
            continue
        depth[instance] = level
        pending.extend((input_net, level) for pin, input_net in design.inputs(instance))

    # cells on a path from Q
    on_path = {}

    def reaches(instance, trail=()):
        if instance not in on_path:
            if instance in trail:
                return False
            on_path[instance] = any(
                net == q_net or (design.netlist.drivers.get(net, ("",))[0] in depth
                                 and reaches(design.netlist.drivers[net][0], trail + (instance,)))
                for pin, net in design.inputs(instance))
        return on_path[instance]

    root = design.netlist.drivers.get(d_net, ("",))[0]
    if root not in depth or not reaches(root):
        return None
    loop = {instance for instance in depth if on_path.get(instance)}
    outputs = {net: instance for instance in loop for net in design.outputs(instance)}
    free = sorted({net for instance in loop for pin, net in design.inputs(instance)
                   if net not in outputs and net != q_net})
    if len(free) > most_inputs:
        return None

    def value_of(net, values, cache):
        if net in values:
            return values[net]
        if net not in cache:
            instance = outputs[net]
            inputs, output, evaluate = design.function(design.netlist.instances[instance][0])
            pins = dict(design.inputs(instance))
            cache[net] = evaluate({pin: value_of(pins[pin], values, cache) for pin in inputs})
        return cache[net]

    holds = []
    for code in range(1 << len(free)):
        values = {net: bool(code >> index & 1) for index, net in enumerate(free)}
        held = True
        for q in (False, True):
            values[q_net] = q ^ q_inverted
            held = held and value_of(d_net, values, {}) == q
        if held:
            holds.append(code)
    if not holds:
        return None
    literals = []
    for index, net in enumerate(free):
        bits = {code >> index & 1 for code in holds}
        if len(bits) == 1:
            literals.append((net, bits.pop() == 1))
    if not literals:
        return None
    exclusive = {instance for instance in loop if exclusive_to(design, instance, loop | {flop})}
    return literals, exclusive


def exclusive_to(design, instance, owners):
    loads = [load for net in design.outputs(instance) for load, pin in design.netlist.loads.get(net, [])]
    return bool(loads) and all(load in owners for load in loads)


# Units

def bank_of(instance):
    return re.sub(r"\[\d+\]", "[*]", instance.split("$", 1)[0])


def unit_of(design, instance):
    if design.level == "partition":
        for unit, pattern in PARTITION_UNITS:
            if re.match(pattern, instance):
                return unit
        return "other"
    first = instance.split(".", 1)[0]
    return first if first.startswith("u_") and "." in instance else "other"


def logic_units(design, logic):
    """Unit of each logic cell: the majority of its loads' units, else of its drivers'."""
    netlist = design.netlist
    named = {}
    for instance in netlist.instances:
        if instance not in logic and design.kind(instance) in ("flop", "latch", "macro") \
                and design.netlist.instances[instance][0] != "cfar_partition":
            named[instance] = unit_of(design, instance)
    fanin = {instance: 0 for instance in sorted(logic)}
    for instance in logic:
        for net in design.outputs(instance):
            for load, pin in netlist.loads.get(net, []):
                if load in fanin:
                    fanin[load] += 1
    order = [instance for instance, count in fanin.items() if count == 0]
    # Ties between units go by name order, so that every run gives the same split.
    for instance in order:
        for net in design.outputs(instance):
            for load, pin in netlist.loads.get(net, []):
                if load in fanin:
                    fanin[load] -= 1
                    if fanin[load] == 0:
                        order.append(load)
    if len(order) != len(logic):
        raise BadInput(f"combinational loop among {len(logic) - len(order)} cells")
    units = {}
    for instance in reversed(order):
        votes = Counter()
        for net in design.outputs(instance):
            for load, pin in netlist.loads.get(net, []):
                vote = named.get(load) or units.get(load)
                if vote:
                    votes[vote] += 1
        if votes:
            units[instance] = votes.most_common(1)[0][0]
    for instance in order:
        if instance in units:
            continue
        votes = Counter()
        for pin, net in design.inputs(instance):
            driver = netlist.drivers.get(net, ("", ""))[0]
            vote = named.get(driver) or units.get(driver)
            if vote:
                votes[vote] += 1
        units[instance] = votes.most_common(1)[0][0] if votes else "other"
    return units


# Breakdown

def net_activity(design, net):
    driver = design.netlist.drivers.get(net)
    if driver is None:
        raise BadInput(f"net {net} has no driver")
    return design.rate(driver[1] if not driver[0] else f"{driver[0]}.{driver[1]}")


def clock_rate(design, instance):
    cell = design.cells[design.netlist.instances[instance][0]]
    pin = sorted(cell.clock_pins)[0]
    return design.rate(f"{instance}.{pin}")[0] / 2


def breakdown(design):
    netlist = design.netlist
    names = netlist.instances
    tree, sinks = clock_network(design)
    spares = {name for name in names if name.startswith("spare_")}
    macros = {name for name in names if design.kind(name) == "macro"} - spares
    flops = {name for name in names if design.kind(name) in ("flop", "latch")} - spares
    loose = {name for name in names if design.kind(name) == "clock gate"} - tree - spares
    if loose:
        raise BadInput(f"clock gates off the clock network: {', '.join(sorted(loose)[:5])}")

    # feedback of held registers
    holds, loop_owner = {}, {}
    for flop in sorted(flops):
        hold = hold_logic(design, flop)
        if hold is None:
            continue
        literals, exclusive = hold
        holds[flop] = literals
        for cell in sorted(exclusive - tree - spares):
            loop_owner.setdefault(cell, flop)
    logic = {name for name in names if design.kind(name) == "logic"} - tree - spares - set(loop_owner)
    units = logic_units(design, logic)

    # clock pin of flops
    energy = defaultdict(list)
    for flop in flops:
        cell = design.cells[names[flop][0]]
        q_pin = "Q" if "Q" in cell.directions else "Q_N"
        data = [pin for pin in ("D", q_pin) if pin in cell.directions]
        rate = clock_rate(design, flop)
        if rate > 0 and all(design.rate(f"{flop}.{pin}")[0] == 0 for pin in data):
            energy[names[flop][0]].append(power_mw(design, flop, "internal") / rate)
    clock_energy = {master: statistics.median(values) for master, values in energy.items()}
    clock_part = {}
    for flop in flops:
        master = names[flop][0]
        if master not in clock_energy:
            raise BadInput(f"no {master} holds still in the workload, so its clock-pin power is unknown")
        clock_part[flop] = min(power_mw(design, flop, "internal"), clock_energy[master] * clock_rate(design, flop))

    # groups
    groups = []
    total = design.figures["power_mw"]
    groups.append(("clock tree, internal", sum(power_mw(design, name, "internal") for name in tree)))
    groups.append(("clock tree, switching (wire and clock pins)",
                   sum(power_mw(design, name, "switching") for name in tree)))
    groups.append(("flops, clock pin", sum(clock_part.values())))
    groups.append(("flops, data", sum(power_mw(design, flop, "dynamic") - clock_part[flop] for flop in flops)))
    groups.append(("hold feedback logic", sum(power_mw(design, name, "dynamic") for name in loop_owner)))
    unit_logic = defaultdict(float)
    for name in logic:
        unit_logic[units[name]] += power_mw(design, name, "dynamic")
    for unit in unit_order(design, unit_logic):
        groups.append((f"logic, {unit}", unit_logic[unit]))
    srams = sorted(name for name in macros if names[name][0].startswith("RM_IHPSG13"))
    partitions = sorted(name for name in macros if names[name][0] == "cfar_partition")
    if set(macros) != set(srams) | set(partitions):
        raise BadInput(f"unexpected macros {sorted(set(macros) - set(srams) - set(partitions))}")
    groups.append(("SRAMs", sum(power_mw(design, name, "dynamic") for name in srams)))
    listed = sum(power_mw(design, name) for name in names)
    if partitions:
        partition_power = total - listed
        macro_check = partition_power + sum(power_mw(design, name) for name in srams)
        if abs(macro_check - design.figures["macro_power_mw"]) > 1e-3 * design.figures["macro_power_mw"]:
            raise BadInput(f"partitions and SRAMs give {macro_check:.3f} mW, macro_power_mw is "
                           f"{design.figures['macro_power_mw']:.3f}")
        groups.append((f"partitions ({len(partitions)} x {partition_power / len(partitions):.2f})", partition_power))
    elif abs(listed - total) > 1e-3 * total:
        raise BadInput(f"the instances add up to {listed:.3f} mW, power_mw is {total:.3f}")
    groups.append(("spares", sum(power_mw(design, name, "dynamic") for name in spares)))
    groups.append(("leakage", sum(power_mw(design, name, "leakage") for name in names)))
    if abs(sum(value for label, value in groups) - total) > 1e-3 * total:
        raise BadInput(f"the groups add up to {sum(v for l, v in groups):.3f} mW, power_mw is {total:.3f}")

    # banks
    banks = defaultdict(list)
    for flop in sorted(flops):
        banks[bank_of(flop)].append(flop)
    loop_power = defaultdict(float)
    for cell, flop in loop_owner.items():
        loop_power[flop] += power_mw(design, cell, "dynamic")
    rows = []
    for bank, members in banks.items():
        q_rates = {}
        for flop in members:
            cell = design.cells[names[flop][0]]
            rate = clock_rate(design, flop)
            q = design.rate(f"{flop}.{'Q' if 'Q' in cell.directions else 'Q_N'}")[0]
            q_rates[flop] = q / rate if rate else 0.0
        traced = [flop for flop in members if flop in holds]
        loads, ceilings, selects, raised = [], [], Counter(), 0
        for flop in traced:
            chances = []
            for net, high in holds[flop]:
                duty = net_activity(design, net)[1]
                chances.append((duty if high else 1 - duty, net, high))
            likeliest = min(chances)
            # A flop toggles at most once a load, so its Q rate bounds the load share from below.
            load = max(1 - likeliest[0], q_rates[flop])
            raised += load > 1 - likeliest[0] + 0.01
            loads.append(load)
            ceilings.append(max(load, 1 - max(0.0, sum(chance for chance, net, high in chances) - (len(chances) - 1))))
            root, parity, passed = through_followers(design, likeliest[1])
            selects[(root, likeliest[2] ^ bool(parity))] += 1
        enabled = any("$_DFFE" in flop or "$_SDFFE" in flop for flop in members)
        if traced:
            load = statistics.fmean(loads)
            how = "select"
        elif not enabled:
            load, how = 1.0, "every cycle"
        else:
            load, how = None, "not traced"
        select = ""
        if selects:
            (root, high), count = selects.most_common(1)[0]
            select = f"{root} = {int(high)}"
        hold_power = sum(loop_power[flop] for flop in members)
        clock_power = sum(clock_part[flop] for flop in members)
        saving = None
        if load is not None and len(members) >= GATE_BANK_FLOPS:
            saving = (1 - load) * clock_power + hold_power
        rows.append({
            "bank": bank, "unit": unit_of(design, members[0]), "flops": len(members),
            "power": sum(power_mw(design, flop) for flop in members), "clock": clock_power,
            "hold": hold_power, "load": load, "ceiling": statistics.fmean(ceilings) if ceilings else load,
            "how": how, "traced": len(traced), "select": select, "q_rate": max(q_rates.values()),
            "raised": raised, "saving": saving})
    rows.sort(key=lambda row: -(row["power"] + row["hold"]))

    # SRAMs
    cycles = design.rate("clk")[0] / 2
    memories = []
    for name in srams:
        def duty(pin):
            return net_activity(design, design.net(name, pin))[1]
        memories.append({"name": name, "power": power_mw(design, name),
                         "clock": net_activity(design, design.net(name, "A_CLK"))[0] / 2 / cycles,
                         "men": duty("A_MEN"), "ren": duty("A_REN"), "wen": duty("A_WEN"),
                         "bist": duty("A_BIST_EN")})

    return {"groups": groups, "banks": rows, "memories": memories, "units": unit_logic,
            "clock_energy": clock_energy, "static": {master: len(values) for master, values in energy.items()},
            "counts": {"tree": len(tree), "sinks": len(sinks), "flops": len(flops), "holds": len(holds),
                       "loop": len(loop_owner), "logic": len(logic), "spares": len(spares)},
            "tree_power": sum(power_mw(design, name) for name in tree)}


def unit_order(design, present):
    if design.level == "partition":
        order = [unit for unit, pattern in PARTITION_UNITS] + ["other"]
        return [unit for unit in order if unit in present]
    return sorted(present, key=lambda unit: (unit == "other", unit))


# Tables

def table(headers, rows, align=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in cells)) for index in range(len(headers))]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{header:{'<'}{width}}" for header, width in zip(headers, widths)).rstrip(), rule]
    for row in cells:
        lines.append(" ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def share(value):
    return "--" if value is None else f"{value:.4f}"


def report(design, result, banks_listed):
    total = design.figures["power_mw"]
    out = []
    title = f"Power breakdown of {design.netlist.module} ({design.level})"
    out += [title, "=" * len(title), ""]
    out.append(f"Generated by scripts/power_breakdown.py from {design.run} (corner {design.corner}, "
               f"{design.clocks['clk'][1]} cycles of clk at {design.clocks['clk'][0]:g} ns).")
    out.append("")

    out += ["Sign-off figures", "-" * 16, ""]
    out.append(table(["figure", "mW"], [(name, f"{design.figures[name]:.3f}") for name in FIGURES]))
    out.append("")

    out += ["Groups", "-" * 6, ""]
    out.append(table(["group", "mW", "%"],
                     [(label, f"{value:.3f}", f"{100 * value / total:.1f}") for label, value in result["groups"]]
                     + [("total", f"{sum(v for l, v in result['groups']):.3f}", "100.0")]))
    out.append("")
    counts = result["counts"]
    out.append(f"Clock tree {counts['tree']} cells to {counts['sinks']} clock pins ({result['tree_power']:.3f} mW "
               f"with leakage, clock_power_mw {design.figures['clock_power_mw']:.3f}); {counts['flops']} flops "
               f"and latches, {counts['holds']} with traced hold logic of {counts['loop']} cells; "
               f"{counts['logic']} other logic cells; {counts['spares']} spare cells.")
    energies = ", ".join(f"{master} {1e9 * value:.3f} pJ from {result['static'][master]} still flops"
                         for master, value in sorted(result["clock_energy"].items()))
    out.append(f"Clock-pin energy a cycle: {energies}.")
    out.append("")

    if result["memories"]:
        out += ["SRAMs", "-" * 5, ""]
        out.append(table(["SRAM", "mW", "clock/cycle", "MEN", "REN", "WEN", "BIST_EN"],
                         [(memory["name"], f"{memory['power']:.4f}", f"{memory['clock']:.3f}",
                           f"{memory['men']:.4f}", f"{memory['ren']:.4f}", f"{memory['wen']:.4f}",
                           f"{memory['bist']:.4f}") for memory in result["memories"]]))
        out.append("")

    out += ["Units", "-" * 5, ""]
    per_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in result["banks"]:
        entry = per_unit[row["unit"]]
        entry[0] += row["flops"]
        entry[1] += row["power"]
        entry[2] += row["hold"]
        entry[4] += row["saving"] or 0.0
    for unit, value in result["units"].items():
        per_unit[unit][3] += value
    out.append(table(["unit", "flops", "flops mW", "hold mW", "logic mW", "gating saves mW"],
                     [(unit, entry[0], f"{entry[1]:.3f}", f"{entry[2]:.3f}", f"{entry[3]:.3f}", f"{entry[4]:.3f}")
                      for unit, entry in sorted(per_unit.items(), key=lambda item: -sum(item[1][1:4]))]))
    out.append("")

    listed = result["banks"][:banks_listed] if banks_listed else result["banks"]
    out += ["Register banks", "-" * 14, ""]
    out.append(table(["bank", "flops", "mW", "clock mW", "hold mW", "load", "load max", "Q/cycle", "saves mW",
                      "hold select"],
                     [(row["bank"], row["flops"], f"{row['power']:.3f}", f"{row['clock']:.3f}", f"{row['hold']:.3f}",
                       row["how"] if row["how"] != "select" else share(row["load"]),
                       share(row["ceiling"]) if row["how"] == "select" else "",
                       f"{row['q_rate']:.4f}", f"{row['saving']:.3f}" if row["saving"] is not None else "",
                       row["select"] + (f" ({row['traced']} of {row['flops']})"
                                        if row["how"] == "select" and row["traced"] != row["flops"] else "")
                       + (f", Q rate on {row['raised']}" if row["raised"] else ""))
                      for row in listed]))
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder (report.json, power/, activity/, layout/)")
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--rst", type=Path, help="write the tables here")
    parser.add_argument("--banks", type=int, default=0, help="list only the largest banks")
    arguments = parser.parse_args()
    try:
        design = Design(arguments.run, arguments.level)
        text = report(design, breakdown(design), arguments.banks)
    except BadInput as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1
    print(text)
    if arguments.rst:
        arguments.rst.write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
