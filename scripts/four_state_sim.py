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
BENCH = ROOT / "scripts" / "four_state_sim.sv"
CONFIG = ROOT / "signoff" / "block.toml"
REGISTERS = "rtl/rcp_regs.sv"
UNRESET = "      s_axil_bvalid <= 1'b0;\n"


class CheckError(Exception):
    pass


def read_level():
    """The level's top, RTL files and bench cases, from its configuration and design file."""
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
    cases = design["bench"]["data"]
    if len(cases) != 1:
        raise CheckError(f"{settings['design']} gives {len(cases)} folders of bench cases, not one")
    return design["top"], [ROOT / path for path in design["files"]], ROOT / cases[0]


def kit_models():
    try:
        pdk_root = os.environ["PDK_ROOT"]
    except KeyError:
        raise CheckError("PDK_ROOT is not set")
    cells = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    libraries = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    macros = []
    for macro in tomllib.loads(CONFIG.read_text()).get("macro", []):
        macros += [Path(model.replace("$PDK_ROOT", pdk_root)) for model in macro["model"]]
    for path in libraries + macros:
        if not path.is_file():
            raise CheckError(f"missing model {path}")
    return libraries, macros


# self-test: the register block with the write response's reset taken out
def unreset_copy(out_dir):
    text = (ROOT / REGISTERS).read_text()
    if UNRESET not in text:
        raise CheckError(f"no reset of s_axil_bvalid in {REGISTERS}")
    copy = out_dir / Path(REGISTERS).name
    copy.write_text(text.replace(UNRESET, "", 1))
    return copy


def main():
    parser = argparse.ArgumentParser(description="four-state run: no unknown control output after reset")
    parser.add_argument("--simulator", required=True, help="simulator command, to which -f LIST and plusargs are added")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="run this netlist in place of the RTL")
    parser.add_argument("--case", default="stream", help="testbench case of the level whose input words are replayed")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--selftest", action="store_true", help="leave a register without reset and expect a failure")
    arguments = parser.parse_args()
    if arguments.selftest and arguments.netlist:
        parser.error("the self-test runs on the RTL")
    out_dir = Path(arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    try:
        top, sources, cases = read_level()
        libraries, macros = kit_models()
        if arguments.netlist:
            netlist = Path(arguments.netlist).resolve()
            if not netlist.is_file():
                raise CheckError(f"no netlist {netlist}")
            design = [netlist]
        else:
            design = sources
            if arguments.selftest:
                copy = unreset_copy(out_dir)
                design = [copy if path == ROOT / REGISTERS else path for path in design]
        for path in design + [BENCH]:
            if not path.is_file():
                raise CheckError(f"missing source {path}")
        if not any(re.search(rf"^\s*module\s+{top}\b", path.read_text(), re.M) for path in design):
            raise CheckError(f"no module {top} in {design[0] if arguments.netlist else 'the RTL files of the level'}")

        stimulus = cases / arguments.case / "stim.hex"
        if not stimulus.is_file():
            raise CheckError(f"no stimulus {stimulus}")
        words = [line for line in stimulus.read_text().splitlines() if line.strip() and not line.startswith("//")]

        file_list = out_dir / "files.f"
        lines = [f"-v {path}" for path in libraries] + [f"+define+FOUR_STATE_TOP={top}"]
        lines += [str(path) for path in macros + design + [BENCH]]
        file_list.write_text("\n".join(lines) + "\n")
        command = shlex.split(arguments.simulator) + ["-f", str(file_list), f"+stim={stimulus}",
                                                      f"+stim_cycles={len(words)}"]
        log = out_dir / "four_state.log"
        started = time.time()
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out_dir,
                                        timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"no end within {arguments.timeout} s, see {log}")
            except FileNotFoundError:
                raise CheckError(f"{command[0]} not found")
        seconds = time.time() - started

        output = log.read_text().splitlines()
        bench = [line for line in output if re.match(r"(UNKNOWN|FOUR STATE|cycles \d)", line)]
        print(f"{'netlist ' + str(design[0]) if arguments.netlist else 'RTL'} of {top}, case {arguments.case}, "
              f"{seconds:.0f} s, log {log}")
        print("\n".join(bench))
        passed = result.returncode == 0 and "FOUR STATE PASS" in bench
        if not passed and not any(line.startswith("FOUR STATE FAIL") for line in bench):
            print(f"FOUR STATE FAIL: the run ended with {result.returncode} and no verdict, see {log}")

        if arguments.selftest:
            named = any(line.startswith("UNKNOWN") and "s_axil_bvalid" in line for line in bench)
            if not passed and named:
                print("FOUR STATE SELF-TEST PASS: the register left without reset was found")
                return 0
            print("FOUR STATE SELF-TEST FAIL: the register left without reset was not reported")
            return 1
        return 0 if passed else 1
    except CheckError as error:
        print(f"FOUR STATE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
