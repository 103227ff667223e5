# GDS readback
# klayout -b -r scripts/read_gds.py -rd gds=sandpiper.gds -rd top=sandpiper

import os
import sys

import pya


def fail(message):
    print(f"read_views: {message}")
    sys.exit(1)


name = os.path.basename(gds)
if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    fail(f"{name} is missing or empty")

# Open the layout and find its one top cell
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{name}: top cells {tops}, expected only {top}")
cell = layout.top_cell()

# Report the extent and the layers in use
box = cell.dbbox()
if box.empty():
    fail(f"{name}: top cell {top} is empty")
layers = [layout.get_info(index) for index in layout.layer_indexes()
          if not cell.bbox_per_layer(index).empty()]
print(f"read_views: {name}: top cell {top}, box ({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f}) um, "
      f"{box.width():.2f} x {box.height():.2f} um, {len(layers)} layers, {layout.cells()} cells")
if not layers:
    fail(f"{name}: no layer holds a shape")
print("read_views: gds read")
