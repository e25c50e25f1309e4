#!/usr/bin/env python3
"""Runs the LEF drop-in check on spoiled copies of release 1.2's and release 2.1's LEFs, which must fail, and on good variants, which must pass."""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "lef_dropin")
REFERENCE = os.path.join(HERE, "release_1_2.lef")
RELEASE_1_1 = os.path.join(HERE, "release_1_1.lef")
RELEASE_2_0 = os.path.join(HERE, "release_2_0.lef")
RELEASE_2_1 = os.path.join(HERE, "release_2_1.lef")
VIEW = os.path.join(ROOT, "views", "dill_cfar", "dill_cfar.lef")

# Release 2.1's outline and the planned one of release 3.0
OLD_WIDTH, OLD_HEIGHT = 2685.6, 2237.76
NEW_WIDTH, NEW_HEIGHT = 2512.8, 2094.12
BAND_SCALE = 0.9
SOUTH_SHIFT = -86.4


def check(lef, reference=REFERENCE, report=None, outline_moved=False):
    command = [sys.executable, os.path.join(ROOT, "scripts", "lef_dropin.py"), lef, "--reference", reference,
               "--macro", "dill_cfar"] + (["--report", report] if report else []) + (["--outline-moved"] if outline_moved else [])
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def rows(output):
    lines = output.splitlines()
    rules = [index for index, line in enumerate(lines) if line.startswith("=")]
    return {tuple(line.split()) for line in lines[rules[1] + 1:rules[2]]} if len(rules) == 3 else set()


def table_rows(output, first_column):
    lines = output.splitlines()
    found = set()
    for index, line in enumerate(lines[:-2]):
        if line.startswith("=") and lines[index + 1].split()[:1] == [first_column] and lines[index + 2].startswith("="):
            end = next(number for number in range(index + 3, len(lines)) if lines[number].startswith("="))
            found |= {tuple(row.split()) for row in lines[index + 3:end]}
    return found


def replace_once(text, old, new, source="release 1.2's LEF"):
    if old not in text:
        raise SystemExit(f"bad_inputs: {old!r} is not in {source}, so the case cannot be built")
    return text.replace(old, new, 1)


def coordinate(value):
    return f"{round(value, 3):.3f}".rstrip("0").rstrip(".")


def move_outline(text):
    # West and east pins keep their order in a band 0.9 times as tall about the new centre line
    def move(match):
        block = match.group(0)
        if "USE SIGNAL ;" not in block:
            return block
        rectangle = re.search(r"RECT  (\S+) (\S+) (\S+) (\S+) ;", block)
        x1, y1, x2, y2 = map(float, rectangle.groups())
        if x1 == 0 or x2 == OLD_WIDTH:
            centre = round(NEW_HEIGHT / 2 + ((y1 + y2) / 2 - OLD_HEIGHT / 2) * BAND_SCALE, 2)
            y1, y2 = centre - (y2 - y1) / 2, centre + (y2 - y1) / 2
            if x2 == OLD_WIDTH:
                x1, x2 = x1 + NEW_WIDTH - OLD_WIDTH, x2 + NEW_WIDTH - OLD_WIDTH
        elif y1 == 0:
            x1, x2 = x1 + SOUTH_SHIFT, x2 + SOUTH_SHIFT
        else:
            raise SystemExit(f"bad_inputs: pin {match.group(1)} is on no edge of release 2.1's LEF")
        moved = "RECT  " + " ".join(coordinate(value) for value in (x1, y1, x2, y2)) + " ;"
        return block.replace(rectangle.group(0), moved, 1)

    text = replace_once(text, f"SIZE {OLD_WIDTH:g} BY {OLD_HEIGHT:g} ;", f"SIZE {NEW_WIDTH:g} BY {NEW_HEIGHT:g} ;", "release 2.1's LEF")
    text = text.replace(f"RECT  0 0 {OLD_WIDTH:g} {OLD_HEIGHT:g} ;", f"RECT  0 0 {NEW_WIDTH:g} {NEW_HEIGHT:g} ;")
    return re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", move, text, flags=re.S | re.M)


def moved_outline_cases(work):
    text = open(RELEASE_2_1).read()
    path = os.path.join(work, "moved.lef")

    # Good input: the planned outline, one VDD strap past the new top edge dropped, one antenna figure moved
    good = move_outline(text)
    good = replace_once(good, "        RECT  10.64 2172.79 2674.96 2182.79 ;\n", "", "release 2.1's LEF")
    good = replace_once(good, "ANTENNAPARTIALMETALAREA 14.251000 LAYER Metal5 ;", "ANTENNAPARTIALMETALAREA 15.000000 LAYER Metal5 ;",
                        "release 2.1's LEF")
    pins = {match.group(1): match.group(0) for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", good, re.S | re.M)}

    def in_pin(name, old, new):
        return good.replace(pins[name], replace_once(pins[name], old, new, f"pin {name}"), 1)

    def rectangle(name):
        return re.search(r"RECT  .* ;", pins[name]).group(0)

    bad = []
    bad.append(("a pin moved to another edge", in_pin("mag_tlast", rectangle("mag_tlast"), "RECT  600 0 600.72 0.2 ;"),
                "FAIL lef_dropin pin edges: 1 of 117 signal pins off their reference edge (mag_tlast west -> south)"))
    first, second = rectangle("mag_tdata[0]"), rectangle("mag_tdata[1]")
    swapped = good.replace(pins["mag_tdata[0]"], pins["mag_tdata[0]"].replace(first, second), 1)
    swapped = swapped.replace(pins["mag_tdata[1]"], pins["mag_tdata[1]"].replace(second, first), 1)
    bad.append(("two pins swapped in order along the west edge", swapped,
                "holds mag_tdata[1], the reference has mag_tdata[0]"))
    bad.append(("a pin removed", good.replace(pins["det_tvalid"], "", 1),
                "FAIL lef_dropin pins: 118 pins against 119, 1 missing (det_tvalid)"))
    bad.append(("a supply pin removed", good.replace(pins["VSS"], "", 1), "FAIL lef_dropin pins: 118 pins against 119, 1 missing (VSS)"))
    extra = pins["ring_in"].replace("PIN ring_in\n", "PIN spare_in\n", 1).replace("END ring_in\n", "END spare_in\n", 1)
    bad.append(("a pin added", good.replace(pins["ring_in"], pins["ring_in"] + extra, 1), "1 not in the reference (spare_in)"))
    bad.append(("a pin's layer changed", in_pin("ring_in", "      LAYER Metal4 ;\n", "      LAYER Metal3 ;\n"),
                "FAIL lef_dropin pin layers: 116 of 117 signal pins on their layers, 1 moved (ring_in Metal4 -> Metal3)"))
    x1, y1, x2, y2 = rectangle("scan_en").split()[1:5]
    bad.append(("a pin's width changed", in_pin("scan_en", rectangle("scan_en"), f"RECT  {x1} {y1} {coordinate(float(x2) + 0.08)} {y2} ;"),
                "FAIL lef_dropin pin shape sizes: 116 signal pins with equal width and height, 1 differ (scan_en 0.2 x 0.72 -> 0.28 x 0.72)"))

    # One grid step (0.005 um) off each edge
    x1, y1, x2, y2 = rectangle("det_tready").split()[1:5]
    inside = f"RECT  {coordinate(float(x1) - 0.005)} {y1} {coordinate(float(x2) - 0.005)} {y2} ;"
    bad.append(("an east pin one grid step inside the outline", in_pin("det_tready", rectangle("det_tready"), inside),
                "(det_tready on no edge)"))
    x1, y1, x2, y2 = rectangle("rst_n").split()[1:5]
    inside = f"RECT  {coordinate(float(x1) + 0.005)} {y1} {coordinate(float(x2) + 0.005)} {y2} ;"
    bad.append(("a west pin one grid step inside the outline", in_pin("rst_n", rectangle("rst_n"), inside), "(rst_n on no edge)"))
    x1, y1, x2, y2 = rectangle("tap_tdo").split()[1:5]
    inside = f"RECT  {x1} {coordinate(float(y1) + 0.005)} {x2} {coordinate(float(y2) + 0.005)} ;"
    bad.append(("a south pin one grid step inside the outline", in_pin("tap_tdo", rectangle("tap_tdo"), inside), "(tap_tdo on no edge)"))

    bad.append(("an east pin left at the old width", in_pin("det_tready", rectangle("det_tready"), "RECT  2684.88 1000 2685.6 1000.2 ;"),
                "(det_tready outside the outline)"))
    bad.append(("a pin's direction changed", in_pin("det_tready", "DIRECTION INPUT ;", "DIRECTION OUTPUT ;"),
                "FAIL lef_dropin pin direction and use: 118 of 119 pins equal, 1 differ (det_tready)"))
    bad.append(("a file cut after a whole line", good[:good.rindex("\n", 0, len(good) // 2) + 1], "so it is truncated"))
    bad.append(("a file cut inside a line", good[:good.rindex("\n", 0, len(good) // 2) + 12], "unparsable line"))

    missed = 0
    for label, lef, expected in bad:
        open(path, "w").write(lef)
        code, output = check(path, reference=RELEASE_2_1, outline_moved=True)
        caught = code != 0 and expected in output and "lef_dropin: FAIL" in output
        print(f"outline moved, {label}: exit {code}, {'failed as expected' if caught else 'NOT CAUGHT'}")
        missed += not caught
        if not caught:
            print(output)

    open(path, "w").write(good)
    report = os.path.join(work, "moved.rst")
    code, output = check(path, reference=RELEASE_2_1, report=report, outline_moved=True)
    written = open(report).read() if os.path.exists(report) else ""
    expected_lines = [
        "REPORT lef_dropin size: reference 2685.6 BY 2237.76, new 2512.8 BY 2094.12, a change of -172.8 by -143.64 um",
        "REPORT lef_dropin pin positions: 117 of 117 signal pins moved (west 38, south 28, east 51)",
        "REPORT lef_dropin supply pins: VDD 734 rectangles and 4569 vias against 735 and 4569; VSS 718 rectangles",
        "REPORT lef_dropin antenna figures: 1 of 119 pins moved",
        "PASS lef_dropin order along the edges: west 38, south 28, east 51 pins in the reference's order",
    ]
    expected_rows = {
        ("rst_n", "west", "0.36", "996.24", "0.36", "936.68"),
        ("ring_in", "south", "1330.56", "0.36", "1244.16", "0.36"),
        ("det_tready", "east", "2685.24", "1133.16", "2512.44", "1059.91"),
        ("clk", "ANTENNAPARTIALMETALAREA", "Metal5", "14.251000", "15.000000", "+0.749000"),
    }
    found = table_rows(output, "pin")
    ok = (code == 0 and "FAIL" not in output and all(line in output for line in expected_lines)
          and expected_rows <= found and len(found) == 118 and written.strip() == output.strip())
    print(f"outline moved, release 2.1 on the planned outline: exit {code}, {'passes and reports the moves' if ok else 'WRONG'}")
    missed += not ok
    if not ok:
        print(output)

    code, output = check(path, reference=RELEASE_2_1)
    caught = code != 0 and "FAIL lef_dropin size" in output and "FAIL lef_dropin pin shapes" in output
    print(f"same outline, release 2.1 on the planned outline: exit {code}, {'failed as expected' if caught else 'NOT CAUGHT'}")
    missed += not caught

    code, output = check(RELEASE_2_1, reference=RELEASE_2_1, outline_moved=True)
    ok = (code == 0 and "FAIL" not in output and "pin positions: 0 of 117 signal pins moved" in output
          and "size: reference 2685.6 BY 2237.76, new 2685.6 BY 2237.76, unchanged" in output)
    print(f"outline moved, release 2.1's LEF against itself: exit {code}, {'passes, no pin moved' if ok else 'WRONG'}")
    missed += not ok
    if not ok:
        print(output)
    code, output = check(VIEW, reference=RELEASE_2_1, outline_moved=True)
    ok = code == 0 and "FAIL" not in output and "pin edges: 117 signal pins on the reference's edges" in output
    print(f"outline moved, the views' LEF against release 2.1's: exit {code}, {'passes' if ok else 'WRONG'}")
    missed += not ok
    if not ok:
        print(output)
    return missed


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

        code, output = check(RELEASE_2_1, reference=RELEASE_2_0)
        ok = code == 0 and "FAIL" not in output and "antenna figures: 89 of 119 pins moved" in output
        print(f"release 2.1 against release 2.0: exit {code}, {'passes, 89 of 119 pins moved' if ok else 'WRONG'}")
        missed += not ok

        missed += moved_outline_cases(work)

    print("bad_inputs: every bad input failed, the good ones passed" if not missed else f"bad_inputs: {missed} cases wrong")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
