"""Stream the final DEF of nhr to GDS, with the platform's cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts to merge")
    parser.add_argument("--black-box", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader options come from the platform's technology. The
    # LEFs are passed by absolute path, because the technology's own list
    # counts from the DEF's folder and a miss there drops every via.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # Placement blockages and regions are floorplan data without a mask
    # layer, and the technology would stream them to a spare one.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # The DEF reader fills each cell with its LEF abstract. Those are
    # emptied, except the vias, and the cell layouts read into the same
    # names.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the top and what it places go into the stream.
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    errors = 0
    for cell in final.each_cell():
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"{cell.name} has no layout and stays a black box")
            else:
                print(f"error: {cell.name} has no layout in the cell GDS files")
                errors += 1
    if errors:
        sys.exit(1)

    final.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in final.each_cell())} cells, dbu {final.dbu} um")


if __name__ == "__main__":
    main()
