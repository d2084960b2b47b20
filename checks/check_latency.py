#!/usr/bin/env python3
# ==============================================================
# check_latency.py: quad acceptance to bitmap set latency
# ==============================================================

import argparse
import glob
import os
import re

from check_common import CheckError, NUM_TILES, exit_with, report, require_file, run

LIMIT_EDGES = 16


def build_and_run(arguments):
    sources = sorted(glob.glob(os.path.join(arguments.rtl, "tvm_*.sv")))
    if not sources:
        raise CheckError(f"no RTL under {arguments.rtl}")
    harness = [require_file(os.path.join(arguments.checks, name)) for name in ("icg_model.v", "latency_tb.sv")]

    object_dir = os.path.join(arguments.build, "obj")
    run(["verilator", "--binary", "--timing", "-j", str(arguments.threads),
         "--top-module", "latency_tb", "--timescale", "1ns/1ps", f"-GNUM_TILES={arguments.num_tiles}",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", object_dir, *sources, *harness],
        os.path.join(arguments.build, "build.log"), arguments.build_timeout)
    return run([os.path.join(object_dir, "Vlatency_tb"), "+verilator+quiet"],
               os.path.join(arguments.build, "run.log"), arguments.run_timeout)


def parse(lines, num_tiles):
    latency, failures, done = {}, [], False
    for line in lines:
        if match := re.fullmatch(r"LATENCY object (\d+) tile (\d+) edges (\d+)", line):
            tile = int(match.group(2))
            if tile in latency:
                raise CheckError(f"tile {tile} was measured twice")
            latency[tile] = int(match.group(3))
        elif re.fullmatch(r"(TIMEOUT|SPREAD) object \d+.*", line):
            failures.append(line)
        elif line == "DONE":
            done = True
        elif not re.fullmatch(r"- \S+: Verilog \$finish", line):
            raise CheckError(f"unparsed line in the simulation output: {line!r}")
    if not done:
        raise CheckError("the simulation stopped before its end")
    if not failures and sorted(latency) != list(range(num_tiles)):
        raise CheckError(f"measured tiles {sorted(latency)}, expected 0 to {num_tiles - 1}")
    return latency, failures


def check(arguments):
    latency, failures = parse(build_and_run(arguments), arguments.num_tiles)
    for line in failures:
        print(f"latency: {line}")
    if not latency:
        raise CheckError("no tile showed its set bits")

    for tile in sorted(latency):
        print(f"latency: tile {tile:2d} {latency[tile]:3d} edges")
    farthest = max(latency, key=lambda tile: (latency[tile], tile))
    nearest = min(latency, key=lambda tile: (latency[tile], tile))
    print(f"latency: farthest tile {farthest} ({latency[farthest]} edges), "
          f"nearest tile {nearest} ({latency[nearest]} edges)")

    ok = report("latency_farthest", latency[farthest], LIMIT_EDGES, latency[farthest] <= LIMIT_EDGES)
    ok &= report("latency_nearest", latency[nearest], LIMIT_EDGES, latency[nearest] <= LIMIT_EDGES)
    return ok and not failures


def main():
    parser = argparse.ArgumentParser(description="Measure quad latency to the bitmap of every tile.")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--checks", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--build", default="build/checks/latency")
    parser.add_argument("--num-tiles", type=int, default=NUM_TILES)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=120)
    arguments = parser.parse_args()
    exit_with("latency", lambda: check(arguments))


if __name__ == "__main__":
    main()
