#!/usr/bin/env python3
"""Groups the endpoints of timing_record.tcl's TSVs by class and prints an rst table.

Usage: python3 scripts/timing_record.py [--paths] FILE.tsv [FILE.tsv ...]
"""

import argparse
import re
import statistics
import sys

COLUMNS = ("level mode corner check type path_group startpoint endpoint start_cell end_cell launch_clock "
           "capture_clock slack_ns required_ns arrival_ns logic_cells buffers cell_ns wire_ns launch_ns "
           "launch_latency_ns capture_latency_ns skew_ns crpr_ns margin_ns hierarchy").split()
REALS = {"slack_ns", "required_ns", "arrival_ns", "cell_ns", "wire_ns", "launch_ns", "launch_latency_ns",
         "capture_latency_ns", "skew_ns", "crpr_ns", "margin_ns"}
COUNTS = {"logic_cells", "buffers"}
CHOICES = {
    "level": {"dill_cfar", "cfar_partition"},
    "mode": {"func", "bist", "capture", "shift"},
    "corner": {"slow", "fast"},
    "check": {"setup", "hold"},
}

# Class rules, from the instance names of both netlists. The first rule that matches wins.
COPY = re.compile(r"^u_part[0-9]+/")
RESET_PORTS = {"rst_n", "ring_rst_n", "tap_trst_n"}
ASYNCHRONOUS_CLOCKS = {"clk", "ring_clk", "tap_tck"}
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
BIST = re.compile(r"^(u_mbist|u_bist_control)\.|queue_march")
BIST_PIN = re.compile(r"/A_BIST_\w+(\[[0-9]+\])?$")
LINE_BUFFER_SRAM = re.compile(r"^u_line_buffer\.g_sram\[[0-9]+\]\.u_sram\.u_macro/")
QUEUE_SRAM = re.compile(r"^u_det_queue\.u_bank[0-9]+\.u_macro/")
MODULES = (
    ("lanes", re.compile(r"^g_lane\[[0-9]+\]\.")),
    ("variability index", re.compile(r"^u_vi\.")),
    ("window", re.compile(r"^u_window\.")),
    ("line buffer", re.compile(r"^u_line_buffer\.")),
    ("hit FIFO", re.compile(r"^u_hit_fifo\.")),
    ("queue", re.compile(r"^u_det_queue\.")),
)
# Everything else that the netlists hold, by its first name. A name outside these is unknown.
OTHER = re.compile(r"^(u_scheduler|u_reset_sync|stat_idle|sram_clock[0-9]+|gate_(test|reset)_[0-9]+|spare_[0-9]+|"
                   r"u_config_ring|u_hit_collector|u_line_dealer|u_mag_input|u_det_output|u_jtag_tap|"
                   r"u_reset_(core|datapath|ring|tap)|u_scan_clocking|g_chain\[[0-9]+\])[.$_/]")
CLASSES = ("lanes", "variability index", "window", "line buffer", "hit FIFO", "queue", "BIST", "top ports",
           "partition interface", "clock-gate enables", "crossings", "other")


class RecordError(Exception):
    pass


def is_port(name):
    return "/" not in name


def local(name):
    return COPY.sub("", name)


def first_name(name):
    match = OTHER.match(local(name))
    return match.group(1) if match else None


def classify(row):
    """Returns the class and, for the class 'other', what the endpoint is."""
    start, end = row["startpoint"], row["endpoint"]
    levels = [level for level in row["hierarchy"].split(">") if level != "port"]
    if start in RESET_PORTS or (row["launch_clock"] != row["capture_clock"]
                                and {row["launch_clock"], row["capture_clock"]} <= ASYNCHRONOUS_CLOCKS):
        return "crossings", ""
    if CLOCK_GATE.match(row["end_cell"]) and re.search(r"/(GATE|SCE)$", end):
        return "clock-gate enables", ""
    if is_port(start) or is_port(end):
        return ("top ports" if row["level"] == "dill_cfar" else "partition interface"), ""
    if len(set(levels)) > 1:
        return "partition interface", ""
    if BIST_PIN.search(end) or BIST.search(local(start)) or BIST.search(local(end)):
        return "BIST", ""
    if LINE_BUFFER_SRAM.match(local(start)) or LINE_BUFFER_SRAM.match(local(end)):
        return "line buffer", ""
    if QUEUE_SRAM.match(local(start)) or QUEUE_SRAM.match(local(end)):
        return "queue", ""
    for name in (local(end), local(start)):
        for label, pattern in MODULES:
            if pattern.match(name):
                return label, ""
    what = first_name(end) or first_name(start)
    if what is None:
        raise RecordError(f"endpoint {end} (from {start}) is in no class and no known unit")
    return "other", what


def read_rows(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            missing = [column for column in COLUMNS if column not in header]
            raise RecordError(f"{path}: header is not timing_record.tcl's (missing: {', '.join(missing) or 'none'})")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise RecordError(f"{path} line {number}: {len(fields)} fields, {len(COLUMNS)} expected")
            row = dict(zip(COLUMNS, fields))
            for column, allowed in CHOICES.items():
                if row[column] not in allowed:
                    raise RecordError(f"{path} line {number}: {column} '{row[column]}' unknown")
            for column in ("startpoint", "endpoint", "hierarchy"):
                if not row[column]:
                    raise RecordError(f"{path} line {number}: {column} is empty")
            try:
                for column in REALS:
                    row[column] = float(row[column])
                for column in COUNTS:
                    row[column] = int(row[column])
            except ValueError:
                raise RecordError(f"{path} line {number}: {column} '{row[column]}' is not a number") from None
            row["class"], row["what"] = classify(row)
            rows.append(row)
    return rows


def worst_per_endpoint(rows):
    worst = {}
    for row in rows:
        key = (row["level"], row["check"], row["endpoint"])
        if key not in worst or row["slack_ns"] < worst[key]["slack_ns"]:
            worst[key] = row
    return list(worst.values())


def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return "\n".join(text)


def class_table(rows):
    header = ("class", "worst (ns)", "mode", "endpoints", "failing", "depth", "buffers", "launch (ns)",
              "cells (ns)", "wire (ns)", "launch clock (ns)", "capture clock (ns)", "skew (ns)", "CRPR (ns)")
    lines = []
    worst_paths = []
    for label in CLASSES:
        members = [row for row in rows if row["class"] == label]
        if not members:
            continue
        worst = min(members, key=lambda row: row["slack_ns"])
        worst_paths.append(worst)
        name = label
        if label == "other":
            name += " (" + ", ".join(sorted({row["what"] for row in members})) + ")"
        lines.append((
            name, f"{worst['slack_ns']:.3f}", worst["mode"], len(members),
            sum(1 for row in members if row["slack_ns"] < 0),
            f"{statistics.median(row['logic_cells'] for row in members):g}",
            f"{statistics.median(row['buffers'] for row in members):g}",
            f"{worst['launch_ns']:.3f}", f"{worst['cell_ns']:.3f}", f"{worst['wire_ns']:.3f}",
            f"{worst['launch_latency_ns']:.3f}", f"{worst['capture_latency_ns']:.3f}", f"{worst['skew_ns']:.3f}",
            f"{worst['crpr_ns']:.3f}"))
    return rst_table(header, lines), worst_paths


def path_table(worst_paths):
    header = ("class", "slack (ns)", "startpoint", "endpoint")
    lines = [(row["class"], f"{row['slack_ns']:.3f}", row["startpoint"], row["endpoint"]) for row in worst_paths]
    return rst_table(header, lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tsv", nargs="+")
    parser.add_argument("--paths", action="store_true", help="also list the worst path of each class")
    arguments = parser.parse_args()
    try:
        rows = []
        for path in arguments.tsv:
            rows += read_rows(path)
    except (OSError, RecordError) as error:
        print(f"FAIL timing_record.py: {error}")
        return 1
    rows = worst_per_endpoint(rows)
    if not rows:
        print("No endpoint in " + ", ".join(arguments.tsv))
        return 0
    table, worst_paths = class_table(rows)
    print(table)
    if arguments.paths:
        print()
        print(path_table(worst_paths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
