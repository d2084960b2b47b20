#!/usr/bin/env python3
# ==============================================================
# check_root_gate.py: tile root gates closed when idle
# ==============================================================

import argparse
import json
import os
import re
import time

from check_common import CheckError, NUM_TILES, exit_with, report, require_file, run

LIMIT_EDGES    = 10
SHOWN_FAILURES = 4
TESTS          = ("registers", "workload", "resets", "reset_crossing")

BENCH_LINE = re.compile(r"\[\d+\.\d+ ns\] .*|FIGURE \w+ -?\d+(\.\d+)?|BENCH PASS|- \S+: Verilog \$finish")
SUMMARY = re.compile(r"ROOT_GATE SUMMARY checks (\d+) idle (\d+) bound (\d+) reset_edges (\d+) latest (-?\d+) "
                     r"end (checked|unchecked) violations (\d+)")


# ==============================================================
# Sources and runs
# ==============================================================

# An override replaces the design file of the same name, so that a
# mutated copy is simulated in its place.
def design_sources(design, overrides):
    files = list(design["files"])
    for override in overrides:
        require_file(override)
        matches = [index for index, path in enumerate(files) if os.path.basename(path) == os.path.basename(override)]
        if len(matches) != 1:
            raise CheckError(f"{override} replaces no file of design.json")
        files[matches[0]] = override
        print(f"root_gate: {override} replaces {design['files'][matches[0]]}")
    return [require_file(path) for path in files]


def selected_runs(design, tests):
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        match = re.search(r"\+test=(\S+)", plusargs)
        if match and match.group(1) in tests:
            runs.append(plusargs.split())
    found = {re.search(r"\+test=(\S+)", " ".join(words)).group(1) for words in runs}
    if found != set(tests):
        raise CheckError(f"design.json has no bench run of {', '.join(sorted(set(tests) - found))}")
    return runs


def build(arguments, design):
    if design["top"] != "tvm_top" or design["bench"]["top"] != "tvm_tb":
        raise CheckError("design.json does not name tvm_top and its bench tvm_tb")
    sources = design_sources(design, arguments.rtl_override)
    bench = [require_file(path) for path in design["bench"]["files"]]
    cells = require_file(os.path.join(arguments.checks, "icg_model.v"))
    probe = require_file(os.path.join(arguments.checks, "root_gate_probe.sv"))

    object_dir = os.path.join(arguments.build, "obj")
    started = time.monotonic()
    run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "tvm_tb",
         "--timescale", design["bench"].get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", object_dir, *sources, cells, *bench, probe],
        os.path.join(arguments.build, "build.log"), arguments.build_timeout)
    print(f"root_gate: bench built in {time.monotonic() - started:.0f} s")
    return require_file(os.path.join(object_dir, "Vtvm_tb"))


def parse(lines, num_tiles):
    bench, failures, summary, tiles = [], [], None, None
    for line in lines:
        if match := re.fullmatch(r"ROOT_GATE tiles (\d+) design (\d+)", line):
            tiles = (int(match.group(1)), int(match.group(2)))
        elif match := re.fullmatch(r"ROOT_GATE FAIL (\d+\.\d+) (.*)", line):
            failures.append(f"{match.group(1)} ns: {match.group(2)}")
        elif match := SUMMARY.fullmatch(line):
            summary = {key: match.group(number) for number, key in
                       enumerate(("checks", "idle", "bound", "reset_edges", "latest", "end", "violations"), 1)}
        elif line.startswith("BENCH FAIL"):
            bench.append(line)
        elif not BENCH_LINE.fullmatch(line):
            raise CheckError(f"unparsed line in the simulation output: {line!r}")
    if tiles is None or summary is None:
        raise CheckError("the simulation output has no probe header or summary")
    if tiles != (num_tiles, num_tiles):
        raise CheckError(f"the probe watches {tiles[0]} tiles of a design with {tiles[1]}, expected {num_tiles}")
    if "BENCH PASS" not in lines and not bench:
        raise CheckError("the bench gave no verdict")
    return bench, failures, summary


# ==============================================================
# Check
# ==============================================================

# The bench reads its cases relative to the project's root, and
# design.json names its files from there.
def check(arguments):
    arguments.build = os.path.abspath(arguments.build)
    arguments.checks = os.path.abspath(arguments.checks)
    arguments.rtl_override = [os.path.abspath(path) for path in arguments.rtl_override]
    os.chdir(os.path.dirname(os.path.abspath(require_file(arguments.design))))
    with open(os.path.basename(arguments.design)) as handle:
        design = json.load(handle)
    runs = selected_runs(design, arguments.tests)
    period = design["clocks"][0]["period_ns"]
    binary = build(arguments, design)

    violations, latest, unchecked, bench_failures = 0, None, [], 0
    for plusargs in runs:
        name = ",".join(word.lstrip("+") for word in plusargs)
        started = time.monotonic()
        lines = run([binary, "+verilator+quiet", *plusargs, f"+period_ns={period}"],
                    os.path.join(arguments.build, f"run.{name}.log"), arguments.run_timeout)
        bench, failures, summary = parse(lines, arguments.num_tiles)

        checks, idle = int(summary["checks"]), int(summary["idle"])
        run_latest = int(summary["latest"]) if idle else None
        print(f"root_gate: {name}: {'BENCH FAIL' if bench else 'BENCH PASS'}, {checks} checks "
              f"({idle} idle and {summary['bound']} bound tiles), {summary['reset_edges']} reset edges, "
              f"latest gated edge {run_latest} edges after the quiet point, end of run {summary['end']}, "
              f"{summary['violations']} violations, {time.monotonic() - started:.0f} s")
        for line in bench[:3] + failures[:SHOWN_FAILURES]:
            print(f"root_gate: {name}: {line}")
        if int(summary["violations"]) > SHOWN_FAILURES:
            print(f"root_gate: {name}: {int(summary['violations']) - SHOWN_FAILURES} more violations")

        # A run that checked no idle tile, no reset or not its end
        # proves nothing about the gates.
        if not idle or not int(summary["reset_edges"]) or summary["end"] != "checked":
            unchecked.append(name)
        bench_failures += bool(bench)
        violations += int(summary["violations"])
        if run_latest is not None:
            latest = run_latest if latest is None else max(latest, run_latest)

    if unchecked:
        raise CheckError(f"no idle tile, core reset or end of run was checked in {', '.join(unchecked)}")
    ok = report("root_gate_bench_failures", bench_failures, 0, bench_failures == 0)
    ok &= report("root_gate_violations", violations, 0, violations == 0)
    ok &= report("root_gate_latest_edges", latest, LIMIT_EDGES, latest <= LIMIT_EDGES)
    return ok


def main():
    parser = argparse.ArgumentParser(description="Check the tile root gates in the bench's idle stretches.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--checks", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--build", default="build/checks/root_gate")
    parser.add_argument("--num-tiles", type=int, default=NUM_TILES)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tests", nargs="+", default=list(TESTS))
    parser.add_argument("--rtl-override", action="append", default=[], metavar="FILE",
                        help="a mutated copy that replaces the design file of the same name")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=300)
    arguments = parser.parse_args()
    exit_with("root_gate", lambda: check(arguments))


if __name__ == "__main__":
    main()
