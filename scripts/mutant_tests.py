#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTS = ROOT / "tests" / "mutants"
CONFIG = ROOT / "signoff" / "block.toml"
DERIVATIVE = ROOT / "designs" / "sagato_rcp_t1.json"


class CheckError(Exception):
    pass


def kit_files():
    try:
        pdk_root = os.environ["PDK_ROOT"]
    except KeyError:
        raise CheckError("PDK_ROOT is not set")
    cells = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    models = {"cells": [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]}
    for macro in tomllib.loads(CONFIG.read_text()).get("macro", []):
        models[macro["name"]] = [Path(model.replace("$PDK_ROOT", pdk_root)) for model in macro["model"]]
    for path in sum(models.values(), []):
        if not path.is_file():
            raise CheckError(f"missing model {path}")
    return models


# unit benches: top, models, rtl files, plusargs
def unit_benches(models, vectors):
    one_port = models["RM_IHPSG13_1P_512x64_c2_bm_bist"]
    two_port = models["RM_IHPSG13_2P_256x32_c2_bm_bist"]
    cordic = vectors / "cordic.hex"
    return {
        "cordic_pipe": ("cordic_pipe_tb", [], ["rcp_cordic_pipe.sv"],
                        [f"+vectors={cordic}", "+count=2000"]),
        "cordic_iter": ("cordic_iter_tb", [], ["rcp_cordic_iter.sv"],
                        [f"+vectors={cordic}", "+count=2000"]),
        "skid": ("skid_tb", models["cells"] + two_port, ["rcp_clock_gate.sv", "rcp_sram_2p_256x32.sv", "rcp_skid.sv"], []),
        "skid_counters": ("skid_counters_tb", models["cells"] + two_port,
                          ["rcp_clock_gate.sv", "rcp_sram_2p_256x32.sv", "rcp_skid.sv"], []),
        "reset_sync": ("reset_sync_tb", models["cells"], ["rcp_reset_sync.sv"], []),
        "fitter_latency": ("fitter_latency_tb", models["cells"],
                           ["rcp_clock_gate.sv", "rcp_sincos.sv", "rcp_cordic_iter.sv", "rcp_burst_fitter.sv"], []),
        "correlator": ("correlator_tb", models["cells"] + one_port,
                       ["rcp_clock_gate.sv", "rcp_sram_1p_512x64.sv", "rcp_correlator.sv"],
                       [f"+tokens={vectors / 'correlator.hex'}"]),
    }


# what answers each survivor: a bench that must fail on the patched copy, or a
# proof that must end proven. The facts of the original are proven first,
# because the miters assume them, and so are the shared flip-flops of the
# fitter's copies. Self-tests must end with a counterexample in the base case
# or with a failed induction step at their assertion.
SURVIVORS = [
    (None, "proof", "facts"),
    ("lag_arctan_bit0", "bench", "cordic_pipe"),
    ("lag_arctan_bit0", "proof", "rounded"),
    ("lag_shift_bit2", "proof", "exact"),
    ("cross_zmid_bit0", "bench", "cordic_pipe"),
    ("cross_zmid_bit0", "proof", "rounded"),
    ("prev_enable_stuck", "bench", "correlator"),
    ("iter_busy_unreset", "bench", "cordic_iter"),
    ("skid_tag_bit1", "bench", "skid"),
    ("bypass_inverted", "bench", "reset_sync"),
    ("skid_drop_wrap", "bench", "skid_counters"),
    ("drop_event_stuck", "bench", "skid_counters"),
    ("fitter_latency_last", "bench", "fitter_latency"),
    (None, "proof", "fitter_facts"),
    ("fitter_delta_reload", "proof", "fitter_shared"),
    ("fitter_delta_reload", "proof", "result_words"),
    (None, "assumption", "moment_spacing"),
    (None, "proof", "unfolder_facts"),
    ("unfolder_current", "proof", "current"),
    ("lag_arctan_bit0", "selftest", "exact"),
    ("selftest_rounding", "selftest", "rounded"),
    ("selftest_delta_stale", "selftest", "result_words"),
    ("unfolder_current", "selftest", "current_close"),
    (None, "selftest", "moment_spacing"),
]

# each miter: the module that its patches change, and the SBY tasks in it
MITERS = {
    "cordic_pipe_miter": ("rcp_cordic_pipe", ["facts", "exact", "rounded"]),
    "fitter_miter": ("rcp_burst_fitter", ["fitter_facts", "fitter_shared", "result_words"]),
    "unfolder_miter": ("rcp_unfolder", ["unfolder_facts", "current", "current_close"]),
}

# verdict that each self-test must give, and the assertion at which a failed step must stop
SELFTEST_VERDICTS = {
    "moment_spacing": "violated",
    "exact": "counterexample",
    "rounded": "step failure",
    "result_words": "step failure",
    "current_close": "counterexample",
}
STEP_ASSERTIONS = {
    "rounded": "assert (original_rounded == mutant_rounded)",
    "result_words": "assert (u_original.delta_63_q == u_mutant.delta_63_q)",
}


def patched_rtl(patch, out_dir):
    rtl = out_dir / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    if patch:
        text = (TESTS / f"{patch}.patch").read_text()
        if not text.startswith("Deliberate test bug"):
            raise CheckError(f"{patch}.patch does not begin with its deliberate test bug line")
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(out_dir)], input=text, text=True,
                                capture_output=True)
        if result.returncode != 0:
            raise CheckError(f"{patch}.patch does not apply: {result.stdout}{result.stderr}")
    return rtl


def run_bench(simulator, bench, rtl, out_dir, timeout):
    top, models, sources, plusargs = bench
    file_list = out_dir / f"{top}.f"
    paths = models + [rtl / source for source in sources] + [TESTS / f"{top}.sv"]
    file_list.write_text("".join(f"{path}\n" for path in paths))
    command = simulator + ["-f", str(file_list), "--top", top] + plusargs
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=out_dir, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out\n", None
    seconds = time.monotonic() - start
    (out_dir / f"{top}.log").write_text(" ".join(shlex.quote(word) for word in command) + "\n" + output)
    lines = [line for line in output.splitlines() if line.strip()]
    passed = any(line.startswith("UNIT PASS") for line in lines)
    failed = any("UNIT FAIL" in line for line in lines)
    if code == 0 and passed and not failed:
        return "pass", seconds
    if code not in (0, None) and failed and not passed:
        return "fail", seconds
    return "error", seconds


# The unfolder proofs assume that moments come at least 16 cycles apart at one trip. Every run of
# the derivative's bench checks that with moment_spacing.sv bound into the unfolder. The self-test
# asks for 17 cycles in the first run, which must fail, because gates of 16 words come 16 apart.
def run_spacing(simulator, models, out_dir, timeout, selftest):
    design = json.loads(DERIVATIVE.read_text())
    bench = design["bench"]
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    runs = [argument for argument in bench["plusargs"] if argument.startswith("+test=")]
    if not runs:
        raise CheckError(f"{DERIVATIVE.name} lists no bench runs")
    if selftest:
        runs = runs[:1]
    file_list = out_dir / "bench.f"
    paths = sum(models.values(), []) + [ROOT / name for name in design["files"] + bench["files"]]
    file_list.write_text("".join(f"{path}\n" for path in paths + [TESTS / "moment_spacing.sv"]))

    verdicts = []
    start = time.monotonic()
    for run in runs:
        command = simulator + ["-f", str(file_list), "--top", bench["top"], run, f"+period_ns={period:g}"]
        command += ["+spacing=17"] if selftest else []
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            output, code = "time-out\n", None
        (out_dir / f"{run[6:]}.log").write_text(" ".join(shlex.quote(word) for word in command) + "\n" + output)
        counted = any(line.startswith("MOMENT SPACING:") for line in output.splitlines())
        if code == 0 and counted and "BENCH PASS" in output and "UNIT FAIL" not in output:
            verdicts.append("holds")
        elif code not in (0, None) and counted and "UNIT FAIL" in output:
            verdicts.append("violated")
        else:
            verdicts.append("error")
    seconds = time.monotonic() - start
    if "error" in verdicts:
        return "error", seconds
    return ("violated" if "violated" in verdicts else "holds"), seconds


def run_proof(task, patch, out_dir, timeout):
    out_dir.mkdir(parents=True, exist_ok=True)
    miter = next(name for name, (_, tasks) in MITERS.items() if task in tasks)
    module = MITERS[miter][0]
    rtl = patched_rtl(patch, out_dir)

    # the original side and every other module are read unpatched
    changed = [path.name for path in sorted(rtl.iterdir())
               if path.read_bytes() != (ROOT / "rtl" / path.name).read_bytes()]
    if any(name != f"{module}.sv" for name in changed):
        raise CheckError(f"{patch}.patch changes {', '.join(changed)}, but {miter} reads only {module}.sv patched")
    mutant = (rtl / f"{module}.sv").read_text()
    header = f"module {module} "
    if header not in mutant:
        raise CheckError(f"{module}.sv has no module header to rename")
    (out_dir / "mutant.sv").write_text(mutant.replace(header, f"module {module}_mutant ", 1))
    shutil.copy(ROOT / "rtl" / f"{module}.sv", out_dir / "original.sv")

    config = (TESTS / f"{miter}.sby").read_text().split("[files]", 1)[1]
    listed = config.split("\n[", 1)[0].split()
    for name in listed:
        if name in ("original.sv", "mutant.sv"):
            continue
        source = TESTS / name if (TESTS / name).is_file() else ROOT / "rtl" / name
        if not source.is_file():
            raise CheckError(f"{miter}.sby lists {name}, which is neither in tests/mutants nor in rtl")
        shutil.copy(source, out_dir / name)
    shutil.copy(TESTS / f"{miter}.sby", out_dir / f"{miter}.sby")

    command = ["sby", "-f", f"{miter}.sby", task]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=out_dir, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out\n", None
    seconds = time.monotonic() - start
    (out_dir / "proof.log").write_text(" ".join(command) + "\n" + output)
    if code == 0 and "DONE (PASS" in output:
        return "proven", seconds
    if code == 2 and "DONE (FAIL" in output and "returned FAIL for basecase" in output:
        return "counterexample", seconds
    if task in STEP_ASSERTIONS:
        step_line = next(number for number, line in
                         enumerate((TESTS / f"{miter}.sv").read_text().splitlines(), 1)
                         if STEP_ASSERTIONS[task] in line)
        if "returned pass for basecase" in output and "returned FAIL for induction" in output \
                and f"{miter}.sv:{step_line}." in output:
            return "step failure", seconds
    return "undecided", seconds


def main():
    parser = argparse.ArgumentParser(description="directed tests and proofs of the sign-off mutant survivors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", help="simulator command, to which -f LIST, --top TOP and plusargs are added")
    parser.add_argument("--jobs", type=int, default=1, help="checks at a time; each uses two threads")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    parser.add_argument("--proof-timeout", type=int, default=1200, help="seconds for each proof")
    arguments = parser.parse_args()
    simulator = shlex.split(arguments.simulator) if arguments.simulator else \
        [sys.executable, str(ROOT / "tools" / "unit_sim.py")]
    out_dir = Path(arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    try:
        vectors = out_dir / "vectors"
        subprocess.run([sys.executable, str(TESTS / "unit_vectors.py"), "--out", str(vectors)],
                       check=True, capture_output=True, text=True)
        models = kit_files()
        benches = unit_benches(models, vectors)

        # each bench on the original rtl, then each patched copy
        jobs = [("original", None, "bench", name) for name in benches]
        jobs += [(patch or "original", patch, kind, target) for patch, kind, target in SURVIVORS]

        def work(job):
            label, patch, kind, target = job
            folder = out_dir / f"{label}.{kind}.{target}"
            folder.mkdir(parents=True, exist_ok=True)
            if kind == "bench":
                rtl = patched_rtl(patch, folder)
                verdict, seconds = run_bench(simulator, benches[target], rtl, folder, arguments.timeout)
                wanted = "pass" if patch is None else "fail"
            elif target == "moment_spacing":
                verdict, seconds = run_spacing(simulator, models, folder, arguments.timeout, kind == "selftest")
                wanted = "holds" if kind == "assumption" else SELFTEST_VERDICTS[target]
            else:
                verdict, seconds = run_proof(target, patch, folder, arguments.proof_timeout)
                wanted = "proven" if kind == "proof" else SELFTEST_VERDICTS[target]
            return label, kind, target, verdict, wanted, seconds, folder

        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(work, jobs))
    except (CheckError, subprocess.CalledProcessError, OSError) as error:
        text = getattr(error, "stderr", None) or str(error)
        print(f"MUTANT TESTS FAIL: {text}")
        return 1

    misses = 0
    print(f"{'copy':<20} {'check':<10} {'target':<14} {'result':<15} {'wanted':<15} {'seconds':>8}")
    for label, kind, target, verdict, wanted, seconds, folder in results:
        mark = "" if verdict == wanted else "  <- miss, see " + str(folder)
        misses += verdict != wanted
        print(f"{label:<20} {kind:<10} {target:<14} {verdict:<15} {wanted:<15} {seconds:8.1f}{mark}")
    if misses:
        print(f"MUTANT TESTS FAIL: {misses} of {len(results)} checks")
        return 1
    print(f"MUTANT TESTS PASS: {len(results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
