import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    layout = db.Layout()
    layout.read(args.def_file, tech.load_layout_options)

    # the cells come from their GDS, not from the LEF abstracts the DEF reader drew
    top_index = layout.cell(args.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = 0
    black_box = re.compile(args.black_box) if args.black_box else None
    for cell in result.each_cell():
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"stream_gds: {cell.name} stays a black box")
            else:
                print(f"stream_gds: {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream_gds: orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    print(f"stream_gds: {result.cells()} cells, {vias} via cells")
    if errors:
        sys.exit(f"stream_gds: {errors} errors, {args.out} not written")
    result.write(args.out)
    print(f"stream_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
