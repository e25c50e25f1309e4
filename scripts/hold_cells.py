#!/usr/bin/env python3
# Where the top's hold cells sit: each chain's path, its start and end class, and its hold slack by mode and corner

import argparse
import collections
import concurrent.futures
import csv
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_hold_area  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_fast_1p32V_m40C.lib")
SRAM_LIBERTY = [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_fast_1p32V_m55C.lib")
                for name in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")]
MODES = ("func", "bist", "capture", "shift")
CORNERS = ("fast", "slow")
MODULE = "dill_cfar"

# The same hold cells as the hold area check: hold repair's buffers by name, and every delay cell,
# since repair also resizes cells that it finds on a hold path into delay cells under their old name
HOLD_NAME = check_hold_area.HOLD_NAME
DELAY_CELL = check_hold_area.DELAY_CELL

# Top modules by instance name prefix
TOP_MODULES = ("u_mag_input", "u_line_dealer", "u_hit_collector", "u_det_queue", "u_det_output",
               "u_config_ring", "u_jtag_tap", "u_bist_control", "u_scan_clocking", "u_reset_core",
               "u_reset_datapath", "u_reset_ring", "u_reset_status", "u_reset_tap")
PORT_GROUPS = (
    (re.compile(r"^mag_"), "port mag_*"),
    (re.compile(r"^det_"), "port det_*"),
    (re.compile(r"^scan_(in|out)\b"), "port scan data"),
    (re.compile(r"^scan_(en|mode)$"), "port scan_en/scan_mode"),
    (re.compile(r"^(rst_n|ring_rst_n|tap_trst_n)$"), "port resets"),
    (re.compile(r"^ring_"), "port ring_*"),
    (re.compile(r"^tap_"), "port tap_*"),
)
PARTITION = re.compile(r"^(u_part[0-3])(/|$)")
SRAM_MASTER = re.compile(r"^RM_IHPSG13_")
LOCKUP = re.compile(r"^g_chain\[[0-9]+\]\.u_lockup_")
# Diode inputs are loads without a timing check
ANTENNA = re.compile(r"^sg13g2_antenna")


class Unreadable(Exception):
    pass


class Unclassified(Exception):
    pass


# Liberty: pin directions by cell, buses by their own name
def read_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"{path}: no such file")
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\"\s)\[]+)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
        if not directions:
            raise Unreadable(f"{path}: no cell read")
    return directions


# Structural Verilog of one module: ports, and every instance's connections
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|[0-9]+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_netlist(path, module):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    with open(path) as netlist:
        words = list(tokens_of(netlist.read()))
    statements = []
    current = []
    inside = False
    ended = False
    for word in words:
        if not inside:
            if word == "module":
                current = [word]
                inside = True
            continue
        if word == "endmodule":
            if current:
                raise Unreadable(f"{path}: statement cut off before endmodule: {' '.join(current[:8])}")
            if statements and statements[0][1] == module:
                ended = True
                break
            statements = []
            inside = False
            continue
        current.append(word)
        if word == ";":
            statements.append(current)
            current = []
    if not ended:
        raise Unreadable(f"{path}: no complete module {module} (file truncated?)")

    ports = {}
    widths = {}
    instances = {}
    for statement in statements[1:]:
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            names, bits = declared(statement, path)
            for name in names:
                widths[name] = bits
                if head != "wire":
                    for bit in expand(name, bits):
                        ports[bit] = head
        elif head == "assign":
            raise Unreadable(f"{path}: assign statements are not read: {' '.join(statement[:8])}")
        else:
            name, master, pins = instance_of(statement, path)
            instances[name] = (master, pins)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            pins[pin] = [bit for net in nets for bit in expand_reference(net, widths)]
    if not instances:
        raise Unreadable(f"{path}: module {module} has no instance")
    return ports, instances


def declared(statement, path):
    bits = None
    rest = statement[1:-1]
    if rest[:1] == ["["]:
        try:
            close = rest.index("]")
            high, low = int(rest[1]), int(rest[3])
        except (ValueError, IndexError):
            raise Unreadable(f"{path}: unparsed declaration: {' '.join(statement)}")
        bits = (high, low)
        rest = rest[close + 1:]
    return [word for word in rest if word != ","], bits


def expand(name, bits):
    if bits is None:
        return [name]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expand_reference(net, widths):
    if net in widths and widths[net] is not None:
        return expand(net, widths[net])
    return [net]


def instance_of(statement, path):
    if len(statement) < 4 or statement[2] != "(" or statement[-2] != ")":
        raise Unreadable(f"{path}: unparsed statement: {' '.join(statement[:10])}")
    master, name = statement[0], statement[1]
    body = statement[3:-2]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
            raise Unreadable(f"{path}: unparsed connection of {name}: {' '.join(body[index:index + 6])}")
        pin = body[index + 1]
        depth = 0
        index += 2
        group = []
        while index < len(body):
            word = body[index]
            if word == "(":
                depth += 1
                if depth > 1:
                    group.append(word)
            elif word == ")":
                depth -= 1
                if depth == 0:
                    break
                group.append(word)
            else:
                group.append(word)
            index += 1
        if depth != 0:
            raise Unreadable(f"{path}: unbalanced connection {pin} of {name}")
        index += 1
        pins[pin] = nets_of(group, name, pin, path)
    return name, master, pins


def nets_of(group, name, pin, path):
    """A connection's nets, most significant first: a net, a bit, a constant or a concatenation."""
    group = [word for word in group if word not in ("{", "}")]
    nets = []
    index = 0
    while index < len(group):
        word = group[index]
        if word == ",":
            index += 1
            continue
        if index + 3 < len(group) and group[index + 1] == "[" and group[index + 3] == "]":
            nets.append(f"{word}[{group[index + 2]}]")
            index += 4
            continue
        if word in "[]():.":
            raise Unreadable(f"{path}: unparsed connection {pin} of {name}: {' '.join(group)}")
        nets.append(word)
        index += 1
    return nets


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


def is_hold_cell(name, master):
    return bool(HOLD_NAME.match(name) or DELAY_CELL.match(master))


def sta_name(instance, pin=None):
    return instance if pin is None else f"{instance}/{pin}"


# Chains: hold cells joined output to input, as trees from the first cell that a non-hold cell
# or a port drives
def find_chains(ports, instances, directions):
    hold = {name: master for name, (master, _) in instances.items() if is_hold_cell(name, master)}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        (drivers if direction == "input" else loads)[port].append(("port", port))
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise Unreadable(f"instance {name}: master {master} is in no Liberty read")
        for pin, nets in pins.items():
            for bit, net in pin_bits(pin, nets):
                direction = directions[master].get(bit.split("[")[0])
                if direction is None:
                    raise Unreadable(f"instance {name}: {master} has no pin {bit}")
                (drivers if direction == "output" else loads)[net].append((name, bit))

    for name, master in hold.items():
        pins = instances[name][1]
        if set(pins) != {"A", "X"} or len(pins["A"]) != 1 or len(pins["X"]) != 1:
            raise Unclassified(f"hold cell {name} ({master}) is not a one-input buffer or delay cell")

    def input_net(name):
        return instances[name][1]["A"][0]

    def output_net(name):
        return instances[name][1]["X"][0]

    heads = []
    for name in sorted(hold):
        net = input_net(name)
        sources = drivers.get(net, [])
        if len(sources) != 1:
            raise Unclassified(f"hold cell {name}: its input net {net} has {len(sources)} drivers")
        if sources[0][0] not in hold:
            heads.append(name)

    chains = []
    seen = set()
    for head in heads:
        members = []
        exits = []
        feeds = []
        stack = [head]
        while stack:
            name = stack.pop()
            if name in seen:
                raise Unclassified(f"hold cell {name} is reached twice while following chains")
            seen.add(name)
            members.append(name)
            outside = False
            for load, pin in loads.get(output_net(name), []):
                if load in hold and pin == "A":
                    stack.append(load)
                else:
                    outside = True
                    feeds.append((load, pin))
            if outside:
                exits.append(name)
        if not exits:
            raise Unclassified(f"chain from {head}: no cell of it feeds a pin outside the chain")
        driver = drivers[input_net(head)][0]
        chains.append({
            "id": f"c{len(chains) + 1:03d}",
            "head": head,
            "members": members,
            "exits": exits,
            "driver": driver,
            "feeds": feeds,
        })
    left = sorted(set(hold) - seen)
    if left:
        raise Unclassified(f"{len(left)} hold cells on no chain from a non-hold driver (a loop?): {left[:5]}")
    return hold, chains


# Classes of a path's start and end, from the timer's pin names
def module_of(instance):
    if LOCKUP.match(instance):
        return "lockup latches g_chain*"
    for module in TOP_MODULES:
        if instance == module or instance.startswith(module + "."):
            return module
    return None


def port_group(name):
    for pattern, label in PORT_GROUPS:
        if pattern.match(name):
            return label
    return None


def classify(pin, master, lib_pin, side):
    if master == "port":
        group = port_group(re.sub(r"\[[0-9]+\]$", "", pin))
        if group is None:
            raise Unclassified(f"{side} port {pin} is in no port group")
        return group
    match = PARTITION.match(pin)
    if match:
        return "partition pins"
    instance = pin.rsplit("/", 1)[0]
    if SRAM_MASTER.match(master):
        return "queue SRAM inputs" if side == "end" else "queue SRAM outputs"
    module = module_of(instance)
    if module is None:
        raise Unclassified(f"{side} {pin} ({master}) is in no top module")
    if module.startswith("lockup"):
        return module
    if master.startswith("sg13g2_slgcp"):
        return f"clock-gate enables {module}" if side == "end" else f"clock gate {module}"
    if side == "end" and lib_pin == "SCD":
        return f"scan data {module}"
    if side == "end" and lib_pin == "SCE":
        return f"scan enable {module}"
    if side == "end" and lib_pin == "RESET_B":
        return f"reset pins {module}"
    return f"{module}"


# Timer sessions, one mode and corner each
def run_sessions(arguments, chain_file, work):
    jobs = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            sdc = os.path.join(arguments.sdc_dir, f"{mode}.sdc")
            result = os.path.join(work, f"{mode}_{corner}.tsv")
            log = os.path.join(work, f"{mode}_{corner}.log")
            environment = dict(os.environ, MODE=mode, CORNER=corner, MODEL=arguments.model, SDC=sdc,
                               CHAINS=chain_file, RESULT=result, TOP_NETLIST=arguments.netlist,
                               TOP_SPEF=arguments.spef or "")
            if arguments.partition_netlist:
                environment["PARTITION_NETLIST"] = arguments.partition_netlist
            if arguments.report_chains:
                environment["REPORT_CHAINS"] = " ".join(arguments.report_chains)
            if arguments.partition_spef:
                environment["PARTITION_SPEF"] = arguments.partition_spef
            environment["PARTITION_VIEWS"] = arguments.partition_views
            jobs.append((mode, corner, result, log, environment))

    def session(job):
        mode, corner, result, log, environment = job
        if arguments.reuse and os.path.isfile(result):
            return mode, corner, result, log, 0
        command = ["nice", arguments.sta, "-no_init", "-no_splash", "-exit",
                   os.path.join(ROOT, "scripts", "hold_cells.tcl")]
        with open(log, "w") as log_file:
            status = subprocess.run(command, env=environment, stdout=log_file, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        return mode, corner, result, log, status

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
        for mode, corner, result, log, status in pool.map(session, jobs):
            if status != 0:
                with open(log) as log_file:
                    tail = log_file.read().strip().splitlines()[-3:]
                raise Unreadable(f"timer session {mode} {corner} failed ({status}): {' | '.join(tail)}")
            results[(mode, corner)] = read_session(result, mode, corner)
    return results


def read_session(path, mode, corner):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no result of the session {mode} {corner}")
    paths = {}
    reach = {}
    starts = collections.defaultdict(list)
    ends = collections.defaultdict(list)
    done = None
    with open(path) as result:
        for line in result:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# done"):
                done = int(line.split()[2])
                continue
            if line.startswith("#"):
                continue
            kind = fields[0]
            if kind == "path" and fields[2] == "untimed" and len(fields) == 3:
                paths[fields[1]] = None
            elif kind == "path" and fields[2] == "timed" and len(fields) == 16:
                (_, chain, _, slack, delay, cells, start, start_master, start_pin, end, end_master, end_pin,
                 launch_clock, capture_clock, launch, capture) = fields
                paths[chain] = {
                    "slack": float(slack), "delay": None if delay == "-" else float(delay), "cells": int(cells),
                    "start": (start, start_master, start_pin), "end": (end, end_master, end_pin),
                    "launch_clock": launch_clock, "capture_clock": capture_clock,
                    "launch": None if launch == "-" else float(launch),
                    "capture": None if capture == "-" else float(capture),
                }
            elif kind == "reach" and len(fields) == 4:
                reach[fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind in ("start", "end") and len(fields) == 5:
                (starts if kind == "start" else ends)[fields[1]].append(tuple(fields[2:5]))
            else:
                raise Unreadable(f"{path}: line not understood: {line.strip()}")
    if done is None:
        raise Unreadable(f"{path}: the session {mode} {corner} did not finish its list")
    return {"paths": paths, "reach": reach, "starts": starts, "ends": ends, "count": done}


# Chain areas from the cells' LEF
def chain_area(chain, instances, cells):
    area = 0.0
    for name in chain["members"]:
        master = instances[name][0]
        if master not in cells or cells[master]["size"] is None:
            raise Unreadable(f"hold cell {name}: master {master} has no size in the cell LEF")
        width, height = cells[master]["size"]
        area += width * height
    return area


def main():
    parser = argparse.ArgumentParser(description="Classify the top's hold cells by the paths they sit on")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/dill_cfar/7_eco.v"))
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build/dill_cfar/7_eco.def"),
                        help="final DEF, for the cell area that the share is taken of")
    parser.add_argument("--spef", default=os.path.join(ROOT, "build/dill_cfar/7_eco.spef"),
                        help="top parasitics (empty for none)")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-spef")
    parser.add_argument("--partition-views", help="folder of the partition's timing views, for its pin directions and the abstract model "
                             "(empty for a top without partitions)")
    parser.add_argument("--model", choices=("flat", "abstract"), default="flat")
    parser.add_argument("--sdc-dir", default=os.path.join(ROOT, "constraints/dill_cfar"))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--liberty", action="append", help="Liberty files for pin directions (repeatable)")
    parser.add_argument("--cell-lef", default=check_hold_area.CELL_LEF)
    parser.add_argument("--macro-lef", action="append", help="LEF of macros and partitions (repeatable)")
    parser.add_argument("--stage-def", nargs=2, action="append", metavar=("STAGE", "DEF"),
                        help="an earlier stage's DEF, in flow order: each hold cell is counted at the first "
                             "stage that holds it (repeatable)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/own_checks/hold_cells"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--sessions", type=int, default=3, help="timer sessions at once")
    parser.add_argument("--report-chains", nargs="+", metavar="CHAIN",
                        help="chains whose worst hold path is reported in full, clock trees expanded")
    parser.add_argument("--reuse", action="store_true",
                        help="read the sessions' results already in the work folder instead of timing again")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a timer session may take")
    arguments = parser.parse_args()

    try:
        if shutil.which(arguments.sta) is None:
            raise Unreadable(f"no timer '{arguments.sta}' on the PATH")
        liberty = list(arguments.liberty or [CELL_LIBERTY, *SRAM_LIBERTY])
        if arguments.partition_views is None:
            arguments.partition_views = os.path.join(ROOT, "build/cfar_partition/abstract")
        if arguments.partition_views:
            liberty.append(os.path.join(arguments.partition_views, "cfar_partition_fast.lib"))
        directions = read_directions(liberty)
        ports, instances = read_netlist(arguments.netlist, MODULE)
        hold, chains = find_chains(ports, instances, directions)
        cells = check_hold_area.read_lef(arguments.cell_lef)
        macros = {}
        for path in arguments.macro_lef or check_hold_area.MACRO_LEFS:
            macros.update(check_hold_area.read_lef(path))
        components = check_hold_area.read_def_components(arguments.def_path)
        stages = [(stage, check_hold_area.read_def_components(path)) for stage, path in arguments.stage_def or []]
    except (Unreadable, check_hold_area.Unreadable, OSError) as error:
        print(f"FAIL hold_cells inputs: {error}")
        return 1
    except Unclassified as error:
        print(f"FAIL hold_cells chains: {error}")
        return 1

    # The share is taken of the cell area as the hold area check counts it
    cell_area = 0.0
    for name, master in components.items():
        if master in cells and not check_hold_area.not_counted(master, cells[master]):
            cell_area += cells[master]["size"][0] * cells[master]["size"][1]
    layout_hold = {name for name, master in components.items() if is_hold_cell(name, master)}
    if layout_hold != set(hold):
        print(f"FAIL hold_cells inputs: the netlist has {len(hold)} hold cells, the DEF {len(layout_hold)}")
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    chain_file = os.path.join(arguments.work, "chains.txt")
    with open(chain_file, "w") as listing:
        for chain in chains:
            listing.write(f"chain {chain['id']} {sta_name(chain['head'], 'A')} "
                          f"{' '.join(sta_name(name, 'X') for name in chain['exits'])} : "
                          f"{' '.join(chain['members'])}\n")
    print(f"NOTE hold_cells: {len(hold)} hold cells in {len(chains)} chains, {arguments.model} model, "
          f"modes {' '.join(arguments.modes)}, corners {' '.join(arguments.corners)}")

    try:
        sessions = run_sessions(arguments, chain_file, arguments.work)
        for (mode, corner), session in sessions.items():
            if session["count"] != len(chains) or set(session["paths"]) != {chain["id"] for chain in chains}:
                raise Unreadable(f"session {mode} {corner} covered {session['count']} of {len(chains)} chains")
    except (Unreadable, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"FAIL hold_cells timing: {error}")
        return 1

    # Each chain's binding path: the one with the least slack once its own delay is taken off
    rows = []
    try:
        for chain in chains:
            binding = None
            by_scene = {}
            for (mode, corner), session in sorted(sessions.items(), key=lambda item: (
                    arguments.modes.index(item[0][0]), arguments.corners.index(item[0][1]))):
                path = session["paths"][chain["id"]]
                if path is None:
                    by_scene[(mode, corner)] = None
                    continue
                without = path["slack"] - (path["delay"] or 0.0)
                by_scene[(mode, corner)] = (path["slack"], without)
                if binding is None or without < binding[2]:
                    binding = (mode, corner, without, path)
            first = next(iter(sessions.values()))
            if binding is not None:
                start_class = classify(*binding[3]["start"], "start")
                end_class = classify(*binding[3]["end"], "end")
            else:
                # Untimed in every scene: the class comes from what the chain reaches
                start_list = first["starts"].get(chain["id"], [])
                end_list = first["ends"].get(chain["id"], [])
                if not start_list or not end_list:
                    raise Unclassified(f"chain {chain['id']} from {chain['head']}: untimed in every scene and "
                                       f"reaching {len(start_list)} startpoints and {len(end_list)} endpoints")
                start_class = classify(*start_list[0], "start")
                end_class = classify(*end_list[0], "end")
            reached = sorted({classify(*end, "end") for end in first["ends"].get(chain["id"], [])
                              if not ANTENNA.match(end[1])})
            rows.append({
                "chain": chain, "area": chain_area(chain, instances, cells), "start_class": start_class,
                "end_class": end_class, "binding": binding, "by_scene": by_scene, "reached": reached,
                "reach": first["reach"].get(chain["id"], (0, 0)),
            })
    except Unclassified as error:
        print(f"FAIL hold_cells classes: {error}")
        return 1
    except (Unreadable, check_hold_area.Unreadable) as error:
        print(f"FAIL hold_cells inputs: {error}")
        return 1

    # Stage at which each hold cell first appears, under its name and master
    stage_names = [stage for stage, _ in stages] + ["final"]
    for row in rows:
        counts = collections.Counter()
        for name in row["chain"]["members"]:
            master = instances[name][0]
            found = next((stage for stage, held in stages if held.get(name) == master), "final")
            counts[found] += 1
        row["stages"] = counts

    scenes = sorted(sessions, key=lambda scene: (arguments.modes.index(scene[0]), arguments.corners.index(scene[1])))
    write_tables(arguments.work, rows, scenes, instances, cell_area, stage_names)
    total = sum(row["area"] for row in rows)
    print(f"PASS hold_cells: {len(hold)} hold cells in {len(chains)} chains, {total:.1f} um2 = "
          f"{100.0 * total / cell_area:.3f}% of {cell_area:.1f} um2; every chain classified; "
          f"tables in {arguments.work}")
    return 0


def write_tables(work, rows, scenes, instances, cell_area, stage_names):
    # One line a chain
    with open(os.path.join(work, "chains.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["chain", "cells", "masters", "area_um2", "start_class", "end_class", "driver", "head",
                         "binding_scene", "slack_without_ns", "start", "end", "launch_clock", "capture_clock",
                         "launch_latency_ns", "capture_latency_ns", "chain_delay_ns",
                         *[f"{mode}_{corner}_slack_ns" for mode, corner in scenes],
                         *[f"{mode}_{corner}_without_ns" for mode, corner in scenes],
                         "reached_end_classes", "startpoints", "endpoints",
                         *[f"cells_from_{stage}" for stage in stage_names]])
        for row in rows:
            chain = row["chain"]
            binding = row["binding"]
            path = binding[3] if binding else None
            masters = collections.Counter(instances[name][0] for name in chain["members"])
            writer.writerow([
                chain["id"], len(chain["members"]),
                " ".join(f"{master.replace('sg13g2_', '')}x{count}" for master, count in sorted(masters.items())),
                f"{row['area']:.2f}", row["start_class"], row["end_class"], "/".join(chain["driver"]),
                chain["head"], f"{binding[0]}_{binding[1]}" if binding else "untimed",
                f"{binding[2]:.3f}" if binding else "",
                path["start"][0] if path else "", path["end"][0] if path else "",
                path["launch_clock"] if path else "", path["capture_clock"] if path else "",
                "" if not path or path["launch"] is None else f"{path['launch']:.3f}",
                "" if not path or path["capture"] is None else f"{path['capture']:.3f}",
                "" if not path or path["delay"] is None else f"{path['delay']:.3f}",
                *[("" if row["by_scene"][scene] is None else f"{row['by_scene'][scene][0]:.3f}") for scene in scenes],
                *[("" if row["by_scene"][scene] is None else f"{row['by_scene'][scene][1]:.3f}") for scene in scenes],
                " ".join(row["reached"]), row["reach"][0], row["reach"][1],
                *[row["stages"][stage] for stage in stage_names],
            ])

    # Groups by start and end class; a scene needs a chain where its slack without it is negative
    groups = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: (row["start_class"], row["end_class"])):
        groups.setdefault((row["start_class"], row["end_class"]), []).append(row)
    total_area = sum(row["area"] for row in rows)
    lines = []
    with open(os.path.join(work, "groups.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["start_class", "end_class", "chains", "cells", "area_um2", "share_pct",
                         "share_of_hold_pct", "worst_slack_without_ns", "worst_scene",
                         *[f"{mode}_{corner}_needs" for mode, corner in scenes], "margin_only_chains",
                         "needed_cells", "needed_area_um2", *[f"cells_from_{stage}" for stage in stage_names]])
        for (start_class, end_class), members in sorted(groups.items(), key=lambda item: -sum(
                row["area"] for row in item[1])):
            area = sum(row["area"] for row in members)
            cells = sum(len(row["chain"]["members"]) for row in members)
            timed = [row for row in members if row["binding"]]
            worst = min(timed, key=lambda row: row["binding"][2]) if timed else None
            needs = []
            for scene in scenes:
                needed = [row for row in members if row["by_scene"][scene] and row["by_scene"][scene][1] < 0]
                needs.append(f"{len(needed)}")
            margin_only = [row for row in timed if row["binding"][2] >= 0]
            needed = [row for row in timed if row["binding"][2] < 0]
            writer.writerow([start_class, end_class, len(members), cells, f"{area:.1f}",
                             f"{100.0 * area / cell_area:.3f}", f"{100.0 * area / total_area:.1f}",
                             f"{worst['binding'][2]:.3f}" if worst else "",
                             f"{worst['binding'][0]}_{worst['binding'][1]}" if worst else "untimed",
                             *needs, len(margin_only), sum(len(row["chain"]["members"]) for row in needed),
                             f"{sum(row['area'] for row in needed):.1f}",
                             *[sum(row["stages"][stage] for row in members) for stage in stage_names]])
            lines.append(f"{start_class:28s} -> {end_class:34s} {len(members):4d} chains {cells:4d} cells "
                         f"{area:8.1f} um2 {100.0 * area / cell_area:6.3f}%  worst without "
                         + (f"{worst['binding'][2]:+.3f} ns ({worst['binding'][0]} {worst['binding'][1]})"
                            if worst else "untimed"))
    with open(os.path.join(work, "groups.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)


if __name__ == "__main__":
    sys.exit(main())
