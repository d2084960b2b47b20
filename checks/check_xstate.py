#!/usr/bin/env python3
# ==============================================================
# check_xstate.py: four-state reset simulation of the top
# ==============================================================

import argparse
import glob
import os
import re

from check_common import CheckError, NUM_TILES, exit_with, report, require_file, run

LIMIT_UNKNOWNS = 0


# Icarus Verilog 13 cannot read a variable select into a packed
# array of two or more dimensions followed by a further select, as
# tvm_intake uses. Such a module is elaborated by Yosys into plain
# Verilog first. Yosys drops the parameters of the module it writes,
# so NUM_TILES is declared again for the override in tvm_top.
def elaborate(module, source, num_tiles, build):
    output = os.path.join(build, f"{module}_elaborated.v")
    script = os.path.join(build, f"{module}_elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang -G NUM_TILES={num_tiles} --top {module} {source}\n"
                     f"hierarchy -top {module}\n"
                     "proc\n"
                     "opt_clean\n"
                     f"write_verilog -noattr {output}\n")
    run(["yosys", "-q", "-s", script], os.path.join(build, f"{module}_elaborate.log"), 300)

    with open(require_file(output)) as handle:
        text = handle.read()
    header = re.search(rf"^module {module}\(.*?\);\n", text, re.M | re.S)
    if header is None:
        raise CheckError(f"{output}: no module {module}")
    text = text[:header.end()] + f"  parameter NUM_TILES = {num_tiles};\n" + text[header.end():]
    with open(output, "w") as handle:
        handle.write(text)
    return output


def build_and_run(arguments):
    sources = sorted(glob.glob(os.path.join(arguments.rtl, "tvm_*.sv")))
    if not sources:
        raise CheckError(f"no RTL under {arguments.rtl}")
    os.makedirs(arguments.build, exist_ok=True)

    for module in arguments.elaborate:
        source = require_file(os.path.join(arguments.rtl, f"{module}.sv"))
        sources[sources.index(source)] = elaborate(module, source, arguments.num_tiles, arguments.build)
        print(f"xstate: {module} is simulated as elaborated by Yosys")

    harness = [require_file(os.path.join(arguments.checks, name)) for name in ("icg_model.v", "xstate_tb.sv")]
    image = os.path.join(arguments.build, "xstate.vvp")
    # Icarus cannot compile the RTL's concurrent assertions, and the
    # check judges unknowns only, so they are left out of the image.
    run(["iverilog", "-g2012", "-gno-assertions", "-o", image, "-s", "xstate_tb", f"-Pxstate_tb.NUM_TILES={arguments.num_tiles}",
         *sources, *harness], os.path.join(arguments.build, "build.log"), arguments.build_timeout)
    return run(["vvp", "-n", image], os.path.join(arguments.build, "run.log"), arguments.run_timeout)


def parse(lines):
    figures, unknowns, stalls = {}, [], []
    for line in lines:
        if match := re.fullmatch(r"UNKNOWN (\d+\.\d+) (.*)", line):
            unknowns.append((float(match.group(1)), match.group(2)))
        elif line.startswith("STALL "):
            stalls.append(line)
        elif match := re.fullmatch(r"READ (ID|STATUS) ([0-9a-fxz]{8})", line):
            figures[match.group(1)] = match.group(2)
        elif match := re.fullmatch(r"RECORDS (\d+)", line):
            figures["records"] = int(match.group(1))
        elif match := re.fullmatch(r"SAMPLES core (\d+) apb (\d+)", line):
            figures["core_samples"], figures["apb_samples"] = int(match.group(1)), int(match.group(2))
        elif match := re.fullmatch(r"UNKNOWNS (\d+)", line):
            figures["unknowns"] = int(match.group(1))
        elif line == "DONE":
            figures["done"] = True
        elif not re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\d+\w+\)", line):
            raise CheckError(f"unparsed line in the simulation output: {line!r}")
    missing = {"ID", "STATUS", "records", "core_samples", "unknowns", "done"} - set(figures)
    if missing:
        raise CheckError(f"the simulation output has no {', '.join(sorted(missing))}")
    return figures, unknowns, stalls


def check(arguments):
    figures, unknowns, stalls = parse(build_and_run(arguments))
    first = {}
    for time, name in unknowns:
        first.setdefault(name, (time, 0))
        first[name] = (first[name][0], first[name][1] + 1)
    for name, (time, samples) in sorted(first.items(), key=lambda item: item[1][0]):
        print(f"xstate: {name} unknown from {time:g} ns in {samples} samples")
    for line in stalls:
        print(f"xstate: {line}")
    print(f"xstate: {figures['core_samples']} clk and {figures['apb_samples']} pclk samples after reset, "
          f"ID {figures['ID']}, STATUS {figures['STATUS']}, {figures['records']} records")

    # The short traffic after reset must have reached the ports, or
    # the watched signals were never exercised.
    traffic = figures["records"] == 2 and figures["ID"] == "54564d01" and not stalls
    if not traffic:
        print("xstate: the traffic after reset did not complete (expected ID 54564d01 and 2 records)")
    ok = report("xstate_unknowns", figures["unknowns"], LIMIT_UNKNOWNS, figures["unknowns"] <= LIMIT_UNKNOWNS)
    return ok and traffic


def main():
    parser = argparse.ArgumentParser(description="Look for unknown control states after reset in Icarus.")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--checks", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--build", default="build/checks/xstate")
    parser.add_argument("--num-tiles", type=int, default=NUM_TILES)
    parser.add_argument("--elaborate", nargs="*", default=["tvm_intake"],
                        help="modules that Icarus cannot read, elaborated by Yosys")
    parser.add_argument("--build-timeout", type=int, default=300)
    parser.add_argument("--run-timeout", type=int, default=300)
    arguments = parser.parse_args()
    exit_with("xstate", lambda: check(arguments))


if __name__ == "__main__":
    main()
