#!/usr/bin/env python3
"""Metal1 pin shapes of a merged GDS on the 5 nm drawing grid, outside the kit's memories."""
import argparse
import sys

import klayout.db as db

METAL1_PIN = (8, 2)
GRID_UM = 0.005


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--skip", default="RM_IHPSG13_*",
                        help="cells left out, as a glob; empty keeps every cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        print(f"FAIL  offgrid               no cell {args.top} in {args.gds}")
        return 1
    layer = layout.find_layer(*METAL1_PIN)
    if layer is None:
        print(f"FAIL  offgrid               no Metal1 pin layer in {args.gds}")
        return 1
    grid = round(GRID_UM / layout.dbu)

    # shapes of every cell below the top, the skipped ones left out
    shapes = db.RecursiveShapeIterator(layout, cell, layer)
    if args.skip:
        shapes.unselect_cells(args.skip)
    checked = 0
    off = []
    while not shapes.at_end():
        polygon = shapes.shape().polygon
        if polygon is not None:
            checked += 1
            polygon = polygon.transformed(shapes.trans())
            for point in polygon.each_point_hull():
                if point.x % grid or point.y % grid:
                    off.append((point.x * layout.dbu, point.y * layout.dbu))
                    break
        shapes.next()

    if checked == 0:
        print(f"FAIL  offgrid               no Metal1 pin shape found under {args.top}")
        return 1
    left_out = f", cells {args.skip} left out" if args.skip else ""
    if off:
        places = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in off[:3])
        print(f"FAIL  offgrid               {len(off)} of {checked} Metal1 pin shapes off the "
              f"{GRID_UM * 1000:.0f} nm grid{left_out}, at {places}")
        return 1
    print(f"PASS  offgrid               {checked} Metal1 pin shapes on the {GRID_UM * 1000:.0f} nm "
          f"grid{left_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
