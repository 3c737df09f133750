#!/usr/bin/env python3
"""Top GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds import lefdef_layer_map  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", nargs="+", required=True)
    parser.add_argument("--cells", action="append", nargs="+", required=True)
    parser.add_argument("--blocks", action="append", nargs="+", required=True)
    parser.add_argument("--technology", default=os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    lefs = [path for group in args.lef for path in group]
    cell_files = [path for group in args.cells for path in group]
    block_files = [path for group in args.blocks for path in group]

    # Take the kit's database unit from its cell layouts before the DEF is
    # read, because merging a file of another unit rescales nothing.
    kit = db.Layout()
    kit.read(cell_files[0])

    # read the routed DEF with empty cells in place of the LEF views
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = kit.dbu
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.layer_map = lefdef_layer_map(args.technology)
    config.create_other_layers = False
    config.produce_pins = True
    config.produce_labels = True
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_regions = False
    layout = db.Layout()
    layout.dbu = kit.dbu
    layout.read(args.def_file, options)
    if abs(layout.dbu - kit.dbu) > 1e-12:
        print(f"gds: the DEF was read at {layout.dbu} um, not the kit's {kit.dbu} um", file=sys.stderr)
        return 1
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    # fill the kit's cells
    for path in cell_files:
        layout.read(path)
        print(f"gds: merged {path}")

    # Fill each block from its own GDS, keeping the kit's cells as read, since
    # the block's GDS holds copies of them that would double every shape.
    keep = db.LoadLayoutOptions()
    keep.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in block_files:
        block = db.Layout()
        block.read(path)
        if abs(block.dbu - kit.dbu) > 1e-12:
            print(f"gds: {path} has the unit {block.dbu} um, not the kit's {kit.dbu} um", file=sys.stderr)
            return 1
        layout.read(path, keep)
        print(f"gds: merged {path}")

    # drop the library cells that the design does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # check that every placed cell has a layout, the black boxes aside
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            if not any(re.fullmatch(pattern, cell.name) for pattern in args.black_box):
                empty.append(cell.name)
    if empty:
        print(f"gds: no layout for {', '.join(sorted(empty))}", file=sys.stderr)
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        print(f"gds: more than one top cell: {', '.join(tops)}", file=sys.stderr)
        return 1

    # check that no cell of the kit was merged twice
    kit = db.Layout()
    for path in cell_files:
        kit.read(path)
    doubled = []
    for cell in layout.each_cell():
        kit_cell = kit.cell(cell.name)
        if kit_cell is None:
            continue
        if layout_shapes(layout, cell) != layout_shapes(kit, kit_cell):
            doubled.append(cell.name)
    if doubled:
        print(f"gds: cells differ from the kit's: {', '.join(sorted(doubled)[:10])}", file=sys.stderr)
        return 1

    # write with the kit's unit
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_cell_properties = False
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"gds: wrote {args.output}")
    return 0


def layout_shapes(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


if __name__ == "__main__":
    sys.exit(main())
