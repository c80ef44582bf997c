#!/usr/bin/env python3
"""Picture of the finished block for the documents, without signal routing."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# macro masters by the function that they serve
MACRO_FUNCTIONS = {
    "fakeram7_64x256": "tree memory",
    "fakeram7_256x32": "bin memory",
    "fakeram7_128x64": "hit-map bank",
    "fakeram_256x128": "neighbor map",
}
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# a master taller than this is a macro, as no standard cell is more than one row
MACRO_HEIGHT_UM = 2.0
SUPPLY_NETS = {"VDD", "VSS"}
GRID_LAYERS = ("M5", "M6", "M7")

# drawing order from the bottom: layer, fill, frame, width, stipple (0 solid, 1 hollow)
DRAWING = [
    ("die", "#ffffff", "#505050", 1, 1),
    ("cells", "#a9c0dc", "#a9c0dc", 0, 0),
    ("grid", "#ecc4c4", "#ecc4c4", 1, 1),
    ("macros", "#f4e2a8", "#6f5a1a", 1, 0),
    ("macro pins", "#7a5f14", "#7a5f14", 0, 0),
    ("pins", "#b02818", "#b02818", 1, 0),
    ("labels", "#202020", "#202020", 0, 0),
    ("marked", "#d01c8b", "#d01c8b", 0, 0),
]


def read_design(arguments):
    # The LEF geometry of every master is taken, since the cells have no
    # layout of their own here. Signal routing is left out.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [arguments.tech_lef] + arguments.lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = False
    config.produce_via_geometry = False
    config.produce_special_routing = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_fills = False
    config.instance_property_name = "name"
    config.pin_property_name = "pin"
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"picture: {arguments.def_file} gives {len(tops)} top cells")
    return layout, tops[0]


def layers_named(layout, name):
    return [index for index in layout.layer_indexes() if layout.get_info(index).name == name]


def label_region(text, box, dbu, height):
    """Text polygons centered in a box, one or two lines, upright in a tall box."""
    generator = db.TextGenerator.default_generator()
    scale = height / (generator.height() * generator.dbu())
    words = text.split()
    candidates = []
    for lines in ([text], [" ".join(words[:-1]), words[-1]] if len(words) > 1 else [text]):
        glyphs = db.Region()
        for row, line in enumerate(lines):
            shift = db.Trans(0, -round(row * 1.35 * height / dbu))
            line_glyphs = generator.text(line, dbu, scale)
            width = line_glyphs.bbox().width()
            glyphs += line_glyphs.moved(-width // 2, 0).transformed(shift)
        for turned in (False, True):
            shape = glyphs.transformed(db.Trans(db.Trans.R90)) if turned else glyphs
            fit = min(0.86 * box.width() / shape.bbox().width(), 0.86 * box.height() / shape.bbox().height(), 1.0)
            candidates.append((fit, not turned, -len(lines), shape))
    fit, _, _, shape = max(candidates, key=lambda candidate: candidate[:3])
    if fit < 1.0:
        shape = shape.transformed(db.ICplxTrans(fit))
    return shape.moved(box.center() - shape.bbox().center())


def pin_mark(pin, outline, depth):
    """A pin shape drawn from its edge of the outline inward, at least depth deep."""
    gaps = {
        "west": pin.left - outline.left,
        "east": outline.right - pin.right,
        "south": pin.bottom - outline.bottom,
        "north": outline.top - pin.top,
    }
    side = min(gaps, key=gaps.get)
    if side == "west":
        return db.Box(outline.left, pin.bottom, max(pin.right, outline.left + depth), pin.top)
    if side == "east":
        return db.Box(min(pin.left, outline.right - depth), pin.bottom, outline.right, pin.top)
    if side == "south":
        return db.Box(pin.left, outline.bottom, pin.right, max(pin.top, outline.bottom + depth))
    return db.Box(pin.left, min(pin.bottom, outline.top - depth), pin.right, outline.top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--mark", help="file whose lines begin with the names of cells to mark")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    marked_names = set()
    if arguments.mark:
        with open(arguments.mark) as handle:
            marked_names = {line.split()[0].replace("\\", "") for line in handle if line.strip()}

    layout, top = read_design(arguments)
    dbu = layout.dbu
    outline = layers_named(layout, "OUTLINE")
    if len(outline) != 1:
        sys.exit("picture: no cell outline layer")
    outline = outline[0]
    die = next(top.shapes(outline).each()).bbox()
    um_per_pixel = die.width() * dbu / arguments.width

    # Pins are a few tens of nanometers wide, far below a pixel, so each is
    # drawn from its edge inward a few pixels deep.
    pin_depth = round(4 * um_per_pixel / dbu)

    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("picture")
    layers = {name: picture.layer(number + 1, 0) for number, (name, *_) in enumerate(DRAWING)}
    canvas.shapes(layers["die"]).insert(die)

    # cells and macros, by their LEF outlines
    pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).name.endswith(".PIN")]
    label_height = 12 * um_per_pixel
    cells = db.Region()
    macros = 0
    marked = 0
    # a marked cell is drawn at least three pixels wide, around its centre
    mark_size = round(3 * um_per_pixel / dbu)
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith("VIA_") or PHYSICAL_CELLS.match(master):
            continue
        box = instance.cell.bbox_per_layer(outline).transformed(instance.trans)
        if box.empty():
            sys.exit(f"picture: no LEF outline for {master}")
        if box.height() * dbu < MACRO_HEIGHT_UM:
            cells.insert(box)
            if str(instance.property("name")).replace("\\", "") in marked_names:
                centre = box.center()
                canvas.shapes(layers["marked"]).insert(
                    db.Box(centre.x - mark_size // 2, centre.y - mark_size // 2,
                           centre.x + mark_size // 2, centre.y + mark_size // 2))
                marked += 1
            continue
        if master not in MACRO_FUNCTIONS:
            sys.exit(f"picture: macro master {master} has no function")
        macros += 1
        canvas.shapes(layers["macros"]).insert(box)
        for index in pin_layers:
            for shape in instance.cell.shapes(index).each():
                if shape.property("pin") in SUPPLY_NETS:
                    continue
                pin = shape.bbox().transformed(instance.trans)
                canvas.shapes(layers["macro pins"]).insert(pin_mark(pin, box, pin_depth * 3 // 4))
        canvas.shapes(layers["labels"]).insert(
            label_region(MACRO_FUNCTIONS[master], box, dbu, label_height))
    canvas.shapes(layers["cells"]).insert(cells.merged())

    # power grid straps; the rails of M1 and M2 would cover every row
    straps = 0
    for name in GRID_LAYERS:
        for index in layers_named(layout, name):
            for shape in top.shapes(index).each():
                box = shape.bbox()
                center = box.center()
                if box.height() > box.width():
                    line = db.Edge(center.x, box.bottom, center.x, box.top)
                else:
                    line = db.Edge(box.left, center.y, box.right, center.y)
                canvas.shapes(layers["grid"]).insert(line)
                straps += 1

    # block pins
    pins = 0
    for index in pin_layers:
        for shape in top.shapes(index).each():
            if shape.property("pin") in SUPPLY_NETS:
                continue
            canvas.shapes(layers["pins"]).insert(pin_mark(shape.bbox(), die, pin_depth))
            pins += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, (name, fill, frame, width, stipple) in enumerate(DRAWING):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.name = name
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.width = width
        properties.dither_pattern = stipple
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = round(1.0 * um_per_pixel / dbu)
    target = die.enlarged(margin, margin)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 3, 0,
                                 db.DBox(target.to_dtype(dbu)), False)
    if len(marked_names) != marked:
        sys.exit(f"picture: {marked} of {len(marked_names)} cells to mark were found")
    print(f"{arguments.output}: {arguments.width} x {height} pixels, {macros} macros, "
          f"{cells.count()} cells, {straps} grid straps, {pins} pin shapes, {marked} cells marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
