#!/usr/bin/env python3
"""Draws a placed DEF as a picture, with cells coloured by unit and macros in grey.

    $PYTHON_EXE scripts/layout_image.py --def build/flow/placed.def --out build/flow/reports/placed_units.png
"""

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# unit groups in drawing order, with their colours; cells of no group are drawn in the last colour
UNIT_GROUPS = [
    ("tracker", ("u_tracker",), 0xE04848),
    ("staging", ("u_staging",), 0x3C78E6),
    ("fabric master, ID order", ("u_fabric", "u_id_order"), 0xF0C828),
    ("ingress and duplicator", ("u_ingress", "u_dup"), 0x3CC85A),
    ("intercept and tables", ("u_intercept", "u_desc_table", "u_seq_table", "u_table_window"), 0xF08C14),
    ("header builder", ("u_hdr_build",), 0xC850DC),
    ("retire and completion", ("u_retire", "u_cmpl_table"), 0x8CDCF0),
    ("CSR, TAP, BIST, clocks", ("u_csr", "u_tap", "u_mbist", "u_clk_div", "u_core_rst_sync",
                                 "u_regs_rst_sync"), 0x00C8B4),
    ("other cells", ("",), 0x8C8C8C),
]
MACRO_COLOUR = 0x5A5A5A
OUTLINE_COLOUR = 0xFFFFFF
TAP_PREFIXES = ("TAP_", "PHY_")


def read_lef_sizes(lef_dir):
    sizes = {}
    blocks = set()
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
    return sizes, blocks


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x), int(y), orient))
    return units, die, components


def group_of(name):
    for index, (_, prefixes, _) in enumerate(UNIT_GROUPS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return len(UNIT_GROUPS) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lef"))
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef_dir)
    units, die, components = read_components(args.def_path)
    if not components:
        raise SystemExit("layout_image: no placed components in %s" % args.def_path)

    view = lay.LayoutView()
    view.set_config("background-color", "#141414")
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("fanon_wme")
    cell_layers = [layout.layer(number, 0) for number in range(len(UNIT_GROUPS))]
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    legend_layer = layout.layer(102, 0)

    # cells by unit, taps left out, macros apart
    shapes = [db.Region() for _ in UNIT_GROUPS]
    macros = db.Region()
    for name, master, x, y, orient in components:
        if master not in sizes or name.startswith(TAP_PREFIXES) or master.startswith("TAPCELL"):
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master in blocks:
            macros.insert(box)
        else:
            shapes[group_of(name)].insert(box)
    for region, layer in zip(shapes, cell_layers):
        top.shapes(layer).insert(region.merged())
    top.shapes(macro_layer).insert(macros)
    die_box = db.Box(*die)
    top.shapes(outline_layer).insert(db.Region(die_box) - db.Region(die_box.enlarged(-round(0.6 * units))))

    # legend under the die: a swatch and a label for each colour
    step = die_box.height() // 8
    swatch = step * 2 // 3
    columns = 3
    for index_group, (label, _, _) in enumerate(UNIT_GROUPS):
        column = index_group % columns
        row = index_group // columns
        x = die_box.left + column * die_box.width() // columns
        y = die_box.bottom - (row + 1) * step - step // 2
        top.shapes(cell_layers[index_group]).insert(db.Box(x, y, x + swatch, y + swatch))
        top.shapes(legend_layer).insert(db.Text(label, db.Trans(x + swatch + step // 3, y + swatch // 2)))
    x = die_box.left + 2 * die_box.width() // columns
    y = die_box.bottom - (len(UNIT_GROUPS) // columns + 1) * step - step // 2
    top.shapes(macro_layer).insert(db.Box(x, y, x + swatch, y + swatch))
    top.shapes(legend_layer).insert(db.Text("macros", db.Trans(x + swatch + step // 3, y + swatch // 2)))

    view.select_cell(top.cell_index(), index)
    colours = {layout.get_info(layer).layer: colour for layer, (_, _, colour) in zip(cell_layers, UNIT_GROUPS)}
    colours[100] = MACRO_COLOUR
    colours[101] = OUTLINE_COLOUR
    colours[102] = OUTLINE_COLOUR
    for layer in (cell_layers + [macro_layer, outline_layer, legend_layer]):
        properties = lay.LayerProperties()
        properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        properties.fill_color = colours[layout.get_info(layer).layer]
        properties.frame_color = colours[layout.get_info(layer).layer]
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "%g" % (step * 0.3 / units))
    view.set_config("text-color", "#ffffff")
    view.max_hier()

    picture = die_box.enlarged(round(2 * units))
    picture.bottom = die_box.bottom - (len(UNIT_GROUPS) // columns + 2) * step
    target = db.DBox(picture.left / units, picture.bottom / units, picture.right / units, picture.top / units)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, target, False)
    print("layout_image: %d components drawn in %s" % (len(components), args.out))


if __name__ == "__main__":
    main()
