#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time

import numpy as np

# tclsh keeps going after an error in a script read from its input, so the whole dump runs under catch
SETTINGS_DUMP = r"""
if {[catch {
    source {%s}
    puts "prefix $spare_prefix"
    puts "reach $spare_reach"
    puts "tie $spare_tie"
    puts "scan_enable_port $spare_scan_enable_port"
    foreach {kind master} $spare_mix { puts "mix $kind $master" }
    puts "cell_lef $cell_lef"
    foreach macro $macro_masters { puts "macro $macro" }
    puts "end"
} message]} {
    puts stderr $message
    exit 1
}
"""

FAULTS_SHOWN = 200
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
CONNECTIONS = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CONNECTION_LIST = re.compile(r"(?:\(\s*\S+\s+\S+\s*\)\s*)*")
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)?\s*;")


class Unreadable(Exception):
    pass


def read_settings(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no settings file {path}")
    try:
        result = subprocess.run(["tclsh"], input=SETTINGS_DUMP % path, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"tclsh on {path}: {error}")
    if result.returncode != 0:
        message = result.stderr.strip().splitlines()
        raise Unreadable(f"tclsh on {path}: {message[-1] if message else 'failed'}")
    plan = {"mix": {}, "macros": set()}
    lines = result.stdout.splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"tclsh on {path} stopped before the end of the settings")
    for line in lines[:-1]:
        key, _, value = line.partition(" ")
        if key == "mix":
            kind, _, master = value.partition(" ")
            if not master or " " in master or kind in plan["mix"]:
                raise Unreadable(f"spare_mix entry '{value}' is not a kind and one master")
            plan["mix"][kind] = master
        elif key == "macro":
            plan["macros"].add(value)
        elif key in ("prefix", "reach", "tie", "cell_lef", "scan_enable_port"):
            plan[key] = value
        else:
            raise Unreadable(f"unexpected settings line '{line}'")
    try:
        plan["reach"] = float(plan["reach"])
    except ValueError:
        raise Unreadable(f"spare_reach '{plan['reach']}' is not a number")
    if not plan["prefix"] or not plan["mix"]:
        raise Unreadable("spare_prefix or spare_mix is empty")
    return plan


ECO_STATEMENTS = {"take": 1, "new_net": 1, "cut": 3, "connect": 3}


def read_eco(path):
    # The spares that a metal-only ECO file takes; its other statements are the ECO stage's to check.
    if not os.path.isfile(path):
        raise Unreadable(f"no ECO file {path}")
    taken = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if ECO_STATEMENTS.get(words[0]) != len(words) - 1:
                raise Unreadable(f"{path} line {number}: unparsed statement '{line.strip()[:80]}'")
            if words[0] == "take":
                taken.append(words[1])
    if not taken:
        raise Unreadable(f"{path} takes no spare")
    return taken


def read_lef(path):
    cells, sites = {}, {}
    name = site = pin = None
    properties = False
    if not os.path.isfile(path):
        raise Unreadable(f"no cell LEF {path}")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END":
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                cells[name] = {"size": None, "class": "", "pins": {}}
            elif name and pin is None and words[0] == "CLASS":
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and pin is None and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] in ("DIRECTION", "USE"):
                cells[name]["pins"][pin][words[0].lower()] = words[1]
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    missing = [cell for cell, data in cells.items() if data["size"] is None]
    if not cells or missing:
        raise Unreadable(f"{path}: no SIZE for {missing[:3] if missing else 'any cell'}")
    return cells, sites


def is_flop(cell):
    pins = cell["pins"]
    return pins.get("CLK", {}).get("direction") == "INPUT" and pins.get("Q", {}).get("direction") == "OUTPUT"


def is_buffer(cell):
    signals = [pin["direction"] for pin in cell["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    return cell["class"] == "CORE" and sorted(signals) == ["INPUT", "OUTPUT"]


def clock_root(net, layout):
    seen = set()
    while net in layout["buffer_driver"] and net not in seen:
        seen.add(net)
        net = layout["buffer_input"].get(layout["buffer_driver"][net], net)
    return net


def statement(lines, first):
    text = first
    while not text.endswith(";"):
        number, line = next(lines)
        text += " " + line.strip()
    return text


def read_components(lines, expected, layout, prefix, cells):
    count = 0
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("END COMPONENTS"):
            break
        text = statement(lines, text)
        words = text.split()
        if words[0] != "-" or len(words) < 4:
            layout["faults"].append(f"line {number}: unparsed COMPONENTS statement '{text[:80]}'")
            continue
        count += 1
        name, master = words[1], words[2]
        status, location = "UNPLACED", None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                place = words[index + 1:index + 6]
                if (len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS
                        or not re.fullmatch(r"-?\d+", place[1]) or not re.fullmatch(r"-?\d+", place[2])):
                    layout["faults"].append(f"line {number}: unparsed placement of {name}")
                    break
                status, location = word, (int(place[1]), int(place[2]), place[4])
        master = sys.intern(master)
        layout["instances"][name] = master
        if name.startswith(prefix):
            layout["spares"][name] = {"master": master, "status": status, "location": location}
        else:
            layout["masters"][master] = layout["masters"].get(master, 0) + 1
    else:
        layout["faults"].append("COMPONENTS section is not closed")
    if count != expected:
        layout["faults"].append(f"COMPONENTS announces {expected} components, {count} were read")


def read_nets(lines, expected, layout, prefix, cells):
    instances = layout["instances"]
    buffers = {master for master, cell in cells.items() if is_buffer(cell)}
    flops = {master for master, cell in cells.items() if is_flop(cell)}
    count = 0
    inside = False
    head = None
    for number, line in lines:
        text = line.strip()
        if not inside:
            if not text:
                continue
            if text.startswith("END NETS"):
                break
            if not text.startswith("- "):
                layout["faults"].append(f"line {number}: unparsed NETS line '{text[:80]}'")
                for number, line in lines:
                    if line.split()[:2] == ["END", "NETS"]:
                        return
                break
            inside = True
            count += 1
            head, start = text, number
        elif head is not None:
            head += " " + text

        # the connections end at the first option or at the end of the statement
        if head is not None and ("+" in text or text.endswith(";")):
            connections = head.split(" +")[0].rstrip(" ;")
            words = connections.split(None, 2)
            rest = words[2] if len(words) > 2 else ""
            if len(words) < 2 or not CONNECTION_LIST.fullmatch(rest):
                layout["faults"].append(f"line {start}: unparsed net connections '{connections[:80]}'")
            else:
                net = words[1]
                pairs = CONNECTIONS.findall(rest)
                if prefix in rest and any(instance.startswith(prefix) for instance, _ in pairs):
                    layout["nets"][net] = pairs
                for instance, pin in pairs:
                    if instance == "PIN":
                        layout["port_nets"][pin] = net
                    master = instances.get(instance)
                    if master in buffers and not instance.startswith(prefix):
                        if cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                            layout["buffer_driver"][net] = instance
                        else:
                            layout["buffer_input"][instance] = net
                    elif pin == "CLK" and master in flops and not instance.startswith(prefix):
                        layout["clocked"][net] = layout["clocked"].get(net, 0) + 1
            head = None
        if text.endswith(";"):
            inside = False
    else:
        layout["faults"].append("NETS section is not closed")
    if count != expected:
        layout["faults"].append(f"NETS announces {expected} nets, {count} were read")


def read_def(path, prefix, cells):
    layout = {"rows": [], "spares": {}, "masters": {}, "instances": {}, "nets": {}, "buffer_driver": {},
              "buffer_input": {}, "clocked": {}, "port_nets": {}, "faults": [], "dbu": None}
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF {path}")
    seen = set()
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS" and len(words) >= 4:
                layout["dbu"] = float(words[3])
            elif key == "ROW":
                match = ROW.match(line.strip())
                if not match:
                    layout["faults"].append(f"line {number}: unparsed ROW line")
                    continue
                layout["rows"].append(match.groups())
            elif key in ("COMPONENTS", "NETS") and len(words) == 3 and words[1].isdigit():
                seen.add(key)
                reader = read_components if key == "COMPONENTS" else read_nets
                reader(lines, int(words[1]), layout, prefix, cells)
            elif key == "END" and words[1:2] == ["DESIGN"]:
                seen.add("END")
                break
            elif (len(words) == 3 and words[1].isdigit() and words[2] == ";") or (len(words) == 1 and key.isupper()):
                for number, line in lines:
                    if line.split()[:2] == ["END", key]:
                        break
                else:
                    layout["faults"].append(f"{key} section is not closed")
            elif not line.rstrip().endswith(";"):
                layout["faults"].append(f"line {number}: unparsed statement '{line.strip()[:80]}'")
    for part in ("COMPONENTS", "NETS", "END"):
        if part not in seen:
            layout["faults"].append(f"{path} has no {'END DESIGN' if part == 'END' else part + ' section'}")
    if layout["dbu"] is None:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS line")
    return layout


def row_points(rows, sites, dbu, step):
    xs, row_index, row_ys = [], [], []
    for name, site, x, y, _, across, up, step_x, step_y in rows:
        if site not in sites:
            raise Unreadable(f"row {name} uses site {site}, which the cell LEF does not define")
        width, height = sites[site]
        across, up = int(across or 1), int(up or 1)
        step_x = float(step_x or 0) / dbu or width
        step_y = float(step_y or 0) / dbu or height
        left = float(x) / dbu
        right = left + (across - 1) * step_x + width
        count = int(np.ceil((right - left) / step)) + 1
        for level in range(up):
            for share in (0.0, 0.5, 1.0):
                xs.append(np.linspace(left, right, count))
                row_index.append(np.full(count, len(row_ys)))
                row_ys.append(float(y) / dbu + level * step_y + share * height)
    return np.concatenate(xs), np.concatenate(row_index), np.array(row_ys)


def nearest_distance(xs, row_index, row_ys, spare_x, spare_y):
    # Along a row the Manhattan distance to a spare is a V in x, so prefix minima of (dy - sx) from the left and
    # suffix minima of (dy + sx) from the right give the nearest spare exactly, without a points-by-spares matrix.
    order = np.argsort(spare_x)
    spare_x, spare_y = spare_x[order], spare_y[order]
    dy = np.abs(row_ys[:, None] - spare_y[None, :])
    from_left = np.minimum.accumulate(dy - spare_x, axis=1)
    from_right = np.minimum.accumulate((dy + spare_x)[:, ::-1], axis=1)[:, ::-1]
    index = np.searchsorted(spare_x, xs, side="right")
    last = len(spare_x) - 1
    left = np.where(index > 0, xs + from_left[row_index, np.maximum(index - 1, 0)], np.inf)
    right = np.where(index <= last, from_right[row_index, np.minimum(index, last)] - xs, np.inf)
    return np.minimum(left, right)


def cell_box(spare, cells, dbu):
    x, y, orientation = spare["location"]
    width, height = cells[spare["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


def check(layout, plan, cells, clock_prefix, step, taken=()):
    faults = list(layout["faults"])
    report = []
    prefix, mix, tie = plan["prefix"], plan["mix"], plan["tie"]
    dbu = layout["dbu"]
    spares = layout["spares"]
    result = {"faults": faults, "report": report, "groups": {}, "kinds": {}, "taken": sorted(set(taken)),
              "notes": []}
    if not spares:
        faults.append(f"no spare cells (no component named {prefix}*)")
        return result
    # Spares taken by a metal-only ECO keep their name, master and place; their pins may be on any net, and they
    # no longer count towards the reach from the rows.
    for name in result["taken"]:
        if name not in spares:
            faults.append(f"the ECO takes {name}, which is not a spare of the layout")
    taken = set(result["taken"]) & set(spares)
    if taken:
        report.append(f"{len(taken)} spares taken by the ECO: {' '.join(sorted(taken))}")
    if not layout["rows"]:
        faults.append("the layout has no rows")
        return result

    # names, masters and placement
    naming = re.compile(re.escape(prefix) + r"(g\d+)_(\w+)")
    groups = result["groups"]
    for name in sorted(spares):
        spare = spares[name]
        match = naming.fullmatch(name)
        if not match:
            faults.append(f"{name} does not follow the {prefix}gNNN_<kind> naming")
            continue
        group, kind = match.groups()
        spare["group"] = group
        if kind in mix:
            spare["kind"] = kind
            wanted = mix[kind]
        elif re.fullmatch(r"tie\d+", kind):
            spare["kind"] = "tie"
            wanted = tie
        else:
            faults.append(f"{name}: kind {kind} is not in spare_mix")
            continue
        groups.setdefault(group, []).append(name)
        if spare["master"] != wanted:
            faults.append(f"{name} is {spare['master']}, the plan gives {wanted}")
        if spare["master"] not in cells:
            faults.append(f"{name}: master {spare['master']} is not in the cell LEF")
            spare["location"] = None
        if spare["status"] != "FIXED":
            faults.append(f"{name} is {spare['status']}, not FIXED")

    # groups
    report.append(f"{len(groups)} groups")
    report.append(f"  {'group':<8}{'centre x':>10}{'centre y':>10}{'cells':>7}")
    for group in sorted(groups):
        members = groups[group]
        kinds = {spares[name]["kind"] for name in members}
        for kind in mix:
            if kind not in kinds:
                faults.append(f"group {group} has no {kind} ({mix[kind]})")
        if "tie" not in kinds:
            faults.append(f"group {group} has no {tie} tie cell")
        boxes = [cell_box(spares[name], cells, dbu) for name in members if spares[name]["location"]]
        if boxes:
            centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
            centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
            report.append(f"  {group:<8}{centre_x:>10.1f}{centre_y:>10.1f}{len(members):>7}")
        else:
            report.append(f"  {group:<8}{'-':>10}{'-':>10}{len(members):>7}")

    connection_faults, notes = check_connections(layout, plan, cells, clock_prefix, taken)
    faults += connection_faults
    report += notes

    # distance from the rows, one kind a master
    xs, row_index, row_ys = row_points(layout["rows"], layout["sites"], dbu, step)
    result["points"] = (xs, row_index, row_ys)
    report.append(f"{len(xs)} row points at most {step:g} um apart on the edges and centre lines of "
                  f"{len(row_ys) // 3} rows, distances to cell centres")
    report.append(f"  {'master':<20}{'count':>6}  {'largest':>8}  {'at x, y':<18}  nearest  (kinds)")
    for master in sorted(set(mix.values())):
        names = [name for name, spare in spares.items()
                 if spare.get("kind") in mix and spare["master"] == master and spare["location"]
                 and name not in taken]
        entries = " ".join(kind for kind in mix if mix[kind] == master)
        if not names:
            faults.append(f"{master}: no placed spare of this kind ({entries})")
            continue
        centres = np.array([[(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]
                            for box in (cell_box(spares[name], cells, dbu) for name in names)])
        distance = nearest_distance(xs, row_index, row_ys, centres[:, 0], centres[:, 1])
        worst = int(np.argmax(distance))
        point = (xs[worst], row_ys[row_index[worst]])
        nearest = names[int(np.argmin(np.abs(centres[:, 0] - point[0]) + np.abs(centres[:, 1] - point[1])))]
        result["kinds"][master] = {"names": names, "centres": centres, "largest": float(distance[worst])}
        report.append(f"  {master:<20}{len(names):>6}  {distance[worst]:>8.1f}  "
                      f"{point[0]:>7.1f}, {point[1]:>7.1f}  {nearest}  ({entries})")
        if distance[worst] > plan["reach"]:
            message = (f"{master}: largest distance {distance[worst]:.1f} um at ({point[0]:.1f}, {point[1]:.1f}) "
                       f"exceeds spare_reach {plan['reach']:g} um")
            if taken:
                # the plan's bound holds for the layout as built; an ECO that takes spares opens holes by design
                result["notes"].append(message + f" once the ECO has taken {len(taken)} spares")
            else:
                faults.append(message)

    # area against the standard cells, fill and decap (class CORE SPACER) and the SRAMs left out
    spare_area = sum(cells[spare["master"]]["size"][0] * cells[spare["master"]]["size"][1]
                     for spare in spares.values() if spare["master"] in cells)
    cell_area = 0.0
    for master, count in layout["masters"].items():
        if master in plan["macros"]:
            continue
        if master not in cells:
            faults.append(f"master {master} ({count} components) is neither in the cell LEF nor an SRAM")
            continue
        if cells[master]["class"] != "CORE SPACER":
            width, height = cells[master]["size"]
            cell_area += count * width * height
    result["share"] = 100.0 * spare_area / cell_area if cell_area else float("nan")
    result["count"] = len(spares)
    ties = sum(spare.get("kind") == "tie" for spare in spares.values())
    report.append(f"{len(spares)} spare cells ({ties} of them {tie} ties), {spare_area:.1f} um2, "
                  f"{result['share']:.2f}% of the "
                  f"{cell_area:.1f} um2 of standard cells (every non-spare component of the cell LEF but fill and "
                  f"decap, so logic, buffers, clock tree and antenna cells)")
    return result


def check_connections(layout, plan, cells, clock_prefix, taken):
    faults = []
    spares, nets = layout["spares"], layout["nets"]
    pin_net = {}
    for net, pairs in nets.items():
        for instance, pin in pairs:
            if instance.startswith(plan["prefix"]):
                if instance not in spares:
                    faults.append(f"net {net} connects {instance}, which is not a component")
                elif (instance, pin) in pin_net:
                    faults.append(f"{instance}/{pin} is on nets {pin_net[(instance, pin)]} and {net}")
                pin_net[(instance, pin)] = net

    # A clock net of the design is one whose tree, followed up through buffers, also clocks a design flop. The
    # leaf next to a spare may hold only clock gates or SRAM clock buffers besides it.
    design_roots = {}
    for net, count in layout["clocked"].items():
        root = clock_root(net, layout)
        design_roots[root] = design_roots.get(root, 0) + count
    spare_roots = {}

    # a spare tie net holds one spare tie output and spare inputs, nothing else
    tie_group = {}
    for net, pairs in nets.items():
        drivers = [instance for instance, pin in pairs
                   if spares.get(instance, {}).get("kind") == "tie" and instance not in taken
                   and cells.get(spares[instance]["master"], {"pins": {}})["pins"].get(pin, {}).get("direction")
                   == "OUTPUT"]
        outside = [f"{instance}/{pin}" for instance, pin in pairs if instance not in spares]
        if drivers and outside:
            faults.append(f"tie net {net} of {drivers[0]} also reaches {', '.join(outside[:3])}")
        elif len(drivers) == 1:
            tie_group[net] = spares[drivers[0]]["group"]

    for name in sorted(spares):
        spare = spares[name]
        if "kind" not in spare or spare["master"] not in cells or name in taken:
            continue
        cell = cells[spare["master"]]
        for pin in sorted(pin for instance, pin in pin_net if instance == name and pin not in cell["pins"]):
            faults.append(f"{name}: net {pin_net[(name, pin)]} is on pin {pin}, which {spare['master']} lacks")
        for pin, data in sorted(cell["pins"].items()):
            if data["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            group_clock = f"{plan['prefix']}{spare['group']}_clock"
            if data["direction"] == "OUTPUT":
                if spare["kind"] == "gate" and pin == "GCLK":
                    loads = sorted(f"{instance}/{load}" for instance, load in nets.get(net, []) if instance != name)
                    flops = sorted(f"{plan['prefix']}{spare['group']}_{kind}/CLK" for kind in plan["mix"]
                                   if kind.startswith("flop"))
                    if net != group_clock:
                        faults.append(f"{name} output {pin} is on net {net}, not {group_clock}")
                    elif loads != flops:
                        faults.append(f"{group_clock} reaches {', '.join(loads[:4]) or 'nothing'}, "
                                      f"not the group's flops alone")
                elif net and spare["kind"] != "tie":
                    faults.append(f"{name} output {pin} is on net {net}")
                continue
            if net is None:
                faults.append(f"{name} input {pin} is unconnected")
            elif pin == "CLK" and is_flop(cell):
                if net != group_clock:
                    faults.append(f"{name} CLK is on net {net}, not the group clock {group_clock}")
            elif pin == "CLK" and spare["kind"] == "gate":
                root = clock_root(net, layout)
                spare_roots[root] = spare_roots.get(root, 0) + 1
                if clock_prefix:
                    if not fnmatch.fnmatchcase(net, clock_prefix + "*"):
                        faults.append(f"{name} CLK is on net {net}, not a {clock_prefix}* clock net")
                elif root not in design_roots:
                    faults.append(f"{name} CLK is on net {net}, whose tree from {root} clocks no flop of the design")
            elif pin == "SCE" and spare["kind"] == "gate":
                root = clock_root(net, layout)
                if root != layout["port_nets"].get(plan["scan_enable_port"]):
                    faults.append(f"{name} SCE is on net {net}, which buffers do not trace to port "
                                  f"{plan['scan_enable_port']}")
            elif net not in tie_group:
                faults.append(f"{name} input {pin} is on net {net}, not a spare tie net")
            elif tie_group[net] != spare["group"]:
                faults.append(f"{name} input {pin} is tied from group {tie_group[net]}")
    notes = [f"spare gate clocks: {count} from the tree of net {root}, which clocks {design_roots.get(root, 0)} "
             f"flops of the design" for root, count in sorted(spare_roots.items())]
    return faults, notes


def largest_hole(result, layout, cells):
    # Removing a group changes the distance only where one of its cells was nearest, which lies within the present
    # largest distance of that cell, so each removal is measured on a window around its group.
    xs, row_index, row_ys = result["points"]
    ys = row_ys[row_index]
    spares = layout["spares"]
    best = None
    for group, members in sorted(result["groups"].items()):
        boxes = [cell_box(spares[name], cells, layout["dbu"]) for name in members if spares[name]["location"]]
        if not boxes:
            continue
        for master, kind in result["kinds"].items():
            keep = np.array([spares[name]["group"] != group for name in kind["names"]])
            if keep.all() or not keep.any():
                continue
            reach = kind["largest"] + 1.0
            window = ((xs > min(box[0] for box in boxes) - reach) & (xs < max(box[2] for box in boxes) + reach)
                      & (ys > min(box[1] for box in boxes) - reach) & (ys < max(box[3] for box in boxes) + reach))
            distance = nearest_distance(xs[window], row_index[window], row_ys, kind["centres"][keep, 0],
                                        kind["centres"][keep, 1])
            largest = max(float(distance.max()), kind["largest"]) if len(distance) else kind["largest"]
            if best is None or largest > best[0]:
                best = (largest, group, master)
    return best


def write_copies(path, removed_path, removed, dropped_nets, placed_path, placed):
    pattern = re.compile(r"\(\s*(" + "|".join(re.escape(name) for name in removed) + r")\s+\S+\s*\)\s*")
    section = None
    skipping = False
    head = False
    with open(path) as source, open(removed_path, "w") as cut, open(placed_path, "w") as moved:
        for line in source:
            words = line.split(None, 2)
            moved_line = line
            if section is None and words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                line = f"COMPONENTS {int(words[1]) - len(removed)} ;\n"
            elif section is None and words[:1] == ["NETS"]:
                section = "NETS"
                line = f"NETS {int(words[1]) - len(dropped_nets)} ;\n"
            elif words[:1] == ["END"] and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                name = words[1]
                if name in removed:
                    line = ""
                if name == placed:
                    moved_line = line.replace("+ FIXED (", "+ PLACED (")
            elif section == "NETS":
                if words[:1] == ["-"]:
                    skipping = words[1].split()[0] in dropped_nets
                    head = True
                if skipping:
                    if line.rstrip().endswith(";"):
                        skipping = False
                    line = ""
                elif head:
                    if removed and "(" in line:
                        line = pattern.sub("", line)
                    if "+" in line or line.rstrip().endswith(";"):
                        head = False
            cut.write(line)
            moved.write(moved_line)


def move_pin(source, target, pin, beside):
    """Copies the DEF with the connection pin taken off its net and put on the net of the connection beside."""
    connection = re.compile(r"\(\s*" + re.escape(pin[0]) + r"\s+" + re.escape(pin[1]) + r"\s*\)")
    neighbour = re.compile(r"\(\s*" + re.escape(beside[0]) + r"\s+" + re.escape(beside[1]) + r"\s*\)")
    with open(source) as handle:
        lines = handle.readlines()
    inside = False
    taken = added = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside and taken is None and connection.search(line):
            taken = index
        elif inside and added is None and neighbour.search(line):
            added = index
    if taken is None or added is None:
        return False
    lines[taken] = connection.sub("", lines[taken], count=1)
    lines[added] = neighbour.sub(lambda match: f"{match.group(0)} ( {pin[0]} {pin[1]} )", lines[added], count=1)
    with open(target, "w") as handle:
        handle.writelines(lines)
    return True


def selftest(args, plan, cells, layout, result):
    faults = result["faults"]
    print(f"selftest: the layout itself gives {'PASS' if not faults else 'FAIL, ' + str(len(faults)) + ' faults'}")
    if not result["groups"] or not result["kinds"]:
        print("check_spares: FAIL, selftest needs a layout with spare groups")
        return 1
    hole = largest_hole(result, layout, cells)
    largest, group, master = hole
    print(f"selftest: removing group {group} leaves the largest hole, {master} {largest:.1f} um from a row point")
    spares = layout["spares"]
    removed = set(result["groups"][group])
    dropped = {net for net, pairs in layout["nets"].items() if all(instance in removed for instance, _ in pairs)}
    placed = next((name for name in sorted(spares) if spares[name]["status"] == "FIXED"
                   and spares[name].get("kind") in plan["mix"] and spares[name]["group"] != group), None)
    if placed is None:
        print("check_spares: FAIL, selftest finds no FIXED spare to move to PLACED")
        return 1

    os.makedirs(args.out, exist_ok=True)
    if os.path.samefile(args.out, os.path.dirname(os.path.abspath(args.def_file))):
        print("check_spares: FAIL, selftest copies must not go beside the input")
        return 1
    removed_path = os.path.join(args.out, f"without_{group}.def")
    placed_path = os.path.join(args.out, f"placed_{placed}.def")
    start = time.time()
    write_copies(args.def_file, removed_path, removed, dropped, placed_path, placed)
    print(f"selftest: wrote {removed_path} ({len(removed)} components and {len(dropped)} nets out) and "
          f"{placed_path} in {time.time() - start:.1f} s")

    expected = {
        removed_path: f"FAIL {master}: largest distance {largest:.1f} um",
        placed_path: f"FAIL {placed} is PLACED, not FIXED",
    }

    # a spare flop put back on its gate's clock, ahead of the gate
    ungated = next((name for name in sorted(spares) if spares[name].get("kind") == "flop0"
                    and spares[name]["group"] != group), None)
    if ungated is None:
        print("check_spares: FAIL, selftest finds no spare flop to take off its group clock")
        return 1
    gate = f"{plan['prefix']}{spares[ungated]['group']}_gate"
    ungated_path = os.path.join(args.out, f"ungated_{ungated}.def")
    if not move_pin(args.def_file, ungated_path, (ungated, "CLK"), (gate, "CLK")):
        print(f"check_spares: FAIL, selftest finds no nets of {ungated}/CLK and {gate}/CLK to move between")
        return 1
    expected[ungated_path] = f"FAIL {ungated} CLK is on net"
    command = [sys.executable, os.path.abspath(__file__), "--settings", args.settings, "--step", str(args.step)]
    if args.clock_net_prefix:
        command += ["--clock-net-prefix", args.clock_net_prefix]

    # the layout itself under a spare prefix that matches no component
    unmatched_path = os.path.join(args.out, "no_such_spare")
    expected[unmatched_path] = "FAIL no spare cells (no component named no_such_spare_*)"
    runs = {}
    for path in expected:
        log = open(os.path.splitext(path)[0] + ".log", "w")
        arguments = ["--spare-prefix", "no_such_spare_", args.def_file] if path == unmatched_path else [path]
        runs[path] = (subprocess.Popen(command + arguments, stdout=log, stderr=subprocess.STDOUT), log)
    missed = 0
    for path, line in expected.items():
        process, log = runs[path]
        code = process.wait()
        log.close()
        with open(log.name) as handle:
            output = handle.read().splitlines()
        found = code == 1 and any(text.startswith(line) for text in output)
        missed += not found
        summary = output[-1] if output else "no output"
        print(f"selftest: {os.path.basename(path)}: exit {code}, {'caught' if found else 'MISSED'} '{line}'")
        print(f"  {summary}")
    if missed:
        print(f"check_spares: FAIL, selftest: {missed} of {len(expected)} broken copies not caught")
        return 1
    print(f"check_spares: PASS, selftest: group {group} removed, {placed} PLACED, {ungated} off its group "
          f"clock and a spare prefix that matches nothing each fail the check")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups of a layout against the plan.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--clock-net-prefix", help="the spare flops' CLK net must match this (glob characters "
                        "allowed); without it, the net must also clock a flop of the design")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of the row points, um")
    parser.add_argument("--eco", action="append", default=[], metavar="FILE",
                        help="a metal-only ECO file applied to the layout: the spares that it takes may be "
                        "connected, and the reach is reported without them")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, in place of the settings' spare_prefix")
    parser.add_argument("--selftest", action="store_true", help="check broken copies, which must fail")
    parser.add_argument("--out", help="folder of the selftest copies")
    args = parser.parse_args()
    if args.selftest and not args.out:
        parser.error("--selftest needs --out")
    if args.selftest and args.eco:
        parser.error("--selftest works on a layout without ECO")

    if "HIERARCHY_PREFIX" not in os.environ:
        print("check_spares: FAIL, HIERARCHY_PREFIX is not set (the level's instance prefix, empty for sagato_rcp)")
        return 1

    start = time.time()
    try:
        plan = read_settings(args.settings)
        if args.spare_prefix:
            plan["prefix"] = args.spare_prefix
        cells, sites = read_lef(plan["cell_lef"])
        layout = read_def(args.def_file, plan["prefix"], cells)
        layout["sites"] = sites
        print(f"check_spares: {args.def_file} read in {time.time() - start:.1f} s, plan {plan['prefix']}*, "
              f"spare_reach {plan['reach']:g} um, {len(plan['mix'])} kinds, tie {plan['tie']}")
        taken = [name for path in args.eco for name in read_eco(path)]
        result = check(layout, plan, cells, args.clock_net_prefix, args.step, taken)
    except (Unreadable, StopIteration, OSError, ValueError, IndexError) as error:
        print(f"check_spares: FAIL, {str(error) or 'the DEF ends inside a statement'}")
        return 1
    for line in result["report"]:
        print(line)
    for note in result["notes"]:
        print(f"NOTE {note}")
    for fault in result["faults"][:FAULTS_SHOWN]:
        print(f"FAIL {fault}")
    if len(result["faults"]) > FAULTS_SHOWN:
        print(f"FAIL and {len(result['faults']) - FAULTS_SHOWN} more faults")
    print(f"checked in {time.time() - start:.1f} s")

    if args.selftest:
        return selftest(args, plan, cells, layout, result)
    faults = result["faults"]
    if not layout["spares"]:
        print("check_spares: FAIL, no spare cells")
        return 1
    if faults:
        print(f"check_spares: FAIL, {len(faults)} faults, {len(result['groups'])} groups, first: {faults[0]}")
        return 1
    worst = max(result["kinds"], key=lambda master: result["kinds"][master]["largest"])
    eco = f", {len(result['taken'])} taken by the ECO" if result["taken"] else ""
    bound = f"bound {plan['reach']:g} before the ECO" if result["taken"] else f"of {plan['reach']:g}"
    print(f"check_spares: PASS, {len(result['groups'])} groups, {result['count']} cells{eco}, largest distance "
          f"{result['kinds'][worst]['largest']:.1f} um {bound} ({worst}), "
          f"{result['share']:.2f}% of the standard-cell area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
