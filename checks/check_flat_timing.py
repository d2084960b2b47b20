#!/usr/bin/env python3
# ==============================================================
# check_flat_timing.py: flat setup and hold of top and tiles
# ==============================================================

import argparse
import concurrent.futures
import os
import re

from check_common import CheckError, NUM_TILES, exit_with, read_lines, report, require_file, run

CHECKS = os.path.dirname(os.path.abspath(__file__))
SUMMARY = re.compile(r"(\w+)\s+(\S+)")


def corner_file(pattern, corner):
    return require_file(pattern.replace("{corner}", corner))


# A database gives the netlist and SPEF itself: extracted where it is
# routed, else estimated from its placement.
def from_database(database, build, corner, threads, timeout):
    os.makedirs(build, exist_ok=True)
    netlist = os.path.join(build, "top.v")
    spef = os.path.join(build, "top.spef")
    for stale in (netlist, spef):
        if os.path.exists(stale):
            os.remove(stale)
    lines = run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                 os.path.join(CHECKS, "write_parasitics.tcl")],
                os.path.join(build, "write_parasitics.log"), timeout,
                env={"CHECK_DB": os.path.abspath(require_file(database)), "CHECK_NETLIST": os.path.abspath(netlist),
                     "CHECK_SPEF": os.path.abspath(spef), "CHECK_CORNER": corner})
    estimated = any("estimated from placement" in line for line in lines)
    return require_file(netlist), require_file(spef), estimated


def session(arguments, mode, sdc, corner, top_netlist, top_spef):
    reports = os.path.join(arguments.reports, f"{mode}_{corner}")
    summary = os.path.join(reports, "summary.txt")
    for stale in (summary, os.path.join(reports, "arrivals.tsv")):
        if os.path.exists(stale):
            os.remove(stale)
    env = {
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_REPORTS": reports,
        "FLAT_CLOCK": arguments.clock,
        "FLAT_SDC": require_file(sdc),
        "FLAT_TOP_MODULE": arguments.top_module,
        "FLAT_TOP_NETLIST": top_netlist,
        "FLAT_TOP_SPEF": corner_file(top_spef, corner),
        "FLAT_TILE_MODULE": arguments.tile_module,
        "FLAT_TILE_NETLIST": require_file(arguments.tile_netlist) if arguments.num_tiles else "",
        "FLAT_TILE_SPEF": corner_file(arguments.tile_spef, corner) if arguments.num_tiles else "",
    }
    run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
         os.path.join(CHECKS, "flat_timing.tcl")],
        os.path.join(arguments.reports, f"{mode}_{corner}.log"), arguments.timeout, env=env)
    return read_summary(summary)


def read_summary(path):
    figures = {"unannotated": []}
    for line in read_lines(require_file(path)):
        match = SUMMARY.fullmatch(line.strip())
        if match is None:
            raise CheckError(f"{path}: unparsed line {line!r}")
        key, value = match.groups()
        if key == "unannotated":
            figures["unannotated"].append(value)
        else:
            figures[key] = value
    if figures.get("complete") != "1":
        raise CheckError(f"{path}: the session ended before its summary")
    return figures


def check(arguments):
    modes = []
    for entry in arguments.sdc:
        mode, _, sdc = entry.partition("=")
        if not sdc:
            raise CheckError(f"--sdc {entry}: give MODE=FILE")
        modes.append((mode, require_file(sdc)))

    estimated = False
    if arguments.top_db:
        top_netlist, top_spef, estimated = from_database(arguments.top_db, os.path.join(arguments.reports, "top"),
                                                         arguments.corners[0], arguments.threads, arguments.timeout)
    else:
        if not arguments.top_netlist or not arguments.top_spef:
            raise CheckError("give --top-db, or --top-netlist with --top-spef")
        top_netlist = require_file(arguments.top_netlist)
        top_spef = arguments.top_spef
        for corner in arguments.corners:
            corner_file(top_spef, corner)
    print(f"flat_timing: top {top_netlist}, parasitics {top_spef}{' (estimated)' if estimated else ''}")
    if arguments.num_tiles:
        print(f"flat_timing: {arguments.num_tiles} x {arguments.tile_module} from {arguments.tile_netlist}, "
              f"parasitics {arguments.tile_spef}")
    else:
        print(f"flat_timing: {arguments.top_module} alone, with no tile instances")

    # The skew check reads these to tell a stale report from a fresh one
    os.makedirs(arguments.reports, exist_ok=True)
    # The database is listed too: its netlist and SPEF are written here
    # once, and a later database must not pass with the old ones.
    inputs = [top_netlist, *(corner_file(top_spef, corner) for corner in arguments.corners), *(sdc for _, sdc in modes)]
    if arguments.top_db:
        inputs.insert(0, require_file(arguments.top_db))
    if arguments.num_tiles:
        inputs += [arguments.tile_netlist, *(corner_file(arguments.tile_spef, corner) for corner in arguments.corners)]
    with open(os.path.join(arguments.reports, "inputs.txt"), "w") as handle:
        handle.write(f"estimated {int(estimated)}\n")
        for path in inputs:
            handle.write(f"input {os.path.abspath(path)}\n")

    views = [(mode, sdc, corner) for mode, sdc in modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {view: pool.submit(session, arguments, *view, top_netlist, top_spef) for view in views}
        results = {}
        problems = []
        for view, future in futures.items():
            try:
                results[view] = future.result()
            except CheckError as error:
                problems.append(f"{view[0]} {view[2]}: {error}")

    print(f"flat_timing: {'view':<10} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10} {'TNS':>10} "
          f"{'registers':>10} {'unclocked':>10} {'unannotated':>12}")
    for (mode, _, corner), figures in results.items():
        print(f"flat_timing: {mode + ' ' + corner:<10} {figures['setup_wns_ps']:>10} {figures['setup_tns_ps']:>10} "
              f"{figures['hold_wns_ps']:>10} {figures['hold_tns_ps']:>10} {figures['registers']:>10} "
              f"{figures['unclocked_registers']:>10} {figures['unannotated_drivers']:>12}")

    # An analysis that missed parasitics, tiles or clocks judges nothing
    for (mode, _, corner), figures in results.items():
        view = f"{mode} {corner}"
        if int(figures["tiles"]) != arguments.num_tiles:
            problems.append(f"{view}: {figures['tiles']} instances of {arguments.tile_module}, "
                            f"expected {arguments.num_tiles}")
        if int(figures["unannotated_drivers"]) or int(figures["partial_drivers"]):
            names = ", ".join(figures["unannotated"][:5])
            problems.append(f"{view}: {figures['unannotated_drivers']} loaded drivers without parasitics and "
                            f"{figures['partial_drivers']} partly annotated ({names})")
        if int(figures["unclocked_registers"]):
            problems.append(f"{view}: {figures['unclocked_registers']} of {figures['registers']} registers "
                            f"have no clock arrival")
    if problems:
        raise CheckError("\n  ".join(["flat analysis incomplete:"] + problems))

    ok = True
    suffix = "_estimate" if estimated else ""
    for (mode, _, corner), figures in results.items():
        for kind in ("setup", "hold"):
            wns = float(figures[f"{kind}_wns_ps"])
            ok &= report(f"flat_{kind}_wns_{mode}_{corner}_ps{suffix}", f"{wns:.1f}", "0", wns >= 0.0)
    return ok


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every tile instance, one OpenSTA "
                                                 "session per mode and corner.")
    parser.add_argument("--top-netlist", help="routed top netlist (.v)")
    parser.add_argument("--top-spef", help="top SPEF; {corner} in the path is replaced")
    parser.add_argument("--top-db", help="top database, whose netlist and SPEF are written here")
    parser.add_argument("--top-module", default="tvm_top")
    parser.add_argument("--tile-netlist", help="routed tile netlist (.v)")
    parser.add_argument("--tile-spef", help="tile SPEF; {corner} in the path is replaced")
    parser.add_argument("--tile-module", default="tvm_tile")
    parser.add_argument("--num-tiles", type=int, default=NUM_TILES, help="0 times the top module alone")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE for each mode")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock", default="clk", help="core clock of the port registers")
    parser.add_argument("--reports", default="build/checks/h_flat_timing")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    arguments = parser.parse_args()
    if arguments.num_tiles and not (arguments.tile_netlist and arguments.tile_spef):
        parser.error("--tile-netlist and --tile-spef are needed with tiles")
    exit_with("flat_timing", lambda: check(arguments))


if __name__ == "__main__":
    main()
