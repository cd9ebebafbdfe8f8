#!/usr/bin/env python3
"""Checks the kit's TM2.bR rule on a GDS: TopMetal2 lines of which one is wider than the rule's width keep the
rule's space where they run side by side for more than its parallel run."""

import argparse
import json
import os
import sys
import tempfile

import klayout.db as db

RULES = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
LAYER_MAP = "platforms/ihp-sg13g2/sg13g2.map"


def rule_values():
    with open(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", RULES)) as handle:
        rules = json.load(handle)
    found = {}

    def search(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
                    found[key] = float(value)
                search(value)
        elif isinstance(node, list):
            for value in node:
                search(value)

    search(rules)
    if len(found) != 3:
        sys.exit(f"check_topmetal2: TM2.bR values missing from {RULES}")
    return found["TM2_bR"], found["TM2_bR_w"], found["TM2_bR_cr"]


def topmetal2_layer():
    with open(os.path.join(os.environ["FLOW_HOME"], LAYER_MAP)) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    sys.exit(f"check_topmetal2: no TopMetal2 drawing layer in {LAYER_MAP}")


def violations(layout, cell, layer, space, width, run):
    """Edge pairs closer than space over more than run, where at least one edge bounds a part wider than width."""
    dbu = layout.dbu
    metal = db.Region(cell.begin_shapes_rec(layout.layer(*layer)))
    metal.merge()
    # An opening by half the width keeps the parts that are wider than it.
    half = int(round(width / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(int(round(space / dbu)), False, db.Metrics.Projection, None,
                              int(round(run / dbu)) + 1, None)
    found = []
    for pair in pairs.each():
        if any(not db.Edges([edge]).interacting(wide).is_empty() for edge in (pair.first, pair.second)):
            found.append(pair)
    return metal, found


def check(path, top_name, layer, rules, quiet=False):
    space, width, run = rules
    layout = db.Layout()
    layout.read(path)
    if top_name:
        cell = layout.cell(top_name)
        if cell is None:
            sys.exit(f"check_topmetal2: no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"check_topmetal2: {path} has {len(tops)} top cells, name one with --top")
        cell = tops[0]
    metal, found = violations(layout, cell, layer, space, width, run)
    if not quiet:
        print(f"check_topmetal2: {path} ({cell.name}): {metal.count()} TopMetal2 polygons on "
              f"{layer[0]}/{layer[1]}, TM2.bR {space} um space where a line is wider than {width} um over "
              f"more than {run} um: {len(found)} violations")
        for pair in found[:20]:
            box = pair.bbox() * layout.dbu
            print(f"  ({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f}), "
                  f"space {pair.distance() * layout.dbu:.3f} um")
    return len(found)


def selftest(layer, rules):
    space, width, run = rules
    wide = width + 5
    narrow = width - 1
    cases = [
        ("wide pair close over a long run", [(0, 0, wide, 100), (wide + space - 1, 0, 2 * wide + space - 1, 100)], True),
        ("wide strap close inside a ring", [(0, 0, 200, wide), (0, 0, wide, 200), (0, 200 - wide, 200, 200),
                                           (200 - wide, 0, 200, 200), (wide + space - 1, 20, wide + space + 1, 180)],
         True),
        ("narrow pair close over a long run", [(0, 0, narrow, 100), (narrow + 2.5, 0, 2 * narrow + 2.5, 100)], False),
        ("lines of exactly the width", [(0, 0, width, 100), (width + space - 1, 0, 2 * width + space - 1, 100)],
         False),
        ("wide pair close over a short run", [(0, 0, wide, run - 10), (wide + space - 1, 0, 2 * wide + space - 1,
                                                                         run - 10)], False),
        ("wide pair at the space", [(0, 0, wide, 100), (wide + space, 0, 2 * wide + space, 100)], False),
    ]
    failed = []
    with tempfile.TemporaryDirectory() as folder:
        for name, boxes, bad in cases:
            layout = db.Layout()
            layout.dbu = 0.001
            cell = layout.create_cell("selftest")
            target = layout.layer(*layer)
            for left, bottom, right, top in boxes:
                cell.shapes(target).insert(db.DBox(left, bottom, right, top))
            path = os.path.join(folder, "case.gds")
            layout.write(path)
            count = check(path, "selftest", layer, rules, quiet=True)
            outcome = "fails" if count else "passes"
            expected = "fails" if bad else "passes"
            print(f"check_topmetal2 selftest: {name}: {outcome} ({count} violations), expected {expected}")
            if outcome != expected:
                failed.append(name)
    if failed:
        sys.exit(f"check_topmetal2 selftest: wrong outcome for {', '.join(failed)}")
    print("check_topmetal2 selftest: every case as expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    layer = topmetal2_layer()
    rules = rule_values()
    if args.selftest:
        selftest(layer, rules)
        return
    if not args.gds or not os.path.exists(args.gds):
        sys.exit(f"check_topmetal2: no GDS at {args.gds}")
    if check(args.gds, args.top, layer, rules):
        sys.exit(1)


if __name__ == "__main__":
    main()
