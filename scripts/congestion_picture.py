#!/usr/bin/env python3
"""Picture of a global route's congestion: the die with its blocks and SRAMs outlined, and each
congested routing cell of the router's report coloured by its excess of wires over tracks."""
import argparse
import re
import struct
import sys
import zlib

ORIENT_TURNED = {"W", "E", "FW", "FE"}


def read_def(path, lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    blocks = []
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ORIENT_TURNED:
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        blocks.append((master, (x, y, x + width, y + height)))
    return die, blocks


def read_congestion(path):
    cells = []
    comment = None
    for line in open(path):
        found = re.search(r"congestion:(\d+)", line)
        if found:
            comment = int(found.group(1))
        box = re.search(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", line)
        if box:
            if comment is None:
                sys.exit(f"congestion_picture: a box without its congestion in {path}")
            cells.append((comment, tuple(float(v) for v in box.groups())))
            comment = None
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("congestion")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of blocks and SRAMs")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, blocks = read_def(args.def_file, args.lef)
    cells = read_congestion(args.congestion)
    scale = args.width / (die[2] - die[0])
    width, height = args.width, int(round((die[3] - die[1]) * scale))
    pixels = [[255] * (3 * width) for _ in range(height)]

    def fill(box, colour, outline=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((box[1] - die[1]) * scale))
        y1 = min(height - 1, int((box[3] - die[1]) * scale))
        for y in range(y0, y1 + 1):
            row = pixels[height - 1 - y]
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                row[3 * x:3 * x + 3] = colour

    for master, box in blocks:
        fill(box, (225, 225, 235) if master.startswith("RM_") else (240, 240, 240))
        fill(box, (60, 60, 60), outline=True)
    worst = max((value for value, _ in cells), default=0)
    for value, box in cells:
        level = value / worst if worst else 0
        fill(box, (255, int(200 * (1 - level)), 0))
    fill(die, (0, 0, 0), outline=True)
    write_png(args.output, width, height, pixels)
    print(f"congestion_picture: {len(cells)} congested routing cells, worst {worst} over capacity, to {args.output}")


if __name__ == "__main__":
    main()
