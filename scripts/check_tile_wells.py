#!/usr/bin/env python3
"""Every n-well inside a hardened block's cell reaches a tap of that cell.

The cluster's sign-off lvs counts the n-wells inside the tiles' GDS but not the taps inside them
(pending row cluster_wells). This check stands in at the cluster: in the cluster's GDS, it merges the
n-well shapes of the block's cell (all levels below it) and requires that each merged polygon
overlaps a tap instance placed in that cell. A missing cell, no n-well or no tap cannot pass.
"""

import argparse
import sys

import klayout.db as kdb

# ASAP7 layer numbers of the ORFS KLayout technology
NWELL = (1, 0)
TAP_PREFIX = "TAPCELL_ASAP7_75t"
# Places listed on a failure
LISTED = 5


def cannot_run(message):
    print(f"check_tile_wells: cannot run: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="the layout, such as the cluster's final GDS")
    parser.add_argument("--cell", default="cgra_tile", help="the block's cell (default cgra_tile)")
    parser.add_argument("--tap-prefix", default=TAP_PREFIX, help=f"name prefix of tap cells (default {TAP_PREFIX})")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        cannot_run(f"cannot read {args.gds}: {error}")
    cell = layout.cell(args.cell)
    if cell is None:
        cannot_run(f"no cell {args.cell} in {args.gds}")
    layer = layout.find_layer(*NWELL)
    if layer is None:
        cannot_run(f"no n-well layer {NWELL[0]}/{NWELL[1]} in {args.gds}")

    wells = kdb.Region(cell.begin_shapes_rec(layer)).merged()
    taps = kdb.Region()
    tap_count = 0
    for instance in cell.each_inst():
        if layout.cell(instance.cell_index).name.startswith(args.tap_prefix):
            taps.insert(instance.bbox())
            tap_count += 1
    if wells.is_empty():
        cannot_run(f"cell {args.cell} holds no n-well")
    if tap_count == 0:
        print(f"check_tile_wells: FAIL: cell {args.cell} holds {wells.count()} n-wells and no {args.tap_prefix}* tap")
        sys.exit(1)

    # A tap in the next row only touches a well: overlap, not interaction, counts
    untapped = wells.not_overlapping(taps)
    dbu = layout.dbu
    print(f"check_tile_wells: cell {args.cell}: {wells.count()} n-wells, {tap_count} taps, {untapped.count()} n-wells without a tap")
    if untapped.count():
        places = [f"({p.bbox().left * dbu:.3f}, {p.bbox().bottom * dbu:.3f}) um" for p in list(untapped.each())[:LISTED]]
        print(f"check_tile_wells: FAIL: {untapped.count()} n-wells of {args.cell} reach no tap, at " + ", ".join(places))
        sys.exit(1)
    instances = sum(1 for top in layout.top_cells() for i in top.each_inst() if i.cell_index == cell.cell_index())
    print(f"check_tile_wells: {instances} instances of {args.cell} in the top cell")
    print("check_tile_wells: PASS")


if __name__ == "__main__":
    main()
