#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py PLACED.def
       check_floorplan.py --selftest PLACED.def

LEVEL and HIERARCHY_PREFIX in the environment name the level, as the Makefile exports them.
"""

import os
import re
import subprocess
import sys
import tomllib

SETTINGS = "flow/settings.tcl"

# targets of the floorplan
UTILIZATION_PCT = 66
ASPECT_RATIO = (1.4, 1.6)
DIE_MAX_UM2 = 7.0e6
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = {
    "left": ["rx_*", "afc_*"],
    "right": ["m_axis_*"],
    "bottom": ["s_axil_*", "trig_*", "clk", "aclk", "rst_n", "aresetn", "scan_en", "test_mode", "scan_in*", "scan_out*"],
}
ROW_ORIENTATIONS = {"north": "N", "south": "FS"}
MACRO_SPACING_UM = 40.0
SCAN_CHAINS = 16
# routed utilization, against the outline's 66%
ROUTED_BAND_PCT = 1.0
TOLERANCE_UM = 1.0

# the flow's orientation names in DEF
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}

# tclsh keeps going after an error in a script read from its input, so the settings are read under catch
SETTINGS_DUMP = r"""
if {[catch {source flow/settings.tcl} message]} {
    puts stderr $message
    exit 1
}
foreach name [info globals] {
    if {[string match tcl* $name] || $name in {env argv argv0 argc auto_path errorCode errorInfo}} continue
    if {[array exists $name]} continue
    puts [list $name [string map {"\n" " "} [set $name]]]
}
"""


def tcl_list(text):
    """Splits a Tcl list (no substitution) into words."""
    words, depth, word, in_word = [], 0, "", False
    for char in text:
        if depth == 0 and char.isspace():
            if in_word:
                words.append(word)
                word, in_word = "", False
            continue
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
            in_word = True
            continue
        if char == "}":
            depth -= 1
            if depth > 0:
                word += char
            continue
        word += char
        in_word = True
    if in_word:
        words.append(word)
    return words


def read_settings():
    result = subprocess.run(["tclsh"], input=SETTINGS_DUMP, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"flow/settings.tcl: {result.stderr.strip() or 'tclsh failed'}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = tcl_list(line)
        settings[name] = value
    return settings


def die_limit(design):
    """The level's bound on die area from its locked limits."""
    path = f"signoff/{design}.limits.toml"
    with open(path, "rb") as handle:
        goals = tomllib.load(handle).get("goal", [])
    bounds = [goal["max"] for goal in goals if goal.get("figure") == "die_area_um2" and "max" in goal]
    if len(bounds) != 1:
        raise ValueError(f"{path} bounds die_area_um2 {len(bounds)} times, not once")
    return float(bounds[0]), path


def read_lef(paths):
    """Size and pin directions of each macro of the LEF files."""
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def statements(section):
    """DEF statements of a section, each from '-' to ';'."""
    text = " ".join(section)
    return [part.strip() for part in re.split(r";\s*(?=-|$)", text) if part.strip().startswith("-")]


def read_def(text):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    lines = text.splitlines()
    sections = {}
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] == "END" and current == words[1]:
            current = None
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and current is None:
            current = words[0]
            sections[current] = []
        elif current:
            sections[current].append(line)
    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]

    # ROW name site x y orient DO nx BY ny STEP sx sy
    design["row_boxes"] = []
    for row in design["rows"]:
        x, y, count = float(row[3]) / dbu, float(row[4]) / dbu, int(row[7])
        design["row_boxes"].append((x, y, x + count * float(row[11]) / dbu, y))

    for statement in statements(sections.get("COMPONENTS", [])):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (float(place.group(2)) / dbu, float(place.group(3)) / dbu, place.group(4)) if place else None
        design["components"][name] = {"master": master, "location": location}

    for statement in statements(sections.get("PINS", [])):
        words = statement.split()
        name = words[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        way = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (float(place.group(2)) / dbu, float(place.group(3)) / dbu) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": way.group(1) if way else "INPUT",
        }

    for statement in statements(sections.get("NETS", [])):
        words = statement.split()
        name = words[1]
        head = statement.split("+")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        design["nets"][name] = {"connections": connections, "layers": layers}

    for statement in statements(sections.get("SPECIALNETS", [])):
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return design


def check(design, settings, cells):
    faults = []
    notes = []
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0

    # outline
    ratio = die_width / die_height
    if not ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1]:
        faults.append(f"die {die_width:.0f} x {die_height:.0f} um has an aspect ratio of {ratio:.2f}, not about 3:2")
    if die_width * die_height > DIE_MAX_UM2:
        faults.append(f"die area {die_width * die_height / 1e6:.2f} mm2 exceeds 7 mm2")
    if die_width * die_height > settings["die_limit"]:
        faults.append(f"die area {die_width * die_height:.0f} um2 exceeds {settings['die_limit']:.0f} um2 of "
                      f"{settings['die_limit_file']}")
    if not design["row_boxes"]:
        faults.append("the layout has no rows")
        return faults, notes
    core = (
        min(box[0] for box in design["row_boxes"]),
        min(box[1] for box in design["row_boxes"]),
        max(box[2] for box in design["row_boxes"]),
        max(box[3] for box in design["row_boxes"]) + float(settings["row_height"]),
    )
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization: cells and macros over the core, without fill, decap and taps
    if int(float(settings["utilization_target"])) != UTILIZATION_PCT:
        faults.append(f"settings: utilization_target is {settings['utilization_target']}, the target is {UTILIZATION_PCT}%")
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = cells.get(component["master"])
        if master is None:
            faults.append(f"no LEF for master {component['master']}")
            continue
        if re.search(r"fill|decap|tap", component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    notes.append(f"utilization {utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
                 f"core {core_area / 1e6:.3f} mm2), target {UTILIZATION_PCT}%")
    if utilization > UTILIZATION_PCT:
        faults.append(f"placed utilization {utilization:.1f}% is over the {UTILIZATION_PCT}% target")

    # macros
    macros = {}
    unplaced = set()
    for name, component in design["components"].items():
        master = cells.get(component["master"])
        if not master or not master["class"].startswith("BLOCK"):
            continue
        name = name.replace("\\", "")
        if component["location"] is None:
            faults.append(f"macro {name} is not placed")
            unplaced.add(name)
            continue
        x, y, orientation = component["location"]
        width, height = master["size"]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        macros[name] = {"box": (x, y, x + width, y + height), "orientation": orientation, "master": component["master"]}

    # the level's arrangement, each store by its name below the prefix
    prefix = settings["hierarchy_prefix"]
    unplanned = set(macros)

    def planned(store):
        name = f"{prefix}{store}.u_mem"
        if name not in macros:
            if name not in unplaced:
                faults.append(f"the plan names {store}, which matches no macro ({name})")
            return None
        unplanned.discard(name)
        return name

    spacing = float(settings["macro_spacing"])
    if abs(spacing - MACRO_SPACING_UM) > TOLERANCE_UM:
        faults.append(f"settings: macro_spacing is {spacing:g} um, the plan {MACRO_SPACING_UM:.0f}")
    flow_orientations = tcl_list(settings["row_orientation"])
    flow_orientations = dict(zip(flow_orientations[0::2], flow_orientations[1::2]))
    rows = tcl_list(settings["macro_rows"])
    if not rows or len(rows) % 3:
        faults.append(f"settings: macro_rows is not a list of side, first x and stores: {settings['macro_rows']}")
        rows = []
    opening = None
    for side, first_x, stores in zip(rows[0::3], rows[1::3], rows[2::3]):
        stores = tcl_list(stores)
        if side not in ROW_ORIENTATIONS:
            faults.append(f"settings: macro row on the {side} side, the plan has rows north and south only")
            continue
        orientation = ROW_ORIENTATIONS[side]
        if ORIENTATIONS.get(flow_orientations.get(side)) != orientation:
            faults.append(f"settings: row_orientation gives {side} {flow_orientations.get(side)}, the plan {orientation}")
        names = [name for name in (planned(store) for store in stores) if name]
        if len(names) != len(stores) or not names:
            continue
        ordered = sorted(names, key=lambda name: macros[name]["box"][0])
        if ordered != names:
            faults.append(f"{side} row runs {[name[len(prefix):-len('.u_mem')] for name in ordered]} from west to "
                          f"east, not {stores}")
        for index, name in enumerate(ordered):
            box = macros[name]["box"]
            if macros[name]["orientation"] != orientation:
                faults.append(f"{name} is {macros[name]['orientation']}, its row wants {orientation}")
            edge = box[3] - core[3] if side == "north" else box[1] - core[1]
            if abs(edge) > TOLERANCE_UM:
                faults.append(f"{name} is {edge:+.1f} um off the {side} edge of the core")
            if index > 0:
                gap = box[0] - macros[ordered[index - 1]]["box"][2]
                if abs(gap - MACRO_SPACING_UM) > TOLERANCE_UM:
                    faults.append(f"{name} stands {gap:.1f} um from its neighbour, not {MACRO_SPACING_UM:.0f}")
        west, east = macros[ordered[0]]["box"][0], macros[ordered[-1]]["box"][2]
        if first_x == "east":
            if abs(east - core[2]) > TOLERANCE_UM:
                faults.append(f"{side} row ends at x = {east:.1f} um, not at the east edge of the core ({core[2]:.1f})")
            start = west
        else:
            start = float(first_x)
            if abs(west - start) > TOLERANCE_UM:
                faults.append(f"{side} row starts at x = {west:.1f} um, not {start:.0f}")
        if side == "south":
            opening = start if opening is None else min(opening, start)

    upper, lower = planned(settings["skid_stores_upper"]), planned(settings["skid_stores_lower"])
    if upper and lower:
        if macros[upper]["box"][1] <= macros[lower]["box"][1]:
            faults.append(f"skid store {upper} lies below {lower}")
        if macros[upper]["orientation"] != "N" or macros[lower]["orientation"] != "FS":
            faults.append(f"skid pair is {macros[upper]['orientation']} over {macros[lower]['orientation']}, "
                          "pins do not face the channel between them (N over FS)")
        for name in (upper, lower):
            if abs(macros[name]["box"][0] - core[0]) > TOLERANCE_UM:
                faults.append(f"{name} is not against the west edge of the core")
        channel = (macros[lower]["box"][3], macros[upper]["box"][1])
        for pin, data in design["pins"].items():
            if pin.startswith("rx_") and data["location"]:
                if not channel[0] - 20 <= data["location"][1] <= channel[1] + 20:
                    faults.append(f"pin {pin} at y = {data['location'][1]:.1f} um is outside the skid channel "
                                  f"{channel[0]:.1f} to {channel[1]:.1f} um")
    for store in tcl_list(settings["east_stores"]):
        name = planned(store)
        if name and abs(macros[name]["box"][2] - core[2]) > TOLERANCE_UM:
            faults.append(f"store {name} is not against the east edge of the core")
    for name in sorted(unplanned):
        faults.append(f"macro {name} has no place in the plan")

    # keep-outs around the macros: no rows and no cells
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    if halo_x <= 0 or halo_y <= 0:
        faults.append("settings: the macro halos must be above 0")
    keep_outs = [(box[0] - halo_x + 0.01, box[1] - halo_y + 0.01, box[2] + halo_x - 0.01, box[3] + halo_y - 0.01)
                 for box in (macro["box"] for macro in macros.values())]
    row_height = float(settings["row_height"])
    for row in design["row_boxes"]:
        for keep_out in keep_outs:
            if row[0] < keep_out[2] and row[2] > keep_out[0] and row[1] < keep_out[3] and row[1] + row_height > keep_out[1]:
                faults.append(f"a row at y = {row[1]:.2f} um runs into a macro keep-out")
                break
    crowded = 0
    for name, component in design["components"].items():
        master = cells.get(component["master"])
        if not master or master["class"].startswith("BLOCK") or component["location"] is None:
            continue
        x, y, _ = component["location"]
        width, height = master["size"]
        for keep_out in keep_outs:
            if x < keep_out[2] and x + width > keep_out[0] and y < keep_out[3] and y + height > keep_out[1]:
                crowded += 1
                break
    if crowded:
        faults.append(f"{crowded} cells lie in macro keep-outs")

    # pins by edge and layer
    sides = tcl_list(settings["pin_sides"])
    sides = {sides[index]: tcl_list(sides[index + 1]) for index in range(0, len(sides), 2)}
    for side, patterns in PIN_SIDES.items():
        if sorted(sides.get(side, [])) != sorted(patterns):
            faults.append(f"settings: pin_sides gives {side} {sides.get(side, [])}, the plan {patterns}")
    wanted = {}
    for side, patterns in PIN_SIDES.items():
        for pattern in patterns:
            wanted[pattern] = side
    if opening is None:
        faults.append("the plan has no south row, so the south-west opening has no east end")
        opening = core[2]
    for pin, data in design["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        side = next((side for pattern, side in wanted.items() if re.fullmatch(pattern.replace("*", ".*"), base)), None)
        if side is None:
            faults.append(f"pin {pin} belongs to no pin group of the plan")
            continue
        if data["location"] is None:
            faults.append(f"pin {pin} is not placed")
            continue
        x, y = data["location"]
        found = {"left": abs(x - die_x0) < TOLERANCE_UM, "right": abs(x - die_x1) < TOLERANCE_UM,
                 "bottom": abs(y - die_y0) < TOLERANCE_UM, "top": abs(y - die_y1) < TOLERANCE_UM}
        if not found[side]:
            actual = next((name for name, hit in found.items() if hit), "inside the die")
            faults.append(f"pin {pin} is on the {actual} edge, its group belongs on the {side}")
        if side == "bottom" and x > opening:
            faults.append(f"pin {pin} at x = {x:.1f} um is east of the south-west opening ({opening:.0f} um)")
        if data["layer"] not in SIGNAL_LAYERS:
            faults.append(f"pin {pin} is on {data['layer']}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")

    # routing layers
    low, high = settings["signal_layers"].split("-")
    if (low, high) != (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
        faults.append(f"settings: signal_layers is {settings['signal_layers']}, not {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")
    wire_layers = set()
    for net in design["nets"].values():
        wire_layers |= net["layers"]
    for layer in sorted(wire_layers - set(SIGNAL_LAYERS)):
        faults.append(f"signal wires on {layer}")
    if "TopMetal2" in design["special_layers"]:
        faults.append("supply wires on TopMetal2, which belongs to the chip")

    faults += check_scan(design, settings, cells)
    return faults, notes


def check_scan(design, settings, cells):
    faults = []
    if int(settings["scan_chains"]) != SCAN_CHAINS:
        faults.append(f"settings: scan_chains is {settings['scan_chains']}, not {SCAN_CHAINS}")
    twins = tcl_list(settings["scan_twins"])
    plain_flops = set(twins[0::2])
    scan_flops = set(twins[1::2])

    def direction(instance, pin):
        master = cells.get(design["components"][instance]["master"], {"pins": {}})
        return master["pins"].get(pin, "INPUT")

    pin_net = {}
    net_loads = {}
    net_driver = {}
    for net, data in design["nets"].items():
        for instance, pin in data["connections"]:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    net_driver[net] = (instance, pin)
                else:
                    net_loads.setdefault(net, []).append((instance, pin))
            elif direction(instance, pin) == "OUTPUT":
                net_driver[net] = (instance, pin)
            else:
                net_loads.setdefault(net, []).append((instance, pin))

    def master_of(instance):
        return design["components"][instance]["master"]

    def through(instance):
        """Input pin through which a buffer, an inverter or a clock gate passes its signal."""
        master = cells.get(master_of(instance), {"pins": {}})
        inputs = [pin for pin, kind in master["pins"].items() if kind == "INPUT" and pin not in ("VDD", "VSS")]
        if "CLK" in inputs:
            return "CLK"
        return inputs[0] if len(inputs) == 1 else None

    def source_of(net):
        """What drives a net once buffers, inverters and clock gates are passed: ("port", name) or ("cell", master)."""
        for _ in range(64):
            driver = net_driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return ("port", pin)
            passing = through(instance)
            if passing is None or (instance, passing) not in pin_net:
                return ("cell", master_of(instance))
            net = pin_net[(instance, passing)]
        return None

    def source_port(net):
        source = source_of(net)
        return source[1] if source and source[0] == "port" else None

    def is_tied(net):
        source = source_of(net)
        return source is not None and source[0] == "cell" and "tie" in source[1]

    asynchronous = set(tcl_list(settings["asynchronous_inputs"]))

    def first_stage(flop):
        """Data from an asynchronous input, or data tied and reset from one."""
        data = pin_net.get((flop, "D"))
        if source_port(data) in asynchronous:
            return True
        return is_tied(data) and source_port(pin_net.get((flop, "RESET_B"))) in asynchronous

    def reached(net, wanted="SCD"):
        """Pins of that name and scan_out ports that a net reaches, through buffers that repairs put in."""
        found = []
        pending = [net]
        while pending:
            for instance, pin in net_loads.get(pending.pop(), []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append((instance, pin))
                elif instance != "PIN" and pin == wanted:
                    found.append((instance, pin))
                elif instance != "PIN" and re.fullmatch(r"sg13g2_buf_\d+", master_of(instance)) and (instance, "X") in pin_net:
                    pending.append(pin_net[(instance, "X")])
        return found

    spares = {name for name in design["components"] if name.startswith(settings["spare_prefix"])}
    flops = [name for name, component in design["components"].items()
             if component["master"] in scan_flops and name not in spares]
    leftover = [name for name, component in design["components"].items() if component["master"] in plain_flops]
    if leftover:
        faults.append(f"{len(leftover)} flops have no scan twin, such as {leftover[0]}")

    chained = {}
    chains = 0
    for index in range(SCAN_CHAINS * 4):
        port = f"scan_in[{index}]"
        if port not in design["pins"]:
            break
        net = pin_net.get(("PIN", port))
        order = []
        end = None
        while net is not None and len(order) <= len(flops):
            targets = reached(net)
            ports = [target for target in targets if target[0] == "PIN"]
            if ports:
                end = ports[0][1]
                break
            if len(targets) != 1:
                break
            order.append(targets[0][0])
            net = pin_net.get((targets[0][0], "Q"))
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index}: scan_in[{index}] does not reach scan_out[{index}] "
                          f"({len(order)} flops, ends at {end or 'nothing'})")
            continue
        chains += 1
        domains = {source_port(pin_net.get((flop, "CLK"))) for flop in order}
        if len(domains) != 1 or None in domains:
            faults.append(f"chain {index} spans clock domains {sorted(str(domain) for domain in domains)}")
        for position, flop in enumerate(order):
            if not first_stage(flop):
                continue
            if position == len(order) - 1:
                faults.append(f"chain {index} ends on {flop}, the first stage of a synchronizer")
            elif (order[position + 1], "D") not in reached(pin_net.get((flop, "Q")), "D"):
                faults.append(f"chain {index} takes {flop}, the first stage of a synchronizer, "
                              f"into {order[position + 1]} and not into its own second stage")
        for flop in order:
            if flop in chained:
                faults.append(f"{flop} is on chains {chained[flop]} and {index}")
            chained[flop] = index
    unchained = [flop for flop in flops if flop not in chained]
    if chains != SCAN_CHAINS:
        faults.append(f"{chains} scan chains, not {SCAN_CHAINS}")
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    for flop in chained:
        if flop.startswith(settings["spare_prefix"]):
            faults.append(f"spare {flop} is on chain {chained[flop]}")
    return faults


def lef_paths(settings):
    return [settings["tech_lef"], settings["cell_lef"]] + tcl_list(settings["macro_lefs"])


def run(text, settings, cells):
    return check(read_def(text), settings, cells)


def routed_utilization(text, cells):
    """Cells, spares included, and macros over the core of a routed layout, without fill, decap and taps."""
    design = read_def(text)
    if not design["row_boxes"]:
        raise ValueError("the layout has no rows")
    row_height = float(read_settings()["row_height"])
    core = (min(box[0] for box in design["row_boxes"]), min(box[1] for box in design["row_boxes"]),
            max(box[2] for box in design["row_boxes"]), max(box[3] for box in design["row_boxes"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for component in design["components"].values():
        master = cells.get(component["master"])
        if master is None:
            raise ValueError(f"no LEF for master {component['master']}")
        if re.search(r"fill|decap|tap", component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    return 100.0 * (cell_area + macro_area) / core_area, cell_area, macro_area, core_area


def check_routed(text, cells):
    utilization, cell_area, macro_area, core_area = routed_utilization(text, cells)
    print(f"note: routed utilization {utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros "
          f"{macro_area / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2), target {UTILIZATION_PCT}% "
          f"within {ROUTED_BAND_PCT:.0f}%")
    return abs(utilization - UTILIZATION_PCT) <= ROUTED_BAND_PCT


def routed_selftest(text, cells):
    """A copy without every tenth standard cell must fall out of the band."""
    if not check_routed(text, cells):
        print("selftest: the layout itself fails, so the broken copy proves nothing")
        return 1
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    kept = []
    count = 0
    for statement in re.split(r"(?=^\s*- )", text[start:end], flags=re.M):
        master = re.match(r"\s*- \S+ (\S+)", statement)
        if master and master.group(1).startswith("sg13g2_") and not re.search(r"fill|decap|tap", master.group(1)):
            count += 1
            if count % 10 == 0:
                continue
        kept.append(statement)
    caught = not check_routed(text[:start] + "".join(kept) + text[end:], cells)
    print(f"selftest: a tenth of the cells taken away: {'caught' if caught else 'MISSED'}")
    return 0 if caught else 1


def selftest(text, settings, cells):
    """Each broken copy of a passing layout must fail with its own message."""
    faults, _ = run(text, settings, cells)
    if faults:
        print("selftest: the layout itself fails, so the broken copies prove nothing")
        return 1
    pin = re.search(r"- (rx_sample\[0\]) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)
    die_x = re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) ", text).group(1)
    moved_pin = text[:pin.start(2)] + die_x + text[pin.end(2):]
    rows = tcl_list(settings["macro_rows"])
    side, store = rows[0], tcl_list(rows[2])[0]
    escaped = re.escape((settings["hierarchy_prefix"] + store + ".u_mem").replace("[", "\\[").replace("]", "\\]"))
    macro = re.search(r"- (" + escaped + r" \S+ \+ FIXED \( \S+ \S+ \) )(N|FS) ", text)
    flipped = "FS" if macro.group(2) == "N" else "N"
    flipped_macro = text[:macro.start(2)] + flipped + text[macro.end(2):]
    missing = dict(settings, skid_stores_upper="u_skid.u_no_such_ram")
    cut = re.search(r"\( (\S+) SCD \)", text[text.index("\nNETS"):])
    cut_start = text.index("\nNETS") + cut.start()
    cut_chain = text[:cut_start] + text[cut_start + len(cut.group(0)):]
    cases = [
        ("rx_sample[0] moved to the east edge", moved_pin, settings, "pin rx_sample[0] is on the right edge"),
        (f"first store of the {side} row flipped", flipped_macro, settings, f"its row wants {macro.group(2)}"),
        ("one scan input pin cut off", cut_chain, settings, "does not reach scan_out"),
        ("a store of the plan that matches no macro", text, missing, "u_skid.u_no_such_ram, which matches no macro"),
    ]
    failed = 0
    for title, broken, plan, expected in cases:
        faults, _ = run(broken, plan, cells)
        caught = any(expected in fault for fault in faults)
        print(f"selftest: {title}: {'caught' if caught else 'MISSED'}")
        for fault in faults[:3]:
            print(f"  {fault}")
        failed += not caught
    return 1 if failed else 0


def main(arguments):
    if len(arguments) == 2 and arguments[0] in ("--selftest", "--routed", "--routed-selftest"):
        mode, path = arguments[0].lstrip("-"), arguments[1]
    elif len(arguments) == 1:
        mode, path = "check", arguments[0]
    else:
        print(__doc__)
        return 2
    if "HIERARCHY_PREFIX" not in os.environ:
        print("floorplan check: FAIL, HIERARCHY_PREFIX is not set (the level's instance prefix, empty for sagato_rcp)")
        return 1
    try:
        settings = read_settings()
        settings["die_limit"], settings["die_limit_file"] = die_limit(settings["design"])
    except (OSError, ValueError, KeyError) as error:
        print(f"floorplan check: FAIL, {error}")
        return 1
    cells = read_lef(lef_paths(settings))
    with open(path) as handle:
        text = handle.read()
    if mode == "selftest":
        return selftest(text, settings, cells)
    if mode in ("routed", "routed-selftest"):
        try:
            if mode == "routed-selftest":
                return routed_selftest(text, cells)
            passed = check_routed(text, cells)
        except ValueError as error:
            print(f"routed utilization: FAIL, {error}")
            return 1
        print(f"routed utilization: {'PASS' if passed else 'FAIL'} on {path}")
        return 0 if passed else 1
    faults, notes = run(text, settings, cells)
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults) on {path}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
