# Hand-off layout read-back in KLayout
import os
import sys

import klayout.db


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


path, top = sys.argv[1], sys.argv[2]

# Refuse a missing or empty layout
if not os.path.exists(path):
    fail(f"{path} is missing")
if os.path.getsize(path) == 0:
    fail(f"{path} is empty")
print(f"handoff: reading the layout {path}")

# Read the stream and find its one top cell
layout = klayout.db.Layout()
try:
    layout.read(path)
except Exception as error:
    fail(f"{path} does not load: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{path} has the top cells {tops}, not {top} alone")
cell = layout.cell(top)
box = cell.dbbox()
if box.empty() or box.width() <= 0 or box.height() <= 0:
    fail(f"{top} in {path} is empty")

# Report the cells without layout, which the kit leaves for the fakeram macros
empty = sorted(c.name for c in layout.each_cell() if c.is_empty())
print(f"handoff: top cell {top}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {cell.child_instances()} instances in the top, "
      f"empty cells: {' '.join(empty) if empty else 'none'}")
print(f"handoff: {path} reads back")
