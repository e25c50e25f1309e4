#!/usr/bin/env python3
"""Power of the busiest 20-cycle windows of the workload on the routed netlists of both levels.

The simulator is the command in --simulator (default tools/gatesim.sh), because its own options stay
in tools/.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "dill_cfar"
PARTITION = "cfar_partition"
BENCH_TOP = "dill_cfar_tb"
DUT_SCOPE = f"{BENCH_TOP}.dut"
WINDOW_CYCLES = 20
CANDIDATES = 8
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# Nets of the VCD that the timer doesn't name, as a share of all, above which the weights are wrong
UNWEIGHTED_LIMIT = 0.005


class PeakError(Exception):
    pass



def final_netlist(level):
    """The last layout's netlist: the top's ECO round, the partition's final stage."""
    return os.path.join(ROOT, "build", level, "7_eco.v" if level == TOP else "6_final.v")

def log(text):
    print(text, flush=True)


def design_settings():
    with open(os.path.join(ROOT, "designs", f"{TOP}.json")) as handle:
        design = json.load(handle)
    period_ns = float(design["clocks"][0]["period_ns"])
    bench = design["bench"]
    runs = [run for run in bench["plusargs"] if "workload" in run]
    if len(runs) != 1:
        raise PeakError(f"the design description has {len(runs)} workload runs, not one")
    plusargs = runs[0].split() + [f"+period_ns={period_ns:g}"]
    return period_ns, plusargs, [os.path.join(ROOT, path) for path in bench["files"]]


def partition_copies(netlist):
    with open(netlist) as handle:
        copies = re.findall(rf"^\s*{PARTITION}\s+(\S+)\s*\(", handle.read(), re.M)
    if not copies:
        raise PeakError(f"{netlist} holds no instance of {PARTITION}")
    return sorted(copies)


def write_file_list(file_list, bench_files):
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = [os.path.join(cells, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    files += [os.path.join(cells, "sg13g2_sram", "verilog", name) for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_256x48_c2_bm_bist.v")]
    files += [final_netlist(PARTITION), final_netlist(TOP)]
    files += bench_files
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise PeakError(f"{missing[0]} is missing")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n" + "\n".join(files) + "\n")


def timer(env, log_path):
    """One timer session of scripts/peak_power.tcl; its verdict lines, all of which must pass."""
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "peak_power.tcl")],
                         env=dict(os.environ, **env), capture_output=True, text=True)
    with open(log_path, "w") as handle:
        handle.write(run.stdout + run.stderr)
    verdicts = [line for line in run.stdout.splitlines() if line.startswith(("PASS peak_power", "FAIL peak_power"))]
    failed = [line for line in verdicts if line.startswith("FAIL")]
    if run.returncode != 0 or failed or not verdicts:
        raise PeakError(failed[0] if failed else f"the timer session failed (exit {run.returncode}), see {log_path}")
    return verdicts


def simulate_into(simulator, file_list, vcd_consumer, end_ns, plusargs, log_path):
    """Runs the simulator into a named pipe that the consumer reads; both must succeed."""
    pipe = os.path.join(os.path.dirname(log_path), "vcd.pipe")
    if os.path.exists(pipe):
        os.remove(pipe)
    os.mkfifo(pipe)
    started = time.time()
    with open(log_path + ".reader", "w") as reader_log:
        consumer = subprocess.Popen(vcd_consumer(pipe), stdout=reader_log, stderr=subprocess.STDOUT)
        with open(log_path, "w") as sim_log:
            sim = subprocess.run(simulator + [file_list, BENCH_TOP, pipe, end_ns] + plusargs, cwd=ROOT,
                                 stdout=sim_log, stderr=subprocess.STDOUT)
        # A simulator that never opened the pipe leaves the reader waiting on it
        if consumer.poll() is None and sim.returncode != 0:
            with open(pipe, "w"):
                pass
        consumer.wait()
    os.remove(pipe)
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    with open(log_path + ".reader", errors="replace") as handle:
        reader_text = handle.read().strip()
    if consumer.returncode != 0:
        raise PeakError(f"the VCD reader failed: {reader_text}")
    if sim.returncode != 0:
        raise PeakError(f"the simulation failed (exit {sim.returncode}), see {log_path}")
    bad = [line for line in lines if line.startswith(("ERROR", "BENCH FAIL"))]
    if bad:
        raise PeakError(f"the bench reported {bad[0]!r}, see {log_path}")
    ended = [line for line in lines if line.startswith("gatesim ended ")]
    if not ended:
        raise PeakError(f"the simulation log has no end line, see {log_path}")
    return lines, ended[-1].split()[2:], time.time() - started


def read_cycles(path, period_ps, offset_ps, groups):
    """Toggles and capacitance-weighted toggles of each level in each cycle."""
    with open(path) as handle:
        first = handle.readline().split()
        second = handle.readline().split()
        third = handle.readline().split()
        header = handle.readline().rstrip("\n").split("\t")
    fields = dict(zip(first[1::2], first[2::2]))
    if fields.get("timescale") != "1ps":
        raise PeakError(f"{path}: the VCD's time scale is {fields.get('timescale')}, not 1ps")
    if int(fields.get("period", 0)) != period_ps or int(fields.get("offset", -1)) != offset_ps:
        raise PeakError(f"{path}: period or offset differ from the run's")
    if header[2:] != groups + [f"{group}_weighted" for group in groups]:
        raise PeakError(f"{path}: columns {header[2:]} differ from the levels {groups}")
    variables = {key: int(value) for key, value in (item.split("=") for item in second[2:])}
    unweighted = {key: int(value) for key, value in (item.split("=") for item in third[2:])}
    for group in groups:
        if not 0 <= unweighted[group] <= UNWEIGHTED_LIMIT * variables[group]:
            raise PeakError(f"{path}: {unweighted[group]} of {group}'s {variables[group]} nets have no capacitance")
    table = numpy.loadtxt(path, delimiter="\t", skiprows=4, ndmin=2)
    if table.shape[0] < WINDOW_CYCLES or table.shape[1] != 2 + 2 * len(groups):
        raise PeakError(f"{path}: {table.shape[0]} cycles, too few for one window")
    if not (table[:, 0] == numpy.arange(table.shape[0])).all():
        raise PeakError(f"{path}: cycles are missing")
    counts = table[:, 2:2 + len(groups)]
    weighted = table[:, 2 + len(groups):]
    return int(fields["end"]), variables, unweighted, counts, weighted


def window_sums(per_cycle):
    running = numpy.concatenate(([0.0], numpy.cumsum(per_cycle)))
    return running[WINDOW_CYCLES:] - running[:-WINDOW_CYCLES]


def busiest(sums):
    """The busiest windows that don't overlap one another, best first."""
    chosen = []
    for start in numpy.argsort(-sums, kind="stable"):
        if all(abs(int(start) - other) >= WINDOW_CYCLES for other in chosen):
            chosen.append(int(start))
            if len(chosen) == CANDIDATES:
                break
    return chosen


def read_total(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise PeakError(f"{path} has the header {header}")
        total = 0.0
        rows = 0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise PeakError(f"{path} line {number} can't be read")
            total += float(fields[-1])
            rows += 1
    if rows == 0 or not total > 0.0:
        raise PeakError(f"{path} holds no power")
    return total


def check_signoff_tables(levels):
    """The sign-off runs must be of these layouts: each netlist instance in its level's power table."""
    for level in levels:
        with open(final_netlist(level)) as handle:
            instances = {name.replace("\\", "") for cell, name in
                         re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\?\S+)\s*\(", handle.read(), re.M) if cell != "module"}
        table = os.path.join(ROOT, "build", "signoff", f"{level}.full", "power", "instances.tsv")
        try:
            with open(table) as handle:
                rows = {line.split("\t", 1)[0] for line in handle.read().splitlines()[1:]}
        except OSError as error:
            raise PeakError(f"the sign-off power table can't be read: {error}")
        missing = sorted(instances - rows)
        if not instances or missing:
            raise PeakError(f"{table} is of another layout: {len(missing)} of the {len(instances)} instances of"
                            f" {os.path.relpath(final_netlist(level), ROOT)} are not in it (first {', '.join(missing[:3])})")


def signoff_power_mw():
    path = os.path.join(ROOT, "build", "signoff", f"{TOP}.full", "report.json")
    try:
        with open(path) as handle:
            value = json.load(handle)["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        raise PeakError(f"the sign-off power figure can't be read from {path}: {error}")
    if not value > 0:
        raise PeakError(f"{path} gives a power of {value} mW")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "peak_window"))
    parser.add_argument("--simulator", default=os.path.join(ROOT, "tools", "gatesim.sh"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--until-ns", type=float, default=None,
                        help="search only the stretch up to this time instead of the whole workload")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    simulator = args.simulator.split()
    summary_lines = []

    def result(verdict, text):
        line = f"{verdict} peak_window {text}"
        log(line)
        summary_lines.append(line)

    os.makedirs(out, exist_ok=True)
    summary_path = os.path.join(out, "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)
    try:
        period_ns, plusargs, bench_files = design_settings()
        period_ps = round(period_ns * 1000)
        # Cycle k starts a quarter period before its rising edge and ends a quarter period after its
        # falling edge. The bench's inputs, ring clock and TAP clock never change at those times.
        offset_ps = period_ps // 4
        copies = partition_copies(final_netlist(TOP))
        check_signoff_tables([TOP, PARTITION])
        groups = ["top"] + copies
        file_list = os.path.join(out, "files.f")
        write_file_list(file_list, bench_files)
        reader = os.path.join(out, "peak_window")
        subprocess.run(["cc", "-O2", "-o", reader, os.path.join(ROOT, "scripts", "peak_window.c")], check=True)

        # Net capacitances, which weigh each net's toggles
        caps = {level: os.path.join(out, f"caps_{level}.tsv") for level in (TOP, PARTITION)}
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            list(pool.map(lambda level: timer({"LEVEL": level, "CAPS_OUT": caps[level]}, caps[level] + ".log"), caps))
        scopes = [f"top={DUT_SCOPE}={caps[TOP]}"] + [f"{copy}={DUT_SCOPE}.{copy}={caps[PARTITION]}" for copy in copies]

        # Toggles per cycle over the whole workload
        cycles_path = os.path.join(out, "cycles.tsv")
        lines, ended, seconds = simulate_into(
            simulator, file_list,
            lambda pipe: [reader, "count", pipe, cycles_path, str(period_ps), str(offset_ps)] + scopes,
            "-" if args.until_ns is None else f"{args.until_ns:.3f}", plusargs, os.path.join(out, "search.log"))
        finish_ps = int(ended[1])
        if args.until_ns is None:
            if ended[0] != "finish" or not any(line == "BENCH PASS" for line in lines[-3:]):
                raise PeakError("the workload run did not end with BENCH PASS")
            figures = [line.split()[-1] for line in lines if line.startswith("FIGURE cycles ")]
            stretch = f"the whole workload run (bench cycles {figures[-1] if figures else 'not printed'}, BENCH PASS)"
        else:
            if ended[0] != "timeout" or finish_ps != round(args.until_ns * 1000):
                raise PeakError(f"the stretch run ended by {' '.join(ended)}, not at {args.until_ns} ns")
            stretch = f"the stretch of the workload run to {args.until_ns / 1000:g} us"
        end_ps, variables, unweighted, counts, weighted = read_cycles(cycles_path, period_ps, offset_ps, groups)
        if end_ps < finish_ps - period_ps:
            raise PeakError(f"the VCD ends at {end_ps} ps, before the run's end at {finish_ps} ps")
        result("PASS", f"search: {len(counts)} cycles of {stretch} on the final netlists in {seconds / 60:.1f}"
               f" minutes, toggles of {sum(variables.values())} nets counted and weighted by their capacitance"
               f" ({sum(unweighted.values())} without one)")

        # The busiest windows by weighted toggles and by toggles, and the median by weighted toggles
        weighted_sums = window_sums(weighted.sum(axis=1))
        toggle_sums = window_sums(counts.sum(axis=1))
        by_weight = busiest(weighted_sums)
        by_toggles = busiest(toggle_sums)
        median = int(numpy.argsort(weighted_sums, kind="stable")[len(weighted_sums) // 2])
        windows = sorted(set(by_weight + by_toggles + [median]))

        # The windows, cut out of a second run that stops after the last of them
        clip_dir = os.path.join(out, "windows")
        shutil.rmtree(clip_dir, ignore_errors=True)
        os.makedirs(clip_dir)
        spans = {start: (offset_ps + start * period_ps, offset_ps + (start + WINDOW_CYCLES) * period_ps)
                 for start in windows}
        end_ns = (max(to for _, to in spans.values()) + 2 * period_ps) / 1000.0
        _, ended, seconds = simulate_into(
            simulator, file_list,
            lambda pipe: [reader, "clip", pipe, clip_dir] + [f"{start}:{to}" for start, to in spans.values()],
            f"{end_ns:.3f}", plusargs, os.path.join(out, "clip.log"))
        vcds = {start: os.path.join(clip_dir, f"window_{span[0]}_{span[1]}.vcd") for start, span in spans.items()}
        for path in vcds.values():
            if not os.path.exists(path) or not os.path.getsize(path):
                raise PeakError(f"{path} is missing or empty")
        result("PASS", f"windows: {len(windows)} windows of {WINDOW_CYCLES} cycles cut out of a second run to"
               f" {end_ns / 1000:.1f} us in {seconds / 60:.1f} minutes")

        # Power of each level over every window, one timer session a level
        power_dir = os.path.join(out, "power")
        shutil.rmtree(power_dir, ignore_errors=True)
        os.makedirs(power_dir)
        scope = DUT_SCOPE.replace(".", "/")
        sessions = [{"LEVEL": TOP, "SCOPE": scope, "TABLE": "top.tsv"}]
        sessions += [{"LEVEL": PARTITION, "SCOPE": f"{scope}/{copy}", "TABLE": f"{copy}.tsv"} for copy in copies]
        common = {"VCDS": " ".join(vcds[start] for start in windows), "OUT_DIR": power_dir, "PERIOD_NS": f"{period_ns:g}"}
        started = time.time()
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            list(pool.map(lambda session: timer(dict(common, **session),
                                                os.path.join(power_dir, session["TABLE"] + ".log")), sessions))
        powers = {}
        for start in windows:
            folder = os.path.join(power_dir, os.path.basename(vcds[start])[:-len(".vcd")])
            powers[start] = [read_total(os.path.join(folder, f"{group}.tsv")) * 1e3 for group in groups]
        result("PASS", f"power: {len(sessions)} timer sessions over {len(windows)} windows in"
               f" {(time.time() - started) / 60:.1f} minutes, every pin annotated from each window")

        # Table of the windows, by power
        peak = max((start for start in windows if start != median), key=lambda start: sum(powers[start]))
        table_path = os.path.join(out, "windows.tsv")
        with open(table_path, "w") as handle:
            handle.write("first_cycle\tfrom_ns\tto_ns\tchosen_by\tweighted_rank\ttoggle_rank\tweighted_toggles_pf"
                         "\ttoggles\t" + "\t".join(f"power_{group}_mw" for group in groups) + "\tpower_mw\n")
            for start in sorted(windows, key=lambda start: -sum(powers[start])):
                reasons = (["capacitance"] if start in by_weight else []) + (["toggles"] if start in by_toggles else []) \
                    + (["median"] if start == median else [])
                handle.write("\t".join([
                    str(start), f"{spans[start][0] / 1000:.1f}", f"{spans[start][1] / 1000:.1f}", ",".join(reasons),
                    str(int((weighted_sums > weighted_sums[start]).sum()) + 1),
                    str(int((toggle_sums > toggle_sums[start]).sum()) + 1),
                    f"{weighted_sums[start] / 1000:.1f}", str(int(toggle_sums[start]))]
                    + [f"{value:.3f}" for value in powers[start]] + [f"{sum(powers[start]):.3f}"]) + "\n")

        # The peak window's tables for the flat IR
        peak_dir = os.path.join(power_dir, "peak")
        shutil.copytree(os.path.join(power_dir, os.path.basename(vcds[peak])[:-len(".vcd")]), peak_dir)
        peak_mw = sum(powers[peak])
        average_mw = signoff_power_mw()
        with open(os.path.join(peak_dir, "window.json"), "w") as handle:
            json.dump({"first_cycle": peak, "from_ns": spans[peak][0] / 1000, "to_ns": spans[peak][1] / 1000,
                       "power_mw": peak_mw, "levels_mw": dict(zip(groups, powers[peak])),
                       "median_mw": sum(powers[median]), "signoff_power_mw": average_mw,
                       "windows": len(weighted_sums)}, handle, indent=1)
        result("NOTE", f"windows of {WINDOW_CYCLES} cycles: {len(weighted_sums)}; weighted toggles busiest"
               f" {weighted_sums.max() / 1000:.1f} pF, median {weighted_sums[median] / 1000:.1f} pF; toggles busiest"
               f" {int(toggle_sums.max())}, mean {toggle_sums.mean():.0f}")
        result("NOTE", f"peak: cycles {peak} to {peak + WINDOW_CYCLES - 1} ({spans[peak][0] / 1000:.1f} to"
               f" {spans[peak][1] / 1000:.1f} ns), {peak_mw:.2f} mW ("
               + ", ".join(f"{group} {value:.2f}" for group, value in zip(groups, powers[peak])) + ")")
        result("NOTE", f"peak against the workload's sign-off power of {average_mw:.2f} mW: {peak_mw / average_mw:.3f}"
               f" times, {peak_mw / (1.25 * average_mw):.3f} of the 1.25 times figure ({1.25 * average_mw:.2f} mW);"
               f" median window {sum(powers[median]):.2f} mW")
        failed = False
    except (PeakError, OSError, subprocess.CalledProcessError, ValueError, IndexError, KeyError) as error:
        result("FAIL", str(error) if isinstance(error, PeakError) else f"{type(error).__name__}: {error}")
        failed = True
    with open(summary_path, "w") as handle:
        handle.write("\n".join(summary_lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
