# ==============================================================
# check_outline.py: tile outline and top tile rows
# ==============================================================

# Runs under openroad -python, which provides the odb module

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_common import CheckError, NUM_TILES, exit_with, report, require_file

try:
    import odb
except ImportError:
    odb = None

TILE_RATIO        = 2.0
RATIO_TOLERANCE   = 0.01
CHANNEL_LIMIT_UM  = 12.0
PLACED            = {"PLACED", "FIRM", "FIXED", "LOCKED", "COVER"}


def read_block(path):
    if odb is None:
        raise CheckError("the odb module is missing, run this under openroad -python")
    database = odb.dbDatabase.create()
    if odb.read_db(database, require_file(path)) is None or database.getChip() is None:
        raise CheckError(f"{path}: no design in the database")
    block = database.getChip().getBlock()
    return block, float(block.getDefUnits())


# ==============================================================
# Tile
# ==============================================================

def check_tile(path):
    block, units = read_block(path)
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / units
    height = (die.yMax() - die.yMin()) / units
    if width <= 0 or height <= 0:
        raise CheckError(f"{path}: empty die area")
    ratio = width / height
    print(f"outline: tile {width:.3f} x {height:.3f} um from {path}")

    pins, off_edge = 0, []
    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = terminal.getBPins()
        if not shapes:
            off_edge.append(f"{terminal.getName()} has no pin shape")
        for shape in shapes:
            box = shape.getBBox()
            pins += 1
            if shape.getPlacementStatus() not in PLACED:
                off_edge.append(f"{terminal.getName()} is not placed")
            elif box.yMin() != die.yMin():
                off_edge.append(f"{terminal.getName()} at y {box.yMin() / units:.3f} um")
    if pins == 0:
        raise CheckError(f"{path}: no signal pins")
    for line in off_edge[:20]:
        print(f"outline: pin off the south edge: {line}")
    print(f"outline: {pins - len(off_edge)} of {pins} tile pins on the south edge")

    low, high = TILE_RATIO * (1 - RATIO_TOLERANCE), TILE_RATIO * (1 + RATIO_TOLERANCE)
    ok = report("outline_tile_ratio", f"{ratio:.4f}", f"{low:.2f}..{high:.2f}", low <= ratio <= high)
    ok &= report("outline_tile_pins_off_south", len(off_edge), 0, not off_edge)
    return ok


# ==============================================================
# Top
# ==============================================================

def check_top(path, tile_master, num_tiles):
    block, units = read_block(path)
    tiles = []
    for instance in block.getInsts():
        if instance.getMaster().getName() != tile_master:
            continue
        if instance.getPlacementStatus() not in PLACED:
            raise CheckError(f"{path}: tile {instance.getName()} is not placed")
        box = instance.getBBox()
        tiles.append((instance.getName(), instance.getOrient(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    print(f"outline: top with {len(tiles)} tiles from {path}")
    if len(tiles) != num_tiles or num_tiles % 2:
        raise CheckError(f"{path}: {len(tiles)} instances of {tile_master}, expected {num_tiles} in two rows")

    rows = {}
    for tile in tiles:
        rows.setdefault(tile[3], []).append(tile)
    if len(rows) != 2:
        print(f"outline: tiles stand at {len(rows)} heights: "
              + ", ".join(f"{y / units:.3f}" for y in sorted(rows)))
        return report("outline_top_rows", f"{len(rows)}_rows", "2_rows", False)

    south_y, north_y = sorted(rows)
    north, south = sorted(rows[north_y], key=lambda t: t[2]), sorted(rows[south_y], key=lambda t: t[2])
    north_orients = sorted({tile[1] for tile in north})
    south_orients = sorted({tile[1] for tile in south})
    figure = f"{len(north)}{'/'.join(north_orients)}+{len(south)}{'/'.join(south_orients)}"
    half = num_tiles // 2
    spine = (min(t[3] for t in north) - max(t[5] for t in south)) / units

    row_faults = []
    if north_orients != ["R0"] or south_orients != ["MX"]:
        row_faults.append(f"north row {'/'.join(north_orients)}, south row {'/'.join(south_orients)}")
    if not len(north) == len(south) == half:
        row_faults.append(f"{len(north)} tiles in the north row and {len(south)} in the south row")
    elif [t[2] for t in north] != [t[2] for t in south]:
        row_faults.append("the rows do not start at the same x positions")
    if spine <= 0:
        row_faults.append("the north row does not stand above the south row")
    for line in row_faults:
        print(f"outline: {line}")
    print(f"outline: north row at y {north_y / units:.3f} um, south row at y {south_y / units:.3f} um, "
          f"spine {spine:.3f} um")

    widest, overlaps = 0.0, []
    for row in (north, south):
        for west, east in zip(row, row[1:]):
            channel = (east[2] - west[4]) / units
            widest = max(widest, channel)
            if channel < 0:
                overlaps.append(f"{west[0]} and {east[0]} overlap by {-channel:.3f} um")
    for line in overlaps:
        print(f"outline: {line}")

    ok = report("outline_top_rows", figure, f"{half}R0+{half}MX", not row_faults)
    ok &= report("outline_top_channel_um", f"{widest:.3f}", f"{CHANNEL_LIMIT_UM:g}",
                 widest <= CHANNEL_LIMIT_UM and not overlaps)
    return ok


def main():
    parser = argparse.ArgumentParser(description="Tile outline and pins, and the tile rows of the top.")
    parser.add_argument("--tile", required=True, help="tile database")
    parser.add_argument("--top", required=True, help="top database")
    parser.add_argument("--tile-master", default="tvm_tile")
    parser.add_argument("--num-tiles", type=int, default=NUM_TILES)
    arguments = parser.parse_args()

    def check():
        ok = check_tile(arguments.tile)
        return check_top(arguments.top, arguments.tile_master, arguments.num_tiles) and ok

    exit_with("outline", check)


if __name__ == "__main__":
    main()
