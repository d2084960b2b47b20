#!/usr/bin/env python3
# ==============================================================
# check_slvt.py: SLVT share of the tile, top and marker
# ==============================================================

import argparse
import re

from check_common import CheckError, NUM_TILES, exit_with, netlist_of, read_netlist, report

LIMIT_PCT = 28.0

STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL)")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")


def count_cells(modules, top, tile_module=None):
    """SLVT cells, standard cells and tile instances below top, flattened."""
    totals = {}

    def walk(name, stack):
        if name in totals:
            return totals[name]
        if name in stack:
            raise CheckError(f"module {name} instantiates itself")
        slvt = cells = tiles = 0
        for cell_type, instance, _ in modules[name]:
            if cell_type == tile_module:
                tiles += 1
            elif cell_type in modules:
                below = walk(cell_type, stack | {name})
                slvt, cells, tiles = slvt + below[0], cells + below[1], tiles + below[2]
            elif PHYSICAL_ONLY.fullmatch(cell_type):
                continue
            elif match := STANDARD_CELL.fullmatch(cell_type):
                cells += 1
                slvt += match.group(1) == "SL"
            else:
                raise CheckError(f"{name}: instance {instance} is of {cell_type}, which is no ASAP7 standard cell")
        totals[name] = (slvt, cells, tiles)
        return totals[name]

    if top not in modules:
        raise CheckError(f"no module {top} in the netlist")
    return walk(top, frozenset())


def share(slvt, cells):
    if cells == 0:
        raise CheckError("no standard cells counted")
    return 100.0 * slvt / cells


def check(arguments):
    tile_netlist = netlist_of(arguments.tile, arguments.build, arguments.tile_module)
    top_netlist = netlist_of(arguments.top, arguments.build, arguments.top_module)
    print(f"slvt: tile from {tile_netlist}")
    print(f"slvt: top from {top_netlist}")

    tile_slvt, tile_cells, nested = count_cells(read_netlist(tile_netlist), arguments.tile_module)
    if nested:
        raise CheckError("the tile netlist holds tile instances")
    top_slvt, top_cells, tiles = count_cells(read_netlist(top_netlist), arguments.top_module, arguments.tile_module)
    if tiles != arguments.num_tiles:
        raise CheckError(f"the top holds {tiles} instances of {arguments.tile_module}, expected {arguments.num_tiles}")

    all_slvt = top_slvt + tiles * tile_slvt
    all_cells = top_cells + tiles * tile_cells
    levels = [
        ("slvt_tile_pct", tile_slvt, tile_cells),
        ("slvt_top_pct", top_slvt, top_cells),
        ("slvt_overall_pct", all_slvt, all_cells),
    ]
    print(f"slvt: {'level':<18} {'SLVT':>8} {'cells':>8}")
    for name, slvt, cells in levels:
        print(f"slvt: {name:<18} {slvt:>8} {cells:>8}")

    ok = True
    for name, slvt, cells in levels:
        figure = share(slvt, cells)
        ok &= report(name, f"{figure:.1f}", f"{LIMIT_PCT:g}", figure <= LIMIT_PCT)
    return ok


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells at each level and overall.")
    parser.add_argument("--tile", required=True, help="tile netlist (.v) or database (.odb)")
    parser.add_argument("--top", required=True, help="top netlist (.v) or database (.odb)")
    parser.add_argument("--tile-module", default="tvm_tile")
    parser.add_argument("--top-module", default="tvm_top")
    parser.add_argument("--num-tiles", type=int, default=NUM_TILES)
    parser.add_argument("--build", default="build/checks/slvt")
    arguments = parser.parse_args()
    exit_with("slvt", lambda: check(arguments))


if __name__ == "__main__":
    main()
