#!/usr/bin/env python3
"""Makes bad hand-off constraints from good ones and expects their slack check to fail them."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run(command, environment=None):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=environment, cwd=ROOT)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default=os.path.join(ROOT, "build/views/work/sdc/func_slow"),
                        help="a good run of make views, named MODE_CORNER")
    parser.add_argument("--sdc-dir", default=os.path.join(ROOT, "build/views/dill_cfar"))
    parser.add_argument("--abstract-dir", default=os.path.join(ROOT, "build/cfar_partition/abstract"))
    parser.add_argument("--def", dest="layout", default=os.path.join(ROOT, "build/dill_cfar/7_eco.def"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/views/work/bad_inputs"))
    args = parser.parse_args()

    name = os.path.basename(os.path.normpath(args.run))
    mode, corner = name.rsplit("_", 1)
    good_sdc = os.path.join(args.sdc_dir, f"dill_cfar_{name}.sdc")
    spef = os.path.join(args.sdc_dir, f"dill_cfar_{corner}.spef")
    for path in (good_sdc, spef, args.layout, os.path.join(args.run, "committed", "ports.tsv"),
                 os.path.join(args.run, "handoff", "ports.tsv")):
        if not os.path.isfile(path):
            print(f"bad_inputs: missing {path}")
            return 1
    shutil.rmtree(args.work, ignore_errors=True)
    with open(good_sdc) as handle:
        good = handle.read()
    compare = [sys.executable, os.path.join(ROOT, "scripts/handoff_sdc.py"), "compare"]
    cases = []

    def copy_run(label, sdc_text, retime):
        folder = os.path.join(args.work, label, name)
        os.makedirs(folder)
        shutil.copytree(os.path.join(args.run, "committed"), os.path.join(folder, "committed"))
        sdc_dir = os.path.join(args.work, label)
        sdc = os.path.join(sdc_dir, f"dill_cfar_{name}.sdc")
        with open(sdc, "w") as handle:
            handle.write(sdc_text)
        if retime:
            environment = dict(os.environ, CORNER=corner, ABSTRACT_DIR=args.abstract_dir, DEF=args.layout,
                               SPEF=spef, SDC=sdc, OUT=os.path.join(folder, "handoff"))
            status, output = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                  os.path.join(ROOT, "scripts/handoff_timing.tcl")], environment)
            if status != 0:
                raise SystemExit(f"bad_inputs: timing of {sdc} failed: {output.strip()[-300:]}")
        else:
            shutil.copytree(os.path.join(args.run, "handoff"), os.path.join(folder, "handoff"))
        return folder, sdc_dir

    # Good run passes
    cases.append(("good hand-off constraints", compare + [args.run, "--sdc-dir", args.sdc_dir], True, []))

    # One figure 0.1 ns off: the magnitude inputs' setup budget
    match = re.search(r"^(set_input_delay -clock \S+ -max )([0-9.]+)( \$magnitude_in)$", good, re.MULTILINE)
    if not match:
        print(f"bad_inputs: {good_sdc} has no setup figure for the magnitude inputs")
        return 1
    moved = good[:match.start(2)] + f"{float(match.group(2)) + 0.1:.4f}" + good[match.end(2):]
    folder, sdc_dir = copy_run("figure_off", moved, True)
    cases.append(("magnitude input figure 0.1 ns late", compare + [folder, "--sdc-dir", sdc_dir], False,
                  ["  mag_tdata"]))

    # The helper still sourced
    anchor = good.index("# Drivers and loads")
    sourced = good[:anchor] + "source /opt/signoff/sdc.tcl\n" + good[anchor:]
    folder, sdc_dir = copy_run("helper_sourced", sourced, False)
    cases.append(("hand-off constraints that source the helper", compare + [folder, "--sdc-dir", sdc_dir], False,
                  ["  " + sdc_dir]))

    # A timer message that the reader does not know, among the endpoints; only STA-1010 (two clocks
    # without a common period) is passed over
    folder, sdc_dir = copy_run("unknown_message", good, False)
    with open(os.path.join(folder, "committed", "setup.end"), "a") as handle:
        handle.write("[WARNING STA-1554] an unexpected message.\n")
    cases.append(("an unknown timer message among the endpoints", compare + [folder, "--sdc-dir", sdc_dir], False,
                  ["  could not compare"]))

    missed = 0
    for label, command, should_pass, expected in cases:
        status, output = run(command)
        lines = output.splitlines()
        found = all(any(line.startswith(item) for line in lines) for item in expected)
        good_case = status == 0 if should_pass else status != 0 and found
        missed += not good_case
        shown = [line.strip() for line in lines if any(line.startswith(item) for item in expected)][:2]
        verdict = ("passes" if status == 0 else "fails") + (": " + " | ".join(shown) if shown else "")
        print(f"{'ok' if good_case else 'WRONG'} {label}: {verdict}")
    print("bad inputs:", "every bad input failed, every good one passed" if not missed else f"{missed} cases wrong")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
