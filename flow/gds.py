"""Stream a routed DEF to GDS with the platform's layer map and merge in the cells' own layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH THE PLATFORM'S LAYER MAP
    # LEF paths are made absolute, since the reader counts relative ones from
    # the DEF's folder and would then place blocks as empty dummies.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    sources = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            sources.setdefault(cell.name, (library, cell))

    # MERGE
    # Each cell that the DEF placed keeps its name and is refilled from its
    # own layout, so the GDS holds the cells as instances.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    merged = 0
    for index in list(top.called_cells()):
        cell = layout.cell(index)
        if cell.name not in sources:
            if layout.cell(index).is_proxy() or cell.name.startswith("VIA") or "_via" in cell.name.lower():
                continue
            if allowed and allowed.fullmatch(cell.name):
                continue
            if cell.child_instances() > 0 or cell.is_empty():
                continue
            missing.append(cell.name)
            continue
        library, source = sources[cell.name]
        cell.clear()
        cell.copy_tree(source)
        merged += 1
    if missing:
        print(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1

    # No time stamp, so that the same layout always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"{args.out}: {merged} cells merged into {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
