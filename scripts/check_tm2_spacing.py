#!/usr/bin/env python3
# Wide TopMetal2 lines of the top's layout against the kit's rule TM2.bR

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
MACRO_LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + sorted(
    glob.glob(os.path.join(KIT, "sg13g2_sram", "lef", "*.lef"))) + [
    "build/cfar_partition/abstract/cfar_partition.lef"]
LAYER = "TopMetal2"
GDS_LAYER = (134, 0)

# TM2.bR: a line wider than 5 um keeps 5 um from any TopMetal2 that runs beside it for over 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
# Pairs up to this far apart are measured, to report the closest one that the rule covers
SEARCH_UM = 30.0


class Unreadable(Exception):
    pass


# Layout views

def read_lef_geometry(path, layer, scale):
    """Rectangles on the layer of every macro, and the fixed vias, in DEF units."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    macros = {}
    vias = {}
    widths = {}
    block = None
    kind = None
    current_layer = None
    layer_name = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0].upper()
            if head == "MACRO":
                block, kind = words[1], "macro"
                macros[block] = {"size": None, "shapes": []}
            elif head == "VIA" and block is None and len(words) > 1:
                block, kind = words[1], "via"
                vias[block] = []
            elif head == "LAYER" and block is None and len(words) > 1:
                layer_name = words[1]
            elif head == "WIDTH" and block is None and layer_name and len(words) > 1:
                widths.setdefault(layer_name, round(float(words[1]) * scale))
            elif head == "END" and len(words) > 1 and words[1] == layer_name and block is None:
                layer_name = None
            elif head == "END" and len(words) > 1 and words[1] == block:
                block = kind = current_layer = None
            elif block and head == "SIZE" and kind == "macro":
                macros[block]["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif block and head == "LAYER":
                current_layer = words[1]
            elif block and head in ("RECT", "POLYGON") and current_layer == layer:
                if head == "POLYGON":
                    raise Unreadable(f"{path}: {block} has a {layer} polygon, which is not read")
                numbers = [word for word in words[1:] if word not in (";", "MASK")]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                x1, y1, x2, y2 = (round(float(value) * scale) for value in numbers[:4])
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                (macros[block]["shapes"] if kind == "macro" else vias[block]).append(box)
            elif block and head in ("PORT", "OBS", "PIN"):
                current_layer = None
    return macros, vias, widths


def transform(box, orient, origin, size):
    """A box of a master or pin placed with a DEF orientation; size is None for pins."""
    x1, y1, x2, y2 = box
    maps = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }
    if orient not in maps:
        raise Unreadable(f"unknown orientation {orient}")
    points = [maps[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    shift_x, shift_y = origin
    if size is not None:
        corners = [maps[orient](x, y) for x, y in ((0, 0), (size[0], size[1]))]
        shift_x -= min(x for x, _ in corners)
        shift_y -= min(y for _, y in corners)
    xs = [x + shift_x for x, _ in points]
    ys = [y + shift_y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


# DEF

def def_sections(path):
    """Tokens of each section, by name, and the distance unit."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    sections = {}
    units = None
    current = None
    names = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "FILLS"}
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS" and "MICRONS" in words:
                    units = int(words[words.index("MICRONS") + 1])
                elif words[0] in names and len(words) >= 2:
                    current = words[0]
                    sections[current] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            sections[current].extend(words)
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    return sections, units


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise Unreadable(f"statement without its closing ';': {' '.join(statement[:12])}")


def plus_fields(statement):
    """The statement split at each '+': a list of (keyword, values)."""
    fields = []
    for token in statement[2:]:
        if token == "+":
            fields.append([])
        elif fields:
            fields[-1].append(token)
    return [(field[0], field[1:]) for field in fields if field]


def points_of(values):
    """Coordinates of '( x y )' groups, '*' repeating the last value."""
    points = []
    index = 0
    while index < len(values):
        if values[index] != "(":
            index += 1
            continue
        close = values.index(")", index)
        group = values[index + 1:close]
        x = points[-1][0] if group[0] == "*" else int(group[0])
        y = points[-1][1] if group[1] == "*" else int(group[1])
        points.append((x, y))
        index = close + 1
    return points


def read_def_vias(tokens, layer):
    vias = {}
    for statement in statements(tokens):
        if statement[0] != "-":
            continue
        name = statement[1]
        fields = dict()
        rects = []
        for keyword, values in plus_fields(statement):
            if keyword == "RECT":
                if values[0] == layer:
                    (x1, y1), (x2, y2) = points_of(values[1:])
                    rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "POLYGON":
                if values[0] == layer:
                    raise Unreadable(f"via {name} has a {layer} polygon, which is not read")
            else:
                fields[keyword] = values
        if "VIARULE" in fields:
            bottom, _, top = fields["LAYERS"]
            if layer in (bottom, top):
                cut_x, cut_y = map(int, fields["CUTSIZE"])
                space_x, space_y = map(int, fields["CUTSPACING"])
                rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
                enclosure = list(map(int, fields["ENCLOSURE"]))
                offset = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
                origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                index = 0 if layer == bottom else 2
                enclose_x, enclose_y = enclosure[index], enclosure[index + 1]
                offset_x = origin_x + offset[index]
                offset_y = origin_y + offset[index + 1]
                rects.append((offset_x - width // 2 - enclose_x, offset_y - height // 2 - enclose_y,
                              offset_x + (width - width // 2) + enclose_x,
                              offset_y + (height - height // 2) + enclose_y))
        vias[name] = rects
    return vias


def segment_box(start, end, width, extension):
    """Rectangle of a path segment of the given width, extended past each end."""
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    half = width // 2
    ext1 = extension if ext1 is None else ext1
    ext2 = extension if ext2 is None else ext2
    if y1 == y2:
        low, high = (x1, ext1), (x2, ext2)
        if x1 > x2:
            low, high = high, low
        return (low[0] - low[1], y1 - half, high[0] + high[1], y1 + (width - half))
    if x1 == x2:
        low, high = (y1, ext1), (y2, ext2)
        if y1 > y2:
            low, high = high, low
        return (x1 - half, low[0] - low[1], x1 + (width - half), high[0] + high[1])
    raise Unreadable(f"diagonal segment ({x1} {y1}) ({x2} {y2}) is not read")


def wiring_boxes(statement, special, layer, vias, default_widths, rule_widths):
    """Rectangles on the layer of one net's wiring. Special wires end at their points unless an
    extension is given, regular wires run half their width past each end."""
    boxes = []
    rule = None
    if "NONDEFAULTRULE" in statement:
        rule = statement[statement.index("NONDEFAULTRULE") + 1]
    index = 0
    wire_layer = None
    width = 0
    last = None
    routing = False
    count = len(statement)
    while index < count:
        token = statement[index]
        previous = statement[index - 1] if index else ""
        starts = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
        if token == "NEW" or (token in starts and previous in ("+", "")):
            if token == "SHIELD":
                index += 1
            wire_layer = statement[index + 1]
            index += 2
            if special:
                width = int(statement[index])
                index += 1
            else:
                width = rule_widths.get((rule, wire_layer), default_widths.get(wire_layer, 0))
            last = None
            routing = True
            continue
        if token == "+":
            keyword = statement[index + 1] if index + 1 < count else ""
            if keyword in ("SHAPE", "STYLE", "MASK") and routing:
                if keyword == "STYLE":
                    raise Unreadable("a wire with a STYLE (octagonal ends) is not read")
                index += 3
                continue
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index += 1
                continue
            routing = False
            if keyword == "RECT":
                rect_layer = statement[index + 2]
                close = statement.index(")", statement.index(")", index) + 1)
                if rect_layer == layer:
                    (x1, y1), (x2, y2) = points_of(statement[index + 3:close + 1])
                    boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index = close + 1
                continue
            if keyword == "POLYGON" and statement[index + 2] == layer:
                raise Unreadable(f"a {layer} polygon in a net is not read")
            if keyword == "VIA":
                name = statement[index + 2]
                cursor = index + 3
                orient = "N"
                if statement[cursor] != "(":
                    orient = statement[cursor]
                    cursor += 1
                end = cursor
                while end < count and statement[end] == "(":
                    end = statement.index(")", end) + 1
                for x, y in points_of(statement[cursor:end]):
                    boxes.extend(via_boxes(name, x, y, orient, vias))
                index = end
                continue
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "(":
            close = statement.index(")", index)
            group = statement[index + 1:close]
            x = last[0] if group[0] == "*" else int(group[0])
            y = last[1] if group[1] == "*" else int(group[1])
            extension = int(group[2]) if len(group) > 2 else None
            point = (x, y, extension)
            if last is not None and wire_layer == layer and width > 0 and (x, y) != last[:2]:
                boxes.append(segment_box(last, point, width, 0 if special else width // 2))
            last = point
            index = close + 1
            continue
        if token in ("MASK", "TAPERRULE"):
            index += 2
            continue
        if token in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        if token == "RECT" and last is not None:
            close = statement.index(")", index)
            dx1, dy1, dx2, dy2 = map(int, statement[index + 2:close])
            if wire_layer == layer:
                boxes.append((last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                              last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)))
            index = close + 1
            continue
        if last is not None:
            name = token
            cursor = index + 1
            orient = "N"
            if cursor < count and statement[cursor] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = statement[cursor]
                cursor += 1
            places = [(last[0], last[1])]
            if cursor + 6 < count and statement[cursor] == "DO":
                columns, rows = int(statement[cursor + 1]), int(statement[cursor + 3])
                step_x, step_y = int(statement[cursor + 5]), int(statement[cursor + 6])
                places = [(last[0] + column * step_x, last[1] + row * step_y)
                          for column in range(columns) for row in range(rows)]
                cursor += 7
            for x, y in places:
                boxes.extend(via_boxes(name, x, y, orient, vias))
            index = cursor
            continue
        index += 1
    return boxes


def via_boxes(name, x, y, orient, vias):
    if name not in vias:
        raise Unreadable(f"via {name} is defined neither in the DEF nor in the LEF")
    return [transform(box, orient, (x, y), None) for box in vias[name]]


def def_boxes(path, layer, lef_paths, tech_lef):
    sections, units = def_sections(path)
    macros = {}
    vias = {}
    widths = {}
    for lef_path in [tech_lef] + lef_paths:
        lef_macros, lef_vias, lef_widths = read_lef_geometry(lef_path, layer, units)
        macros.update(lef_macros)
        vias.update(lef_vias)
        for name, width in lef_widths.items():
            widths.setdefault(name, width)
    vias.update(read_def_vias(sections.get("VIAS", []), layer))

    rule_widths = {}
    for statement in statements(sections.get("NONDEFAULTRULES", [])):
        for keyword, values in plus_fields(statement):
            if keyword == "LAYER" and "WIDTH" in values:
                rule_widths[(statement[1], values[0])] = int(values[values.index("WIDTH") + 1])

    boxes = {"special nets": [], "nets": [], "pins": [], "components": [], "fills": []}
    for statement in statements(sections.get("SPECIALNETS", [])):
        if statement[0] == "-":
            boxes["special nets"].extend(wiring_boxes(statement, True, layer, vias, widths, rule_widths))
    for statement in statements(sections.get("NETS", [])):
        if statement[0] == "-":
            boxes["nets"].extend(wiring_boxes(statement, False, layer, vias, widths, rule_widths))

    for statement in statements(sections.get("PINS", [])):
        if statement[0] != "-":
            continue
        pending = []
        for keyword, values in plus_fields(statement):
            if keyword == "PORT":
                pending = []
            elif keyword == "LAYER" and values[0] == layer:
                (x1, y1), (x2, y2) = points_of(values)
                pending.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "POLYGON" and values[0] == layer:
                raise Unreadable(f"{path}: pin {statement[1]} has a {layer} polygon, which is not read")
            elif keyword in ("PLACED", "FIXED", "COVER"):
                (x, y), = points_of(values[:4])
                orient = values[4]
                boxes["pins"].extend(transform(box, orient, (x, y), None) for box in pending)
                pending = []

    for statement in statements(sections.get("COMPONENTS", [])):
        if statement[0] != "-":
            continue
        name, master = statement[1], statement[2]
        if master not in macros:
            raise Unreadable(f"{path}: component {name} of master {master} is in no LEF read")
        shapes = macros[master]["shapes"]
        if not shapes:
            continue
        for keyword, values in plus_fields(statement):
            if keyword in ("PLACED", "FIXED", "COVER"):
                (x, y), = points_of(values[:4])
                boxes["components"].extend(transform(box, values[4], (x, y), macros[master]["size"])
                                           for box in shapes)

    for statement in statements(sections.get("FILLS", [])):
        if statement[:3] == ["-", "LAYER", layer]:
            if "POLYGON" in statement:
                raise Unreadable(f"{path}: a {layer} fill polygon is not read")
            for index, token in enumerate(statement):
                if token == "RECT":
                    (x1, y1), (x2, y2) = points_of(statement[index + 1:index + 9])
                    boxes["fills"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    region = kdb.Region()
    for group in boxes.values():
        for box in group:
            region.insert(kdb.Box(*box))
    counts = ", ".join(f"{len(group)} from {name}" for name, group in boxes.items() if group)
    return region, units, counts or "none"


def gds_region(path, layer):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    index = layout.find_layer(*layer)
    if index is None:
        raise Unreadable(f"{path}: no layer {layer[0]}/{layer[1]}")
    # A flat copy, since a region read through the iterator lives only as long as the layout
    region = kdb.Region()
    region.insert(tops[0].begin_shapes_rec(index))
    region.remove_properties()
    return region, round(1.0 / layout.dbu), f"{region.count()} shapes on {layer[0]}/{layer[1]}"


# The rule

def check(region, units):
    merged = region.merged()
    half = round(WIDE_UM * units / 2)
    wide = merged.sized(-half).sized(half)
    wide_lines = wide.count()
    run = round(RUN_UM * units) + 1

    # Pairs are measured unshielded. Shielded, a wide line's own edge in the whole layer hides the
    # lines beside it, and no two wide lines would ever be compared.
    pairs = unique_pairs(merged.separation_check(wide, round(SEARCH_UM * units), shielded=False, min_projection=run))
    closest = min(pairs, key=lambda pair: pair.distance(), default=None)
    violations = unique_pairs(merged.separation_check(wide, round(SPACE_UM * units), shielded=False,
                                                      min_projection=run))
    return merged.count(), wide_lines, len(pairs), closest, violations


def unique_pairs(edge_pairs):
    """Each pair once: a pair of two wide lines comes back from both sides."""
    found = {}
    for pair in edge_pairs.each():
        found.setdefault(tuple(sorted((str(pair.first.bbox()), str(pair.second.bbox())))), pair)
    return sorted(found.values(), key=lambda pair: pair.distance())


def describe(pair, units):
    first, second = pair.first, pair.second
    run = min(first.length(), second.length())
    centre = pair.bbox().center()
    return (f"{pair.distance() / units:.3f} um apart over {run / units:.1f} um near "
            f"({centre.x / units:.1f}, {centre.y / units:.1f})")


def main():
    parser = argparse.ArgumentParser(description="Wide TopMetal2 lines against TM2.bR")
    parser.add_argument("layouts", nargs="*", help="DEF or GDS files (default: the top's final DEF and GDS, "
                        "else its power grid DEF)")
    parser.add_argument("--lef", action="append", help="LEF of placed masters (repeatable)")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    arguments = parser.parse_args()

    layouts = arguments.layouts
    if not layouts:
        final = ["build/dill_cfar/7_eco.def", "build/dill_cfar/7_eco.gds"]
        layouts = final if os.path.isfile(final[0]) else ["build/dill_cfar/2_pdn.def"]
        print(f"NOTE tm2_spacing inputs: {' '.join(layouts)}")

    failed = False
    for path in layouts:
        try:
            if path.lower().endswith((".gds", ".gds2", ".gdsii")):
                region, units, source = gds_region(path, GDS_LAYER)
            else:
                region, units, source = def_boxes(path, LAYER, arguments.lef or MACRO_LEFS, arguments.tech_lef)
            if region.count() == 0:
                raise Unreadable(f"no {LAYER} shape found ({source})")
            shapes, wide_lines, pairs, closest, violations = check(region, units)
        except (Unreadable, OSError, ValueError, IndexError) as error:
            print(f"FAIL tm2_spacing {path}: unreadable: {error}")
            failed = True
            continue
        nearest = f"closest {describe(closest, units)}" if closest else f"none within {SEARCH_UM:.0f} um"
        verdict = "FAIL" if violations else "PASS"
        failed |= bool(violations)
        print(f"{verdict} tm2_spacing {path}: pairs under {SPACE_UM:.1f} um where a line is wider than "
              f"{WIDE_UM:.1f} um and runs beside another for over {RUN_UM:.0f} um: {len(violations)}; {shapes} merged "
              f"{LAYER} shapes ({source}), {wide_lines} wide, {pairs} such pairs within {SEARCH_UM:.0f} um, {nearest}")
        for pair in violations[:20]:
            print(f"    {describe(pair, units)}")
        if len(violations) > 20:
            print(f"    and {len(violations) - 20} more")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
