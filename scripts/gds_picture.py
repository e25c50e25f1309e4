"""Picture of a final GDS for the documents (run with $PYTHON_EXE, which has klayout)."""
import argparse
import math

import klayout.db as db
import klayout.lay as lay

# Layers of the kit's GDS that the picture reads: signal pins on Metal2 to Metal5, and the grid
PIN_LAYERS = [(10, 2), (30, 2), (50, 2), (67, 2)]
GRID_LAYERS = {(126, 0): "#a0a0a0", (134, 0): "#707070"}
STRAP_MIN_PIXELS = 20

# Colours of what the picture adds, and the density scale from sparse to full
DENSITY_COLOURS = ["#dde8f3", "#bcd3ea", "#8fb5db", "#5e93c7", "#3470ad", "#174f8c", "#0b2f5e"]
SRAM_COLOUR = "#8c8c8c"
CHANNEL_COLOUR = "#7fc98f"
PIN_COLOUR = "#f08c00"
SPARE_COLOUR = "#d7191c"
GATE_COLOUR = "#c51b8a"
OUTLINE_COLOUR = "#000000"

STANDARD_CELL_PREFIX = "sg13g2_"
SRAM_PREFIX = "RM_IHPSG13_"
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
CHANNEL_MAX_UM = 50.0


def instance_name(layout, instance):
    """Instance name that the DEF reader keeps as property 1, or an empty string."""
    if not instance.has_prop_id():
        return ""
    for key, value in layout.properties(instance.prop_id):
        if key == 1:
            return str(value)
    return ""


class Contents:
    """Standard cells, SRAMs, hardened blocks, pins and spare cells of one cell, in its own frame."""

    def __init__(self):
        self.cells = []
        self.srams = []
        self.blocks = []
        self.pins = []
        self.spares = []
        self.gates = []


def read_contents(layout, cell, spare_prefix, gate_cells, cache):
    """Contents of a cell, with those of the hardened blocks inside it brought into its frame."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    contents = Contents()
    for layer in PIN_LAYERS:
        index = layout.find_layer(*layer)
        if index is not None:
            contents.pins.extend(shape.bbox() for shape in cell.shapes(index).each())
    for instance in cell.each_inst():
        child = instance.cell
        name = child.name
        for trans in instance.cell_inst.each_cplx_trans():
            box = child.bbox().transformed(trans)
            if name.startswith(STANDARD_CELL_PREFIX):
                if name.startswith(FILL_PREFIXES):
                    continue
                if spare_prefix and instance_name(layout, instance).startswith(spare_prefix):
                    contents.spares.append(box)
                elif name.split("$")[0] in gate_cells:
                    contents.gates.append(box)
                else:
                    contents.cells.append(box)
            elif name.startswith(SRAM_PREFIX):
                contents.srams.append(box)
            elif not child.is_empty() and any(True for _ in child.each_inst()):
                inner = read_contents(layout, child, spare_prefix, gate_cells, cache)
                contents.blocks.append(box)
                for kind in ("cells", "srams", "pins", "spares", "gates"):
                    getattr(contents, kind).extend(item.transformed(trans) for item in getattr(inner, kind))
                contents.blocks.extend(item.transformed(trans) for item in inner.blocks)
    cache[cell.cell_index()] = contents
    return contents


def channels(blocks, widest):
    """Gaps between hardened blocks that stand side by side, no wider than widest."""
    gaps = []
    for left in blocks:
        for right in blocks:
            gap = right.left - left.right
            bottom, top = max(left.bottom, right.bottom), min(left.top, right.top)
            if 0 < gap <= widest and top > bottom:
                gaps.append(db.Box(left.right, bottom, right.left, top))
    return gaps


def spare_clusters(boxes):
    """Spare cells merged into one box for each cluster of abutting cells."""
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return [polygon.bbox() for polygon in region.merged().each()]


def marker(box, size):
    """Box grown about its centre to at least size on each side."""
    centre = box.center()
    half_width = max(box.width(), size) // 2
    half_height = max(box.height(), size) // 2
    return db.Box(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--gate-cell", action="append", default=[],
                        help="clock-gate cell to mark, one flag a cell (none marked by default)")
    parser.add_argument("--tiles", type=int, default=100, help="density tiles along the longer side")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    die = top.bbox()
    contents = read_contents(layout, top, arguments.spare_prefix, set(arguments.gate_cell), {})
    height = round(arguments.width * die.height() / die.width())
    pixel = die.width() // arguments.width
    if not contents.cells:
        raise SystemExit(f"gds_picture: no standard cells in {arguments.gds}")

    # Density of the standard cells: each cell's area shared among the tiles that it covers
    tile = max(die.width(), die.height()) // arguments.tiles
    columns, rows = math.ceil(die.width() / tile), math.ceil(die.height() / tile)
    area = [[0.0] * columns for _ in range(rows)]
    for box in contents.cells:
        for row in range((box.bottom - die.bottom) // tile, min(rows, (box.top - die.bottom - 1) // tile + 1)):
            low, high = die.bottom + row * tile, die.bottom + (row + 1) * tile
            overlap_y = min(box.top, high) - max(box.bottom, low)
            for column in range((box.left - die.left) // tile, min(columns, (box.right - die.left - 1) // tile + 1)):
                left, right = die.left + column * tile, die.left + (column + 1) * tile
                area[row][column] += overlap_y * (min(box.right, right) - max(box.left, left))

    # Layers of the picture, drawn in this order, the last on top
    drawn = []

    def new_layer(name, fill, frame, width=1, transparent=False):
        index = layout.layer(db.LayerInfo(1000 + len(drawn), 0, name))
        drawn.append((index, name, fill, frame, width, transparent))
        return index

    levels = [new_layer(f"density {i}", colour, colour) for i, colour in enumerate(DENSITY_COLOURS)]
    for row in range(rows):
        for column in range(columns):
            share = area[row][column] / float(tile * tile)
            if share <= 0:
                continue
            level = min(len(levels) - 1, int(share * len(levels)))
            x = die.left + column * tile
            y = die.bottom + row * tile
            top.shapes(levels[level]).insert(db.Box(x, y, x + tile, y + tile))

    sram_layer = new_layer("SRAMs", SRAM_COLOUR, OUTLINE_COLOUR)
    for box in contents.srams:
        top.shapes(sram_layer).insert(box)
    channel_layer = new_layer("channels", CHANNEL_COLOUR, CHANNEL_COLOUR)
    widest = round(CHANNEL_MAX_UM / layout.dbu)
    for box in channels(contents.blocks, widest):
        top.shapes(channel_layer).insert(box)
    block_layer = new_layer("hardened blocks", OUTLINE_COLOUR, OUTLINE_COLOUR, width=2, transparent=True)
    for box in contents.blocks:
        top.shapes(block_layer).insert(box)

    # Supply straps as centre lines one pixel wide; short pieces (vias) are left out
    for (number, datatype), colour in GRID_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        grid_layer = new_layer(f"grid {number}/{datatype}", colour, colour)
        shapes = top.begin_shapes_rec(index)
        shapes.max_depth = 1
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            centre = box.center()
            if box.width() >= box.height() and box.width() >= STRAP_MIN_PIXELS * pixel:
                top.shapes(grid_layer).insert(db.Box(box.left, centre.y, box.right, centre.y + pixel))
            elif box.height() > box.width() and box.height() >= STRAP_MIN_PIXELS * pixel:
                top.shapes(grid_layer).insert(db.Box(centre.x, box.bottom, centre.x + pixel, box.top))
            shapes.next()

    pin_layer = new_layer("pins", PIN_COLOUR, PIN_COLOUR)
    for box in contents.pins:
        top.shapes(pin_layer).insert(marker(box, 6 * pixel))
    spare_layer = new_layer("spare cells", SPARE_COLOUR, OUTLINE_COLOUR)
    clusters = spare_clusters(contents.spares)
    for box in clusters:
        top.shapes(spare_layer).insert(marker(box, 6 * pixel))
    gate_layer = new_layer("clock gates", GATE_COLOUR, OUTLINE_COLOUR)
    for box in contents.gates:
        top.shapes(gate_layer).insert(marker(box, 4 * pixel))
    outline_layer = new_layer("outline", OUTLINE_COLOUR, OUTLINE_COLOUR, width=2, transparent=True)
    top.shapes(outline_layer).insert(die)

    # The view, with the layers in the order made
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, name, fill, frame, width, transparent in drawn:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.name = name
        node.frame_color = int(frame[1:], 16)
        node.width = width
        if transparent:
            node.dither_pattern = 1
        else:
            node.fill_color = int(fill[1:], 16)
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(arguments.png, arguments.width, height, 1, 1, 0, die.to_dtype(layout.dbu), False)

    print(f"gds_picture: {arguments.png}, {arguments.width} x {height} px of {die.width() * layout.dbu:.2f} x "
          f"{die.height() * layout.dbu:.2f} um: {len(contents.cells)} cells in {tile * layout.dbu:.1f} um tiles, "
          f"{len(contents.srams)} SRAMs, {len(contents.blocks)} hardened blocks, "
          f"{len(channels(contents.blocks, widest))} channels, "
          f"{len(contents.pins)} pins, {len(clusters)} spare clusters ({len(contents.spares)} cells), "
          f"{len(contents.gates)} clock gates")


if __name__ == "__main__":
    main()
