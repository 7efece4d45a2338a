import os
import sys
import time

import pya

started = time.time()


def fail(message):
    print(f"fill: {message}")
    sys.exit(1)


def um(value):
    return round(value * 1000)


source, target = globals().get("input"), globals().get("output")
if not isinstance(source, str) or not isinstance(target, str):
    fail("give -rd input=GDS -rd output=GDS")
if not os.path.isfile(source):
    fail(f"{source} does not exist")

layout = pya.Layout()
layout.read(source)
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"{source} has a database unit of {layout.dbu} um, not 0.001")
tops, named = layout.top_cells(), globals().get("top")
if isinstance(named, str):
    if not layout.has_cell(named):
        fail(f"{source} has no cell {named}")
    design = layout.cell(named)
elif len(tops) == 1:
    design = tops[0]
else:
    fail(f"{source} has {len(tops)} top cells; name one with -rd top=NAME")
print(f"fill: {design.name} read from {source} in {time.time() - started:.0f} s")


def layer(number, datatype):
    return layout.layer(number, datatype)


def flat(shapes, within=None):
    region = pya.Region()
    for number, datatype in shapes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if within is None:
            region.insert(design.begin_shapes_rec(index))
        else:
            region.insert(pya.RecursiveShapeIterator(layout, design, index, within, False))
    return region.merged()


def near(shapes, box):
    region = pya.Region()
    for number, datatype in shapes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(design.begin_shapes_rec_touching(index, box))
    return region.merged()


ACTIV, ACTIV_FILL, ACTIV_NOFILL = (1, 0), (1, 22), (1, 23)
GATPOLY, GATPOLY_FILL, GATPOLY_NOFILL = (5, 0), (5, 22), (5, 23)
CONT, NSD_BLOCK, PSD, SALBLOCK = (6, 0), (7, 21), (14, 0), (28, 0)
NWELL, NBULAY, PWELL_BLOCK, TRANS = (31, 0), (32, 0), (46, 21), (26, 0)
EDGESEAL, PASSIV, BOUNDARY, NO_METAL_FILL = (39, 0), (9, 0), (189, 4), (160, 0)
METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50}

# placed cells
seal = flat([EDGESEAL])
if seal.is_empty():
    fail(f"{design.name} has no seal ring (EdgeSeal {EDGESEAL[0]}/{EDGESEAL[1]}); run the kit's sealring.py first")
inside_seal = seal.holes()
outlined = [layout.find_layer(*shape) for shape in (BOUNDARY, PASSIV)]
ring_index = layout.find_layer(*EDGESEAL)
boxes, heights = [], {}
for instance in design.each_inst():
    cell = instance.cell
    if not cell.bbox(ring_index).empty() or not any(index is not None and not cell.bbox(index).empty() for index in outlined):
        continue
    boxes.append(instance.bbox())
    heights[boxes[-1].height()] = heights.get(boxes[-1].height(), 0) + 1
if not boxes:
    fail(f"{design.name} holds no placed cell")
row_height = max(heights, key=heights.get)
outlines, macros = pya.Region(), pya.Region()
for box in boxes:
    outlines.insert(box)
    if box.height() != row_height:
        macros.insert(box)
outlines.merge()
macros.merge()
print(f"fill: {len(boxes)} placed cells, {macros.count()} groups of macros and pads, in {time.time() - started:.0f} s")

# front-end keep-outs
# The seal ring's 4.9 um space to Activ (Seal.b) is kept by the filler as well.
open_floor = inside_seal.sized(-um(4.9)) - outlines
nearby = open_floor.sized(um(2.0))


def grown(shapes, distance):
    return flat(shapes, nearby).sized(um(distance))


wells = grown([NWELL, NBULAY], 0)
activ_room = open_floor - (grown([ACTIV], 0.42) + grown([GATPOLY, CONT], 1.1) + wells.sized(um(1.0))
                           + grown([TRANS], 1.0) + grown([PWELL_BLOCK], 1.5) + grown([ACTIV_FILL], 0.42) + grown([ACTIV_NOFILL], 0))
poly_room = open_floor - (grown([ACTIV, GATPOLY, CONT, PSD, NSD_BLOCK, SALBLOCK], 1.1) + wells.sized(um(1.1))
                          + grown([TRANS], 1.1) + grown([GATPOLY_FILL], 0.8) + grown([GATPOLY_NOFILL], 0))
print(f"fill: {open_floor.area() / 1e6:.0f} um2 of open floor, in {time.time() - started:.0f} s")

# activ and poly tiles
# Tiles of 4.2 um on a 5 um lattice keep the 0.8 um poly filler space. Activ and poly alternate as on a chessboard and never
# overlap, so no tile needs the poly end cap over Activ.
tile, pitch = um(4.2), um(5.0)
pair = layout.create_cell("activ_poly_fill")
pair.shapes(layer(*ACTIV_FILL)).insert(pya.Box(0, 0, tile, tile))
pair.shapes(layer(*GATPOLY_FILL)).insert(pya.Box(pitch, 0, pitch + tile, tile))
poly_only = layout.create_cell("poly_fill")
poly_only.shapes(layer(*GATPOLY_FILL)).insert(pya.Box(0, 0, tile, tile))
activ_only = layout.create_cell("activ_fill")
activ_only.shapes(layer(*ACTIV_FILL)).insert(pya.Box(0, 0, tile, tile))
origin, margin = pya.Point(0, 0), pya.Vector(pitch - tile, pitch - tile)

both = activ_room & poly_room
left = pya.Region()
design.fill_region(both, pair.cell_index(), pya.Box(0, 0, pitch + tile, tile), pya.Vector(2 * pitch, 0), pya.Vector(pitch, pitch),
                   origin, left, margin, None)
placed = pya.Region(design.begin_shapes_rec(layer(*ACTIV_FILL))) + pya.Region(design.begin_shapes_rec(layer(*GATPOLY_FILL)))
spare = poly_room - placed.sized(pitch - tile)
design.fill_region(spare, poly_only.cell_index(), pya.Box(0, 0, tile, tile), pya.Vector(pitch, 0), pya.Vector(0, pitch), origin, None, margin,
                   None)
placed = pya.Region(design.begin_shapes_rec(layer(*ACTIV_FILL))) + pya.Region(design.begin_shapes_rec(layer(*GATPOLY_FILL)))
spare = activ_room - placed.sized(pitch - tile)
design.fill_region(spare, activ_only.cell_index(), pya.Box(0, 0, tile, tile), pya.Vector(pitch, 0), pya.Vector(0, pitch), origin, None, margin,
                   None)
for cell in (pair, poly_only, activ_only):
    if cell.parent_cells() == 0:
        cell.delete()
for name, shapes in (("Activ", ACTIV_FILL), ("GatPoly", GATPOLY_FILL)):
    added = pya.Region(design.begin_shapes_rec(layer(*shapes)))
    print(f"fill: {name} filler {added.area() / 1e6:.0f} um2 in {added.count()} tiles, in {time.time() - started:.0f} s")

# metal fill on the logic floor
# The kit's squares sit on a fixed grid and leave the logic floor short of the 25% window rule on Metal2 to Metal4. Every
# 400 um tile under 30% gets the space that is left, cut by lanes of the filler space into pieces of at most 4.58 um, so
# that no piece breaks the width, space or size rules of the filler. Pieces that still break one are dropped. The macros
# and pads keep their own metal.
least, step, cut, lane, spacing, width = 0.30, um(400), um(5.0), um(0.42), um(0.42), um(1.0)
die = design.bbox()
metal_floor = inside_seal - macros
trans = flat([TRANS])
for name, number in METALS.items():
    drawn, filler, blocked = [(number, 0), (number, 2)], [(number, 22)], [(number, 23), (number, 24), NO_METAL_FILL]
    fill_layer = layer(number, 22)
    low, added = 0, 0
    for x in range(die.left - die.left % step, die.right, step):
        for y in range(die.bottom - die.bottom % step, die.top, step):
            box = pya.Box(x, y, x + step, y + step)
            floor = metal_floor & pya.Region(box)
            if floor.is_empty():
                continue
            search = box.enlarged(um(1.0), um(1.0))
            metal, existing = near(drawn, search), near(filler, search)
            if ((metal + existing) & pya.Region(box)).area() >= least * (box & die).area():
                continue
            low += 1
            room = floor - metal.sized(spacing) - existing.sized(spacing) - near(blocked, search) - (trans & pya.Region(search)).sized(um(1.0))
            lanes = pya.Region()
            for position in range(x, x + step, cut):
                lanes.insert(pya.Box(position, y, position + lane, y + step))
            for position in range(y, y + step, cut):
                lanes.insert(pya.Box(x, position, x + step, position + lane))
            pieces = (room - lanes).sized(-width // 2).sized(width // 2)
            faults = pieces.width_check(width).polygons(1) + pieces.space_check(spacing).polygons(1)
            pieces = pieces - pieces.interacting(faults)
            design.shapes(fill_layer).insert(pieces)
            added += pieces.area()
    print(f"fill: {name} filler {added / 1e6:.0f} um2 in {low} tiles below {least:.0%}, in {time.time() - started:.0f} s")

layout.write(target)
print(f"fill: {target} written in {time.time() - started:.0f} s")
