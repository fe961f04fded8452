import time

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(*layers):
    region = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index))
    return region


# patterns start at the origin or at a fixed offset, so that each fill shape lies on the manufacturing grid
def fill(region, name, boxes, pitch_x, pitch_y, offset_x=0.0, offset_y=0.0):
    cell = layout.cell(name) or layout.create_cell(name)
    if cell.is_empty():
        for (number, datatype), box in boxes:
            cell.shapes(layout.layer(number, datatype)).insert(pya.DBox(*box).to_itype(dbu))
    remaining = pya.Region()
    top.fill_region(region, cell.cell_index(), pya.Box(0, 0, um(pitch_x), um(pitch_y)),
                    pya.Point(um(offset_x), um(offset_y)), remaining, pya.Vector(), None)
    return remaining


def density(number):
    region = shapes((number, 0), (number, 22))
    region.merge()
    return 100.0 * region.area() / top.bbox().area()


# fill stays 3 um inside the seal ring
seal = shapes((39, 0)).merged()
if seal.is_empty():
    raise RuntimeError("no seal ring in the layout")
inside = pya.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inside.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
inside = inside.sized(-um(3.0))
transistors = shapes((26, 0))

# The routed channels of the core leave too little room for squares on a fixed grid. There the free
# space itself becomes the fill, cut on a 5 um grid and trimmed to the 1 um minimum width. A wider cut
# keeps Metal3 under the 60% global limit. SRAMs and pad cells, the instances over 10 um tall, get none.
def gap_fill(region, number, cut):
    opening = um(0.5)
    pitch = um(5.0)
    bounds = region.bbox()
    cuts = pya.Region()
    for x in range(bounds.left // pitch, bounds.right // pitch + 1):
        cuts.insert(pya.Box(x * pitch, bounds.bottom, x * pitch + um(cut), bounds.top))
    for y in range(bounds.bottom // pitch, bounds.top // pitch + 1):
        cuts.insert(pya.Box(bounds.left, y * pitch, bounds.right, y * pitch + um(cut)))

    pieces = region.sized(-opening, -opening, 5).sized(opening, opening, 5) & region
    pieces -= cuts
    pieces = pieces.sized(-opening, -opening, 5).sized(opening, opening, 5) & pieces
    pieces -= pieces.interacting(pieces.width_check(um(1.0)).polygons(1))
    pieces -= pieces.interacting(pieces.space_check(um(0.43)).polygons(1))
    if not pieces.width_check(um(1.0)).is_empty() or not pieces.space_check(um(0.43)).is_empty():
        raise RuntimeError(f"gap fill on layer {number} breaks its own width or space")
    top.shapes(layout.layer(number, 22)).insert(pieces)


blocks = pya.Region()
for instance in top.each_inst():
    if instance.bbox().height() > um(10.0) and not instance.cell.name.startswith("sealring"):
        blocks.insert(instance.bbox())
core = inside - blocks

# back-end fill
# squares keep 0.45 um from drawn metal and from each other (the rules ask 0.42), and the upper layers get a
# sparser pattern so that they stay under the 60% density limit; each entry gives the square, its pitch and the
# gap fill's cut, or None where 1 um squares at four offsets fill the gaps
# Metal4 takes the gap fill too: in the west of the core its vertical wires leave too few 1.9 um gaps for the
# squares, and a window there reached 24.8% of Metal4 and fill against the 25% minimum (M4Fil.h).
metals = {8: (3.5, 5.0, None), 10: (4.0, 5.0, 0.43), 30: (4.0, 6.0, 1.2), 50: (4.0, 6.0, 1.2), 67: (4.0, 6.0, None)}
for number, (size, pitch, cut) in metals.items():
    start = time.time()
    metal = shapes((number, 0), (number, 2))
    blocked = shapes((number, 23), (number, 24), (160, 0)) + transistors.sized(um(1.0))
    region = inside - blocked - metal.sized(um(0.45))
    remaining = fill(region, f"fill_metal_{number}", [((number, 22), (0, 0, size, size))], pitch, pitch)
    if cut is None:
        for offset_x, offset_y in ((0, 0), (0.7, 0), (0, 0.7), (0.7, 0.7)):
            remaining = fill(remaining, f"fill_metal_{number}_small", [((number, 22), (0, 0, 1.0, 1.0))], 1.45, 1.45,
                             offset_x, offset_y)
    else:
        gap_fill(core - blocked - (metal + shapes((number, 22))).sized(um(0.43)), number, cut)
    print(f"layer {number}: density {density(number):.1f}%, {time.time() - start:.0f} s")

for number in (126, 134):
    start = time.time()
    keepout = shapes((number, 0), (number, 2)).sized(um(3.05))
    keepout += shapes((number, 23), (number, 24), (160, 0)) + transistors.sized(um(4.9))
    fill(inside - keepout, f"fill_topmetal_{number}", [((number, 22), (0, 0, 5.0, 10.0))], 8.05, 13.05)
    print(f"layer {number}: density {density(number):.1f}%, {time.time() - start:.0f} s")

# front-end fill
# no device layer may lie over a cell, so every cell outline is kept out with the wells' reach beyond it
start = time.time()
keepout = transistors.sized(um(1.1)) + shapes((1, 23), (5, 23))
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA") and not name.startswith("fill_") and not name.startswith("sealring"):
        keepout.insert(instance.bbox().enlarged(um(1.5), um(1.5)))
region = inside - keepout

# each tile holds an Activ square crossed by a wider GatPoly bar, which overhangs it by 0.4 um (GFil.j asks 0.18)
# and keeps 0.8 um to the next tile's bar (GFil.c)
remaining = fill(region, "fill_front_end", [((1, 22), (0.4, 0.4, 3.8, 3.8)), ((5, 22), (0.0, 0.6, 4.2, 3.6))], 5.0, 5.0)
fill(remaining, "fill_poly_small", [((5, 22), (0, 0, 2.0, 2.0))], 2.8, 2.8)
print(f"front-end fill area {region.area() * dbu * dbu / 1e6:.3f} mm2")
print(f"Activ density {density(1):.1f}%, GatPoly density {density(5):.1f}%, {time.time() - start:.0f} s")

layout.write(output)
