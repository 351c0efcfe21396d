#!/usr/bin/env python3
"""Count the distinct die windows that one or more sign-off DRC runs judged.

Usage: drc_windows.py RUN_DIR [RUN_DIR ...] [--patch-boxes BOXES.txt]

Each RUN_DIR is the --out folder of a sign-off run that held the drc group. The script reads the deck's note
"the deck ran on N of the die's M windows" from RUN_DIR/report.json, and the extent of every clip
RUN_DIR/drc/window*.gds, and names a window by its shapes (see below). It prints one line a
run and a last line with the distinct windows of all runs together. It fails when a report, its drc group, the
note or a clip is missing, when a run's clip count differs from its note, when the runs name different die totals,
or when the drc group of a run did not pass (a failed draw judged its windows but did not clear them).

With --patch-boxes (the list that scripts/patch_report.py --boxes writes) each judged window is also placed on the
die's window grid. The runs do not write a window's place, so a clip's box is taken from its cut layers V1 to V8.
Their shapes are small and are kept whole where they cross the window's edge. On each side the box edge is the
outermost, over the cut layers with at least 20 shapes, of the third shape from the outside. Box edges within 3 um
of each other make one column or row edge, a straight line through the inner ones gives the grid, and the die's
own edges close it. The grid must hold the note's window total, and every clip must lie within 1 um of its grid
window. The script then lists every grid window that a patch cell or wire meets, marks the judged ones, and fails
while one of them is unjudged. It also fails on a missing or unreadable list, a clip off the grid and an object
that meets no window.
"""
import argparse
import bisect
import glob
import heapq
import json
import os
import re
import statistics
import sys

import klayout.db as kdb

# the die boundary that every clip carries whole
BOUNDARY = (235, 0)
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")

# cut layers V1 to V8 of the kit's layer map
CUTS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}
CUT_SHAPES_MIN = 20
# A clip can carry a stray shape or two well outside its window (seen on V0), so each side skips two.
STRAYS = 2
# Box edges that come nearer than the gap form one grid edge. A window that a macro fills has no cut shapes at
# its edge and comes out up to 0.6 um short, so a box edge may lie within the tolerance of its grid edge.
EDGE_GAP_UM = 3.0
GRID_TOLERANCE_UM = 1.0
OBJECT = re.compile(r"^(cell|wire) (\S+)" + r" (-?\d+(?:\.\d+)?)" * 4 + r"$")


def fail(msg):
    print(f"drc-windows: FAIL: {msg}")
    sys.exit(1)


def cut_sides(region):
    boxes = [polygon.bbox() for polygon in region.each()]
    if len(boxes) < CUT_SHAPES_MIN:
        return None
    return (heapq.nsmallest(STRAYS + 1, (box.left for box in boxes))[-1],
            heapq.nsmallest(STRAYS + 1, (box.bottom for box in boxes))[-1],
            heapq.nlargest(STRAYS + 1, (box.right for box in boxes))[-1],
            heapq.nlargest(STRAYS + 1, (box.top for box in boxes))[-1])


def window_boxes(run, placing=False):
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        fail(f"{report} is missing")
    with open(report) as f:
        data = json.load(f)
    drc = data.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{report} has no drc group")
    if drc.get("status") != "pass":
        fail(f"{report}: drc group is {drc.get('status')}")
    notes = [m for m in (NOTE.search(n) for n in drc.get("notes", [])) if m]
    if len(notes) != 1:
        fail(f"{report}: no single note on the windows drawn")
    ran, total = int(notes[0].group(1)), int(notes[0].group(2))
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if len(clips) != ran:
        fail(f"{run}: {len(clips)} clips for {ran} windows in the note")
    boxes = {}
    for clip in clips:
        layout = kdb.Layout()
        layout.read(clip)
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{clip}: {len(tops)} top cells")
        signature = []
        die = None
        sides = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            region = kdb.Region(tops[0].begin_shapes_rec(index))
            if (info.layer, info.datatype) == BOUNDARY:
                die = region.bbox().to_dtype(layout.dbu) if not region.is_empty() else None
                continue
            if region.is_empty():
                continue
            extent = region.bbox()
            signature.append((info.layer, info.datatype, region.count(), extent.left, extent.bottom, extent.right,
                              extent.top))
            side = cut_sides(region) if placing and (info.layer, info.datatype) in CUTS else None
            if side:
                sides.append(side)
        if not signature:
            fail(f"{clip}: no shapes besides the boundary")
        place = None
        if placing:
            if die is None:
                fail(f"{clip}: no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
            if not sides:
                fail(f"{clip}: no cut layer with {CUT_SHAPES_MIN} shapes to give its window")
            box = (min(side[0] for side in sides) * layout.dbu, min(side[1] for side in sides) * layout.dbu,
                   max(side[2] for side in sides) * layout.dbu, max(side[3] for side in sides) * layout.dbu)
            place = (box, (die.left, die.bottom, die.right, die.top), clip)
        boxes[tuple(sorted(signature))] = place
    if len(boxes) != ran:
        fail(f"{run}: {ran} clips but {len(boxes)} distinct extents")
    return boxes, total


def clusters(values):
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][-1] <= EDGE_GAP_UM:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


class Axis:
    def __init__(self, spans, low, high, name):
        self.name = name
        self.groups = (clusters(span[0] for span in spans), clusters(span[1] for span in spans))
        self.count = len(self.groups[0])
        if len(self.groups[1]) != self.count:
            medians = [[round(statistics.median(group), 3) for group in groups] for groups in self.groups]
            fail(f"{name}: {self.count} lower and {len(self.groups[1])} upper window edges, at {medians[0]} and "
                 f"{medians[1]} um")

        # A line fitted through each side's inner edges sets the grid, so an edge that few clips carry cannot
        # move its own grid line. The lower edge of the first window and the upper edge of the last are the die's.
        self.lines = []
        for groups, inner in ((self.groups[0], range(1, self.count)), (self.groups[1], range(self.count - 1))):
            medians = [statistics.median(groups[i]) for i in inner]
            if len(medians) > 1:
                self.lines.append(tuple(statistics.linear_regression(list(inner), medians)))
            else:
                self.lines.append((0.0, medians[0] if medians else 0.0))
        self.lower = [low] + [self.lines[0][1] + i * self.lines[0][0] for i in range(1, self.count)]
        self.upper = [self.lines[1][1] + i * self.lines[1][0] for i in range(self.count - 1)] + [high]
        self.pitch = (self.lines[0][0] + self.lines[1][0]) / 2
        self.starts = ([group[0] for group in self.groups[0]], [group[0] for group in self.groups[1]])

    def __len__(self):
        return self.count

    def check_pitch(self):
        for groups, edges, inner in ((self.groups[0], self.lower, range(1, self.count)),
                                     (self.groups[1], self.upper, range(self.count - 1))):
            for i in inner:
                median = statistics.median(groups[i])
                if abs(median - edges[i]) > GRID_TOLERANCE_UM:
                    fail(f"{self.name}: the window edges at {median:.3f} um lie {median - edges[i]:+.3f} um off "
                         f"the grid line at {edges[i]:.3f} um (pitch {self.pitch:.3f} um)")

    def index(self, low, high):
        found = []
        for value, starts, edges, outer in ((low, self.starts[0], self.lower, 0),
                                            (high, self.starts[1], self.upper, self.count - 1)):
            position = bisect.bisect_right(starts, value) - 1
            if position != outer and abs(value - edges[position]) > GRID_TOLERANCE_UM:
                return None
            found.append(position)
        return found[0] if found[0] == found[1] else None

    def meeting(self, low, high):
        return range(bisect.bisect_left(self.upper, low), bisect.bisect_right(self.lower, high))


def read_objects(path):
    if not os.path.isfile(path):
        fail(f"patch boxes {path} are missing")
    objects = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = OBJECT.match(line.strip())
            values = [float(value) for value in match.groups()[2:]] if match else None
            if not match or values[0] > values[2] or values[1] > values[3]:
                fail(f"{path} line {number} does not parse: {line.strip()[:100]}")
            objects.append((match.group(1), match.group(2), values))
    if not objects:
        fail(f"{path} holds no patch object")
    return objects


def patch_windows(places, total, objects):
    # the grid from the judged windows
    dies = {die for _, die, _ in places}
    if len(dies) != 1:
        fail(f"the clips carry {len(dies)} different die boundaries")
    die = dies.pop()
    columns = Axis([(box[0], box[2]) for box, _, _ in places], die[0], die[2], "columns")
    rows = Axis([(box[1], box[3]) for box, _, _ in places], die[1], die[3], "rows")
    print(f"grid: {len(columns)} columns at a pitch of {columns.pitch:.3f} um, {len(rows)} rows at "
          f"{rows.pitch:.3f} um, {len(columns) * len(rows)} windows")
    if len(columns) * len(rows) != total:
        fail(f"the grid of the judged windows has {len(columns) * len(rows)} windows, the note says {total}")
    columns.check_pitch()
    rows.check_pitch()

    # every judged window on the grid
    judged = set()
    off = []
    for box, _, clip in places:
        column = columns.index(box[0], box[2])
        row = rows.index(box[1], box[3])
        if column is None or row is None:
            off.append(f"{clip} ({' '.join(f'{value:.3f}' for value in box)})")
        judged.add((column, row))
    if off:
        fail(f"clips off the grid ({len(off)}): {', '.join(off[:10])}")
    print(f"grid: {len(judged)} distinct judged windows placed")

    # windows that a patch object meets
    held = {}
    for kind, name, (x1, y1, x2, y2) in objects:
        hits = [(column, row) for column in columns.meeting(x1, x2) for row in rows.meeting(y1, y2)]
        if not hits:
            fail(f"{kind} {name} ({x1} {y1} {x2} {y2}) meets no window of the die")
        for window in hits:
            held.setdefault(window, {"cell": 0, "wire": 0})[kind] += 1
    unjudged = []
    for column, row in sorted(held):
        label = (f"c{column:02d}r{row:02d} {columns.lower[column]:.3f} {rows.lower[row]:.3f} "
                 f"{columns.upper[column]:.3f} {rows.upper[row]:.3f}")
        state = "judged" if (column, row) in judged else "unjudged"
        counts = held[(column, row)]
        print(f"patch window {label} {state}, {counts['cell']} cells, {counts['wire']} wires")
        if state == "unjudged":
            unjudged.append(label.split()[0])
    print(f"drc-windows: {len(held) - len(unjudged)} of {len(held)} windows that hold the patch were judged")
    if unjudged:
        fail(f"{len(unjudged)} windows that hold the patch were not judged: {' '.join(unjudged)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--patch-boxes", help="patch objects, as scripts/patch_report.py --boxes writes them")
    args = parser.parse_args()
    if not args.runs:
        fail("no run folder given")
    objects = read_objects(args.patch_boxes) if args.patch_boxes else None
    union, totals, places = set(), set(), []
    for run in args.runs:
        boxes, total = window_boxes(run, placing=bool(args.patch_boxes))
        totals.add(total)
        shared = len(boxes.keys() & union)
        print(f"{run}: {len(boxes)} windows of {total}, {shared} judged by an earlier run here")
        union |= boxes.keys()
        places += [place for place in boxes.values() if place]
    if len(totals) != 1:
        fail(f"runs name different die totals {sorted(totals)}")
    total = totals.pop()
    print(f"drc-windows: {len(union)} distinct windows of {total} judged by {len(args.runs)} runs")
    if args.patch_boxes:
        patch_windows(places, total, objects)


if __name__ == "__main__":
    main()
