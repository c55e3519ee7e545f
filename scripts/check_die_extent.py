#!/usr/bin/env python3
"""Fail a level whose GDS or LEF abstract has a shape outside its die."""

import argparse
import re
import sys

import klayout.db as db


def die_of(def_path):
    text = open(def_path).read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        sys.exit(f"check_die_extent: no DIEAREA in {def_path}")
    return [int(value) / units for value in match.groups()]


def lef_boxes(lef_path, macro):
    boxes = []
    inside = False
    layer = None
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            boxes.append((layer, [float(value) for value in words[-4:]]))
    if not inside:
        sys.exit(f"check_die_extent: no macro {macro} in {lef_path}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's finished DEF, for its die")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", help="the level's abstract")
    args = parser.parse_args()

    x1, y1, x2, y2 = die_of(args.def_path)
    tolerance = 0.0005
    failed = 0

    # merged GDS, every layer
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.level)
    if top is None:
        sys.exit(f"check_die_extent: no cell {args.level} in {args.gds}")
    outside = []
    for layer_index in layout.layer_indexes():
        box = top.dbbox_per_layer(layer_index)
        if box.empty():
            continue
        if box.left < x1 - tolerance or box.bottom < y1 - tolerance or box.right > x2 + tolerance or box.top > y2 + tolerance:
            info = layout.get_info(layer_index)
            outside.append(f"{info.layer}/{info.datatype} {box.left:.3f},{box.bottom:.3f} {box.right:.3f},{box.top:.3f}")
    ok = not outside
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'}  GDS extent  die {x1:.2f},{y1:.2f} {x2:.2f},{y2:.2f}"
          + (f"; {len(outside)} layers reach outside, such as {outside[0]}" if outside else ", every layer inside"))

    # abstract
    if args.lef:
        boxes = lef_boxes(args.lef, args.level)
        obstructions = [(layer, box) for layer, box in boxes]
        beyond = [(layer, box) for layer, box in obstructions
                  if box[0] < x1 - tolerance or box[1] < y1 - tolerance or box[2] > x2 + tolerance or box[3] > y2 + tolerance]
        ok = bool(obstructions) and not beyond
        failed += not ok
        detail = (f"{len(beyond)} boxes reach outside, such as {beyond[0][0]} {beyond[0][1]}" if beyond
                  else f"{len(obstructions)} boxes inside" if obstructions else "no boxes read")
        print(f"{'PASS' if ok else 'FAIL'}  LEF extent  {detail}")

    print(f"{args.level} die extent: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
