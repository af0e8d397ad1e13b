import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Only registers keep their unit's name after flattening, so logic and repair buffers are
# drawn grey. Hard macros are drawn by kind.
UNITS = [
    ("ahb slave", re.compile(r"u_ahb_slave\."), 0x8C564B),
    ("registers", re.compile(r"u_regs\."), 0xE377C2),
    ("weight memory", re.compile(r"u_weight_mem\."), 0xFF7F0E),
    ("pointing", re.compile(r"u_pointing\."), 0xD62728),
    ("sample input", re.compile(r"u_sample_in\."), 0x2CA02C),
    ("combine", re.compile(r"u_combine\."), 0x1F77B4),
    ("output buffer", re.compile(r"u_out_buffer\."), 0x9467BD),
]
OTHER_COLOUR = 0xB0B0B0
TILE_COLOUR = 0xDCE6F2
SRAM_COLOUR = 0x505050


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orientation = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orientation))
    return die, components


def main():
    def_path, png_path = sys.argv[1:3]
    lefs = os.environ.get("MACRO_LEFS", "").split() + [os.environ["SC_LEF"]]
    sizes = macro_sizes(lefs)
    die, components = read_def(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("core")
    layers = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(UNITS)}
    other = layout.layer(100, 0)
    tiles = layout.layer(101, 0)
    srams = layout.layer(102, 0)
    outline = layout.layer(103, 0)

    for name, master, x, y, orientation in components:
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master == "gsbf_tile":
            layer = tiles
        elif master.startswith("RM_IHPSG13"):
            layer = srams
        else:
            layer = other
            for label, pattern, _ in UNITS:
                if pattern.match(name):
                    layer = layers[label]
                    break
        top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))
    top.shapes(outline).insert(db.DBox(*die))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()

    def add_layer(layer, colour, filled):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    add_layer(tiles, TILE_COLOUR, True)
    add_layer(srams, SRAM_COLOUR, True)
    add_layer(other, OTHER_COLOUR, True)
    for label, _, colour in UNITS:
        add_layer(layers[label], colour, True)
    add_layer(outline, 0x000000, False)
    view.zoom_box(db.DBox(*die).enlarged(5, 5))

    width = 1400
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main()
