#!/usr/bin/env python3
# Hold cells' share of the cell area at each level, from the final layout and its routed netlist

import argparse
import glob
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
MACRO_LEFS = sorted(glob.glob(os.path.join(KIT, "sg13g2_sram", "lef", "*.lef"))) + [
    "build/cfar_partition/abstract/cfar_partition.lef"]
LEVELS = [
    ("cfar_partition", "build/cfar_partition/6_final.def", "build/cfar_partition/6_final.v"),
    ("dill_cfar", "build/dill_cfar/7_eco.def", "build/dill_cfar/7_eco.v"),
]

# Hold repair names its buffers hold<N>. It also resizes cells it finds on a hold path into delay
# cells, which keep their old names, so every delay cell counts as a hold cell whatever its name.
HOLD_NAME = re.compile(r"^hold[0-9]+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")


# Fill and decap (CLASS CORE SPACER) and tap cells are left out of the cell area
def not_counted(master, view):
    kind = view["class"]
    return kind in (("CORE", "SPACER"), ("CORE", "WELLTAP")) or kind[:1] == ("ENDCAP",) or "tap" in master.lower()


class Unreadable(Exception):
    pass


def read_lef(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    masters = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": (), "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = tuple(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                try:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}: unreadable SIZE of {name}: {line.strip()}")
            elif name and words[:2] == ["END", name]:
                name = None
    if not masters:
        raise Unreadable(f"{path}: no MACRO found")
    return masters


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def_components(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    components = {}
    declared = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words and words[0] == "-":
                if len(words) < 3:
                    raise Unreadable(f"{path}: unparsed component line: {line.strip()}")
                components[unescape_def(words[1])] = words[2]
    if declared is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise Unreadable(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_netlist_instances(path, module):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    instances = {}
    inside = False
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        raise Unreadable(f"{path}: no instance of module {module} read")
    return instances


def is_hold_cell(name, master):
    return bool(HOLD_NAME.match(name) or DELAY_CELL.match(master))


def check_level(level, def_path, netlist_path, cells, macros, limit):
    results = []
    components = read_def_components(def_path)
    cell_area = 0.0
    hold_area = 0.0
    named = 0
    resized = 0
    left_out = 0
    macro_count = 0
    for name, master in components.items():
        if master in cells:
            view = cells[master]
            if view["size"] is None:
                raise Unreadable(f"{CELL_LEF}: {master} has no SIZE")
            if not_counted(master, view):
                left_out += 1
                continue
            area = view["size"][0] * view["size"][1]
            cell_area += area
            if is_hold_cell(name, master):
                hold_area += area
                if HOLD_NAME.match(name):
                    named += 1
                else:
                    resized += 1
        elif master in macros and macros[master]["class"][:1] == ("BLOCK",):
            macro_count += 1
        else:
            raise Unreadable(f"{def_path}: component {name} of master {master} is in no LEF read")
    if cell_area <= 0:
        raise Unreadable(f"{def_path}: no standard cell area")
    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share < limit else "FAIL"
    results.append(
        f"{verdict} hold_area {level}: {named + resized} hold cells ({named} named hold*, {resized} delay cells "
        f"under other names), {hold_area:.1f} um2 = {share:.3f}% of {cell_area:.1f} um2 of cells "
        f"(fill, decap and tap left out: {left_out}; macros left out: {macro_count}), limit {limit:.1f}%")

    # Routed netlist against the layout: the same hold cells, and every instance placed
    instances = read_netlist_instances(netlist_path, level)
    netlist_hold = {name: master for name, master in instances.items() if is_hold_cell(name, master)}
    layout_hold = {name: master for name, master in components.items() if is_hold_cell(name, master)}
    missing = [name for name, master in instances.items() if components.get(name) != master]
    if netlist_hold == layout_hold and not missing:
        results.append(f"PASS hold_netlist {level}: {netlist_path} has the same {len(netlist_hold)} hold cells "
                       f"as {def_path}, and its {len(instances)} instances are placed there")
    else:
        only_netlist = sorted(set(netlist_hold.items()) - set(layout_hold.items()))
        only_layout = sorted(set(layout_hold.items()) - set(netlist_hold.items()))
        results.append(f"FAIL hold_netlist {level}: {netlist_path} and {def_path} disagree: "
                       f"{len(only_netlist)} hold cells only in the netlist {only_netlist[:5]}, "
                       f"{len(only_layout)} only in the layout {only_layout[:5]}, "
                       f"{len(missing)} netlist instances not placed as named {missing[:5]}")
    return share, cell_area, hold_area, results


def main():
    parser = argparse.ArgumentParser(description="Hold cells' share of the cell area at each level")
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "DEF", "NETLIST"),
                        help="level, its final DEF and its routed netlist (default: both levels under build/)")
    parser.add_argument("--cell-lef", default=CELL_LEF)
    parser.add_argument("--macro-lef", action="append", help="LEF of macros and partitions (repeatable)")
    parser.add_argument("--limit", type=float, default=2.0, help="largest share in percent, exclusive")
    arguments = parser.parse_args()

    failed = False
    try:
        cells = read_lef(arguments.cell_lef)
        macros = {}
        for path in arguments.macro_lef or MACRO_LEFS:
            macros.update(read_lef(path))
    except Unreadable as error:
        print(f"FAIL hold_area views: {error}")
        return 1

    for level, def_path, netlist_path in arguments.level or LEVELS:
        try:
            share, cell_area, hold_area, results = check_level(level, def_path, netlist_path, cells, macros,
                                                               arguments.limit)
        except (Unreadable, OSError, ValueError) as error:
            print(f"FAIL hold_area {level}: {error}")
            failed = True
            continue
        for line in results:
            print(line)
            failed |= line.startswith("FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
