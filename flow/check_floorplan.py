#!/usr/bin/env python3
# ==============================================================
# check_floorplan.py: floorplan and scan targets of the tile
# ==============================================================

import argparse
import glob
import math
import os
import re
import sys
import tomllib

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
UTILIZATION_TOLERANCE_PCT = 2.0
RATIO_TOLERANCE = 0.01


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: missing")
    with open(path) as handle:
        return handle.read()


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, convert=str):
    if name not in settings or settings[name] == "":
        raise Unreadable(f"flow setting {name} is missing")
    try:
        return convert(settings[name])
    except ValueError:
        raise Unreadable(f"flow setting {name} = {settings[name]!r} is not a number")


def read_cell_sizes(lef_paths):
    sizes, classes = {}, {}
    for path in lef_paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] or (words[:1] == ["SITE"] and len(words) == 2):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes, classes


def def_section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path, sizes):
    text = read_text(path)
    design = {"path": path}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+)", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no ROW lines")
    design["row_area"] = 0.0
    for site, count_x, count_y in rows:
        if site not in sizes:
            raise Unreadable(f"{path}: site {site} is in no LEF")
        design["row_area"] += int(count_x) * int(count_y) * sizes[site]

    count, body = def_section(text, "COMPONENTS", path)
    design["components"] = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
        design["components"][match.group(1)] = match.group(2)
    if len(design["components"]) != count:
        raise Unreadable(f"{path}: read {len(design['components'])} of {count} components")

    count, body = def_section(text, "PINS", path)
    design["pins"] = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", body, re.M | re.S):
        name, rest = match.group(1), match.group(3)
        if "+ SPECIAL" in rest or re.search(r"USE (POWER|GROUND)", rest):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not layer or not place:
            raise Unreadable(f"{path}: pin {name} has no layer shape or location")
        if place.group(3) != "N":
            raise Unreadable(f"{path}: pin {name} has orientation {place.group(3)}, which this check does not read")
        x = int(place.group(1)) + (int(layer.group(2)) + int(layer.group(4))) / 2
        bottom = int(place.group(2)) + int(layer.group(3))
        top = int(place.group(2)) + int(layer.group(5))
        design["pins"][name] = (layer.group(1), x / scale, bottom / scale, top / scale)

    count, body = def_section(text, "NETS", path)
    design["nets"] = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    if len(design["nets"]) != count:
        raise Unreadable(f"{path}: read {len(design['nets'])} of {count} nets")
    return design


def check_utilization(floorplan, sizes, classes, target_pct):
    area = 0.0
    for name, master in floorplan["components"].items():
        if master not in sizes:
            raise Unreadable(f"{floorplan['path']}: cell {master} is in no LEF")
        if "WELLTAP" not in classes.get(master, ""):
            area += sizes[master]
    utilization = 100.0 * area / floorplan["row_area"]
    ok = abs(utilization - target_pct) <= UTILIZATION_TOLERANCE_PCT
    return ok, f"utilization at the floorplan {utilization:.1f}% (target {target_pct:g}%)"


def check_outline(placed, aspect_ratio):
    x0, y0, x1, y1 = placed["die"]
    ratio = (y1 - y0) / (x1 - x0)
    ok = abs(ratio / aspect_ratio - 1.0) <= RATIO_TOLERANCE
    return ok, f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um, height/width {ratio:.4f} (target {aspect_ratio:g})"


def check_pins(placed, top_layer):
    x0, y0, x1, y1 = placed["die"]
    failures = []
    for name, (layer, x, bottom, top) in sorted(placed["pins"].items()):
        if bottom != y0 or top > y0 + 1.0:
            failures.append(f"pin {name} is not on the south edge (x {x:.3f}, y {bottom:.3f} to {top:.3f} um)")
        if layer not in ROUTING_LAYERS or ROUTING_LAYERS.index(layer) > ROUTING_LAYERS.index(top_layer):
            failures.append(f"pin {name} is on {layer}, above {top_layer}")
    if not placed["pins"]:
        failures.append("no signal pins")
    return not failures, failures or [f"{len(placed['pins'])} pins on the south edge, none above {top_layer}"]


def trace_chains(placed, chains, max_flops):
    loads, net_of = {}, {}
    for net, pins in placed["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN" or pin not in ("QN", "Y"):
                loads.setdefault(net, []).append((instance, pin))

    def follow(net, seen):
        # Next scan input or scan_out port behind the net, through buffers
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((instance, pin))
            elif placed["components"].get(instance, "").startswith("BUF") and instance not in seen:
                seen.add(instance)
                found += follow(net_of.get((instance, "Y"), ""), seen)
        return found

    failures, lengths = [], []
    scan_flops = {name for name, master in placed["components"].items() if master.startswith("SDFH")}
    stitched = set()
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        start = net_of.get(("PIN", port)) or net_of.get(("PIN", port.replace("[", "\\[").replace("]", "\\]")))
        if start is None:
            failures.append(f"{port} is on no net")
            continue
        net, count, end = start, 0, None
        while True:
            found = follow(net, set())
            if len(found) != 1:
                failures.append(f"chain {chain} forks or stops after {count} flops ({len(found)} successors)")
                break
            instance, pin = found[0]
            if instance == "PIN":
                end = pin
                break
            if instance in stitched:
                failures.append(f"chain {chain} meets {instance} a second time")
                break
            stitched.add(instance)
            count += 1
            net = net_of.get((instance, "QN"))
        if end is not None and end.replace("\\", "") != f"scan_out[{chain}]":
            failures.append(f"chain {chain} ends on {end}")
        if count > max_flops:
            failures.append(f"chain {chain} holds {count} flops, above {max_flops}")
        lengths.append(count)
    missing = scan_flops - stitched
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")
    summary = f"{len(stitched)} scan flops in chains of {', '.join(str(n) for n in lengths)} (limit {max_flops})"
    return not failures, failures or [summary]


def main():
    parser = argparse.ArgumentParser(description="Hold the placed tile to its floorplan and scan targets.")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--settings", default="flow/tvm_tile/config.mk")
    parser.add_argument("--limits", default="signoff/tvm_tile.limits.toml")
    parser.add_argument("--lef", nargs="*",
                        default=sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lef/asap7*_1x_*.lef"))))
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
        top_layer = limits.get("routing", {}).get("top_layer")
        if top_layer is None:
            raise Unreadable(f"{arguments.limits}: no routing.top_layer")
        max_layer = setting(settings, "MAX_ROUTING_LAYER")
        sizes, classes = read_cell_sizes(arguments.lef)
        floorplan = read_def(arguments.floorplan, sizes)
        placed = read_def(arguments.placed, sizes)
        results = [
            (max_layer == top_layer, [f"MAX_ROUTING_LAYER {max_layer} (limit {top_layer})"]),
            (lambda ok, text: (ok, [text]))(*check_utilization(
                floorplan, sizes, classes, setting(settings, "CORE_UTILIZATION", float))),
            (lambda ok, text: (ok, [text]))(*check_outline(placed, setting(settings, "CORE_ASPECT_RATIO", float))),
            check_pins(placed, top_layer),
            trace_chains(placed, setting(settings, "SCAN_CHAINS", int), setting(settings, "SCAN_MAX_FLOPS", int)),
        ]
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2

    failed = 0
    for ok, lines in results:
        for line in lines[:20]:
            print(f"{'PASS' if ok else 'FAIL'} {line}")
        if len(lines) > 20:
            print(f"FAIL ... and {len(lines) - 20} more")
        failed += not ok
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
