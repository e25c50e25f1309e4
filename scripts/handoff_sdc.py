#!/usr/bin/env python3
"""Hand-off constraints of the top, and the check of their slack against the committed ones.

A port budget that counts from a reference register moves the port's slack by that register's clock
arrival, and by whatever clock pessimism the two paths share. Each figure is therefore the budget
plus the shift that the reference gives the port's own worst slack, taken as the difference between
a run of the committed constraints and a run with each reference reduced to its clock.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

HELPER = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$")
SOURCE = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
CLOCKS = re.compile(r"^\s*create_(generated_)?clock\b")
DELAY = re.compile(r"^\s*(set_input_delay|set_output_delay)\b")
DIGITS = 4
SLACK_TOLERANCE = 0.0005
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S+)")
MACHINE = re.compile(r"(^|\s)source\s|/opt/|/var/|/work/|/tmp/|/home/|\$::env|\$env\(|at_mean_arrival|"
                     r"mean_clock_arrival|\{\*\}|-reference_pin")


class HandoffError(Exception):
    pass


def logical_lines(text):
    """(first line number, text) of each command, with continuation lines joined."""
    found = []
    start = None
    joined = ""
    for number, line in enumerate(text.split("\n"), 1):
        if start is None:
            start = number
        if line.endswith("\\"):
            joined += line[:-1] + " "
            continue
        found.append((start, joined + line, number))
        start = None
        joined = ""
    return found


def helpers(text):
    return {match.group(1): match.group(2) for _, line, _ in logical_lines(text)
            for match in [HELPER.match(line)] if match}


def last_word(line):
    """The object argument that ends a command: a variable or one bracketed command."""
    line = line.rstrip()
    if line.endswith("]"):
        depth = 0
        for index in range(len(line) - 1, -1, -1):
            depth += {"]": 1, "[": -1}.get(line[index], 0)
            if depth == 0:
                return line[:index], line[index:]
    match = re.search(r"(\$\w+)$", line)
    if match:
        return line[:match.start()], match.group(1)
    raise HandoffError(f"the objects of {line.strip()!r} are not understood")


def propagated(lines):
    """Lines with set_propagated_clock after the last clock definition."""
    commands = logical_lines("\n".join(lines))
    last = max((end for _, line, end in commands if CLOCKS.match(line)), default=None)
    if last is None:
        raise HandoffError("the constraints create no clock")
    return lines[:last] + ["", "# Clocks as built: propagated through the routed trees",
                           "set_propagated_clock [all_clocks]"] + lines[last:]


def bare(args):
    with open(args.committed) as handle:
        text = handle.read()
    found = helpers(text)
    if not found:
        raise HandoffError(f"{args.committed} has no port reference to replace")
    lines = []
    for line in text.split("\n"):
        if SOURCE.match(line):
            continue
        match = HELPER.match(line)
        lines.append(f"set {match.group(1)} {{-clock {match.group(2)}}}" if match else line)
    with open(args.output, "w") as handle:
        handle.write("\n".join(propagated(lines)))


# Timing tables of one run

def read_ports(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("\t")
            if len(words) != 3:
                raise HandoffError(f"{path}: line {line.strip()!r} not understood")
            slacks[words[0]] = (number(words[1]), number(words[2]))
    return slacks


def number(text):
    text = text.strip()
    if text in ("INF", "inf", "1e+30", "") or abs(float(text)) >= 1e29:
        return math.inf
    return float(text)


# The timer's note that two asynchronous clocks share no period (5.714 ns against the ring's 20 ns),
# which their exceptions make harmless
NO_COMMON_PERIOD = re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks \S+ and \S+\.$")


def read_endpoints(path):
    slacks = {}
    group = None
    with open(path) as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                group = match.group(2)
                continue
            match = ENDPOINT.match(line)
            if match:
                if group is None:
                    raise HandoffError(f"{path}: an endpoint before any group")
                slacks[(group, match.group(1))] = float(match.group(5))
            elif line.strip() and not line.startswith(("-", " ", "Endpoint")) and not NO_COMMON_PERIOD.match(line):
                raise HandoffError(f"{path}: line {line.strip()!r} not understood")
    if not slacks:
        raise HandoffError(f"{path} holds no endpoint")
    return slacks


def read_references(path):
    references = {}
    delays = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "helper" and len(words) == 7:
                references[words[2]] = {"line": int(words[1]), "clock": words[3], "pin": words[4],
                                        "late": words[5], "early": words[6]}
            elif words[0] == "delay" and len(words) >= 8:
                delays[int(words[1])] = {"command": words[2], "side": words[3], "value": float(words[4]),
                                         "clock": words[5], "pin": words[6], "ports": words[7:]}
            else:
                raise HandoffError(f"{path}: line {line.strip()!r} not understood")
    return references, delays


# The hand-off SDC

def figure(delay, port, committed, bare_slacks):
    side = 0 if delay["side"] == "max" else 1
    before = committed.get(port, (math.inf, math.inf))[side]
    after = bare_slacks.get(port, (math.inf, math.inf))[side]
    if math.isinf(before) or math.isinf(after):
        return None
    shift = after - before
    return round(delay["value"] + (shift if side == 0 else -shift), DIGITS)


def write(args):
    with open(args.committed) as handle:
        text = handle.read()
    references, delays = read_references(os.path.join(args.work, "references.tsv"))
    committed = read_ports(os.path.join(args.work, "committed", "ports.tsv"))
    bare_slacks = read_ports(os.path.join(args.work, "bare", "ports.tsv"))
    names = helpers(text)
    if set(names) != set(references):
        raise HandoffError(f"references {sorted(references)} measured, {sorted(names)} in the constraints")

    timed = defaultdict(list)
    for delay in delays.values():
        for port in delay["ports"]:
            timed[(port, delay["side"])].append(delay)
    twice = [key for key, entries in timed.items() if len(entries) > 1]
    if twice:
        raise HandoffError(f"ports with two referenced delays on one side: {twice[:3]}")

    lines = text.split("\n")
    replaced = {}
    seen_helper = False
    for start, line, end in logical_lines(text):
        if SOURCE.match(line):
            replaced[(start, end)] = []
            continue
        match = HELPER.match(line)
        if match:
            reference = references[match.group(1)]
            clock = reference["clock"]
            gap = [""] if seen_helper else []
            seen_helper = True
            if reference["pin"]:
                replaced[(start, end)] = gap + [
                    f"# Port delays on {clock} count from its registers' mean clock arrival, which the figures",
                    f"# below include: {float(reference['late']):.{DIGITS}f} ns late and "
                    f"{float(reference['early']):.{DIGITS}f} ns early at the {args.corner} corner, at",
                    f"# {reference['pin']}"]
            else:
                replaced[(start, end)] = gap + [f"# Port delays on {clock} count from its edge at the port"]
            continue
        if "{*}$" not in line:
            continue
        if start not in delays or not DELAY.match(line):
            raise HandoffError(f"line {start}: {line.strip()!r} uses a reference but was not measured")
        delay = delays[start]
        variable = re.search(r"\{\*\}\$(\w+)", line).group(1)
        figures = {port: figure(delay, port, committed, bare_slacks) for port in delay["ports"]}
        known = [value for value in figures.values() if value is not None]
        if not known:
            # No path through any of these ports: the reference's own arrival stands in
            reference = references[variable]
            arrival = float(reference["late" if delay["side"] == "max" else "early"] or 0.0)
            sign = 1 if delay["command"] == "set_input_delay" else -1
            known = [round(delay["value"] + sign * arrival, DIGITS)]
        common = max(set(known), key=known.count)
        figures = {port: common if value is None else value for port, value in figures.items()}
        head, objects = last_word(line.replace(f"{{*}}${variable}", f"-clock {delay['clock']}"))
        value_at = re.search(r"-(max|min)\s+(\S+)", head)
        if not value_at:
            raise HandoffError(f"line {start}: no -max or -min value in {line.strip()!r}")
        indent = re.match(r"\s*", line).group(0)
        by_figure = defaultdict(list)
        for port in delay["ports"]:
            by_figure[figures[port]].append(port)
        commands = []
        for value, ports in sorted(by_figure.items(), key=lambda item: item[1][0]):
            command = head[:value_at.start(2)] + f"{value:.{DIGITS}f}" + head[value_at.end(2):]
            if len(by_figure) == 1:
                commands.append(f"{indent}{command.strip()} {objects}")
            else:
                commands.append(f"{indent}{command.strip()} [get_ports {{{' '.join(ports)}}}]")
        replaced[(start, end)] = commands

    out = []
    skip_to = 0
    for number, line in enumerate(lines, 1):
        if number <= skip_to:
            continue
        span = next((key for key in replaced if key[0] == number), None)
        if span:
            out.extend(replaced[span])
            skip_to = span[1]
        else:
            out.append(line)
    header = (f"# Generated by make views from {args.committed} on the routed layout at the {args.corner} "
              f"corner: do not edit")
    result = "\n".join([header] + propagated(out))
    faults = standing_alone(result)
    if faults:
        raise HandoffError(f"the hand-off constraints still hold {faults}")
    with open(args.output, "w") as handle:
        handle.write(result)


def standing_alone(text):
    return sorted({match.group(0).strip() for line in text.split("\n") if not line.lstrip().startswith("#")
                   for match in [MACHINE.search(line)] if match})


# Slack of the hand-off against the committed constraints

def compare_run(work, handoff_sdc):
    faults = []
    if handoff_sdc:
        with open(handoff_sdc) as handle:
            held = standing_alone(handle.read())
        if held:
            faults.append(f"{handoff_sdc} does not stand alone: {held}")
    ports_before = read_ports(os.path.join(work, "committed", "ports.tsv"))
    ports_after = read_ports(os.path.join(work, "handoff", "ports.tsv"))
    worst = {"ports": 0.0, "setup": 0.0, "hold": 0.0}
    counts = {"ports": 0, "setup": 0, "hold": 0}
    if set(ports_before) != set(ports_after):
        faults.append(f"ports differ: {sorted(set(ports_before) ^ set(ports_after))[:3]}")
    for port in sorted(set(ports_before) & set(ports_after)):
        for side, label in ((0, "setup"), (1, "hold")):
            before, after = ports_before[port][side], ports_after[port][side]
            counts["ports"] += 1
            if math.isinf(before) != math.isinf(after):
                faults.append(f"{port} {label}: {before} committed, {after} handed off")
            elif not math.isinf(before):
                gap = after - before
                worst["ports"] = max(worst["ports"], abs(gap))
                if abs(gap) > SLACK_TOLERANCE:
                    faults.append(f"{port} {label} slack {after:.4f}, committed {before:.4f}")
    for check in ("setup", "hold"):
        before = read_endpoints(os.path.join(work, "committed", f"{check}.end"))
        after = read_endpoints(os.path.join(work, "handoff", f"{check}.end"))
        if set(before) != set(after):
            missing = sorted(set(before) - set(after))[:2]
            extra = sorted(set(after) - set(before))[:2]
            faults.append(f"{check} endpoints differ: {missing} only committed, {extra} only handed off")
        for key in set(before) & set(after):
            counts[check] += 1
            gap = after[key] - before[key]
            worst[check] = max(worst[check], abs(gap))
            if abs(gap) > SLACK_TOLERANCE:
                faults.append(f"{check} at {key[1]} ({key[0]}): {after[key]:.4f}, committed {before[key]:.4f}")
        worst[f"{check} slack"] = min(before.values())
    return faults, worst, counts


def compare(args):
    rows = []
    failed = False
    for work in args.work:
        name = os.path.basename(os.path.normpath(work))
        handoff_sdc = None
        if args.sdc_dir:
            mode, corner = name.rsplit("_", 1)
            handoff_sdc = os.path.join(args.sdc_dir, f"{args.prefix}_{mode}_{corner}.sdc")
        try:
            faults, worst, counts = compare_run(work, handoff_sdc)
        except (HandoffError, OSError, ValueError) as error:
            faults, worst, counts = [f"could not compare: {error}"], {}, {}
        failed |= bool(faults)
        if worst:
            line = (f"{'PASS' if not faults else 'FAIL'} {name}: worst setup {worst['setup slack']:.4f} ns, "
                    f"hold {worst['hold slack']:.4f} ns; largest gap {max(worst['ports'], worst['setup'], worst['hold']) * 1000:.2f} ps "
                    f"over {counts['ports']} port slacks, {counts['setup']} setup and {counts['hold']} hold endpoints")
        else:
            line = f"FAIL {name}"
        rows.append(line)
        rows += [f"  {fault}" for fault in faults[:10]]
    rows.append(f"hand-off constraints: {'FAIL' if failed else 'PASS'} "
                f"(tolerance {SLACK_TOLERANCE * 1000:.1f} ps on every port and endpoint slack)")
    report = "\n".join(rows) + "\n"
    print(report, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="action", required=True)
    step = commands.add_parser("bare")
    step.add_argument("committed")
    step.add_argument("output")
    step = commands.add_parser("write")
    step.add_argument("committed")
    step.add_argument("work", help="folder of the run, with references.tsv, committed/ and bare/")
    step.add_argument("output")
    step.add_argument("--corner", required=True)
    step = commands.add_parser("compare")
    step.add_argument("work", nargs="+", help="folders of the runs, named MODE_CORNER, with committed/ and handoff/")
    step.add_argument("--sdc-dir", help="folder of the hand-off SDC files, to check that each stands alone")
    step.add_argument("--prefix", default="dill_cfar")
    step.add_argument("--report")
    args = parser.parse_args()
    try:
        if args.action == "bare":
            bare(args)
        elif args.action == "write":
            write(args)
        else:
            return compare(args)
    except (HandoffError, OSError, ValueError, KeyError) as error:
        print(f"handoff_sdc {args.action}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
