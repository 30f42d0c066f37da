# Tile picture by module

# Run as: $PYTHON_EXE flow/lib/module_picture.py BOXES PNG RUN
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Clearly different colours for the CORDIC units
UNIT_COLOURS = [
    0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45, 0x469990,
    0x9a6324, 0xffe119, 0x800000, 0x808000, 0x000075, 0xfabed4, 0xaaffc3, 0xdcbeff, 0xffd8b1,
]

# The other groups: kind, legend text, colour, klayout dither pattern (0 solid, 4 and 8 hatched)
GROUPS = [
    ("scaler", "scalers, stages 1 to 3", 0x2f4f4f, 4),
    ("power", "residual power update", 0x8b4513, 8),
    ("port", "port registers", 0x000000, 0),
    ("logic", "controller and other logic", 0xc8c8c8, 0),
    ("added", "clock tree and buffers", 0x8c8c8c, 0),
]
UNIT_KINDS = {"u_vector": ("V", "vectoring"), "u_gamma": ("G", "gamma rotation"), "u_column_a": ("A", "unit A"),
              "u_column_b": ("B", "unit B")}
TEXT_SIZE = 2.0
ROW_PITCH = 4.0
WIDTH = 1400


# Give a CORDIC unit a short tag, a description and a place in the legend
def unit_names(unit):
    match = re.match(r"u_stage_(\d+)\.(?:g_column\[(\d+)\]\.)?(u_\w+)$", unit)
    if not match or match.group(3) not in UNIT_KINDS:
        return unit, "", (99, 0, 0, unit)
    stage, column, kind = match.groups()
    letter, name = UNIT_KINDS[kind]
    where = f"stage {stage}" + (f", column {column}," if column else "")
    order = (int(stage), "VGAB".index(letter) if column is None else 2, int(column or 0), letter)
    return f"{stage}{letter}{column or ''}", f"{where} {name}", order


# Give a scaler or the power unit a short tag
def module_tag(kind):
    group, instance = kind.split(":")
    stage = re.search(r"u_stage_(\d+)", instance)
    return ("S" + stage.group(1)) if stage else "P"


def main():
    boxes_file, png_file, run = sys.argv[1], sys.argv[2], sys.argv[3]
    print(f"Module picture: reading {boxes_file}")

    # Read the boxes by kind
    header = {}
    boxes = {}
    with open(boxes_file) as file:
        for line in file:
            if line.startswith("#"):
                continue
            kind, *fields = line.split()
            if kind in ("block", "database"):
                header[kind] = fields[0]
            else:
                boxes.setdefault(kind, []).append(db.Box(*map(int, fields)))
    die = boxes.pop("die")[0]
    pins = boxes.pop("pin", [])
    units = sorted((kind for kind in boxes if kind.startswith("cordic:")), key=lambda kind: unit_names(kind[7:])[2])
    if not units:
        raise SystemExit(f"Module picture: no CORDIC unit in {boxes_file}")

    # List the legend rows: colour, dither, tag, text, kinds
    rows = []
    for number, kind in enumerate(units):
        tag, description, _ = unit_names(kind[7:])
        rows.append((UNIT_COLOURS[number % len(UNIT_COLOURS)], 0, tag, description, [kind]))
    for group, text, colour, dither in GROUPS:
        kinds = sorted(kind for kind in boxes if kind == group or kind.startswith(group + ":"))
        tag = "S1-3" if group == "scaler" else "P" if group == "power" else ""
        rows.append((colour, dither, tag, text, kinds))

    layout = db.Layout()
    layout.dbu = 0.001
    micron = 1000
    top = layout.create_cell("modules")
    layers = []

    def add_layer(colour, dither=0):
        layers.append((len(layers) + 1, colour, dither))
        return layout.layer(len(layers), 0)

    # Texts take the text colour, and their layer's white hides the dot at each text's origin
    text_layer = add_layer(0xffffff, 1)

    def add_text(string, x, y, size=TEXT_SIZE, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
        text = db.Text(string, db.Trans(db.Vector(int(x), int(y))), int(size * micron), -1)
        text.halign = halign
        text.valign = valign
        top.shapes(text_layer).insert(text)

    # Draw each group as merged cell boxes, the grey ones first
    # Merging lets a hatch show across a module's cells.
    for colour, dither, tag, text, kinds in reversed(rows):
        region = db.Region()
        for kind in kinds:
            region.insert(boxes[kind])
        top.shapes(add_layer(colour, dither)).insert(region.merged())

    # Draw the outline and the pins as ticks outside the edges
    top.shapes(add_layer(0x000000, 1)).insert(die)
    pin_layer = add_layer(0xd00000)
    for box in pins:
        if box.left <= die.left:
            tick = db.Box(die.left - micron, box.bottom, die.left, box.top)
        elif box.right >= die.right:
            tick = db.Box(die.right, box.bottom, die.right + micron, box.top)
        elif box.bottom <= die.bottom:
            tick = db.Box(box.left, die.bottom - micron, box.right, die.bottom)
        else:
            tick = db.Box(box.left, die.top, box.right, die.top + micron)
        top.shapes(pin_layer).insert(tick)

    # Tag each unit, scaler and the power unit at the centroid of its cells
    label_layer = add_layer(0xffffff)
    label_frame = add_layer(0x000000, 1)
    for kind in (kind for colour, dither, tag, text, kinds in rows for kind in kinds if ":" in kind):
        area = sum(box.area() for box in boxes[kind])
        x = sum(box.center().x * box.area() for box in boxes[kind]) / area
        y = sum(box.center().y * box.area() for box in boxes[kind]) / area
        label = unit_names(kind[7:])[0] if kind.startswith("cordic:") else module_tag(kind)
        half_width = int((0.4 * len(label) + 0.3) * TEXT_SIZE * micron)
        half_height = int(0.75 * TEXT_SIZE * micron)
        back = db.Box(int(x) - half_width, int(y) - half_height, int(x) + half_width, int(y) + half_height)
        top.shapes(label_layer).insert(back)
        top.shapes(label_frame).insert(back)
        add_text(label, x, y, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter)

    # Write the legend right of the tile, one row a group, with its cell count
    x = die.right + 6 * micron
    y = die.top - int(1.2 * TEXT_SIZE * micron)
    add_text("Cells by module", x, y, 1.2 * TEXT_SIZE)
    text_x = x + 5 * micron + int(5 * TEXT_SIZE * micron)
    count_x = text_x + int(27 * TEXT_SIZE * micron)
    add_text("cells", count_x, y, halign=db.HAlign.HAlignRight)
    swatch_frame = add_layer(0x000000, 1)
    for colour, dither, tag, text, kinds in rows:
        y -= int(ROW_PITCH * micron)
        swatch = db.Box(x, y - int(0.3 * micron), x + 4 * micron, y + int(TEXT_SIZE * micron))
        top.shapes(add_layer(colour, dither)).insert(swatch)
        top.shapes(swatch_frame).insert(swatch)
        add_text(tag, x + 5 * micron, y)
        add_text(text, text_x, y)
        add_text(f"{sum(len(boxes[kind]) for kind in kinds):,}", count_x, y, halign=db.HAlign.HAlignRight)
    y -= int(1.5 * ROW_PITCH * micron)
    for note in ("Pins are the red ticks at the edges.", "Fill and tap cells are left out.",
                 "Generated by flow/lib/module_picture.py"):
        add_text(note, x, y, 0.9 * TEXT_SIZE)
        y -= int(0.8 * ROW_PITCH * micron)

    # Title the picture with the run and the database
    title = f"{header.get('block', 'tile')}, run {run}: {header.get('database', boxes_file)}, cells by module"
    add_text(title, die.left, die.top + int(2.5 * micron), 1.3 * TEXT_SIZE)

    # Show the layers and save the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-color", "#000000")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("modules").cell_index(), index)

    # Draw later layers on top, and the text last
    for number, colour, dither in layers[1:] + layers[:1]:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Save the tile, the legend and the title at two pixels a line, so that the stick font reads as bold
    box = db.DBox(die.left / micron - 3, die.bottom / micron - 3, count_x / micron + 2, die.top / micron + 8)
    size = (WIDTH, int(WIDTH * box.height() / box.width()))
    view.save_image_with_options(png_file, *size, 2, 1, 0, box, False)
    print(f"Module picture: wrote {png_file} ({size[0]} x {size[1]})")
    for colour, dither, tag, text, kinds in rows:
        print(f"Module picture: {tag:6s} {text:45s} {sum(len(boxes[kind]) for kind in kinds):7,d} cells  #{colour:06x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
