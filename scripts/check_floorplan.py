#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan targets.

Macro orientations are accepted as the DEF writes them: N (R0) and FN (MY) only.
"""

import argparse
import glob
import os
import re
import sys

EDGE_OF_PREFIX = {
    "dev_": "north",
    "mem_": "west",
    "mir_": "south",
    "rack_": "south",
    "csr_": "east",
    "tap_": "east",
    "scan_": "east",
}
EAST_PORTS = {"core_clk", "tck", "core_rst_n", "regs_rst_n", "regs_phase"}
MACRO_ORIENTS = {"N", "FN"}
UTILIZATION_TOLERANCE = 1.0
REGION_TOLERANCE = 3.0
# repair and legalization run after the regions are released and push some cells over an edge. The two setup
# repairs of placement move about 1.1 to 1.2% of the cells a few microns out, while a unit placed in the wrong
# zone shows as tens of percent.
REGION_STRAY_SHARE = 0.02
REGION_STRAY_DISTANCE = 2.0
RATIO_TOLERANCE = 0.02
MANUFACTURING_GRID = 0.001
PIN_LAYERS = {"M4", "M5"}
STAGING_MASTER = "fakeram7_64x256"


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    """Sizes of every master, the block masters, and the centres of each block's signal pin shapes."""
    sizes = {}
    blocks = set()
    pins = {}
    for path in paths:
        name = None
        pin = None
        use = "SIGNAL"
        layer = None
        shapes = []
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pins[name] = []
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "PIN":
                    pin, use, shapes = words[1], "SIGNAL", []
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    lx, ly, ux, uy = (float(value) for value in words[1:5])
                    shapes.append((layer, (lx + ux) / 2, (ly + uy) / 2))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        pins[name].extend((pin, *shape) for shape in shapes)
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks, pins


def read_lef_directions(path):
    directions = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[0] == "DIRECTION":
                directions[layer] = words[1]
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return directions


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    components = []
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        entry = {"name": words[1], "master": words[2], "placed": bool(place)}
        if place:
            entry["x"] = int(place.group(2))
            entry["y"] = int(place.group(3))
            entry["orient"] = place.group(4)
        components.append(entry)
    design["components"] = components

    pins = []
    for statement in statements(text, "PINS"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        pins.append({
            "name": words[1],
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "layer": layer.group(1) if layer else None,
        })
    design["pins"] = pins

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
        rows.append(tuple(int(value) for value in match.groups()))
    design["rows"] = rows

    regions = {}
    for statement in statements(text, "REGIONS"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        points = [int(value) for value in re.findall(r"-?\d+", statement.split("+")[0].split(None, 2)[2])]
        regions[words[1]] = [tuple(points[index:index + 4]) for index in range(0, len(points) - 3, 4)]
    design["regions"] = regions
    groups = {}
    for statement in statements(text, "GROUPS"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        region = re.search(r"\+\s+REGION\s+(\S+)", statement)
        members = statement.split("+")[0].split()[2:]
        groups[words[1]] = {"region": region.group(1) if region else None, "members": members}
    design["groups"] = groups

    routed_layers = set()
    for statement in statements(text, "NETS"):
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    design["signal_layers"] = routed_layers

    tracks = {}
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks.setdefault((layer, axis.lower()), []).append((int(start), int(count), int(step)))
    design["tracks"] = tracks
    return design


def on_track(value, patterns):
    return any(start <= value <= start + (count - 1) * step and (value - start) % step == 0
               for start, count, step in patterns)


def oriented_size(size, orient):
    width, height = size
    if orient in {"W", "E", "FW", "FE"}:
        return height, width
    return width, height


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self, listed=()):
        self.failures = 0
        self.listed = set(listed)

    def report(self, name, passed, detail):
        # a miss that the pending list names under floorplan.NAME is printed and does not fail the check
        state = "pass" if passed else ("FAIL (listed in pending)" if "floorplan." + name in self.listed else "FAIL")
        print("%-24s %s  %s" % (name, state, detail))
        if not passed and "floorplan." + name not in self.listed:
            self.failures += 1


def pending_rows(path):
    """Keys of the pending list's rows, each a key and a reason."""
    if path is None:
        return []
    if not os.path.isfile(path):
        raise SystemExit("check_floorplan: FAIL no pending list at %s" % path)
    keys = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("#"):
                parts = text.split(None, 1)
                if len(parts) < 2:
                    raise SystemExit("check_floorplan: FAIL pending row without a reason: %s" % text)
                keys.append(parts[0])
    return keys


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True,
                        help="DEF of the scan netlist at the floorplan, for its utilization and regions")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pending", help="pending list, whose floorplan.NAME rows name misses that do not fail")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lef"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [path for path in glob.glob(os.path.join(args.lef_dir, "*.lef")) if "tech" not in os.path.basename(path)]
    sizes, blocks, block_pins = read_lef_sizes(lefs)
    tech_lefs = [path for path in glob.glob(os.path.join(args.lef_dir, "*.lef")) if "tech" in os.path.basename(path)]
    directions = read_lef_directions(tech_lefs[0]) if tech_lefs else {}
    design = read_def(args.def_path)
    units = design["units"]
    lx, ly, ux, uy = design["die"]
    die_width = (ux - lx) / units
    die_height = (uy - ly) / units
    check = Checker(pending_rows(args.pending))

    # outline
    target_ratio = float(settings["aspect_ratio"])
    ratio = die_width / die_height
    check.report("outline_ratio", abs(ratio / target_ratio - 1) <= RATIO_TOLERANCE,
                 "%.4f against %.2f +- %d%% (die %.3f x %.3f um)" % (ratio, target_ratio, RATIO_TOLERANCE * 100,
                                                                     die_width, die_height))

    # utilization of the scan netlist at the floorplan, taps included, over the core less the macros
    core_width = die_width - 2 * float(settings["core_margin_x"])
    core_height = die_height - 2 * float(settings["core_margin_y"])
    site_width = float(settings["site_width"]) * units
    row_height = float(settings["row_height"]) * units
    target = 100 * float(settings["target_utilization"])
    floorplan = read_def(args.floorplan_def)
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"]
                if c["master"] not in blocks)
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"]
                     if c["master"] in blocks)
    free_area = core_width * core_height - macro_area
    utilization = 100 * cells / free_area if free_area > 0 else float("inf")
    rows = [(x, y, x + count * site_width, y + height * row_height) for x, y, count, height in floorplan["rows"]]
    row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rows) / units / units
    row_density = 100 * cells / row_area if row_area else float("inf")
    check.report("utilization_floorplan", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 "%.2f%% of %.0f um2 of core less macros against %.0f +- %.0f; rows filled to %.1f%%" % (
                     utilization, free_area, target, UTILIZATION_TOLERANCE, row_density))

    # placement regions: each holds its group at the rows' common fill, and the placed cells of a group stay in it
    area_of = {c["name"]: sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"]
               if c["master"] not in blocks}
    grouped = {member for group in floorplan["groups"].values() for member in group["members"]}
    taps = sum(area for name, area in area_of.items() if name not in grouped)
    fill = 100 * (cells - taps) / row_area if row_area else float("inf")
    faults = []
    densities = []
    for name, group in sorted(floorplan["groups"].items()):
        boxes = floorplan["regions"].get(group["region"], [])
        region_rows = sum(overlap(box, row) for box in boxes for row in rows) / units / units
        cell_area = sum(area_of.get(member, 0.0) for member in group["members"])
        density = 100 * cell_area / region_rows if region_rows else float("inf")
        densities.append(density)
        # a region whose macros' channel bounds it from below may come out emptier, never fuller
        if density - fill > REGION_TOLERANCE:
            faults.append("%s %.1f%%" % (name, density))
    check.report("region_density_floorplan", floorplan["groups"] and not faults,
                 "%d regions at %.1f to %.1f%%; %s" % (
                     len(floorplan["groups"]), min(densities, default=0), max(densities, default=0),
                     ", ".join(faults[:4]) or "none over %.1f + %.0f%%" % (fill, REGION_TOLERANCE)))

    placed = {c["name"]: c for c in design["components"] if c["placed"]}
    members = sum(len(group["members"]) for group in floorplan["groups"].values())
    strays = []
    for name, group in sorted(floorplan["groups"].items()):
        boxes = floorplan["regions"].get(group["region"], [])
        for member in group["members"]:
            component = placed.get(member)
            if component is None:
                continue
            width, height = oriented_size(sizes[component["master"]], component["orient"])
            x = component["x"] + width * units / 2
            y = component["y"] + height * units / 2
            distance = min((max(box[0] - x, 0, x - box[2]) ** 2 + max(box[1] - y, 0, y - box[3]) ** 2) ** 0.5
                           for box in boxes) / units if boxes else float("inf")
            if distance > REGION_STRAY_DISTANCE:
                strays.append("%s %.1f um outside %s" % (member, distance, name))
    check.report("regions_held", floorplan["groups"] and len(strays) <= REGION_STRAY_SHARE * members,
                 "%d of %d cells more than %.0f um outside their regions, at most %.0f%%; %s" % (
                     len(strays), members, REGION_STRAY_DISTANCE, 100 * REGION_STRAY_SHARE,
                     ", ".join(strays[:2]) or "none"))

    # macros: placed, orientation, manufacturing grid, inside the core, no overlaps
    halo = float(settings["macro_halo"])
    core_box = (float(settings["core_margin_x"]), float(settings["core_margin_y"]),
                float(settings["core_margin_x"]) + core_width, float(settings["core_margin_y"]) + core_height)
    macros = [c for c in design["components"] if c["master"] in blocks]
    unplaced = [c["name"] for c in macros if not c["placed"]]
    check.report("macros_placed", not unplaced and macros, "%d macros, %d unplaced %s" % (
        len(macros), len(unplaced), " ".join(unplaced[:3])))
    macros = [c for c in macros if c["placed"]]
    bad_orient = ["%s %s" % (c["name"], c["orient"]) for c in macros if c["orient"] not in MACRO_ORIENTS]
    check.report("macro_orientation", not bad_orient, "accepted %s; %s" % (
        "/".join(sorted(MACRO_ORIENTS)), ", ".join(bad_orient[:4]) or "all accepted"))
    grid = round(MANUFACTURING_GRID * units)
    off_grid = [c["name"] for c in macros if c["x"] % grid or c["y"] % grid]
    check.report("macro_grid", not off_grid, "%d off the %.3f um grid %s" % (
        len(off_grid), MANUFACTURING_GRID, " ".join(off_grid[:3])))

    # macros on tracks: every signal pin's centre on a track of its layer, across the layer's direction
    off_track = []
    pins_checked = 0
    for component in macros:
        width, height = sizes[component["master"]]
        missed = 0
        for pin, layer, x, y in block_pins.get(component["master"], []):
            if component["orient"] in ("FN", "S"):
                x = width - x
            if component["orient"] in ("FS", "S"):
                y = height - y
            if directions.get(layer) == "HORIZONTAL":
                axis, value = "y", component["y"] + round(y * units)
            elif directions.get(layer) == "VERTICAL":
                axis, value = "x", component["x"] + round(x * units)
            else:
                continue
            pins_checked += 1
            if not on_track(value, design["tracks"].get((layer, axis), [])):
                missed += 1
        if missed:
            off_track.append("%s (%d pins)" % (component["name"], missed))
    check.report("macro_tracks", pins_checked and not off_track,
                 "%d macro pins checked; %d macros off track %s" % (pins_checked, len(off_track),
                                                                    " ".join(off_track[:3])))
    # pin edges of macros whose pins lie on a horizontal layer: the first track of the layer above sits just
    # outside the edge, so no via lands over the pin column, and no M5 strap of the grid runs over or beside it
    via_clearance = float(settings["macro_via_clearance"])
    strap_clearance = float(settings["macro_strap_clearance"])
    strap_spacing = float(settings["m5_pitch"]) / 2
    strap_first = float(settings["core_margin_x"]) + float(settings["m5_offset"])
    strap_width = float(settings["m5_width"])
    tracks_above = design["tracks"].get(("M5", "x"), [])
    edge_faults = []
    edges_checked = 0
    for component in macros:
        width, _ = sizes[component["master"]]
        columns = [x for _, layer, x, _ in block_pins.get(component["master"], [])
                   if directions.get(layer) == "HORIZONTAL"]
        if not columns or not tracks_above:
            continue
        if component["orient"] in ("FN", "S"):
            columns = [width - x for x in columns]
        outward = -1 if max(columns) < width / 2 else 1
        edge = component["x"] / units + (width if outward > 0 else 0.0)
        edges_checked += 1
        start, _, step = tracks_above[0]
        step_um = step / units
        offset = ((edge - start / units) * outward) % step_um
        first_outside = step_um - offset if offset > 1e-6 else 0.0
        if abs(first_outside - via_clearance) > 0.002:
            edge_faults.append("%s track %.3f um out" % (component["name"], first_outside))
        position = edge - strap_first
        nearest = abs(position - round(position / strap_spacing) * strap_spacing) - strap_width / 2
        if nearest < strap_clearance - 0.001:
            edge_faults.append("%s strap %.3f um off" % (component["name"], nearest))
    check.report("macro_pin_edges", edges_checked and not edge_faults,
                 "%d pin edges, first M5 track %.3f um out, straps %.2f um off; %s" % (
                     edges_checked, via_clearance, strap_clearance, ", ".join(edge_faults[:3]) or "all clear"))
    macro_boxes = []
    for component in macros:
        width, height = oriented_size(sizes[component["master"]], component["orient"])
        x, y = component["x"] / units, component["y"] / units
        macro_boxes.append((component["name"], (x, y, x + width, y + height)))
    outside = [name for name, box in macro_boxes
               if box[0] < core_box[0] - 1e-6 or box[1] < core_box[1] - 1e-6
               or box[2] > core_box[2] + 1e-6 or box[3] > core_box[3] + 1e-6]
    check.report("macros_in_core", not outside, " ".join(outside[:3]) or "all inside")
    overlaps = ["%s/%s" % (a[0], b[0]) for index, a in enumerate(macro_boxes) for b in macro_boxes[index + 1:]
                if boxes_overlap(a[1], b[1])]
    check.report("macro_overlap", not overlaps, " ".join(overlaps[:3]) or "none")

    # staging banks: pairs of columns facing each other across the channel
    channel = float(settings["bank_channel"])
    staging = sorted((box for name, box in macro_boxes
                      if next(c for c in macros if c["name"] == name)["master"] == STAGING_MASTER),
                     key=lambda box: box[0])
    columns = sorted({(round(box[0], 3), round(box[2], 3)) for box in staging})
    staging_orients = {}
    for component in macros:
        if component["master"] == STAGING_MASTER:
            staging_orients.setdefault(round(component["x"] / units, 3), set()).add(component["orient"])
    faults = []
    for index in range(0, len(columns) - 1, 2):
        left, right = columns[index], columns[index + 1]
        if staging_orients.get(left[0]) != {"FN"} or staging_orients.get(right[0]) != {"N"}:
            faults.append("pair %d orientations %s %s" % (index // 2, staging_orients.get(left[0]),
                                                         staging_orients.get(right[0])))
        if right[0] - left[1] < channel - 1e-3:
            faults.append("pair %d channel %.3f um" % (index // 2, right[0] - left[1]))
    check.report("bank_pairs", not faults and len(columns) % 2 == 0,
                 "%d columns; %s" % (len(columns), ", ".join(faults) or "each pair faces a channel of %.0f um" % channel))

    # keep-out: no standard cell within the halo of a macro
    intruders = []
    halo_boxes = [(name, (box[0] - halo + 1e-6, box[1] - halo + 1e-6, box[2] + halo - 1e-6, box[3] + halo - 1e-6))
                  for name, box in macro_boxes]
    for component in design["components"]:
        if component["master"] in blocks or not component["placed"]:
            continue
        width, height = oriented_size(sizes[component["master"]], component["orient"])
        x, y = component["x"] / units, component["y"] / units
        box = (x, y, x + width, y + height)
        for name, keep_out in halo_boxes:
            if boxes_overlap(box, keep_out):
                intruders.append("%s in %s" % (component["name"], name))
                break
    check.report("macro_keep_out", not intruders, "%.1f um around each macro; %d cells inside %s" % (
        halo, len(intruders), ", ".join(intruders[:2])))

    # pins by edge and layer
    staging_left = min(box[0] for box in staging) if staging else die_width
    wrong_edge = []
    wrong_layer = []
    for pin in design["pins"]:
        name = pin["name"]
        if pin["x"] is None:
            wrong_edge.append("%s unplaced" % name)
            continue
        x, y = pin["x"] / units, pin["y"] / units
        # a pin's origin lies within its shape, at most a pin's length from the edge
        distances = {"west": x - lx / units, "east": ux / units - x, "south": y - ly / units, "north": uy / units - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            edge = "inside"
        expected = "east" if name.split("[")[0] in EAST_PORTS else None
        for prefix, side in EDGE_OF_PREFIX.items():
            if name.startswith(prefix):
                expected = side
        if expected is None:
            wrong_edge.append("%s has no planned edge" % name)
        elif edge != expected:
            wrong_edge.append("%s on %s, not %s" % (name, edge, expected))
        elif name.startswith("mir_") and x > staging_left:
            wrong_edge.append("%s east of the west zone" % name)
        elif name.startswith("rack_") and abs(x - die_width / 2) > 0.1 * die_width:
            wrong_edge.append("%s away from the middle of the south edge" % name)
        if pin["layer"] not in PIN_LAYERS:
            wrong_layer.append("%s on %s" % (name, pin["layer"]))
    check.report("pin_sides", not wrong_edge, "%d pins; %s" % (len(design["pins"]), ", ".join(wrong_edge[:4]) or "all on their edges"))
    check.report("pin_layers", not wrong_layer, ", ".join(wrong_layer[:4]) or "all on %s" % "/".join(sorted(PIN_LAYERS)))

    # routing layers: signals on M7 at most, in the settings and in any routed net
    top_allowed = 7
    configured = [layer_number(part) for key in ("signal_layers", "clock_layers") if key in settings
                  for part in settings[key].split("-")]
    check.report("routing_layers_settings", configured and max(configured) <= top_allowed,
                 "signal %s, clock %s" % (settings.get("signal_layers"), settings.get("clock_layers")))
    above = sorted(layer for layer in design["signal_layers"] if (layer_number(layer) or 0) > top_allowed)
    check.report("routing_layers_def", not above, " ".join(above) or "no signal wire above M%d" % top_allowed)

    if check.failures:
        print("check_floorplan: %d checks failed" % check.failures)
        return 1
    print("check_floorplan: all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
