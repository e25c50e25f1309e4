#!/usr/bin/env python3
"""Hold a block's abstract LEF to an earlier release's, on the same outline or a moved one, and report what moved."""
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

EDGES = ("west", "south", "east", "north")
ALONG = {"west": 1, "east": 1, "south": 0, "north": 0}
SUPPLY_USES = {"POWER", "GROUND"}

# Half a database unit at 1000 per micron
TOLERANCE = 0.0005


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
    return simple_table(header, [(row[0], row[1], row[2], row[3], f"{row[4]:+.6f}") for row in rows])


def simple_table(header, body):
    cells = [header] + list(body)
    widths = [max(len(cell[column]) for cell in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(cell, widths)).rstrip() for cell in cells[1:]]
    return lines + [rule]


def check_same_outline(reference, new, item):
    old_macro, new_macro = reference["macro"], new["macro"]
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


def pin_statement(pin, keyword):
    return next((entry[1] for entry in pin["shape"] if entry[0] == keyword), None)


def pin_geometry(pin):
    shapes, boxes = [], []
    layer = None
    for entry in pin["shape"]:
        if entry[0] == "PORT":
            shapes.append(("PORT",))
        elif entry[0] == "LAYER":
            layer = entry[1]
        elif entry[0] in ("RECT", "POLYGON"):
            values = [value for value in entry[1:-1] if isinstance(value, float)]
            if entry[1] == "MASK":
                values = values[1:]
            box = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            shapes.append((layer, entry[0], round(box[2] - box[0], 4), round(box[3] - box[1], 4)))
            boxes.append(box)
        elif entry[0] == "VIA":
            shapes.append((entry[-2], "VIA", 0.0, 0.0))
            boxes.append((entry[-4], entry[-3], entry[-4], entry[-3]))
    return shapes, boxes


def pin_place(boxes, outline):
    width, height = outline
    if not boxes:
        return None, None, "without shapes"
    centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    touched = set()
    for x1, y1, x2, y2 in boxes:
        if x1 < -TOLERANCE or y1 < -TOLERANCE or x2 > width + TOLERANCE or y2 > height + TOLERANCE:
            return None, centre, "outside the outline"
        hits = (abs(x1) < TOLERANCE, abs(y1) < TOLERANCE, abs(x2 - width) < TOLERANCE, abs(y2 - height) < TOLERANCE)
        touched |= {edge for edge, hit in zip(EDGES, hits) if hit}
    if len(touched) != 1:
        where = " and ".join(edge for edge in EDGES if edge in touched)
        return None, centre, f"on the {where} edges" if touched else "on no edge"
    return touched.pop(), centre, ""


def outline_of(macro, path):
    size = [entry for entry in macro["statements"] if entry[0] == "SIZE"]
    origin = [entry for entry in macro["statements"] if entry[0] == "ORIGIN"]
    if len(size) != 1:
        return None, f"{path} has {len(size)} SIZE statements"
    # Edges are taken from 0 0 to SIZE, which only holds for a macro origin at 0 0
    if origin and origin[0][1:3] != (0.0, 0.0):
        return None, f"{path} has ORIGIN {origin[0][1]:g} {origin[0][2]:g}, and edges are measured from 0 0"
    return (size[0][1], size[0][3]), ""


def micron(value, sign=""):
    return f"{round(value, 4) + 0.0:{sign}.4f}".rstrip("0").rstrip(".")


def names(listed):
    return ", ".join(listed[:6]) + (f" and {len(listed) - 6} more" if len(listed) > 6 else "")


def check_moved_outline(reference, new, item, output, paths):
    old_macro, new_macro = reference["macro"], new["macro"]
    common = [name for name in old_macro["order"] if name in new_macro["pins"]]

    # Direction and use
    changed = [name for name in common
               if any(pin_statement(new_macro["pins"][name], keyword) != pin_statement(old_macro["pins"][name], keyword)
                      for keyword in ("DIRECTION", "USE"))]
    item(not changed, "pin direction and use", f"{len(common) - len(changed)} of {len(common)} pins equal"
         + (f", {len(changed)} differ ({names(changed)})" if changed else ""))

    # Macro statements other than the size
    statements = [[entry for entry in macro["statements"] if entry[0] != "SIZE"] for macro in (old_macro, new_macro)]
    same = statements[0] == statements[1]
    item(same, "macro", "foreign, class, origin, symmetry and site equal" if same
         else "foreign, class, origin, symmetry or site differ")

    outlines = [outline_of(macro, path) for macro, path in zip((old_macro, new_macro), paths)]
    problems = [problem for _, problem in outlines if problem]
    if problems:
        item(False, "outline", "; ".join(problems))
        item(False, "pin edges", "not checked, since an outline could not be read")
        item(False, "order along the edges", "not checked, since an outline could not be read")
    else:
        (old_width, old_height), (new_width, new_height) = (outline for outline, _ in outlines)
        change = (f"a change of {micron(new_width - old_width, '+')} by {micron(new_height - old_height, '+')} um"
                  if (new_width, new_height) != (old_width, old_height) else "unchanged")
        output.append(f"REPORT lef_dropin size: reference {micron(old_width)} BY {micron(old_height)}, new "
                      f"{micron(new_width)} BY {micron(new_height)}, {change}")

    signals = [name for name in common if pin_statement(old_macro["pins"][name], "USE") not in SUPPLY_USES]
    supplies = [name for name in common if name not in signals]
    listed = [name for name in old_macro["order"] if pin_statement(old_macro["pins"][name], "USE") not in SUPPLY_USES]
    listed += [name for name in new_macro["order"] if name not in old_macro["pins"]
               and pin_statement(new_macro["pins"][name], "USE") not in SUPPLY_USES]
    geometry = {}
    for name in listed:
        for side, macro in (("old", old_macro), ("new", new_macro)):
            if name in macro["pins"]:
                geometry[side, name] = pin_geometry(macro["pins"][name])

    # Edges
    places = {}
    if not signals:
        item(False, "pin edges", "no signal pins in both files, so there is nothing to place")
    elif not problems:
        for side, outline in (("old", outlines[0][0]), ("new", outlines[1][0])):
            for name in listed:
                if (side, name) in geometry:
                    places[side, name] = pin_place(geometry[side, name][1], outline)
        wrong = []
        for name in signals:
            old_edge, _, old_reason = places["old", name]
            new_edge, _, new_reason = places["new", name]
            if old_reason:
                wrong.append(f"{name} {old_reason} in the reference")
            elif new_reason:
                wrong.append(f"{name} {new_reason}")
            elif new_edge != old_edge:
                wrong.append(f"{name} {old_edge} -> {new_edge}")
        counts = ", ".join(f"{edge} {count}" for edge in EDGES
                           if (count := sum(places["old", name][0] == edge for name in signals)))
        item(not wrong, "pin edges", f"{len(signals)} signal pins on the reference's edges ({counts})" if not wrong
             else f"{len(wrong)} of {len(signals)} signal pins off their reference edge ({names(wrong)})")

        # Order along each edge, by the centre's position
        differences = []
        sizes = []
        for edge in EDGES:
            kept = [name for name in signals if places["old", name][0] == edge and places["new", name][0] == edge]
            if not kept:
                continue
            old_order = sorted(kept, key=lambda name: (places["old", name][1][ALONG[edge]], name))
            new_order = sorted(kept, key=lambda name: (places["new", name][1][ALONG[edge]], name))
            sizes.append(f"{edge} {len(kept)}")
            first = next((index for index, pair in enumerate(zip(old_order, new_order)) if pair[0] != pair[1]), None)
            if first is not None:
                differences.append(f"{edge} position {first + 1} holds {new_order[first]}, "
                                   f"the reference has {old_order[first]}")
        item(not differences, "order along the edges", f"{', '.join(sizes)} pins in the reference's order"
             if not differences else "; ".join(differences))

    # Layers and shape sizes
    relayered, resized = [], []
    for name in signals:
        old_shapes, new_shapes = geometry["old", name][0], geometry["new", name][0]
        old_layers = [shape[0] for shape in old_shapes if len(shape) > 1]
        new_layers = [shape[0] for shape in new_shapes if len(shape) > 1]
        if new_layers != old_layers:
            relayered.append(f"{name} {'/'.join(dict.fromkeys(old_layers))} -> {'/'.join(dict.fromkeys(new_layers))}")
        elif new_shapes != old_shapes:
            old_sizes, new_sizes = ([f"{micron(shape[2])} x {micron(shape[3])}" for shape in shapes if len(shape) > 1]
                                    for shapes in (old_shapes, new_shapes))
            resized.append(f"{name} {', '.join(old_sizes)} -> {', '.join(new_sizes)}")
    item(not relayered, "pin layers", f"{len(signals) - len(relayered)} of {len(signals)} signal pins on their layers"
         + (f", {len(relayered)} moved ({names(relayered)})" if relayered else ""))
    item(not resized, "pin shape sizes", f"{len(signals) - len(relayered) - len(resized)} signal pins with equal width "
         f"and height" + (f", {len(resized)} differ ({names(resized)})" if resized else ""))

    # Vias must be defined, but their definitions follow the new grid
    used = {entry[-2] for name in new_macro["order"] for entry in new_macro["pins"][name]["shape"] if entry[0] == "VIA"}
    used |= {entry[-2] for entry in new_macro["obstructions"] if entry[0] == "VIA"}
    undefined = sorted(via for via in used if via not in new["vias"])
    item(not undefined, "via definitions", f"{len(used)} vias placed in pins and obstructions, "
         + (f"{len(undefined)} not defined ({names(undefined)})" if undefined else "all defined"))

    # Supply pins and obstructions follow the outline, so they are listed only
    counts = []
    for name in supplies:
        figures = [[sum(entry[0] == keyword for entry in macro["pins"][name]["shape"]) for keyword in ("RECT", "VIA")]
                   for macro in (new_macro, old_macro)]
        counts.append(f"{name} {figures[0][0]} rectangles and {figures[0][1]} vias "
                      f"against {figures[1][0]} and {figures[1][1]}")
    output.append(f"REPORT lef_dropin supply pins: {'; '.join(counts) or 'none'}; shapes not compared")
    output.append(f"REPORT lef_dropin obstructions: {len(new_macro['obstructions'])} statements against "
                  f"{len(old_macro['obstructions'])}, not compared")

    if problems or not signals:
        return

    # Pin positions
    body = []
    moved = {}
    rank = {edge: index for index, edge in enumerate(EDGES)}

    def position(name):
        edge, centre, _ = places.get(("old", name)) or places["new", name]
        return rank.get(edge, len(EDGES)), centre[ALONG[edge]] if edge else 0.0, name

    for name in sorted(listed, key=position):
        old_edge, old_centre, _ = places.get(("old", name), (None, None, ""))
        new_edge, new_centre, _ = places.get(("new", name), (None, None, ""))
        edge = (old_edge or "-") if old_edge == new_edge else f"{old_edge or '-'} -> {new_edge or '-'}"
        cells = [micron(value) for value in old_centre] if old_centre else ["-", "-"]
        cells += [micron(value) for value in new_centre] if new_centre else ["-", "-"]
        body.append((name, edge, *cells))
        if old_centre and new_centre:
            moved[name] = math.dist(old_centre, new_centre)
    output += [""] + simple_table(("pin", "edge", "reference x", "reference y", "new x", "new y"), body) + [""]
    shifted = [name for name in signals if moved.get(name, 0.0) > TOLERANCE]
    text = f"{len(shifted)} of {len(signals)} signal pins moved"
    if shifted:
        by_edge = ", ".join(f"{edge} {sum(places['old', name][0] == edge for name in shifted)}" for edge in EDGES
                            if any(places["old", name][0] == edge for name in shifted))
        farthest = max(shifted, key=lambda name: (moved[name], name))
        text += f" ({by_edge}), largest shift {farthest} {micron(moved[farthest])} um"
    output.append(f"REPORT lef_dropin pin positions: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the LEF just built")
    parser.add_argument("--reference", required=True, help="the earlier release's LEF")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--outline-moved", action="store_true",
                        help="the outline may differ: hold pins to their edges, order, layers and shape sizes")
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

        if args.outline_moved:
            check_moved_outline(reference, new, item, output, (args.reference, args.lef))
        else:
            check_same_outline(reference, new, item)

        # Antenna figures are reported, never failed, since they follow the routing to each pin's first cell
        common = [name for name in new_macro["order"] if name in old_macro["pins"]]
        rows, moved = compare_antenna(reference, new, common)
        if rows:
            output += [""] + table(rows) + [""] if args.outline_moved else table(rows)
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

    mode = ", outline moved" if args.outline_moved else ""
    output.append(f"lef_dropin: {'PASS' if not failed else 'FAIL'} {args.lef} against {args.reference}{mode}")
    print("\n".join(output))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(output) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
