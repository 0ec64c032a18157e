#!/usr/bin/env python3
# Test layouts of the tile well check (scripts/check_tile_wells.py), written to --out

import argparse
import os

import klayout.db as kdb

NWELL = (1, 0)
ROW_HEIGHT = 0.27
ROWS = 4
ROW_WIDTH = 10.0
TAP_WIDTH = 0.216


def build(variant):
    """A top with two instances of a block cell whose rows each hold an n-well and, but for one
    row in the 'untapped' variant, a tap cell."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cgra_cluster")
    tile = layout.create_cell("cgra_tile")
    tap = layout.create_cell("TAPCELL_ASAP7_75t_L")
    tap.shapes(layout.layer(*NWELL)).insert(kdb.DBox(0, 0, TAP_WIDTH, ROW_HEIGHT))
    for row in range(ROWS):
        # n-wells of alternate rows, split by a gap so that each is its own polygon
        bottom = 2 * row * ROW_HEIGHT
        tile.shapes(layout.layer(*NWELL)).insert(kdb.DBox(0, bottom, ROW_WIDTH, bottom + ROW_HEIGHT))
        if variant == "untapped" and row == 2:
            continue
        if variant != "notaps":
            tile.insert(kdb.DCellInstArray(tap.cell_index(), kdb.DCplxTrans(ROW_WIDTH / 2, bottom)))
    for column in range(2):
        top.insert(kdb.DCellInstArray(tile.cell_index(), kdb.DCplxTrans(column * 20.0, 0)))
    return layout


def main():
    parser = argparse.ArgumentParser(description="Writes the tile well check's GDS test layouts.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for variant in ("good", "untapped", "notaps"):
        path = os.path.join(args.out, f"wells_{variant}.gds")
        build(variant).write(path)
        print(path)


if __name__ == "__main__":
    main()
