#!/usr/bin/env python3
# ==============================================================
# check_tile_signoff.py: tile sign-off passed on the top's GDS
# ==============================================================

import argparse
import hashlib
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, require_file  # noqa: E402


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The top's sign-off adds each tile's power from the tile's own run,
# and adds nothing when that run is missing. Its power, IR drop and
# record are therefore taken only once the tile's report says PASS
# for a whole run on the very GDS that the top places.
def check(report_path, tile_gds_key, top_gds):
    with open(require_file(report_path)) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    if verdict != "PASS":
        raise CheckError(f"{report_path}: verdict {verdict}, not PASS")
    if report.get("not_run"):
        raise CheckError(f"{report_path}: checks not run: {', '.join(report['not_run'])}")
    signed = report.get("inputs", {}).get(tile_gds_key)
    if signed is None:
        raise CheckError(f"{report_path}: lists no input {tile_gds_key}")
    placed = sha256(require_file(top_gds))
    if signed != placed:
        raise CheckError(f"{report_path}: signed {tile_gds_key} {signed[:12]} is not the top's {top_gds} {placed[:12]}")
    return signed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--tile-gds", required=True, help="the tile GDS as the tile's configuration names it")
    parser.add_argument("--top-gds", required=True, help="the tile GDS that the top's configuration names")
    arguments = parser.parse_args()
    try:
        digest = check(arguments.report, arguments.tile_gds, arguments.top_gds)
    except (CheckError, OSError, ValueError) as error:
        print(f"check_tile_signoff: FAIL: {error}")
        return 1
    print(f"check_tile_signoff: PASS: {arguments.report} signed off {arguments.tile_gds} ({digest[:12]}), "
          f"which the top places as {arguments.top_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
