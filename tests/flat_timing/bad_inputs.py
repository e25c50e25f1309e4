#!/usr/bin/env python3
"""Runs the flat timing script on bad inputs in func at the slow corner and expects each run to fail its item."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")
NET = r"(\\\S+ |[^)\s]+)"
DELAY_CELL = "sg13g2_dlygate4sd3_1"
DELAY_STAGES = 3
SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_DELAY_STAGES = DELAY_STAGES


def delayed_clock(netlist_text, module, master="sg13g2_sdfrbpq_1", pin="CLK", stages=DELAY_STAGES):
    """The module's first instance of the master gets its clock pin through a chain of delay cells."""
    start = re.search(rf"^module {module}\b", netlist_text, re.MULTILINE).start()
    cell = re.compile(rf"^ *{master} (\\\S+ |\S+) *\(", re.MULTILINE)
    match = cell.search(netlist_text, start)
    if not match:
        raise SystemExit(f"bad_inputs: no {master} in module {module}")
    end = netlist_text.index(");", match.end()) + 2
    block = netlist_text[match.start():end]
    clock = re.search(rf"\.{pin}\(\s*" + NET + r"\s*\)", block)
    if not clock:
        raise SystemExit(f"bad_inputs: {match.group(1).strip()} has no {pin} connection")
    source = clock.group(1).strip()
    source = source + " " if source.startswith("\\") else source
    chain = ""
    for stage in range(stages):
        chain += f" wire skew_delay_{stage};\n"
    previous = source
    for stage in range(stages):
        chain += f" {DELAY_CELL} skew_delay_cell_{stage} (.A({previous}), .X(skew_delay_{stage}));\n"
        previous = f"skew_delay_{stage}"
    block = block[:clock.start()] + f".{pin}({previous})" + block[clock.end():]
    return netlist_text[:match.start()] + chain + block + netlist_text[end:], match.group(1).strip().lstrip("\\")


def run(environment, label, expected):
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], env=environment, cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    caught = result.returncode != 0 and re.search(expected, result.stdout, re.MULTILINE)
    lines = "\n".join(line for line in result.stdout.splitlines() if line.startswith("FAIL"))
    return f"{label}: exit {result.returncode}, {'failed as expected' if caught else 'NOT CAUGHT'}\n{lines}\n", caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-netlist", default=os.environ.get(
        "PARTITION_NETLIST", os.path.join(ROOT, "build/cfar_partition/6_final.v")))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/dill_cfar/func.sdc"))
    parser.add_argument("--keep", help="folder to keep the bad inputs and reports in")
    parser.add_argument("--jobs", type=int, default=1, help="timing sessions at once, one thread each")
    arguments = parser.parse_args()
    for path in (arguments.partition_netlist, arguments.sdc):
        if not os.path.isfile(path):
            print(f"bad_inputs: missing {path}")
            return 1

    with tempfile.TemporaryDirectory() as work:
        folder = arguments.keep or work
        os.makedirs(folder, exist_ok=True)
        base = dict(os.environ, MODE="func", CORNER="slow")

        with open(arguments.partition_netlist) as file:
            partition_text = file.read()
        skewed, flop = delayed_clock(partition_text, "cfar_partition")
        skewed_path = os.path.join(folder, "cfar_partition_skewed.v")
        with open(skewed_path, "w") as file:
            file.write(skewed)

        # One line-buffer SRAM clocked late, which only an item over every sink of the hierarchy sees
        late_sram, sram = delayed_clock(partition_text, "cfar_partition", SRAM_MASTER, "A_CLK", SRAM_DELAY_STAGES)
        late_sram_path = os.path.join(folder, "cfar_partition_late_sram.v")
        with open(late_sram_path, "w") as file:
            file.write(late_sram)

        with open(arguments.sdc) as file:
            constraints = file.read()
        # Half the core period, which no layout meets
        match = re.search(r"create_clock -name clk -period ([0-9.]+)\b", constraints)
        if not match:
            print(f"bad_inputs: no clk period in {arguments.sdc}")
            return 1
        tight = constraints[:match.start(1)] + f"{float(match.group(1)) / 2:g}" + constraints[match.end(1):]
        tight_path = os.path.join(folder, "func_half_period.sdc")
        with open(tight_path, "w") as file:
            file.write(tight)

        # Each run has a report folder of its own, since a run writes its joined parasitics there
        cases = [
            (dict(base, PARTITION_SPEF=os.path.join(folder, "missing.spef"),
                  FLAT_TIMING_DIR=os.path.join(folder, "missing")), "partition parasitics missing",
             r"^FAIL flat_timing func/slow inputs: .*missing\.spef is missing"),
            (dict(base, PARTITION_NETLIST=skewed_path, FLAT_TIMING_DIR=os.path.join(folder, "skewed")),
             f"{flop} clocked through {DELAY_STAGES} {DELAY_CELL} in every partition copy",
             r"^FAIL flat_timing func/slow skew clk u_part0 registers: "),
            (dict(base, PARTITION_NETLIST=late_sram_path, FLAT_TIMING_DIR=os.path.join(folder, "late_sram")),
             f"{sram} clocked through {SRAM_DELAY_STAGES} {DELAY_CELL} in every partition copy",
             r"^FAIL flat_timing func/slow skew clk hierarchy registers and SRAMs: "),
            (dict(base, SDC=tight_path, FLAT_TIMING_DIR=os.path.join(folder, "tight")), "clk at half the period",
             r"^FAIL flat_timing func/slow setup: "),
            (dict(base, SDC=tight_path, FLAT_TIMING_DIR=os.path.join(folder, "tight_gates")),
             "clk at half the period, clock-gate enables", r"^FAIL flat_timing func/slow gating setup: "),
        ]
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            outcomes = list(pool.map(lambda case: run(*case), cases))
    failures = 0
    for text, caught in outcomes:
        print(text, end="")
        failures += not caught
    print(f"bad_inputs: all {len(cases)} bad inputs failed as expected" if not failures
          else f"bad_inputs: {failures} bad inputs not caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
