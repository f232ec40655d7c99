"""Read-back of the GDS view with KLayout: one top cell named as the block, its layers and outline."""

import re
import sys

import klayout.db as db

gds, lef, design = sys.argv[1:4]
failed = 0


def fail(message):
    global failed
    print(f"FAIL gds: {message}")
    failed += 1


layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"readback: gds {len(tops)} top cell(s): {' '.join(tops)}, {layout.cells()} cells, "
      f"{layout.layers()} layers, {layout.dbu * 1000:g} nm database unit")
if tops != [design]:
    fail(f"top cells {tops}, not {design} alone")
if layout.layers() < 10:
    fail(f"only {layout.layers()} layers")

# Outline against the abstract
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
if size is None:
    fail(f"{lef} gives no SIZE")
elif design in tops:
    box = layout.cell(design).dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    print(f"readback: gds outline {box.width():.3f} x {box.height():.3f} um, abstract {width:.3f} x {height:.3f} um")
    # The stream may reach past the die by the half width of an edge wire, never more.
    if abs(box.width() - width) > 0.2 or abs(box.height() - height) > 0.2:
        fail(f"outline {box.width():.3f} x {box.height():.3f} um against the abstract's {width} x {height} um")

print(f"readback: gds done, {failed} failures")
sys.exit(1 if failed else 0)
