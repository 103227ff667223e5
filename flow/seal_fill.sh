#!/usr/bin/env bash
# Seal ring and density fill

set -euo pipefail

pnr_dir=${1:?usage: seal_fill.sh PNR_DIR}
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

# Read the die size from the DEF
read -r die_width die_height < <(awk '/^DIEAREA/ {
  units = 1000
  print ($7 - $3) / units, ($8 - $4) / units
  exit
}' "$pnr_dir/final.def")
echo "seal_fill: die $die_width x $die_height um"

# Add the seal ring around the die
echo "seal_fill: seal ring"
klayout -n sg13g2 -zz -r "$scripts/sealring.py" \
  -rd width="$die_width" -rd height="$die_height" \
  -rd input="$pnr_dir/final_stream.gds" -rd output="$pnr_dir/final_sealed.gds"

# Fill the metals with the kit's filler
# Its Activ and GatPoly step does not finish on a die this size, so those two
# layers get the tiled fill below instead.
echo "seal_fill: metal fill"
klayout -n sg13g2 -zz -r "$scripts/filler.py" \
  -rd output_file="$pnr_dir/final_metal.gds" -rd no_activ \
  "$pnr_dir/final_sealed.gds"

# Fill Activ and GatPoly in tiles
# A 12 um tile holds two Activ squares of 5 um, the largest that the fill
# rules allow, and two GatPoly squares of 4.2 um in a checkerboard, at least
# 1.2 um apart, also across tile edges. Squares of 4.6 um left the die at
# 34.8% Activ against the 35% minimum. What the tiles leave is filled with
# 6 um tiles of one GatPoly square, because the cells give
# GatPoly less of its 15% than they give Activ of its 35%. Tiles go only where
# no cell, pad or macro lies within 1.1 um, inside the seal ring. The metal
# fill, the grid's vias and the seal ring are instances too, and are left out
# of the keep-out.
echo "seal_fill: Activ and GatPoly fill"
fill_script=$(mktemp --suffix=.py)
trap 'rm -f "$fill_script"' EXIT
cat > "$fill_script" <<'EOF'
import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
um = lambda value: int(round(value / layout.dbu))

seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = pya.Region(max(seal.holes().each(), key=lambda polygon: polygon.area()))

keepout = pya.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if not (name.startswith("VIA_") or name.endswith("_FILL_CELL") or name.startswith("sealring")):
        keepout.insert(instance.bbox())
keepout.size(um(1.1))
free = inside - keepout

activ = layout.layer(1, 22)
gatpoly = layout.layer(5, 22)

def make_tile(name, size, squares):
    tile = layout.create_cell(name)
    for x, y, side, layer in squares:
        tile.shapes(layer).insert(pya.Box(um(x), um(y), um(x + side), um(y + side)))
    return tile, um(size)

def place_tiles(region, tile, step, box=None, origin=(0, 0), margin=0):
    remaining = pya.Region()
    top.fill_region(region, tile.cell_index(), box or pya.Box(0, 0, step, step),
                    pya.Vector(step, 0), pya.Vector(0, step), pya.Point(*origin), remaining,
                    pya.Vector(margin, margin))
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == tile.cell_index():
            count += instance.na * instance.nb if instance.is_regular_array() else 1
    print(f"seal_fill: {count} tiles of {tile.name}")
    return remaining

mixed, mixed_step = make_tile("sandpiper_fill_mixed", 12.0, [
    (0.7, 0.7, 5.0, activ), (6.5, 6.5, 5.0, activ),
    (6.9, 0.9, 4.2, gatpoly), (0.9, 6.9, 4.2, gatpoly)])
poly, poly_step = make_tile("sandpiper_fill_poly", 6.0, [(0.8, 0.8, 4.4, gatpoly)])
print(f"seal_fill: {free.area() * layout.dbu ** 2 / 1e6:.3f} mm2 free")
left = place_tiles(free, mixed, mixed_step)
place_tiles(left, poly, poly_step)

# Fill Metal1 to Metal5 between the routes
# The kit's filler keeps its 1 um squares 1.5 to 2 um apart, which left the
# routed die at 33.5% of Metal2 against the 35% minimum. Squares of 1 um at
# the fill rules' 0.42 um spacing go into what it leaves, with its keep-outs.
# Metal2 is short of 25% in the 800 um windows over the logic, so what its
# first grid leaves, less 0.42 um around each square, is filled again from
# three shifted origins. On route-12e this took the worst window from 22.5%
# to 23.6%.
trans = pya.Region(top.begin_shapes_rec(layout.layer(26, 0)))
no_metal_fill = pya.Region(top.begin_shapes_rec(layout.layer(160, 0)))
for number, drawing in ((1, 8), (2, 10), (3, 30), (4, 50), (5, 67)):
    filler_layer = layout.layer(drawing, 22)
    blocked = pya.Region(top.begin_shapes_rec(layout.layer(drawing, 0)))
    blocked += pya.Region(top.begin_shapes_rec(filler_layer))
    blocked.size(um(0.42))
    for datatype in (23, 24):
        blocked += pya.Region(top.begin_shapes_rec(layout.layer(drawing, datatype)))
    blocked += trans.sized(um(1.0)) + no_metal_fill
    square, step = make_tile(f"sandpiper_fill_metal{number}", 1.42, [(0.0, 0.0, 1.0, filler_layer)])
    origins = [(0.0, 0.0), (0.71, 0.71), (0.71, 0.0), (0.0, 0.71)] if number == 2 else [(0.0, 0.0)]
    left = inside - blocked
    for x, y in origins:
        left = place_tiles(left, square, step, pya.Box(0, 0, um(1.0), um(1.0)), (um(x), um(y)), um(0.42))

layout.write(target)
EOF
klayout -zz -r "$fill_script" \
  -rd source="$pnr_dir/final_metal.gds" -rd target="$pnr_dir/final.gds"

echo "seal_fill: wrote $pnr_dir/final.gds"
