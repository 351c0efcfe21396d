#!/usr/bin/env python3
"""Report of a patched layout against its start, and the frozen check's exception list that follows from it.

Usage: patch_report.py --start START.def --final FINAL.def --patch PATCH_DIR --out REPORT.txt
                       --frozen TOML [--write-frozen] [--boxes BOXES.txt]

Compares cells (added, removed, moved, resized, fillers apart) and the routing of every net. Each net rerouted that the
patch did not touch is listed as moved by the router. The exception list holds every start cell that the patch removed
and every register it added, each with its reason (sign-off's frozen check counts no filler); without --write-frozen the script fails where the committed list
differs from that.

With --boxes the script also writes the patch's objects in um, one a line: "cell NAME x1 y1 x2 y2" for every cell,
fillers included, that the patch added, removed or changed (a removed cell at its place in the start, a changed one
over both footprints), and "wire NET x1 y1 x2 y2" for every routing statement of each net that the patch added or
rerouted, as the final DEF holds it, with a via taken as its point. scripts/drc_windows.py reads that list.
"""

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

FILLER = re.compile(r"^FILLER")
ROTATED = ("E", "W", "FE", "FW")


class ReportError(Exception):
    pass


def read_layout(path):
    if not os.path.exists(path):
        raise ReportError(f"missing DEF {path}")
    cells = {}
    nets = {}
    layers = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement:
                    raise ReportError(f"{path}: statement left open in {section}")
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise ReportError(f"{path}: not parsed: {' '.join(statement)[:100]}")
            if section == "COMPONENTS":
                place = None
                for status in ("PLACED", "FIXED", "FIRM"):
                    if status in statement:
                        index = statement.index(status)
                        place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                cells[statement[1]] = (statement[2], place)
            else:
                name = statement[1]
                text = " ".join(statement)
                routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                routing = routing.split(" + USE ")[0]
                nets[name] = hashlib.sha1(routing.encode()).hexdigest()
                # each wire statement by the layer it starts on, to find the layers whose wiring changed
                statements = {}
                for piece in re.split(r" (?=NEW )", "NEW " + routing.strip()):
                    words = piece.split()
                    if len(words) > 1:
                        statements.setdefault(words[1], []).append(" ".join(words[2:]))
                layers[name] = {layer: sorted(items) for layer, items in statements.items()}
            statement = []
    if section is not None:
        raise ReportError(f"{path}: ends inside {section}")
    if not cells or not nets:
        raise ReportError(f"{path}: no COMPONENTS or NETS")
    return cells, nets, layers


def footprint(name, master, place, masters):
    if place is None:
        raise ReportError(f"cell {name} is not placed")
    if master not in masters or masters[master].size is None:
        raise ReportError(f"master {master} of {name} has no size in the LEFs")
    width, height = masters[master].size
    if place[2] in ROTATED:
        width, height = height, width
    x, y = place[0] / 1000, place[1] / 1000
    return [x, y, x + width, y + height]


def piece_boxes(net, text):
    words = text.split()
    pieces = [[]]
    index = 0
    while index < len(words) and words[index] not in (";", "+"):
        word = words[index]
        if word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if word not in ("(", "VIRTUAL", "RECT"):
            index += 1
            continue
        if word != "(":
            index += 1
        if words[index:index + 1] != ["("] or ")" not in words[index:]:
            raise ReportError(f"net {net}: routing not parsed: {text[:100]}")
        close = words.index(")", index)
        values = words[index + 1:close]
        index = close + 1
        try:
            if word == "RECT":
                x, y = pieces[-1][-1]
                left, bottom, right, top = (int(value) for value in values)
                pieces[-1] += [(x + left, y + bottom), (x + right, y + top)]
                continue
            last = pieces[-1][-1] if pieces[-1] else None
            point = tuple(last[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1))
        except (ValueError, IndexError, TypeError):
            raise ReportError(f"net {net}: routing not parsed: {text[:100]}")
        # a virtual point carries no wire from the point before it
        if word == "VIRTUAL":
            pieces.append([])
        pieces[-1].append(point)
    for points in pieces:
        if points:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            yield [min(xs) / 1000, min(ys) / 1000, max(xs) / 1000, max(ys) / 1000]


def write_boxes(path, start_cells, final_cells, final_layers, nets):
    masters = layout_def.read_lefs(layout_def.KIT_LEFS + layout_def.MACRO_LEFS)
    lines = []

    # cells, fillers included
    for name in sorted(set(start_cells) | set(final_cells)):
        before = start_cells.get(name)
        after = final_cells.get(name)
        if before == after:
            continue
        boxes = []
        if before:
            boxes.append(footprint(name, before[0], before[1], masters))
        if after:
            boxes.append(footprint(name, after[0], after[1], masters))
        # a resized cell keeps its origin, so one box covers both footprints
        if len(boxes) == 2 and before[1] == after[1]:
            boxes = [[min(boxes[0][0], boxes[1][0]), min(boxes[0][1], boxes[1][1]),
                      max(boxes[0][2], boxes[1][2]), max(boxes[0][3], boxes[1][3])]]
        for box in boxes:
            lines.append(f"cell {name} " + " ".join(f"{value:.3f}" for value in box))

    # wires of the added and rerouted nets
    for name in nets:
        for layer in sorted(final_layers[name]):
            for statement in final_layers[name][layer]:
                for box in piece_boxes(name, statement):
                    lines.append(f"wire {name} " + " ".join(f"{value:.3f}" for value in box))

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--write-frozen", action="store_true")
    parser.add_argument("--boxes", help="write the patch's cells and wires here")
    args = parser.parse_args()

    patch_path = os.path.join(args.patch, "patch.json")
    if not os.path.exists(patch_path):
        raise ReportError(f"missing {patch_path}")
    with open(patch_path) as handle:
        patch = json.load(handle)
    start_cells, start_nets, start_layers = read_layout(args.start)
    final_cells, final_nets, final_layers = read_layout(args.final)

    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    moved = sorted(name for name in final_cells if name in start_cells and not FILLER.match(start_cells[name][0])
                   and final_cells[name][1] != start_cells[name][1])
    resized = sorted(name for name in final_cells if name in start_cells and not FILLER.match(start_cells[name][0])
                     and final_cells[name][0] != start_cells[name][0])
    fillers_changed = sorted(name for name in final_cells if name in start_cells
                             and FILLER.match(start_cells[name][0]) and final_cells[name] != start_cells[name])
    added_cells = [name for name in added if not FILLER.match(final_cells[name][0])]
    removed_cells = [name for name in removed if not FILLER.match(start_cells[name][0])]
    added_fillers = [name for name in added if FILLER.match(final_cells[name][0])]
    removed_fillers = [name for name in removed if FILLER.match(start_cells[name][0])]

    # the layout against the netlist part of the patch
    expected_added = {cell["cell"] for cell in patch["added"]}
    expected_removed = {cell["cell"] for cell in patch["removed"]}
    faults = []
    # cells that the repair of the new cells inserted carry the repair's own names
    repair_added = sorted(set(added_cells) - expected_added)
    if expected_added - set(added_cells):
        faults.append(f"cells of the patch not in the layout: {sorted(expected_added - set(added_cells))[:5]}")
    if set(removed_cells) != expected_removed:
        faults.append(f"cells removed {sorted(set(removed_cells) ^ expected_removed)[:5]} differ from the patch")
    if moved:
        faults.append(f"{len(moved)} start cells moved, first {moved[0]}")
    if resized:
        faults.append(f"{len(resized)} start cells resized, first {resized[0]}")

    touched = set(patch["touched_nets"])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)
    rerouted = sorted(name for name in final_nets if name in start_nets and final_nets[name] != start_nets[name])
    moved_nets = [name for name in rerouted if name not in touched]
    patch_layers = set()
    for name in new_nets:
        patch_layers |= set(final_layers[name])
    for name in rerouted:
        for layer in set(final_layers[name]) | set(start_layers[name]):
            if final_layers[name].get(layer) != start_layers[name].get(layer):
                patch_layers.add(layer)

    lines = [
        f"start {args.start}",
        f"final {args.final}",
        f"cells_added {len(added_cells)}",
        f"cells_added_by_repair {len(repair_added)}",
        f"cells_removed {len(removed_cells)}",
        f"cells_moved {len(moved)}",
        f"cells_resized {len(resized)}",
        f"fillers_added {len(added_fillers)}",
        f"fillers_removed {len(removed_fillers)}",
        f"fillers_changed {len(fillers_changed)}",
        f"nets_new {len(new_nets)}",
        f"nets_removed {len(gone_nets)}",
        f"nets_rerouted {len(rerouted)}",
        f"nets_rerouted_untouched {len(moved_nets)}",
        f"patch_layers {' '.join(sorted(patch_layers))}",
        "",
    ]
    places = {}
    for name in added_cells:
        master, place = final_cells[name]
        places[name] = place
        lines.append(f"added {name} {master} {place[0] / 1000:.3f} {place[1] / 1000:.3f} {place[2]}")
    for name in removed_cells:
        master, place = start_cells[name]
        lines.append(f"removed {name} {master} {place[0] / 1000:.3f} {place[1] / 1000:.3f}")
    for name in new_nets:
        lines.append(f"net_new {name}")
    for name in gone_nets:
        lines.append(f"net_removed {name}")
    # each net that the router moved, with the nearest wire piece of a net whose pins the patch changed, measured
    # from the pieces of the moved net that differ from the start
    touched_pieces = []
    for name in set(rerouted) & touched | set(new_nets):
        for layer, statements in final_layers[name].items():
            for statement in statements:
                touched_pieces += [(name, box) for box in piece_boxes(name, statement)]
    for name in rerouted:
        if name in touched:
            lines.append(f"net_rerouted {name} touched")
            continue
        nearest = (float("inf"), "-")
        for layer in set(final_layers[name]) | set(start_layers[name]):
            changed = set(final_layers[name].get(layer, [])) ^ set(start_layers[name].get(layer, []))
            for statement in changed:
                for box in piece_boxes(name, statement):
                    for other, piece in touched_pieces:
                        gap = max(0, piece[0] - box[2], box[0] - piece[2]) + \
                            max(0, piece[1] - box[3], box[1] - piece[3])
                        if gap < nearest[0]:
                            nearest = (gap, other)
        lines.append(f"net_rerouted {name} moved_by_router beside {nearest[1]} {nearest[0]:.3f}")
    for fault in faults:
        lines.append(f"fault {fault}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.boxes:
        count = write_boxes(args.boxes, start_cells, final_cells, final_layers, sorted(new_nets + rerouted))
        print(f"patch boxes: {count} objects in {args.boxes}")

    # layers above the highest metal that the patch wires use, with their cuts
    top = max(int(layer[1:]) for layer in patch_layers if re.fullmatch(r"M\d", layer))
    held_layers = [f"V{top}"] + [name for level in range(top + 1, 10)
                                 for name in (f"M{level}", f"V{level}") if name != "V9"]

    # the frozen check's exceptions: removed start cells and added registers; sign-off counts no filler
    registers = set(patch["new_registers"])
    entries = []
    for name in removed_cells:
        entries.append((name, "removed: drove only logic that the change replaced"))
    for name in added_cells:
        if name in registers:
            entries.append((name, "added: register of the change, a scan flop on the nearest leaf of its clock"))
    frozen = ["# generated by scripts/patch_report.py from the patch report; make patch checks it", "[frozen]",
              'start = "build/start/flow/final.def"',
              'keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]',
              "layers = [" + ", ".join(f'"{layer}"' for layer in held_layers) + "]",
              "except = ["]
    for name, reason in entries:
        frozen.append(f'  "{name.replace(chr(92), chr(92) * 2)}",  # {reason}')
    frozen += ["]",
               'reason = "release 1.2 patch: the start cells that it removed and the registers that it added, as '
               'listed in the patch report"']
    text = "\n".join(frozen) + "\n"
    if args.write_frozen:
        with open(args.frozen, "w") as handle:
            handle.write(text)
    else:
        if not os.path.exists(args.frozen):
            faults.append(f"missing {args.frozen}")
        else:
            with open(args.frozen) as handle:
                if handle.read() != text:
                    faults.append(f"{args.frozen} differs from the patch report; write it with --write-frozen")

    print("\n".join(lines[:15]))
    if faults:
        for fault in faults:
            print(f"patch report: {fault}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (ReportError, layout_def.LayoutError) as error:
        print(f"patch_report: {error}", file=sys.stderr)
        sys.exit(1)
