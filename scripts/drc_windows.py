#!/usr/bin/env python3
"""Count the distinct die windows that one or more sign-off DRC runs judged.

Usage: drc_windows.py RUN_DIR [RUN_DIR ...]

Each RUN_DIR is the --out folder of a sign-off run that held the drc group. The script reads the deck's note
"the deck ran on N of the die's M windows" from RUN_DIR/report.json, and the extent of every clip
RUN_DIR/drc/window*.gds, and names a window by its shapes (see below). It prints one line a
run and a last line with the distinct windows of all runs together. It fails when a report, its drc group, the
note or a clip is missing, when a run's clip count differs from its note, when the runs name different die totals,
or when the drc group of a run did not pass (a failed draw judged its windows but did not clear them).
"""
import glob
import json
import os
import re
import sys

import klayout.db as kdb

# the die boundary that every clip carries whole
BOUNDARY = (235, 0)
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(msg):
    print(f"drc-windows: FAIL: {msg}")
    sys.exit(1)


def window_boxes(run):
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
    boxes = set()
    for clip in clips:
        layout = kdb.Layout()
        layout.read(clip)
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{clip}: {len(tops)} top cells")
        signature = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == BOUNDARY:
                continue
            region = kdb.Region(tops[0].begin_shapes_rec(index))
            if region.is_empty():
                continue
            extent = region.bbox()
            signature.append((info.layer, info.datatype, region.count(), extent.left, extent.bottom, extent.right,
                              extent.top))
        if not signature:
            fail(f"{clip}: no shapes besides the boundary")
        boxes.add(tuple(sorted(signature)))
    if len(boxes) != ran:
        fail(f"{run}: {ran} clips but {len(boxes)} distinct extents")
    return boxes, total


def main(argv):
    if len(argv) < 2:
        fail("no run folder given")
    union, totals = set(), set()
    for run in argv[1:]:
        boxes, total = window_boxes(run)
        totals.add(total)
        shared = len(boxes & union)
        print(f"{run}: {len(boxes)} windows of {total}, {shared} judged by an earlier run here")
        union |= boxes
    if len(totals) != 1:
        fail(f"runs name different die totals {sorted(totals)}")
    total = totals.pop()
    print(f"drc-windows: {len(union)} distinct windows of {total} judged by {len(argv) - 1} runs")


if __name__ == "__main__":
    main(sys.argv)
