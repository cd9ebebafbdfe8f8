#!/usr/bin/env python3
"""Reads a block's GDS view back against its abstract LEF: one top cell of the block's name, drawn within the
LEF's outline, with a text label for every pin of the LEF."""

import argparse
import re
import sys

import klayout.db as db


def lef_outline(path, top):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(top)}$(.*?)^END {re.escape(top)}$", text, re.S | re.M)
    if not macro:
        sys.exit(f"check_view_gds: no macro {top} in {path}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", macro.group(1), re.M))
    if not size or not pins:
        sys.exit(f"check_view_gds: {path} gives no size or no pins for {top}")
    return float(size.group(1)), float(size.group(2)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    width, height, pins = lef_outline(args.lef, args.top)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"check_view_gds: top cells {tops}, expected only {args.top}")
    cell = layout.cell(args.top)
    box = cell.dbbox()
    if box.empty() or box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
        sys.exit(f"check_view_gds: {args.top} spans {box}, outside the LEF's {width} x {height}")

    labels = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    missing = sorted(pins - labels)
    if missing:
        sys.exit(f"check_view_gds: {len(missing)} LEF pins have no label in the GDS, such as {missing[:5]}")
    print(f"check_view_gds: {args.top} spans {box.width():.2f} x {box.height():.2f} of {width} x {height}, "
          f"{len(pins)} LEF pins labelled, {layout.cells()} cells")


if __name__ == "__main__":
    main()
