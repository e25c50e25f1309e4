#!/usr/bin/env python3
"""Result tables of the hand-off documents, written to doc/results from the run outputs."""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import tomllib
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "bist", "capture", "shift"]
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LEVELS = ["cfar_partition", "dill_cfar"]
SRAM_COUNT = 18

# Liberty tables are read at this clock and data transition and this output load
LIBERTY_SLEW_NS = 0.0966
LIBERTY_LOAD_PF = 0.020
# Liberty views by the modes that each serves
VIEW_KINDS = ["func_bist", "capture_shift"]


class ReadError(Exception):
    pass


def need(condition, text):
    if not condition:
        raise ReadError(text)


def read_text(path):
    need(path.is_file(), f"{path} is missing")
    return path.read_text(errors="replace")


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise ReadError(f"{where}: '{text}' is not a number")
    need(math.isfinite(value), f"{where}: '{text}' is not a finite number")
    return value


def ns(value, digits=3):
    return f"{value:.{digits}f}"


def rst_table(header, rows, title=None, widths=None):
    need(rows, f"table '{title or header[0]}' has no rows")
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        need(len(row) == len(header), f"table '{title}': a row has {len(row)} cells, not {len(header)}")
        for index, cell in enumerate(row):
            text = str(cell)
            need(text.strip() != "", f"table '{title}': empty cell in column '{header[index]}'")
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return "\n".join(lines) + "\n"


def literal(lines):
    return "::\n\n" + "".join(f"    {line}\n" for line in lines) + "\n"


# Runs

class Run:
    def __init__(self, role, text, default_commit, table):
        match = re.fullmatch(r"(R\d+)(?:@([0-9a-f]{7,40}))?", text)
        need(match, f"--{role}-run: '{text}' is not a run id such as R17 or R17@bcc8ef1")
        self.role = role
        self.id = match.group(1)
        self.commit = match.group(2) or default_commit
        need(self.id in table, f"run {self.id} ({role}) is not in runs/runs.csv")
        listed = table[self.id]
        need(any(self.commit.startswith(commit) or commit.startswith(self.commit) for commit in listed),
             f"run {self.id} ({role}) was made at {', '.join(sorted(listed))} in runs/runs.csv, not {self.commit}")

    def __str__(self):
        return f"{self.id} ({self.commit[:7]})"


def read_run_table(path):
    table = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        need(reader.fieldnames and "run" in reader.fieldnames and "commit" in reader.fieldnames,
             f"{path}: no run and commit columns")
        for row in reader:
            table.setdefault(row["run"], set()).add(row["commit"])
    return table


# Sign-off reports

class Signoff:
    def __init__(self, folder, level):
        self.folder = folder
        self.level = level
        self.report = json.loads(read_text(folder / "report.json"))
        for key in ["name", "verdict", "release", "figures", "checks", "inputs"]:
            need(key in self.report, f"{folder}/report.json has no '{key}'")
        need(self.report.get("top") == level, f"{folder}/report.json is a report of {self.report.get('top')}, not {level}")
        self.corners = sorted(path.name for path in (folder / "timing" / "func").iterdir()) \
            if (folder / "timing" / "func").is_dir() else []
        need(self.corners, f"{folder}/timing/func holds no corner")
        self.tsv = {}

    def figure(self, key):
        need(key in self.report["figures"], f"{self.folder}/report.json has no figure {key}")
        return number(self.report["figures"][key], f"{self.folder}/report.json figure {key}")

    def check(self, name):
        need(name in self.report["checks"], f"{self.folder}/report.json has no check '{name}'")
        return self.report["checks"][name]

    def item(self, check, name):
        for item in self.check(check)["items"]:
            if item["name"] == name:
                return item
        raise ReadError(f"{self.folder}/report.json: check '{check}' has no item '{name}'")

    def timing(self, mode, corner):
        key = (mode, corner)
        if key not in self.tsv:
            self.tsv[key] = TimingTsv(self.folder / "timing" / mode / corner / "sta.tsv")
        return self.tsv[key]

    def report_path(self, mode, corner, check):
        return self.folder / "timing" / mode / corner / f"{check}.rpt"


class TimingTsv:
    """Slack of every endpoint, the resolved port constraints and the ports of one timing session."""

    def __init__(self, path):
        self.path = path
        self.slacks = {"max": [], "min": []}
        self.worst = {}
        self.ports = {}
        self.delays = []
        self.case = {}
        self.max_delays = []
        for number_, line in enumerate(read_text(path).splitlines(), 1):
            fields = line.split("\t")
            where = f"{path}:{number_}"
            if fields[0] == "slack":
                need(len(fields) >= 7 and fields[1] in self.slacks, f"{where}: unparsed slack line")
                self.slacks[fields[1]].append({
                    "role": fields[2], "port": fields[3] == "1", "slack": number(fields[4], where),
                    "end": fields[5], "start": fields[6]})
            elif fields[0] == "worst":
                need(len(fields) == 3, f"{where}: unparsed worst line")
                self.worst[fields[1]] = number(fields[2], where)
            elif fields[0] == "port":
                need(len(fields) >= 3, f"{where}: unparsed port line")
                self.ports[fields[1]] = fields[2]
            elif fields[0] == "sdc":
                # An SDC line may hold several objects in one field
                words = line.split()
                if words[1:2] in (["set_input_delay"], ["set_output_delay"]):
                    self.delays.append(self.delay(words, where))
                elif words[1:2] == ["set_case_analysis"]:
                    for token in words[3:]:
                        if token.startswith("ports:"):
                            self.case[token[6:]] = words[2]
                elif words[1:2] == ["set_max_delay"]:
                    ports = [token[6:] for token in words[2:] if token.startswith("ports:")]
                    if ports:
                        self.max_delays.append((ports, number(words[-1], where)))
        for side in ("max", "min"):
            need(side in self.worst, f"{path}: no worst {side} slack")
            need(self.slacks[side], f"{path}: no {side} slack lines")
        need(self.ports, f"{path}: no port lines")

    @staticmethod
    def delay(fields, where):
        need(len(fields) >= 4, f"{where}: unparsed delay line")
        entry = {"kind": fields[1], "value": number(fields[2], where), "clock": None, "side": None,
                 "fall": "-clock_fall" in fields, "ports": []}
        for index, token in enumerate(fields):
            if token == "-clock" and index + 1 < len(fields):
                entry["clock"] = fields[index + 1].replace("clocks:", "")
            elif token in ("-min", "-max"):
                entry["side"] = token[1:]
            elif token.startswith("ports:"):
                entry["ports"].append(token[6:])
        need(entry["clock"] and entry["side"] and entry["ports"], f"{where}: unparsed delay line")
        return entry

    def tns(self, side):
        return sum(min(0.0, entry["slack"]) for entry in self.slacks[side])


# Flat timing

FLAT_LINE = re.compile(r"^(PASS|FAIL) flat_timing (\w+)/(\w+) (.*)$")
FLAT_SLACK = re.compile(r"^(setup|hold): WNS (-?[0-9.]+) ns, TNS (-?[0-9.]+) ns \(worst endpoint (\S+)\)")
FLAT_SKEW = re.compile(r"^skew (\S+) (\S+) (registers and SRAMs|registers): spread ([0-9.]+) ns over (\d+) pins "
                       r"\((-?[0-9.]+) to (-?[0-9.]+) ns, mean (-?[0-9.]+) ns\), limit ([0-9.]+) ns$")
FLAT_GATING = re.compile(r"^gating (setup|hold): worst (-?[0-9.]+) ns at (\S+), (\d+) of (\d+) gate enable pins timed, "
                         r"limit (-?[0-9.]+) ns$")
FLAT_ADVANCE = re.compile(r"^NOTE flat_timing (\w+)/(\w+) skew (\S+) (\S+): (\d+) SRAM clock pins "
                          r"(-?[0-9.]+) to (-?[0-9.]+) ns ahead of the registers' mean$")


class FlatRun:
    def __init__(self, folder):
        self.folder = folder
        self.sessions = {}
        self.ports = {}
        for mode in MODES:
            for corner in ("slow", "fast"):
                self.sessions[(mode, corner)] = self.session(mode, corner)
                self.ports[(mode, corner)] = self.port_table(mode, corner)

    def session(self, mode, corner):
        path = self.folder / f"{mode}_{corner}.txt"
        result = {"slack": {}, "skew": [], "advance": [], "failed": [], "gating": {}}
        for line in read_text(path).splitlines():
            note = FLAT_ADVANCE.match(line)
            if note:
                result["advance"].append({"clock": note.group(3), "level": note.group(4), "count": int(note.group(5)),
                                          "low": float(note.group(6)), "high": float(note.group(7))})
                continue
            if line.startswith("NOTE "):
                continue
            match = FLAT_LINE.match(line)
            need(match and match.group(2) == mode and match.group(3) == corner, f"{path}: unparsed line '{line}'")
            verdict, text = match.group(1), match.group(4)
            if verdict == "FAIL":
                result["failed"].append(text)
            slack = FLAT_SLACK.match(text)
            skew = FLAT_SKEW.match(text)
            gating = FLAT_GATING.match(text)
            if gating:
                result["gating"][gating.group(1)] = {"worst": float(gating.group(2)), "pin": gating.group(3),
                                                     "timed": int(gating.group(4)), "pins": int(gating.group(5))}
            elif slack:
                result["slack"][slack.group(1)] = {"wns": float(slack.group(2)), "tns": float(slack.group(3)),
                                                   "endpoint": slack.group(4)}
            elif skew:
                result["skew"].append({"clock": skew.group(1), "level": skew.group(2), "with_srams": skew.group(3) != "registers",
                                       "spread": float(skew.group(4)), "pins": int(skew.group(5)),
                                       "low": float(skew.group(6)), "high": float(skew.group(7)),
                                       "limit": float(skew.group(9)), "verdict": verdict})
            elif not re.match(r"^(inputs|parasitics): ", text):
                raise ReadError(f"{path}: unparsed line '{line}'")
        need("setup" in result["slack"] and "hold" in result["slack"], f"{path}: no setup or hold line")
        need(result["skew"], f"{path}: no skew line")
        return result

    def port_table(self, mode, corner):
        path = self.folder / f"{mode}_{corner}_ports.csv"
        rows = {}
        with open(self.existing(path), newline="") as handle:
            reader = csv.DictReader(handle)
            need(reader.fieldnames == ["port", "direction", "clock", "kind", "value_ns"], f"{path}: unexpected columns")
            for row in reader:
                value = row["value_ns"]
                rows[(row["port"], row["kind"])] = {"direction": row["direction"], "clock": row["clock"],
                                                    "value": None if value == "unconstrained" else number(value, str(path))}
        need(rows, f"{path} is empty")
        return rows

    @staticmethod
    def existing(path):
        need(path.is_file(), f"{path} is missing")
        return path


# Liberty views

class Liberty:
    """Pins, their timing groups and lookup tables, enough for a block's extracted model."""

    def __init__(self, path):
        self.path = path
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        text = text.replace("\\\n", " ")
        self.templates = {}
        self.pins = {}
        tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
        self.tokens = tokens
        self.position = 0
        tree = self.group()
        need(tree and tree["name"] == "library", f"{path}: no library group")
        for child in tree["children"]:
            if child["name"] == "lu_table_template":
                self.templates[child["args"][0]] = child
            if child["name"] == "cell":
                self.read_cell(child)
        need(self.pins, f"{path}: no pins")

    def group(self):
        tokens = self.tokens
        name = tokens[self.position]
        need(tokens[self.position + 1] == "(", f"{self.path}: unparsed group {name}")
        self.position += 2
        args = []
        while tokens[self.position] != ")":
            if tokens[self.position] != ",":
                args.append(tokens[self.position].strip('"'))
            self.position += 1
        self.position += 1
        node = {"name": name, "args": args, "attributes": {}, "children": [], "complex": {}}
        if tokens[self.position] == ";":
            self.position += 1
            return node
        need(tokens[self.position] == "{", f"{self.path}: group {name} has no body")
        self.position += 1
        while tokens[self.position] != "}":
            key = tokens[self.position]
            following = tokens[self.position + 1]
            if following == ":":
                value = tokens[self.position + 2].strip('"')
                self.position += 3
                if tokens[self.position] == ";":
                    self.position += 1
                node["attributes"][key] = value
            elif following == "(":
                close = self.tokens.index(")", self.position)
                if self.tokens[close + 1] == "{":
                    node["children"].append(self.group())
                else:
                    values = [token.strip('"') for token in self.tokens[self.position + 2:close] if token != ","]
                    node["complex"][key] = values
                    self.position = close + 1
                    if self.tokens[self.position] == ";":
                        self.position += 1
            else:
                raise ReadError(f"{self.path}: unparsed statement at '{key} {following}'")
        self.position += 1
        return node

    def read_cell(self, cell):
        def pins_of(node):
            for child in node["children"]:
                if child["name"] == "pin":
                    yield child
                elif child["name"] == "bus":
                    yield from pins_of(child)
        for pin in pins_of(cell):
            self.pins[pin["args"][0]] = pin

    def table(self, group):
        template = group["args"][0] if group["args"] else "scalar"
        values = [[float(value) for value in row.split(",")] for row in group["complex"].get("values", [])]
        need(values, f"{self.path}: table without values")
        if template == "scalar":
            return values[0][0]
        need(template in self.templates, f"{self.path}: unknown template {template}")
        definition = self.templates[template]
        variables = [definition["attributes"].get(f"variable_{index}") for index in (1, 2)]
        indices = []
        for index in (1, 2):
            key = f"index_{index}"
            source = group["complex"].get(key) or definition["complex"].get(key)
            if source:
                indices.append([float(value) for value in source[0].split(",")])
        point = []
        for variable in variables[:len(indices)]:
            point.append(LIBERTY_LOAD_PF if variable == "total_output_net_capacitance" else LIBERTY_SLEW_NS)
        if len(indices) == 1:
            row = values[0] if len(values) == 1 else [value[0] for value in values]
            return interpolate(indices[0], row, point[0])
        columns = [interpolate(indices[1], row, point[1]) for row in values]
        return interpolate(indices[0], columns, point[0])

    def arcs(self, pin_name):
        need(pin_name in self.pins, f"{self.path}: no pin {pin_name}")
        result = []
        for group in self.pins[pin_name]["children"]:
            if group["name"] != "timing":
                continue
            tables = {child["name"]: self.table(child) for child in group["children"]}
            result.append({"type": group["attributes"].get("timing_type"), "related": group["attributes"].get("related_pin"),
                           "early": "sdf_cond" in group["attributes"], "tables": tables})
        return result


def interpolate(index, values, point):
    need(len(index) == len(values), "Liberty table and index differ in length")
    if len(index) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if point <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            share = (point - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    raise ReadError("Liberty interpolation failed")


# Port groups of the top, in the order of the interface specification

TOP_GROUPS = [
    ("magnitude stream, in", ["mag_tdata", "mag_tvalid", "mag_tlast", "mag_tuser"]),
    ("magnitude stream, ``mag_tready``", ["mag_tready"]),
    ("detection stream, out", ["det_tdata", "det_tvalid", "det_tlast"]),
    ("detection stream, ``det_tready``", ["det_tready"]),
    ("ring, ``ring_in`` and ``ring_update``", ["ring_in", "ring_update"]),
    ("ring, ``ring_out``", ["ring_out"]),
    ("TAP, ``tap_tms`` and ``tap_tdi``", ["tap_tms", "tap_tdi"]),
    ("TAP, ``tap_tdo``", ["tap_tdo"]),
    ("scan, ``scan_mode`` and ``scan_en``", ["scan_mode", "scan_en"]),
    ("scan, ``scan_in``", ["scan_in"]),
    ("scan, ``scan_out``", ["scan_out"]),
    ("resets", ["rst_n", "ring_rst_n", "tap_trst_n"]),
]
CLOCK_PORTS = {"clk", "ring_clk", "tap_tck"}


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_ports(ports, groups, level):
    result = {name: [] for name, _ in groups}
    for port in sorted(ports):
        if port in CLOCK_PORTS or (level == "cfar_partition" and port == "clk"):
            continue
        for name, bases in groups:
            if base(port) in bases:
                result[name].append(port)
                break
        else:
            raise ReadError(f"port {port} of {level} is in no group of the result tables")
    return result


def partition_groups(ports):
    inputs = sorted(port for port, direction in ports.items() if direction == "input" and port != "clk"
                    and base(port) != "scan_in")
    outputs = sorted(port for port, direction in ports.items() if direction == "output" and base(port) != "scan_out")
    return [("inputs except ``clk`` and ``scan_in``", inputs),
            ("outputs except ``scan_out``", outputs),
            ("``scan_in``", sorted(port for port in ports if base(port) == "scan_in")),
            ("``scan_out``", sorted(port for port in ports if base(port) == "scan_out"))]


# Tables

class Tables:
    def __init__(self, args):
        self.args = args
        self.build = Path(args.build)
        self.views = Path(args.views)
        table = read_run_table(Path(args.runs_table))
        self.runs = {}
        for role in ["partition", "top", "flat", "views", "bist"]:
            self.runs[role] = Run(role, getattr(args, f"{role}_run"), args.commit, table)
        self.faults_run = None if args.faults_run == "none" else Run("faults", args.faults_run, args.commit, table)
        folders = {"cfar_partition": args.partition_signoff, "dill_cfar": args.top_signoff}
        self.signoff = {level: Signoff(self.build / "signoff" / folders[level], level) for level in LEVELS}
        self.flat = FlatRun(self.build / "own_checks" / "flat_timing")
        self.liberty = {corner: Liberty(self.views / f"dill_cfar_func_bist_{corner}.lib") for corner in CORNER_NAMES}
        self.view_ports = Path(args.view_ports) if args.view_ports else self.build / "views" / "work" / "ports"
        self.def_path, self.def_key = self.signed_def()
        self.check_def()

    def header(self, roles, what):
        runs = ", ".join(str(self.faults_run if role == "faults" else self.runs[role]) for role in roles)
        return (f".. Generated by scripts/result_tables.py from the {what} of runs {runs}; do not edit.\n"
                f".. Regenerate with: {self.args.command}\n\n")

    def run_note(self, roles):
        names = {"partition": "sign-off of cfar_partition", "top": "sign-off of dill_cfar",
                 "flat": "flat timing", "views": "views", "bist": "BIST probe run", "faults": "planted-fault runs"}
        parts = []
        for role in roles:
            run = self.faults_run if role == "faults" else self.runs[role]
            parts.append(f"{names[role]} {run.id} at commit {run.commit[:7]}")
        return "Runs: " + ", ".join(parts) + ".\n\n"

    def signed_def(self):
        # The DEF that the top's sign-off read as its layout ([files] def), wherever the last stage or
        # ECO left it; a frozen table's start is another DEF input
        with open(ROOT / "signoff" / "dill_cfar.toml", "rb") as config:
            key = tomllib.load(config).get("files", {}).get("def")
        need(key is not None, "signoff/dill_cfar.toml names no [files] def")
        need(key in self.signoff["dill_cfar"].report["inputs"],
             f"the sign-off report of dill_cfar does not list its layout {key} among its inputs")
        path = self.build / key[len("build/"):] if key.startswith("build/") else ROOT / key
        return path, key

    def check_def(self):
        key = self.def_key
        inputs = self.signoff["dill_cfar"].report["inputs"]
        digest = hashlib.sha256(self.def_path.read_bytes() if self.def_path.is_file() else b"").hexdigest()
        need(self.def_path.is_file(), f"{self.def_path} is missing")
        need(digest == inputs[key], f"{self.def_path} is not the layout that the sign-off run "
             f"{self.runs['top']} read (sha256 {digest[:12]}, sign-off {inputs[key][:12]})")

    # Timing summary

    def timing_summary(self):
        text = self.header(["partition", "top", "flat"], "sign-off reports and flat timing")
        rows = []
        for mode in MODES:
            for corner in CORNER_NAMES:
                row = [mode, corner]
                for level in LEVELS:
                    signoff = self.signoff[level]
                    full = CORNER_NAMES[corner]
                    need(full in signoff.corners, f"{signoff.folder}: no corner {full}")
                    timing = signoff.timing(mode, full)
                    for side, key in (("max", "setup"), ("min", "hold")):
                        worst = timing.worst[side]
                        figure = signoff.figure(f"{key}_slack_{mode}_{full}_ns")
                        need(abs(worst - figure) < 1e-5, f"{timing.path}: worst {side} {worst} differs from the "
                             f"report's {key}_slack_{mode}_{full}_ns {figure}")
                        row += [ns(worst), ns(timing.tns(side))]
                rows.append(row)
        text += self.run_note(["partition", "top"])
        text += rst_table(["Mode", "Corner", "Partition setup WNS", "TNS", "hold WNS", "TNS",
                           "Top setup WNS", "TNS", "hold WNS", "TNS"], rows,
                          "Sign-off, worst and total negative slack (ns)", [10, 8, 11, 8, 10, 8, 10, 8, 10, 8])
        text += "\n"
        rows = []
        for mode in MODES:
            for corner in ("slow", "fast"):
                session = self.flat.sessions[(mode, corner)]
                need(not session["failed"], f"flat timing {mode}/{corner} failed: {(session['failed'] or [''])[0]}")
                setup, hold = session["slack"]["setup"], session["slack"]["hold"]
                rows.append([mode, corner, ns(setup["wns"]), ns(setup["tns"]), ns(hold["wns"]), ns(hold["tns"]),
                             f"``{hold['endpoint'] if hold['wns'] < setup['wns'] else setup['endpoint']}``"])
        text += self.run_note(["flat"])
        text += rst_table(["Mode", "Corner", "Setup WNS", "TNS", "Hold WNS", "TNS", "Worst endpoint"], rows,
                          "Flat timing of both levels together (ns)", [10, 8, 10, 8, 10, 8, 46])
        return text

    # Worst paths

    def paths(self, level, mode, corner, check):
        path = self.signoff[level].report_path(mode, corner, check)
        blocks = re.split(r"\n(?=Startpoint: )", read_text(path))
        result = []
        for block in blocks:
            if not block.startswith("Startpoint: "):
                continue
            lines = block.splitlines()
            slack = [line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)]
            need(len(slack) == 1, f"{path}: a path without one slack line")
            value = number(slack[0].split()[0], str(path))
            head = []
            for line in lines:
                if line.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")) or \
                        (head and line.startswith(" ") and line.strip().startswith("(") and len(head) < 6):
                    head.append(line.rstrip())
                if line.startswith("Path Type:"):
                    break
            tail = [line.rstrip() for line in lines if re.search(r"data (arrival|required) time$", line)][-2:]
            arrival = [index for index, line in enumerate(lines) if line.rstrip().endswith("data arrival time")]
            need(len(head) >= 4 and len(tail) == 2 and arrival and arrival[0] > 0, f"{path}: unparsed path")
            end_pin = lines[arrival[0] - 1].rstrip()
            result.append({"slack": value, "lines": head + ["...", end_pin, "..."] + tail + [slack[0].rstrip()]})
        need(result, f"{path}: no path")
        return result

    def worst_paths(self):
        text = self.header(["partition", "top"], "sign-off timing reports")
        text += self.run_note(["partition", "top"])
        for mode in MODES:
            for check, side in (("setup", "max"), ("hold", "min")):
                best = None
                for level in LEVELS:
                    for corner in self.signoff[level].corners:
                        worst = self.signoff[level].timing(mode, corner).worst[side]
                        if best is None or worst < best[0]:
                            best = (worst, level, corner)
                worst, level, corner = best
                paths = self.paths(level, mode, corner, check)
                path = min(paths, key=lambda entry: entry["slack"])
                need(abs(path["slack"] - worst) < 1e-3, f"{self.signoff[level].report_path(mode, corner, check)}: "
                     f"worst path {path['slack']} is not the session's worst {worst}")
                text += f"**{mode}, {check}**, ``{level}`` at {corner}:\n\n" + literal(path["lines"])
        return text

    # Clocks

    def clocks(self):
        text = self.header(["top", "partition", "flat", "views"], "flat timing, sign-off reports and Liberty views")
        text += self.run_note(["flat"])
        rows = []
        for mode in MODES:
            for corner in ("slow", "fast"):
                entries = self.flat.sessions[(mode, corner)]["skew"]
                for clock in dict.fromkeys(entry["clock"] for entry in entries):
                    mine = [entry for entry in entries if entry["clock"] == clock]
                    cells = [mode, corner, f"``{clock}``"]
                    for pick in (lambda entry: entry["level"] == "top" and not entry["with_srams"],
                                 lambda entry: entry["level"] not in ("top", "hierarchy") and not entry["with_srams"],
                                 lambda entry: entry["level"] != "hierarchy" and entry["with_srams"],
                                 lambda entry: entry["level"] == "hierarchy"):
                        chosen = [entry for entry in mine if pick(entry)]
                        if not chosen:
                            cells.append("no such sinks")
                            continue
                        worst = max(chosen, key=lambda entry: entry["spread"])
                        where = "" if worst["level"] in ("top", "hierarchy") else f" (``{worst['level']}``)"
                        cells.append(ns(worst["spread"]) + where)
                    cells.append("PASS" if all(entry["verdict"] == "PASS" for entry in mine) else "FAIL")
                    rows.append(cells)
        text += rst_table(["Mode", "Corner", "Clock", "Top registers", "Partition registers, worst copy",
                           "Registers and SRAM clock pins, worst level", "Hierarchy, every sink", "Result"], rows,
                          "Clock skew in the flat design (ns); the limits are 0.6 ns in a domain and 0.8 ns across the "
                          "hierarchy", [8, 6, 14, 12, 18, 20, 12, 8])
        text += "\n"
        rows = []
        for mode in MODES:
            for corner in ("slow", "fast"):
                advance = self.flat.sessions[(mode, corner)]["advance"]
                top = [entry for entry in advance if entry["level"] == "top"]
                partitions = [entry for entry in advance if entry["level"] != "top"]
                need(top and partitions, f"flat timing {mode}/{corner}: no SRAM clock advance of both levels")
                rows.append([mode, corner] + [
                    f"{ns(min(entry['low'] for entry in group))} to {ns(max(entry['high'] for entry in group))}"
                    for group in (top, partitions)])
        text += rst_table(["Mode", "Corner", "Queue SRAMs", "Line-buffer SRAMs, all copies"], rows,
                          "SRAM clock pins ahead of their level's mean register arrival, flat (ns)", [14, 12, 37, 37])
        text += "\n"
        rows = []
        copies = ["u_part0", "u_part1", "u_part2", "u_part3"]
        for mode in MODES:
            for corner in ("slow", "fast"):
                ports = self.flat.ports[(mode, corner)]
                cells = [mode, corner]
                for copy in copies:
                    early = ports.get((f"{copy}/clk", "latency_early"))
                    late = ports.get((f"{copy}/clk", "latency_late"))
                    need(early and late and early["value"] is not None and late["value"] is not None,
                         f"flat ports {mode}/{corner}: no latency of {copy}/clk")
                    cells.append(f"{ns(early['value'])} to {ns(late['value'])}")
                rows.append(cells)
        text += rst_table(["Mode", "Corner"] + [f"``{copy}/clk``" for copy in copies], rows,
                          "Clock latency from the ``clk`` port to each partition's clock pin, early to late, flat (ns)",
                          [10, 8, 20, 20, 20, 20])
        text += "\n"
        rows = []
        for corner in CORNER_NAMES:
            values = {}
            for arc in self.liberty[corner].arcs("clk"):
                if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                    values[arc["type"]] = list(arc["tables"].values())
            need(len(values) == 2, f"{self.liberty[corner].path}: no clock tree arcs on clk")
            rows.append([corner, ns(min(values["min_clock_tree_path"])), ns(max(values["max_clock_tree_path"]))])
        text += self.run_note(["views"])
        text += rst_table(["Corner", "Minimum (ns)", "Maximum (ns)"], rows,
                          f"Insertion delay of ``clk`` in the block's functional Liberty views, at {LIBERTY_SLEW_NS} ns transition",
                          [30, 35, 35])
        text += "\n"
        worst = {}
        for level in LEVELS:
            for item in self.signoff[level].check("clocks")["items"]:
                match = re.fullmatch(r"port_skew/(\w+)/(\w+)/(\w+)", item["name"])
                if not match:
                    continue
                value = re.match(r"(-?[0-9.e+-]+) ns \(at most ([0-9.]+)\)", item["text"])
                count = re.search(r"(\d+) of (\d+) port registers over", item["text"])
                need(value and count, f"{self.signoff[level].folder}: unparsed item {item['name']}")
                key = (level, match.group(1), match.group(3))
                entry = (float(value.group(1)), match.group(2).split("_")[0], value.group(2), count.group(2),
                         item["status"])
                if key not in worst or entry[0] > worst[key][0]:
                    worst[key] = entry
        rows = [[f"``{level}``", mode, f"``{clock}``", count, f"{ns(value)} ({corner})", limit, status]
                for (level, mode, clock), (value, corner, limit, count, status) in worst.items()]
        need(len({row[0] for row in rows}) == len(LEVELS), "the sign-off reports hold no port skew items of both levels")
        text += self.run_note(["partition", "top"])
        text += rst_table(["Level", "Mode", "Clock", "Port registers", "Largest offset from the mean (ns)",
                           "Limit (ns)", "Result"], rows, "Port registers' clock arrival, sign-off, worst corner",
                          [18, 10, 18, 12, 20, 10, 12])
        return text

    # Port budgets

    def budget_text(self, timing, ports):
        parts = []
        for kind, word in (("set_input_delay", "in"), ("set_output_delay", "out")):
            found = {}
            for entry in timing.delays:
                if entry["kind"] == kind and entry["side"] == "max" and set(entry["ports"]) & set(ports):
                    found.setdefault((entry["value"], entry["clock"]), 0)
            for value, clock in sorted(found):
                parts.append(f"{word} {value:g} ns on ``{clock}``")
        for targets, value in timing.max_delays:
            if set(targets) & set(ports):
                parts.append(f"max delay {value:g} ns")
        for value in sorted({timing.case[port] for port in ports if port in timing.case}):
            names = [f"``{port}``" for port in ports if timing.case.get(port) == value]
            parts.append(f"{', '.join(names)} held at {value}")
        need(parts, f"{timing.path}: no budget for {', '.join(ports[:3])}")
        return ", ".join(parts)

    def budgets(self):
        text = self.header(["top", "partition", "flat"], "sign-off constraints, flat timing and sign-off reports")
        text += self.run_note(["top", "flat"])
        top = self.signoff["dill_cfar"]
        slow = CORNER_NAMES["slow"]
        for mode in MODES:
            timing = top.timing(mode, slow)
            groups = group_ports(timing.ports, TOP_GROUPS, "dill_cfar")
            rows = []
            for name, ports in groups.items():
                need(ports, f"{timing.path}: no ports of group {name}")
                cells = [name, self.budget_text(timing, ports)]
                for corner, kind in (("slow", "budget_setup_slack"), ("fast", "budget_hold_slack")):
                    values = []
                    for port in ports:
                        entry = self.flat.ports[(mode, corner)].get((port, kind))
                        need(entry, f"flat ports {mode}/{corner}: no {kind} of {port}")
                        if entry["value"] is not None:
                            values.append(entry["value"])
                    cells.append(ns(min(values)) if values else "no timed path")
                rows.append(cells)
            text += rst_table(["Ports", "Budget", "Worst setup slack, slow (ns)", "Worst hold slack, fast (ns)"], rows,
                              f"Top-level port budgets, {mode}", [28, 36, 18, 18])
            text += "\n"
        text += self.run_note(["partition"])
        partition = self.signoff["cfar_partition"]
        for mode in MODES:
            timing = partition.timing(mode, slow)
            fast = partition.timing(mode, CORNER_NAMES["fast"])
            rows = []
            for name, ports in partition_groups(timing.ports):
                need(ports, f"{timing.path}: no ports of group {name}")
                cells = [name, self.budget_text(timing, ports)]
                if timing.ports[ports[0]] == "output":
                    for session, side in ((timing, "max"), (fast, "min")):
                        values = [entry["slack"] for entry in session.slacks[side] if entry["port"] and entry["end"] in ports]
                        need(values, f"{session.path}: no {side} slack at {name}")
                        cells.append(ns(min(values)))
                else:
                    cells += [f"all paths, {ns(timing.worst['max'])}", f"all paths, {ns(fast.worst['min'])}"]
                rows.append(cells)
            text += rst_table(["Ports", "Budget", "Worst setup slack, slow (ns)", "Worst hold slack, fast (ns)"], rows,
                              f"Partition port budgets, {mode}", [28, 36, 18, 18])
            text += "\n"
        return text

    # Port timing of the views against the flat design, as make views compared them

    def view_margins(self):
        """{(view, corner): [rows of scripts/view_check.py compare]}"""
        found = {}
        for view in VIEW_KINDS:
            for corner in CORNER_NAMES:
                path = self.view_ports / f"compare_{view}_{corner}.csv"
                rows = list(csv.reader(read_text(path).splitlines()))
                need(rows and rows[0] == ["view", "mode", "corner", "port", "direction", "clock", "edge", "kind",
                                          "flat_ns", "view_ns", "margin_ns"], f"{path}: unexpected columns")
                need(not any(row and row[0] == "FAIL" for row in rows), f"{path}: the views' port check failed")
                need(len(rows) > 1, f"{path}: no ports")
                for row in rows[1:]:
                    need(len(row) == 11 and row[0] == view and row[2] == corner, f"{path}: unparsed row {row}")
                found[(view, corner)] = rows[1:]
        return found

    def ports_against_flat(self):
        text = self.header(["views"], "views' port check")
        text += self.run_note(["views"])
        margins = self.view_margins()
        ports = {row[3] for rows in margins.values() for row in rows}
        groups = group_ports(ports, TOP_GROUPS, "dill_cfar")
        labels = {"latest": "setup", "earliest": "hold", "late": "late delay", "early": "early delay"}
        rows = []
        for view in VIEW_KINDS:
            for name, members in groups.items():
                if not members:
                    continue
                cells = [name, " and ".join(view.split("_"))]
                clocks = set()
                worst = {}
                for corner in CORNER_NAMES:
                    timed = [row for row in margins[(view, corner)] if row[3] in members and row[10] != ""]
                    for row in timed:
                        clocks.add(row[5])
                    if timed:
                        worst[corner] = min(timed, key=lambda row: float(row[10]))
                cells.append(", ".join(f"``{clock}``" for clock in sorted(clocks)) or "none")
                if not worst:
                    rows.append(cells + ["not timed"] * len(CORNER_NAMES) + ["none", "no"])
                    continue
                need(set(worst) == set(CORNER_NAMES), f"{name} in {view}: timed at some corners only")
                cells += [ns(float(worst[corner][10])) for corner in CORNER_NAMES]
                slow = worst["slow"]
                cells.append(f"{labels[slow[7]]}, {slow[6]}, {slow[1]}")
                short = min(float(worst[corner][10]) for corner in ("slow", "fast"))
                cells.append("no" if short >= -0.001 else ns(-short))
                rows.append(cells)
        text += rst_table(["Ports", "View's modes", "Clock", "Least margin slow", "Least margin typ",
                           "Least margin fast", "Binding arc, slow", "Views optimistic by"], rows,
                          "Port timing of the Liberty views against the flat design, as a chip's timer sees them (ns)",
                          [22, 12, 12, 9, 9, 9, 17, 10])
        return text

    # BIST

    def bist_timing(self):
        path = Path(self.args.bist_log) if self.args.bist_log else self.build / "sim" / "bist_timing" / "sim.log"
        text = read_text(path)
        need("BENCH PASS" in text.splitlines(), f"{path}: the bench run did not pass")
        period = None
        runs = []
        for line in text.splitlines():
            if not line.startswith("BIST EVENT "):
                continue
            match = re.fullmatch(r"BIST EVENT clock period_ns=([0-9.]+)", line)
            if match:
                period = float(match.group(1))
                continue
            match = re.fullmatch(r"BIST EVENT (\w+) time_ns=([0-9.]+)", line)
            need(match, f"{path}: unparsed line '{line}'")
            name, time = match.group(1), float(match.group(2))
            if name == "tap_update":
                runs.append({})
            need(runs and name not in runs[-1], f"{path}: event {name} outside a BIST or twice in one")
            runs[-1][name] = time
        need(period, f"{path}: no clock period line")
        need(runs, f"{path}: no BIST")
        events = ["tap_update", "tap_request", "core_request", "core_mode", "core_run", "partitions_done",
                  "queue_done", "core_done", "core_release", "tap_done", "tap_read"]
        for index, run in enumerate(runs, 1):
            missing = [event for event in events if event not in run]
            need(not missing, f"{path}: BIST {index} has no {', '.join(missing)}")
        steps = [
            ("Update-DR of MBIST_CTRL to the request at the core", "tap_update", "core_request"),
            ("drain of the datapath, and eight idle cycles", "core_request", "core_mode"),
            ("``bist_mode`` to ``bist_run``", "core_mode", "core_run"),
            ("``bist_run`` to the partitions' ``bist_done``", "core_run", "partitions_done"),
            ("``bist_run`` to the queue engine's done", "core_run", "queue_done"),
            ("``bist_run`` to the result at the TAP side", "core_run", "core_done"),
            ("result to the release of ``mag_tready``", "core_done", "core_release"),
            ("result to done in MBIST_STAT", "core_done", "tap_done"),
            ("Update-DR of MBIST_CTRL to done in MBIST_STAT", "tap_update", "tap_done"),
            ("Update-DR to the first poll that read done", "tap_update", "tap_read"),
        ]
        rows = []
        for label, start, end in steps:
            cells = [label]
            for run in runs:
                span = run[end] - run[start]
                need(span >= 0, f"{path}: {end} before {start}")
                cells.append(f"{span / period:,.1f} cycles ({span / 1000:.3f} us)")
            rows.append(cells)
        out = self.header(["bist"], "bench log")
        out += self.run_note(["bist"])
        out += rst_table(["Step"] + [f"BIST {index}" for index in range(1, len(runs) + 1)], rows,
                         f"BIST sequence of the bench's ``bist`` run, core clock {period:g} ns", [40] + [30] * len(runs))
        return out

    def bist_gatesim(self):
        text = self.header(["partition", "top"], "sign-off reports and gate-level logs")
        text += self.run_note(["partition", "top"])
        rows = []
        for level in LEVELS:
            signoff = self.signoff[level]
            item = signoff.item("gatesim", "final/test=bist")
            need(item["status"] == "pass", f"{signoff.folder}: gatesim final/test=bist is {item['status']}")
            seeds = re.fullmatch(r"passes from (.+)", item["text"])
            need(seeds, f"{signoff.folder}: unparsed gatesim item '{item['text']}'")
            for seed in [seed.strip() for seed in re.split(r",| and ", seeds.group(1)) if seed.strip()]:
                log = read_text(signoff.folder / "gatesim" / "final" / f"run.test=bist.{seed}.log")
                summary = re.search(r"^SUMMARY test=bist cycles=(\d+) .*errors=(\d+)$", log, re.M)
                need(summary and "BENCH PASS" in log.splitlines(), f"{signoff.folder}: run.test=bist.{seed}.log did not pass")
                rows.append([f"``{level}``", seed, f"{int(summary.group(1)):,}", summary.group(2), "BENCH PASS"])
        text += rst_table(["Level", "Start state", "Cycles", "Errors", "Result"], rows,
                          "Bench run ``bist`` on the routed netlists (sign-off check gatesim, item final/test=bist)",
                          [25, 20, 20, 15, 20])
        return text

    def bist_faults(self):
        if self.faults_run is None:
            return (".. Generated by scripts/result_tables.py without a planted-fault run; do not edit.\n"
                    f".. Regenerate with: {self.args.command}\n\n"
                    "No planted-fault run was given to the generator, so this table has no rows yet. It is filled from\n"
                    "the ``FAULT RUN`` lines of that run's log.\n")
        path = Path(self.args.faults_log)
        rows = []
        pattern = re.compile(r"^FAULT RUN (\S+) sram=(-?\d+) map=(0x[0-9a-fA-F]+|[01]{18})(?: expect=([01]{18}))? (PASS|FAIL)$")
        for line in read_text(path).splitlines():
            if not line.startswith("FAULT RUN"):
                continue
            match = pattern.match(line)
            need(match, f"{path}: unparsed line '{line}'")
            kind, sram, text, expect, verdict = (match.group(1), int(match.group(2)), match.group(3), match.group(4),
                                                   match.group(5))
            need(-1 <= sram < SRAM_COUNT, f"{path}: sram={sram} names no SRAM")
            value = int(text, 16) if text.startswith("0x") else int(text, 2)
            need(value < (1 << SRAM_COUNT), f"{path}: map {text} is wider than {SRAM_COUNT} bits")
            expected = int(expect, 2) if expect else (0 if sram < 0 else 1 << sram)
            rows.append([kind, sram_name(sram), format(value, f"0{SRAM_COUNT}b"),
                         "yes" if value == expected else "no", verdict])
        out = self.header(["faults"], "planted-fault log")
        out += self.run_note(["faults"])
        out += rst_table(["Fault", "SRAM planted", "MBIST_MAP read (bit 17 to 0)", "Map shows exactly the planted SRAMs", "Run"], rows,
                         "Planted-fault runs", [12, 40, 24, 12, 12])
        return out

    # Layout of the top

    def def_data(self):
        text = read_text(self.def_path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        need(units and die, f"{self.def_path}: no UNITS or DIEAREA")
        scale = float(units.group(1))
        box = [int(value) / scale for value in die.groups()]
        section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
        need(section, f"{self.def_path}: no PINS section")
        pins = []
        for entry in section.group(2).split(";"):
            if not entry.strip():
                continue
            name = re.search(r"^\s*- (\S+) \+ NET", entry)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            need(name and layer and place and direction, f"{self.def_path}: unparsed pin '{entry.strip()[:60]}'")
            pins.append({"name": name.group(1), "layer": layer.group(1), "direction": direction.group(1).lower(),
                         "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale})
        need(len(pins) == int(section.group(1)), f"{self.def_path}: {len(pins)} pins read, {section.group(1)} listed")
        components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ \S+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
            components[match.group(1)] = {"cell": match.group(2), "x": int(match.group(3)) / scale,
                                          "y": int(match.group(4)) / scale, "orient": match.group(5)}
        straps = []
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        need(special, f"{self.def_path}: no SPECIALNETS section")
        net = None
        for line in special.group(1).splitlines():
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                net = start.group(1)
            wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
            if wire:
                x1, y1 = int(wire.group(4)), int(wire.group(5))
                x2 = x1 if wire.group(6) == "*" else int(wire.group(6))
                y2 = y1 if wire.group(7) == "*" else int(wire.group(7))
                straps.append({"net": net, "layer": wire.group(1), "width": int(wire.group(2)) / scale,
                               "shape": wire.group(3), "x1": x1 / scale, "y1": y1 / scale, "x2": x2 / scale, "y2": y2 / scale})
        need(straps, f"{self.def_path}: no special wires")
        return box, pins, components, straps

    def outline(self):
        box, pins, components, straps = self.def_data()
        text = self.header(["top"], "routed DEF that the sign-off read")
        text += self.run_note(["top"])
        width, height = box[2] - box[0], box[3] - box[1]
        rows = [["die", f"({ns(box[0], 2)}, {ns(box[1], 2)}) to ({ns(box[2], 2)}, {ns(box[3], 2)})",
                 f"{ns(width, 2)} x {ns(height, 2)} um, {width * height / 1e6:.3f} mm2", "", ]]
        rows[0][3] = f"aspect {width / height:.4f}"
        for name in ["u_part0", "u_part1", "u_part2", "u_part3", "u_det_queue.u_bank0.u_macro", "u_det_queue.u_bank1.u_macro"]:
            need(name in components, f"{self.def_path}: no component {name}")
            entry = components[name]
            orientation = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90",
                           "FE": "MY90"}.get(entry["orient"])
            need(orientation, f"{self.def_path}: unknown orientation {entry['orient']} of {name}")
            rows.append([f"``{name}``", f"({ns(entry['x'], 2)}, {ns(entry['y'], 2)})", f"``{entry['cell']}``", orientation])
        text += rst_table(["Object", "Lower-left corner or extent (um)", "Size or cell", "Orientation or aspect"], rows,
                          "Outline and macros of ``dill_cfar``", [26, 34, 26, 14])
        return text

    def pins(self):
        box, pins, components, straps = self.def_data()
        text = self.header(["top"], "routed DEF that the sign-off read")
        text += self.run_note(["top"])
        edges = {"west": [], "east": [], "south": [], "north": []}
        tolerance = 1.0
        for pin in pins:
            if abs(pin["x"] - box[0]) < tolerance:
                edges["west"].append(pin)
            elif abs(pin["x"] - box[2]) < tolerance:
                edges["east"].append(pin)
            elif abs(pin["y"] - box[1]) < tolerance:
                edges["south"].append(pin)
            elif abs(pin["y"] - box[3]) < tolerance:
                edges["north"].append(pin)
            else:
                raise ReadError(f"{self.def_path}: pin {pin['name']} at ({pin['x']}, {pin['y']}) is on no edge")
        summary = []
        for edge, members in edges.items():
            if not members:
                continue
            along = "y" if edge in ("west", "east") else "x"
            values = [pin[along] for pin in members]
            summary.append([edge, str(len(members)), ", ".join(sorted({pin["layer"] for pin in members})),
                            f"{along} = {ns(min(values), 2)} to {ns(max(values), 2)}"])
        text += rst_table(["Edge", "Pins", "Layer", "Span (um)"], summary, "Signal pins by edge", [15, 10, 20, 55])
        text += "\n"
        for edge, members in edges.items():
            if not members:
                continue
            along = "y" if edge in ("west", "east") else "x"
            rows = [[f"``{pin['name']}``", pin["direction"], pin["layer"], ns(pin["x"], 2), ns(pin["y"], 2)]
                    for pin in sorted(members, key=lambda pin: (pin[along], pin["name"]))]
            text += rst_table(["Pin", "Direction", "Layer", "x (um)", "y (um)"], rows,
                              f"Pins on the {edge} edge, in order of {along}", [34, 14, 16, 18, 18])
            text += "\n"
        return text

    def power(self):
        box, pins, components, straps = self.def_data()
        taps_path = self.build / "dill_cfar" / "2_pdn.taps"
        taps = []
        for line in read_text(taps_path).splitlines():
            match = re.fullmatch(r"sources\.(\w+) = (\[.*\])", line.strip())
            need(match, f"{taps_path}: unparsed line '{line}'")
            try:
                points = json.loads(match.group(2))
            except json.JSONDecodeError:
                raise ReadError(f"{taps_path}: unparsed list '{match.group(2)[:40]}'")
            for layer, x, y in points:
                taps.append({"net": match.group(1), "layer": layer, "x": float(x), "y": float(y)})
        need(taps, f"{taps_path}: no taps")
        text = self.header(["top"], "routed DEF that the sign-off read and the power grid's tap list")
        text += self.run_note(["top"])
        rows = []
        for tap in sorted(taps, key=lambda tap: (tap["net"], -tap["y"], tap["x"])):
            under = [strap for strap in straps if strap["net"] == tap["net"] and strap["layer"] == tap["layer"]
                     and min(strap["x1"], strap["x2"]) - 1e-3 <= tap["x"] <= max(strap["x1"], strap["x2"]) + 1e-3
                     and abs((strap["y1"] + strap["y2"]) / 2 - tap["y"]) <= strap["width"] / 2]
            need(under, f"{taps_path}: tap {tap['net']} at ({tap['x']}, {tap['y']}) lies on no {tap['layer']} strap of its net")
            edge = "north" if tap["y"] > (box[1] + box[3]) / 2 else "south"
            rows.append([tap["net"], edge, tap["layer"], ns(tap["x"], 2), ns(tap["y"], 2), ns(under[0]["width"], 2)])
        text += rst_table(["Net", "Edge", "Layer", "x (um)", "y (um)", "Strap width (um)"], rows,
                          "Power taps of ``dill_cfar``", [12, 12, 18, 18, 18, 22])
        text += "\n"
        rows = []
        for layer in ["TopMetal2", "TopMetal1"]:
            for net in ["VDD", "VSS"]:
                lines = [strap for strap in straps if strap["layer"] == layer and strap["net"] == net and strap["shape"] == "STRIPE"]
                need(lines, f"{self.def_path}: no {layer} stripes of {net}")
                horizontal = [strap for strap in lines if strap["y1"] == strap["y2"]]
                direction = "east to west" if len(horizontal) >= len(lines) / 2 else "north to south"
                positions = sorted({strap["y1"] if direction == "east to west" else strap["x1"] for strap in lines})
                widths = sorted({strap["width"] for strap in lines})
                steps = sorted({round(b - a, 2) for a, b in zip(positions, positions[1:])})
                rows.append([layer, net, direction, str(len(positions)), ", ".join(ns(width, 1) for width in widths),
                             ", ".join(ns(step, 2) for step in steps[:3]) + (" and more" if len(steps) > 3 else "")])
        text += rst_table(["Layer", "Net", "Direction", "Lines", "Width (um)", "Spacing between lines (um)"], rows,
                          "Top-level power grid, stripes", [14, 8, 16, 8, 14, 40])
        return text

    # Release fields

    def release(self):
        text = self.header(["partition", "top", "flat"], "sign-off reports and flat timing")
        rows = [["commit of the runs", f"``{self.args.commit}``"]]
        for role in ["partition", "top", "flat", "views", "bist"]:
            rows.append([f"run, {role}", str(self.runs[role])])
        rows.append(["run, planted faults", str(self.faults_run) if self.faults_run else "not given"])
        for level in LEVELS:
            report = self.signoff[level].report
            verdict = {"PASS": "SIGNOFF PASS"}.get(report["verdict"], f"SIGNOFF {report['verdict']}")
            checks = report["checks"]
            states = [check["status"] for check in checks.values()]
            counts = ", ".join(f"{states.count(state)} {word}" for state, word in
                               (("pass", "passed"), ("fail", "failed"), ("n/a", "not applicable")) if state in states)
            need(all(state in ("pass", "fail", "n/a") for state in states), f"{level}: unknown check status")
            rows.append([f"sign-off, ``{level}``", f"{verdict}: {counts}; "
                         f"{'with' if report['release'] else 'without'} the release bars (--release)"])
        failed = [f"{mode}/{corner}" for (mode, corner), session in self.flat.sessions.items() if session["failed"]]
        rows.append(["flat timing", "every item passed" if not failed else "failed in " + ", ".join(failed)])
        return text + rst_table(["Field", "Value"], rows, "Runs behind the result tables", [35, 65])


def sram_name(index):
    if index < 0:
        return "none"
    if index < 16:
        return f"``u_part{index // 4}.u_line_buffer.g_sram[{index % 4}]``"
    return f"``u_det_queue.u_bank{index - 16}``"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", required=True, help="commit of the runs given without their own")
    for role, what in [("partition", "whole sign-off of cfar_partition"), ("top", "whole sign-off of dill_cfar"),
                       ("flat", "flat timing and flat port timing"), ("views", "hand-off views"),
                       ("bist", "bench bist run with the BIST probe")]:
        parser.add_argument(f"--{role}-run", required=True, help=f"run id of the {what}, as R17 or R17@COMMIT")
    parser.add_argument("--faults-run", required=True, help="run id of the planted-fault runs, or none")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--partition-signoff", default="cfar_partition.full", help="sign-off folder under BUILD/signoff")
    parser.add_argument("--top-signoff", default="dill_cfar.full", help="sign-off folder under BUILD/signoff")
    parser.add_argument("--views", default=str(ROOT / "views" / "dill_cfar"))
    parser.add_argument("--view-ports", help="folder of the views' port check (default BUILD/views/work/ports)")
    parser.add_argument("--bist-log", help="log of the BIST probe run (default BUILD/sim/bist_timing/sim.log)")
    parser.add_argument("--faults-log", help="log of the planted-fault runs")
    parser.add_argument("--runs-table", default=str(ROOT / "runs" / "runs.csv"))
    parser.add_argument("--out", default=str(ROOT / "doc" / "results"))
    args = parser.parse_args()
    # The command as the tables print it leaves out where the inputs lay
    args.command = "python3 scripts/result_tables.py --commit " + args.commit + "".join(
        f" --{role}-run {getattr(args, role + '_run')}" for role in ["partition", "top", "flat", "views", "bist", "faults"])
    # Inputs under the repository are named from its root, as make names them, whatever folder the
    # build link points to
    if args.faults_log:
        log = os.path.relpath(os.path.abspath(args.faults_log), ROOT)
        if log.startswith(".."):
            parser.error(f"--faults-log {args.faults_log} is outside the repository")
        args.command += " --faults-log " + log
    if args.faults_run != "none" and not args.faults_log:
        parser.error("--faults-log is needed with --faults-run")

    try:
        tables = Tables(args)
        files = {
            "timing_summary.rst": tables.timing_summary(),
            "timing_paths.rst": tables.worst_paths(),
            "timing_clocks.rst": tables.clocks(),
            "timing_budgets.rst": tables.budgets(),
            "timing_ports.rst": tables.ports_against_flat(),
            "bist_timing.rst": tables.bist_timing(),
            "bist_gatesim.rst": tables.bist_gatesim(),
            "bist_faults.rst": tables.bist_faults(),
            "integration_outline.rst": tables.outline(),
            "integration_pins.rst": tables.pins(),
            "integration_power.rst": tables.power(),
            "release_fields.rst": tables.release(),
        }
    except (ReadError, OSError, json.JSONDecodeError, KeyError, IndexError, ValueError) as error:
        kind = "" if isinstance(error, ReadError) else f"{type(error).__name__}: "
        print(f"result_tables: FAIL {kind}{error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        with tempfile.NamedTemporaryFile("w", dir=out, delete=False) as handle:
            handle.write(text)
        os.replace(handle.name, out / name)
    for role, run in list(tables.runs.items()) + [("faults", tables.faults_run or "not given")]:
        print(f"result_tables: {role} run {run}")
    print(f"result_tables: {len(files)} tables written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
