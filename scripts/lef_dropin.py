#!/usr/bin/env python3
"""Hold a block's abstract LEF to an earlier release's and report how its antenna figures moved."""
import argparse
import math
import re
import sys

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
NAME = r"\S+"
VALUE = r"[-+0-9.eE]+"

# Simple statements by block, each a whole line ending in a semicolon
STATEMENTS = {
    "library": [rf"VERSION {VALUE}", r'BUSBITCHARS "\S+"', r'DIVIDERCHAR "\S+"'],
    "units": [rf"DATABASE MICRONS {VALUE}"],
    "via": [rf"VIARULE {NAME}", rf"CUTSIZE {VALUE} {VALUE}", rf"LAYERS {NAME} {NAME} {NAME}",
            rf"CUTSPACING {VALUE} {VALUE}", rf"ENCLOSURE( {VALUE}){{4}}", rf"ROWCOL {VALUE} {VALUE}",
            rf"ORIGIN {VALUE} {VALUE}", rf"OFFSET( {VALUE}){{4}}", rf"PATTERN {NAME}", rf"RESISTANCE {VALUE}",
            rf"LAYER {NAME}", rf"RECT( {VALUE}){{4}}"],
    "macro": [rf"FOREIGN {NAME}( {VALUE} {VALUE}( {NAME})?)?", r"CLASS [A-Z ]+", rf"SIZE {VALUE} BY {VALUE}",
              rf"ORIGIN {VALUE} {VALUE}", r"SYMMETRY[XYR90 ]+", rf"SITE {NAME}"],
    "pin": [rf"DIRECTION {NAME}( TRISTATE)?", rf"USE {NAME}", rf"SHAPE {NAME}"],
    "geometry": [rf"LAYER {NAME}( (SPACING|DESIGNRULEWIDTH) {VALUE})?", rf"RECT( MASK {VALUE})?( {VALUE}){{4}}",
                 rf"POLYGON( MASK {VALUE})?( {VALUE} {VALUE}){{3,}}", rf"VIA( MASK {VALUE})? {VALUE} {VALUE} {NAME}",
                 rf"CLASS {NAME}"],
}
PATTERNS = {block: [re.compile(rf"{pattern} ;$") for pattern in patterns] for block, patterns in STATEMENTS.items()}

ANTENNA = re.compile(rf"(ANTENNA[A-Z]+) ({NAME})( LAYER ({NAME}))? ;$")
ANTENNA_KEYWORDS = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                    "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
                    "ANTENNAMAXCUTCAR"}
MODEL_KEYWORDS = {"ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


class LefError(Exception):
    pass


def number(text, where):
    if not NUMBER.match(text) or not math.isfinite(float(text)):
        raise LefError(f"{where}: {text!r} is not a number")
    return float(text)


def statement(line):
    # Numbers compare by value, so 0.5 and 0.50 are the same rectangle
    return tuple(float(token) if NUMBER.match(token) else token for token in line.split())


def read_lef(path, macro):
    with open(path) as handle:
        lines = handle.read().splitlines()
    lef = {"header": [], "vias": {}, "macros": {}, "complete": False}
    blocks = [("library", None, lef["header"])]
    for index, raw in enumerate(lines, 1):
        line = " ".join(raw.split("#", 1)[0].split())
        if not line:
            continue
        where = f"{path} line {index}"
        block, name, target = blocks[-1]
        words = line.split()

        # Block ends
        if words[0] == "END":
            closer = {"library": ["LIBRARY"], "units": ["UNITS"], "geometry": []}.get(block, [name])
            if words[1:] != closer:
                raise LefError(f"{where}: {line!r} does not close the {block} block {name or ''}".rstrip())
            blocks.pop()
            if block == "library":
                lef["complete"] = True
                break
            if block == "geometry":
                target.append(("END",))
            continue

        # Block starts
        if block == "library" and line == "UNITS":
            lef["header"].append(("UNITS",))
            blocks.append(("units", None, lef["header"]))
            continue
        if block == "library" and words[0] == "VIA" and len(words) in (2, 3) and words[2:] in ([], ["DEFAULT"]):
            if words[1] in lef["vias"]:
                raise LefError(f"{where}: via {words[1]} defined twice")
            lef["vias"][words[1]] = [statement(line)]
            blocks.append(("via", words[1], lef["vias"][words[1]]))
            continue
        if block == "library" and words[0] == "MACRO" and len(words) == 2:
            if words[1] in lef["macros"]:
                raise LefError(f"{where}: macro {words[1]} defined twice")
            cell = lef["macros"][words[1]] = {"statements": [], "pins": {}, "order": [], "obstructions": []}
            blocks.append(("macro", words[1], cell["statements"]))
            continue
        if block == "macro" and words[0] == "PIN" and len(words) == 2:
            if words[1] in cell["pins"]:
                raise LefError(f"{where}: pin {words[1]} appears twice")
            pin = cell["pins"][words[1]] = {"shape": [], "antenna": {}, "model": "OXIDE1"}
            cell["order"].append(words[1])
            blocks.append(("pin", words[1], pin["shape"]))
            continue
        if block == "macro" and line == "OBS":
            blocks.append(("geometry", None, cell["obstructions"]))
            continue
        if block == "pin" and line == "PORT":
            pin["shape"].append(("PORT",))
            blocks.append(("geometry", None, pin["shape"]))
            continue

        # Antenna figures
        if block == "pin" and words[0].startswith("ANTENNA"):
            model = re.match(r"ANTENNAMODEL (OXIDE\d+) ;$", line)
            if model:
                pin["model"] = model.group(1)
                continue
            figure = ANTENNA.match(line)
            if not figure or figure.group(1) not in ANTENNA_KEYWORDS:
                raise LefError(f"{where}: unparsable antenna line {line!r}")
            keyword, layer = figure.group(1), figure.group(4) or ""
            key = (keyword, layer, pin["model"] if keyword in MODEL_KEYWORDS else "")
            if key in pin["antenna"]:
                raise LefError(f"{where}: {keyword} {layer} given twice for pin {name}")
            pin["antenna"][key] = (figure.group(2), number(figure.group(2), where))
            continue

        # Simple statements
        if not any(pattern.match(line) for pattern in PATTERNS[block]):
            raise LefError(f"{where}: unparsable line {line!r}")
        for token in words[1:-1]:
            if re.fullmatch(VALUE, token) and re.match(r"[-+.0-9]", token):
                number(token, where)
        target.append(statement(line))

    if not lef["complete"]:
        inside = " in ".join(f"{block} {name}" if name else block for block, name, _ in reversed(blocks))
        raise LefError(f"{path}: file ends inside {inside}, so it is truncated")
    if macro not in lef["macros"]:
        raise LefError(f"{path}: no MACRO {macro}")
    if not lef["macros"][macro]["pins"]:
        raise LefError(f"{path}: MACRO {macro} has no pins")
    lef["macro"] = lef["macros"][macro]
    return lef


def label(key):
    keyword, layer, scope = key
    return " ".join(part for part in (keyword, layer, f"({scope})" if scope not in ("", "OXIDE1") else "") if part)


def compare_antenna(reference, new, names):
    rows = []
    moved = set()
    for name in names:
        old_figures = reference["macro"]["pins"][name]["antenna"]
        new_figures = new["macro"]["pins"][name]["antenna"]
        for key in sorted(set(old_figures) | set(new_figures)):
            old = old_figures.get(key)
            now = new_figures.get(key)
            if old and now and old[1] == now[1]:
                continue
            difference = (now[1] if now else 0.0) - (old[1] if old else 0.0)
            relative = abs(difference) / abs(old[1]) if old and now and old[1] else math.inf
            rows.append((name, label(key), old[0] if old else "-", now[0] if now else "-", difference, relative))
            moved.add(name)
    return rows, moved


def table(rows):
    header = ("pin", "figure", "reference", "new", "difference")
    cells = [header] + [(row[0], row[1], row[2], row[3], f"{row[4]:+.6f}") for row in rows]
    widths = [max(len(cell[column]) for cell in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(cell, widths)).rstrip() for cell in cells[1:]]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the LEF just built")
    parser.add_argument("--reference", required=True, help="the earlier release's LEF")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    output = []
    failed = 0

    def item(ok, name, text):
        nonlocal failed
        output.append(f"{'PASS' if ok else 'FAIL'} lef_dropin {name}: {text}")
        failed += not ok

    lefs = []
    for path in (args.reference, args.lef):
        try:
            lefs.append(read_lef(path, args.macro))
        except (OSError, UnicodeDecodeError, LefError) as error:
            item(False, "read", str(error))

    if len(lefs) == 2:
        reference, new = lefs
        old_macro, new_macro = reference["macro"], new["macro"]

        item(new["header"] == reference["header"], "units and header",
             "version, bus characters, divider and database units equal" if new["header"] == reference["header"] else "differ")

        missing = [name for name in old_macro["order"] if name not in new_macro["pins"]]
        extra = [name for name in new_macro["order"] if name not in old_macro["pins"]]
        text = f"{len(new_macro['order'])} pins against {len(old_macro['order'])}"
        if missing:
            text += f", {len(missing)} missing ({', '.join(missing[:6])})"
        if extra:
            text += f", {len(extra)} not in the reference ({', '.join(extra[:6])})"
        item(not missing and not extra, "pins", text)

        common_old = [name for name in old_macro["order"] if name in new_macro["pins"]]
        common_new = [name for name in new_macro["order"] if name in old_macro["pins"]]
        first = next((index for index, pair in enumerate(zip(common_old, common_new)) if pair[0] != pair[1]), None)
        item(first is None, "pin order", f"{len(common_new)} common pins in the same order" if first is None
             else f"position {first + 1} holds {common_new[first]}, the reference has {common_old[first]}")

        changed = [name for name in common_new if new_macro["pins"][name]["shape"] != old_macro["pins"][name]["shape"]]
        item(not changed, "pin shapes", f"{len(changed)} pins differ in direction, use, layer, rectangle or via"
             + (f" ({', '.join(changed[:6])})" if changed else ""))

        used = {entry[-2] for name in common_new for entry in new_macro["pins"][name]["shape"] if entry[0] == "VIA"}
        used |= {entry[-2] for entry in new_macro["obstructions"] if entry[0] == "VIA"}
        undefined = sorted(via for via in used if via not in new["vias"])
        differ = sorted(via for via in used if via in new["vias"] and new["vias"][via] != reference["vias"].get(via))
        item(not undefined and not differ, "via definitions",
             f"{len(used)} vias placed in pins and obstructions, {len(differ)} defined differently"
             + (f" ({', '.join(differ[:6])})" if differ else "")
             + (f", {len(undefined)} not defined ({', '.join(undefined[:6])})" if undefined else ""))

        same = new_macro["statements"] == old_macro["statements"]
        item(same, "size", "foreign, class, size, origin, symmetry and site equal" if same else "differ")

        same = new_macro["obstructions"] == old_macro["obstructions"]
        item(same, "obstructions", f"{len(new_macro['obstructions'])} statements equal" if same
             else f"{len(new_macro['obstructions'])} statements against {len(old_macro['obstructions'])}, not equal")

        # Antenna figures are reported, never failed, since they follow the routing to each pin's first cell
        rows, moved = compare_antenna(reference, new, common_new)
        if rows:
            output += table(rows)
            both = [row for row in rows if row[2] != "-" and row[3] != "-"]
            added = sum(row[2] == "-" for row in rows)
            removed = sum(row[3] == "-" for row in rows)
            largest = max(both or rows, key=lambda row: (row[5], abs(row[4])))
            share = f", {largest[4] / float(largest[2]):+.1%}" if math.isfinite(largest[5]) else ""
            output.append(f"REPORT lef_dropin antenna figures: {len(moved)} of {len(new_macro['order'])} pins moved, "
                          f"{len(rows)} figures ({len(both)} changed, {added} added, {removed} removed); largest change "
                          f"{largest[0]} {largest[1]} {largest[2]} -> {largest[3]} ({largest[4]:+.6f}{share})")
        else:
            output.append(f"REPORT lef_dropin antenna figures: 0 of {len(new_macro['order'])} pins moved")

    output.append(f"lef_dropin: {'PASS' if not failed else 'FAIL'} {args.lef} against {args.reference}")
    print("\n".join(output))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(output) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
