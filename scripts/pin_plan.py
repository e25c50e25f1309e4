#!/usr/bin/env python3
"""Pin plan of a block from its abstract LEF: one place_pin command a signal pin, for the floorplan."""
import argparse
import math
import re
import sys

TRACK_Y = 0.42
MIN_TRACKS = 2


def edge_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if x1 <= 0.0:
        return "west"
    if x2 >= width:
        return "east"
    if y1 <= 0.0:
        return "south"
    if y2 >= height:
        return "north"
    return None


def spread(centres, low, high):
    """Snaps centres to the horizontal tracks in their order, at least two tracks apart, inside low..high."""
    placed = []
    for centre in centres:
        track = round(centre / TRACK_Y)
        if placed and track < placed[-1] + MIN_TRACKS:
            track = placed[-1] + MIN_TRACKS
        placed.append(track)
    overshoot = placed[-1] * TRACK_Y - high if placed else 0.0
    if overshoot > 0:
        shift = math.ceil(overshoot / TRACK_Y)
        placed = [track - shift for track in placed]
    if placed and placed[0] * TRACK_Y < low:
        sys.exit(f"pin_plan: {len(placed)} pins do not fit between {low} and {high} um")
    return [track * TRACK_Y for track in placed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--source", required=True, help="what the LEF is, for the file's first line")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--spine", nargs=4, type=float, metavar=("OLD_LOW", "OLD_HIGH", "NEW_LOW", "NEW_HIGH"),
                        help="move west and east pins from the old spine to the new one, keeping their order")
    parser.add_argument("--inset", type=float, default=10.0, help="distance of the pins from the spine's edges")
    parser.add_argument("--width", type=float, help="die width of the new outline, for the east pins")
    parser.add_argument("--south-shift", type=float, default=0.0, help="move south pins along the edge by this")
    args = parser.parse_args()

    text = open(args.lef).read()
    macro = re.search(rf"^MACRO {re.escape(args.macro)}\n(.*?)^END {re.escape(args.macro)}$", text, re.S | re.M)
    if not macro:
        sys.exit(f"pin_plan: no MACRO {args.macro} in {args.lef}")
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        sys.exit(f"pin_plan: no SIZE in {args.macro}")
    size = (float(size.group(1)), float(size.group(2)))
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.S | re.M):
        name, body = pin.group(1), pin.group(2)
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        ports = re.findall(r"^    PORT\n(.*?)^    END$", body, re.S | re.M)
        if len(ports) != 1:
            sys.exit(f"pin_plan: pin {name} has {len(ports)} ports, one expected")
        layers = re.findall(r"LAYER (\S+) ;", ports[0])
        rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", ports[0])
        if len(layers) != 1 or len(rects) != 1:
            sys.exit(f"pin_plan: pin {name} has {len(layers)} layers and {len(rects)} rectangles, one each expected")
        rect = tuple(float(value) for value in rects[0])
        edge = edge_of(rect, size)
        if edge is None:
            sys.exit(f"pin_plan: pin {name} is on no edge of {args.macro}")
        x1, y1, x2, y2 = rect
        pins.append({"name": name, "layer": layers[0], "edge": edge, "x": (x1 + x2) / 2, "y": (y1 + y2) / 2,
                     "size": (x2 - x1, y2 - y1)})
    if not pins:
        sys.exit(f"pin_plan: no pins in {args.macro}")

    # West and east pins into the new spine, each edge in its own order; south pins along the channel
    if args.spine:
        old_low, old_high, new_low, new_high = args.spine
        scale = (new_high - new_low - 2 * args.inset) / (old_high - old_low - 2 * args.inset)
        for edge in ("west", "east"):
            members = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["y"])
            targets = [new_low + args.inset + (pin["y"] - old_low - args.inset) * scale for pin in members]
            for pin, y in zip(members, spread(targets, new_low + args.inset, new_high - args.inset)):
                pin["y"] = y
    for pin in pins:
        if pin["edge"] == "east" and args.width:
            pin["x"] = args.width - (size[0] - pin["x"])
        if pin["edge"] == "south":
            pin["x"] += args.south_shift
        if pin["edge"] == "north" and (args.spine or args.width):
            sys.exit(f"pin_plan: north pin {pin['name']} has no rule for a new outline")

    moved = " and moved to the new outline" if args.spine or args.width or args.south_shift else ""
    lines = [f"# Pins of {args.macro} as in {args.source}{moved}, written by scripts/pin_plan.py; do not edit",
             ""]
    count = 0
    for pin in pins:
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} -location {{{pin['x']:.3f} "
                     f"{pin['y']:.3f}}} -pin_size {{{pin['size'][0]:.3f} {pin['size'][1]:.3f}}}")
        count += 1
    if not count:
        sys.exit(f"pin_plan: no pins in {args.macro}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_plan: {count} pins of {args.macro} to {args.output}")


if __name__ == "__main__":
    main()
