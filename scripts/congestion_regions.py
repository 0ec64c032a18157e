#!/usr/bin/env python3
"""Sum a global-route congestion report's overflow by region of the cluster floorplan.

Regions: the east strip (x at or beyond --east-x), the south strip (y below --south-y, west of
the east strip) and the tile array with its channels; each region in 40 um bands along its
length. Every entry of the report must parse, or the script fails.
"""

import argparse
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\s*srcs:.*\n"
    r"\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\n")
BAND_UM = 40.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--east-x", type=float, default=339.984, help="west edge of the east strip (um)")
    parser.add_argument("--south-y", type=float, default=25.92, help="north edge of the south strip (um)")
    args = parser.parse_args()
    text = open(args.report).read()
    entries = ENTRY.findall(text)
    listed = text.count("violation type:")
    if listed != len(entries):
        sys.exit(f"congestion_regions: {listed} entries listed, {len(entries)} parsed")
    totals = collections.Counter()
    for direction, _cap, _use, overflow, x1, y1, _x2, _y2, _layer in entries:
        x, y = float(x1), float(y1)
        if x >= args.east_x:
            key = ("east strip", int(y // BAND_UM) * BAND_UM)
        elif y < args.south_y:
            key = ("south strip", int(x // BAND_UM) * BAND_UM)
        else:
            key = ("array and channels", int(y // BAND_UM) * BAND_UM)
        totals[key + (direction,)] += int(overflow)
    print(f"{len(entries)} congested gcell edges, total overflow {sum(totals.values())}")
    for (region, band, direction), overflow in sorted(totals.items()):
        along = "y" if region != "south strip" else "x"
        print(f"{region:20s} {along} {band:5.0f}-{band + BAND_UM:5.0f} um {direction:10s} {overflow:7d}")


if __name__ == "__main__":
    main()
