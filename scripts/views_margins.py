#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}
KEPT_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
COLUMNS = ["port", "direction", "check", "transition", "flat", "model", "difference"]


def fail(message):
    sys.exit(f"views_margins: {message}")


def read_differences(path):
    differences = {}
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} has no table of differences")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}: unparsed line: {line}")
        port, _, check, transition, _, _, difference = fields
        differences[(port, check, transition)] = float(difference)
    if not differences:
        fail(f"{path} holds no checks")
    return differences


def read_derates(path):
    derates = {"early": 1.0, "late": 1.0}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "-cell_delay" not in words:
            continue
        options = [word for word in words[1:] if not re.fullmatch(r"[0-9.]+", word)]
        if set(options) - {"-early", "-late", "-cell_delay", "-net_delay"}:
            fail(f"{path}: a cell derate that this script does not model: {line}")
        for side in ("early", "late"):
            if f"-{side}" in words:
                derates[side] = float(words[words.index(f"-{side}") + 1])
    return derates


def shifted(line, amount):
    match = re.fullmatch(r'(\s*values\(")([^"]*)("\);\s*)', line)
    if not match:
        fail(f"unparsed table line: {line.strip()}")
    numbers = [float(value) for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value + amount:.5f}" for value in numbers) + match.group(3)


def shift_tables(lines, amounts):
    result = []
    table = None
    found = set()
    for line in lines:
        opening = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{\s*$", line)
        if opening:
            table = opening.group(1)
        elif re.match(r"\s*\}\s*$", line):
            table = None
        if table in amounts and re.match(r"\s*values\(", line):
            line = shifted(line, amounts[table])
            found.add(table)
        result.append(line)
    if found != set(amounts):
        fail("a timing group without the tables " + ", ".join(sorted(set(amounts) - found)))
    return result


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"group at line {start + 1} is not closed")


def attribute(lines, name):
    for line in lines:
        match = re.match(rf'\s*{name}\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            return match.group(1)
    return None


def present_tables(lines, names):
    return [name for name in names if any(re.match(rf"\s*{name}\s*\(", line) for line in lines)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", type=Path, required=True, help="model as write_timing_model wrote it")
    parser.add_argument("--differences", type=Path, required=True, help="compare_views table of that model")
    parser.add_argument("--sdc", type=Path, required=True, help="SDC of the comparison, for its cell derates")
    parser.add_argument("--allowance", type=float, required=True, help="pessimism added to every check, ns")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    differences = read_differences(args.differences)
    derates = read_derates(args.sdc)
    lines = args.liberty.read_text().splitlines()
    if not lines or not lines[0].startswith("library"):
        fail(f"{args.liberty} is not a Liberty library")
    used = set()

    def difference(port, check, transition):
        key = (port, check, transition)
        if key not in differences:
            fail(f"no measured {check} difference for a {transition} at {port}")
        used.add(key)
        return differences[key]

    # A check arc takes its difference plus the allowance, so that the model's slack lands that far below the
    # block's. A clock-to-output arc serves setup and hold alike and is scaled by the top's late and early cell
    # derates, so it is moved to split its setup and hold differences evenly, without the allowance.
    result = []
    port = None
    index = 0
    counts = {"setup": 0, "hold": 0, "output": 0}
    while index < len(lines):
        line = lines[index]
        pin = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if pin:
            port = pin.group(1)
        if not re.match(r"\s*timing\(\)\s*\{\s*$", line):
            result.append(line)
            index += 1
            continue
        end = group_end(lines, index)
        group = lines[index:end + 1]
        index = end + 1
        kind = attribute(group, "timing_type")
        if kind in KEPT_TYPES:
            result.extend(group)
            continue
        if port is None:
            fail("a timing group outside any pin")
        if kind in SETUP_TYPES | HOLD_TYPES:
            side = "setup" if kind in SETUP_TYPES else "hold"
            check = "max_delay" if side == "setup" and any(key[:2] == (port, "max_delay") for key in differences) else side
            amounts = {}
            for table in present_tables(group, ["rise_constraint", "fall_constraint"]):
                amounts[table] = difference(port, check, table.split("_")[0]) + args.allowance
            result.extend(shift_tables(group, amounts))
            counts[side] += 1
        elif kind in OUTPUT_TYPES:
            amounts = {}
            for table in present_tables(group, ["cell_rise", "cell_fall"]):
                transition = table.split("_")[1]
                setup = difference(port, "setup", transition)
                hold = difference(port, "hold", transition)
                amounts[table] = -(hold - setup) / (derates["early"] + derates["late"])
            result.extend(shift_tables(group, amounts))
            counts["output"] += 1
        else:
            fail(f"timing type {kind} of {port} is not modelled here")

    unused = sorted(" ".join(key) for key in set(differences) - used)
    if unused:
        fail(f"measured checks without an arc in {args.liberty}: {', '.join(unused[:5])}")

    source = f"{args.liberty.name} with the differences of {args.differences.name} and an allowance of {args.allowance:.3f} ns"
    for number, line in enumerate(result):
        if re.match(r"\s*comment\s*:", line):
            result[number] = re.sub(r'"[^"]*"', f'"generated by scripts/views_margins.py from {source}"', line)
            break
    else:
        fail(f"{args.liberty} has no comment attribute")
    args.out.write_text("\n".join(result) + "\n")
    print(f"views_margins: wrote {args.out}: {counts['setup']} setup, {counts['hold']} hold and {counts['output']} "
          f"clock-to-output arcs moved, from {source}")


if __name__ == "__main__":
    main()
