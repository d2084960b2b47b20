#!/usr/bin/env python3
# ==============================================================
# check_skew.py: core skew across tile and top port registers
# ==============================================================

import argparse
import os

from check_common import CheckError, NUM_TILES, exit_with, read_lines, report, require_file

LIMIT_PS = 100.0
COLUMNS = ["level", "instance", "pin", "early_ps", "late_ps", "mid_ps"]


def read_inputs(reports):
    path = require_file(os.path.join(reports, "inputs.txt"))
    estimated, inputs = False, []
    for line in read_lines(path):
        key, _, value = line.partition(" ")
        if key == "estimated":
            estimated = value == "1"
        elif key == "input":
            inputs.append(value)
        else:
            raise CheckError(f"{path}: unparsed line {line!r}")
    return estimated, inputs


def read_summary(path):
    figures = {}
    for line in read_lines(require_file(path)):
        key, _, value = line.partition(" ")
        figures[key] = value.strip()
    if figures.get("complete") != "1":
        raise CheckError(f"{path}: the session ended before its summary")
    return figures


def read_arrivals(path):
    lines = read_lines(require_file(path))
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CheckError(f"{path}: no header {' '.join(COLUMNS)}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise CheckError(f"{path}: unparsed line {line!r}")
        row = dict(zip(COLUMNS, fields))
        if row["mid_ps"] == "none":
            raise CheckError(f"{path}: port register {row['pin']} has no clock arrival")
        row["mid_ps"] = float(row["mid_ps"])
        rows.append(row)
    return rows


def check(arguments):
    if arguments.limit_ps > LIMIT_PS:
        raise CheckError(f"the limit can be tightened below {LIMIT_PS:g} ps, never loosened")
    estimated, inputs = read_inputs(arguments.reports)

    ok = True
    suffix = "_estimate" if estimated else ""
    print(f"skew: {'view':<10} {'tile regs':>9} {'top regs':>9} {'tile min':>9} {'tile max':>9} "
          f"{'top min':>9} {'top max':>9} {'skew':>9}")
    results = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            view = os.path.join(arguments.reports, f"{mode}_{corner}")
            arrivals = os.path.join(view, "arrivals.tsv")
            made = os.path.getmtime(require_file(arrivals))
            for path in inputs:
                if os.path.getmtime(require_file(path)) > made:
                    raise CheckError(f"{arrivals} is older than {path}: run the flat timing again")

            # Arrivals from a session that missed parasitics or tiles judge nothing
            summary = read_summary(os.path.join(view, "summary.txt"))
            tiles = int(summary["tiles"])
            if tiles != arguments.num_tiles:
                raise CheckError(f"{view}: {tiles} tile instances, expected {arguments.num_tiles}")
            for key in ("unannotated_drivers", "partial_drivers", "unclocked_registers"):
                if int(summary[key]):
                    raise CheckError(f"{view}: {summary[key]} {key.replace('_', ' ')} in the flat session")

            rows = read_arrivals(arrivals)
            tile_rows = [row for row in rows if row["level"] == "tile"]
            top_rows = [row for row in rows if row["level"] == "top"]
            if not tile_rows:
                raise CheckError(f"{arrivals}: no tile port register")
            if tiles:
                covered = {row["instance"] for row in tile_rows}
                if len(covered) != tiles or not top_rows:
                    raise CheckError(f"{arrivals}: port registers in {len(covered)} of {tiles} tiles, "
                                     f"{len(top_rows)} top registers")

            def span(group):
                times = [row["mid_ps"] for row in group]
                return (min(times), max(times)) if times else (float("nan"), float("nan"))

            earliest = min(rows, key=lambda row: row["mid_ps"])
            latest = max(rows, key=lambda row: row["mid_ps"])
            skew = latest["mid_ps"] - earliest["mid_ps"]
            tile_span, top_span = span(tile_rows), span(top_rows)
            print(f"skew: {mode + ' ' + corner:<10} {len(tile_rows):>9} {len(top_rows):>9} {tile_span[0]:>9.1f} "
                  f"{tile_span[1]:>9.1f} {top_span[0]:>9.1f} {top_span[1]:>9.1f} {skew:>9.1f}")
            results.append((mode, corner, skew, earliest, latest))

    for mode, corner, skew, earliest, latest in results:
        print(f"skew: {mode} {corner} earliest {earliest['pin']} ({earliest['level']}) {earliest['mid_ps']:.1f} ps, "
              f"latest {latest['pin']} ({latest['level']}) {latest['mid_ps']:.1f} ps")
    for mode, corner, skew, _, _ in results:
        ok &= report(f"core_skew_{mode}_{corner}_ps{suffix}", f"{skew:.1f}", f"{arguments.limit_ps:g}",
                     skew <= arguments.limit_ps)
    return ok


def main():
    parser = argparse.ArgumentParser(description="Core skew over the clock arrivals at the tile and top port "
                                                 "registers, from the flat timing reports.")
    parser.add_argument("--reports", default="build/checks/h_flat_timing", help="report folder of the flat timing")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--num-tiles", type=int, default=NUM_TILES, help="0 for the tile alone")
    parser.add_argument("--limit-ps", type=float, default=LIMIT_PS)
    arguments = parser.parse_args()
    exit_with("skew", lambda: check(arguments))


if __name__ == "__main__":
    main()
