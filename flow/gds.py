import argparse
import collections
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF with the cells' layouts into one GDS.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, with its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # LEF files are named here in full, because the technology's own paths count from the DEF's folder.
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    # PLACED DESIGN
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.def_file}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # CELL LAYOUTS
    for path in arguments.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    # CHECKS
    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"no layout for {cell.name}, allowed")
            else:
                print(f"ERROR: no layout for {cell.name}")
                errors += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"ERROR: {cell.name} is placed nowhere")
            errors += 1

    # Shapes drawn in the top cell itself: wires, vias and the block's pins.
    shapes = collections.Counter()
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        shapes[(info.layer, info.datatype)] = merged_top.shapes(index).size()
    print("layer/datatype  top-cell shapes")
    for (layer, datatype), count in sorted(shapes.items()):
        print(f"{layer:5d}/{datatype:<3d}  {count:10d}")

    if errors:
        sys.exit(f"{errors} errors, no GDS written")
    merged.write(arguments.output)
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
