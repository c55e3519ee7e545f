# Activ fill of one level's GDS, outside its cells' own Activ, poly, contacts
# and wells, in a cell of its own under the level's top cell.
#
# Arguments (klayout -rd): gds, top, out, and optionally blocks, the names of
# hardened blocks whose own GDS already holds their fill; their outlines are
# kept free, and their shapes are not read.
#
# The kit's cells, its filler cells too, carry their own Activ. What is left
# unfilled is the space outside the rows: the keep-outs round the memories,
# the core margins and, at the top, the channels and bands without rows. The
# fill goes there in two passes, squares of 3.4 um at a 5 um step, then
# squares of 1 um at a 2 um step in what the first pass left (the strips
# round the memories and along the core's edges are 1.5 um wide), held to
# the kit's Activ filler rules:
#   width 1 to 5 um, fill to fill 1.0 um (the larger of the kit's two
#   figures), to Activ 0.42 um, to Cont and GatPoly 1.1 um (every contact
#   lies on Activ or GatPoly, so both are kept 1.1 um away), to NWell and
#   nBuLay 1.0 um (and never inside them), to TRANS 1.0 um, to the edges of
#   PWell:block 1.5 um, outside the kit's no-fill marks.
import sys

import pya

ACTIV_FILL = (1, 22)
OUTLINE = (189, 4)
# layer, datatype, keep-out in um
KEEP_OUTS = [
    ((1, 0), 1.1),     # Activ, and Cont on it (1.1 um)
    ((1, 20), 0.42),   # Activ mask
    ((1, 23), 0.0),    # Activ no-fill
    ((5, 0), 1.1),     # GatPoly, and Cont on it
    ((5, 22), 1.1),    # GatPoly filler
    ((31, 0), 1.0),    # NWell
    ((32, 0), 1.0),    # nBuLay
    ((26, 0), 1.0),    # TRANS
    ((46, 21), 1.5),   # PWell:block
]
EDGE = 1.0            # from the level's outline and from a block's outline
MACRO_KEEP_OUT = 1.5  # round every memory's outline, its poly 1.1 um away
PASSES = [            # square, step between squares
    (3.4, 5.0),
    (1.0, 2.0),
]
SPACE = 1.0


def um(layout, value):
    return int(round(value / layout.dbu))


def main():
    gds = globals()["gds"]
    top_name = globals()["top"]
    out = globals()["out"]
    blocks = globals().get("blocks", "").split()

    layout = pya.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        print(f"active fill: no cell {top_name} in {gds}")
        return 1
    # the level's outline, which the layout's reader draws on prBoundary
    boundary = layout.find_layer(*OUTLINE)
    outline = pya.Region() if boundary is None else pya.Region(top.shapes(boundary))
    if outline.count() != 1:
        print(f"active fill: {top_name} has {outline.count()} outlines on {OUTLINE[0]}/{OUTLINE[1]}, not one")
        return 1

    # hardened blocks and memories: their outlines, and no shape read inside
    excluded = []
    for cell in layout.each_cell():
        if cell.name in blocks or cell.name.startswith("RM_IHPSG13_"):
            excluded.append(cell.cell_index())
    missing = [name for name in blocks if layout.cell(name) is None]
    if missing:
        print(f"active fill: no block {' '.join(missing)} in {gds}")
        return 1

    keep_out = pya.Region()
    for inst in top.each_inst():
        if inst.cell_index in excluded:
            name = layout.cell(inst.cell_index).name
            margin = EDGE if name in blocks else MACRO_KEEP_OUT
            keep_out.insert(inst.bbox().enlarged(um(layout, margin), um(layout, margin)))

    for (layer, datatype), space in KEEP_OUTS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if excluded:
            shapes.unselect_cells(excluded)
        region = pya.Region(shapes)
        region.merge()
        if space > 0:
            region = region.sized(um(layout, space))
        keep_out += region
        print(f"active fill: {layer}/{datatype} kept {space} um away, {region.count()} shapes")
    keep_out.merge()

    free = outline.sized(-um(layout, EDGE)) - keep_out
    free.merge()
    print(f"active fill: {free.area() * layout.dbu ** 2:.0f} um2 free in {free.count()} pieces")

    fill_layer = layout.layer(*ACTIV_FILL)
    placed = pya.Region()
    total = 0
    for square, step in PASSES:
        # each pass fills the free space that the fill before it left, at
        # the fill-to-fill space from it
        space_left = free - placed.sized(um(layout, SPACE))
        fill_cell = layout.create_cell(f"{top_name}_ACTIV_FILL_{int(square * 1000)}")
        if step - square < SPACE:
            print("active fill: step leaves less than the fill space")
            return 1
        footprint = pya.Box(0, 0, um(layout, square), um(layout, square))
        fill_cell.shapes(fill_layer).insert(footprint)
        # Each square lies wholly inside the free region, and the squares of
        # one pass stand a step apart, aligned to each free piece's corner.
        holder = layout.create_cell(f"{top_name}_ACTIV_FILL_{int(square * 1000)}_ARRAY")
        holder.fill_region(space_left, fill_cell.cell_index(), footprint,
                           pya.Vector(um(layout, step), 0), pya.Vector(0, um(layout, step)),
                           None, None, pya.Vector(), None, pya.Box())
        count = 0
        for inst in holder.each_inst():
            count += inst.size()
        if count == 0:
            # no empty cells are left behind
            holder.delete()
            fill_cell.delete()
            print(f"active fill: no squares of {square} um")
            continue
        pass_region = pya.Region(holder.begin_shapes_rec(fill_layer))
        placed += pass_region
        placed.merge()
        top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
        total += count
        print(f"active fill: {count} squares of {square} um, {pass_region.area() * layout.dbu ** 2:.0f} um2")

    grid = um(layout, 0.005)
    off_grid = [box for box in placed.each() if any(value % grid for value in
                (box.bbox().left, box.bbox().bottom, box.bbox().right, box.bbox().top))]
    if off_grid:
        print(f"active fill: {len(off_grid)} fill shapes off the 5 nm grid, first {off_grid[0].bbox()}")
        return 1
    area = outline.area() * layout.dbu ** 2
    filled = placed.area() * layout.dbu ** 2
    print(f"active fill: {total} squares, {filled:.0f} um2, {100.0 * filled / area:.2f}% of {area:.0f} um2")
    if total == 0:
        print("active fill: nothing placed")
        return 1
    layout.write(out)
    print(f"active fill: wrote {out}")
    return 0


sys.exit(main())
