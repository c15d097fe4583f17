#!/usr/bin/env python3
"""Holes in a routed DEF's metal smaller than a layer's minimum enclosed area.

The router does not know the rule (m4.7, 0.2 um2 on met4), and a trunk wire
that doubles back round a via pad can enclose a hole below it. Each hole is
printed as a box in microns, "HOLE layer x0 y0 x1 y1 area", for the flow to
fill with metal of the net around it.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--layer", action="append", required=True,
                        help="LAYER:AREA, the minimum enclosed area in um2; may repeat")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.net_property_name = "net"
    layout = db.Layout()
    try:
        layout.read(args.def_file, options)
    except RuntimeError as error:
        sys.exit("find_holes: %s" % error)
    top = layout.top_cell()
    dbu = layout.dbu

    count = 0
    for item in args.layer:
        name, area = item.split(":")
        limit = float(area) / dbu / dbu
        indexes = [index for index in layout.layer_indexes()
                   if layout.get_info(index).name in (name, name + ".PIN")]
        if not any(layout.get_info(index).name == name for index in indexes):
            sys.exit("find_holes: no %s wiring in %s" % (name, args.def_file))
        region = db.Region()
        for index in indexes:
            region.insert(db.Region(top.begin_shapes_rec(index)))
        region.merge()
        for hole in region.holes().each():
            if hole.area() < limit:
                box = hole.bbox()
                nets = set()
                for index in indexes:
                    shapes = top.begin_shapes_rec_touching(index, box.enlarged(1, 1))
                    while not shapes.at_end():
                        net = shapes.shape().property("net")
                        if net is not None:
                            nets.add(str(net))
                        shapes.next()
                print("HOLE %s %.3f %.3f %.3f %.3f %.4f %s" % (name, box.left * dbu, box.bottom * dbu, box.right * dbu,
                                                               box.top * dbu, hole.area() * dbu * dbu,
                                                               " ".join(sorted(nets)) or "-"))
                count += 1
    print("find_holes: %d holes below the minimum area" % count)


if __name__ == "__main__":
    main()
