# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]
FIXED = {"macro": 0x404040, "tap": 0xd0d0d0, "logic": 0xa0a0a0, "eco": 0x000000, "pin": 0xff0000}


def main():
    boxes_file, png_file = sys.argv[1], sys.argv[2]
    print(f"Picture: reading {boxes_file}")

    # Put each kind of box on a layer of its own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {}
    with open(boxes_file) as file:
        for line in file:
            kind, *corners = line.split()
            if kind not in layers:
                layers[kind] = (len(layers) + 1, layout.layer(len(layers) + 1, 0, kind))
            top.shapes(layers[kind][1]).insert(db.Box(*map(int, corners)))

    # Colour macros dark, logic by module, ECO buffers black and pins red
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("placement").cell_index(), index)
    modules = sorted(kind for kind in layers if kind not in FIXED and kind != "die")
    order = ["die", "macro", "tap", "logic"] + modules + ["eco", "pin"]
    for kind in order:
        if kind not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layers[kind][0]}/0@{index + 1}"
        colour = FIXED.get(kind, COLOURS[modules.index(kind) % len(COLOURS)] if kind in modules else 0x000000)
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1 if kind == "die" else 0
        node.name = kind
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()

    # Draw 1600 pixels on the longer side
    box = top.bbox()
    ratio = box.width() / box.height()
    size = (1600, int(1600 / ratio)) if ratio >= 1 else (int(1600 * ratio), 1600)
    view.save_image(png_file, *size)
    legend = ", ".join(f"{kind} #{COLOURS[i % len(COLOURS)]:06x}" for i, kind in enumerate(modules))
    print(f"Picture: wrote {png_file} ({size[0]} x {size[1]}); macros dark grey, ECO buffers black, pins red, {legend}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
