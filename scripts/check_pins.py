#!/usr/bin/env python3
"""Compares the signal pins of a DEF or an abstract LEF with the pin file, shape for shape."""

import argparse
import os
import re
import sys

from write_pin_file import edge_of, read_pins


def read_pin_file(path):
    entries = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or line.startswith("port\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                raise SystemExit(f"check_pins: FAIL, {path}:{number} is unreadable")
            name, direction, layer, edge, order = fields[:5]
            box = tuple(round(float(value) * 1000) for value in fields[5:])
            if name in entries:
                raise SystemExit(f"check_pins: FAIL, {name} is listed twice in {path}")
            entries[name] = (direction, layer, edge, int(order), box)
    if not entries:
        raise SystemExit(f"check_pins: FAIL, {path} lists no pins")
    return entries


def read_lef_pins(path):
    """Signal pins of the one macro of an abstract LEF, as read_pins gives them for a DEF."""
    pins = {}
    die = None
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                die = (0, 0, round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "layer": None, "shapes": []}
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                pin["layer"] = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((pin["layer"], *[round(float(value) * 1000) for value in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if len(pin["shapes"]) != 1:
                        raise SystemExit(f"check_pins: FAIL, LEF pin {pin['name']} has {len(pin['shapes'])} shapes")
                    layer, *box = pin["shapes"][0]
                    pins[pin["name"]] = (pin["direction"], layer, tuple(box))
                pin = None
    if die is None or not pins:
        raise SystemExit(f"check_pins: FAIL, {path} has no SIZE or no signal pins")
    return pins, die, 1000


def compare(pin_file, def_file):
    entries = read_pin_file(pin_file)
    pins, die, units = read_lef_pins(def_file) if def_file.endswith(".lef") else read_pins(def_file)
    if units != 1000:
        return [f"{def_file} has {units} database units per um, the pin file 1000"]
    faults = []
    for name in sorted(set(entries) - set(pins)):
        faults.append(f"{name}: in the pin file, not in the layout")
    for name in sorted(set(pins) - set(entries)):
        faults.append(f"{name}: in the layout, not in the pin file")
    edges = {}
    for name in sorted(set(pins) & set(entries)):
        direction, layer, box = pins[name]
        listed = entries[name]
        if (direction, layer, box) != (listed[0], listed[1], listed[4]):
            faults.append(f"{name}: {direction} {layer} {box} in the layout, {listed[0]} {listed[1]} {listed[4]} listed")
        edges.setdefault(edge_of(box, die), []).append(name)
    along = {"left": 1, "right": 1, "bottom": 0, "top": 0}
    for edge, names in edges.items():
        ordered = sorted(names, key=lambda name: (pins[name][2][along[edge]], name))
        for order, name in enumerate(ordered):
            if entries[name][2] != edge or entries[name][3] != order:
                faults.append(f"{name}: {edge} edge, place {order} in the layout, {entries[name][2]} {entries[name][3]} listed")
    return faults


def moved_copy(def_file, out_dir):
    """A DEF cut down to its header and pins, with the first signal pin one track further along its edge."""
    os.makedirs(out_dir, exist_ok=True)
    copy = os.path.join(out_dir, "moved_pin.def")
    moved = None
    with open(def_file) as source, open(copy, "w") as target:
        in_pins = False
        signal = False
        for line in source:
            if line.startswith("PINS "):
                in_pins = True
            if not in_pins:
                if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")):
                    target.write(line)
                continue
            if re.match(r"^\s*- \S+ \+ NET", line):
                signal = "+ SPECIAL" not in line
            placed = re.match(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) N ;)$", line.rstrip("\n"))
            if placed and signal and moved is None:
                moved = int(placed.group(2)) + 960, int(placed.group(3))
                line = f"{placed.group(1)}{moved[0]} {moved[1]}{placed.group(4)}\n"
            target.write(line)
            if line.startswith("END PINS"):
                break
        target.write("END DESIGN\n")
    if moved is None:
        raise SystemExit("check_pins: FAIL, the self-test found no placed pin to move")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF, or an abstract LEF (.lef)")
    parser.add_argument("--selftest", metavar="DIR", help="check a copy with one pin moved, which must fail")
    args = parser.parse_args()

    if args.selftest:
        faults = compare(args.pins, moved_copy(args.def_file, args.selftest))
        if not faults:
            print("check_pins: FAIL, a moved pin passed")
            return 1
        print("\n".join(faults))
        print(f"check_pins: self-test PASS, the moved pin gave {len(faults)} faults")
        return 0

    faults = compare(args.pins, args.def_file)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_pins: FAIL, {len(faults)} differences from {args.pins}")
        return 1
    print(f"check_pins: PASS, {len(read_pin_file(args.pins))} pins of {args.def_file} equal {args.pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
