#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from four_state_sim import CONFIG, ROOT, CheckError, kit_models, read_level  # noqa: E402

BENCH = ROOT / "scripts" / "reset_tear.sv"
CELLS = ROOT / "scripts" / "reset_tear_cells.sv"
FLOP_MAP = ROOT / "scripts" / "reset_tear_map.v"
CORNER = "slow_1p08V_125C"

# trial kinds: rst_n alone at a clk edge with a record into an empty FIFO, a dropped record, a rejected trigger, a
# high-water rise, a release or a radial step, and aresetn alone at the aclk edge that takes a COMMIT or a STATUS
# write or loads a record into the output register
KINDS = ["record", "record_drop", "reject", "high_water", "release", "radial", "commit", "status", "stream"]
# A STATUS write at the tear edge shows a fault only where the torn clear mask keeps a bit that is set, one chance
# in four with one bit set, so its kind gets twice the trials.
WEIGHTS = {"status": 2}
CHECKS = ["records", "committed set", "STATUS", "counter", "high-water mark", "worst latency"]

# bench signal and the design net it reads, below the level's prefix
PROBES = [
    ("rec_valid", ["u_unfold.rec_valid"]),
    ("rec_data", ["u_unfold.rec_data"]),
    ("stream_load", ["u_stream.load"]),
    ("stream_full", ["u_stream.full"]),
    ("stream_fill", ["u_stream.fill"]),
    ("second_beat", ["u_stream.second_beat"]),
    ("committed", ["u_regs.cfg_gate_len", "u_regs.cfg_gate_count", "u_regs.cfg_block_pulses", "u_regs.cfg_gate_shift",
                   "u_regs.cfg_fit_if", "u_regs.cfg_unfold_na", "u_regs.cfg_range_delay"]),
    ("status", ["u_regs.status"]),
    ("status6", ["u_regs.status6"]),
    ("status_set", ["u_regs.status_set"]),
    ("config_taken", ["u_regs.config_taken"]),
    ("rst_sync_n", ["rst_sync_n"]),
    ("dropped_words", ["u_skid.dropped_words"]),
    ("rejected_triggers", ["u_skid.rejected_triggers"]),
    ("dropped_records", ["u_stream.dropped_records"]),
    ("radials", ["u_ctrl.radials"]),
    ("high_water", ["u_skid.high_water"]),
    ("occupancy", ["u_skid.occupancy"]),
    ("latency_max", ["u_fit.release_latency_max"]),
    ("age", ["u_fit.age"]),
    ("staged_valid", ["u_fit.staged_valid"]),
    ("trig_release", ["u_fit.trig_release"]),
    ("reject", ["u_skid.reject"]),
    ("release_now", ["u_ctrl.release_now"]),
    ("final_next", ["u_ctrl.final_next"]),
]

OP_WRITE = 1
ADDR_COMMIT = 0x028

# every other kind of register must have gone to the tear model
OTHER_FLOPS = ("$dff $dffe $adff $adffe $aldff $aldffe $sdff $sdffe $sdffce $dffsr $dffsre $dlatch $adlatch $sr "
               "$memwr $memwr_v2 $mem $mem_v2")


def rtl_sources(sources, commit, out_dir):
    """The level's RTL files as they stand, or as committed at a revision."""
    if not commit:
        return sources
    folder = out_dir / "rtl"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for path in sources:
        name = path.relative_to(ROOT).as_posix()
        result = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{name}"], capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"no {name} at {commit}: {result.stderr.strip()}")
        copy = folder / path.name
        copy.write_text(result.stdout)
        copies.append(copy)
    return copies


def build_netlist(top, sources, out_dir):
    """Flattened word-level netlist in which every flip-flop and clock gate is the tear model."""
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    libraries = [kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{CORNER}.lib"]
    libraries += [kit / "sg13g2_sram" / "lib" / f"{macro['name']}_{CORNER}.lib"
                  for macro in tomllib.loads(CONFIG.read_text()).get("macro", [])]
    for path in libraries + sources + [FLOP_MAP]:
        if not path.is_file():
            raise CheckError(f"missing {path}")

    netlist = out_dir / "netlist.v"
    script = out_dir / "netlist.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {' '.join(str(path) for path in libraries)}",
        f"read_slang {' '.join(str(path) for path in sources)} --top {top}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "delete t:$check",
        "bmuxmap",
        "demuxmap",
        "bwmuxmap",
        "select -assert-min 1 t:sg13g2_slgcp_1",
        "select -assert-none t:sg13g2_* t:sg13g2_slgcp_1 t:sg13g2_mux2_1 %u %d",
        "autoname t:$dff t:$aldff t:$adff",
        f"techmap -map {FLOP_MAP} t:$dff t:$aldff t:$adff",
        "chtype -set reset_tear_clock_gate t:sg13g2_slgcp_1",
        f"select -assert-none {' '.join('t:' + kind for kind in OTHER_FLOPS.split())}",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
    ]) + "\n")
    log = out_dir / "netlist.log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], stdout=subprocess.DEVNULL,
                                stderr=handle)
    if result.returncode != 0 or not netlist.is_file():
        tail = "\n".join(log.read_text().splitlines()[-5:])
        raise CheckError(f"the netlist was not built, see {log}:\n{tail}")
    return netlist


def write_probes(netlist, prefix, out_dir):
    """Connections of the bench to the nets of the flattened design; gives TRIPS."""
    text = netlist.read_text()
    declared = {}
    for match in re.finditer(r"^\s*(?:wire|reg)\s+(?:\[(\d+):0\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        declared[match.group(2).lstrip("\\")] = int(match.group(1) or 0) + 1
    lines = []
    for signal, nets in PROBES:
        names = []
        for net in nets:
            name = prefix + net
            if name not in declared:
                raise CheckError(f"no net {name} in {netlist}")
            names.append(f"dut.\\{name} ")
        joined = names[0] if len(names) == 1 else "{" + ", ".join(names) + "}"
        lines.append(f"assign {signal} = {joined};")
    delays = declared[prefix + "u_regs.cfg_range_delay"]
    if delays % 32:
        raise CheckError(f"{prefix}u_regs.cfg_range_delay has {delays} bits, not 32 for each trip")
    (out_dir / "reset_tear_probes.svh").write_text("\n".join(lines) + "\n")
    return delays // 32


def case_config(cases, case, out_dir):
    """The case's configuration writes, up to and including its first COMMIT."""
    ops = cases / case / "ops.hex"
    if not ops.is_file():
        raise CheckError(f"no register operations {ops}")
    writes = []
    for line in ops.read_text().splitlines():
        if not line.strip() or line.startswith("//"):
            continue
        value = int(line, 16)
        if (value >> 176) & 0xF != OP_WRITE:
            continue
        address = (value >> 160) & 0xFFF
        data = (value >> 64) & 0xFFFFFFFF
        writes.append((address, data))
        if address == ADDR_COMMIT and data & 1:
            break
    if not writes or writes[-1][0] != ADDR_COMMIT:
        raise CheckError(f"{ops} has no COMMIT among its writes")
    path = out_dir / "config.hex"
    path.write_text("".join(f"{address:03x}{data:08x}\n" for address, data in writes))
    return path, len(writes)


def run_bench(command, folder, plusargs, timeout):
    """One simulation; returns its verdict line, whether it passed, its seconds and its log."""
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "run.log"
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command + plusargs, stdout=handle, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    seconds = time.time() - started
    output = log.read_text().splitlines()
    verdicts = [line for line in output if line.startswith("RESET TEAR ")]
    if code is None:
        verdict = f"RESET TEAR FAIL {folder.name}: no end within {timeout} s"
    elif len(verdicts) != 1:
        verdict = f"RESET TEAR FAIL {folder.name}: the run ended with {code} and {len(verdicts)} verdicts"
    else:
        verdict = verdicts[0]
    passed = code == 0 and verdict.startswith("RESET TEAR PASS")
    return verdict, passed, seconds, output


def main():
    parser = argparse.ArgumentParser(description="resets asserted alone at clock-domain crossings, with torn registers")
    parser.add_argument("--simulator", required=True, help="simulator command, to which -f LIST and plusargs are added")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl-commit", help="run the RTL files of this revision, from git")
    parser.add_argument("--selftest", metavar="COMMIT",
                        help="run the RTL of COMMIT, which must fail the records, committed set and STATUS checks")
    parser.add_argument("--case", default="triggers", help="testbench case of the level whose input words are replayed")
    parser.add_argument("--trials", type=int, default=8, help="trials of each kind")
    parser.add_argument("--kinds", default=",".join(KINDS))
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    if arguments.selftest and arguments.rtl_commit:
        parser.error("the self-test names its own revision")
    kinds = arguments.kinds.split(",")
    if any(kind not in KINDS for kind in kinds) or arguments.trials < 1:
        parser.error(f"kinds are {', '.join(KINDS)}, with at least one trial each")
    out_dir = Path(arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    commit = arguments.selftest or arguments.rtl_commit

    try:
        top, sources, cases = read_level()
        libraries, macros = kit_models()
        prefix = os.environ["HIERARCHY_PREFIX"]
        sources = rtl_sources(sources, commit, out_dir)
        started = time.time()
        netlist = build_netlist(top, sources, out_dir)
        trips = write_probes(netlist, prefix, out_dir)
        stimulus = cases / arguments.case / "stim.hex"
        if not stimulus.is_file():
            raise CheckError(f"no stimulus {stimulus}")
        words = [line for line in stimulus.read_text().splitlines() if line.strip() and not line.startswith("//")]
        config, config_count = case_config(cases, arguments.case, out_dir)
        for path in [CELLS, BENCH]:
            if not path.is_file():
                raise CheckError(f"missing source {path}")

        file_list = out_dir / "files.f"
        lines = [f"-v {path}" for path in libraries]
        lines += [f"+define+RESET_TEAR_TOP={top}", f"+define+RESET_TEAR_TRIPS={trips}", f"+incdir+{out_dir}"]
        lines += [str(path) for path in macros + [CELLS, netlist, BENCH]]
        file_list.write_text("\n".join(lines) + "\n")
        command = shlex.split(arguments.simulator) + ["-f", str(file_list)]
        common = [f"+stim={stimulus}", f"+stim_cycles={len(words)}", f"+config={config}",
                  f"+config_count={config_count}"]
        text = netlist.read_text()
        registers = text.count("reset_tear_flop #(")
        gates = len(re.findall(r"^\s*reset_tear_clock_gate ", text, re.M))
        print(f"{'RTL of ' + commit if commit else 'RTL'} of {top} (TRIPS = {trips}), case {arguments.case}: "
              f"{registers} registers and {gates} clock gates on the tear model in {netlist}")

        # a run without a reset counts the trial points of each kind
        verdict, passed, seconds, output = run_bench(command, out_dir / "survey", common + ["+kind=survey"],
                                                     arguments.timeout)
        print(f"{verdict} ({seconds:.0f} s)")
        if not passed:
            raise CheckError("the run without a reset failed, so no trial can be judged")
        counts = {}
        for line in output:
            if line.startswith("EVENTS"):
                counts = {name: int(count) for name, count in re.findall(r"(\w+)=(\d+)", line)}
            if line.startswith(("EVENTS", "STEPS")):
                print(f"  {line}")
        trials = []
        for kind in kinds:
            total = counts.get(kind, 0)
            if total == 0:
                raise CheckError(f"the run without a reset has no trial point of kind {kind}")
            count = arguments.trials * WEIGHTS.get(kind, 1)
            for trial in range(count):
                event = 1 + trial * total // count
                seed = 1000 * (1 + KINDS.index(kind)) + trial
                trials.append((kind, event, seed))

        def run_trial(trial):
            kind, event, seed = trial
            return run_bench(command, out_dir / f"{kind}_{event}_{seed}",
                             common + [f"+kind={kind}", f"+event={event}", f"+seed={seed}"], arguments.timeout)

        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            results = list(pool.map(run_trial, trials))
        failed = 0
        found = {}
        undecided = 0
        for (kind, event, seed), (verdict, passed, seconds, output) in zip(trials, results):
            print(f"{verdict} ({seconds:.0f} s)")
            if not passed:
                failed += 1
                detail = verdict.split(": ", 1)[1] if ": " in verdict else ""
                named = [check for check in CHECKS if detail.startswith(check + ":")]
                if named:
                    found[named[0]] = found.get(named[0], 0) + 1
                else:
                    undecided += 1
        elapsed = time.time() - started
        summary = f"{len(trials)} trials of {len(kinds)} kinds, {failed} failed, {elapsed:.0f} s, logs in {out_dir}"
        if found:
            summary += f" (failed {', '.join(f'{check} {found[check]}' for check in CHECKS if check in found)})"

        if arguments.selftest:
            missing = [check for check in ("records", "committed set", "STATUS") if check not in found]
            if undecided == 0 and not missing:
                print(f"RESET TEAR SELF-TEST PASS: the RTL of {commit} fails the records, committed set and STATUS "
                      f"checks; {summary}")
                return 0
            reasons = []
            if missing:
                reasons.append(f"no failure of {', '.join(missing)}")
            if undecided:
                reasons.append(f"{undecided} trials without a verdict of a check")
            print(f"RESET TEAR SELF-TEST FAIL: {'; '.join(reasons)}; {summary}")
            return 1
        print(f"RESET TEAR {'FAIL' if failed else 'PASS'}: {summary}")
        return 1 if failed else 0
    except CheckError as error:
        print(f"RESET TEAR FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
