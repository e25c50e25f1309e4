#!/usr/bin/env python3
"""Runs the LEF drop-in check on spoiled copies of release 1.2's LEF, which must fail, and on copies with moved antenna figures, which must pass."""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "lef_dropin")
REFERENCE = os.path.join(HERE, "release_1_2.lef")
RELEASE_1_1 = os.path.join(HERE, "release_1_1.lef")


def check(lef, reference=REFERENCE, report=None):
    command = [sys.executable, os.path.join(ROOT, "scripts", "lef_dropin.py"), lef, "--reference", reference,
               "--macro", "dill_cfar"] + (["--report", report] if report else [])
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def rows(output):
    lines = output.splitlines()
    rules = [index for index, line in enumerate(lines) if line.startswith("=")]
    return {tuple(line.split()) for line in lines[rules[1] + 1:rules[2]]} if len(rules) == 3 else set()


def replace_once(text, old, new):
    if old not in text:
        raise SystemExit(f"bad_inputs: {old!r} is not in release 1.2's LEF, so the case cannot be built")
    return text.replace(old, new, 1)


def main():
    text = open(REFERENCE).read()
    pins = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M))
    by_name = {pin.group(1): pin.group(0) for pin in pins}
    obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.S | re.M).group(0)
    via = re.search(r"^VIA (\S+)\n.*?^END \1\n", text, re.S | re.M).group(0)

    # Bad inputs
    bad = []
    bad.append(("a pin removed", text.replace(pins[5].group(0), "", 1), f"FAIL lef_dropin pins: 118 pins against 119, 1 missing ({pins[5].group(1)})"))
    extra = pins[6].group(0).replace(f"PIN {pins[6].group(1)}\n", "PIN spare_in\n", 1).replace(f"END {pins[6].group(1)}\n", "END spare_in\n", 1)
    bad.append(("a pin added", text.replace(pins[6].group(0), pins[6].group(0) + extra, 1), "1 not in the reference (spare_in)"))
    swapped = text[:pins[3].start()] + pins[4].group(0) + pins[3].group(0) + text[pins[4].end():]
    bad.append(("two pins swapped in order", swapped, "FAIL lef_dropin pin order"))
    moved = re.sub(r"(RECT\s+)(\S+)", lambda m: m.group(1) + f"{float(m.group(2)) + 0.48:g}", pins[5].group(0), count=1)
    bad.append(("a pin shape moved by one track", text.replace(pins[5].group(0), moved, 1), f"FAIL lef_dropin pin shapes: 1 pins differ in direction, use, layer, rectangle or via ({pins[5].group(1)})"))
    changed = replace_once(obstruction, "LAYER Metal3 ;\n     RECT  0 0 2685.6 2237.76 ;", "LAYER Metal3 ;\n     RECT  0 0 2685.6 2200 ;")
    bad.append(("an obstruction changed", text.replace(obstruction, changed, 1), "FAIL lef_dropin obstructions"))
    bad.append(("the size changed", replace_once(text, "SIZE 2685.6 BY 2237.76 ;", "SIZE 2685.12 BY 2237.76 ;"), "FAIL lef_dropin size"))
    bad.append(("a via definition changed", text.replace(via, replace_once(via, "ROWCOL 1 10 ;", "ROWCOL 1 9 ;"), 1), "FAIL lef_dropin via definitions"))
    bad.append(("a file cut after a whole line", text[:text.rindex("\n", 0, len(text) // 2) + 1], "so it is truncated"))
    bad.append(("a file cut inside a line", text[:text.rindex("\n", 0, len(text) // 2) + 12], "unparsable line"))
    bad.append(("an unparsable ANTENNA number", replace_once(text, "ANTENNAPARTIALMETALAREA 30.270000 LAYER Metal5 ;", "ANTENNAPARTIALMETALAREA 30.27O000 LAYER Metal5 ;"), "'30.27O000' is not a number"))
    bad.append(("an unparsable shape line", replace_once(text, "     RECT  0 0 2685.6 2237.76 ;", "     RECT  0 0 2685.6 ;"), "unparsable line 'RECT 0 0 2685.6 ;'"))

    # Good input with moved antenna figures
    good = replace_once(text, "ANTENNAPARTIALMETALAREA 30.270000 LAYER Metal5 ;", "ANTENNAPARTIALMETALAREA 31.500000 LAYER Metal5 ;")
    added = replace_once(by_name["det_tdata[0]"], "    ANTENNADIFFAREA", "    ANTENNAPARTIALMETALAREA 2.000000 LAYER Metal3 ;\n    ANTENNADIFFAREA")
    removed = replace_once(by_name["det_tdata[10]"], "    ANTENNAPARTIALMETALAREA 4.493000 LAYER Metal3 ;\n", "")
    good = good.replace(by_name["det_tdata[0]"], added, 1).replace(by_name["det_tdata[10]"], removed, 1)
    expected_rows = {
        ("clk", "ANTENNAPARTIALMETALAREA", "Metal5", "30.270000", "31.500000", "+1.230000"),
        ("det_tdata[0]", "ANTENNAPARTIALMETALAREA", "Metal3", "-", "2.000000", "+2.000000"),
        ("det_tdata[10]", "ANTENNAPARTIALMETALAREA", "Metal3", "4.493000", "-", "-4.493000"),
    }
    expected_summary = ("REPORT lef_dropin antenna figures: 3 of 119 pins moved, 3 figures (1 changed, 1 added, 1 removed); "
                        "largest change clk ANTENNAPARTIALMETALAREA Metal5 30.270000 -> 31.500000 (+1.230000, +4.1%)")

    missed = 0
    with tempfile.TemporaryDirectory() as work:
        path = os.path.join(work, "dill_cfar.lef")

        open(path, "w").write(text)
        code, output = check(path)
        ok = code == 0 and "REPORT lef_dropin antenna figures: 0 of 119 pins moved" in output and "FAIL" not in output
        print(f"an equal copy: exit {code}, {'passes with no moves' if ok else 'WRONG'}")
        missed += not ok

        for label, lef, expected in bad:
            open(path, "w").write(lef)
            code, output = check(path)
            caught = code != 0 and expected in output and "lef_dropin: FAIL" in output
            print(f"{label}: exit {code}, {'failed as expected' if caught else 'NOT CAUGHT'}")
            missed += not caught
            if not caught:
                print(output)

        code, output = check(os.path.join(work, "absent.lef"))
        caught = code != 0 and "FAIL lef_dropin read" in output and "absent.lef" in output
        print(f"a missing file: exit {code}, {'failed as expected' if caught else 'NOT CAUGHT'}")
        missed += not caught

        open(path, "w").write(good)
        report = os.path.join(work, "lef_dropin.rst")
        code, output = check(path, report=report)
        written = open(report).read() if os.path.exists(report) else ""
        ok = (code == 0 and "FAIL" not in output and rows(output) == expected_rows and expected_summary in output
              and written.strip() == output.strip())
        print(f"three antenna figures moved: exit {code}, {'passes and reports them' if ok else 'WRONG'}")
        missed += not ok
        if not ok:
            print(output)

        code, output = check(REFERENCE, reference=RELEASE_1_1)
        ok = code == 0 and "FAIL" not in output and "antenna figures: 59 of 119 pins moved" in output
        print(f"release 1.2 against release 1.1: exit {code}, {'passes, 59 of 119 pins moved' if ok else 'WRONG'}")
        missed += not ok

    print("bad_inputs: every bad input failed, the good ones passed" if not missed else f"bad_inputs: {missed} cases wrong")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
