#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "block.toml"
EXITS = {1: "not equivalent", 2: "no answer", 3: "the netlist was refused",
         4: "the job, a library or the reference was refused", 5: "eqcheck could not run"}


class JobError(Exception):
    pass


def real(path):
    return Path(os.path.realpath(path))


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise JobError(f"{command[0]} did not finish within {timeout} s, see {log}")
        except FileNotFoundError:
            raise JobError(f"{command[0]} not found")
    return result.returncode


# the level from LEVEL and HIERARCHY_PREFIX, as the Makefile exports them: its design file and instance prefix
def design():
    if "HIERARCHY_PREFIX" not in os.environ:
        raise JobError("HIERARCHY_PREFIX is not set (the level's instance prefix, empty for sagato_rcp)")
    level = os.environ.get("LEVEL", "sagato_rcp")
    level_config = ROOT / "signoff" / f"{level}.toml"
    if not level_config.is_file():
        raise JobError(f"no configuration {level_config} for level {level}")
    level_settings = tomllib.loads(level_config.read_text())
    prefix = level_settings.get("vars", {}).get("prefix")
    if prefix != os.environ["HIERARCHY_PREFIX"]:
        raise JobError(f"HIERARCHY_PREFIX is '{os.environ['HIERARCHY_PREFIX']}', {level_config.name} gives '{prefix}'")
    settings = json.loads((ROOT / level_settings["design"]).read_text())
    config = tomllib.loads(CONFIG.read_text())
    inserted = config.get("inserted", [])
    if len(inserted) != 1:
        raise JobError(f"expected one [[inserted]] entry in {CONFIG.name}")
    sources = [real(ROOT / path) for path in settings["files"]]
    return settings, inserted[0], sources, prefix


def libraries(macros):
    try:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    except KeyError as name:
        raise JobError(f"{name} is not set")
    files = [platform / "sg13g2_stdcell_slow_1p08V_125C.lib"]
    files += [kit / f"{macro}_slow_1p08V_125C.lib" for macro in macros]
    for path in files:
        if not path.is_file():
            raise JobError(f"missing Liberty {path}")
    return [real(path) for path in files]


# the netlist with the inserted scan outputs made internal wires
def strip_ports(source, target, top, patterns):
    text = source.read_text()
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise JobError(f"no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    removed = [name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    kept = [name for name in names if name not in removed]
    outputs = []
    for name in removed:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", re.M)
        if not declaration.search(text):
            continue
        outputs.append(name)
        text = declaration.sub(r"\1wire\2", text, count=1)
    if not outputs:
        raise JobError(f"no output of {source} matches {patterns}")
    kept += [name for name in removed if name not in outputs]
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);", text, re.S | re.M)
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    target.write_text(text)
    return outputs


# Spare flip-flops that a metal-only ECO took get the names of the RTL registers that they hold, so that the
# prover pairs them by name as it does the others. Registers stay free in the job, so names guide the search and
# prove nothing. The pairs name registers below the level's prefix.
def rename_registers(path, pairs_file, prefix):
    text = path.read_text()
    pairs = []
    for line in Path(pairs_file).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            raise JobError(f"{pairs_file}: expected an instance and a register in '{line}'")
        instance, register = words[0], prefix + words[1]
        pattern = re.compile(rf"^(\s*\S+\s+){re.escape(instance)}(\s*\()", re.M)
        if len(pattern.findall(text)) != 1:
            raise JobError(f"{pairs_file}: instance {instance} is not in {path.name} once")
        text = pattern.sub(lambda match: f"{match.group(1)}\\{register}$_DFF_PP0_ {match.group(2)}", text)
        pairs.append(f"{instance}={register}")
    if not pairs:
        raise JobError(f"{pairs_file} names no register")
    path.write_text(text)
    return pairs


# every register that a pair names must be one of the reference
def check_registers(reference, pairs):
    text = reference.read_text()
    for pair in pairs:
        register = pair.split("=", 1)[1]
        if not re.search(r"\\" + re.escape(re.sub(r"\[\d+\]$", "", register)) + r"[\s\[]", text):
            raise JobError(f"register {register} matches no register of the reference {reference.name}")


# Self-test: the gate in front of the data pin of a register that drives an output port, through buffers alone,
# takes its dual (NAND and NOR, AND and OR), so the difference shows at the port one clock later. The first NAND in
# front of any register served until release 1.2. On release 1.3 it fed u_ctrl.freq[0], which differs only long
# after reset, and the prover had no answer in 16 tries.
DUALS = {"nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2"}


def break_gate(path, port_pattern):
    text = path.read_text()
    cells = list(re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);", text, re.M))
    driver = {}
    for match in cells:
        for pin in ("Y", "X", "Q"):
            output = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", match.group(3))
            if output:
                driver[output.group(1)] = match
    header = text[:cells[0].start()] if cells else ""
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;\s]+)\s*;", header, re.M))
    for net in sorted(driver):
        port = re.sub(r"\[\d+\]$", "", net)
        if port not in outputs or not fnmatch.fnmatchcase(port, port_pattern):
            continue
        source = driver[net]
        while re.fullmatch(r"sg13g2_buf_\d+", source.group(1)):
            feed = re.search(r"\.A\s*\(\s*([^()]*?)\s*\)", source.group(3))
            if not feed or feed.group(1) not in driver:
                break
            source = driver[feed.group(1)]
        if not re.fullmatch(r"sg13g2_sdfrbpq_\d", source.group(1)):
            continue
        data = re.search(r"\.D\s*\(\s*([^()]*?)\s*\)", source.group(3))
        gate = driver.get(data.group(1)) if data else None
        kind = re.fullmatch(r"sg13g2_(\w+)_(\d+)", gate.group(1)) if gate else None
        if not kind or kind.group(1) not in DUALS:
            continue
        start = gate.start(1)
        dual = f"sg13g2_{DUALS[kind.group(1)]}_1"
        path.write_text(text[:start] + dual + text[gate.end(1):])
        return f"{gate.group(2)} ({gate.group(1)} to {dual})", f"{source.group(2)}, which drives {net}"
    raise JobError(f"no gate of a dual pair drives the data pin of a register that drives an output port {port_pattern}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="prove a netlist equal to the RTL")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="budget_wall_s of each try")
    parser.add_argument("--tries", type=int, default=1,
                        help="tries of the same job while eqcheck gives no answer (exit 2); a difference ends at once")
    parser.add_argument("--selftest", action="store_true", help="change one gate and expect a difference")
    parser.add_argument("--selftest-port", default="*", help="output ports whose registers the self-test may break")
    parser.add_argument("--registers", help="pairs of an ECO's spare flip-flop and the RTL register that it holds")
    arguments = parser.parse_args()

    try:
        netlist = real(arguments.netlist)
        if not netlist.is_file():
            raise JobError(f"no netlist {netlist}")
        settings, inserted, sources, prefix = design()
        top = settings["top"]
        clocks = [clock["port"] for clock in settings["clocks"]]
        libs = libraries(settings["macros"])

        # eqcheck refuses links and inputs in its own folder: the real folder, inputs one below
        work = real(arguments.out)
        inputs = work / "in"
        shutil.rmtree(inputs, ignore_errors=True)
        inputs.mkdir(parents=True)
        for stale in ("report.json", "eqcheck.log", "run.log"):
            (work / stale).unlink(missing_ok=True)
        for stale in work.glob("run_try*.log"):
            stale.unlink()

        # reference from the RTL, the scan outputs taken off
        hold = inserted.get("hold", {})
        patterns = inserted.get("ports", [])
        started = time.time()
        removed = strip_ports(netlist, inputs / "net.v", top, patterns)
        renamed = rename_registers(inputs / "net.v", arguments.registers, prefix) if arguments.registers else []
        if arguments.selftest:
            gate, flop = break_gate(inputs / "net.v", arguments.selftest_port)
            print(f"self-test: {gate} in front of {flop}")
        command = ["gatesyn", "ref", "--top", top]
        for lib in libs:
            command += ["--lib", str(lib)]
        command += ["-o", str(inputs / "ref.v"), "--findings", str(inputs / "findings.txt"),
                    "--threads", str(arguments.threads)]
        for port in sorted({re.sub(r"\[.*$", "", name) for name in removed}):
            command += ["--remove-port", port]
        command += [str(source) for source in sources]
        if run(command, work / "ref.log", 600) != 0 or not (inputs / "ref.v").is_file():
            raise JobError(f"the reference was not written, see {work / 'ref.log'}")
        findings = (inputs / "findings.txt").read_text().splitlines()
        if any(line.startswith("stop") for line in findings):
            raise JobError(f"the reference stopped, see {inputs / 'findings.txt'}")
        check_registers(inputs / "ref.v", renamed)

        # one key a line, nested lists one a line
        job = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: {top}",
            f"verilog_design2_top: {top}",
            f"liberty_files: {quoted(libs)}",
            "mode: replace",
            "golden_x: free",
            "coarse_cells: true",
            f"clock: {quoted(clocks)}",
            "control_rule: off",
            "constants: {" + ", ".join(f"{name}: {value}" for name, value in hold.items()) + "}",
            f"budget_wall_s: {arguments.wall}",
            f"threads: {arguments.threads}",
            "report_json: report.json",
            "log_file: eqcheck.log",
        ]
        (work / "job.yaml").write_text("\n".join(job) + "\n")

        # The search's time varies between runs of the same job, from 2 minutes to over an hour. Only exit 2 (no
        # answer) is tried again; each try's outcome is printed, and only a proof passes.
        for attempt in range(1, max(1, arguments.tries) + 1):
            attempt_started = time.time()
            code = run(["eqcheck", "--config", "job.yaml"], work / "run.log", arguments.wall + 900, cwd=work)
            verdicts = [line for line in (work / "run.log").read_text().splitlines() if "Verdict:" in line]
            verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict line"
            shutil.copyfile(work / "run.log", work / f"run_try{attempt}.log")
            print(f"try {attempt} of {arguments.tries}: exit {code} ({EXITS.get(code, 'equivalent' if code == 0 else 'unknown')}) "
                  f"after {time.time() - attempt_started:.0f} s")
            if code != 2:
                break
        seconds = time.time() - started
        print(f"netlist {netlist}")
        print(f"removed outputs {', '.join(removed)}; held {', '.join(f'{k}={v}' for k, v in hold.items())}")
        if renamed:
            print(f"renamed {', '.join(renamed)}")
        print(f"{verdict}")
        print(f"exit {code} after {seconds:.0f} s, job {work / 'job.yaml'}")

        if arguments.selftest:
            if code == 1 and verdicts:
                print("EQUIVALENCE SELF-TEST PASS: the changed gate was found")
                return 0
            print(f"EQUIVALENCE SELF-TEST FAIL: exit {code} ({EXITS.get(code, 'unknown')})")
            return 1
        if code == 0 and verdict.startswith("EQUIVALENT"):
            print("EQUIVALENCE PASS")
            return 0
        print(f"EQUIVALENCE FAIL: exit {code} ({EXITS.get(code, 'unknown')})")
        return 1
    except JobError as error:
        print(f"EQUIVALENCE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
