# Floorplan picture of a level from its DEF: partitions, memories, rows, cells, spares and pins
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--used", help="ECO change list whose 'cell' lines name the spare cells it uses")
args = parser.parse_args()

# used spare cells
used = set()
if args.used:
    for line in open(args.used):
        words = line.split("#", 1)[0].split()
        if len(words) >= 2 and words[0] == "cell":
            used.add(words[1])

# macro sizes and classes from the LEFs
sizes = {}
blocks = set()
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(macro)

# DEF sections
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = db.Box(*map(int, re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))


def section(name):
    start = text.index("\n" + name + " ")
    return text[start:text.index("\nEND " + name, start)].split(";")[1:]


layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(re.search(r"^DESIGN (\S+)", text, re.M).group(1))
kinds = ["die", "rows", "partitions", "sram", "cells", "spares", "halos", "pins", "labels", "used", "used_halos", "legend"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}


def add(kind, box):
    top.shapes(layers[kind]).insert(box)


add("die", die)

# rows
row_pattern = r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)"
row_height = int(sizes.get("sg13g2_inv_1", (0, 3.78))[1] * units)
for match in re.finditer(row_pattern, text, re.M):
    x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
    add("rows", db.Box(x, y, x + count_x * step_x, y + max(count_y * step_y, row_height)))

# components
place_pattern = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
labels = []
used_found = set()
for statement in section("COMPONENTS"):
    words = statement.split()
    place = place_pattern.search(statement)
    if len(words) < 3 or not place:
        continue
    name, master = words[1], words[2]
    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    width, height = (round(size * units) for size in sizes.get(master, (1, 1)))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if master in blocks:
        kind = "sram" if master.startswith("RM_") else "partitions"
        labels.append((name.split(".")[-2] if "." in name else name, box.center()))
    elif re.search(r"fill|decap", name + " " + master, re.I):
        continue
    elif re.match(r"spare_\d+_", name):
        kind = "used" if name in used else "spares"
    else:
        kind = "cells"
    add(kind, box)
    if kind == "used":
        used_found.add(name)

if used != used_found:
    raise SystemExit("layout_picture: %s names cells that are no spare cells of %s: %s"
                     % (args.used, args.def_file, " ".join(sorted(used - used_found))))

# Spare clusters are only a few microns wide, so each one also gets a halo
# big enough to show at picture scale, and a used spare cell a wider one.
pixel = die.width() / args.width
halo = int(pixel)
top.shapes(layers["halos"]).insert(db.Region(top.shapes(layers["spares"])).sized(halo).merged())
top.shapes(layers["used_halos"]).insert(db.Region(top.shapes(layers["used"])).sized(3 * halo).merged())

# pins, drawn as ticks outward from the nearest die edge to keep the edge rows clear
tick_length = int(6 * pixel)
tick_width = int(pixel)
for statement in section("PINS"):
    for x, y, _ in place_pattern.findall(statement):
        x, y = int(x), int(y)
        edges = {"left": x - die.left, "right": die.right - x,
                 "bottom": y - die.bottom, "top": die.top - y}
        edge = min(edges, key=edges.get)
        if edge == "left":
            box = db.Box(die.left - tick_length, y - tick_width, die.left, y + tick_width)
        elif edge == "right":
            box = db.Box(die.right, y - tick_width, die.right + tick_length, y + tick_width)
        elif edge == "bottom":
            box = db.Box(x - tick_width, die.bottom - tick_length, x + tick_width, die.bottom)
        else:
            box = db.Box(x - tick_width, die.top, x + tick_width, die.top + tick_length)
        add("pins", box)

for label, center in labels:
    mark = db.Text(label, db.Trans(center))
    mark.halign, mark.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
    top.shapes(layers["labels"]).insert(mark)

# legend under the die, with a used list only
frame = die.enlarged(die.width() // 100, die.width() // 100)
if args.used:
    names = [("partitions", "partitions"), ("sram", "memories"), ("rows", "rows"), ("cells", "standard cells"),
             ("spares", "spare cells"), ("used", "used spare cells"), ("pins", "pins")]
    names = [(kind, name) for kind, name in names if not top.shapes(layers[kind]).is_empty()]
    swatch = int(14 * pixel)
    middle = int(die.bottom - 30 * pixel)
    # entries spread over the die's width, at about 10 pixels a character
    widths = [2 * swatch + len(name) * 10 * pixel for kind, name in names]
    space = (die.width() - sum(widths)) / max(len(names) - 1, 1)
    for number, (kind, name) in enumerate(names):
        left = int(die.left + sum(widths[:number]) + number * space)
        add(kind, db.Box(left, middle - swatch // 2, left + swatch, middle + swatch // 2))
        mark = db.Text(name, db.Trans(db.Vector(left + 2 * swatch, middle)), int(16 * pixel), 0)
        mark.halign, mark.valign = db.HAlign.HAlignLeft, db.VAlign.VAlignCenter
        top.shapes(layers["legend"]).insert(mark)
    frame += db.Point(frame.left, int(middle - 20 * pixel))

# view
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#ffffff")
view.set_config("text-font", "2")
view.set_config("default-text-size", str(min(die.width(), die.height()) / 30 / units))
styles = {
    "die": ("#808080", None, 1),
    "rows": ("#2f64c8", 0, 0),
    "partitions": ("#8c9aa8", 5, 2),
    "sram": ("#e0a030", 9, 2),
    "cells": ("#40c040", 0, 0),
    "spares": ("#ff40ff", 0, 1),
    "halos": ("#ff40ff", 0, 0),
    "pins": ("#ff4040", 0, 0),
    "labels": ("#ffffff", None, 1),
    "used": ("#ffff00", 0, 1),
    "used_halos": ("#ffff00", 0, 0),
    # Without a frame, KLayout leaves out the dot that marks a text's origin.
    "legend": ("#ffffff", None, 0),
}
for kind in kinds:
    color, pattern, frame_width = styles[kind]
    props = lay.LayerProperties()
    props.source = "%d/0" % kinds.index(kind)
    props.fill_color = props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1 if pattern is None else pattern
    props.width = frame_width
    props.name = kind
    view.insert_layer(view.end_layers(), props)

view.max_hier()
box = frame.to_dtype(layout.dbu)
height = round(args.width * box.height() / box.width())
view.save_image_with_options(args.image, args.width, height, 0, 0, 0, box, False)
