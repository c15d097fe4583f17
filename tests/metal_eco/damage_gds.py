#!/usr/bin/env python3
"""A copy of a GDS with one poly or licon1 shape moved, for the negative check of compare_gds_layers.py."""

import argparse
import sys

import klayout.db as db

LAYERS = {"poly": (66, 20), "licon1": (66, 44)}


def first_shape(cell, index):
    for shape in cell.shapes(index).each():
        if shape.is_polygon() or shape.is_box() or shape.is_path():
            return shape
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", required=True, choices=sorted(LAYERS))
    parser.add_argument("--scope", default="instance", choices=["instance", "cell"],
                        help="instance: one placed cell gets a private copy with the shape moved; "
                             "cell: the shape moves in the cell itself, at every placement")
    parser.add_argument("--shift", type=float, default=0.2, help="move in um, along x")
    parser.add_argument("--top", default="fec_decoder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        print("damage_gds: no top cell %s in %s" % (args.top, args.gds))
        return 1
    top = layout.cell(args.top)
    index = layout.find_layer(*LAYERS[args.layer])
    if index is None:
        print("damage_gds: no %s layer in %s" % (args.layer, args.gds))
        return 1
    shift = db.Trans(int(round(args.shift / layout.dbu)), 0)

    # First single placement of a cell with its own shape on the layer
    for instance in top.each_inst():
        if instance.is_regular_array():
            continue
        cell = layout.cell(instance.cell_index)
        shape = first_shape(cell, index)
        if shape is not None:
            break
    else:
        print("damage_gds: no placed cell carries %s" % args.layer)
        return 1

    name = cell.name
    if args.scope == "instance":
        copy = layout.cell(layout.add_cell(name + "_damaged"))
        copy.copy_tree(cell)
        shape = first_shape(copy, index)
        instance.cell_index = copy.cell_index()
        target = "instance %s of %s" % (instance.property(1), name)
    else:
        placements = sum(1 for other in top.each_inst() if other.cell_index == cell.cell_index())
        target = "cell %s, at each of its %d placements" % (name, placements)
    where = instance.dcplx_trans * shape.dbbox()
    shape.transform(shift)

    layout.write(args.out)
    print("damage: %s %d/%d shape at %s moved by %g um in %s" % (
        args.layer, *LAYERS[args.layer], where, args.shift, target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
