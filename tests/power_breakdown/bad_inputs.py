#!/usr/bin/env python3
"""Bad inputs of scripts/power_breakdown.py: each must stop it with an error."""

import json
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "power_breakdown.py"
PARTS = ["report.json", "power/power.tcl", "power/instances.tsv", "activity/activity.tcl",
         "activity/run.log", "layout/final.v"]


def copy_run(source, target):
    for part in PARTS:
        (target / part).parent.mkdir(parents=True, exist_ok=True)
        (target / part).symlink_to(source / part)


def replace(target, part, text):
    (target / part).unlink()
    (target / part).write_text(text)


def truncated_instances(source, target):
    lines = (source / "power/instances.tsv").read_text().splitlines(keepends=True)
    middle = len(lines) // 2
    replace(target, "power/instances.tsv", "".join(lines[:middle]) + lines[middle][:20])


def figure_missing(source, target):
    report = json.loads((source / "report.json").read_text())
    del report["figures"]["clock_power_mw"]
    replace(target, "report.json", json.dumps(report))


def activity_garbled(source, target):
    lines = (source / "activity/activity.tcl").read_text().splitlines(keepends=True)
    lines[3] = lines[3].replace("{", "(", 1)
    replace(target, "activity/activity.tcl", "".join(lines))


def activity_cut(source, target):
    lines = (source / "activity/activity.tcl").read_text().splitlines(keepends=True)
    replace(target, "activity/activity.tcl", "".join(lines[:-3]))


def netlist_missing(source, target):
    (target / "layout/final.v").unlink()


def netlist_cell_dropped(source, target):
    text = (source / "layout/final.v").read_text()
    start = text.index("\n sg13g2_", text.index(");\n"))
    end = text.index(";\n", start)
    replace(target, "layout/final.v", text[:start] + text[end + 1:])


CASES = [truncated_instances, figure_missing, activity_garbled, activity_cut, netlist_missing,
         netlist_cell_dropped]


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("partition", "top"):
        print("usage: bad_inputs.py RUN_FOLDER partition|top", file=sys.stderr)
        return 2
    source, level = Path(sys.argv[1]).resolve(), sys.argv[2]
    missed = 0
    with tempfile.TemporaryDirectory() as work:
        for case in CASES:
            target = Path(work) / case.__name__
            copy_run(source, target)
            case(source, target)
            run = subprocess.run([sys.executable, str(SCRIPT), str(target), level],
                                 capture_output=True, text=True)
            message = run.stderr.strip().splitlines()[-1] if run.stderr.strip() else ""
            stopped = run.returncode == 1 and message.startswith("power_breakdown: error:")
            missed += not stopped
            print(f"{'PASS' if stopped else 'FAIL'} {case.__name__}: exit {run.returncode}, {message}")
    print(f"bad inputs: {len(CASES) - missed} of {len(CASES)} stopped the breakdown")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
