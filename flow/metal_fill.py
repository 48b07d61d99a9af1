# Fill of the streamed layout

import os
import sys
import time

import klayout.db as db

if len(sys.argv) < 3:
    sys.exit("usage: metal_fill.py IN.gds OUT.gds [MACRO ...]")
source, target, macros = sys.argv[1], sys.argv[2], set(sys.argv[3:])
started = time.time()


def progress(message):
    print("fill: %s (%.0f s)" % (message, time.time() - started), flush=True)


# Read the layout
layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("fill: %s has %d top cells, expected one" % (source, len(tops)))
top = tops[0]
progress("read %s, top cell %s" % (source, top.name))


def um(value):
    return int(round(value / layout.dbu))


def shapes(layer, datatypes):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    return region


# Sort the instances into macros, cells and vias
# A via cell carries metal alone, so it keeps no device layer out. The core is the extent of
# the cells' outlines (prBoundary).
outline_index = layout.find_layer(189, 4)
if outline_index is None:
    sys.exit("fill: %s has no cell outlines (189/4)" % source)
outlines = {}
macro_boxes = db.Region()
cell_boxes = db.Region()
core = db.Box()
for instance in top.each_inst():
    name = instance.cell.name
    if name in macros:
        macro_boxes.insert(instance.bbox())
    elif not name.startswith("VIA"):
        cell_boxes.insert(instance.bbox())
        if name not in outlines:
            outlines[name] = instance.cell.bbox_per_layer(outline_index)
        core += outlines[name].transformed(instance.trans)
macro_boxes.merge()
cell_boxes.merge()
found = {instance.cell.name for instance in top.each_inst()} & macros
if macros and found != macros:
    sys.exit("fill: macros not in the layout: %s" % " ".join(sorted(macros - found)))
die = top.bbox()
progress("%d macros, core %s" % (macro_boxes.count(), core.to_dtype(layout.dbu)))

# Fill rules by layer
# Each pass places tiles of width x height into what the previous passes left, a tile space
# apart, and into the polygons where no earlier tile fitted. The smaller tiles run along the
# layer's routing direction, as do the gaps between its wires.
HORIZONTAL = [(5.0, 5.0), (5.0, 2.0), (5.0, 1.0), (2.0, 1.0), (1.0, 1.0)]
VERTICAL = [(5.0, 5.0), (2.0, 5.0), (1.0, 5.0), (1.0, 2.0), (1.0, 1.0)]
METALS = [
    # name, layer, spacing to shapes, tile space, passes
    ("Metal1", 8, 0.5, 0.6, HORIZONTAL),
    ("Metal2", 10, 0.5, 0.6, VERTICAL),
    ("Metal3", 30, 0.5, 0.6, HORIZONTAL),
    ("Metal4", 50, 0.5, 0.6, VERTICAL),
    ("Metal5", 67, 0.5, 0.6, HORIZONTAL),
    ("TopMetal1", 126, 3.0, 3.0, [(10.0, 10.0), (5.0, 10.0), (10.0, 5.0), (5.0, 5.0)]),
]
ACTIV = ("Activ", 1, 1.5, 0.6, HORIZONTAL)
FILL_DATATYPE = 22
EDGE_MARGIN = 1.0
MACRO_MARGIN = 1.0

# Tiles are placed on a 5 nm database unit, so that they stay on the manufacturing grid while
# the raster follows each polygon of the free area.
GRID = 0.005
to_grid = db.ICplxTrans(layout.dbu / GRID)
from_grid = db.ICplxTrans(GRID / layout.dbu)


def fill(name, layer, allowed, space, passes):
    scratch = db.Layout()
    scratch.dbu = GRID
    holder = scratch.create_cell("FILL")
    index = scratch.layer(layer, FILL_DATATYPE)
    gap = int(round(space / GRID))
    remaining = allowed.sized(-1).transformed(to_grid)
    for width, height in passes:
        tile = db.Box(0, 0, int(round(width / GRID)), int(round(height / GRID)))
        tile_cell = scratch.create_cell("TILE")
        tile_cell.shapes(index).insert(tile)
        parts = db.Region()
        untouched = db.Region()
        holder.fill_region(remaining, tile_cell.cell_index(), tile,
                           db.Vector(tile.width() + gap, 0), db.Vector(0, tile.height() + gap), None,
                           parts, db.Vector(gap, gap), untouched)
        remaining = parts + untouched
    holder.flatten(True)
    placed = db.Region(holder.shapes(index))

    # Drop tiles closer than the tile space
    # Each polygon of the free area gets its own raster, so tiles of two polygons can come too
    # close at a corner. Both tiles of such a pair go, and so does any group of merged tiles.
    largest = max(max(width, height) for width, height in passes)
    tiles = placed.merged()
    crowded = tiles.space_check(gap).polygons(1)
    tiles = tiles.not_interacting(crowded).rectangles().with_bbox_max(0, int(round(largest / GRID)) + 1)
    tiles = tiles.transformed(from_grid)
    top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(tiles)
    progress("%s: %d tiles, %.0f um2, %d dropped" % (name, tiles.count(), tiles.area() * layout.dbu ** 2,
                                                    placed.count() - tiles.count()))


# Fill the metals
# Metal stays inside the core, within the extent of the layer's own shapes (TopMetal1 ends at
# the outer straps), and off the SRAMs on every layer.
inside_core = db.Region(core.enlarged(-um(EDGE_MARGIN), -um(EDGE_MARGIN)))
macro_keepout = macro_boxes.sized(um(MACRO_MARGIN))
for name, layer, spacing, space, passes in METALS:
    blocked = shapes(layer, [0, 2, 23])
    extent = db.Region(blocked.bbox())
    allowed = (inside_core & extent) - blocked.sized(um(spacing)) - macro_keepout
    fill(name, layer, allowed, space, passes)

# Fill Activ
# No device layer may lie over a cell, so the cell outlines, sized by the largest Activ:filler
# space (1.5 um to PWell:block edges), keep Activ out. That leaves the die's edge and the halos.
name, layer, spacing, space, passes = ACTIV
inside_die = db.Region(die.enlarged(-um(EDGE_MARGIN), -um(EDGE_MARGIN)))
allowed = inside_die - cell_boxes.sized(um(spacing)) - macro_boxes.sized(um(spacing))
fill(name, layer, allowed, space, passes)

# Write the filled layout
# The file is written under a temporary name first, so that a failed run leaves no GDS behind.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
partial = target + ".part"
layout.write(partial, options)
os.replace(partial, target)
progress("wrote %s" % target)
