import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box", default="", help="pattern of macros that have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # the platform's layer map, with the LEF files given in full, since the reader takes them
    # relative to the DEF's folder and only warns about those it can't find
    missing_files = [path for path in args.lef + args.gds + [args.def_file, args.tech] if not os.path.isfile(path)]
    if missing_files:
        sys.exit("merge_gds: no file " + " ".join(missing_files))
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    library = db.Layout()
    for path in args.gds:
        library.read(path)
    drawn = {cell.name for cell in library.each_cell()}

    # every cell that a LEF describes is replaced by its layout or, for a black box, left empty
    macros = lef_macros(args.lef)
    black_box = re.compile(args.black_box) if args.black_box else None
    missing = []
    boxes = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        if cell.name in drawn:
            cell.clear()
        elif black_box and black_box.fullmatch(cell.name):
            cell.clear()
            boxes.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("merge_gds: no layout for " + " ".join(sorted(missing)))

    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit("merge_gds: cells outside the top: " + " ".join(orphans))
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name not in boxes]
    if empty:
        sys.exit("merge_gds: empty cells " + " ".join(sorted(empty)))

    merged.write(args.output)
    used = sum(1 for cell in merged.each_cell() if cell.name in drawn)
    print(f"merge_gds: {args.output}, {used} cell layouts, black boxes {' '.join(sorted(boxes))}")


if __name__ == "__main__":
    main()
