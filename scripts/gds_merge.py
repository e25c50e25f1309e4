"""Stream a routed DEF to GDS with the cell layouts of the kit and of hardened blocks."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True, help="design name, the top cell of the GDS")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the masters")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    libraries = {}
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            libraries.setdefault(cell.name, path)

    # LEFs by full path: the reader looks for relative ones beside the DEF and, not finding them
    # there, drops the vias with only a warning. Components take their layouts from the GDS files
    # by their master's name, never from LEF geometry.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.cells
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Masters placed in the design, each of which must have come from a GDS file
    placed = set()
    for index in top.each_child_cell():
        placed.add(layout.cell(index).name)
    missing = []
    for name in sorted(placed):
        if name not in libraries and layout.cell(name).is_empty():
            missing.append(name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} masters: {' '.join(missing[:20])}")

    # Only the top and what it uses
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            layout.delete_cell_rec(cell.cell_index())

    layout.write(args.output)
    masters = sum(1 for name in placed if name in libraries)
    print(f"gds_merge: {args.output} from {args.def_file}, {masters} masters from "
          f"{len(set(libraries[name] for name in placed if name in libraries))} GDS files, "
          f"{len(placed) - masters} via cells")


if __name__ == "__main__":
    main()
