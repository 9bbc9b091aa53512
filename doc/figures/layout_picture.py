"""Layout picture for the README, drawn from a dump of a placed or routed database."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": "#000000",
    "core": "#808080",
    "cell": "#4f81bd",
    "blockage": "#c0504d",
    "pin": "#000000",
    "fakeram_256x128": "#9bbb59",
    "fakeram_256x64": "#f79646",
    "fte_pll": "#c0504d",
    "fte_stream": "#8064a2",
}


def main(dump, picture, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    # collect boxes by kind
    with open(dump) as text:
        for line in text:
            kind, name, *numbers = line.split()
            key = name if kind == "macro" else kind
            if key not in layers:
                layers[key] = layout.layer(len(layers) + 1, 0, key)
            x0, y0, x1, y1 = (float(value) for value in numbers)
            if kind in ("die", "core"):
                edge = 0.004 * max(x1 - x0, y1 - y0)
                outline = db.DBox(x0, y0, x1, y1)
                inside = db.DBox(x0 + edge, y0 + edge, x1 - edge, y1 - edge)
                frame = db.Region(outline.to_itype(layout.dbu)) - db.Region(inside.to_itype(layout.dbu))
                top.shapes(layers[key]).insert(frame)
            else:
                top.shapes(layers[key]).insert(db.DBox(x0, y0, x1, y1))

    # style each layer
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
    # the first layer in the list is drawn on top
    order = ["pin", "die", "core", "fte_pll", "blockage", "fakeram_256x64", "fakeram_256x128", "fte_stream", "cell"]
    for key, layer in sorted(layers.items(), key=lambda item: order.index(item[0]) if item[0] in order else len(order)):
        info = layout.get_info(layer)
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
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 800)
