#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# units by name below the level's instance prefix; the spares sit at the top of every level
LEVEL_UNITS = [
    ("skid buffer", "u_skid."),
    ("burst fitter", "u_fit."),
    ("lane control", "u_ctrl."),
    ("trip 1 lane", "u_trip[1].u_lane."),
    ("trip 1 correlator", "u_trip[1].u_corr."),
    ("trip 1 moments", "u_trip[1].u_mom."),
    ("trip 2 lane", "u_trip[2].u_lane."),
    ("trip 2 correlator", "u_trip[2].u_corr."),
    ("trip 2 moments", "u_trip[2].u_mom."),
    ("unfolder", "u_unfold."),
    ("stream output", "u_stream."),
    ("registers", "u_regs."),
    ("reset synchronizers", "u_rst_"),
    ("spares", "spare_"),
]
TOP_UNITS = {"spares"}
LEVEL_TRIPS = {"sagato_rcp": 2, "sagato_rcp_t1": 1}
CLOCK_TREE = "clock tree"
NO_REGISTER = "left over, reaches no register"
NO_PINS = "fill cells, no signal pins"
# the units of the level under study, set by main
UNITS = []
UNIT_ORDER = []
TOLERANCE = 1e-3
MEMORY_PORTS = ("A_", "B_")


class Unreadable(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def parse_liberty_groups(tokens):
    # groups as (kind, arguments, attributes, children)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable("unbalanced braces in liberty")
            index += 1
            continue
        if index + 2 < count and tokens[index + 1] == ":":
            # the SRAM models leave out some semicolons, so a value is one token
            stack[-1][2][token] = tokens[index + 2].strip('"')
            index += 4 if index + 3 < count and tokens[index + 3] == ";" else 3
            continue
        if index + 1 < count and tokens[index + 1] == "(":
            end = index + 2
            args = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end].strip('"'))
                end += 1
            if end + 1 < count and tokens[end + 1] == "{":
                group = (token, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 2 if end + 1 < count and tokens[end + 1] == ";" else end + 1
            continue
        index += 1
    if len(stack) != 1:
        raise Unreadable("liberty ends inside a group")
    return root


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no liberty file {path}")
        with open(path) as handle:
            root = parse_liberty_groups(liberty_tokens(handle.read()))
        libraries = [group for group in root[3] if group[0] == "library"]
        if not libraries:
            raise Unreadable(f"{path} holds no library group")
        for library in libraries:
            for cell in library[3]:
                if cell[0] != "cell":
                    continue
                name = cell[1][0]
                kinds = {child[0] for child in cell[3]}
                pins = {}
                for child in cell[3]:
                    if child[0] in ("pin", "bus"):
                        for pin_name in child[1]:
                            pins[re.sub(r"\[.*\]$", "", pin_name)] = {
                                "direction": child[2].get("direction", ""),
                                "clock": child[2].get("clock", "") == "true" or child[2].get("clock_gate_clock_pin", "") == "true",
                                "gate_out": child[2].get("clock_gate_out_pin", "") == "true",
                            }
                if "clock_gating_integrated_cell" in cell[2]:
                    kind = "clock_gate"
                elif "memory" in kinds:
                    kind = "memory"
                elif "ff" in kinds or "ff_bank" in kinds:
                    kind = "flop"
                elif "latch" in kinds or "latch_bank" in kinds:
                    kind = "latch"
                else:
                    kind = "combinational"
                cells[name] = {"kind": kind, "pins": pins}
    return cells


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};:,.#=]")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return VERILOG_TOKEN.findall(text)


def read_netlist(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no netlist {path}")
    with open(path) as handle:
        tokens = verilog_tokens(handle.read())
    ports = {}
    instances = {}
    position = 0
    count = len(tokens)

    def take(expected=None):
        nonlocal position
        if position >= count:
            raise Unreadable("netlist ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"netlist: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def net_reference():
        token = take()
        if token == "{":
            items = []
            while tokens[position] != "}":
                items.extend(net_reference())
                if tokens[position] == ",":
                    take(",")
            take("}")
            return items
        if "'" in token:
            return ["constant:" + token]
        net = name(token)
        if position < count and tokens[position] == "[":
            take("[")
            bit = take()
            if tokens[position] == ":":
                raise Unreadable(f"netlist: part select of {net} is not handled")
            take("]")
            net = f"{net}[{bit}]"
        return [net]

    while position < count and tokens[position] != "module":
        position += 1
    take("module")
    take()
    while take() != ";":
        pass
    while position < count:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                signal = name(take())
                if token != "wire":
                    if width is None:
                        ports[signal] = token
                    else:
                        step = 1 if width[0] >= width[1] else -1
                        for bit in range(width[1], width[0] + step, step):
                            ports[f"{signal}[{bit}]"] = token
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    raise Unreadable(f"netlist: unexpected '{separator}' in a declaration")
            continue
        if token == "assign":
            raise Unreadable("netlist: assign statements are not handled")
        cell = token
        instance = name(take())
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            nets = net_reference() if tokens[position] != ")" else []
            take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        if instance in instances:
            raise Unreadable(f"netlist: instance {instance} appears twice")
        instances[instance] = (cell, pins)
    return ports, instances


# activity

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no activity file {path}")
    activity = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Unreadable(f"activity line not understood: {line[:120]}")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[key] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Unreadable(f"{path} holds no activity")
    return activity


# power table

def read_power(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no power table {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header[:6] != expected:
            raise Unreadable(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise Unreadable(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:6]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: a power figure is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Unreadable(f"{path}:{number}: parts do not add up to the total")
            power[fields[0]] = (fields[1], *values)
    if not power:
        raise Unreadable(f"{path} holds no instance")
    return power


def read_clock_share(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no clock share table {path}")
    flops = {}
    design = None
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 14:
            raise Unreadable(f"{path}: header not understood")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 14:
                raise Unreadable(f"{path}:{number}: {len(fields)} fields")
            if fields[0] == "(design)":
                design = [float(value) for value in fields[2:6]]
                continue
            values = [float(value) for value in fields[2:]]
            flops[fields[0]] = {"workload": values[0:4], "still": values[4:8], "zero": values[8:12]}
    if design is None:
        raise Unreadable(f"{path} has no design total, so the session ended early")
    return flops, design


# units of the level

def read_level():
    """The level and its instance prefix, which must be the one that its configuration gives."""
    if "HIERARCHY_PREFIX" not in os.environ:
        raise Unreadable("HIERARCHY_PREFIX is not set (the level's instance prefix, empty for sagato_rcp)")
    level = os.environ.get("LEVEL", "sagato_rcp")
    config = ROOT / "signoff" / f"{level}.toml"
    if not config.is_file():
        raise Unreadable(f"no configuration {config} for level {level}")
    prefix = tomllib.loads(config.read_text()).get("vars", {}).get("prefix")
    if prefix != os.environ["HIERARCHY_PREFIX"]:
        raise Unreadable(f"HIERARCHY_PREFIX is '{os.environ['HIERARCHY_PREFIX']}', {config.name} gives '{prefix}'")
    return level, prefix


def level_units(level, prefix, given):
    """Units as (name, instance name prefix): those given as NAME=PATTERN, or the level's own."""
    if given:
        units = []
        for entry in given:
            name, equals, pattern = entry.partition("=")
            if not equals or not name or not pattern:
                raise Unreadable(f"--unit {entry} is not NAME=PATTERN")
            units.append((name, prefix + pattern))
        return units
    if level not in LEVEL_TRIPS:
        raise Unreadable(f"no trip count for level {level}")
    units = []
    for name, pattern in LEVEL_UNITS:
        trip = re.match(r"u_trip\[(\d+)\]", pattern)
        if trip and int(trip.group(1)) > LEVEL_TRIPS[level]:
            continue
        units.append((name, pattern if name in TOP_UNITS else prefix + pattern))
    return units


# structure

def unit_by_name(instance):
    for unit, prefix in UNITS:
        if instance.startswith(prefix):
            return unit
    return None


def pin_info(library, cell, pin):
    entry = library.get(cell)
    if entry is None:
        return None
    return entry["pins"].get(pin) or entry["pins"].get(re.sub(r"\[\d+\]$", "", pin))


class Design:
    def __init__(self, library, ports, instances):
        self.library = library
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.kind = {}
        self.out_nets = {}
        self.in_pins = {}
        self.clock_pins = {}
        missing = sorted({cell for cell, _ in instances.values() if cell not in library})
        if missing:
            raise Unreadable(f"cells without liberty: {', '.join(missing[:10])}")
        for instance, (cell, pins) in instances.items():
            self.kind[instance] = library[cell]["kind"]
            outs = []
            ins = []
            clocks = set()
            for pin, net in pins.items():
                info = pin_info(library, cell, pin)
                if info is None:
                    raise Unreadable(f"{instance}: pin {pin} is not in the liberty of {cell}")
                if info["clock"]:
                    clocks.add(pin)
                if net.startswith("constant:"):
                    continue
                if info["direction"] == "output":
                    if net in self.driver:
                        raise Unreadable(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                    outs.append(net)
                elif info["direction"] == "input":
                    self.sinks[net].append((instance, pin))
                    ins.append((pin, net))
            self.out_nets[instance] = outs
            self.in_pins[instance] = ins
            self.clock_pins[instance] = clocks
        for port, direction in ports.items():
            if direction == "input":
                if port in self.driver:
                    raise Unreadable(f"input port {port} is driven inside the block")
                self.driver[port] = ("", port)

    def is_register(self, instance):
        return self.kind[instance] in ("flop", "latch", "memory", "clock_gate")

    def trace_clocks(self, clock_ports):
        # clock pins with their root port and gates, and the cells on the way
        reached = {}
        entry = {}
        for port in clock_ports:
            if self.ports.get(port) != "input":
                raise Unreadable(f"clock port {port} is not an input of the netlist")
            stack = [(port, ())]
            seen = {port}
            while stack:
                net, gates = stack.pop()
                for instance, pin in self.sinks.get(net, []):
                    kind = self.kind[instance]
                    if kind in ("flop", "memory", "latch"):
                        if pin in self.clock_pins[instance]:
                            reached[(instance, pin)] = (port, gates)
                        continue
                    if kind == "clock_gate":
                        if pin not in self.clock_pins[instance]:
                            continue
                        onward = gates + (instance,)
                    else:
                        onward = gates
                    entry.setdefault(instance, net)
                    for out in self.out_nets[instance]:
                        if out not in seen:
                            seen.add(out)
                            stack.append((out, onward))

        # only cells on the way to a clock pin belong to the tree
        tree = set()
        for instance, pin in reached:
            net = self.instances[instance][1][pin]
            while True:
                cell = self.driver[net][0]
                if cell == "" or cell in tree:
                    break
                tree.add(cell)
                net = entry[cell]
        return reached, tree

    def walk(self, start, forward, endpoint_unit, stop):
        # distinct register pins (forward) or registers (backward) per unit
        counts = collections.Counter()
        seen_cells = {start}
        seen_ends = set()
        stack = [start]
        while stack:
            cell = stack.pop()
            if forward:
                steps = [sink for net in self.out_nets[cell] for sink in self.sinks.get(net, [])]
            else:
                steps = [self.driver[net] for _, net in self.in_pins[cell] if net in self.driver]
            for instance, pin in steps:
                if instance == "" or instance in seen_cells:
                    continue
                if self.is_register(instance):
                    key = (instance, pin) if forward else instance
                    unit = endpoint_unit(instance)
                    if unit is not None and key not in seen_ends:
                        seen_ends.add(key)
                        counts[unit] += 1
                    continue
                if instance in stop:
                    continue
                seen_cells.add(instance)
                stack.append(instance)
        return counts

    def reach_units(self, cells, forward, endpoint_unit, stop):
        # units reached from each cell through combinational logic
        memo = {}
        empty = frozenset()
        for start in cells:
            if start in memo:
                continue
            stack = [(start, False)]
            while stack:
                cell, expanded = stack.pop()
                if cell in memo and not expanded:
                    continue
                if forward:
                    steps = [sink for net in self.out_nets[cell] for sink in self.sinks.get(net, [])]
                else:
                    steps = [self.driver[net] for _, net in self.in_pins[cell] if net in self.driver]
                if not expanded:
                    memo[cell] = None
                    stack.append((cell, True))
                    for instance, _ in steps:
                        if instance and not self.is_register(instance) and instance not in stop and instance not in memo:
                            stack.append((instance, False))
                    continue
                units = set()
                for instance, _ in steps:
                    if not instance:
                        continue
                    if self.is_register(instance):
                        unit = endpoint_unit(instance)
                        if unit is not None:
                            units.add(unit)
                    elif instance not in stop:
                        # a combinational loop leaves None behind, which adds nothing
                        units.update(memo.get(instance) or empty)
                memo[cell] = frozenset(units)
        return memo


def mw(watts):
    return watts * 1e3


def most_reached(counts, label):
    # a tie is split evenly between the tied units
    best = max(counts.values())
    tied = tuple(name for name in UNIT_ORDER if counts.get(name) == best)
    if len(tied) == 1:
        return tied[0], label
    return tied, label + ", tie split evenly"


def assign_units(design, clock_tree):
    unit = {}
    rule = {}
    pending = []
    for instance in design.instances:
        named = unit_by_name(instance)
        if instance in clock_tree:
            unit[instance] = CLOCK_TREE
            rule[instance] = "clock net"
        elif named is not None:
            unit[instance] = named
            rule[instance] = "name"
        elif not design.out_nets[instance] and not design.in_pins[instance]:
            unit[instance] = NO_PINS
            rule[instance] = "no signal pins"
        else:
            pending.append(instance)

    def endpoint_unit(instance):
        return unit_by_name(instance)

    unnamed_registers = [cell for cell in pending if design.is_register(cell)]
    if unnamed_registers:
        raise Unreadable(f"{len(unnamed_registers)} registers have no unit by name, such as {unnamed_registers[0]}")

    forward = design.reach_units(pending, True, endpoint_unit, clock_tree)
    backward_cells = []
    for instance in pending:
        units = forward[instance]
        if len(units) == 1:
            unit[instance] = next(iter(units))
            rule[instance] = "forward, one unit"
        elif len(units) > 1:
            unit[instance], rule[instance] = most_reached(design.walk(instance, True, endpoint_unit, clock_tree), "forward, most register pins")
        else:
            backward_cells.append(instance)
    backward = design.reach_units(backward_cells, False, endpoint_unit, clock_tree)
    for instance in backward_cells:
        units = backward[instance]
        if len(units) == 1:
            unit[instance] = next(iter(units))
            rule[instance] = "backward, one unit"
        elif len(units) > 1:
            unit[instance], rule[instance] = most_reached(design.walk(instance, False, endpoint_unit, clock_tree), "backward, most registers")
        else:
            unit[instance] = NO_REGISTER
            rule[instance] = "no register either way"
    return unit, rule


# tables

def write_table(out_dir, name, title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print(f"\n{title}")
    for line in [header] + rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width) for index, (cell, width) in enumerate(zip(line, widths))))
    with open(os.path.join(out_dir, name), "w") as handle:
        for line in [header] + rows:
            handle.write("\t".join(str(cell) for cell in line) + "\n")


def figure(value, digits=3):
    return f"{value:.{digits}f}"


def check_sum(label, rows_total, reference):
    difference = rows_total - reference
    if reference == 0 or abs(difference) > TOLERANCE * abs(reference):
        raise Unreadable(f"{label}: rows add up to {mw(rows_total):.4f} mW, the power table to {mw(reference):.4f} mW")
    print(f"CHECK {label}: rows {mw(rows_total):.4f} mW, power table {mw(reference):.4f} mW, difference {difference / reference * 100:+.4f}%")


def bank_name(instance):
    base = re.sub(r"\$.*$", "", instance)
    head, dot, last = base.rpartition(".")
    return head + dot + re.sub(r"(\[\d+\])+$", "", last)


def breakdown(arguments):
    power_dir = arguments.power
    out_dir = arguments.out
    os.makedirs(out_dir, exist_ok=True)
    liberty_files = list(arguments.liberty)
    for name in sorted(os.listdir(power_dir)) if os.path.isdir(power_dir) else []:
        if name.endswith(".lib"):
            liberty_files.append(os.path.join(power_dir, name))
    power = read_power(os.path.join(power_dir, "instances.tsv"))
    library = read_liberty(liberty_files)
    ports, instances = read_netlist(arguments.netlist)
    for name, prefix in UNITS:
        if not any(instance.startswith(prefix) for instance in instances):
            raise Unreadable(f"unit {name}: {prefix} matches no instance of the netlist")
    activity = read_activity(arguments.activity)
    design = Design(library, ports, instances)
    reached, clock_tree = design.trace_clocks(arguments.clock_port)
    print(f"read {len(power)} instances with power, {len(instances)} in the netlist, {len(activity)} activity entries")

    # every register clock pin must hang on a clock port
    # a clock pin tied off by a tie cell, as on the SRAMs' test ports, is no fault
    loose = []
    for cell in instances:
        if design.kind[cell] not in ("flop", "memory"):
            continue
        for pin in design.clock_pins[cell]:
            net = instances[cell][1].get(pin)
            if net is None or net.startswith("constant:") or (cell, pin) in reached:
                continue
            source = design.driver.get(net, ("", ""))[0]
            if source and not design.in_pins[source]:
                continue
            loose.append((cell, pin))
    if loose:
        raise Unreadable(f"{len(loose)} register clock pins reach no clock port, such as {loose[0][0]}/{loose[0][1]}")

    unit, rule = assign_units(design, clock_tree)
    absent = sorted(set(instances) - set(power))
    if absent:
        raise Unreadable(f"{len(absent)} netlist instances have no power figure, such as {absent[0]}")
    # the netlist leaves out fill cells, which have no signal pins
    unplaced = []
    for instance in sorted(set(power) - set(instances)):
        cell = power[instance][0]
        if cell in library and not library[cell]["pins"]:
            unit[instance] = NO_PINS
            rule[instance] = "no signal pins, not in the netlist"
        else:
            unplaced.append(instance)
    if unplaced:
        print(f"LEFT OUT {len(unplaced)} instances of the power table are not in the netlist, such as {unplaced[0]} ({power[unplaced[0]][0]})")
    total = [sum(entry[index] for entry in power.values()) for index in range(1, 5)]
    total_w = total[3]

    # 1 power by unit
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, names in unit.items():
        names = names if isinstance(names, tuple) else (names,)
        for name in names:
            row = by_unit[name]
            row[0] += 1 / len(names)
            for index in range(4):
                row[index + 1] += power[instance][index + 1] / len(names)
    names = [name for name in UNIT_ORDER if name in by_unit] + sorted(set(by_unit) - set(UNIT_ORDER))
    rows = []
    for name in names:
        count, internal, switching, leakage, whole = by_unit[name]
        rows.append([name, round(count), figure(mw(internal)), figure(mw(switching)), figure(mw(leakage), 4), figure(mw(whole)), f"{whole / total_w * 100:.1f}"])
    rows_total = sum(row[4] for row in by_unit.values())
    rows.append(["total", round(sum(row[0] for row in by_unit.values())), figure(mw(sum(row[1] for row in by_unit.values()))),
                 figure(mw(sum(row[2] for row in by_unit.values()))), figure(mw(sum(row[3] for row in by_unit.values())), 4), figure(mw(rows_total)), "100.0"])
    write_table(out_dir, "units.tsv", "Power by unit (mW)", ["unit", "cells", "internal", "switching", "leakage", "total", "share %"], rows)
    check_sum("units", rows_total, total_w)

    by_rule = collections.defaultdict(lambda: [0, 0.0])
    for instance, name in rule.items():
        by_rule[name][0] += 1
        by_rule[name][1] += power[instance][4]
    write_table(out_dir, "unit_rules.tsv", "How cells got their unit", ["rule", "cells", "total mW"],
                [[name, count, figure(mw(whole))] for name, (count, whole) in sorted(by_rule.items(), key=lambda item: -item[1][1])])

    # 2 power by kind
    share, session_total = read_clock_share(arguments.clock_share)
    flops = [cell for cell in instances if design.kind[cell] == "flop"]
    if set(flops) != set(share):
        extra = sorted(set(flops) ^ set(share))
        raise Unreadable(f"clock share table and netlist differ in {len(extra)} flops, such as {extra[0]}")
    kinds = collections.OrderedDict((name, 0.0) for name in (
        "clock tree cells, internal and switching", "register clock pins, internal", "register data, internal",
        "register outputs, switching", "combinational, internal and switching", "SRAM, internal and switching", "leakage"))
    flop_workload_difference = 0.0
    flop_internal = 0.0
    for instance in instances:
        _, internal, switching, leakage, whole = power[instance]
        kinds["leakage"] += leakage
        if instance in clock_tree:
            kinds["clock tree cells, internal and switching"] += internal + switching
        elif design.kind[instance] == "flop":
            still = share[instance]["still"]
            clock_part = still[0] + still[1]
            kinds["register clock pins, internal"] += clock_part
            kinds["register data, internal"] += internal - clock_part
            kinds["register outputs, switching"] += switching
            flop_internal += internal
            flop_workload_difference += share[instance]["workload"][3] - whole
        elif design.kind[instance] == "memory":
            kinds["SRAM, internal and switching"] += internal + switching
        else:
            kinds["combinational, internal and switching"] += internal + switching
    rows = [[name, figure(mw(value)), f"{value / total_w * 100:.1f}"] for name, value in kinds.items()]
    rows.append(["total", figure(mw(sum(kinds.values()))), "100.0"])
    write_table(out_dir, "kinds.tsv", "Power by kind (mW)", ["kind", "mW", "share %"], rows)
    check_sum("kinds", sum(kinds.values()), total_w)
    zero_clock = sum(entry["zero"][0] + entry["zero"][1] for entry in share.values())
    print(f"CHECK own session: design {mw(session_total[3]):.4f} mW against {mw(total_w):.4f} mW in the power table "
          f"({(session_total[3] - total_w) / total_w * 100:+.4f}%), flops {mw(flop_workload_difference):+.5f} mW apart")
    print(f"register clock pins with data held at 0 instead of at its own static probability: {mw(zero_clock):.3f} mW")

    # 3 registers behind a clock gate
    flop_clock = {}
    for (instance, pin), (port, gates) in reached.items():
        if design.kind[instance] == "flop":
            key = f"{instance}.{pin}"
            if key not in activity:
                raise Unreadable(f"no activity for {key}")
            flop_clock[instance] = (port, gates, activity[key][0])
    gated = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for instance in flops:
        row = gated[unit[instance]]
        row[0] += 1
        row[2] += power[instance][4]
        if flop_clock[instance][1]:
            row[1] += 1
            row[3] += power[instance][4]
    rows = []
    for name in [name for name in UNIT_ORDER if name in gated]:
        count, behind, whole, whole_gated = gated[name]
        rows.append([name, count, behind, f"{behind / count * 100:.1f}", figure(mw(whole)), figure(mw(whole_gated))])
    count = sum(row[0] for row in gated.values())
    behind = sum(row[1] for row in gated.values())
    rows.append(["total", count, behind, f"{behind / count * 100:.1f}", figure(mw(sum(row[2] for row in gated.values()))), figure(mw(sum(row[3] for row in gated.values())))])
    write_table(out_dir, "gated.tsv", "Flops behind a clock gate", ["unit", "flops", "gated", "gated %", "flop mW", "gated flop mW"], rows)
    memories = [cell for cell in instances if design.kind[cell] == "memory"]
    for cell in memories:
        gates = {gates for (instance, _), (_, gates) in reached.items() if instance == cell}
        print(f"SRAM {cell}: clock gates {', '.join(sorted(set(g for group in gates for g in group))) or 'none'}")

    # per-flop figures for the recovery estimates
    clock_frequency = {}
    for port in arguments.clock_port:
        if port not in activity:
            raise Unreadable(f"no activity for clock port {port}")
        clock_frequency[port] = activity[port][0] / 2
    ungated = [cell for cell in flops if not flop_clock[cell][1] and flop_clock[cell][0] == arguments.clock_port[0]]
    per_flop_clock = sum(share[cell]["still"][0] + share[cell]["still"][1] for cell in ungated) / len(ungated)
    leaves = collections.defaultdict(int)
    for (instance, pin) in reached:
        leaves[design.driver[instances[instance][1][pin]][0]] += 1
    leaf_power = sum(power[cell][1] + power[cell][2] for cell in leaves if cell in power)
    leaf_pins = sum(leaves.values())
    print(f"FIGURE ungated {arguments.clock_port[0]} flops {len(ungated)}, clock-pin power per flop {per_flop_clock * 1e6:.3f} uW")
    print(f"FIGURE clock cells driving register clock pins: {len(leaves)}, {mw(leaf_power):.3f} mW over {leaf_pins} pins, {leaf_power / leaf_pins * 1e6:.3f} uW per pin")
    with open(os.path.join(out_dir, "figures.tsv"), "w") as handle:
        handle.write(f"ungated_flops\t{len(ungated)}\nclock_pin_uw_per_ungated_flop\t{per_flop_clock * 1e6:.4f}\n")
        handle.write(f"leaf_clock_cells\t{len(leaves)}\nleaf_clock_mw\t{mw(leaf_power):.4f}\nleaf_clock_pins\t{leaf_pins}\n")
        handle.write(f"leaf_clock_uw_per_pin\t{leaf_power / leaf_pins * 1e6:.4f}\nsession_total_mw\t{mw(session_total[3]):.4f}\n")
        handle.write(f"clock_pins_data_zero_mw\t{mw(zero_clock):.4f}\n")

    # 4 register banks
    banks = collections.defaultdict(list)
    for cell in flops:
        banks[bank_name(cell)].append(cell)
    rows = []
    for name, cells in sorted(banks.items(), key=lambda item: -sum(power[cell][4] for cell in item[1])):
        port = flop_clock[cells[0]][0]
        frequency = clock_frequency[port]
        edges = [flop_clock[cell][2] / 2 / frequency for cell in cells]
        changes = []
        for cell in cells:
            key = f"{cell}.Q"
            if key not in activity:
                raise Unreadable(f"no activity for {key}")
            changes.append(activity[key][0] / frequency)
        whole = sum(power[cell][4] for cell in cells)
        clock_part = sum(share[cell]["still"][0] + share[cell]["still"][1] for cell in cells)
        rows.append([name, unit[cells[0]], port, len(cells), figure(mw(whole)), figure(mw(clock_part)),
                     figure(sum(edges) / len(edges)), f"{sum(changes) / len(changes):.4f}",
                     f"{max(changes):.4f}", f"{min(1.0, sum(changes)):.4f}", "yes" if flop_clock[cells[0]][1] else "no"])
    header = ["bank", "unit", "clock", "bits", "mW", "clock pins mW", "clock edges/cycle", "Q changes/cycle/bit", "change share at least", "at most", "gated"]
    with open(os.path.join(out_dir, "banks_all.tsv"), "w") as handle:
        for line in [header] + rows:
            handle.write("\t".join(str(cell) for cell in line) + "\n")
    write_table(out_dir, "banks.tsv", f"The {arguments.banks} register banks of most power (per cycle of their clock)", header, rows[:arguments.banks])

    # banks clocked every cycle that seldom change
    for limit in (0.01, 0.1):
        quiet = [row for row in rows if row[10] == "no" and float(row[6]) > 0.99 and float(row[9]) <= limit]
        bits = sum(row[3] for row in quiet)
        print(f"FIGURE ungated banks changing in at most {limit:.0%} of cycles: {len(quiet)} banks, {bits} bits, "
              f"{sum(float(row[4]) for row in quiet):.3f} mW, clock pins {sum(float(row[5]) for row in quiet):.3f} mW")

    # 5 SRAM accesses
    duration = arguments.duration_ns * 1e-9
    cycles = duration * clock_frequency[arguments.clock_port[0]]
    rows = []
    for cell in sorted(memories):
        master, pins = instances[cell]
        for port in MEMORY_PORTS:
            if f"{port}MEN" not in library[master]["pins"]:
                continue

            def probability(pin):
                key = f"{cell}.{port}{pin}"
                if key not in activity:
                    raise Unreadable(f"no activity for {key}")
                return activity[key][1]

            enable = probability("MEN")
            bounds = []
            for pin in ("WEN", "REN"):
                other = probability(pin)
                if pins.get(f"{port}{pin}") == pins.get(f"{port}MEN"):
                    bounds.append((other, other))
                else:
                    bounds.append((max(0.0, enable + other - 1), min(enable, other)))
            clock_edges = activity[f"{cell}.{port}CLK"][0] / 2 * duration

            def count(pair):
                low, high = (round(value * cycles) for value in pair)
                return str(low) if low == high else f"{low} to {high}"

            rows.append([cell, port.rstrip("_"), f"{enable:.4f}", f"{probability('WEN'):.4f}", f"{probability('REN'):.4f}",
                         round(enable * cycles), count(bounds[0]), count(bounds[1]), round(clock_edges), figure(mw(power[cell][4]), 4)])
    write_table(out_dir, "srams.tsv", f"SRAM enables over {cycles:.0f} cycles of {arguments.clock_port[0]}",
                ["instance", "port", "MEN", "WEN", "REN", "enabled cycles", "write cycles", "read cycles", "clock edges", "mW"], rows)
    if arguments.words_port:
        if arguments.words_port not in activity:
            raise Unreadable(f"no activity for {arguments.words_port}")
        words = activity[arguments.words_port][1] * cycles
        print(f"input words: {arguments.words_port} static probability {activity[arguments.words_port][1]:.5f} x {cycles:.0f} cycles = {words:.0f}")
    print("POWER BREAKDOWN DONE")


# self-test

SELFTEST_LIBERTY = """library (tiny) {
  cell (buf) { pin (A) { direction : input; } pin (X) { direction : output; function : "A"; } }
  cell (nand) { pin (A) { direction : input; } pin (B) { direction : input; } pin (Y) { direction : output; function : "!(A&B)"; } }
  cell (gate) { clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (GATE) { direction : input; clock_gate_enable_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; } }
  cell (flop) { ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
    pin (CLK) { direction : input; clock : true; } pin (D) { direction : input; } pin (SCD) { direction : input; }
    pin (SCE) { direction : input; } pin (Q) { direction : output; function : "IQ"; } }
  cell (fill) { area : 1; }
}
"""
SELFTEST_NETLIST = """module top (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;
 buf clkbuf_0 (.A(clk), .X(c0));
 gate \\u_fit.u_gate  (.CLK(c0), .GATE(e), .GCLK(g0));
 flop \\u_fit.r[0]$_DFF_  (.CLK(g0), .D(n1), .Q(q0));
 flop \\u_fit.r[1]$_DFF_  (.CLK(c0), .D(n2), .Q(q1));
 flop \\u_stream.s[0]$_DFF_  (.CLK(c0), .D(n3), .Q(y));
 nand _001_ (.A(a), .B(q1), .Y(n1));
 buf _002_ (.A(n1), .X(n2));
 buf _003_ (.A(q0), .X(n3));
 nand _004_ (.A(q0), .B(q1), .Y(e));
 fill FILLER_0 ();
endmodule
"""
SELFTEST_POWER = [
    ("clkbuf_0", "buf", 2e-6, 1e-6, 0.0),
    ("u_fit.u_gate", "gate", 1e-7, 1e-7, 0.0),
    ("u_fit.r[0]$_DFF_", "flop", 3e-6, 1e-7, 1e-9),
    ("u_fit.r[1]$_DFF_", "flop", 3e-6, 1e-7, 1e-9),
    ("u_stream.s[0]$_DFF_", "flop", 3e-6, 1e-7, 1e-9),
    ("_001_", "nand", 1e-7, 1e-7, 1e-9),
    ("_002_", "buf", 1e-7, 1e-7, 1e-9),
    ("_003_", "buf", 1e-7, 1e-7, 1e-9),
    ("_004_", "nand", 1e-7, 1e-7, 1e-9),
    ("FILLER_0", "fill", 0.0, 0.0, 0.0),
    ("FILLER_1", "fill", 0.0, 0.0, 0.0),
]


def below(prefix, power_rows, netlist):
    """The self-test case with its unit instances moved below a prefix."""
    rows = [(prefix + name if name.startswith("u_") else name, *rest) for name, *rest in power_rows]
    return rows, netlist.replace("\\u_", "\\" + prefix + "u_")


def write_selftest_case(folder, power_rows, netlist=SELFTEST_NETLIST, broken_total=False):
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    with open(os.path.join(folder, "tiny.lib"), "w") as handle:
        handle.write(SELFTEST_LIBERTY)
    with open(os.path.join(folder, "final.v"), "w") as handle:
        handle.write(netlist)
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, internal, switching, leakage in power_rows:
            whole = internal + switching + leakage + (1e-6 if broken_total and name.startswith("_") else 0.0)
            handle.write(f"{name}\t{cell}\t{internal}\t{switching}\t{leakage}\t{whole}\n")
    with open(os.path.join(folder, "activity.tcl"), "w") as handle:
        handle.write('set "::so::activity(clk)" {2.5e+08 0.5}\nset "::so::activity(a)" {1e+07 0.5}\n')
        for name, cell, *_ in power_rows:
            if cell == "flop":
                escaped = name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
                clock = "1e+07 0.02" if "u_fit.r[0]" in name else "2.5e+08 0.5"
                handle.write(f'set "::so::activity({escaped}.CLK)" {{{clock}}}\nset "::so::activity({escaped}.Q)" {{1e+06 0.1}}\n')
    with open(os.path.join(folder, "share.tsv"), "w") as handle:
        handle.write("\t".join(["instance", "cell"] + [f"{run}_{part}" for run in ("workload", "still", "zero") for part in ("internal", "switching", "leakage", "total")]) + "\n")
        for name, cell, internal, switching, leakage in power_rows:
            if cell == "flop":
                whole = internal + switching + leakage
                values = [internal, switching, leakage, whole, internal / 2, 0.0, leakage, internal / 2 + leakage, internal / 2, 0.0, leakage, internal / 2 + leakage]
                handle.write("\t".join([name, cell] + [str(value) for value in values]) + "\n")
        whole = sum(sum(row[2:]) for row in power_rows)
        handle.write("\t".join(["(design)", "-", "0", "0", "0", str(whole)] + ["-"] * 8) + "\n")


SELFTEST_UNITS = ["burst fitter=u_fit.", "stream output=u_stream."]


def run_case(folder, level="sagato_rcp", units=SELFTEST_UNITS):
    command = [sys.executable, os.path.abspath(__file__), "--power", os.path.join(folder, "power"),
               "--activity", os.path.join(folder, "activity.tcl"), "--netlist", os.path.join(folder, "final.v"),
               "--liberty", os.path.join(folder, "tiny.lib"), "--clock-share", os.path.join(folder, "share.tsv"),
               "--clock-port", "clk", "--duration-ns", "80", "--words-port", "", "--out", os.path.join(folder, "out")]
    command += [f"--unit={unit}" for unit in units]
    prefix = tomllib.loads((ROOT / "signoff" / f"{level}.toml").read_text())["vars"]["prefix"]
    environment = dict(os.environ, LEVEL=level, HIERARCHY_PREFIX=prefix)
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=environment)
    return result.returncode, result.stdout + result.stderr


def selftest():
    failures = []
    with tempfile.TemporaryDirectory() as root:
        derivative_rows, derivative_netlist = below("u_rcp.", SELFTEST_POWER, SELFTEST_NETLIST)
        cases = [
            ("good case", SELFTEST_POWER, SELFTEST_NETLIST, False, "sagato_rcp", SELFTEST_UNITS, True),
            ("good case below the prefix of sagato_rcp_t1", derivative_rows, derivative_netlist, False, "sagato_rcp_t1",
             SELFTEST_UNITS, True),
            ("power table row missing from the netlist", SELFTEST_POWER + [("_009_", "nand", 5e-6, 5e-6, 0.0)], SELFTEST_NETLIST, False, "sagato_rcp", SELFTEST_UNITS, False),
            ("netlist instance missing from the power table", [row for row in SELFTEST_POWER if row[0] != "_004_"], SELFTEST_NETLIST, False, "sagato_rcp", SELFTEST_UNITS, False),
            ("power table rows whose parts miss their total", SELFTEST_POWER, SELFTEST_NETLIST, True, "sagato_rcp", SELFTEST_UNITS, False),
            ("unit pattern that matches no instance", derivative_rows, derivative_netlist, False, "sagato_rcp_t1",
             SELFTEST_UNITS + ["no such unit=u_no_such_unit."], False),
            ("units below no prefix on a netlist below u_rcp.", derivative_rows, derivative_netlist, False, "sagato_rcp",
             SELFTEST_UNITS, False),
        ]
        for label, rows, netlist, broken_total, level, units, should_pass in cases:
            folder = os.path.join(root, label.replace(" ", "_"))
            write_selftest_case(folder, rows, netlist, broken_total)
            status, output = run_case(folder, level, units)
            passed = status == 0
            print(f"selftest {label}: exit {status}, {'passed' if passed else 'failed'}")
            for line in output.splitlines():
                if line.startswith(("CHECK", "FAIL", "LEFT OUT")):
                    print(f"  {line}")
            if passed != should_pass:
                failures.append(label)
                print(output)
            if label.startswith("good case") and passed:
                expected = {"clock tree": 2, "burst fitter": 5, "stream output": 2, "fill cells, no signal pins": 2}
                with open(os.path.join(folder, "out", "units.tsv")) as handle:
                    found = {line.split("\t")[0]: int(line.split("\t")[1]) for line in handle.read().splitlines()[1:]}
                for name, cells in expected.items():
                    if found.get(name) != cells:
                        failures.append(f"{label}: {name} has {found.get(name)} cells, {cells} expected")
        # a unit row that is off must fail the sum check
        try:
            check_sum("units", 1.01e-3, 1.0e-3)
            failures.append("sum check passed rows 1% off")
        except Unreadable as error:
            print(f"selftest unit rows 1% off the total: failed as it must ({error})")
    if failures:
        print("SELFTEST FAIL: " + "; ".join(failures))
        return 1
    print("SELFTEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, by kind, by register bank and by SRAM access.")
    parser.add_argument("--power", help="sign-off power folder with instances.tsv and the SRAM liberty it read")
    parser.add_argument("--activity", help="activity file of the workload")
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--liberty", action="append", default=[], help="standard-cell liberty, more than once if needed")
    parser.add_argument("--clock-share", help="table written by scripts/power_clock_share.tcl")
    parser.add_argument("--clock-port", action="append", help="clock input, the main clock first")
    parser.add_argument("--duration-ns", type=float, help="length of the workload")
    parser.add_argument("--words-port", default="rx_valid", help="input whose static probability counts the input words")
    parser.add_argument("--banks", type=int, default=30)
    parser.add_argument("--unit", action="append", default=[], metavar="NAME=PATTERN",
                        help="a unit and the start of its instance names below the level's prefix, in place of the "
                        "level's units; more than once")
    parser.add_argument("--out", help="folder for the tab-separated tables")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    missing = [name for name in ("power", "activity", "netlist", "clock_share", "clock_port", "duration_ns", "out") if not getattr(arguments, name)]
    if missing or not arguments.liberty:
        parser.error("needs --power, --activity, --netlist, --liberty, --clock-share, --clock-port, --duration-ns and --out")
    global UNITS, UNIT_ORDER
    try:
        level, prefix = read_level()
        UNITS = level_units(level, prefix, arguments.unit)
        UNIT_ORDER = [name for name, _ in UNITS] + [CLOCK_TREE, NO_REGISTER, NO_PINS]
        breakdown(arguments)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
