#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "block.toml"
TOP = "sagato_rcp"
CLOCK_GATE = "sg13g2_slgcp_1"
# held low on both sides, in functional mode
TIED_LOW = ("scan_en", "test_mode")
# flip-flop kinds left by dffunmap, and the kind each takes with an enable
ENABLE_KIND = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
CUT_KINDS = ("$dff", "$adff", "$aldff")
# cells that must not be left after the cut
STATEFUL = re.compile(r"^\$(_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|DLATCHSR|SR|FF)_\w*|"
                      r"\w*dff\w*|\w*dlatch\w*|sr|ff|mem\w*|any\w*|all\w*|initstate|check|assert|assume|cover|"
                      r"print|live|fair)$")

# Register names that differ between the releases. Each FIFO entry is named u_stream.fifo[ENTRY], 128 bits wide.
# Release 1.2 packs the entries into the vector u_stream.fifo and release 1.3 and later hold each in
# u_stream.g_entry[ENTRY].word. A word of an array that maps as a memory is named MEMORY[WORD].
PACKED_ENTRIES = {"u_stream.fifo": 128}
RENAMES = [(re.compile(r"^u_stream\.g_entry\[(\d+)\]\.word$"), r"u_stream.fifo[\1]")]
MEMORY_WORD = re.compile(r"^\$memory\\(?P<memory>.+?)\[(?P<word>\d+)\]\$")


class CheckError(Exception):
    pass


class Clock:
    def __init__(self, seconds):
        self.end = time.monotonic() + seconds
        self.seconds = seconds

    def left(self):
        left = self.end - time.monotonic()
        if left <= 0:
            raise CheckError(f"wall-clock limit of {self.seconds} s reached")
        return left


def run(command, log, clock, errors=None):
    with open(log, "w") as handle, open(errors or os.devnull, "w") as error_handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=error_handle if errors else subprocess.STDOUT,
                                    timeout=clock.left(), stdin=subprocess.DEVNULL)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} stopped at the wall-clock limit of {clock.seconds} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    return result.returncode


def yosys(script, log, clock, allowed=None):
    script_file = log.with_suffix(".ys")
    script_file.write_text(script)
    # stderr apart, since it would break into the lines of the log
    stderr = log.with_suffix(".err")
    if run(["yosys", "-s", str(script_file)], log, clock, errors=stderr) != 0:
        errors = re.findall(r"^ERROR: (.*)$", stderr.read_text(errors="replace"), re.M)
        if allowed and len(errors) == 1 and re.match(allowed, errors[0]):
            return False
        raise CheckError(f"yosys failed, see {log}: {errors[0] if errors else 'no error message'}")
    return True


# the clock gate and SRAMs as black boxes with their Liberty pins
def kit_libraries(kit):
    macros = [macro["name"] for macro in tomllib.loads(CONFIG.read_text()).get("macro", [])]
    if not macros:
        raise CheckError(f"no [[macro]] entries in {CONFIG}")
    files = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    files += [kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in macros]
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing Liberty {path}")
    clocks = {}
    for path in files[1:]:
        text = path.read_text()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell or cell.group(1) not in macros:
            raise CheckError(f"{path} does not hold one of {macros}")
        pins = re.split(r"\bpin\s*\(", text)[1:]
        clocks[cell.group(1)] = {re.match(r"\s*(\w+)", pin).group(1) for pin in pins
                                 if re.search(r"^\s*clock\s*:\s*\"?true", pin.split("pin(")[0], re.M)}
        if not clocks[cell.group(1)]:
            raise CheckError(f"{path}: no clock pin")
    return files, clocks


def sources(rtl_root):
    listing = rtl_root / "rtl" / "files.f"
    if not listing.is_file():
        raise CheckError(f"missing {listing}")
    files = []
    for line in listing.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            path = rtl_root / line
            if not path.is_file():
                raise CheckError(f"{listing} names {line}, which is missing")
            files.append(path)
    return files


def old_rtl(base, out_dir, clock):
    folder = out_dir / "old"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = out_dir / "old.tar"
    with open(archive, "wb") as handle:
        result = subprocess.run(["git", "-C", str(ROOT), "archive", base, "rtl"], stdout=handle,
                                stderr=subprocess.PIPE, timeout=clock.left())
    if result.returncode != 0:
        raise CheckError(f"git archive {base} rtl failed: {result.stderr.decode(errors='replace').strip()}")
    if run(["tar", "-x", "-f", str(archive), "-C", str(folder)], out_dir / "old_tar.log", clock) != 0:
        raise CheckError(f"could not unpack {archive}")
    archive.unlink()
    return folder


# JSON netlist helpers
class Netlist:
    def __init__(self, path):
        self.path = path
        design = json.loads(path.read_text())
        if TOP not in design["modules"]:
            raise CheckError(f"{path}: no module {TOP}")
        self.design = design
        self.module = design["modules"][TOP]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.next_bit = 1 + max([bit for net in self.module["netnames"].values() for bit in net["bits"]
                                 if isinstance(bit, int)] + [1])
        self.count = 0

    def write(self, path):
        path.write_text(json.dumps(self.design))

    def bits(self, width):
        first = self.next_bit
        self.next_bit += width
        return list(range(first, first + width))

    def add(self, kind, parameters, inputs, outputs):
        self.count += 1
        while f"$prove${self.count}" in self.cells:
            self.count += 1
        connections = dict(inputs)
        connections.update(outputs)
        directions = {port: "input" for port in inputs}
        directions.update({port: "output" for port in outputs})
        self.cells[f"$prove${self.count}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {name: format(value, "032b") for name, value in parameters.items()},
            "port_directions": directions, "connections": connections}

    def binary(self, kind, a, b):
        y = self.bits(len(a))
        self.add(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": len(a)},
                 {"A": a, "B": b}, {"Y": y})
        return y

    def invert(self, a):
        y = self.bits(len(a))
        self.add("$not", {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": len(a)}, {"A": a}, {"Y": y})
        return y

    def mux(self, a, b, select, y=None):
        y = y if y is not None else self.bits(len(a))
        self.add("$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": select}, {"Y": y})
        return y

    def copy(self, a):
        y = self.bits(len(a))
        self.add("$pos", {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": len(a)}, {"A": a}, {"Y": y})
        return y

    def add_port(self, name, direction, bits):
        if name in self.ports:
            raise CheckError(f"port name {name} taken twice")
        self.ports[name] = {"direction": direction, "bits": bits}
        self.module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}


def parameter(cell, name):
    value = cell["parameters"][name]
    return int(value, 2) if isinstance(value, str) else int(value)


def active_high(netlist, bit, polarity):
    return [bit] if polarity else netlist.invert([bit])


# hold scan_en and test_mode at 0
def tie_low(netlist):
    tied = {}
    for name in TIED_LOW:
        if name not in netlist.ports or netlist.ports[name]["direction"] != "input":
            raise CheckError(f"{netlist.path}: no input port {name} to hold at 0")
        for bit in netlist.ports[name]["bits"]:
            tied[bit] = "0"
        del netlist.ports[name]
    for cell in netlist.cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [tied.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
    for net in netlist.module["netnames"].values():
        net["bits"] = [tied.get(bit, bit) if isinstance(bit, int) else bit for bit in net["bits"]]


# Every register clocked by a gate's GCLK takes the gate's CLK and the gate's enable (GATE or SCE) in its own
# enable. GCLK may reach nothing else.
def gates_as_enables(netlist, macro_clocks):
    gates = {name: cell for name, cell in netlist.cells.items() if cell["type"] == CLOCK_GATE}
    gated = {}
    for name, cell in gates.items():
        out = cell["connections"]["GCLK"]
        if len(out) != 1 or not isinstance(out[0], int):
            raise CheckError(f"gate {name}: GCLK is not one net")
        gated[out[0]] = name
    for name, port in netlist.ports.items():
        for bit in port["bits"]:
            if bit in gated:
                raise CheckError(f"gate {gated[bit]}: GCLK reaches the port {name}")

    uses = {name: [] for name in gates}
    for cell_name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                continue
            for index, bit in enumerate(bits):
                if bit in gated:
                    uses[gated[bit]].append((cell_name, port, index))

    enables = {}
    for name, cell in gates.items():
        pins = cell["connections"]
        clock, gate_pin, scan_pin = pins["CLK"][0], pins["GATE"][0], pins["SCE"][0]
        if clock in gated:
            raise CheckError(f"gate {name}: CLK comes from gate {gated[clock]}")
        enable = [gate_pin] if scan_pin == "0" else netlist.binary("$or", [gate_pin], [scan_pin])
        enables[name] = (clock, enable)

    report = []
    for name in sorted(gates):
        clock, enable = enables[name]
        flops = 0
        ports = 0
        if not uses[name]:
            raise CheckError(f"gate {name}: GCLK drives nothing")
        for cell_name, port, index in uses[name]:
            cell = netlist.cells[cell_name]
            kind = cell["type"]
            if kind in ENABLE_KIND and port == "CLK":
                if parameter(cell, "CLK_POLARITY") != 1:
                    raise CheckError(f"gate {name}: {cell_name} takes GCLK on its falling edge")
                width = parameter(cell, "WIDTH")
                cell["type"] = ENABLE_KIND[kind]
                cell["connections"]["CLK"] = [clock]
                cell["connections"]["EN"] = enable
                cell["port_directions"]["EN"] = "input"
                cell["parameters"]["EN_POLARITY"] = format(1, "032b")
                flops += width
            elif kind in ENABLE_KIND.values() and port == "CLK":
                if parameter(cell, "CLK_POLARITY") != 1:
                    raise CheckError(f"gate {name}: {cell_name} takes GCLK on its falling edge")
                own = active_high(netlist, cell["connections"]["EN"][0], parameter(cell, "EN_POLARITY"))
                cell["connections"]["CLK"] = [clock]
                cell["connections"]["EN"] = netlist.binary("$and", own, enable)
                cell["parameters"]["EN_POLARITY"] = format(1, "032b")
                flops += parameter(cell, "WIDTH")
            elif kind == "$mem_v2" and port in ("WR_CLK", "RD_CLK"):
                side = port[:2]
                if not (parameter(cell, f"{side}_CLK_ENABLE") >> index) & 1:
                    raise CheckError(f"gate {name}: {cell_name} {side} port {index} is not clocked")
                if not (parameter(cell, f"{side}_CLK_POLARITY") >> index) & 1:
                    raise CheckError(f"gate {name}: {cell_name} {side} port {index} takes GCLK on its falling edge")
                width = parameter(cell, "WIDTH")
                pins = cell["connections"]
                pins[port][index] = clock
                if side == "WR":
                    span = slice(index * width, (index + 1) * width)
                    pins["WR_EN"][span] = netlist.binary("$and", pins["WR_EN"][span], enable * width)
                else:
                    if pins["RD_SRST"][index] != "0":
                        raise CheckError(f"gate {name}: {cell_name} read port {index} has a synchronous reset")
                    pins["RD_EN"][index:index + 1] = netlist.binary("$and", pins["RD_EN"][index:index + 1], enable)
                ports += 1
            elif port in macro_clocks.get(kind, ()):
                # an SRAM keeps its pins: its clock pin takes CLK and the enable is compared beside it
                cell["connections"][port][index] = clock
                netlist.add_port(f"pin({cell_name}.{port}.enable)", "output", netlist.copy(enable))
                ports += 1
            else:
                raise CheckError(f"gate {name}: GCLK reaches {cell_name} ({kind}) pin {port}, "
                                 "which is not a register clock")
        del netlist.cells[name]
        report.append((name, flops, ports))
    return report


# public names of each net bit
def register_names(netlist):
    names = {}
    for net_name, net in netlist.module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((net_name, index))
    return names


def register_key(names, cell_name, bit, position):
    match = MEMORY_WORD.match(cell_name)
    if match:
        return f"{match['memory']}[{match['word']}]", position
    found = sorted(names.get(bit, []))
    if not found:
        raise CheckError(f"flip-flop {cell_name} bit {position} has no public name")
    # the variable that the elaboration named the flip-flop after, else the first name
    driven = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else ""
    own = sorted((entry for entry in found if re.match(re.escape(entry[0]) + r"($|[.\[])", driven)),
                 key=lambda entry: -len(entry[0]))
    name, index = own[0] if own else found[0]
    if name in PACKED_ENTRIES:
        width = PACKED_ENTRIES[name]
        return f"{name}[{index // width}]", index % width
    for pattern, replacement in RENAMES:
        if pattern.match(name):
            return pattern.sub(replacement, name), index
    return name, index


# The cut: each flip-flop's output becomes an input port state(NAME) and its next state an output port
# next(NAME), so that each side is one combinational step. An asynchronous reset or load shows at the output
# and in the next state, as async2sync models it. SRAM outputs become input ports cut(INSTANCE.PIN) and their
# inputs output ports pin(INSTANCE.PIN).
def cut(netlist, macros):
    names = register_names(netlist)
    clock_of = {port["bits"][0]: name for name, port in netlist.ports.items()
                if port["direction"] == "input" and len(port["bits"]) == 1}
    registers = {}
    for cell_name in sorted(netlist.cells):
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        if kind in CUT_KINDS:
            pins = cell["connections"]
            clock = pins["CLK"][0]
            if clock not in clock_of:
                raise CheckError(f"flip-flop {cell_name} is clocked by a net that is not an input port")
            edge = "rise" if parameter(cell, "CLK_POLARITY") else "fall"
            width = len(pins["Q"])
            state = netlist.bits(width)
            if kind == "$dff":
                visible, following = state, pins["D"]
            else:
                control, value = ("ARST", None) if kind == "$adff" else ("ALOAD", pins["AD"])
                if value is None:
                    constant = cell["parameters"]["ARST_VALUE"]
                    value = ["1" if digit == "1" else "0" if digit == "0" else "x" for digit in reversed(constant)]
                polarity = parameter(cell, f"{control}_POLARITY")
                select = active_high(netlist, pins[control][0], polarity)
                visible = netlist.mux(state, value, select)
                following = netlist.mux(pins["D"], value, select)
            following = netlist.copy(following)
            netlist.add("$pos", {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width}, {"A": visible},
                        {"Y": pins["Q"]})
            for position in range(width):
                key = register_key(names, cell_name, pins["Q"][position], position)
                registers.setdefault(key[0], {})
                if key[1] in registers[key[0]]:
                    raise CheckError(f"register {key[0]} bit {key[1]} has two flip-flops")
                registers[key[0]][key[1]] = (state[position], following[position], clock_of[clock], edge, kind)
            del netlist.cells[cell_name]
        elif kind in macros:
            for pin, bits in sorted(cell["connections"].items()):
                direction = cell["port_directions"].get(pin)
                if direction == "output":
                    netlist.add_port(f"cut({cell_name}.{pin})", "input", netlist.bits(len(bits)))
                    netlist.add("$pos", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)},
                                {"A": netlist.ports[f"cut({cell_name}.{pin})"]["bits"]}, {"Y": bits})
                elif direction == "input":
                    netlist.add_port(f"pin({cell_name}.{pin})", "output", netlist.copy(bits))
                else:
                    raise CheckError(f"{cell_name} pin {pin} has no direction")
            del netlist.cells[cell_name]
        elif not kind.startswith("$") or STATEFUL.match(kind):
            raise CheckError(f"cell {cell_name} of kind {kind} is left after the cut")

    table = {}
    for name in sorted(registers):
        bits = registers[name]
        order = sorted(bits)
        kinds = sorted({bits[index][2:] for index in order})
        netlist.add_port(f"state({name})", "input", [bits[index][0] for index in order])
        netlist.add_port(f"next({name})", "output", [bits[index][1] for index in order])
        table[name] = {"bits": order, "clocks": [f"{clock}/{edge}" for clock, edge, kind in kinds],
                       "kinds": sorted({kind for clock, edge, kind in kinds})}
    # Every name then ends in a bracket, so that equiv_make's NAME_gold and NAME_gate meet no other name. Named
    # nets inside the step pair as well, as cut points that the proof must also prove.
    wrapped = {name: name if name.endswith(")") else f"port({name})" for name in netlist.ports}
    netlist.module["ports"] = {wrapped[name]: port for name, port in netlist.ports.items()}
    netlist.ports = netlist.module["ports"]
    netlist.module["netnames"] = {
        name if net.get("hide_name") else wrapped.get(name, f"net({name})"): net
        for name, net in netlist.module["netnames"].items()}
    inputs = sorted(name for name, port in netlist.ports.items()
                    if port["direction"] == "input" and name.startswith("port("))
    outputs = {name: len(port["bits"]) for name, port in netlist.ports.items()
               if port["direction"] == "output" and not name.startswith(("next(", "pin("))}
    pins = {name: len(port["bits"]) for name, port in netlist.ports.items() if name.startswith("pin(")}
    cuts = {name: len(port["bits"]) for name, port in netlist.ports.items() if name.startswith("cut(")}
    ports = {name: len(port["bits"]) for name, port in netlist.ports.items()}
    return {"registers": table, "outputs": outputs, "pins": pins, "cuts": cuts, "inputs": inputs, "ports": ports,
            "reads": register_reads(netlist)}


# the registers in each output port's cone, taken a whole cell at a time
def register_reads(netlist):
    registers = sorted(name[len("state("):-1] for name, port in netlist.ports.items()
                       if port["direction"] == "input" and name.startswith("state("))
    state = {}
    for index, name in enumerate(registers):
        for bit in netlist.ports[f"state({name})"]["bits"]:
            state[bit] = 1 << index
    sources = {}
    driver = {}
    for cell_name, cell in netlist.cells.items():
        sources[cell_name] = {bit for port, bits in cell["connections"].items()
                              if cell["port_directions"].get(port) == "input" for bit in bits if isinstance(bit, int)}
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = cell_name

    def mask_of(bit):
        return state.get(bit, 0) | (masks[driver[bit]] if bit in driver else 0)

    # Depth first without recursion. A cell that is reached again while open closes a loop.
    masks = {}
    for start in netlist.cells:
        stack = [(start, False)]
        open_cells = set()
        while stack:
            cell_name, done = stack.pop()
            if done:
                masks[cell_name] = 0
                for bit in sources[cell_name]:
                    masks[cell_name] |= mask_of(bit)
                open_cells.discard(cell_name)
            elif cell_name not in masks:
                if cell_name in open_cells:
                    raise CheckError(f"combinational loop through {cell_name}")
                open_cells.add(cell_name)
                stack.append((cell_name, True))
                stack.extend((driver[bit], False) for bit in sources[cell_name]
                             if bit in driver and driver[bit] not in masks)

    reads = {}
    for name, port in netlist.ports.items():
        if port["direction"] == "output":
            mask = 0
            for bit in port["bits"]:
                if isinstance(bit, int):
                    mask |= mask_of(bit)
            reads[name] = [register for index, register in enumerate(registers) if mask >> index & 1]
    return reads


def prepare_side(side, rtl_root, work, libraries, macros, clock):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    files = sources(rtl_root)
    reads = "\n".join(f"read_liberty -lib {path}" for path in libraries)
    # Kit cells other than the clock gate and the SRAMs take their Liberty functions and are flattened. A cell
    # without a function would leave its output undriven, which check -assert refuses.
    yosys(f"""{reads}
read_slang --threads 1 --top {TOP} -G TRIPS=2 {' '.join(str(path) for path in files)}
hierarchy -check -top {TOP}
read_liberty -overwrite -ignore_miss_func {libraries[0]}
select -assert-any =A:blackbox ={CLOCK_GATE} %i
flatten
chformal -remove
check -assert
memory_collect
dffunmap
# buffers go, every flip-flop stays, used or not
setattr -set keep 1 t:$dff t:$adff t:$aldff t:$dffsr
opt_clean
setattr -unset keep t:$dff t:$adff t:$aldff t:$dffsr
write_json {work / 'elaborated.json'}
""", work / "elaborate.log", clock)

    netlist = Netlist(work / "elaborated.json")
    tie_low(netlist)
    gates = gates_as_enables(netlist, macros)
    netlist.write(work / "enabled.json")

    yosys(f"""read_json {work / 'enabled.json'}
memory_map
dffunmap
write_json {work / 'mapped.json'}
""", work / "map.log", clock)

    netlist = Netlist(work / "mapped.json")
    summary = cut(netlist, macros)
    summary["gates"] = gates
    netlist.write(work / "cut.json")
    yosys(f"""read_json {work / 'cut.json'}
hierarchy -top {TOP}
opt_clean
select -assert-none t:$*dff* t:$*dlatch* t:$mem* t:$sr t:$ff
stat
write_rtlil {work / 'step.il'}
""", work / "step.log", clock)
    (work / "summary.json").write_text(json.dumps(summary, indent=1, sort_keys=True))
    return summary


# Each problem goes with the register it concerns, if any, so that the list of changes can take it.
def pair(old, new):
    problems = []
    for name in sorted(set(old["registers"]) | set(new["registers"])):
        if name not in new["registers"]:
            problems.append((name, f"unpaired register {name} (base only)"))
        elif name not in old["registers"]:
            problems.append((name, f"unpaired register {name} (present RTL only)"))
        else:
            a, b = old["registers"][name], new["registers"][name]
            if a["bits"] != b["bits"]:
                extra = sorted(set(a["bits"]) ^ set(b["bits"]))
                problems.append((name, f"unpaired bits of register {name}: {extra[:8]}"))
            if a["clocks"] != b["clocks"]:
                problems.append((name, f"register {name} is clocked by {a['clocks']} in the base and "
                                       f"{b['clocks']} in the present RTL"))
    for group in ("outputs", "pins", "cuts"):
        for name in sorted(set(old[group]) | set(new[group])):
            if old[group].get(name) != new[group].get(name):
                problems.append((None, f"unpaired {group[:-1]} {name}: {old[group].get(name)} bits in the base, "
                                       f"{new[group].get(name)} in the present RTL"))
    if old["inputs"] != new["inputs"]:
        problems.append((None, f"input ports differ: {sorted(set(old['inputs']) ^ set(new['inputs']))}"))
    return problems


# The list of changes holds one register name a line, where * stands for any text, under a comment that gives the
# reason. Each entry takes the registers of either side that it matches and that no entry above it took.
def read_changes(text, source):
    entries = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not re.fullmatch(r"[A-Za-z_][\w.\[\]*]*", line):
            raise CheckError(f"{source} line {number} is not a register name or pattern: {line}")
        entries.append((line, re.compile(re.escape(line).replace(r"\*", ".*"))))
    if not entries:
        raise CheckError(f"{source} lists no register")
    return entries


def left_out(changes, old, new):
    owner = {}
    problems = []
    names = sorted(set(old["registers"]) | set(new["registers"]))
    for entry, pattern in changes:
        matched = [name for name in names if pattern.fullmatch(name)]
        taken = [name for name in matched if name not in owner]
        if not matched:
            problems.append(f"list entry {entry} matches no register")
        elif not taken:
            problems.append(f"list entry {entry} matches only registers of the entries above it")
        owner.update((name, entry) for name in taken)
    return owner, problems


# Both steps go into one module, paired by port and net name. Logic that is the same on both sides merges, so
# that the SAT problems left hold only what differs. The $equiv cells are kept out of the merge, one to a
# compared bit. A named net that differs between the releases is only a hint, so it leaves the pairing for the
# next try, up to three tries. Ports never leave.
def prove_once(old_work, new_work, work, clock, attempt, blacklist):
    log = work / f"prove_{attempt}.log"
    status = work / f"status_{attempt}.txt"
    cells_file = work / f"equiv_cells_{attempt}.il"
    yosys(f"""read_rtlil {old_work / 'step.il'}
delete =A:blackbox
rename {TOP} gold
read_rtlil {new_work / 'step.il'}
delete =A:blackbox
rename {TOP} gate
equiv_make -blacklist {blacklist} gold gate equiv
hierarchy -top equiv
setattr -set keep 1 t:$equiv
opt_merge
opt_clean
equiv_simple -undef
tee -o {status} equiv_status
select t:$equiv
write_rtlil -selected {cells_file}
select -clear
equiv_status -assert
""", log, clock, allowed=r"Found \d+ unproven \$equiv cells in 'equiv_status -assert'")
    warnings = re.findall(r"^Warning: (.*)$", log.read_text(errors="replace"), re.M)
    if warnings:
        raise CheckError(f"the proof warns, see {log}: {warnings[0]}")
    text = status.read_text()
    found = re.search(r"Found (\d+) \$equiv cells in equiv:", text)
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not found or not counts:
        raise CheckError(f"no count of $equiv cells in {status}")
    cells = re.findall(r"^  cell \$equiv \S+\n    connect \\A (.+)\n    connect \\B (.+)\n    connect \\Y (.+)\n  end",
                       cells_file.read_text(), re.M)
    if len(cells) != int(found.group(1)):
        raise CheckError(f"equiv_status counts {found.group(1)} $equiv cells, {cells_file} holds {len(cells)}")
    # a proven cell has B tied to A
    points = {}
    for a, b, y in cells:
        name = re.sub(r" \[\d+\]$", "", y.strip()).lstrip("\\")
        points.setdefault(name, [0, 0])
        points[name][0 if a == b else 1] += 1
    if sum(entry[1] for entry in points.values()) != int(counts.group(2)):
        raise CheckError(f"equiv_status counts {counts.group(2)} unproven cells, {cells_file} "
                         f"{sum(entry[1] for entry in points.values())}")
    return points


def prove(old_work, new_work, work, clock, unpaired):
    blacklist = work / "blacklist.txt"
    dropped = []
    for attempt in (1, 2, 3):
        blacklist.write_text("".join(f"{name}\n" for name in unpaired + dropped))
        points = prove_once(old_work, new_work, work, clock, attempt, blacklist)
        hints = sorted(name for name, entry in points.items() if entry[1] and name.startswith("net("))
        if not hints:
            break
        dropped += hints
    return points, dropped, attempt


def check(base, new_root, out_dir, kit, jobs, clock, changes, old_cache=None, say=print):
    libraries, macros = kit_libraries(kit)
    out_dir.mkdir(parents=True, exist_ok=True)
    for pattern in ("prove_*", "status_*", "equiv_cells_*", "blacklist.txt"):
        for path in out_dir.glob(pattern):
            path.unlink()
    started = time.monotonic()
    if old_cache is None:
        old_root = old_rtl(base, out_dir, clock)
        sides = [("old", old_root, out_dir / "old_work"), ("new", new_root, out_dir / "new_work")]
    else:
        sides = [("new", new_root, out_dir / "new_work")]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {side: pool.submit(prepare_side, side, root, work, libraries, macros, clock)
                   for side, root, work in sides}
        results = {side: future.result() for side, future in futures.items()}
    old_work = out_dir / "old_work" if old_cache is None else old_cache
    if old_cache is not None:
        results["old"] = json.loads((old_cache / "summary.json").read_text())
    prepared = time.monotonic() - started
    old, new = results["old"], results["new"]
    for side, label in (("old", "base"), ("new", "present")):
        for name, flops, ports in results[side]["gates"]:
            say(f"{label} gate {name}: {flops} flip-flop bits and {ports} memory or SRAM ports take its enable")

    # A listed register of both sides still pairs as a cut point, so that a register that reads it is proved
    # against the same value, but its own next state need not prove.
    owner, problems = left_out(changes, old, new)
    problems += [text for name, text in pair(old, new) if name not in owner]
    # ports that pair with none stay out of the proof, which proves the rest
    unpaired = sorted(name for name in set(old["ports"]) | set(new["ports"])
                      if old["ports"].get(name) != new["ports"].get(name))
    points, dropped, attempts = prove(old_work, out_dir / "new_work", out_dir, clock, unpaired)
    proved = time.monotonic() - started - prepared
    listed_points = {f"next({name})" for name in owner}
    for name in sorted(points):
        if points[name][1] and name not in listed_points:
            problems.append(f"unproved {name}: {points[name][1]} of {sum(points[name])} bits")
    # a listed register that proves equal does not belong on the list
    for name in sorted(owner):
        point = points.get(f"next({name})")
        if point and not point[1]:
            problems.append(f"listed register {name} proves equal to the base ({owner[name]})")
    say(f"{len(dropped)} named nets differ and left the pairing, {attempts} tries" +
        (f": {' '.join(dropped[:20])}" if dropped else ""))

    def tally(names, port):
        paired = [name for name in names if port(name) in points]
        done = [name for name in paired if not points[port(name)][1]]
        return len(names), len(done)

    registers = sorted(set(old["registers"]) & set(new["registers"]) - set(owner))
    register_bits = sum(len(old["registers"][name]["bits"]) for name in registers)
    register_count, register_proved = tally(registers, lambda name: f"next({name})")
    output_count, output_proved = tally(sorted(set(old["outputs"]) & set(new["outputs"])), lambda name: name)
    pin_count, pin_proved = tally(sorted(set(old["pins"]) & set(new["pins"])), lambda name: name)
    nets = [entry for name, entry in points.items() if name.startswith("net(")]
    compared = [entry for name, entry in points.items() if name not in listed_points]
    points_total = sum(sum(entry) for entry in compared)
    points_proved = sum(entry[0] for entry in compared)

    # left out, by list entry
    def amount(count, bits):
        if not count:
            return "none"
        return f"{count} register{'s' if count != 1 else ''} ({bits} bit{'s' if bits != 1 else ''})"

    for entry, pattern in changes:
        counts = []
        for side in (old, new):
            taken = [name for name in side["registers"] if owner.get(name) == entry]
            counts.append(amount(len(taken), sum(len(side["registers"][name]["bits"]) for name in taken)))
        say(f"left out {entry}: {counts[0]} in the base, {counts[1]} in the present RTL")
    left = [sum(1 for name in side["registers"] if name in owner) for side in (old, new)]
    left_bits = [sum(len(side["registers"][name]["bits"]) for name in side["registers"] if name in owner)
                 for side in (old, new)]

    # Proved registers and outputs that read a listed register have the base's function, but their values
    # follow that register's new behaviour.
    readers = sorted(name for name, reads in new["reads"].items()
                     if name not in listed_points and name in points and not points[name][1]
                     and any(register in owner for register in reads))
    say(f"{len(readers)} proved registers and outputs read a listed register" +
        (f": {' '.join(readers)}" if readers else ""))

    for problem in problems:
        say(problem)
    verdict = "PASS" if not problems else "FAIL"
    say(f"prove-release {verdict}: {register_proved} of {register_count} registers outside the list proved "
        f"({register_bits} bits), {output_proved} of {output_count} outputs, {pin_proved} of {pin_count} SRAM "
        f"inputs; {len(changes)} list entries leave out {left[0]} registers ({left_bits[0]} bits) of the base and "
        f"{left[1]} ({left_bits[1]} bits) of the present RTL; {len(nets)} named nets paired as cut points; "
        f"{points_proved} of {points_total} compared bits proved; {len(problems)} "
        f"problem{'s' if len(problems) != 1 else ''}; "
        f"prepare {prepared:.0f} s, proof {proved:.0f} s")
    return not problems


# self-test: changes to the present RTL outside the list that must fail, each for its own reason
MUTANTS = [
    ("missed_write", "rcp_burst_fitter.sv", ".enable(burst_shift),",
     ".enable(burst_shift & ~in_burst[0]),",
     r"^unproved next\(u_fit\.burst\):"),
    ("changed_function", "rcp_lane_ctrl.sv", "\n                       | (next_range_delay != range_delay);", ";",
     r"^unproved next\(u_ctrl\.layout_change\):"),
    ("gate_on_data", "rcp_burst_fitter.sv", "burst[31] <= in_burst;",
     "burst[31] <= in_burst ^ {27'd0, burst_clk};",
     r"GCLK reaches .* which is not a register clock"),
    ("extra_register", "rcp_stream_out.sv", "  // read side\n",
     "  logic drop_seen;\n  always_ff @(posedge clk) drop_seen <= drop;\n\n  // read side\n",
     r"^unpaired register u_stream\.drop_seen \(present RTL only\)"),
]

# entries added to the list, on the present RTL
BAD_ENTRIES = [
    ("unmatched_entry", "u_regs.no_such_register", r"^list entry u_regs\.no_such_register matches no register$"),
    ("proved_entry", "u_ctrl.layout_change",
     r"^listed register u_ctrl\.layout_change proves equal to the base \(u_ctrl\.layout_change\)$"),
]


def mutant(name, file, old_text, new_text, expected, base, out_dir, kit, clock, changes, entry=None):
    folder = out_dir / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    if file:
        source = folder / "rtl" / file
        text = source.read_text()
        if text.count(old_text) != 1:
            raise CheckError(f"mutant {name}: the text to change is not found once in {file}")
        source.write_text(text.replace(old_text, new_text))
    if entry:
        changes = changes + read_changes(entry, name)
    lines = []
    try:
        passed = check(base, folder, folder, kit, 1, clock, changes, old_cache=out_dir / "reference" / "old_work",
                       say=lines.append)
    except CheckError as error:
        passed = False
        lines.append(f"prove-release FAIL: {error}")
    output = "\n".join(lines)
    (folder / "result.log").write_text(output + "\n")
    reason = re.search(expected, output, re.M)
    summary = [line for line in lines if line.startswith("prove-release")]
    report = [f"self-test: {name}: " + (summary[0] if summary else "no summary")]
    if passed:
        return report, f"{name} passed"
    if not reason:
        return report, f"{name} failed without the expected reason /{expected}/, see {folder / 'result.log'}"
    report.append(f"  failed as it must: {reason.group(0)}")
    return report, None


def selftest(base, out_dir, kit, jobs, clock, changes):
    failures = []
    # a line that is no register name stops the check before any proof
    try:
        read_changes("u_regs.status extra words\n", "unparsed_line")
        failures.append("unparsed_line passed")
    except CheckError as error:
        print(f"self-test: unparsed_line failed as it must: {error}")

    print("self-test: the present RTL as it stands must pass")
    if not check(base, ROOT, out_dir / "reference", kit, min(jobs, 2), clock, changes):
        raise CheckError("the present RTL does not pass, so the self-test shows nothing")
    cases = MUTANTS + [(name, None, None, None, expected, entry) for name, entry, expected in BAD_ENTRIES]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(mutant, *case[:5], base, out_dir, kit, clock, changes, *case[5:]) for case in cases]
        for future in futures:
            report, failure = future.result()
            print("\n".join(report))
            if failure:
                failures.append(failure)
    return failures, len(cases) + 1


def main():
    parser = argparse.ArgumentParser(description="the present RTL against a base release, register by register, "
                                                 "except the registers of a list of changes")
    parser.add_argument("--base", required=True, help="commit of the base release")
    parser.add_argument("--changes", type=Path, required=True, help="registers that differ from the base")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--kit", type=Path, default=None, help="libs.ref of the kit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200, help="wall-clock limit in s")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs takes 1 to 4")
    clock = Clock(args.timeout)
    started = time.monotonic()
    try:
        if not args.changes.is_file():
            raise CheckError(f"missing list of changes {args.changes}")
        changes = read_changes(args.changes.read_text(), args.changes)
        kit = args.kit
        if kit is None:
            if "PDK_ROOT" not in os.environ:
                raise CheckError("PDK_ROOT is not set")
            kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        if args.selftest:
            failures, cases = selftest(args.base, args.out.resolve(), kit, args.jobs, clock, changes)
            for failure in failures:
                print(f"self-test: {failure}")
            print(f"prove-release self-test {'PASS' if not failures else 'FAIL'}: {cases - len(failures)} "
                  f"of {cases} bad inputs failed as they must, {time.monotonic() - started:.0f} s")
            return 0 if not failures else 1
        passed = check(args.base, ROOT, args.out.resolve(), kit, args.jobs, clock, changes)
        print(f"wall clock {time.monotonic() - started:.0f} s")
        return 0 if passed else 1
    except CheckError as error:
        print(f"prove-release FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
