#!/usr/bin/env python3
"""Layouts of the slice and of the top with the four slices merged in."""

import argparse
import re
import shutil
import sys

import klayout.db as kdb

DIEAREA = (235, 0)
# KLayout's DEF reader puts the top's placement blockage on a free layer.
PLACEMENT_BLOCKAGE = (31, 0)
SLICES = 4
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"MACRO {macro}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S)
    if not match:
        sys.exit(f"FAIL  no SIZE of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def only_box(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return None
    shapes = list(cell.shapes(index).each())
    if len(shapes) != 1 or not shapes[0].is_box():
        return None
    return shapes[0]


def empty_cells(layout):
    allowed = re.compile(r"fake")
    for cell in layout.each_cell():
        if cell.is_empty():
            if allowed.match(cell.name):
                print(f"NOTE  {cell.name} is empty, because the kit's macro has no layout")
            else:
                fail(f"cell {cell.name} is empty")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--slice-out", required=True)
    arguments = parser.parse_args()

    # Slice
    part = kdb.Layout()
    part.read(arguments.slice)
    tops = [cell.name for cell in part.top_cells()]
    if tops != ["xchg_slice"]:
        fail(f"the slice layout has top cells {tops}")
    width, height = lef_size(arguments.slice_lef, "xchg_slice")
    die = only_box(part, part.cell("xchg_slice"), DIEAREA)
    expected = kdb.DBox(0, 0, width, height).to_itype(part.dbu)
    if die is None or die.box != expected:
        fail(f"the slice's die {die.box if die else 'is missing'}, its abstract {expected}")
    empty_cells(part)
    shutil.copyfile(arguments.slice, arguments.slice_out)

    # Top with the slices
    # The top's own layout carries the slice that the flow merged in, which
    # may be older than the slice handed over. Its cell is overwritten.
    layout = kdb.Layout()
    layout.read(arguments.top)
    top = layout.cell("xchg_top")
    if top is None or len(layout.top_cells()) != 1:
        sys.exit(f"FAIL  {arguments.top} has top cells {[cell.name for cell in layout.top_cells()]}")
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
    layout.read(arguments.slice, options)
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in [cell for cell in layout.each_cell() if cell.cell_index() not in used]:
        cell.delete()
    if len(layout.top_cells()) != 1:
        fail(f"merge left top cells {[cell.name for cell in layout.top_cells()]}")

    # The merged slice must hold the slice's layout cell by cell.
    source = part.cell("xchg_slice")
    for cell_index in list(source.called_cells()) + [source.cell_index()]:
        theirs = part.cell(cell_index)
        ours = layout.cell(theirs.name)
        if ours is None:
            fail(f"cell {theirs.name} of the slice is missing in the merged layout")
            continue
        if ours.child_instances() != theirs.child_instances():
            fail(f"cell {theirs.name} has {ours.child_instances()} instances, in the slice {theirs.child_instances()}")
        for index in part.layer_indexes():
            info = part.get_info(index)
            mine = layout.find_layer(info.layer, info.datatype)
            count = ours.shapes(mine).size() if mine is not None else 0
            if count != theirs.shapes(index).size():
                fail(f"cell {theirs.name} has {count} shapes on {info.layer}/{info.datatype}, "
                     f"in the slice {theirs.shapes(index).size()}")

    # Outline
    # The flow draws the die as a square. The hand-off draws the L, and the
    # placement blockage over the notch goes, because it is the DMA's space.
    side_um, other_um = lef_size(arguments.top_lef, "xchg_top")
    side = round(side_um / layout.dbu)
    q = side // 2
    die = only_box(layout, top, DIEAREA)
    if die is None or die.box != kdb.Box(0, 0, side, side):
        fail(f"the top's die is {die.box if die else 'missing'}, not the {side_um} um square")
    else:
        outline = kdb.Polygon([kdb.Point(0, 0), kdb.Point(side, 0), kdb.Point(side, q),
                               kdb.Point(q, q), kdb.Point(q, side), kdb.Point(0, side)])
        die.polygon = outline
    notch = kdb.Box(q, q, side, side)
    blockage = only_box(layout, top, PLACEMENT_BLOCKAGE)
    if blockage is not None and blockage.box == notch:
        top.shapes(layout.find_layer(*PLACEMENT_BLOCKAGE)).erase(blockage)
        print(f"NOTE  placement blockage over the notch removed from {PLACEMENT_BLOCKAGE[0]}/{PLACEMENT_BLOCKAGE[1]}")

    # Nothing in the notch on any layer
    inside = kdb.Box(q + 1, q + 1, side - 1, side - 1)
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec_touching(index, inside)) & kdb.Region(inside)
        if not region.is_empty():
            info = layout.get_info(index)
            fail(f"{region.count()} shapes on {info.layer}/{info.datatype} in the notch, within {region.bbox()}")

    # Slice instances
    placed = [instance for instance in top.each_inst() if instance.cell.name == "xchg_slice"]
    if len(placed) != SLICES:
        fail(f"{len(placed)} slice instances in the top, not {SLICES}")
    for instance in placed:
        box = instance.bbox()
        if box.width() != round(width / layout.dbu) and box.height() != round(width / layout.dbu):
            fail(f"slice at {instance.trans} is {box}")
        if box.right > q and box.top > q:
            fail(f"slice at {instance.trans} reaches into the notch")
    empty_cells(layout)
    layout.write(arguments.top_out)
    print(f"INFO  {len(placed)} slices merged, {layout.cells()} cells, written to {arguments.top_out}")

    if failures:
        print(f"merge_gds: FAIL, {len(failures)} findings")
        sys.exit(1)
    print("merge_gds: PASS")


if __name__ == "__main__":
    main()
