#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import CLOCK_GATE, KIT_LEFS, MACRO_LEFS, LayoutError, Netlist, read_def, read_lefs  # noqa: E402

CLASSES = ("macros", "clock tree", "hold buffers", "other cells")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|macro_clock_buffer_)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SIGNOFF_SPLIT = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
SIGNOFF_PARTS = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
TOLERANCE_MW = 0.1
LISTED = 10


class InputError(Exception):
    pass


def read_table(path):
    if not os.path.exists(path):
        raise InputError(f"missing power table {path}")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != TABLE_COLUMNS:
            raise InputError(f"{path}: header is not {' '.join(TABLE_COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(TABLE_COLUMNS):
                raise InputError(f"{path}:{number}: {len(row)} columns, not {len(TABLE_COLUMNS)}")
            try:
                total = float(row[5])
            except ValueError:
                raise InputError(f"{path}:{number}: total_w is not a number: {row[5]}")
            if row[0] in rows:
                raise InputError(f"{path}:{number}: instance {row[0]} twice")
            rows[row[0]] = (row[1], total)
    return rows


def read_figures(path):
    if not os.path.exists(path):
        raise InputError(f"missing sign-off report {path}")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return {key: float(figures[key]) for key in ("power_mw",) + SIGNOFF_SPLIT + SIGNOFF_PARTS}
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: power figures not read ({error})")


def classify(layout, netlist):
    # clock tree: the tree's own buffers, the clock gates and any other buffer or inverter that reaches a clock pin
    # through buffers and inverters only (such as a synthesized inverter on tck). Lockup latches are registers here.
    clock_buffers = netlist.clock_buffers()
    classes = {}
    for name, master in layout.masters.items():
        if netlist.lef[master].block:
            classes[name] = "macros"
        elif HOLD_BUFFER.match(name):
            classes[name] = "hold buffers"
        elif CLOCK_TREE_NAME.match(name) or CLOCK_GATE.match(master) or name in clock_buffers:
            classes[name] = "clock tree"
        else:
            classes[name] = "other cells"
    return classes


def main():
    parser = argparse.ArgumentParser(
        description="Power and area of the final layout by class (macros, clock tree, hold buffers, other cells), "
                    "from sign-off's power table, checked against the final DEF and sign-off's total power. Exits 1 "
                    "when the table and the DEF disagree or the classes miss the total, 2 when an input is missing "
                    "or not parsed.")
    parser.add_argument("--table", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", default=KIT_LEFS + MACRO_LEFS, help="cell and macro LEFs")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--tsv", help="write the class table as tab-separated values to this file")
    args = parser.parse_args()

    try:
        lef_masters = read_lefs(args.lef)
        layout = read_def(args.def_path)
        netlist = Netlist(layout, lef_masters)
        table = read_table(args.table)
        figures = read_figures(args.signoff_report)
    except (LayoutError, InputError) as error:
        print(f"power_classes: ERROR {error}")
        return 2
    classes = classify(layout, netlist)

    # the table names hierarchy as the DEF does, without the DEF's escapes
    findings = []
    names = {}
    for name, master in layout.masters.items():
        plain = name.replace("\\", "")
        names[plain] = name
        if plain not in table:
            findings.append(f"{plain} ({master}) is in the DEF but not in the table")
        elif table[plain][0] != master:
            findings.append(f"{plain} is {master} in the DEF but {table[plain][0]} in the table")
    findings += [f"{plain} ({cell}) is in the table but not in the DEF"
                 for plain, (cell, total) in table.items() if plain not in names]

    count = dict.fromkeys(CLASSES, 0)
    cell_area = dict.fromkeys(CLASSES, 0.0)
    macro_area = dict.fromkeys(CLASSES, 0.0)
    power = dict.fromkeys(CLASSES, 0.0)
    physical_count = 0
    physical_area = 0.0
    for plain, name in names.items():
        group = classes[name]
        master = layout.masters[name]
        if lef_masters[master].size is None:
            print(f"power_classes: ERROR master {master} has no size in the LEFs")
            return 2
        width, height = lef_masters[master].size
        count[group] += 1
        if lef_masters[master].block:
            macro_area[group] += width * height
        else:
            cell_area[group] += width * height
        if PHYSICAL_ONLY.match(master):
            physical_count += 1
            physical_area += width * height
        if plain in table:
            power[group] += 1000 * table[plain][1]

    # sign-off adds power to the macros beyond their Liberty models
    macro_table_mw = power["macros"]
    macro_added_mw = figures["macro_power_mw"] - macro_table_mw
    power["macros"] += macro_added_mw
    total_mw = sum(power.values())
    difference = total_mw - figures["power_mw"]
    shown = difference if abs(difference) >= 0.0005 else 0.0

    lines = [f"power and area by class of {args.def_path}", f"power from {args.table} and {args.signoff_report}", ""]
    lines.append("class".ljust(14) + "cells".rjust(9) + "cell_um2".rjust(12) + "macro_um2".rjust(12)
                 + "power_mw".rjust(11) + "share".rjust(8))
    for group in CLASSES + ("total",):
        values = (sum(count.values()), sum(cell_area.values()), sum(macro_area.values()), total_mw) \
            if group == "total" else (count[group], cell_area[group], macro_area[group], power[group])
        share = 100 * values[3] / total_mw if total_mw else 0.0
        lines.append(group.ljust(14) + f"{values[0]:9d}{values[1]:12.2f}{values[2]:12.2f}{values[3]:11.3f}"
                     + f"{share:7.1f}%")
    lines += ["", f"macros: {macro_table_mw:.3f} mW from the table and {macro_added_mw:.3f} mW that sign-off adds",
              f"other cells: {physical_count} fill, decap and tap cells of {physical_area:.2f} um2, with no power",
              "", "sign-off's own split (report.json)"]
    for key in SIGNOFF_SPLIT + ("power_mw",):
        label = "total" if key == "power_mw" else key.replace("_power_mw", "")
        lines.append(label.ljust(14) + f"{figures[key]:11.3f}")
    lines.append("of which " + ", ".join(f"{key.replace('_power_mw', '')} {figures[key]:.3f}"
                                         for key in SIGNOFF_PARTS) + " mW")

    if findings:
        lines += ["", f"table against DEF: {len(findings)} differences"]
        lines += ["  " + finding for finding in findings[:LISTED]]
        if len(findings) > LISTED:
            lines.append(f"  and {len(findings) - LISTED} more")
    passed = not findings and abs(difference) <= TOLERANCE_MW
    verdict = "PASS" if passed else "FAIL"
    lines += ["", f"power_classes: {verdict} classes add to {total_mw:.3f} mW against sign-off's "
                  f"{figures['power_mw']:.3f} mW (difference {shown:+.3f} mW, at most {TOLERANCE_MW} mW), "
                  f"{len(findings)} instances differ between table and DEF"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("class\tcells\tcell_area_um2\tmacro_area_um2\tpower_mw\n")
            for group in CLASSES:
                handle.write(f"{group}\t{count[group]}\t{cell_area[group]:.4f}\t{macro_area[group]:.4f}\t"
                             f"{power[group]:.6f}\n")
            handle.write(f"total\t{sum(count.values())}\t{sum(cell_area.values()):.4f}\t"
                         f"{sum(macro_area.values()):.4f}\t{total_mw:.6f}\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
