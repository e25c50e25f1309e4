#!/usr/bin/env python3
"""Makes bad copies of a level's final DEF and netlist and expects the hold area check to fail each."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_hold_area.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_hold_area  # noqa: E402

DELAY_CELL = "sg13g2_dlygate4sd3_1"


def add_cells(def_text, netlist_text, module, names):
    """Delay cells named as hold repair names its buffers, in both views."""
    count = int(re.search(r"^COMPONENTS (\d+) ;", def_text, re.MULTILINE).group(1))
    lines = "".join(f"    - {name} {DELAY_CELL} + PLACED ( 0 0 ) N ;\n" for name in names)
    def_text = re.sub(r"^COMPONENTS \d+ ;\n", lambda _: f"COMPONENTS {count + len(names)} ;\n" + lines,
                      def_text, count=1, flags=re.MULTILINE)
    instances = "".join(f" {DELAY_CELL} {name} (.A(), .X());\n" for name in names)
    start = re.search(rf"^module {module}\b", netlist_text, re.MULTILINE).start()
    end = netlist_text.index("endmodule", start)
    return def_text, netlist_text[:end] + instances + netlist_text[end:]


def drop_instance(netlist_text, name):
    match = re.search(rf"^ *\S+ {re.escape(name)} *\(", netlist_text, re.MULTILINE)
    if not match:
        raise SystemExit(f"bad_inputs: no instance {name} in the netlist")
    end = netlist_text.index(");", match.end()) + 2
    return netlist_text[:match.start()] + netlist_text[end:].lstrip("\n")


def drop_component_line(def_text):
    """One component line less than COMPONENTS declares."""
    match = re.search(r"^COMPONENTS \d+ ;\n(    - [^\n]*\n)", def_text, re.MULTILINE)
    return def_text[:match.start(1)] + def_text[match.end(1):]


def run(level, def_path, netlist_path):
    result = subprocess.run([sys.executable, CHECK, "--level", level, def_path, netlist_path],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="dill_cfar")
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build/dill_cfar/7_eco.def"))
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/dill_cfar/7_eco.v"))
    parser.add_argument("--keep", help="folder to keep the bad inputs in")
    arguments = parser.parse_args()
    for path in (arguments.def_path, arguments.netlist):
        if not os.path.isfile(path):
            print(f"bad_inputs: missing {path}")
            return 1
    with open(arguments.def_path) as file:
        good_def = file.read()
    with open(arguments.netlist) as file:
        good_netlist = file.read()

    # Delay cells enough to take the share just past the limit
    cells = check_hold_area.read_lef(check_hold_area.CELL_LEF)
    macros = {}
    for path in check_hold_area.MACRO_LEFS:
        macros.update(check_hold_area.read_lef(os.path.join(ROOT, path)))
    share, cell_area, hold_area, _ = check_hold_area.check_level(
        arguments.level, arguments.def_path, arguments.netlist, cells, macros, 2.0)
    width, height = cells[DELAY_CELL]["size"]
    target = 0.021
    extra = max(1, math.ceil((target * cell_area - hold_area) / (width * height * (1 - target))))
    names = [f"hold{9000000 + index}" for index in range(extra)]
    over_def, over_netlist = add_cells(good_def, good_netlist, arguments.level, names)
    hold_names = sorted(name for name in check_hold_area.read_def_components(arguments.def_path)
                        if check_hold_area.HOLD_NAME.match(name))
    if not hold_names:
        print(f"bad_inputs: {arguments.def_path} has no hold cell to drop")
        return 1

    cases = [
        (f"{extra} more delay cells, share past 2%", over_def, over_netlist, r"^FAIL hold_area "),
        (f"netlist without {hold_names[0]}", good_def, drop_instance(good_netlist, hold_names[0]),
         r"^FAIL hold_netlist "),
        ("DEF with a component line missing", drop_component_line(good_def), good_netlist,
         r"^FAIL hold_area .*components read"),
    ]

    failures = 0
    with tempfile.TemporaryDirectory() as work:
        folder = arguments.keep or work
        os.makedirs(folder, exist_ok=True)
        status, output = run(arguments.level, arguments.def_path, arguments.netlist)
        if status != 0:
            print(f"bad_inputs: the good input fails (exit {status}):\n{output}")
            failures += 1
        else:
            print(f"good input: exit 0\n{output}", end="")
        for index, (label, def_text, netlist_text, expected) in enumerate(cases):
            def_path = os.path.join(folder, f"bad{index}.def")
            netlist_path = os.path.join(folder, f"bad{index}.v")
            with open(def_path, "w") as file:
                file.write(def_text)
            with open(netlist_path, "w") as file:
                file.write(netlist_text)
            status, output = run(arguments.level, def_path, netlist_path)
            caught = status != 0 and re.search(expected, output, re.MULTILINE)
            print(f"{label}: exit {status}, {'failed as expected' if caught else 'NOT CAUGHT'}\n{output}", end="")
            failures += not caught
    print(f"bad_inputs: {len(cases) - failures} of {len(cases)} bad inputs failed as expected"
          if failures == 0 else f"bad_inputs: {failures} cases not as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
