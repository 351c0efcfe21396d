#!/usr/bin/env python3
"""Draws the east part of a patched layout: start cells in grey, the wires of the nets whose pins the patch changed,
the wires of the nets that the router moved, the places of the removed cells and the added cells.

    $PYTHON_EXE scripts/patch_image.py --def build/flow/final.def --patch build/flow/patch --out PNG
"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_image import read_components, read_lef_sizes  # noqa: E402

# drawing order and colours
CLASSES = [
    ("start cells", 0x4A4A4A),
    ("wires of nets the router moved", 0xC8B428),
    ("wires of nets whose pins changed", 0xF08C14),
    ("removed cells", 0x3CB4F0),
    ("added cells", 0xF03C3C),
]
LEFT_UM = 440.0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--patch", required=True, help="patch folder with patch_report.txt and patch_boxes.txt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lef"))
    parser.add_argument("--height", type=int, default=1800, help="picture height in pixels")
    args = parser.parse_args()

    added, removed, moved = set(), set(), set()
    report = os.path.join(args.patch, "patch_report.txt")
    boxes_path = os.path.join(args.patch, "patch_boxes.txt")
    for path in (report, boxes_path):
        if not os.path.exists(path):
            raise SystemExit(f"patch_image: missing {path}")
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "added":
                added.add(words[1])
            elif words and words[0] == "removed":
                removed.add(words[1])
            elif words[:1] == ["net_rerouted"] and words[2] == "moved_by_router":
                moved.add(words[1])
    if not added:
        raise SystemExit(f"patch_image: {report} lists no added cell")

    sizes, blocks = read_lef_sizes(args.lef_dir)
    units, die, components = read_components(args.def_path)
    left = round(LEFT_UM * units)

    view = lay.LayoutView()
    view.set_config("background-color", "#141414")
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("fanon_wme_patch")
    layers = [layout.layer(number, 0) for number in range(len(CLASSES))]
    regions = [db.Region() for _ in CLASSES]

    for name, master, x, y, orient in components:
        if x + 2 * units < left or master not in sizes or master.startswith(("TAPCELL", "FILLER")) or master in blocks:
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        if name not in added:
            regions[0].insert(db.Box(x, y, x + width, y + height))

    drawn = 0
    with open(boxes_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 6 or words[0] not in ("cell", "wire"):
                raise SystemExit(f"patch_image: {boxes_path}:{number}: not parsed")
            kind, name = words[:2]
            x1, y1, x2, y2 = (round(float(value) * units) for value in words[2:])
            # a wire piece of zero width is a via or a point: drawn a little wider
            box = db.Box(x1, y1, x2, y2).enlarged(round(0.02 * units))
            if kind == "wire":
                regions[1 if name in moved else 2].insert(box)
            elif name in added:
                regions[4].insert(box)
            elif name in removed:
                regions[3].insert(box)
            else:
                continue
            drawn += 1
    for region, layer in zip(regions, layers):
        top.shapes(layer).insert(region.merged())

    view.select_cell(top.cell_index(), index)
    for layer, (_, colour) in zip(layers, CLASSES):
        properties = lay.LayerProperties()
        properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("grid-visible", "false")
    view.max_hier()
    target = db.DBox(LEFT_UM, die[1] / units, die[2] / units, die[3] / units)
    width = round(args.height * target.width() / target.height())
    view.save_image_with_options(args.out, width, args.height, 0, 2, 0, target, False)
    print(f"patch_image: {drawn} patch objects drawn in {args.out}, x from {LEFT_UM:g} um")


if __name__ == "__main__":
    main()
