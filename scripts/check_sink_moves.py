#!/usr/bin/env python3

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import CLOCK_GATE, FLOP, LATCH, LayoutError, read_def  # noqa: E402

# clock sinks by the kit's master names: flip-flops (SDF*, DFF*, ASYNC*), clock gates (ICG*) and latches (DHL*, DLL*),
# where the only latches of the layout are the scan lockup latches
KINDS = (("register", FLOP), ("clock gate", CLOCK_GATE), ("lockup latch", LATCH))
THRESHOLDS_UM = (0, 1, 2, 5, 10)
WORST = 20


def sink_kind(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return None


def read_sinks(path):
    layout = read_def(path, with_nets=False)
    sinks = {}
    for name, master in layout.masters.items():
        kind = sink_kind(master)
        if not kind:
            continue
        if layout.places[name] is None:
            raise LayoutError(f"{path}: sink {name} is not placed")
        sinks[name] = (kind, master, *layout.places[name])
    return layout.units, sinks


def compare(before, after):
    units_before, sinks_before = before
    units_after, sinks_after = after
    moves = []
    for name, (kind, master, x, y) in sinks_before.items():
        if name not in sinks_after:
            continue
        dx = sinks_after[name][2] / units_after - x / units_before
        dy = sinks_after[name][3] / units_after - y / units_before
        moves.append((abs(dx) + abs(dy), math.hypot(dx, dy), kind, name, master))
    return moves


def main():
    parser = argparse.ArgumentParser(
        description="Clock sinks (registers, clock gates, lockup latches) moved after the clock tree was built: "
                    "the tree database against the final DEF, lockup latches from the stitched DEF. Exits 1 when a "
                    "sink moved over the limit or is in one file only, 2 when a file is missing or not parsed.")
    parser.add_argument("--tree", required=True, help="DEF of the database that the clock tree is built on")
    parser.add_argument("--stitched", required=True, help="DEF after scan stitching, for the lockup latches")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--limit-um", type=float, default=2.0, help="largest move allowed, Manhattan, um")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--expected-added", help="list of registers that a patch added, one a line; each must be "
                        "in the final DEF only, and no other sink may be")
    args = parser.parse_args()

    expected = set()
    if args.expected_added:
        if not os.path.exists(args.expected_added):
            print(f"check_sink_moves: ERROR missing {args.expected_added}")
            return 2
        with open(args.expected_added) as handle:
            expected = {line.strip() for line in handle if line.strip()}
        if not expected:
            print(f"check_sink_moves: ERROR {args.expected_added} lists no register")
            return 2

    try:
        tree = read_sinks(args.tree)
        stitched = read_sinks(args.stitched)
        final = read_sinks(args.final)
    except LayoutError as error:
        print(f"check_sink_moves: ERROR {error}")
        return 2

    # lockup latches do not exist before stitching, so they are held to the stitched placement
    tree_sinks = {name: value for name, value in tree[1].items() if value[0] != "lockup latch"}
    lockups = {name: value for name, value in stitched[1].items() if value[0] == "lockup latch"}
    final_sinks = {name: value for name, value in final[1].items() if value[0] != "lockup latch"}
    final_lockups = {name: value for name, value in final[1].items() if value[0] == "lockup latch"}
    moves = compare((tree[0], tree_sinks), (final[0], final_sinks))
    moves += compare((stitched[0], lockups), (final[0], final_lockups))
    moves.sort(reverse=True)

    removed = sorted((name, value[1], args.tree) for name, value in tree_sinks.items() if name not in final_sinks)
    removed += sorted((name, value[1], args.stitched) for name, value in lockups.items() if name not in final_lockups)
    added = sorted((name, value[1]) for name, value in final_sinks.items() if name not in tree_sinks)
    added += sorted((name, value[1]) for name, value in final_lockups.items() if name not in lockups)

    lines = [f"clock sinks from {args.tree} to {args.final}, lockup latches from {args.stitched}",
             "moves are Manhattan distances between lower-left corners, in um", ""]
    header = "kind".ljust(14) + "compared".rjust(10) + "".join(f"over {limit}".rjust(9) for limit in THRESHOLDS_UM)
    lines.append(header)
    for kind in [kind for kind, pattern in KINDS] + ["all"]:
        selected = [move for move in moves if kind in ("all", move[2])]
        counts = [sum(1 for move in selected if move[0] > limit) for limit in THRESHOLDS_UM]
        lines.append(kind.ljust(14) + str(len(selected)).rjust(10) + "".join(str(value).rjust(9) for value in counts))

    over = [move for move in moves if move[0] > args.limit_um]
    over_euclidean = sum(1 for move in moves if move[1] > args.limit_um)
    lines += ["", f"over {args.limit_um:g} um: {len(over)} by Manhattan distance, "
                  f"{over_euclidean} by Euclidean distance"]
    lines += ["", f"worst {WORST}",
              "manhattan_um".rjust(12) + "euclidean_um".rjust(14) + "  kind          instance (master)"]
    worst = [move for move in moves[:WORST] if move[0] > 0]
    if not worst:
        lines.append("  no sink moved")
    for manhattan, euclidean, kind, name, master in worst:
        lines.append(f"{manhattan:12.3f}{euclidean:14.3f}  {kind.ljust(14)}{name} ({master})")

    missing = sorted(expected - {name for name, master in added})
    patched = [item for item in added if item[0] in expected]
    added = [item for item in added if item[0] not in expected]
    lines += ["", f"sinks in one file only: {len(removed)} removed, {len(added)} added"]
    if args.expected_added:
        lines += [f"added by the patch as expected: {len(patched)} of {len(expected)}"]
        lines += [f"  patch {name} ({master})" for name, master in patched]
        lines += [f"  expected but not added: {name}" for name in missing]
    lines += [f"  removed {name} ({master}), in {path} only" for name, master, path in removed]
    lines += [f"  added {name} ({master}), in {args.final} only" for name, master in added]

    passed = not over and not removed and not added and not missing
    verdict = "PASS" if passed else "FAIL"
    lines += ["", f"check_sink_moves: {verdict} {len(over)} sinks moved over {args.limit_um:g} um, "
                  f"{len(removed)} removed and {len(added)} added after the tree"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
