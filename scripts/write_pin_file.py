#!/usr/bin/env python3
"""Writes the block's signal pin file from the PINS section of a routed DEF."""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
HEADER = ["port", "direction", "layer", "edge", "order", "x_min", "y_min", "x_max", "y_max"]


def read_pins(path):
    """Signal pins of the DEF as {name: (direction, layer, box in dbu)}, the die box and the units."""
    pins = {}
    die = None
    units = None
    current = None
    in_pins = False
    with open(path) as lines:
        for line in lines:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(numbers[:4])
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            start = PIN_START.match(line)
            if start:
                name, rest = start.group(1), start.group(3)
                special = "+ SPECIAL" in rest
                direction = re.search(r"DIRECTION (\S+)", rest)
                current = None if special else {"name": name, "direction": direction.group(1) if direction else "",
                                                "shapes": [], "origin": None}
                if current is not None:
                    pins[name] = current
                continue
            if current is None:
                continue
            layer = LAYER.match(line)
            if layer:
                current["shapes"].append((layer.group(1), *[int(value) for value in layer.groups()[1:]]))
                continue
            placed = PLACED.match(line)
            if placed:
                if placed.group(4) != "N":
                    raise SystemExit(f"write_pin_file: pin {current['name']} has orientation {placed.group(4)}")
                current["origin"] = (int(placed.group(2)), int(placed.group(3)))
    if units is None or die is None:
        raise SystemExit(f"write_pin_file: {path} has no UNITS or DIEAREA line")
    if not in_pins or not pins:
        raise SystemExit(f"write_pin_file: {path} has no signal pins")
    result = {}
    for name, pin in pins.items():
        if len(pin["shapes"]) != 1 or pin["origin"] is None:
            raise SystemExit(f"write_pin_file: pin {name} has {len(pin['shapes'])} shapes and origin {pin['origin']}")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        x, y = pin["origin"]
        result[name] = (pin["direction"], layer, (x + x1, y + y1, x + x2, y + y2))
    return result, die, units


def edge_of(box, die):
    x_min, y_min, x_max, y_max = box
    touching = [side for side, hit in (("left", x_min == die[0]), ("bottom", y_min == die[1]),
                                       ("right", x_max == die[2]), ("top", y_max == die[3])) if hit]
    if len(touching) != 1:
        raise SystemExit(f"write_pin_file: pin box {box} touches edges {touching}")
    return touching[0]


def derive_pins(path, die_um, moves, units=1000):
    """Pins of another level's pin file on a die of die_um, each edge's pins moved along it by moves[edge] um."""
    pins = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or line.startswith("port\t"):
                continue
            name, direction, layer, edge, _, *numbers = line.rstrip("\n").split("\t")
            pins[name] = [direction, layer, edge, [round(float(value) * units) for value in numbers]]
    old_width = max(box[2] for _, _, edge, box in pins.values() if edge == "right")
    width, height = (round(value * units) for value in die_um)
    result = {}
    for name, (direction, layer, edge, box) in pins.items():
        x_min, y_min, x_max, y_max = box
        step = round(moves.get(edge, 0.0) * units)
        if edge in ("left", "right"):
            y_min, y_max = y_min + step, y_max + step
        else:
            x_min, x_max = x_min + step, x_max + step
        if edge == "right":
            x_min, x_max = x_min - old_width + width, x_max - old_width + width
        if edge == "top":
            raise SystemExit(f"write_pin_file: {name} is on the top edge, which no level uses")
        if not (0 <= x_min < x_max <= width and 0 <= y_min < y_max <= height):
            raise SystemExit(f"write_pin_file: {name} falls outside the die at {x_min, y_min, x_max, y_max}")
        result[name] = (direction, layer, (x_min, y_min, x_max, y_max))
    return result, (0, 0, width, height), units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="routed DEF to take the pins from")
    parser.add_argument("--derive", help="pin file of another level to take the pins from")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die of the new level, in um")
    parser.add_argument("--move", action="append", default=[], metavar="EDGE=UM",
                        help="move an edge's pins along it, in um on the track grid")
    parser.add_argument("--source", required=True, help="what the DEF or pin file is, for the file's first lines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if bool(args.def_file) == bool(args.derive) or bool(args.derive) != bool(args.die):
        raise SystemExit("write_pin_file: give --def, or --derive with --die")
    if args.def_file:
        pins, die, units = read_pins(args.def_file)
    else:
        moves = {edge: float(value) for edge, value in (move.split("=") for move in args.move)}
        pins, die, units = derive_pins(args.derive, args.die, moves)
    rows = []
    for name, (direction, layer, box) in pins.items():
        rows.append([name, direction, layer, edge_of(box, die), box])
    along = {"left": 1, "right": 1, "bottom": 0, "top": 0}
    orders = {}
    counts = {}
    for row in sorted(rows, key=lambda row: (row[3], row[4][along[row[3]]], row[0])):
        orders[row[0]] = counts.get(row[3], 0)
        counts[row[3]] = orders[row[0]] + 1
    with open(args.out, "w") as out:
        out.write("# generated by scripts/write_pin_file.py, do not edit\n")
        out.write(f"# from {args.source}\n")
        out.write(f"# {len(rows)} signal pins, rectangles in um ({units} database units per um)\n")
        out.write("\t".join(HEADER) + "\n")
        for name, direction, layer, edge, box in sorted(rows, key=lambda row: (row[3], orders[row[0]])):
            numbers = [f"{value / units:.3f}" for value in box]
            out.write("\t".join([name, direction, layer, edge, str(orders[name]), *numbers]) + "\n")
    print(f"write_pin_file: {len(rows)} pins written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
