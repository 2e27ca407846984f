# ----------------------------------------------------------------------------
# gds_check.py  Level's GDS holds its partitions' layout
# ----------------------------------------------------------------------------
# Run by KLayout: klayout -b -r gds_check.py -rd gds=FILE -rd top=NAME
#   -rd blocks="NAME:COUNT ..." -rd empty="NAME ..."
# Each block must be instantiated COUNT times and hold shapes of its own.
# The cells named in empty are the kit's SRAM views, which have no layout.

import sys

import pya

layout = pya.Layout()
layout.read(gds)
failures = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    failures.append(f"top cells {tops}, expected {top}")

for entry in blocks.split():
    name, count = entry.split(":")
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no cell {name}")
        continue
    placed = sum(parent.child_inst().size() for parent in cell.each_parent_inst())
    shapes = sum(layout.cell(index).shapes(layer).size()
                 for index in cell.called_cells() + [cell.cell_index()]
                 for layer in layout.layer_indexes())
    if placed != int(count) or shapes == 0:
        failures.append(f"{name}: {placed} instances and {shapes} shapes, expected {count} instances")
    else:
        print(f"gds_check: {name} placed {placed} times, {shapes} shapes")

for name in empty.split():
    cell = layout.cell(name)
    if cell is not None and not cell.is_empty():
        print(f"gds_check: note: {name} has a layout of its own")

for failure in failures:
    print(f"FAIL  gds_check {top}: {failure}")
if failures:
    sys.exit(1)
print(f"PASS  gds_check {top}: {len(layout.top_cells())} top cell, {layout.cells()} cells")
