#!/usr/bin/env python3
"""Hold cells of the top that flat timing does not need, as a list for the top's ECO round.

Reads the chain table of `make hold-cells` (build/own_checks/hold_cells/chains.csv) and writes
every hold cell of the chains that

- keep at least --margin ns of hold slack with their own delay taken off, in every mode and corner
  where a path runs through them (the table's slack_without_ns, the least over the scenes),
- are timed in at least one scene, and
- start at a top register and reach only top registers or the queue's SRAM inputs: chains on a
  port, a partition pin or a reset pin stay, since their hold rests on the interface's budgets or
  on the partitions' views as well.

In a chain that reaches the queue's SRAM inputs, the cell that drives the SRAM pin stays: the SRAMs
stand far from their drivers, and without it the driver's slew at the pin breaks the limit (five
pins over 0.6 ns, up to 1.23 ns, when every listed chain went whole). A chain of that cell alone
is left out.

The list is the top's hold cells that its ECO round removes (eco/dill_cfar/edits.tcl). Every
row of the table must parse, or the script fails and writes nothing.
"""
import argparse
import csv
import sys

TOP_UNITS = ("u_det_queue", "u_det_output", "u_hit_collector", "u_mag_input", "u_line_dealer",
             "u_bist_control", "u_config_ring", "u_reset_status", "u_reset_ring", "u_reset_datapath")
COLUMNS = ("chain", "cells", "area_um2", "start_class", "end_class", "slack_without_ns",
           "binding_scene", "reached_end_classes")


class Unreadable(Exception):
    pass


def top_end(name):
    """An end class inside the top: a top unit's data or scan data, or the queue's SRAM inputs."""
    if name == "queue SRAM inputs":
        return True
    if name.startswith("scan data "):
        name = name[len("scan data "):]
    return name in TOP_UNITS


def read_chains(path, members_path):
    with open(members_path) as listing:
        members = {}
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) < 5 or fields[0] != "chain" or ":" not in fields:
                raise Unreadable(f"{members_path}:{number}: unparsed line {line.strip()!r}")
            cut = fields.index(":")
            members[fields[1]] = (fields[cut + 1:], [pin.split("/")[0] for pin in fields[3:cut]])
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise Unreadable(f"{path}: no column {', '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, 2):
            if row["chain"] not in members:
                raise Unreadable(f"{path}:{number}: chain {row['chain']} is not in {members_path}")
            try:
                cells = int(row["cells"])
                area = float(row["area_um2"])
                slack = float(row["slack_without_ns"]) if row["slack_without_ns"] != "" else None
            except ValueError as error:
                raise Unreadable(f"{path}:{number}: {error}") from error
            cells_of_chain, exits = members[row["chain"]]
            if cells != len(cells_of_chain):
                raise Unreadable(f"{path}:{number}: chain {row['chain']} has {cells} cells in the table and "
                                 f"{len(cells_of_chain)} in {members_path}")
            rows.append({"chain": row["chain"], "cells": cells_of_chain, "exits": exits, "area": area,
                         "slack": slack,
                         "start": row["start_class"], "end": row["end_class"],
                         "reached": reached_classes(row["reached_end_classes"]),
                         "scene": row["binding_scene"]})
    if len(rows) != len(members):
        raise Unreadable(f"{path} has {len(rows)} chains and {members_path} {len(members)}")
    return rows


def reached_classes(text):
    """End classes reached by a chain, as the table joins them with single spaces."""
    classes = []
    words = text.split()
    index = 0
    while index < len(words):
        if words[index:index + 2] in (["scan", "data"], ["scan", "enable"], ["reset", "pins"]):
            classes.append(" ".join(words[index:index + 3]))
            index += 3
        elif words[index:index + 3] == ["queue", "SRAM", "inputs"]:
            classes.append("queue SRAM inputs")
            index += 3
        elif words[index:index + 2] == ["partition", "pins"]:
            classes.append("partition pins")
            index += 2
        else:
            classes.append(words[index])
            index += 1
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--chains", default="build/own_checks/hold_cells/chains.csv")
    parser.add_argument("--members", default="build/own_checks/hold_cells/chains.txt")
    parser.add_argument("--margin", type=float, default=0.10)
    parser.add_argument("--run", required=True, help="run that made the chain table, for the list's header")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        rows = read_chains(arguments.chains, arguments.members)
    except (Unreadable, OSError) as error:
        print(f"FAIL hold_removal: {error}")
        return 1

    chosen = [row for row in rows
              if row["slack"] is not None and row["slack"] >= arguments.margin
              and row["start"] in TOP_UNITS and top_end(row["end"])
              and row["reached"] and all(top_end(name) for name in row["reached"])]
    for row in chosen:
        if "queue SRAM inputs" in row["reached"]:
            row["kept"] = [cell for cell in row["cells"] if cell in row["exits"]]
            if not row["kept"]:
                print(f"FAIL hold_removal: chain {row['chain']} reaches the queue's SRAM inputs, and none of its "
                      f"cells drives them")
                return 1
        else:
            row["kept"] = []
        row["removed"] = [cell for cell in row["cells"] if cell not in row["kept"]]
    chosen = [row for row in chosen if row["removed"]]
    if not chosen:
        print("FAIL hold_removal: no chain qualifies")
        return 1
    cells = [cell for row in chosen for cell in row["removed"]]
    with open(arguments.output, "w") as output:
        output.write(f"# Generated by scripts/hold_removal.py from the hold-cell chains of run {arguments.run}; do not edit.\n")
        output.write(f"# Chains with at least {arguments.margin:.2f} ns of flat hold slack without them in every "
                     f"mode and corner, between top registers or into the queue's SRAM inputs:\n")
        output.write(f"# {len(cells)} cells from {len(chosen)} chains; in chains into the SRAM inputs the cell "
                     f"that drives the pin stays.\n")
        for row in chosen:
            kept = f", {' '.join(row['kept'])} stays" if row["kept"] else ""
            output.write(f"# {row['chain']} {row['start']} -> {row['end']}: {row['slack']:+.3f} ns without the "
                         f"chain ({row['scene']}){kept}\n")
            output.write(" ".join(row["removed"]) + "\n")
    print(f"PASS hold_removal: {len(cells)} cells from {len(chosen)} chains to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
