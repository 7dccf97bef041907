# Hardened blocks' layouts merged into a streamed GDS, run by klayout -zz -r
# with -rd gds=FILE -rd blocks="FILE ..."

import os
import sys

import klayout.db as db


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def drawn_as(layout_a, cell_a, layout_b, cell_b):
    if cell_a.child_instances() != cell_b.child_instances():
        return False
    if shape_count(layout_a, cell_a) != shape_count(layout_b, cell_b):
        return False
    for index_a in layout_a.layer_indexes():
        info = layout_a.get_info(index_a)
        index_b = layout_b.find_layer(info)
        region_a = db.Region(cell_a.begin_shapes_rec(index_a))
        region_b = db.Region() if index_b is None else db.Region(cell_b.begin_shapes_rec(index_b))
        if not (region_a ^ region_b).is_empty():
            return False
    return True


# The block's standard cells are the kit's, and are taken from the streamed
# layout. A via of the block's DEF may share its name with one of the top's
# and differ in its enclosures, so such a via keeps the block's drawing under
# a name of its own: merged into one cell, an M6 enclosure of the top's broke
# M6.AUX.3 on a bank's strap.
layout = db.Layout()
layout.read(gds)
faults = []
for block_file in blocks.split():
    source = db.Layout()
    source.read(block_file)
    block = source.top_cell()
    if layout.cell(block.name) is None or not layout.cell(block.name).is_empty():
        faults.append(f"{block.name} is not an empty cell of {gds}")
        continue
    expected = {cell.name: shape_count(source, cell) for cell in source.each_cell()}
    shared = 0
    renamed = {}
    for cell in list(source.each_cell()):
        if cell.cell_index() == block.cell_index():
            continue
        existing = layout.cell(cell.name)
        if existing is None:
            continue
        if drawn_as(layout, existing, source, cell):
            cell.clear()
            shared += 1
        else:
            renamed[cell.name] = f"{cell.name}_{block.name}"
            source.rename_cell(cell.cell_index(), renamed[cell.name])
    merged = f"{gds}.{block.name}.gds"
    source.write(merged)
    layout.read(merged)
    os.remove(merged)

    # Each cell of the block is now drawn once, as in the block
    for name, count in expected.items():
        cell = layout.cell(renamed.get(name, name))
        if cell is None:
            faults.append(f"{name} of {block.name} is missing")
        elif shape_count(layout, cell) != count:
            faults.append(f"{name} of {block.name} has {shape_count(layout, cell)} shapes, {count} in the block")
    print(f"merge_blocks: {block.name}: {shared} cells shared with the top, {len(renamed)} renamed "
          f"({', '.join(sorted(renamed)) or 'none'})")

if len(layout.top_cells()) != 1:
    faults.append(f"{len(layout.top_cells())} top cells after the merge")
if faults:
    print("merge_blocks: " + "; ".join(faults[:8]), file=sys.stderr)
    sys.exit(1)
layout.write(gds)
