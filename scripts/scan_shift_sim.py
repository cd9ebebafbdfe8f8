#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "scan_shift_sim.cpp"
CLOCK_GATES = ROOT / "scripts" / "scan_shift_sim.v"
CHAINS = 16
# the harness's name for the model of the level's top
MODEL_CLASS = "Vscan_shift_top"
CORNER = "typ_1p20V_25C"
MARKER_START = 40
TAIL = 200
SELFTEST_CHAIN = 5
ALIAS = "assign"


class CheckError(Exception):
    pass


def read_level():
    """The level's top and macros, from its configuration and design file."""
    if "HIERARCHY_PREFIX" not in os.environ:
        raise CheckError("HIERARCHY_PREFIX is not set (the level's instance prefix, empty for sagato_rcp)")
    level = os.environ.get("LEVEL", "sagato_rcp")
    config = ROOT / "signoff" / f"{level}.toml"
    if not config.is_file():
        raise CheckError(f"no configuration {config} for level {level}")
    settings = tomllib.loads(config.read_text())
    prefix = settings.get("vars", {}).get("prefix")
    if prefix != os.environ["HIERARCHY_PREFIX"]:
        raise CheckError(f"HIERARCHY_PREFIX is '{os.environ['HIERARCHY_PREFIX']}', {config.name} gives '{prefix}'")
    design = json.loads((ROOT / settings["design"]).read_text())
    return {"top": design["top"], "macros": design["macros"]}


# the level's top and macros, and the spare prefix of --spare-prefix, set by main
DESIGN = {}


def run(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} did not finish within {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


# cell models

def write_models(out_dir):
    try:
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    except KeyError:
        raise CheckError("PDK_ROOT is not set")
    macros = DESIGN["macros"]
    cell_lib = kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{CORNER}.lib"
    macro_libs = [kit / "sg13g2_sram" / "lib" / f"{macro}_{CORNER}.lib" for macro in macros]
    for lib in [cell_lib] + macro_libs:
        if not lib.is_file():
            raise CheckError(f"missing Liberty {lib}")

    # memories stay black boxes, since shifting never reads them
    cells = out_dir / "cells.v"
    boxes = out_dir / "macros.v"
    script = (f"read_liberty -ignore_miss_func {cell_lib}; write_verilog -noattr {cells}; design -reset; "
              f"read_liberty -lib {' '.join(str(lib) for lib in macro_libs)}; write_verilog -noattr -blackboxes {boxes}")
    run(["yosys", "-q", "-p", script], out_dir / "models.log", 300)
    return [cells, boxes, CLOCK_GATES]


def read_masters(model_files):
    masters = {ALIAS: {"inputs": {"A"}, "outputs": {"X"}, "kind": "buffer"}}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            name, body = match.groups()
            inputs = re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*[;,]?\s*$", body, re.M)
            outputs = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*[;,]?\s*$", body, re.M)
            kind = "other"
            statements = re.findall(r"^\s*assign\s+[^;]*;", body, re.M)
            assigns = {target: (bool(inverted), operand) for target, inverted, operand
                       in re.findall(r"^\s*assign\s+(\w+)\s*=\s*(~?)\s*(\w+)\s*;", body, re.M)}
            if len(inputs) == 1 and len(outputs) == 1 and statements and len(assigns) == len(statements):
                signal, inverted = outputs[0], False
                while signal in assigns:
                    flip, signal = assigns.pop(signal)
                    inverted ^= flip
                if signal == inputs[0]:
                    kind = "inverter" if inverted else "buffer"
            if kind == "other" and "GCLK" in outputs:
                kind = "clock_gate"
            elif kind == "other" and "always @(posedge" in body:
                kind = "scan_flop" if "SCD" in inputs and "SCE" in inputs else "flop"
            masters[name] = {"inputs": set(inputs), "outputs": set(outputs), "kind": kind}
    return masters


# netlist

def read_netlist(path, masters):
    text = Path(path).read_text()
    top = DESIGN["top"]
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        raise CheckError(f"no module {top} in {path}")
    body = text[start.start():]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "wire", "endmodule", "//")):
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        alias = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if alias:
            target, value = alias.groups()
            instances[f"assign {target}"] = (ALIAS, {"A": value, "X": target})
            continue
        words = statement.split(None, 2)
        if len(words) < 3 or not words[2].startswith("("):
            raise CheckError(f"unparsed statement in {path}: {statement[:120]}")
        master, name, connections = words
        if master not in masters:
            raise CheckError(f"no model for cell {master} ({name})")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            value = value.strip()
            if value.startswith("{"):
                pins[pin] = [part.strip() for part in value.strip("{}").split(",")]
            elif value:
                pins[pin] = value
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, masters):
        self.masters = masters
        self.ports, self.instances = read_netlist(path, masters)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outputs = masters[master]["outputs"]
            for pin, value in pins.items():
                for net in value if isinstance(value, list) else [value]:
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        return self.masters[self.instances[name][0]]["kind"]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def endpoints(self, net):
        # loads of a net once buffers and inverters are passed, with the number of inversions
        found = []
        stack = [(net, 0)]
        while stack:
            net, parity = stack.pop()
            if self.ports.get(net) == "output":
                found.append(("port", net, parity))
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind in ("buffer", "inverter"):
                    output = next(iter(self.masters[self.instances[name][0]]["outputs"]))
                    following = self.pin(name, output)
                    if following:
                        stack.append((following, parity ^ (kind == "inverter")))
                else:
                    found.append((name, pin, parity))
        return found

    def source(self, net, through_gates):
        # what drives a net once buffers, inverters and (for clocks) clock gates are passed
        parity = 0
        for _ in range(256):
            if net is None:
                return None, parity
            if self.ports.get(net) == "input":
                return net, parity
            if net not in self.driver:
                return None, parity
            name, _pin = self.driver[net]
            kind = self.kind(name)
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                net = self.pin(name, next(iter(self.masters[self.instances[name][0]]["inputs"])))
            elif kind == "clock_gate" and through_gates:
                net = self.pin(name, "CLK")
            else:
                return f"cell {name}", parity
        return None, parity


# chains in the netlist

# spare cells that a metal-only ECO took, from --eco
TAKEN = set()


def taken_spares(eco_file):
    names = set()
    for line in Path(eco_file).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words[:1] == ["take"] and len(words) == 2:
            names.add(words[1])
    if not names:
        raise CheckError(f"{eco_file} takes no spare")
    return names


def trace_chains(netlist):
    chains = []
    problems = []
    on_chain = {}
    for index in range(CHAINS):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        chain = {"index": index, "flops": [], "broken": None, "clocks": set(), "parity": 0}
        chains.append(chain)
        if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
            chain["broken"] = f"no port {scan_in} or {scan_out}"
            continue
        net = scan_in
        while True:
            ends = netlist.endpoints(net)
            scan_inputs = [end for end in ends if end[1] == "SCD" and netlist.kind(end[0]) == "scan_flop"]
            outputs = [end for end in ends if end[0] == "port" and end[1].startswith("scan_out")]
            after = chain["flops"][-1] if chain["flops"] else scan_in
            if len(scan_inputs) > 1:
                chain["broken"] = f"{after} feeds {len(scan_inputs)} scan inputs"
                break
            if scan_inputs:
                flop, _pin, parity = scan_inputs[0]
                if flop in on_chain:
                    chain["broken"] = f"{flop} is already on chain {on_chain[flop]}"
                    break
                on_chain[flop] = index
                chain["flops"].append(flop)
                chain["parity"] ^= parity
                clock, _ = netlist.source(netlist.pin(flop, "CLK"), True)
                chain["clocks"].add(clock or "none")
                net = netlist.pin(flop, "Q")
                if net is None:
                    chain["broken"] = f"{flop} has no Q net"
                    break
                continue
            if len(outputs) == 1 and outputs[0][1] == scan_out:
                chain["parity"] ^= outputs[0][2]
            elif outputs:
                chain["broken"] = f"{after} reaches {', '.join(end[1] for end in outputs)}"
            else:
                chain["broken"] = f"{after} reaches no scan input and no {scan_out}"
            break
        if chain["broken"]:
            problems.append(f"chain {index}: broken, {chain['broken']}")
        elif chain["parity"]:
            problems.append(f"chain {index}: inverts between {scan_in} and {scan_out}")
        if len(chain["clocks"]) > 1:
            problems.append(f"chain {index}: flops on {' and '.join(sorted(chain['clocks']))}")

    # every flip-flop on a chain and every scan enable from scan_en, but the spare flops, which stay off the chains
    # with their scan enables on a spare tie cell; the spare clock gates open in shift like the others
    spare_prefix, spare_tie = spare_plan()
    spares = [name for name in netlist.instances if name.startswith(spare_prefix)]
    if not spares:
        raise CheckError(f"spare prefix {spare_prefix} matches no cell of the netlist")
    scan_flops = [name for name in netlist.instances if netlist.kind(name) == "scan_flop" and name not in spares]
    plain_flops = [name for name in netlist.instances if netlist.kind(name) == "flop" and name not in spares]
    missing = [name for name in scan_flops if name not in on_chain]
    if plain_flops:
        problems.append(f"{len(plain_flops)} flip-flops without scan, such as {plain_flops[0]}")
    if missing:
        problems.append(f"{len(missing)} scan flip-flops on no chain, such as {missing[0]}")
    enables = scan_flops + [name for name in netlist.instances if netlist.kind(name) == "clock_gate"
                            and netlist.pin(name, "SCE") is not None and name not in TAKEN]
    wrong = [name for name in enables if netlist.source(netlist.pin(name, "SCE"), False) != ("scan_en", 0)]
    if wrong:
        problems.append(f"{len(wrong)} scan enables not driven by scan_en, such as {wrong[0]}")
    spare_enables = [name for name in spares if netlist.pin(name, "SCE") is not None
                     and netlist.kind(name) != "clock_gate"]
    untied = []
    for name in spare_enables:
        # a spare that a metal-only ECO took may use its scan enable for its function, off the chains
        if name in TAKEN:
            if name in on_chain:
                untied.append(name)
            continue
        source, parity = netlist.source(netlist.pin(name, "SCE"), False)
        tie = source[len("cell "):] if source and source.startswith("cell ") else None
        if name in on_chain or parity or tie not in netlist.instances or netlist.instances[tie][0] != spare_tie:
            untied.append(name)
    if untied:
        problems.append(f"{len(untied)} spare scan enables not on a {spare_tie} or spares on a chain, such as {untied[0]}")
    summary = {"scan_flops": len(scan_flops), "plain_flops": len(plain_flops),
               "enables": len(enables), "enables_wrong": len(wrong), "off_chain": len(missing),
               "spare_enables": len(spare_enables), "spares_untied": len(untied)}
    return chains, problems, summary


# shift patterns: 0011 repeating, shifted by the chain's index, with the marker 1010 and the index in
# binary at a place of the chain's own

def spare_plan():
    """The spare cells' name prefix and tie cell, from the flow's settings unless --spare-prefix names another."""
    script = ("if {[catch {source flow/settings.tcl} message]} {\n    puts stderr $message\n    exit 1\n}\n"
              "puts [list $spare_prefix $spare_tie]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise CheckError(f"flow/settings.tcl: {result.stderr.strip() or 'tclsh failed'}")
    prefix, tie = result.stdout.split()
    return DESIGN.get("spare_prefix") or prefix, tie


def pattern(index, length):
    bits = [(1 if (position + index) % 4 >= 2 else 0) for position in range(length)]
    marker = [1, 0, 1, 0] + [(index >> bit) & 1 for bit in (3, 2, 1, 0)]
    start = MARKER_START + 8 * index
    bits[start:start + 8] = marker
    return bits


def simulate(simulator, netlist_path, model_files, out_dir, shifts, jobs, seed):
    objects = out_dir / "obj"
    command = [*shlex.split(simulator), "--cc", "--exe", "--build", "-j", str(jobs), "--top-module", DESIGN["top"],
               "--prefix", MODEL_CLASS,
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-CFLAGS", "-O0", "-Mdir", str(objects), "-o", "scan_shift_sim",
               str(HARNESS), *[str(path) for path in model_files], str(netlist_path)]
    build_seconds = run(command, out_dir / "build.log", 3600)

    patterns = [pattern(index, shifts) for index in range(CHAINS)]
    stimulus = out_dir / "stimulus.hex"
    response = out_dir / "response.hex"
    with open(stimulus, "w") as handle:
        for cycle in range(shifts):
            word = sum(patterns[index][cycle] << index for index in range(CHAINS))
            handle.write(f"{word:04x}\n")
    run_seconds = run([str(objects / "scan_shift_sim"), str(stimulus), str(response),
                       "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], out_dir / "run.log", 1800)

    words = response.read_text().split()
    if len(words) != shifts or not all(re.fullmatch(r"[0-9a-f]{4}", word) for word in words):
        raise CheckError(f"response has {len(words)} words for {shifts} shift cycles, or an unparsed word")
    outputs = [[(int(word, 16) >> index) & 1 for word in words] for index in range(CHAINS)]
    return patterns, outputs, build_seconds, run_seconds


def delays(sent, seen):
    # every delay d at which scan_out after cycle t repeats scan_in of cycle t - d, marker included
    sent = "".join(map(str, sent))
    seen = "".join(map(str, seen))
    longest = len(sent) - (MARKER_START + 8 * CHAINS)
    return [delay for delay in range(1, longest + 1) if seen[delay - 1:] == sent[:len(sent) - delay + 1]]


def check(simulator, netlist_path, out_dir, jobs, seed):
    out_dir.mkdir(parents=True, exist_ok=True)
    model_files = write_models(out_dir)
    masters = read_masters(model_files)
    started = time.time()
    netlist = Netlist(netlist_path, masters)
    chains, problems, summary = trace_chains(netlist)
    trace_seconds = time.time() - started

    lengths = [len(chain["flops"]) for chain in chains]
    shifts = max(max(lengths), summary["scan_flops"] // CHAINS) + TAIL
    patterns, outputs, build_seconds, run_seconds = simulate(simulator, netlist_path, model_files, out_dir,
                                                             shifts, jobs, seed)

    rows = []
    for chain in chains:
        index = chain["index"]
        found = delays(patterns[index], outputs[index])
        traced = None if chain["broken"] else len(chain["flops"])
        if traced is not None and found == [traced]:
            status = "pass"
        else:
            status = "FAIL"
            length = traced if traced is not None else "unknown"
            if found:
                problems.append(f"chain {index}: pattern at scan_out[{index}] after {', '.join(map(str, found))} "
                                f"cycles, traced length {length}")
            else:
                problems.append(f"chain {index}: the pattern never reaches scan_out[{index}] intact, "
                                f"traced length {length}")
        rows.append((index, "/".join(sorted(chain["clocks"])) or "-", traced, found, status))

    lines = [f"netlist {netlist_path}",
             f"scan flip-flops {summary['scan_flops']}, without scan {summary['plain_flops']}, "
             f"on no chain {summary['off_chain']}",
             f"scan enables {summary['enables']}, not from scan_en {summary['enables_wrong']}",
             f"spare scan enables {summary['spare_enables']}, taken by the ECO {len(TAKEN)}, "
             f"not tied low or on a chain {summary['spares_untied']}",
             f"simulator {simulator}, shift cycles {shifts}, seed {seed}",
             f"trace {trace_seconds:.0f} s, build {build_seconds:.0f} s, run {run_seconds:.1f} s",
             "",
             f"{'chain':>5}  {'clock':<8} {'traced':>7} {'measured':>9}  result"]
    for index, clock, traced, found, status in rows:
        measured = ",".join(map(str, found)) if found else "none"
        lines.append(f"{index:>5}  {clock:<8} {traced if traced is not None else '-':>7} {measured:>9}  {status}")
    lines.append("")
    lines.extend(problems)
    lines.append("SCAN SHIFT " + ("FAIL" if problems else "PASS"))
    report = "\n".join(lines) + "\n"
    (out_dir / "scan_shift.rpt").write_text(report)
    return chains, rows, problems, report


# self-test: the same netlist with one scan input cut in the middle of a chain

def cut_chain(netlist_path, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    masters = read_masters(write_models(out_dir))
    chains, problems, _ = trace_chains(Netlist(netlist_path, masters))
    if problems:
        raise CheckError("the netlist fails before the cut: " + "; ".join(problems))
    flops = chains[SELFTEST_CHAIN]["flops"]
    victim = flops[len(flops) // 2]
    text = Path(netlist_path).read_text()
    where = re.search(r"\s" + re.escape(victim) + (r"\s" if victim.startswith("\\") else r"\s*\("), text)
    if not where:
        raise CheckError(f"{victim} not found in {netlist_path}")
    connection = re.compile(r"\.SCD\s*\([^()]*\)").search(text, where.end())
    if not connection:
        raise CheckError(f"no SCD connection after {victim}")
    cut = out_dir / "cut.v"
    cut.write_text(text[:connection.start()] + ".SCD()" + text[connection.end():])
    return cut, victim, len(flops) // 2


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--simulator", required=True,
                        help="command that takes Verilator's options and a C++ harness and builds the model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true", help="cut one chain in a copy and expect a failure")
    parser.add_argument("--eco", help="ECO file whose taken spares may use their scan enables, off the chains")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, in place of the settings' spare_prefix")
    arguments = parser.parse_args()
    netlist = Path(arguments.netlist).resolve()
    out_dir = Path(arguments.out).resolve()

    try:
        DESIGN.update(read_level())
        DESIGN["spare_prefix"] = arguments.spare_prefix
        if not netlist.is_file():
            raise CheckError(f"no netlist {netlist}")
        if arguments.eco:
            TAKEN.update(taken_spares(arguments.eco))
        if not arguments.selftest:
            _, _, problems, report = check(arguments.simulator, netlist, out_dir, arguments.jobs, arguments.seed)
            print(report, end="")
            return 1 if problems else 0

        cut, victim, position = cut_chain(netlist, out_dir)
        print(f"cut: SCD of {victim}, flop {position} of chain {SELFTEST_CHAIN}, in {cut}")
        _, rows, problems, report = check(arguments.simulator, cut, out_dir, arguments.jobs, arguments.seed)
        print(report, end="")
        failed = {index for index, _, _, _, status in rows if status != "pass"}
        traced = any(problem.startswith(f"chain {SELFTEST_CHAIN}: broken") for problem in problems)
        if failed == {SELFTEST_CHAIN} and traced:
            print(f"SELF-TEST PASS: chain {SELFTEST_CHAIN} fails in the trace and the simulation, the others pass")
            return 0
        print(f"SELF-TEST FAIL: failing chains {sorted(failed)}, break traced {traced}")
        return 1
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
