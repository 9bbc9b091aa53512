"""Layout picture for the README, drawn from a dump of a placed or routed database.

Usage: layout_picture.py DUMP PNG [WIDTH [PARTITION_DUMP]]. With a dump of the partition, its
SRAMs are drawn inside each placed partition, turned as the partition is placed.
"""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": "#000000",
    "core": "#808080",
    "cell": "#4f81bd",
    "blockage": "#e6b9b8",
    "ring": "#ffc000",
    "pin": "#000000",
    "fakeram_256x128": "#9bbb59",
    "fakeram_256x64": "#f79646",
    "fte_pll": "#c0504d",
    "fte_stream": "#8064a2",
}


def partition_srams(dump):
    """The SRAM boxes of a partition dump, and the partition's die width and height."""
    srams, width, height = [], 0.0, 0.0
    with open(dump) as text:
        for line in text:
            kind, name, *numbers = line.split()
            x0, y0, x1, y1 = (float(value) for value in numbers[:4])
            if kind == "die":
                width, height = x1 - x0, y1 - y0
            elif kind == "macro" and name.startswith("fakeram"):
                srams.append((name, x0, y0, x1, y1))
    if not srams or width <= 0:
        raise SystemExit(f"layout_picture: no SRAM or no die in {dump}")
    return srams, width, height


def placed(box, orient, origin, width, height):
    """A box of the partition, turned by its orientation and moved to its place at the top."""
    name, x0, y0, x1, y1 = box
    ox, oy = origin
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"layout_picture: orientation {orient} is not drawn")
    return name, ox + x0, oy + y0, ox + x1, oy + y1


def main(dump, picture, width, partition_dump=None):
    srams = partition_srams(partition_dump) if partition_dump else None
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    regions = {}

    def add(key, box):
        regions.setdefault(key, db.Region()).insert(box.to_itype(layout.dbu))

    # collect boxes by kind
    with open(dump) as text:
        for line in text:
            kind, name, *numbers = line.split()
            orient = numbers[4] if len(numbers) > 4 else "R0"
            key = name if kind == "macro" else kind
            x0, y0, x1, y1 = (float(value) for value in numbers[:4])
            if kind in ("die", "core"):
                edge = 0.004 * max(x1 - x0, y1 - y0)
                outline = db.Region(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
                inside = db.Region(db.DBox(x0 + edge, y0 + edge, x1 - edge, y1 - edge).to_itype(layout.dbu))
                regions.setdefault(key, db.Region()).insert(outline - inside)
                continue
            if kind == "pin" and name in ("VDD", "VSS", "VDD_PLL"):
                # a supply pin's box spans its straps over the whole die
                continue
            add(key, db.DBox(x0, y0, x1, y1))
            if kind == "macro" and name == "fte_stream" and srams:
                sram_list, part_width, part_height = srams
                for sram in sram_list:
                    sram_name, sx0, sy0, sx1, sy1 = placed(sram, orient, (x0, y0), part_width, part_height)
                    add(sram_name, db.DBox(sx0, sy0, sx1, sy1))

    # each kind is cut out of the kinds below it, so that no drawing order hides one
    order = ["die", "core", "fte_pll", "ring", "fakeram_256x64", "fakeram_256x128", "fte_stream", "cell", "blockage", "pin"]
    keys = sorted(regions, key=lambda key: order.index(key) if key in order else len(order))
    above = db.Region()
    layers = {}
    for number, key in enumerate(keys):
        region = regions[key].merged() - above
        above = (above + regions[key]).merged()
        layers[key] = layout.layer(number + 1, 0, key)
        top.shapes(layers[key]).insert(region)

    # style each layer
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
    for key in keys:
        info = layout.get_info(layers[key])
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        colour = int(COLOURS.get(key, "#404040")[1:], 16)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(width * 0.75)
    view.save_image(picture, width, height)
    print(f"layout_picture: wrote {picture}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 800,
         sys.argv[4] if len(sys.argv) > 4 else None)
