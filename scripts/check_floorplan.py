#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of one level.

Prints one line per item and exits 1 if any item fails.
"""
import argparse
import fnmatch
import os
import re
import subprocess
import sys

# Targets of the plan, by level
CHANNEL_MAX_UM = 30.0
ASPECT_RATIO = 1.2
ASPECT_TOLERANCE = 0.005
TOP_LAYER = "Metal5"
SCAN_CHAINS = 8
SCAN_BALANCE_PCT = 5.0
LOCKUP_CELLS = ("sg13g2_dllrq_1",)
PARTITION_ORDER = ("u_part3", "u_part2", "u_part1", "u_part0")
PARTITION_PIN_FIELD_UM = 360.0
UTILIZATION_TARGET_PCT = 62.0
FROZEN_DIE_UM = {"cfar_partition": (1257.12, 907.20), "dill_cfar": (2585.28, 2154.60)}
OUTLINE_TOLERANCE_UM = 0.005
SPARE_SHARE_PCT = (0.5, 2.0)
FILL_MASTERS = ("sg13g2_fill_", "sg13g2_decap_")
SRAM_MASTERS = ("RM_IHPSG13_",)
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# DEF orientations by their usual names
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def tcl_list(text):
    """Splits a Tcl list into its elements (braces and plain words)."""
    items, depth, word, started = [], 0, "", False
    for char in text:
        if depth == 0 and char.isspace():
            if started:
                items.append(word)
                word, started = "", False
            continue
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
            started = True
            continue
        if char == "}":
            depth -= 1
            if depth > 0:
                word += char
            continue
        word += char
        started = True
    if started:
        items.append(word)
    return items


def read_settings(path):
    script = 'source [lindex $argv 0]\nforeach name [info globals] {\n' \
             '  if {[array exists ::$name] || $name in {argv argv0 argc tcl_interactive env auto_path}} continue\n' \
             '  puts "$name\\t[string map {\\n { }} [set ::$name]]"\n}\n'
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, capture_output=True, text=True,
                            check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef(paths):
    """Macro sizes, pin directions and uses, and the edges their shapes touch."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        properties = False
        for raw in open(path, errors="replace"):
            words = raw.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] in ("MACRO", "SITE") and macro is None:
                macro = macros.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": "INPUT", "use": "SIGNAL", "rects": []})
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] in macros and pin is None:
                macro = None
    return macros


def def_statements(path):
    text = open(path, errors="replace").read()
    text = re.sub(r"#[^\n]*", "", text)
    section = None
    for statement in text.split(";"):
        words = statement.split()
        while len(words) > 1 and words[0] == "END" and words[1] == section:
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "SCANCHAINS", "VIAS",
                        "GROUPS", "REGIONS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES"):
            section = words[0]
            continue
        yield section, words


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "tracks": [], "rows": []}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "TRACKS":
                design["tracks"].append(words[words.index("LAYER") + 1])
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] == "DESIGN":
                design["name"] = words[1]
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": None, "at": None, "orient": "N", "halo": None}
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
                    component["status"] = word
                    component["at"] = (float(words[i + 2]), float(words[i + 3]))
                    component["orient"] = words[i + 5]
                elif word == "HALO":
                    component["halo"] = tuple(float(w) for w in words[i + 1:i + 5])
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "at": None, "orient": "N",
                   "special": False}
            i = 2
            while i < len(words):
                word = words[i]
                if word == "NET":
                    pin["net"] = words[i + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "SPECIAL":
                    pin["special"] = True
                elif word == "LAYER":
                    pin["layers"].append(words[i + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["at"] = (float(words[i + 2]), float(words[i + 3]))
                    pin["orient"] = words[i + 5]
                i += 1
            design["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            connections = []
            i = 2
            while i < len(words) and words[i] != "+":
                if words[i] == "(":
                    connections.append((words[i + 1], words[i + 2]))
                    i += 4
                else:
                    i += 1
            design["nets"][words[1]] = connections
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            soft = "+ SOFT" in " ".join(words) or "PARTIAL" in words
            design["blockages"].append((numbers[-4:], soft))
    return design


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, name, verdict, text):
        print(f"{verdict:6} {name}: {text}")
        if verdict == "FAIL":
            self.failed += 1


def placed_box(component, size, scale):
    width, height = size
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"][0] / scale, component["at"][1] / scale
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def pin_edge(macro):
    """Edge of the LEF outline that the signal pins touch, if they all touch one."""
    width, height = macro["size"]
    edges = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _layer, x0, y0, x1, y1 in pin["rects"]:
            if y0 <= 1e-3:
                edges.add("south")
            elif y1 >= height - 1e-3:
                edges.add("north")
            elif x0 <= 1e-3:
                edges.add("west")
            elif x1 >= width - 1e-3:
                edges.add("east")
            else:
                edges.add("inside")
    return edges.pop() if len(edges) == 1 else None


def facing(lef_edge, orient):
    """Die direction that a LEF edge faces once the macro is placed in orient."""
    flips = {"N": {}, "S": {"south": "north", "north": "south", "east": "west", "west": "east"},
             "FN": {"east": "west", "west": "east"}, "FS": {"south": "north", "north": "south"}}
    if orient not in flips:
        return None
    return flips[orient].get(lef_edge, lef_edge)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the level's settings.tcl")
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF, such as the partition's abstract (repeat); the kit's are always read")
    arguments = parser.parse_args()

    check = Check()
    if "PDK_ROOT" not in os.environ:
        print("FAIL   input: PDK_ROOT is not set, so the kit's LEF files cannot be found")
        return 1
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_256x{bits}_c2_bm_bist.lef") for bits in (32, 48)]
    lefs += arguments.lef
    for path in [arguments.def_file, arguments.settings] + lefs:
        if not os.path.isfile(path):
            print(f"FAIL   input: {path} is missing")
            return 1
    settings = read_settings(arguments.settings)
    macros = read_lef(lefs)
    design = read_def(arguments.def_file)
    scale = design.get("dbu", 1000.0)
    die = tuple(v / scale for v in design["die"])
    components = design["components"]
    level = design.get("name", "?")
    partition_master = settings.get("partition_master", "cfar_partition")
    top_level = any(c["master"] == partition_master for c in components.values())

    missing = sorted({c["master"] for c in components.values()} - set(macros))
    if missing:
        check.item("input", "FAIL", f"no LEF for {', '.join(missing[:5])}")
        return 1
    blocks = {name: c for name, c in components.items() if macros[c["master"]]["pins"] and
              macros[c["master"]]["size"][0] > 50.0}
    boxes = {name: placed_box(c, macros[c["master"]]["size"], scale) for name, c in components.items()
             if c["at"] is not None}
    cells = {name: c for name, c in components.items() if name not in blocks}
    unplaced = [name for name, c in components.items() if c["at"] is None]

    # Outline, frozen with the RTL: the die in the layout and in the settings
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    faults = []
    frozen = FROZEN_DIE_UM.get(level)
    if frozen is None:
        faults.append(f"no frozen outline for {level}")
    else:
        if abs(width - frozen[0]) > OUTLINE_TOLERANCE_UM or abs(height - frozen[1]) > OUTLINE_TOLERANCE_UM:
            faults.append(f"die {width:.2f} x {height:.2f} um, frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")
        try:
            planned = (float(settings["die_width"]), float(settings["die_height"]))
        except (KeyError, ValueError):
            planned = None
        if planned is None:
            faults.append("the settings give no die_width and die_height")
        elif abs(planned[0] - frozen[0]) > OUTLINE_TOLERANCE_UM or abs(planned[1] - frozen[1]) > OUTLINE_TOLERANCE_UM:
            faults.append(f"settings die {planned[0]:.2f} x {planned[1]:.2f} um")
    if top_level and abs(ratio - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
        faults.append(f"ratio {ratio:.4f}, target {ASPECT_RATIO} within {ASPECT_TOLERANCE * 100:.1f}%")
    verdict = "FAIL" if faults else "PASS"
    check.item("outline", verdict, "; ".join(faults) if faults else
               f"die {width:.2f} x {height:.2f} um as frozen, in the layout and the settings"
               + (f", ratio {ratio:.4f}" if top_level else ""))

    # Utilization: cells (spares included, fill left out) and SRAMs over the core
    spare_prefix = settings.get("spare_prefix", "")
    margins = [float(settings[key]) for key in ("core_margin_x", "core_margin_y", "margin_x", "margin_y")
               if key in settings]
    sram_area = sum((b[2] - b[0]) * (b[3] - b[1]) for n, b in boxes.items()
                    if n in blocks and blocks[n]["master"].startswith(SRAM_MASTERS))
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for n, b in boxes.items()
                    if n in cells and not cells[n]["master"].startswith(FILL_MASTERS))
    if len(margins) != 2:
        check.item("utilization", "FAIL", "the settings give no core margins")
    else:
        core_area = (width - 2 * margins[0]) * (height - 2 * margins[1])
        partition_area = sum((b[2] - b[0]) * (b[3] - b[1]) for n, b in boxes.items()
                             if n in blocks and blocks[n]["master"] == partition_master)
        beside = (f" ({100 * (cell_area + sram_area) / (core_area - partition_area):.1f}% of the core outside the "
                  f"partitions)" if partition_area else "")
        check.item("utilization", "REPORT",
                   f"cells {cell_area:.0f} um2 and SRAMs {sram_area:.0f} um2 in a core of {core_area:.0f} um2, "
                   f"{100 * (cell_area + sram_area) / core_area:.1f}%{beside}; the {UTILIZATION_TARGET_PCT:.0f}% "
                   f"target applies at RTL freeze and is not judged here")

    # Macro orientation
    faults, notes = [], []
    if top_level:
        quadrants = tcl_list(settings.get("partitions", ""))
        expected = {quadrants[i]: (quadrants[i + 1], quadrants[i + 2], quadrants[i + 3])
                    for i in range(0, len(quadrants), 4)}
        for name, (orientation, row, column) in expected.items():
            component = components.get(name)
            if component is None or component["at"] is None:
                faults.append(f"{name} missing or unplaced")
                continue
            box = boxes[name]
            actual = DEF_ORIENT.get(component["orient"], component["orient"])
            side_row = "south" if (box[1] + box[3]) / 2 < (die[1] + die[3]) / 2 else "north"
            side_column = "west" if (box[0] + box[2]) / 2 < (die[0] + die[2]) / 2 else "east"
            notes.append(f"{name} {actual} {side_row}-{side_column}")
            if (actual, side_row, side_column) != (orientation, row, column):
                faults.append(f"{name} is {actual} {side_row}-{side_column}, planned {orientation} {row}-{column}")
        sram_master = settings.get("queue_sram_master", "")
        side_by_side = settings.get("queue_sram_arrangement", "stacked") == "side_by_side"
        srams = sorted((n for n, c in components.items() if c["master"] == sram_master),
                       key=lambda n: boxes[n][0 if side_by_side else 1] if n in boxes else 0.0)
        if len(srams) != 2:
            faults.append(f"{len(srams)} queue SRAMs, planned 2")
        else:
            edge = pin_edge(macros[sram_master])
            orientations = tcl_list(settings["queue_sram_orientations"])
            faces = [{"R0": "south", "MX": "north"}.get(o, "?") for o in orientations] if side_by_side \
                else ["south", "north"]
            for name, want_orient, want_face in zip(srams, orientations, faces):
                actual = DEF_ORIENT.get(components[name]["orient"], components[name]["orient"])
                face = facing(edge, components[name]["orient"])
                notes.append(f"{name} {actual} pins {face}")
                if actual != want_orient or face != want_face:
                    faults.append(f"{name} is {actual} with pins facing {face}, planned {want_orient} facing {want_face}")
    else:
        # Two rows of two, the pins of each row facing the logic between the rows, and the north row
        # at the west end, clear of the pin field
        middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
        pin_xs = [p["at"][0] / scale for p in design["pins"].values()
                  if p["at"] is not None and p["use"] not in ("POWER", "GROUND") and not p["special"]]
        field_start = min(pin_xs) if pin_xs else die[2]
        for name, component in sorted(blocks.items()):
            box = boxes.get(name)
            if box is None:
                faults.append(f"{name} unplaced")
                continue
            face = facing(pin_edge(macros[component["master"]]), component["orient"])
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            toward = {"north": centre[1] < middle_y, "south": centre[1] > middle_y,
                      "east": centre[0] < middle_x, "west": centre[0] > middle_x}.get(face, False)
            notes.append(f"{name} {DEF_ORIENT.get(component['orient'])} pins {face}")
            if not toward:
                faults.append(f"{name} has its pins facing {face}, away from the logic")
            if centre[1] > middle_y and box[2] > field_start:
                faults.append(f"{name} reaches under the pin field, which starts at x = {field_start:.1f}")
        rows = {}
        for name in blocks:
            if name in boxes:
                rows.setdefault(round(boxes[name][1]), []).append(name)
        if len(blocks) != 4 or len(rows) != 2 or any(len(v) != 2 for v in rows.values()):
            faults.append(f"{len(blocks)} SRAMs in {len(rows)} rows, planned two rows of two")
    verdict = "FAIL" if faults else "PASS"
    check.item("macro orientation", verdict, "; ".join(faults) if faults else ", ".join(notes))

    # Channels between west and east partitions
    if top_level:
        parts = [boxes[n] for n, c in components.items() if c["master"] == partition_master and n in boxes]
        gaps = []
        for a in parts:
            for b in parts:
                if a[2] <= b[0] and min(a[3], b[3]) - max(a[1], b[1]) > 0:
                    gaps.append(b[0] - a[2])
        widest = max(gaps) if gaps else None
        if widest is None:
            check.item("channels", "FAIL", "no pair of partitions side by side")
        else:
            verdict = "PASS" if widest <= CHANNEL_MAX_UM else "FAIL"
            check.item("channels", verdict, f"{len(gaps)} channels, widest {widest:.2f} um (at most {CHANNEL_MAX_UM:.0f})")
    else:
        check.item("channels", "N/A", "no partitions at this level")

    # Pin sides by interface
    pins = design["pins"]
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND") and not p["special"]}
    faults, notes = [], []

    def side_of(point):
        distances = {"west": point[0] - die[0], "east": die[2] - point[0], "south": point[1] - die[1],
                     "north": die[3] - point[1]}
        return min(distances, key=distances.get)

    if top_level:
        west = [boxes[n] for n, c in components.items() if c["master"] == partition_master and n in boxes]
        spine = (max(b[3] for b in west if b[3] < (die[1] + die[3]) / 2),
                 min(b[1] for b in west if b[1] > (die[1] + die[3]) / 2))
        south_parts = sorted((b for b in west if b[3] < (die[1] + die[3]) / 2), key=lambda b: b[0])
        channel = (south_parts[0][2], south_parts[-1][0]) if len(south_parts) == 2 else (0.0, 0.0)
        interfaces = tcl_list(settings.get("pin_interfaces", ""))
        claimed = set()
        for i in range(0, len(interfaces), 3):
            interface, edge, patterns = interfaces[i], interfaces[i + 1], tcl_list(interfaces[i + 2])
            members = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
            claimed.update(members)
            wrong = []
            for name in members:
                at = signal_pins[name]["at"]
                if at is None:
                    wrong.append(f"{name} unplaced")
                    continue
                point = (at[0] / scale, at[1] / scale)
                if side_of(point) != edge:
                    wrong.append(f"{name} on the {side_of(point)} edge")
                elif edge in ("west", "east") and not spine[0] <= point[1] <= spine[1]:
                    wrong.append(f"{name} outside the spine")
                elif edge == "south" and not channel[0] <= point[0] <= channel[1]:
                    wrong.append(f"{name} outside the southern channel")
            if not members:
                faults.append(f"{interface}: no pins")
            elif wrong:
                faults.append(f"{interface}: " + ", ".join(wrong[:4]))
            else:
                notes.append(f"{interface} {len(members)} {edge}")
        stray = sorted(set(signal_pins) - claimed)
        if stray:
            faults.append("pins of no interface: " + ", ".join(stray[:6]))
        # Partition pin fields face the spine at the centre of the die
        centre_x = (die[0] + die[2]) / 2
        master = macros[partition_master]
        for name, component in components.items():
            if component["master"] != partition_master or name not in boxes:
                continue
            box = boxes[name]
            edge = facing(pin_edge(master), component["orient"])
            toward = "north" if box[3] < (die[1] + die[3]) / 2 else "south"
            xs = []
            for pin in master["pins"].values():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                for _layer, x0, _y0, x1, _y1 in pin["rects"]:
                    local = (x0 + x1) / 2
                    mirrored = component["orient"] in ("FN", "S")
                    xs.append(box[0] + (master["size"][0] - local if mirrored else local))
            near = min(abs(x - centre_x) for x in xs) if xs else None
            far = max(abs(x - centre_x) for x in xs) if xs else None
            if edge != toward or far is None or far > PARTITION_PIN_FIELD_UM + CHANNEL_MAX_UM:
                faults.append(f"{name} pin field faces {edge}, {near:.0f} to {far:.0f} um from the centre"
                              if far is not None else f"{name} has no signal pins")
        if not faults:
            notes.append("partition pin fields face the spine at the centre")
    else:
        for name, pin in sorted(signal_pins.items()):
            if pin["at"] is None:
                faults.append(f"{name} unplaced")
                continue
            point = (pin["at"][0] / scale, pin["at"][1] / scale)
            if side_of(point) != "north" or die[2] - point[0] > PARTITION_PIN_FIELD_UM:
                faults.append(f"{name} at {point[0]:.1f} {point[1]:.1f}")
        if not faults:
            notes.append(f"{len(signal_pins)} pins on the north edge within {PARTITION_PIN_FIELD_UM:.0f} um of the east end")
    verdict = "FAIL" if faults else "PASS"
    check.item("pin sides", verdict, "; ".join(faults[:6]) if faults else ", ".join(notes))

    # Keep-outs
    faults = []
    halo_min = float(settings.get("macro_halo", "0"))
    for name in sorted(blocks):
        halo = components[name]["halo"]
        if halo is None or min(halo) / scale < halo_min - 1e-6 or halo_min <= 0:
            faults.append(f"{name} halo {halo and [h / scale for h in halo]} (settings {halo_min})")
    keep_outs = []
    for name in blocks:
        if name not in boxes:
            continue
        halo = [h / scale for h in (components[name]["halo"] or (0, 0, 0, 0))]
        box = boxes[name]
        keep_outs.append((name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
    for numbers, soft in design["blockages"]:
        if not soft:
            keep_outs.append(("placement blockage", tuple(v / scale for v in numbers)))
    intruders = 0
    for name, component in cells.items():
        if name not in boxes:
            continue
        for owner, area in keep_outs:
            if overlap(boxes[name], area):
                intruders += 1
                if intruders <= 3:
                    faults.append(f"{name} inside {owner}")
                break
    if unplaced:
        faults.append(f"{len(unplaced)} components unplaced")
    if intruders:
        faults.append(f"{intruders} cells inside keep-outs")
    verdict = "FAIL" if faults else "PASS"
    check.item("keep-outs", verdict, "; ".join(faults) if faults else
               f"{len(blocks)} macros with halos of {halo_min} um, {len(design['blockages'])} blockages, "
               f"no cell of {len(cells)} inside a macro, halo or hard blockage")

    # Spare cells
    check_spares(check, design, macros, settings, boxes, keep_outs, signal_pins, scale)

    # Routing layers
    faults = []
    limit = LAYER_ORDER.index(TOP_LAYER)
    for key in ("signal_layer_top", "max_routing_layer", "routing_layer_top"):
        if key in settings and settings[key] in LAYER_ORDER and LAYER_ORDER.index(settings[key]) > limit:
            faults.append(f"settings {key} = {settings[key]}")
    if not any(k in settings for k in ("signal_layer_top", "max_routing_layer", "routing_layer_top")):
        faults.append("the settings name no top signal layer")
    high = sorted({layer for layer in design["tracks"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit})
    if high:
        faults.append("tracks on " + ", ".join(high))
    for name, pin in signal_pins.items():
        for layer in pin["layers"]:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                faults.append(f"pin {name} on {layer}")
    verdict = "FAIL" if faults else "PASS"
    check.item("routing layers", verdict, "; ".join(faults[:6]) if faults else
               f"signal pins and tracks on {', '.join(sorted(set(design['tracks'])))}, top signal layer "
               f"{settings.get('signal_layer_top', '?')}")

    # Scan chains
    check_scan(check, design, macros, top_level, partition_master, spare_prefix)
    return 1 if check.failed else 0


def placed_rect(component, size, rect, scale):
    """A LEF rectangle of a macro in the die's frame, for the orientations that the floorplans use."""
    width, height = size
    x, y = component["at"][0] / scale, component["at"][1] / scale
    x0, y0, x1, y1 = rect
    if component["orient"] in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if component["orient"] in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


def check_spares(check, design, macros, settings, boxes, keep_outs, signal_pins, scale):
    """Spare clusters: placed on rows and sites, clear of keep-outs and pin fields, inputs tied within
    their cluster, outputs open, and about the planned share of the cell area."""
    prefix = settings.get("spare_prefix", "")
    if not prefix:
        check.item("spare cells", "FAIL", "the settings give no spare_prefix")
        return
    components = design["components"]
    spares = {n: c for n, c in components.items() if n.startswith(prefix)}
    if not spares:
        check.item("spare cells", "FAIL", f"no cell named {prefix}*")
        return
    faults = []
    clearance = float(settings.get("spare_pin_clearance", "0"))

    # Rows and sites, and no overlap with the cells of the same row
    rows = []
    for words in design["rows"]:
        x, y, count, step = float(words[3]) / scale, float(words[4]) / scale, int(words[7]), float(words[11]) / scale
        rows.append((x, y, x + count * step, step))
    by_row = {}
    for name, box in boxes.items():
        if name in components and not macros[components[name]["master"]]["size"][0] > 50.0:
            by_row.setdefault(round(box[1], 3), []).append((name, box))
    off_grid, overlapping = [], []
    for name in spares:
        box = boxes.get(name)
        if box is None:
            faults.append(f"{name} unplaced")
            continue
        row = next((r for r in rows if abs(r[1] - box[1]) < 1e-3 and r[0] - 1e-3 <= box[0] and box[2] <= r[2] + 1e-3),
                   None)
        if row is None or abs(((box[0] - row[0]) / row[3]) - round((box[0] - row[0]) / row[3])) > 1e-3:
            off_grid.append(name)
        for other, other_box in by_row.get(round(box[1], 3), []):
            if other != name and overlap(box, other_box):
                overlapping.append(f"{name} on {other}")
    if off_grid:
        faults.append(f"{len(off_grid)} off the rows' sites ({off_grid[0]})")
    if overlapping:
        faults.append(f"{len(overlapping)} overlaps ({overlapping[0]})")

    # Keep-outs, and the pin fields of the ports and of the macros with the clearance around them
    fields = []
    for name, pin in signal_pins.items():
        if pin["at"] is not None:
            x, y = pin["at"][0] / scale, pin["at"][1] / scale
            fields.append((f"port {name}", (x - clearance, y - clearance, x + clearance, y + clearance)))
    for name, component in components.items():
        macro = macros[component["master"]]
        if name not in boxes or not macro["size"][0] > 50.0:
            continue
        rects = [placed_rect(component, macro["size"], r[1:], scale) for pin in macro["pins"].values()
                 if pin["use"] not in ("POWER", "GROUND") for r in pin["rects"]]
        if rects:
            field = (min(r[0] for r in rects) - clearance, min(r[1] for r in rects) - clearance,
                     max(r[2] for r in rects) + clearance, max(r[3] for r in rects) + clearance)
            fields.append((f"pin field of {name}", field))
    intruders = []
    for name in spares:
        box = boxes.get(name)
        for owner, area in keep_outs + fields:
            if box is not None and overlap(box, area):
                intruders.append(f"{name} inside {owner}")
                break
    if intruders:
        faults.append(f"{len(intruders)} inside keep-outs or pin fields ({intruders[0]})")

    # Inputs tied to a tie cell of the cluster, outputs open
    def cluster(name):
        return name.rsplit("_", 1)[0]

    open_inputs = {(n, p) for n, c in spares.items() for p, pin in macros[c["master"]]["pins"].items()
                   if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")}
    wiring = []
    for net, connections in design["nets"].items():
        members = [(n, p) for n, p in connections if n in spares]
        if not members:
            continue
        drivers = [(n, p) for n, p in members if macros[spares[n]["master"]]["pins"][p]["direction"] == "OUTPUT"]
        ties = [(n, p) for n, p in drivers if "tie" in spares[n]["master"]]
        if len(members) != len(connections) or len(ties) != 1 or len(drivers) != 1 or \
                len({cluster(n) for n, _ in members}) != 1:
            wiring.append(net)
            continue
        open_inputs -= set(members)
    if wiring:
        faults.append(f"{len(wiring)} nets of spare cells reach beyond a cluster or are not driven by its tie cell "
                      f"({wiring[0]})")
    if open_inputs:
        name, pin = sorted(open_inputs)[0]
        faults.append(f"{len(open_inputs)} spare inputs not tied ({name}/{pin})")

    # Share of the cell area
    area = {n: (b[2] - b[0]) * (b[3] - b[1]) for n, b in boxes.items()
            if n in components and not macros[components[n]["master"]]["size"][0] > 50.0
            and not components[n]["master"].startswith(FILL_MASTERS)}
    spare_area = sum(a for n, a in area.items() if n in spares)
    other_area = sum(a for n, a in area.items() if n not in spares)
    share = 100.0 * spare_area / other_area if other_area else 0.0
    if not SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1]:
        faults.append(f"{share:.2f}% of the cell area, planned {SPARE_SHARE_PCT[0]} to {SPARE_SHARE_PCT[1]}%")
    clusters = sorted({cluster(n) for n in spares})
    kinds = {}
    for component in spares.values():
        kinds[component["master"]] = kinds.get(component["master"], 0) + 1
    verdict = "FAIL" if faults else "PASS"
    check.item("spare cells", verdict, "; ".join(faults) if faults else
               f"{len(clusters)} clusters of {len(spares)} cells ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}), "
               f"{spare_area:.0f} um2 = {share:.2f}% of the cell area, on rows and sites, clear of keep-outs and of "
               f"pin fields by {clearance:.0f} um, inputs tied within their cluster, outputs open")


def check_scan(check, design, macros, top_level, partition_master, spare_prefix):
    components, nets = design["components"], design["nets"]
    loads, driver = {}, {}
    for net, connections in nets.items():
        for component, pin in connections:
            if component == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = macros.get(components.get(component, {}).get("master"), {"pins": {}})
            direction = master["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    net_of = {}
    for net, connections in nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net

    scan_flops = [n for n, c in components.items() if "SCD" in macros.get(c["master"], {"pins": {}})["pins"]
                  and not (spare_prefix and n.startswith(spare_prefix))]
    if not scan_flops:
        check.item("scan chains", "FAIL", "no scan flops in the design")
        return

    def through(component, pin):
        """Output that carries the shift data on from this load, or None at the end of a chain."""
        master_name = components[component]["master"]
        master = macros[master_name]["pins"]
        if master_name == partition_master and pin.startswith("scan_in["):
            return ("partition", pin.replace("scan_in", "scan_out"))
        if pin == "SCD":
            return ("flop", "Q" if (component, "Q") in net_of else "Q_N")
        if master_name in LOCKUP_CELLS and pin == "D":
            return ("lockup", "Q")
        if re.match(r"sg13g2_(buf|inv|dlygate)", master_name):
            return ("buffer", next(p for p, v in master.items() if v["direction"] == "OUTPUT"))
        return None

    def next_element(net, k):
        """Next chain element fed by a net, through any buffers: (kind, component, out) or the port."""
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    if pin == f"scan_out[{k}]":
                        return ("port", None, None)
                    continue
                step = through(component, pin)
                if step is None:
                    continue
                kind, out = step
                out_net = net_of.get((component, out))
                if kind == "buffer":
                    if out_net is not None:
                        frontier.append(out_net)
                    continue
                # a flop whose shift input is its own output is not part of a chain
                if kind == "flop" and out_net == net:
                    continue
                return (kind, component, out_net)
        return None

    chains, faults = [], []
    for k in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{k}]"))
        sequence, visited, ended = [], set(), None
        while net is not None and net not in visited:
            visited.add(net)
            element = next_element(net, k)
            if element is None:
                break
            kind, component, net = element
            if kind == "port":
                ended = "port"
                break
            sequence.append((kind, component))
        chains.append((k, sequence, ended))

    stitched_flops = {c for _, sequence, _ in chains for kind, c in sequence if kind == "flop"}
    lengths = [sum(1 for kind, _ in sequence if kind == "flop") for _, sequence, _ in chains]
    lockups = [sum(1 for kind, _ in sequence if kind == "lockup") for _, sequence, _ in chains]
    if not stitched_flops:
        check.item("scan chains", "FAIL", f"not stitched: {len(scan_flops)} scan flops, none of them in a chain "
                   f"from scan_in to scan_out")
        return
    for k, sequence, ended in chains:
        if ended != "port":
            faults.append(f"chain {k} does not reach scan_out[{k}]")
        if top_level:
            parts = [c for kind, c in sequence if kind == "partition"]
            if tuple(parts) != PARTITION_ORDER:
                faults.append(f"chain {k} passes {', '.join(parts) or 'no partition'}")
            if lockups[k] != len(PARTITION_ORDER):
                faults.append(f"chain {k} has {lockups[k]} lockup latches, planned {len(PARTITION_ORDER)}")
    left_out = len(scan_flops) - len(stitched_flops)
    if left_out:
        faults.append(f"{left_out} scan flops in no chain")
    longest, shortest = max(lengths), min(lengths)
    spread = 100.0 * (longest - shortest) / longest if longest else 100.0
    if spread > SCAN_BALANCE_PCT:
        faults.append(f"lengths {shortest} to {longest} differ by {spread:.1f}%")
    verdict = "FAIL" if faults else "PASS"
    check.item("scan chains", verdict, "; ".join(faults[:6]) if faults else
               f"{len(chains)} chains of {shortest} to {longest} flops ({spread:.1f}%), "
               f"{sum(lockups)} lockup latches")


if __name__ == "__main__":
    sys.exit(main())
