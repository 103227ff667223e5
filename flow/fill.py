# Activ, GatPoly and metal fill

import time

import pya

start = time.time()
threads_count = int(threads)
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
die = top.bbox()
um = lambda value: int(round(value / layout.dbu))


def report(message):
    print(f"fill: {message} ({time.time() - start:.0f} s)", flush=True)


report(f"read {source}, {threads_count} threads")

# Find the area inside the seal ring
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = pya.Region(max(seal.holes().each(), key=lambda polygon: polygon.area()))

# Keep the front-end fill off every cell, pad and macro
# The metal fill, the grid's vias and the seal ring are instances too, and
# are left out of the keep-out.
keepout = pya.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if not (name.startswith("VIA_") or name.endswith("_FILL_CELL") or name.startswith("sealring")):
        keepout.insert(instance.bbox())
keepout.size(um(1.1))
free = inside - keepout

activ = layout.layer(1, 22)
gatpoly = layout.layer(5, 22)


def make_tile(name, squares):
    tile = layout.create_cell(name)
    for x, y, side, layer in squares:
        tile.shapes(layer).insert(pya.Box(um(x), um(y), um(x + side), um(y + side)))
    return tile


def place_tiles(region, tile, step):
    remaining = pya.Region()
    top.fill_region(region, tile.cell_index(), pya.Box(0, 0, step, step), pya.Vector(step, 0),
                    pya.Vector(0, step), pya.Point(0, 0), remaining, pya.Vector(0, 0))
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == tile.cell_index():
            count += instance.na * instance.nb if instance.is_regular_array() else 1
    report(f"{count} tiles of {tile.name}")
    return remaining


# Fill Activ and GatPoly in tiles
# A 12 um tile holds two Activ squares of 5 um, the largest that the fill
# rules allow, and two GatPoly squares of 4.2 um in a checkerboard, at least
# 1.2 um apart, also across tile edges. Squares of 4.6 um left the die at
# 34.8% Activ against the 35% minimum. What the tiles leave is filled with
# 6 um tiles of one GatPoly square, because the cells give GatPoly less of its
# 15% than they give Activ of its 35%.
report(f"{free.area() * layout.dbu ** 2 / 1e6:.3f} mm2 free of cells")
mixed = make_tile("sandpiper_fill_mixed", [
    (0.7, 0.7, 5.0, activ), (6.5, 6.5, 5.0, activ),
    (6.9, 0.9, 4.2, gatpoly), (0.9, 6.9, 4.2, gatpoly)])
poly = make_tile("sandpiper_fill_poly", [(0.8, 0.8, 4.4, gatpoly)])
left = place_tiles(free, mixed, um(12.0))
place_tiles(left, poly, um(6.0))

# Cut the metal fill into squares
# Each lattice is a grid of gaps centred on multiples of its pitch from the
# die origin. The free area between the gaps is opened by 1 um, so every
# piece is at least 1 um wide and at most one square. Open areas (6 um wide
# or more) take 3.5 um squares at 5 um pitch, as the kit's own filler does,
# and the rest takes 2.08 um squares at 2.5 um pitch. The finer lattice
# follows the narrow channels between parallel routes, which the 1 um
# squares at 1.42 um pitch of route-15 hit only where they lined up, and
# which left four windows of Metal2 under 25%.
dense_pitch, dense_gap = 2.5, 0.42
sparse_pitch, sparse_gap = 5.0, 1.5
open_width = 6.0


def lattice_gaps(pitch, gap):
    gaps = pya.Region()
    half = um(gap) // 2
    for x in range(die.left, die.right + um(pitch), um(pitch)):
        gaps.insert(pya.Box(x - half, die.bottom - half, x + half, die.top + half))
    for y in range(die.bottom, die.top + um(pitch), um(pitch)):
        gaps.insert(pya.Box(die.left - half, y - half, die.right + half, y + half))
    return gaps


dense_gaps = lattice_gaps(dense_pitch, dense_gap)
sparse_gaps = lattice_gaps(sparse_pitch, sparse_gap)


class TileStore(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(ix, iy)] = obj.dup()


# Fill Metal1 to Metal5 in tiles
# Tile edges lie on gaps of both lattices, so no piece crosses one and the
# tiles run on their own threads. A tile's pieces go into the layout in tile
# order, so the GDS does not depend on the thread count. Where two pieces of
# one lattice still come closer than 0.42 um at a corner, the corner is cut
# back and the piece opened again, and a piece that still breaks the width
# or space rule of the fill is dropped.
#
# Keep only pieces that lie inside the free area, have no slanted edge and
# sit on the 5 nm grid. Opening a region with a short 45 degree edge can
# square off its corner, and next to the slanted metal of the corner pad
# cells that left fill 0.39 um from the metal (MnFil.c). Cutting back a
# corner, or a piece beside a slanted edge, can leave a vertex off the grid.
metals = ((1, 8), (2, 10), (3, 30), (4, 50), (5, 67))
processor = pya.TilingProcessor()
processor.dbu = layout.dbu
processor.threads = threads_count
processor.frame = pya.DBox(die.left * layout.dbu, die.bottom * layout.dbu, die.right * layout.dbu, die.top * layout.dbu)
processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
processor.tile_size(100.0, 100.0)
processor.tile_border(open_width + 4.0, open_width + 4.0)
processor.input("inside", inside)
processor.input("dense_gaps", dense_gaps)
processor.input("sparse_gaps", sparse_gaps)
processor.input("trans", layout, top.cell_index(), pya.LayerInfo(26, 0))
processor.input("no_metal_fill", layout, top.cell_index(), pya.LayerInfo(160, 0))
stores = {}
for number, drawing in metals:
    for datatype in (0, 2, 22, 23, 24):
        processor.input(f"m{number}_{datatype}", layout, top.cell_index(), pya.LayerInfo(drawing, datatype))
    stores[number] = TileStore()
    processor.output(f"fill_m{number}", stores[number])
    processor.queue(f"""
var blocked = (m{number}_0 + m{number}_2 + m{number}_22).sized({um(0.42)}) + trans.sized({um(1.0)})
  + m{number}_23 + m{number}_24 + no_metal_fill;
var free = (inside & _frame) - blocked;
var wide = free.sized(-{um(open_width / 2)}).sized({um(open_width / 2)}) & free;
var sparse = (wide - sparse_gaps).sized(-{um(0.499)}).sized({um(0.499)});
var dense = ((free - wide.sized({um(0.42)})) - dense_gaps).sized(-{um(0.499)}).sized({um(0.499)});
var pieces = (sparse + dense).merged();
var marks = pieces.space_check({um(0.42)}).polygons(1) + pieces.width_check({um(1.0)}).polygons(1);
pieces = (pieces - marks.sized({um(0.42)})).sized(-{um(0.499)}).sized({um(0.499)});
marks = pieces.space_check({um(0.42)}).polygons(1) + pieces.width_check({um(1.0)}).polygons(1);
pieces = (pieces - pieces.interacting(marks)).inside(free);
pieces = pieces - pieces.non_rectilinear();
_output(fill_m{number}, (pieces - pieces.interacting(pieces.grid_check({um(0.005)}, {um(0.005)}).polygons(1))) & _tile);
""")
processor.execute("Metal fill")
report("metal fill computed")

for number, drawing in metals:
    shapes = top.shapes(layout.layer(drawing, 22))
    count = 0
    for key in sorted(stores[number].tiles):
        region = stores[number].tiles[key]
        count += region.count()
        shapes.insert(region)
    report(f"{count} Metal{number} fill pieces")

# Write the GDS without a time stamp
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
report(f"wrote {target}")
