#!/usr/bin/env python3
"""Bad inputs of the peak window's checks, each of which must fail. Needs the results of make ir."""

import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PEAK = os.path.join(ROOT, "build", "peak_window")
FLAT_IR = os.path.join(ROOT, "build", "own_checks", "flat_ir")
COPIES = ["u_part0", "u_part1", "u_part2", "u_part3"]
FACTOR = 12.0

GOOD_VCD = """$timescale 1ps $end
$scope module tb $end
$var wire 1 ! clk $end
$scope module dut $end
$var wire 1 ! clk $end
$var wire 4 " bus [3:0] $end
$var wire 1 !! flag $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
0!
b0000 "
x!!
$end
#3200
1!
b0101 "
0!!
#6400
0!
#9600
1!
b1010 "
1!!
#12800
0!
#14400
"""
# Toggles of dut's nets in cycles of 6400 ps from 1600 ps: clk twice a cycle, bus 2 then 4 bits,
# flag's x to 0 not at all and 0 to 1 once. Weighted, each bus bit by its own power of two.
GOOD_COUNTS = [2 + 2, 2 + 4 + 1]
WEIGHTS = "net\tcap_ff\nclk\t2.0\nbus[3]\t8\nbus[2]\t4\nbus[1]\t2\nbus[0]\t1\nflag\t0.5\n"
GOOD_WEIGHTED = [2 * 2.0 + 4 + 1, 2 * 2.0 + 8 + 4 + 2 + 1 + 0.5]

checks = []


def check(name, passed, detail=""):
    checks.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} flat_ir bad peak input: {name}" + (f" ({detail})" if detail else ""))


def reader_cases(work):
    reader = os.path.join(work, "peak_window")
    subprocess.run(["cc", "-O2", "-o", reader, os.path.join(ROOT, "scripts", "peak_window.c")], check=True)

    def run(text, *words):
        path = os.path.join(work, "case.vcd")
        with open(path, "w") as handle:
            handle.write(text)
        return subprocess.run([reader, words[0], path, *words[1:]], capture_output=True, text=True)

    # The good file first, so that the bad ones are seen to fail for their fault alone
    counts = os.path.join(work, "counts.tsv")
    weights = os.path.join(work, "weights.tsv")
    with open(weights, "w") as handle:
        handle.write(WEIGHTS)
    good = run(GOOD_VCD, "count", counts, "6400", "1600", f"dut=tb.dut={weights}")
    found = weighted = []
    if good.returncode == 0:
        with open(counts) as handle:
            rows = [line.split("\t") for line in handle.read().splitlines() if not line.startswith("#")][1:]
        found = [int(row[2]) for row in rows]
        weighted = [float(row[3]) for row in rows]
    check("reader counts a good VCD", good.returncode == 0 and found == GOOD_COUNTS and weighted == GOOD_WEIGHTED,
          f"{found} and {weighted} against {GOOD_COUNTS} and {GOOD_WEIGHTED}")

    # A net without a capacitance leaves its toggles unweighted, which the search must refuse
    with open(weights, "w") as handle:
        handle.write(WEIGHTS.replace("flag\t0.5\n", ""))
    unweighted = run(GOOD_VCD, "count", counts, "6400", "1600", f"dut=tb.dut={weights}")
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import peak_window
    try:
        peak_window.read_cycles(counts, 6400, 1600, ["dut"])
        check("a net without a capacitance fails the search", False, f"reader exit {unweighted.returncode}, read")
    except peak_window.PeakError as error:
        check("a net without a capacitance fails the search", unweighted.returncode == 0, str(error)[-60:])

    clip_dir = os.path.join(work, "clip")
    os.makedirs(clip_dir)
    good_clip = run(GOOD_VCD, "clip", clip_dir, "1600:8000")
    check("reader cuts a window out of a good VCD", good_clip.returncode == 0
          and os.path.exists(os.path.join(clip_dir, "window_1600_8000.vcd")), good_clip.stderr.strip())

    cut = GOOD_VCD.split("$enddefinitions")[0]
    result = run(cut, "count", counts, "6400", "1600", "dut=tb.dut")
    check("a VCD cut off in its header fails", result.returncode != 0, result.stderr.strip())
    result = run(GOOD_VCD + "1?\n", "count", counts, "6400", "1600", "dut=tb.dut")
    check("a change of an unknown identifier fails", result.returncode != 0, result.stderr.strip())
    result = run(GOOD_VCD + "#14500\nnonsense\n", "count", counts, "6400", "1600", "dut=tb.dut")
    check("a line that is no value change fails", result.returncode != 0, result.stderr.strip())
    result = run(GOOD_VCD, "count", counts, "6400", "1600", "dut=tb.dut.u_part9")
    check("a scope that declares nothing fails", result.returncode != 0, result.stderr.strip())
    result = run(GOOD_VCD, "clip", clip_dir, "9600:20000")
    check("a window past the VCD's end fails", result.returncode != 0, result.stderr.strip())


def power_case(work):
    windows = os.path.join(PEAK, "windows")
    vcds = sorted(os.listdir(windows)) if os.path.isdir(windows) else []
    if not vcds:
        check("window power with a scope the VCD lacks fails", False, f"no window VCD in {windows}: run make peak-window")
        return
    env = dict(os.environ, LEVEL="cfar_partition", SCOPE="dill_cfar_tb/dut/u_part9",
               VCDS=os.path.join(windows, vcds[0]), OUT_DIR=os.path.join(work, "power"), TABLE="u_part9.tsv")
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "peak_power.tcl")],
                         env=env, capture_output=True, text=True)
    verdict = [line for line in run.stdout.splitlines() if line.startswith(("PASS peak_power", "FAIL peak_power"))]
    check("window power with a scope the VCD lacks fails", run.returncode != 0 and verdict
          and verdict[0].startswith("FAIL") and "no activity" in verdict[0], verdict[0] if verdict else "no verdict")


def parasitics_case(work):
    env = dict(os.environ, LEVEL="cfar_partition", CAPS_OUT=os.path.join(work, "caps.tsv"),
               SPEF=os.path.join(ROOT, "build", "signoff", "dill_cfar.full", "parasitics", "typ_1p20V_25C.spef"))
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "peak_power.tcl")],
                         env=env, capture_output=True, text=True)
    verdict = [line for line in run.stdout.splitlines() if line.startswith(("PASS peak_power", "FAIL peak_power"))]
    check("the top's parasitics on the partition's netlist fail", run.returncode != 0 and verdict
          and "does not fit" in verdict[0], verdict[0][:160] if verdict else "no verdict")


def signoff_table_case(work):
    # A copy of the build whose partition power table has one instance renamed
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import peak_window
    fake = os.path.join(work, "root")
    table_dir = os.path.join(fake, "build", "signoff", "cfar_partition.full", "power")
    os.makedirs(table_dir)
    os.makedirs(os.path.join(fake, "build", "cfar_partition"))
    os.symlink(os.path.join(ROOT, "build", "cfar_partition", "6_final.v"),
               os.path.join(fake, "build", "cfar_partition", "6_final.v"))
    with open(os.path.join(ROOT, "build", "signoff", "cfar_partition.full", "power", "instances.tsv")) as handle:
        lines = handle.read().splitlines()
    with open(os.path.join(table_dir, "instances.tsv"), "w") as handle:
        # the first logic cell of the table, since fill is not in the netlist
        index = next(number for number, line in enumerate(lines[1:], 1)
                     if not re.search(r"\t\S*(fill|decap)", line))
        name, rest = lines[index].split("\t", 1)
        lines[index] = f"{name}_renamed\t{rest}"
        handle.write("\n".join(lines) + "\n")
    peak_window.ROOT = fake
    try:
        peak_window.check_signoff_tables(["cfar_partition"])
        check("a sign-off power table of another layout fails", False, "passed")
    except peak_window.PeakError as error:
        check("a sign-off power table of another layout fails", "1 of the" in str(error), str(error)[-80:])
    finally:
        peak_window.ROOT = ROOT


def copy_tables(work, name):
    folder = os.path.join(work, name)
    source = os.path.join(PEAK, "power", "peak")
    os.makedirs(folder)
    for table in ["top"] + COPIES:
        shutil.copy(os.path.join(source, f"{table}.tsv"), folder)
    return folder


def flat_ir(folder, out):
    env = dict(os.environ, CASE="peak", PEAK_POWER_DIR=folder, FLAT_IR_DIR=out)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "flat_ir.tcl")],
                         env=env, capture_output=True, text=True)
    return run.returncode, [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]


def flat_ir_cases(work):
    if not os.path.exists(os.path.join(PEAK, "power", "peak", "top.tsv")):
        check("flat IR peak cases", False, "no peak window power: run make peak-window")
        return

    folder = copy_tables(work, "missing")
    os.remove(os.path.join(folder, "u_part2.tsv"))
    code, lines = flat_ir(folder, os.path.join(work, "out_missing"))
    check("a partition copy without its table fails", code != 0 and any("u_part2.tsv is missing" in line for line in lines),
          lines[-1] if lines else "")

    folder = copy_tables(work, "unreadable")
    with open(os.path.join(folder, "u_part1.tsv"), "a") as handle:
        handle.write("extra_instance\tsg13g2_inv_1\t1e-6\t1e-6\t0\tnot-a-number\n")
    code, lines = flat_ir(folder, os.path.join(work, "out_unreadable"))
    check("a power row that can't be read fails", code != 0 and any("has no power" in line for line in lines),
          lines[-1] if lines else "")

    # Every instance at FACTOR times its window power, so the drop goes well over 2%
    folder = copy_tables(work, "scaled")
    for table in ["top"] + COPIES:
        path = os.path.join(folder, f"{table}.tsv")
        with open(path) as handle:
            header, *rows = handle.read().splitlines()
        columns = header.split("\t")
        scaled = [header]
        for row in rows:
            fields = row.split("\t")
            for index, name in enumerate(columns):
                if name.endswith("_w"):
                    fields[index] = repr(float(fields[index]) * FACTOR)
            scaled.append("\t".join(fields))
        with open(path, "w") as handle:
            handle.write("\n".join(scaled) + "\n")
    code, lines = flat_ir(folder, os.path.join(work, "out_scaled"))
    drops = [line for line in lines if line.startswith(("FAIL flat_ir peak VDD: drop", "FAIL flat_ir peak VSS: drop"))]
    check(f"the window power at {FACTOR:g} times fails both rails", code != 0 and len(drops) == 2,
          f"{len(drops)} of 2 drop items failed")


def report_case(work):
    summaries = os.path.join(work, "flat_ir")
    os.makedirs(summaries)
    for case in ("func", "shift", "peak"):
        source = os.path.join(FLAT_IR, f"{case}.txt")
        if not os.path.exists(source):
            check("a report with a rail missing fails", False, f"{source} is missing: run make ir")
            return
        with open(source) as handle:
            lines = handle.read().splitlines()
        if case == "peak":
            lines = [line for line in lines if " VSS: drop " not in line]
        with open(os.path.join(summaries, f"{case}.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "ir_report.py"), "--flat-ir", summaries,
                          "--peak", PEAK, "--results", os.path.join(work, "results.inc"), "--image-dir", work],
                         capture_output=True, text=True)
    check("a report with a rail missing fails", run.returncode != 0 and "FAIL" in run.stdout
          and not os.path.exists(os.path.join(work, "results.inc")), run.stdout.strip())


def main():
    with tempfile.TemporaryDirectory(prefix="flat_ir_peak_bad_") as work:
        reader_cases(work)
        power_case(work)
        parasitics_case(work)
        signoff_table_case(work)
        report_case(work)
        flat_ir_cases(work)
    failed = checks.count(False)
    print(f"{'PASS' if not failed else 'FAIL'} flat_ir bad peak inputs: {len(checks) - failed} of {len(checks)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
