import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# GROUPS
# Cells are tinted by the unit that their flattened name starts with, first match wins. Port
# buffers, feed registers and repair buffers match none and stay grey.
GROUPS = [
    ("history", re.compile(r"u_history\."), 0xD62728),
] + [
    (f"beam unit {index}", re.compile(rf"g_unit\\?\[{index}\\?\]\."), colour)
    for index, colour in enumerate(
        [0x1F77B4, 0x2CA02C, 0x9467BD, 0x17BECF, 0xFF7F0E, 0x8C564B, 0xE377C2, 0xBCBD22])
]
OTHER = ("other cells", 0xB0B0B0)

WIDTH_PX = 800
LEGEND_COLUMNS = 4
LEGEND_ROW_UM = 26.0
LEGEND_TEXT_UM = 15.0
PIN_MARK_UM = 2.5      # pins are 0.2 um wide, so each is drawn grown to stay visible


def read_layout(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_special_routing = True
    config.produce_pins = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_routing = False
    config.produce_via_geometry = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.produce_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def macro_sizes(lef_paths):
    sizes = {}
    macro = None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# KLayout's DEF reader leaves the standard cells as empty ghost cells here, so their boxes
# come from the COMPONENTS section and the macro sizes.
def components(def_path):
    with open(def_path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orientation = match.groups()
        yield name, master, int(x) / units, int(y) / units, orientation


def lighter(colour):
    return sum(int(255 - (255 - (colour >> shift & 0xFF)) * 0.55) << shift for shift in (16, 8, 0))


def darker(colour):
    return sum(int((colour >> shift & 0xFF) * 0.6) << shift for shift in (16, 8, 0))


def find_layer(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


def main():
    def_path, png_path = sys.argv[1:3]
    lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("MACRO_LEFS", "").split()
    lefs = [path for path in lefs if path]
    layout = read_layout(def_path, lefs)
    top = layout.top_cell()
    die = top.dbbox()

    # Cell outlines, tinted by group.
    sizes = macro_sizes(lefs)
    tints = {label: layout.layer(300 + index, 0) for index, (label, _, _) in enumerate(GROUPS)}
    other = layout.layer(399, 0)
    for name, master, x, y, orientation in components(def_path):
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        target = other
        for label, pattern, _ in GROUPS:
            if pattern.match(name):
                target = tints[label]
                break
        top.shapes(target).insert(db.DBox(x, y, x + width, y + height))

    # Pins grown into marks, and the straps from the supply nets.
    marks = layout.layer(400, 0)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.endswith(".PIN") and not info.name.startswith("Metal4"):
            region = db.Region(top.begin_shapes_rec(index))
            top.shapes(marks).insert(region.sized(int(PIN_MARK_UM / layout.dbu)))
    straps = find_layer(layout, "Metal4")

    # Legend under the tile, drawn as geometry so that it scales with the picture.
    legend = layout.layer(401, 0)
    text = db.TextGenerator.default_generator()
    entries = [(label, tints[label]) for label, _, _ in GROUPS] + [(OTHER[0], other)]
    if straps is not None:
        entries.append(("Metal4 straps", straps))
    entries.append(("signal pins", marks))
    column = die.width() / LEGEND_COLUMNS
    for number, (label, layer) in enumerate(entries):
        x = die.left + column * (number % LEGEND_COLUMNS)
        y = die.bottom - LEGEND_ROW_UM * (number // LEGEND_COLUMNS + 1)
        if layer == straps:
            top.shapes(layer).insert(db.DBox(x + 5.0, y, x + 9.0, y + LEGEND_TEXT_UM))
        else:
            top.shapes(layer).insert(db.DBox(x, y, x + LEGEND_TEXT_UM, y + LEGEND_TEXT_UM))
        glyphs = text.text(label, layout.dbu, LEGEND_TEXT_UM)
        top.shapes(legend).insert(glyphs.moved(int((x + 1.6 * LEGEND_TEXT_UM) / layout.dbu),
                                               int(y / layout.dbu)))
    rows = (len(entries) + LEGEND_COLUMNS - 1) // LEGEND_COLUMNS

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add_layer(layer, fill, frame, dither):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    add_layer(other, OTHER[1], darker(OTHER[1]), 0)
    for label, _, colour in GROUPS:
        add_layer(tints[label], lighter(colour), darker(colour), 0)
    if straps is not None:
        add_layer(straps, 0x283593, 0x1A237E, 0)
    add_layer(marks, 0x000000, 0x000000, 0)
    add_layer(legend, 0x000000, 0x000000, 0)

    world = db.DBox(die.left - 5.0, die.bottom - LEGEND_ROW_UM * rows - 10.0, die.right + 5.0,
                    die.top + 5.0)
    view.zoom_box(world)
    height = int(WIDTH_PX * world.height() / world.width())
    view.save_image(png_path, WIDTH_PX, height)


if __name__ == "__main__":
    main()
