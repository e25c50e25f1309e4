#!/usr/bin/env python3
"""Port timing of the dill_cfar Liberty views against the flat design.

scripts/view_ports.tcl times the ports of the flat design and of a view the same way, as a chip's
timer would (inputs: the latest and earliest input delay that meet setup and hold; outputs: the late
and early arrival). A view asks less of the chip than the flat design needs where its latest input
delay is later, its earliest earlier, its late delay shorter or its early delay longer.

  calibrate  The writer's model lumps each pin's wire into a capacitance and leaves out bounds that
             are not clock relations, so a few arcs come out optimistic. Each such table is moved by
             the difference, taken at the worst of the modes that the view serves, plus 1 ps, so
             that the view carries the flat design's figure; delay tables are moved by the
             difference over the mode's cell derate, which the chip's timer applies to them.
  compare    Fails where any port, edge and kind of a mode that the view serves is optimistic by
             more than 1 ps, or timed in the flat design and not by the view, and writes the margins.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.001
MARGIN_NS = 0.001
KINDS = ("latest", "earliest", "late", "early")


class CheckError(Exception):
    pass


def need(condition, text):
    if not condition:
        raise CheckError(text)


def read_ports(path):
    """{(port, edge, kind): (direction, clock, value or None)} of one view_ports.tcl run"""
    path = Path(path)
    need(path.is_file(), f"{path} is missing")
    lines = path.read_text().splitlines()
    need(lines and lines[0].startswith("# view_ports "), f"{path}: no view_ports header")
    rows = {}
    reader = csv.DictReader(lines[1:])
    need(reader.fieldnames == ["port", "direction", "clock", "edge", "kind", "value_ns", "role"],
         f"{path}: unexpected columns {reader.fieldnames}")
    for number, row in enumerate(reader, start=3):
        need(row["direction"] in ("input", "output"), f"{path}:{number}: direction {row['direction']}")
        need(row["edge"] in ("rise", "fall"), f"{path}:{number}: edge {row['edge']}")
        need(row["kind"] in KINDS, f"{path}:{number}: kind {row['kind']}")
        if row["value_ns"] == "untimed":
            value = None
        else:
            try:
                value = float(row["value_ns"])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed value {row['value_ns']}")
        key = (row["port"], row["edge"], row["kind"])
        need(key not in rows, f"{path}:{number}: {key} twice")
        rows[key] = (row["direction"], row["clock"], value)
    need(rows, f"{path}: no ports")
    return rows


def optimism(kind, flat, view):
    """How much less the view asks than the flat design needs, in ns"""
    return {"latest": view - flat, "earliest": flat - view, "late": flat - view, "early": view - flat}[kind]


def differences(flat_path, view_path):
    """Rows (port, edge, kind, direction, clock, flat, view, optimism or None) and the misses"""
    flat = read_ports(flat_path)
    view = read_ports(view_path)
    need(set(flat) == set(view), f"{flat_path} and {view_path} time different ports: "
         f"{sorted(set(flat) ^ set(view))[:4]}")
    rows = []
    misses = []
    for key in sorted(flat):
        direction, clock, flat_value = flat[key]
        view_direction, view_clock, view_value = view[key]
        need((direction, clock) == (view_direction, view_clock), f"{key}: direction or clock differ")
        port, edge, kind = key
        if flat_value is None:
            rows.append((port, edge, kind, direction, clock, None, view_value, None))
        elif view_value is None:
            rows.append((port, edge, kind, direction, clock, flat_value, None, None))
            misses.append(f"{port} {edge} {kind}: timed in the flat design ({flat_value:.4f} ns), not by the view")
        else:
            rows.append((port, edge, kind, direction, clock, flat_value, view_value,
                         optimism(kind, flat_value, view_value)))
    return rows, misses


def derates(sdc):
    text = Path(sdc).read_text()
    found = {}
    for side, factor in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+(\S+)\s+-cell_delay\s*$", text, re.M):
        found[side] = float(factor)
    need(set(found) == {"early", "late"}, f"{sdc}: no early and late cell derates")
    return found


# Liberty text, one line at a time, as the writer lays it out

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
CONSTRAINTS = {"latest": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
               "earliest": ("hold_rising", "hold_falling", "removal_rising", "removal_falling")}
DELAYS = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")


def table_kind(group):
    timing_type = group.get("timing_type", "combinational")
    for kind, types in CONSTRAINTS.items():
        if timing_type in types:
            return kind
    if timing_type in DELAYS:
        return "early" if "sdf_cond" in group else "late"
    return None


def table_edge(name):
    return {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}.get(name)


def shift_numbers(line, amount):
    stripped = line.strip()
    if not (stripped.startswith("values(") or stripped.startswith('"')):
        need(not re.search(r"\d", stripped) or stripped.startswith("/*"), f"unexpected line in a table: {stripped}")
        return line
    head, _, rest = line.partition('"')
    body, quote, tail = rest.rpartition('"')
    shifted = NUMBER.sub(lambda match: f"{float(match.group(0)) + amount:.5f}", body)
    return f'{head}"{shifted}{quote}{tail}'


def calibrate(args):
    modes = args.modes.split(",")
    need(len(args.flat) == len(modes) and len(args.view) == len(modes), "one flat and one view run a mode")
    factors = derates(args.sdc)
    # Worst optimism of each table over the served modes
    moves = {}
    additions = {}
    for mode, flat_path, view_path in zip(modes, args.flat, args.view):
        rows, _ = differences(flat_path, view_path)
        by_key = {(port, edge, kind): (flat, view) for port, edge, kind, _, _, flat, view, _ in rows}
        for port, edge, kind, direction, clock, flat, view, ahead in rows:
            if flat is None:
                continue
            if view is None:
                # A table the writer left out: the other edge's, moved to this edge's figure
                other = "fall" if edge == "rise" else "rise"
                flat_other, view_other = by_key.get((port, other, kind), (None, None))
                need(view_other is not None, f"{port}: the view has no {kind} table for either edge")
                ahead = optimism(kind, flat, view_other)
                best = additions.get((port, edge, kind), (None, -1e9))
                if ahead > best[1]:
                    additions[(port, edge, kind)] = (other, ahead, mode)
                continue
            if ahead > 0.0:
                key = (port, edge, kind)
                if key not in moves or ahead > moves[key][0]:
                    moves[key] = (ahead, mode)

    def amount(kind, ahead):
        move = ahead + MARGIN_NS
        if kind == "late":
            return move / factors["late"]
        if kind == "early":
            return -move / factors["early"]
        return move

    lines = Path(args.raw).read_text().splitlines()
    need(lines and re.match(r"^/\* (generated-by: |Generated by make views )", lines[0]),
         f"{args.raw} does not begin with the writer's line or a view's header")

    # Where each table of a pin's timing group lies: {(pin, kind, edge): [(first, last)]}, and each
    # timing group with the tables it has
    stack = []
    tables = {}
    groups = []
    for number, line in enumerate(lines):
        match = GROUP.match(line)
        if match:
            stack.append({"name": match.group(1), "arg": match.group(2), "first": number, "tables": {}})
            continue
        if line.strip() == "}":
            need(stack, f"{args.raw}:{number + 1}: unbalanced braces")
            group = stack.pop()
            pins = [entry["arg"] for entry in stack if entry["name"] == "pin"]
            if table_edge(group["name"]) and stack and stack[-1]["name"] == "timing" and pins:
                stack[-1]["tables"][group["name"]] = (group["first"], number)
            elif group["name"] == "timing" and pins:
                kind = table_kind(group)
                groups.append((pins[-1], kind, group, number))
                for name, span in group["tables"].items():
                    tables.setdefault((pins[-1], kind, table_edge(name)), []).append(span)
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            stack[-1][attribute.group(1)] = attribute.group(2)
    need(not stack, f"{args.raw}: unbalanced braces at the end")

    shifts = {}
    inserts = {}
    moved = []
    for (port, edge, kind), (ahead, mode) in sorted(moves.items()):
        spans = tables.get((port, kind, edge))
        need(spans, f"{port}: no {edge} {kind} table in {args.raw} to move by {ahead:.4f} ns")
        for first, last in spans:
            shifts[first] = (last, amount(kind, ahead), mode)
        moved.append((port, kind, edge, amount(kind, ahead), mode, "moved"))
    for (port, edge, kind), (other, ahead, mode) in sorted(additions.items()):
        done = 0
        for pin, group_kind, group, last in groups:
            if pin != port or group_kind != kind:
                continue
            names = {table_edge(name): name for name in group["tables"]}
            if edge in names or other not in names:
                continue
            first, end = group["tables"][names[other]]
            new_name = {"rise_constraint": "fall_constraint", "fall_constraint": "rise_constraint",
                        "cell_rise": "cell_fall", "cell_fall": "cell_rise"}[names[other]]
            move = amount(kind, ahead)
            copy = [lines[first].replace(names[other], new_name, 1),
                    f"          /* the {other} table moved by {move:+.5f} ns to the flat design's {edge} figure in"
                    f" {mode}, which the writer left out (scripts/view_check.py) */"]
            copy += [shift_numbers(text, move) for text in lines[first + 1:end]] + [lines[end]]
            inserts.setdefault(last, []).extend(copy)
            done += 1
        need(done, f"{port}: no {other} {kind} table in {args.raw} to copy for the {edge} edge")
        moved.append((port, kind, edge, amount(kind, ahead), mode, "added"))

    out = [f"/* {args.header} */"]
    number = 1
    while number < len(lines):
        if number in inserts:
            out.extend(inserts[number])
        out.append(lines[number])
        if number in shifts:
            last, move, mode = shifts[number]
            out.append(f"          /* moved by {move:+.5f} ns to the flat design's figure in {mode}"
                       f" (scripts/view_check.py) */")
            for inner in range(number + 1, last):
                out.append(shift_numbers(lines[inner], move))
            number = last
            continue
        number += 1
    Path(args.out).write_text("\n".join(out) + "\n")
    with open(args.report, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "kind", "edge", "moved_ns", "mode", "how"])
        for entry in moved:
            writer.writerow([entry[0], entry[1], entry[2], f"{entry[3]:+.5f}", entry[4], entry[5]])
    print(f"view_check calibrate: {args.out}, {sum(1 for entry in moved if entry[5] == 'moved')} tables moved and"
          f" {sum(1 for entry in moved if entry[5] == 'added')} added to the flat design's figures of {', '.join(modes)}")
    return 0


def compare(args):
    modes = args.modes.split(",")
    need(len(args.flat) == len(modes) and len(args.view) == len(modes), "one flat and one view run a mode")
    failures = []
    table = []
    for mode, flat_path, view_path in zip(modes, args.flat, args.view):
        rows, misses = differences(flat_path, view_path)
        failures.extend(f"{mode}: {miss}" for miss in misses)
        for port, edge, kind, direction, clock, flat, view, ahead in rows:
            if ahead is not None and ahead > TOLERANCE_NS:
                failures.append(f"{mode}: {port} {edge} {kind}: the view asks {ahead:.4f} ns less than the flat"
                                f" design needs (flat {flat:.4f}, view {view:.4f})")
            table.append([args.view_name, mode, args.corner, port, direction, clock, edge, kind,
                          "untimed" if flat is None else f"{flat:.4f}", "untimed" if view is None else f"{view:.4f}",
                          "" if ahead is None else f"{0.0 - ahead + 0.0:.4f}"])
    with open(args.report, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["view", "mode", "corner", "port", "direction", "clock", "edge", "kind", "flat_ns", "view_ns",
                         "margin_ns"])
        writer.writerows(table)
        for failure in failures:
            writer.writerow(["FAIL", failure])
    timed = [row for row in table if row[-1] != ""]
    worst = min(timed, key=lambda row: float(row[-1])) if timed else None
    if failures:
        for failure in failures[:20]:
            print(f"FAIL view_check {args.view_name}/{args.corner}: {failure}")
        print(f"FAIL view_check {args.view_name}/{args.corner}: {len(failures)} arcs ask less than the flat design"
              f" needs, report {args.report}")
        return 1
    need(worst is not None, "no timed port")
    print(f"PASS view_check {args.view_name}/{args.corner}: {len(timed)} port figures of {', '.join(modes)} ask at"
          f" least what the flat design needs, within {TOLERANCE_NS * 1000:.0f} ps; least margin {worst[-1]} ns"
          f" ({worst[3]} {worst[6]} {worst[7]} in {worst[1]}); report {args.report}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("calibrate")
    one.add_argument("--raw", required=True, help="the writer's model")
    one.add_argument("--out", required=True)
    one.add_argument("--header", required=True, help="first line of the view, without the comment marks")
    one.add_argument("--sdc", required=True, help="constraints of the mode that the view is written in, for the derates")
    one.add_argument("--modes", required=True, help="modes that the view serves, as func,bist")
    one.add_argument("--flat", nargs="+", required=True, help="flat runs of view_ports.tcl, one a mode")
    one.add_argument("--view", nargs="+", required=True, help="runs of view_ports.tcl on the writer's model, one a mode")
    one.add_argument("--report", required=True)
    two = commands.add_parser("compare")
    two.add_argument("--view-name", required=True)
    two.add_argument("--corner", required=True)
    two.add_argument("--modes", required=True)
    two.add_argument("--flat", nargs="+", required=True)
    two.add_argument("--view", nargs="+", required=True)
    two.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        return calibrate(args) if args.command == "calibrate" else compare(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL view_check {args.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
