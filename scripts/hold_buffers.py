#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import FLOP, KIT_LEFS, LATCH, MACRO_LEFS, PORT, LayoutError, Netlist, read_def, read_lefs  # noqa: E402

CAUSES = ("macro input", "scan shift", "port input", "port output", "register to register")
LEAVES = ("different leaf", "same leaf", "port driver", "other driver")
HOLD_BUFFER = re.compile(r"^hold\d+$")


def is_register(netlist, instance):
    return instance != PORT and (FLOP.match(netlist.master(instance)) or LATCH.match(netlist.master(instance)))


def scan_sink(netlist, instance, pin):
    master = netlist.master(instance)
    return (FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D")


def macro_sink(netlist, instance, pin):
    lef = netlist.lef[netlist.master(instance)]
    return lef.block and pin not in lef.clock_pins


def classify(netlist, instance):
    sinks = netlist.sinks(instance)
    source = netlist.source(instance)
    if not sinks:
        return None, None, "no sink at the end of the chain"
    if source is None:
        return None, None, "no driver at the start of the chain"
    cells = [(load, pin) for load, pin in sinks if load != PORT]
    if any(macro_sink(netlist, load, pin) for load, pin in cells):
        return "macro input", None, None

    # the scan path: a register's SI pin or a lockup latch's D pin
    receivers = [load for load, pin in cells if scan_sink(netlist, load, pin)]
    if receivers:
        if source[0] == PORT:
            return "scan shift", "port driver", None
        if not is_register(netlist, source[0]):
            return "scan shift", "other driver", None
        leaf = netlist.net_of[source[0]].get("CLK")
        different = any(netlist.net_of[receiver].get("CLK") != leaf for receiver in receivers)
        return "scan shift", "different leaf" if different else "same leaf", None

    if source[0] == PORT:
        return "port input", None, None
    if any(load == PORT for load, pin in sinks):
        return "port output", None, None
    return "register to register", None, None


def classify_stage(path, lef_masters):
    netlist = Netlist(read_def(path), lef_masters)
    causes = {}
    leaves = {}
    failures = []
    for instance in netlist.masters:
        if not HOLD_BUFFER.match(instance):
            continue
        if not netlist.passing(instance):
            failures.append((instance, f"master {netlist.master(instance)} is not a buffer"))
            continue
        cause, leaf, reason = classify(netlist, instance)
        if cause is None:
            failures.append((instance, reason))
            continue
        causes[instance] = cause
        if leaf:
            leaves[instance] = leaf
    return causes, leaves, failures


def summarize(stages):
    rows = []
    previous = None
    for name, causes, leaves in stages:
        present = set(causes)
        row = {"stage": name, "present": len(present), "added": None, "removed": None}
        count = collections.Counter(causes.values())
        count_added = {}
        if previous is not None:
            added = present - previous
            row["added"] = len(added)
            row["removed"] = len(previous - present)
            count_added = collections.Counter(causes[instance] for instance in added)
        for cause in CAUSES:
            row["present " + cause] = count[cause]
            row["added " + cause] = count_added.get(cause, 0) if previous is not None else None
        count_leaves = collections.Counter(leaves.values())
        for leaf in LEAVES:
            row["scan shift " + leaf] = count_leaves[leaf]
        rows.append(row)
        previous = present
    return rows


def cell(value):
    return "-" if value is None else str(value)


def text_table(rows):
    width = max(12, max(len(row["stage"]) for row in rows) + 2)
    lines = ["hold buffers at each stage, added and removed by name against the stage before", ""]
    lines.append("stage".ljust(width) + "".join(title.rjust(10) for title in ("present", "added", "removed")))
    for row in rows:
        lines.append(row["stage"].ljust(width) + "".join(cell(row[key]).rjust(10)
                                                         for key in ("present", "added", "removed")))
    for group in ("present", "added"):
        lines += ["", f"{group} by cause", "stage".ljust(width) + "".join(cause.rjust(22) for cause in CAUSES)]
        for row in rows:
            lines.append(row["stage"].ljust(width) + "".join(cell(row[f"{group} {cause}"]).rjust(22)
                                                             for cause in CAUSES))
    lines += ["", "scan shift buffers present, by the clock leaf nets (CLK pin) of the driving and receiving register",
              "stage".ljust(width) + "".join(leaf.rjust(20) for leaf in LEAVES)]
    for row in rows:
        lines.append(row["stage"].ljust(width) + "".join(cell(row["scan shift " + leaf]).rjust(20) for leaf in LEAVES))
    return "\n".join(lines) + "\n"


def tsv_table(rows):
    keys = list(rows[0])
    lines = ["\t".join(key.replace(" ", "_") for key in keys)]
    lines += ["\t".join(cell(row[key]) for key in keys) for row in rows]
    return "\n".join(lines) + "\n"


def stage_pair(text):
    name, separator, path = text.partition("=")
    if not separator or not name or not path:
        raise argparse.ArgumentTypeError(f"expected NAME=PATH, got {text}")
    return name, path


def main():
    parser = argparse.ArgumentParser(
        description="Hold buffers at each stage of the layout, by the cause found along their chain: macro input, "
                    "scan shift, port input, port output, register to register (first match wins). Exits 1 when a "
                    "hold buffer cannot be classified, 2 when a DEF or LEF is missing or not parsed.")
    parser.add_argument("--stage", type=stage_pair, action="append", required=True, metavar="NAME=DEF",
                        help="a stage DEF, in flow order; repeat for each stage")
    parser.add_argument("--lef", nargs="+", default=KIT_LEFS + MACRO_LEFS,
                        help="cell and macro LEFs, for pin directions")
    parser.add_argument("--report", help="also write the table to this file")
    parser.add_argument("--tsv", help="write the table as tab-separated values to this file")
    args = parser.parse_args()

    try:
        lef_masters = read_lefs(args.lef)
    except LayoutError as error:
        print(f"hold_buffers: ERROR {error}")
        return 2
    stages = []
    failed = []
    for name, path in args.stage:
        try:
            causes, leaves, failures = classify_stage(path, lef_masters)
        except LayoutError as error:
            print(f"hold_buffers: ERROR {name}: {error}")
            return 2
        stages.append((name, causes, leaves))
        failed += [(name, instance, reason) for instance, reason in failures]

    rows = summarize(stages)
    text = text_table(rows) + "\n"
    text += "".join(f"hold_buffers: {name}: {instance} not classified, {reason}\n" for name, instance, reason in failed)
    if failed:
        text += f"hold_buffers: FAIL {len(failed)} hold buffers not classified\n"
    else:
        text += f"hold_buffers: PASS every hold buffer of {len(stages)} stages classified\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write(tsv_table(rows))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
