#!/usr/bin/env python3
"""Feeds the views' port check bad inputs and expects each to fail, and the good one to pass.

The good input is a finished views-timing run (default func_bist at the slow corner). The bad ones:
the writer's own model before its tables were moved, which is optimistic on some arcs; a view run
with one input 2 ps past what the flat design takes and one output made untimed; a run with an unparsed figure;
one without its header; and a raw model with an unbalanced brace for the calibration.
"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def run(arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "view_check.py")] + arguments,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", default="func_bist")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--ports", default=str(ROOT / "build" / "views" / "work" / "ports"))
    parser.add_argument("--raw", default=None, help="the writer's model (default build/views/work/dill_cfar_VIEW_CORNER_raw.lib)")
    args = parser.parse_args()
    ports = Path(args.ports)
    modes = args.view.split("_")
    flat = [ports / f"flat_{mode}_{args.corner}.csv" for mode in modes]
    view = [ports / f"view_{args.view}_{mode}_{args.corner}.csv" for mode in modes]
    raw = [ports / f"round1_{args.view}_{mode}_{args.corner}.csv" for mode in modes]
    raw_lib = Path(args.raw) if args.raw else ROOT / "build" / "views" / "work" / f"dill_cfar_{args.view}_{args.corner}_raw.lib"
    for path in flat + view + raw + [raw_lib]:
        if not path.is_file():
            print(f"FAIL views check_bad: {path} is missing; run make views-timing first")
            return 1
    work = ports / "bad_inputs"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    def compare(views, name):
        return run(["compare", "--view-name", args.view, "--corner", args.corner, "--modes", ",".join(modes),
                    "--flat"] + [str(path) for path in flat] + ["--view"] + [str(path) for path in views] +
                   ["--report", str(work / f"{name}.csv")])

    failures = 0
    code, text = compare(view, "good")
    if code != 0:
        print(f"FAIL views check_bad: the good view fails:\n{text}")
        failures += 1
    else:
        print("PASS views check_bad: the good view passes")

    cases = {}
    cases["the writer's model before calibration"] = raw
    lines = view[0].read_text().splitlines()
    # An input's latest delay 2 ps later than the view gives, and an output made untimed
    late = [index for index, line in enumerate(lines) if ",input," in line and ",latest," in line
            and not line.split(",")[5] == "untimed"]
    untimed = [index for index, line in enumerate(lines) if ",output," in line and ",late," in line
               and not line.split(",")[5] == "untimed"]
    if not late or not untimed:
        print("FAIL views check_bad: no timed input or output in the good run to spoil")
        return 1
    # 2 ps past what the flat design takes on that input, since the view may ask a little more
    fields = lines[late[0]].split(",")
    key = fields[:5]
    flat_values = [line.split(",")[5] for line in flat[0].read_text().splitlines()
                   if line.split(",")[:5] == key and line.split(",")[5] != "untimed"]
    if not flat_values:
        print(f"FAIL views check_bad: {','.join(key)} is not timed in {flat[0]}")
        return 1
    fields[5] = f"{float(flat_values[0]) + 0.002:.4f}"
    spoiled = list(lines)
    spoiled[late[0]] = ",".join(fields)
    path = work / "optimistic.csv"
    path.write_text("\n".join(spoiled) + "\n")
    cases["an input 2 ps optimistic"] = [path] + view[1:]
    fields = lines[untimed[0]].split(",")
    fields[5] = "untimed"
    spoiled = list(lines)
    spoiled[untimed[0]] = ",".join(fields)
    path = work / "untimed.csv"
    path.write_text("\n".join(spoiled) + "\n")
    cases["an output the view leaves untimed"] = [path] + view[1:]
    fields = lines[late[0]].split(",")
    fields[5] = "1.2x"
    spoiled = list(lines)
    spoiled[late[0]] = ",".join(fields)
    path = work / "unparsed.csv"
    path.write_text("\n".join(spoiled) + "\n")
    cases["an unparsed figure"] = [path] + view[1:]
    path = work / "headless.csv"
    path.write_text("\n".join(lines[1:]) + "\n")
    cases["a run without its header"] = [path] + view[1:]
    path = work / "short.csv"
    path.write_text("\n".join(lines[:-3]) + "\n")
    cases["a run that lost its last ports"] = [path] + view[1:]
    for name, views in cases.items():
        code, text = compare(views, name.replace(" ", "_").replace("'", ""))
        if code == 0:
            print(f"FAIL views check_bad: {name} passes")
            failures += 1
        else:
            print(f"PASS views check_bad: {name} fails: {text.strip().splitlines()[-1]}")

    # The calibration stops on a model it cannot read
    broken = work / "broken.lib"
    text = raw_lib.read_text()
    broken.write_text(text[:text.rindex("}")])
    code, output = run(["calibrate", "--raw", str(broken), "--out", str(work / "broken_out.lib"), "--header", "x",
                        "--sdc", str(ROOT / "constraints" / "dill_cfar" / f"{modes[0]}.sdc"),
                        "--modes", ",".join(modes), "--flat"] + [str(path) for path in flat] +
                       ["--view"] + [str(path) for path in raw] + ["--report", str(work / "broken.csv")])
    if code == 0:
        print("FAIL views check_bad: the calibration passes a model with an unbalanced brace")
        failures += 1
    else:
        print(f"PASS views check_bad: a model with an unbalanced brace fails: {output.strip().splitlines()[-1]}")
    print(f"views check_bad: {'FAIL' if failures else 'PASS'}, {failures} cases wrong")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
