#!/usr/bin/env python3
"""Runs the result table generator on good inputs and then on bad copies of one input at a time, and expects each bad run to fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
GENERATOR = ROOT / "scripts" / "result_tables.py"
COMMIT = "0123abc"
RUNS = ["--partition-run", "R1", "--top-run", "R2", "--flat-run", "R3", "--views-run", "R4", "--bist-run", "R5",
        "--faults-run", "R6"]


def overlay(build, work, relative, change):
    """A build folder of links to the good one, with one file replaced by a changed copy."""
    target = work / "build"
    if target.exists():
        shutil.rmtree(target)
    parts = Path(relative).parts
    source, copy = build, target
    copy.mkdir()
    for depth, part in enumerate(parts):
        for entry in source.iterdir():
            if entry.name != part:
                (copy / entry.name).symlink_to(entry)
        source, copy = source / part, copy / part
        if depth < len(parts) - 1:
            copy.mkdir()
    text = source.read_bytes()
    changed = change(text)
    if changed == text:
        raise SystemExit(f"bad_inputs: the change to {relative} changed nothing")
    copy.write_bytes(changed)
    return target


def good_faults_log():
    lines = ["FAULT RUN clean sram=-1 map=000000000000000000 PASS"]
    for sram in range(18):
        lines.append(f"FAULT RUN stuck sram={sram} map={format(1 << sram, '018b')} PASS")
    return "\n".join(lines) + "\n"


def run(arguments, build, views, work, label, expected, runs_table=None, faults_log=None, bist_log=None):
    command = [sys.executable, str(GENERATOR), "--commit", COMMIT, *RUNS, "--build", str(build), "--views", str(views),
               "--runs-table", str(runs_table or work / "runs.csv"), "--faults-log", str(faults_log or work / "faults.log"),
               "--out", str(work / "out")]
    if bist_log:
        command += ["--bist-log", str(bist_log)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if expected is None:
        passed = result.returncode == 0
        print(f"{label}: exit {result.returncode}, {'passed as expected' if passed else 'FAILED'}")
    else:
        passed = result.returncode != 0 and re.search(expected, result.stdout) is not None
        print(f"{label}: exit {result.returncode}, {'failed as expected' if passed else 'NOT CAUGHT'}")
    for line in result.stdout.splitlines():
        if "FAIL" in line or expected is None:
            print(f"    {line}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--views", default=str(ROOT / "views" / "dill_cfar"))
    arguments = parser.parse_args()
    build, views = Path(arguments.build).resolve(), Path(arguments.views).resolve()
    for path in [build / "signoff" / "dill_cfar.full" / "report.json", views / "dill_cfar_func_bist_slow.lib"]:
        if not path.is_file():
            print(f"bad_inputs: missing {path}")
            return 1

    # The work folder lies under the repository's build folder, since the generator names its inputs
    # from the repository's root
    (ROOT / "build").mkdir(exist_ok=True)
    with tempfile.TemporaryDirectory(dir=ROOT / "build", prefix="result_tables_bad_") as folder:
        work = ROOT / "build" / Path(folder).name
        (work / "runs.csv").write_text("run,commit,level,stage reached\n" +
                                       "".join(f"R{index},{COMMIT},both,test\n" for index in range(1, 7)))
        (work / "faults.log").write_text(good_faults_log())
        results = [run(arguments, build, views, work, "good inputs", None)]

        def replace(old, new, count=1):
            def change(text):
                pattern = re.compile(old.encode(), re.MULTILINE)
                return pattern.sub(new.encode(), text, count=count)
            return change

        cases = [
            ("report without its clocks check", "signoff/dill_cfar.full/report.json",
             replace(r'"clocks": \{', '"clocks_gone": {'), r"has no check 'clocks'"),
            ("timing session without its worst setup line", "signoff/cfar_partition.full/timing/func/slow_1p08V_125C/sta.tsv",
             replace(r"^worst\tmax\t.*\n", ""), r"no worst max slack"),
            ("timing report whose slack line is garbled", "signoff/dill_cfar.full/timing/shift/fast_1p32V_m40C/hold.rpt",
             replace(r"slack \(MET\)", "slack (M?T)"), r"a path without one slack line"),
            ("flat summary with a setup line cut short", "own_checks/flat_timing/bist_fast.txt",
             replace(r"(flat_timing bist/fast setup: WNS [-0-9.]+ ns),.*$", r"\1"), r"unparsed line"),
            ("flat port table without a partition's latency", "own_checks/flat_timing/shift_slow_ports.csv",
             replace(r"^u_part2/clk,clock,,latency_late,.*\n", ""), r"no latency of u_part2/clk"),
            ("DEF that the sign-off run did not read", "dill_cfar/7_eco.def",
             replace(r"^DESIGN dill_cfar ;", "DESIGN dill_cfar ;\n# changed"), r"is not the layout that the sign-off run"),
            ("tap list with a tap off its strap", "dill_cfar/2_pdn.taps",
             replace(r"\[\"TopMetal2\", 268\.56, 2177\.79\]", '["TopMetal2", 268.56, 2170.00]'), r"lies on no TopMetal2 strap"),
            ("gate-level bist log without its pass line", "signoff/dill_cfar.full/gatesim/final/run.test=bist.seed2.log",
             replace(r"^BENCH PASS$", "BENCH FAIL"), r"run\.test=bist\.seed2\.log did not pass"),
            ("BIST probe log without the result at the core", "sim/bist_timing/sim.log",
             replace(r"^BIST EVENT core_done .*\n", ""), r"has no core_done"),
            ("views' port check that failed", "views/work/ports/compare_func_bist_fast.csv",
             replace(r"\Z", "FAIL,func: tap_tdo rise late: the view asks 0.0020 ns less\n"), r"the views' port check failed"),
            ("views' port check with a row cut short", "views/work/ports/compare_capture_shift_slow.csv",
             replace(r"^(capture_shift,capture,slow,tap_tdo,output,tap_tck,rise,late),.*$", r"\1"), r"unparsed row"),
        ]
        for label, relative, change, expected in cases:
            bad = overlay(build, work, relative, change)
            results.append(run(arguments, bad, views, work, label, expected))

        bad_views = work / "views"
        bad_views.mkdir()
        for entry in views.iterdir():
            (bad_views / entry.name).symlink_to(entry)
        (bad_views / "dill_cfar_func_bist_typ.lib").unlink()
        text = (views / "dill_cfar_func_bist_typ.lib").read_text()
        (bad_views / "dill_cfar_func_bist_typ.lib").write_text(
            text.replace("timing_type : max_clock_tree_path;", "timing_type : max_clock_tree_path_gone;"))
        results.append(run(arguments, build, bad_views, work, "Liberty view without its clock tree arcs",
                           r"no clock tree arcs on clk"))

        (work / "faults_bad.log").write_text(good_faults_log() + "FAULT RUN stuck sram=3 map=0b1000 PASS\n")
        results.append(run(arguments, build, views, work, "fault log with a map in another notation",
                           r"unparsed line 'FAULT RUN stuck sram=3", faults_log=work / "faults_bad.log"))

        (work / "runs_bad.csv").write_text("run,commit,level,stage reached\n" +
                                           "".join(f"R{index},{COMMIT},both,test\n" for index in range(1, 6)))
        results.append(run(arguments, build, views, work, "run table without the fault run", r"run R6 \(faults\) is not in",
                           runs_table=work / "runs_bad.csv"))

    caught = sum(results[1:])
    print(f"result_tables bad inputs: good inputs {'passed' if results[0] else 'FAILED'}, "
          f"{caught} of {len(results) - 1} bad inputs caught")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
