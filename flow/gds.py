#!/usr/bin/env python3
"""GDS merge"""

import argparse
import os
import re
import sys
from xml.etree import ElementTree

import klayout.db as db


def lefdef_layer_map(technology):
    # take the layer map of the platform's LEF and DEF reader
    tree = ElementTree.parse(technology)
    text = tree.find("./reader-options/lefdef/layer-map").text
    entries = re.findall(r"'([^']+)'", text)
    layer_map = db.LayerMap()
    for index, entry in enumerate(entries):
        name, target = (part.strip() for part in entry.split(":"))
        layer, datatype = (int(number) for number in target.split("/"))
        layer_map.map(db.LayerInfo(name), index, db.LayerInfo(layer, datatype))
    return layer_map


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", nargs="+", required=True)
    parser.add_argument("--gds", action="append", nargs="+", required=True)
    parser.add_argument("--technology", default=os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    lefs = [path for group in args.lef for path in group]
    cell_files = [path for group in args.gds for path in group]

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

    # fill the cells from the kit's layouts
    for path in cell_files:
        layout.read(path)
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

    # write with the kit's unit
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_cell_properties = False
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"gds: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
