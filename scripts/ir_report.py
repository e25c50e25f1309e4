#!/usr/bin/env python3
"""IR results of the three flat cases and the peak window, as a table for doc/ir.rst and a drop map."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import numpy
import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = [("func", "1.25 times the workload"), ("shift", "shift, every flop toggling, 1.25 times"),
         ("peak", "peak window of the workload")]
RAILS = ["VDD", "VSS"]
TILE_UM = 10.0
# Colours of the scale, from no drop to the largest
SCALE = [(0x30, 0x12, 0x6e), (0x2c, 0x5b, 0x9b), (0x1f, 0x93, 0x8c), (0x5d, 0xc1, 0x5f), (0xd8, 0xe2, 0x1c),
         (0xfb, 0x8c, 0x1e), (0xd6, 0x27, 0x28)]
BINS = 16


class ReportError(Exception):
    pass


DROP_LINE = re.compile(r"^(PASS|FAIL) flat_ir (\w+) (VDD|VSS): drop ([0-9.]+) % \(([0-9.]+) mV of ([0-9.]+) V\) at"
                       r" (.+),(\w+),(\w+),([-0-9.]+),([-0-9.]+),([-0-9.e]+), limit ([0-9.]+) %$")
POWER_LINE = re.compile(r"^(PASS|FAIL) flat_ir (\w+) power: ([0-9.]+) mW on (\d+) instances")


def read_case(folder, case):
    path = os.path.join(folder, f"{case}.txt")
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing: run make flat-ir-{case}")
    rails = {}
    power = None
    fails = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("FAIL"):
                fails.append(line)
            match = DROP_LINE.match(line)
            if match and match.group(2) == case:
                rails[match.group(3)] = {
                    "verdict": match.group(1), "percent": float(match.group(4)), "mv": float(match.group(5)),
                    "instance": match.group(7).replace("\\", ""), "layer": match.group(9),
                    "x": float(match.group(10)), "y": float(match.group(11)), "limit": float(match.group(13))}
                continue
            match = POWER_LINE.match(line)
            if match and match.group(2) == case:
                power = {"verdict": match.group(1), "mw": float(match.group(3))}
    if power is None or sorted(rails) != RAILS:
        raise ReportError(f"{path} lacks the power or a rail's drop line" + (f": {fails[0]}" if fails else ""))
    other = [line for line in fails if not DROP_LINE.match(line) and not POWER_LINE.match(line)]
    return {"power": power, "rails": rails, "other_failures": other}


def read_peak(folder):
    summary = os.path.join(folder, "summary.txt")
    window = os.path.join(folder, "power", "peak", "window.json")
    table = os.path.join(folder, "windows.tsv")
    for path in (summary, window, table):
        if not os.path.exists(path):
            raise ReportError(f"{path} is missing: run make peak-window")
    with open(summary) as handle:
        lines = handle.read().splitlines()
    if any(line.startswith("FAIL") for line in lines) or \
            not all(any(line.startswith(f"PASS peak_window {step}:") for line in lines)
                    for step in ("search", "windows", "power")):
        raise ReportError(f"{summary} does not show every step passing")
    with open(window) as handle:
        peak = json.load(handle)
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ReportError(f"{table} holds no window")
    return lines, peak, rows


def partition_boxes():
    """Placement of each partition copy in the top, from the DEF and the partition's LEF."""
    with open(os.path.join(ROOT, "build", "dill_cfar", "7_eco.def")) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    with open(os.path.join(ROOT, "build", "cfar_partition", "abstract", "cfar_partition.lef")) as handle:
        width, height = (float(value) for value in re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", handle.read()).groups())
    boxes = {}
    for name, x, y in re.findall(r"- (\S+) cfar_partition \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
        boxes[name] = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if len(boxes) != 4:
        raise ReportError(f"the top's DEF places {len(boxes)} partition copies, not 4")
    return die, boxes


def region_of(x, y, boxes):
    for name, (x1, y1, x2, y2) in sorted(boxes.items()):
        if x1 <= x <= x2 and y1 <= y <= y2:
            return f"inside {name}"
    return "in the top's spine or channels"


def taps(rail):
    with open(os.path.join(ROOT, "build", "dill_cfar", "2_pdn.taps")) as handle:
        text = handle.read()
    match = re.search(rf"sources\.{rail} = \[(.*)\]", text)
    if not match:
        raise ReportError(f"no taps of {rail} in build/dill_cfar/2_pdn.taps")
    return [(float(x), float(y)) for x, y in re.findall(r'\["\w+", ([0-9.]+), ([0-9.]+)\]', match.group(1))]


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(SCALE) - 1)
    low = int(position)
    high = min(low + 1, len(SCALE) - 1)
    part = position - low
    red, green, blue = (round(a + (b - a) * part) for a, b in zip(SCALE[low], SCALE[high]))
    return (red << 16) | (green << 8) | blue


def draw_map(voltages, rail, supply_v, title, png):
    """Largest drop in each tile of the die, with the partitions, the taps and a scale."""
    die, boxes = partition_boxes()
    xs, ys, drops = [], [], []
    with open(voltages) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[-3:] != ["X location", "Y location", "Voltage"]:
            raise ReportError(f"{voltages} has unexpected columns {header}")
        for row in reader:
            volts = float(row[-1])
            xs.append(float(row[-3]))
            ys.append(float(row[-2]))
            drops.append((supply_v - volts if rail == "VDD" else volts) * 1e3)
    if not drops:
        raise ReportError(f"{voltages} holds no node")
    columns = int(die[2] // TILE_UM) + 1
    rows = int(die[3] // TILE_UM) + 1
    tiles = numpy.full(columns * rows, -1.0)
    index = (numpy.array(ys) // TILE_UM).astype(int) * columns + (numpy.array(xs) // TILE_UM).astype(int)
    numpy.maximum.at(tiles, index, numpy.array(drops))
    worst = max(drops)
    top = float(numpy.ceil(worst * 2.0) / 2.0) if worst > 0 else 1.0

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    um = lambda value: int(round(value / layout.dbu))
    bin_layers = [layout.layer(index + 1, 0) for index in range(BINS)]
    outline = layout.layer(100, 0)
    tap_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    for number, drop in enumerate(tiles):
        if drop < 0:
            continue
        level = min(int(drop / top * BINS), BINS - 1)
        x, y = (number % columns) * TILE_UM, (number // columns) * TILE_UM
        cell.shapes(bin_layers[level]).insert(db.Box(um(x), um(y), um(x + TILE_UM), um(y + TILE_UM)))
    for index in range(BINS):
        cell.shapes(bin_layers[index]).insert(db.Region(cell.shapes(bin_layers[index])).merged())
    cell.shapes(outline).insert(db.Box(0, 0, um(die[2]), um(die[3])))
    for x1, y1, x2, y2 in boxes.values():
        cell.shapes(outline).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))
    for x, y in taps(rail):
        cell.shapes(tap_layer).insert(db.Box(um(x - 20), um(y - 20), um(x + 20), um(y + 20)))

    # Scale to the right of the die, and the title above it
    text = db.TextGenerator.default_generator()
    size = 45.0
    bar_x = die[2] + 80.0
    step = die[3] / BINS
    for index in range(BINS):
        cell.shapes(bin_layers[index]).insert(db.Box(um(bar_x), um(index * step), um(bar_x + 80.0), um((index + 1) * step)))
    for index in range(0, BINS + 1, 4):
        label = text.text(f"{top * index / BINS:.1f}", layout.dbu, size)
        cell.shapes(text_layer).insert(label.moved(um(bar_x + 110.0), um(index * step - size / 2)))
    cell.shapes(text_layer).insert(text.text(title, layout.dbu, size).moved(0, um(die[3] + 50.0)))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, layer in enumerate(bin_layers):
        colour_value = colour((index + 0.5) / BINS)
        add_layer(view, index + 1, colour_value, colour_value, 0)
    add_layer(view, 100, 0xffffff, 0xffffff, 1)
    add_layer(view, 101, 0xff2020, 0xffffff, 0)
    add_layer(view, 102, 0xffffff, 0xffffff, 0)
    view.max_hier()
    margin = 40.0
    view.zoom_box(db.DBox(-margin, -margin, die[2] + 600.0, die[3] + 140.0))
    width = 1400
    view.save_image(png, width, int(width * (die[3] + 180.0) / (die[2] + 640.0)))
    return worst, top


def add_layer(view, number, fill, frame, pattern):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)


def git(*words):
    return subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()[:10]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat-ir", default=os.path.join(ROOT, "build", "own_checks", "flat_ir"))
    parser.add_argument("--peak", default=os.path.join(ROOT, "build", "peak_window"))
    parser.add_argument("--results", default=os.path.join(ROOT, "doc", "ir_results.inc"))
    parser.add_argument("--image-dir", default=os.path.join(ROOT, "doc", "images"))
    parser.add_argument("--started", default=None, help="file holding the run's start in seconds")
    args = parser.parse_args()
    try:
        cases = {case: read_case(args.flat_ir, case) for case, _ in CASES}
        peak_lines, peak, windows = read_peak(args.peak)
        die, boxes = partition_boxes()
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"FAIL ir_report: {error}")
        return 1

    worst_case, worst_rail = max(((case, rail) for case, _ in CASES for rail in RAILS),
                                 key=lambda pair: cases[pair[0]]["rails"][pair[1]]["percent"])
    worst = cases[worst_case]["rails"][worst_rail]
    image = os.path.join(args.image_dir, "ir_drop_map.png")
    supply_v = 1.2
    # The drawing font has capitals only, so the unit is spelled out
    title = f"{worst_rail} drop in millivolts, {worst_case} case, largest {worst['mv']:.2f} ({worst['percent']:.3f} %)"
    try:
        drawn_worst, scale_top = draw_map(os.path.join(args.flat_ir, f"{worst_case}_{worst_rail}.voltage.csv"),
                                          worst_rail, supply_v, title, image)
    except (ReportError, OSError, ValueError) as error:
        print(f"FAIL ir_report map: {error}")
        return 1
    if abs(drawn_worst - worst["mv"]) > 0.02:
        print(f"FAIL ir_report map: the map's largest drop {drawn_worst:.2f} mV differs from the summary's {worst['mv']} mV")
        return 1

    # The run's commit, and whether its tree had changes, as make ir noted them at its start
    commit = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    elapsed = ""
    if args.started:
        try:
            with open(args.started) as handle:
                started, commit, changes = handle.read().split()
            changed = int(changes) > 0
            elapsed = f" It took {(time.time() - float(started)) / 60:.0f} minutes."
        except (OSError, ValueError) as error:
            print(f"FAIL ir_report: the start of the run can't be read from {args.started}: {error}")
            return 1
    layouts = ", ".join(f"``build/{level}/{stage}.def`` (MD5 {digest(os.path.join(ROOT, 'build', level, stage + '.def'))})"
                        for level, stage in (("dill_cfar", "7_eco"), ("cfar_partition", "6_final")))
    signoff_mw = peak["signoff_power_mw"]

    out = []
    emit = out.append
    emit(".. Generated by scripts/ir_report.py (make ir), do not edit by hand.")
    emit("")
    emit(f"These results come from ``make ir`` at commit {commit}"
         + (" with uncommitted changes" if changed else "")
         + f", on the layouts {layouts}.{elapsed}")
    emit("")
    emit(".. list-table:: Static drop of the flat grid, both levels together (limit 2% of 1.20 V)")
    emit("   :header-rows: 1")
    emit("")
    emit("   * - Case")
    emit("     - Power")
    emit("     - VDD drop")
    emit("     - VSS drop")
    emit("     - Worst node")
    for case, label in CASES:
        result = cases[case]
        rail = max(RAILS, key=lambda name: result["rails"][name]["percent"])
        node = result["rails"][rail]
        emit(f"   * - {label}")
        emit(f"     - {result['power']['mw']:.1f} mW")
        for name in RAILS:
            drop = result["rails"][name]
            verdict = "" if drop["verdict"] == "PASS" else " (over the limit)"
            emit(f"     - {drop['percent']:.3f} % ({drop['mv']:.2f} mV){verdict}")
        emit(f"     - {rail} at ``{node['instance']}`` ({node['x']:.0f}, {node['y']:.0f}) um,"
             f" {region_of(node['x'], node['y'], boxes)}")
    emit("")
    emit(".. list-table:: Windows of 20 cycles whose power was computed, by power")
    emit("   :header-rows: 1")
    emit("")
    emit("   * - Cycles")
    emit("     - Start (us)")
    emit("     - Chosen by")
    emit("     - Rank by weighted toggles, by toggles")
    emit("     - Toggles")
    emit("     - Top (mW)")
    emit("     - Partitions 0 to 3 (mW)")
    emit("     - Total (mW)")
    copies = sorted(key[len("power_"):-len("_mw")] for key in windows[0] if key.startswith("power_u_"))
    for row in windows:
        first = int(row["first_cycle"])
        emit(f"   * - {first:,} to {first + 19:,}")
        emit(f"     - {float(row['from_ns']) / 1000:,.3f}")
        emit(f"     - {row['chosen_by'].replace(',', ', ')}")
        emit(f"     - {row['weighted_rank']}, {row['toggle_rank']}")
        emit(f"     - {int(row['toggles']):,}")
        emit(f"     - {float(row['power_top_mw']):.2f}")
        emit(f"     - " + ", ".join(f"{float(row[f'power_{copy}_mw']):.2f}" for copy in copies))
        emit(f"     - {float(row['power_mw']):.2f}")
    emit("")
    emit(f"The peak window is cycles {peak['first_cycle']:,} to {peak['first_cycle'] + 19:,} of the workload run"
         f" ({peak['from_ns'] / 1000:,.3f} to {peak['to_ns'] / 1000:,.3f} us), at {peak['power_mw']:.2f} mW. That is"
         f" {peak['power_mw'] / signoff_mw:.3f} times the workload's sign-off power of {signoff_mw:.2f} mW, and"
         f" {peak['power_mw'] / (1.25 * signoff_mw):.3f} times the 1.25 times figure of"
         f" {1.25 * signoff_mw:.2f} mW.")
    emit("")
    cycles = numpy.loadtxt(os.path.join(args.peak, "cycles.tsv"), skiprows=4, ndmin=2)
    groups = (cycles.shape[1] - 2) // 2
    weighted = cycles[:, 2 + groups:].sum(axis=1)
    running = numpy.concatenate(([0.0], numpy.cumsum(weighted)))
    window_sums = running[20:] - running[:-20]
    emit(f"Averaging over 20 cycles hides most of the cycle-to-cycle swing. The busiest window carries"
         f" {window_sums.max() / window_sums.mean():.2f} times the weighted toggles of the mean window, while the"
         f" busiest single cycle carries {weighted.max() / weighted.mean():.2f} times those of the mean cycle"
         f" (cycle {int(weighted.argmax()):,}).")
    emit("")
    for line in peak_lines:
        match = re.match(r"PASS peak_window search: (\d+) cycles of (.+) on the final netlists in ([0-9.]+) minutes", line)
        if match:
            emit(f"The search covered {int(match.group(1)):,} cycles of {match.group(2)}, and every window of 20"
                 f" cycles in them was ranked. Its simulation took {match.group(3)} minutes.")
    emit("")
    emit(".. figure:: images/ir_drop_map.png")
    emit("   :width: 100%")
    emit("")
    emit(f"   Largest {worst_rail} drop in each {TILE_UM:.0f} um tile in the {worst_case} case, the worst rail of the"
         f" three cases. White outlines are the die and the four partitions, red squares the rail's taps. The scale"
         f" runs from 0 to {scale_top:.1f} mV.")
    with open(args.results, "w") as handle:
        handle.write("\n".join(out) + "\n")

    over = [f"{case} {rail}" for case, _ in CASES for rail in RAILS if cases[case]["rails"][rail]["verdict"] != "PASS"]
    other = [line for case, _ in CASES for line in cases[case]["other_failures"]]
    if over or other:
        print(f"FAIL ir_report: over the limit: {', '.join(over) or 'none'}; other failures: {len(other)}")
        return 1
    print(f"PASS ir_report: {args.results} and {image} written, worst {worst_case} {worst_rail}"
          f" {worst['percent']:.3f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
