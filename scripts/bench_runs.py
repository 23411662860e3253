#!/usr/bin/env python3
# Runs a level's extra bench runs, or one run on a copy of the RTL with a planted fault, which must fail.
# Usage: scripts/bench_runs.py signoff/NAME.toml --work DIR [--cases LIST]
# Each line of LIST is a level, a sed script, the RTL file that it changes and the test that must fail.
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

PARALLEL_RUNS = 4
PARALLEL_CASES = 3
RUN_TIMEOUT_S = 300


def expand(text, variables):
    for name, value in variables.items():
        text = text.replace("$" + name, value)
    return text


def load_level(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    variables = config.get("vars", {})
    design_path = expand(config["design"], variables)
    with open(design_path) as handle:
        design = json.load(handle)
    extra = []
    for bench in config.get("extra_bench", []):
        if bench.get("top") != design["bench"]["top"]:
            sys.exit(f"bench_runs: extra bench top {bench.get('top')} is not the design's bench top")
        files = [expand(f, variables) for f in bench["files"]]
        if files != design["bench"]["files"]:
            sys.exit(f"bench_runs: extra bench files {files} differ from the design's bench {design['bench']['files']}")
        extra.extend(bench["plusargs"])
    return design, extra


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def build(design, rtl_files, work):
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
    cells = [os.path.join(kit, "sky130_fd_sc_hd", "verilog", f) for f in ("primitives.v", "sky130_fd_sc_hd.v")]
    macros = [os.path.join(kit, "sky130_sram_macros", "verilog", m + ".v") for m in design["macros"]]
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", "4", "--output-groups", "4",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", os.path.join(work, "obj"), "--top-module", design["bench"]["top"], "-o", "bench"]
    bench_files = design["bench"]["files"]
    command += cells + macros + bench_files[:-1] + rtl_files + bench_files[-1:]
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]))
        return None
    return os.path.join(work, "obj", "bench")


def simulate(binary, plusargs, period, work):
    name = run_name(plusargs)
    log = os.path.join(work, name.replace("=", "_").replace(",", "_") + ".log")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([binary] + plusargs.split() + [f"+period_ns={period}"], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.monotonic() - start
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    # The simulator's own closing lines begin with '- '
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    last = printed[-1] if printed else ""
    errors = [line for line in lines if re.search(r"BENCH FAIL|%Error|^ERROR|Assertion failed", line)]
    passed = status == 0 and last == "BENCH PASS" and not errors
    if passed:
        reason = "BENCH PASS"
    elif errors:
        reason = errors[0]
    else:
        reason = f"exit {status}, last line '{last}'"
    return name, passed, seconds, reason[:200]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cases")
    args = parser.parse_args()

    design, extra = load_level(args.config)
    period = design["clocks"][0]["period_ns"]
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    if not args.cases:
        if not extra:
            sys.exit(f"bench_runs: {args.config} has no extra bench runs")
        binary = build(design, list(design["files"]), args.work)
        if binary is None:
            sys.exit("bench_runs: build failed")
        with ThreadPoolExecutor(PARALLEL_RUNS) as pool:
            results = list(pool.map(lambda p: simulate(binary, p, period, args.work), extra))
        for name, passed, seconds, reason in results:
            print(f"bench_runs: {'pass' if passed else 'FAIL'} {name} in {seconds:.1f} s: {reason}")
        failed = [name for name, passed, _, _ in results if not passed]
        print(f"bench_runs: {len(results) - len(failed)} of {len(results)} extra runs passed")
        return 1 if failed else 0

    # PLANTED FAULTS
    level = os.path.splitext(os.path.basename(args.config))[0]
    cases = []
    with open(args.cases) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if len(fields) == 4 and fields[0] == level:
                cases.append(fields[1:])
            elif fields and len(fields) != 4:
                sys.exit(f"bench_runs: cannot read the case line '{line.strip()}'")
    if not cases:
        sys.exit(f"bench_runs: {args.cases} has no case for {level}")
    with ThreadPoolExecutor(PARALLEL_CASES) as pool:
        results = list(pool.map(lambda c: planted(design, extra, period, args.work, *c), cases))
    for line in results:
        print(line)
    failed = [line for line in results if not line.startswith("bench_runs: pass")]
    print(f"bench_runs: {len(results) - len(failed)} of {len(results)} planted faults failed their run")
    return 1 if failed else 0


def planted(design, extra, period, work, fault, target, test):
    rtl_files = list(design["files"])
    matches = [f for f in rtl_files if os.path.basename(f) == target]
    if len(matches) != 1:
        return f"bench_runs: FAIL {fault}: {target} is not one of the design's files"
    source = matches[0]
    work = os.path.join(work, os.path.splitext(os.path.basename(fault))[0])
    copy = os.path.join(work, "src", target)
    os.makedirs(os.path.dirname(copy))
    with open(copy, "w") as handle:
        subprocess.run(["sed", "-f", fault, source], stdout=handle, check=True)
    if subprocess.run(["cmp", "-s", source, copy]).returncode == 0:
        return f"bench_runs: FAIL {fault} changed nothing in {source}"
    rtl_files[rtl_files.index(source)] = copy
    runs = [p for p in design["bench"]["plusargs"] + extra if p.split()[0] == f"+test={test}"]
    if not runs:
        return f"bench_runs: FAIL {fault}: no run of test {test}"
    binary = build(design, rtl_files, work)
    if binary is None:
        return f"bench_runs: FAIL {fault}: the build failed"
    name, passed, seconds, reason = simulate(binary, runs[0], period, work)

    # A crash or a time-out is no catch: the run must fail on a check of its own
    if passed or not re.search(r"BENCH FAIL|%Error|^ERROR|Assertion failed", reason):
        return f"bench_runs: FAIL {name} did not fail on a check with {fault} in {seconds:.1f} s: {reason}"
    return f"bench_runs: pass, {name} failed with {fault} in {seconds:.1f} s: {reason}"

if __name__ == "__main__":
    sys.exit(main())
