#!/usr/bin/env python3
"""Streams the routed DEF to GDS and puts the kit's cell and SRAM layouts in place of their LEF views."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def technology_copy(lyt, lefs, copy):
    # The .lyt names its LEF files and layer map relative to the folder of the DEF that it reads, so a copy with
    # full paths is written next to the output. Without it the vias of the routes are dropped with a warning only.
    tree = ElementTree.parse(lyt)
    lefdef = tree.getroot().find("reader-options/lefdef")
    for element in lefdef.findall("lef-files"):
        lefdef.remove(element)
    for path in lefs:
        ElementTree.SubElement(lefdef, "lef-files").text = os.path.abspath(path)
    map_file = lefdef.find("map-file")
    map_file.text = os.path.join(os.path.dirname(os.path.abspath(lyt)), map_file.text)
    lefdef.find("read-lef-with-def").text = "true"
    tree.getroot().find("base-path").text = os.path.dirname(os.path.abspath(copy))
    tree.write(copy)
    technology = db.Technology()
    technology.load(copy)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = technology_copy(args.lyt, args.lef, args.out + ".lyt")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # cells that the kit's GDS files hold lose their LEF view first, and take the GDS layout when it is read
    library = set()
    for path in args.gds:
        cells = db.Layout()
        cells.read(path)
        library.update(cell.name for cell in cells.each_cell())
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used & library:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # every master that the DEF places must now have a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    via = re.compile(r"^(Via|TopVia|Cont|VIA|via)", re.IGNORECASE)
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in library or via.match(cell.name):
            continue
        missing.append(cell.name)
    for cell in layout.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)) and cell.cell_index() != top.cell_index():
            missing.append(cell.name)
    if missing:
        sys.exit(f"stream_gds: no layout for {', '.join(sorted(set(missing)))}")

    # Pins of the block stand on the pin datatype. KLayout's deck reads metal from the drawing datatype, so every
    # pin shape of the top cell is also drawn there, where the map file has not done so already.
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 2:
            continue
        pins = db.Region(top.shapes(layout.layer(info)))
        drawing = layout.layer(info.layer, 0)
        missing_metal = pins - db.Region(top.shapes(drawing))
        if not missing_metal.is_empty():
            top.shapes(drawing).insert(missing_metal)
            copied += missing_metal.count()
    layout.write(args.out)
    print(f"stream_gds: wrote {args.out}, {len(used)} masters, {copied} pin shapes added to the drawing datatype")


if __name__ == "__main__":
    main()
