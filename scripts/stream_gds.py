"""Stream the final DEF to GDS with the kit's cell layouts as instances, and check the result.

Run with the Python that has the klayout module ($PYTHON_EXE):

    $PYTHON_EXE scripts/stream_gds.py --def build/flow/final.def --out build/flow/fanon_wme.gds
    $PYTHON_EXE scripts/stream_gds.py --def build/flow/final.def --check build/flow/fanon_wme.gds
"""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
MACROS = ["fakeram7_64x256", "fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"]


def default_lefs():
    lef = os.path.join(PLATFORM, "lef")
    files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    files += [os.path.join(lef, f"{name}.lef") for name in MACROS]
    return files


def default_gds():
    return [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]


def def_components(path):
    """Instance count of each master in the COMPONENTS section."""
    counts = collections.Counter()
    inside = False
    entry = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = entry.match(line)
                if match:
                    counts[match.group(2)] += 1
    return counts


def stream(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the technology names its LEF relative to the DEF's folder, so every LEF is given here by its full path
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # every macro becomes an empty cell of its name, to be filled from the kit's GDS
    config.macro_resolution_mode = 2
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = set(layout.cell(inst.cell_index).name for inst in top.each_inst())

    library_options = db.LoadLayoutOptions()
    library_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, library_options)

    # library cells that the design does not use came in as extra top cells
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allowed = re.compile(args.allow_empty)
    empty = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            if not allowed.fullmatch(name):
                empty.append(name)
    if empty:
        sys.exit(f"stream_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

    layout.write(args.out)
    print(f"stream_gds: wrote {args.out} with top cell {top.name}")
    return args.out


def check(args, gds):
    expected = def_components(args.def_file)
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream_gds: {len(tops)} top cells in {gds}")
    found = collections.Counter()
    for inst in tops[0].each_inst():
        found[layout.cell(inst.cell_index).name] += inst.size()

    faults = []
    for master, count in sorted(expected.items()):
        if found[master] != count:
            faults.append(f"{master}: DEF {count}, GDS {found[master]}")
        elif master not in MACROS and layout.cell(master).bbox().empty():
            faults.append(f"{master}: no layout")
    macros = sum(found[name] for name in MACROS)
    print(f"stream_gds: {sum(expected.values())} instances in the DEF, "
          f"{sum(found[m] for m in expected)} of them in the GDS, {macros} macros")
    if faults:
        for fault in faults[:20]:
            print(f"stream_gds: {fault}")
        sys.exit(f"stream_gds: {len(faults)} masters differ between {args.def_file} and {gds}")
    print("stream_gds: every instance and macro is in the GDS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out")
    parser.add_argument("--check", help="only check this GDS against the DEF")
    parser.add_argument("--tech", default=os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    parser.add_argument("--lef", nargs="+", default=default_lefs())
    parser.add_argument("--gds", nargs="+", default=default_gds())
    # the fakeram and fakeregfile views ship no layout
    parser.add_argument("--allow-empty", default=r"fake.*")
    args = parser.parse_args()

    if args.check:
        check(args, args.check)
    elif args.out:
        check(args, stream(args))
    else:
        parser.error("give --out or --check")


if __name__ == "__main__":
    main()
