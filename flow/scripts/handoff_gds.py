# ============================================================================
# handoff_gds.py
# Hand-off GDS read back against the abstract LEF
# ============================================================================

# Run as: klayout -b -r flow/scripts/handoff_gds.py -rd gds=FILE -rd lef=FILE
# (klayout's batch mode sets gds and lef as globals.)

import os
import re
import sys

import pya


def fail(message):
    print(f"GDS READ-BACK FAIL: {message}")
    sys.exit(1)


for name, path in (("gds", gds), ("lef", lef)):
    if not os.path.isfile(path):
        fail(f"{name} names no file: {path}")

with open(lef) as handle:
    lef_text = handle.read()
macro = re.search(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef_text, re.M | re.S)
if not macro:
    fail(f"{lef} gives no macro size")
design = macro.group(1)
width = float(macro.group(2))
height = float(macro.group(3))

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} does not read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, not the single cell {design}")
top = layout.cell(design)

# The outline must match the abstract within one manufacturing grid step
# of 5 nm.
box = top.dbbox()
corners = (box.left, box.bottom, box.right, box.top)
if any(abs(found - wanted) > 0.005 for found, wanted in zip(corners, (0.0, 0.0, width, height))):
    fail(f"outline {box} against the abstract's 0 0 {width} {height}")

# Every cell that the block places must have come with its layout: a cell
# without shapes or children is a master that the merge left out.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty())
if empty:
    fail(f"{len(empty)} cells without layout: {', '.join(empty[:10])}")

macros = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_sram_"):
        macros[name] = macros.get(name, 0) + 1
if not macros:
    fail("no SRAM macro placed in the top cell")

layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos())
print(f"{gds} read back: top cell {design}, outline {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {len(layers)} layers, "
      + ", ".join(f"{count} {name}" for name, count in sorted(macros.items())))
print("GDS READ-BACK PASS")
