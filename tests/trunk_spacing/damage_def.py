#!/usr/bin/env python3
"""Damaged copies of a routed DEF for the negative check of trunk_spacing.py, and the check of its report.

signal moves a met4 wire of a signal net to the track beside a trunk wire;
strap adds a met4 strap of VDD beside a trunk via pad; sram adds a trunk
wire beside an SRAM's met4 obstruction; unread adds a polygon to VDD, which
the measure does not read. Each place is beyond the pin access. The copy's
expected place is written beside it (COPY.expect) and --check finds it in a
report.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import trunk_spacing  # noqa: E402

# The damage stands this far from the trunk shape, in microns: under the
# trunk's 0.6 um on met4 and over the layer's own 0.3 um.
GAP = 0.40
TRACK = 0.92


def outside(design, net, box):
    return not trunk_spacing.covered(box, design["access_boxes"][net])


def neighbours(design, layer, box, need):
    """Shapes other than the trunk's nearer to box than need."""
    found = []
    for index in design["grids"][layer].near(box, need):
        other_layer, other_box, kind, owner, net, what, _ = design["owners"][index]
        if trunk_spacing.gap(box, other_box) < need - 1e-6:
            found.append((kind, owner, net))
    return found


def trunk_wire_beside_track(design):
    """A long vertical trunk wire on met4, away from pins, whose right-hand track is free."""
    for index in sorted(design["trunk_shapes"], key=lambda index: design["owners"][index][3:5]):
        layer, box, _, _, net, what, taper = design["owners"][index]
        if layer != "met4" or what != "wire" or taper or box[3] - box[1] < 20:
            continue
        center = (box[0] + box[2]) / 2
        middle = (box[1] + box[3]) / 2
        moved = (center + TRACK - 0.15, middle - 2.15, center + TRACK + 0.15, middle + 2.15)
        edge = (box[2], middle - 2.15, box[2], middle + 2.15)
        if outside(design, net, edge) and all(kind == "trunk" and owner == net
                                              for kind, owner, _ in neighbours(design, layer, moved, 1.0)):
            return net, center, middle
    sys.exit("damage_def: no trunk wire on met4 with a free track beside it")


def trunk_via_pad(design):
    """A via pad of the trunk on met4, away from pins, with room for a strap on its right."""
    for index in sorted(design["trunk_shapes"], key=lambda index: design["owners"][index][3:5]):
        layer, box, _, _, net, what, taper = design["owners"][index]
        if layer != "met4" or not what.startswith("M4M5") or taper:
            continue
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        strap = (box[2] + GAP, center[1] - 3.0, box[2] + GAP + 1.6, center[1] + 3.0)
        edge = (box[2], box[1], box[2], box[3])
        near = neighbours(design, layer, strap, 1.0)
        if outside(design, net, edge) and all(owner == net for _, owner, _ in near):
            return net, box, strap
    sys.exit("damage_def: no trunk via pad on met4 with room beside it")


def sram_edge(design):
    """A place just west of an SRAM's met4 obstruction, clear of its pins and of other metal."""
    boxes = [(owner, box) for layer, box, kind, owner, _, _, _ in design["owners"]
             if layer == "met4" and kind == "obstruction" and box[3] - box[1] >= 20]
    for instance, box in sorted(boxes):
        for step in range(int((box[3] - box[1]) // 10)):
            low = box[1] + 10 * step
            wire = (box[0] - GAP - 0.6, low, box[0] - GAP, low + 10)
            near = neighbours(design, "met4", wire, 1.0)
            if near and all(kind == "obstruction" and owner == instance for kind, owner, _ in near):
                return instance, box[0], wire
    sys.exit("damage_def: no SRAM edge clear of other met4 shapes")


def statement_lines(lines, section):
    """Index of the first line and the name of each statement of a DEF section."""
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == [section] and words[-1:] == [";"]:
            inside = True
            continue
        if words == ["END", section]:
            return
        if inside and line.startswith("    - "):
            yield index, words[1]


def insert_after_routed(lines, start, text):
    for index in range(start, len(lines)):
        if "+ ROUTED" in lines[index]:
            if lines[index].rstrip().endswith(";"):
                lines[index] = lines[index].rstrip()[:-1].rstrip()
                text += " ;"
            lines.insert(index + 1, text)
            return
    sys.exit("damage_def: statement at line %d has no wiring" % (start + 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="routed DEF to damage")
    parser.add_argument("--lef", nargs="+", help="LEF files, as for trunk_spacing.py")
    parser.add_argument("--damage", choices=["signal", "strap", "sram", "unread"])
    parser.add_argument("--out", help="damaged copy; the expected place goes to OUT without .def, plus .expect")
    parser.add_argument("--check", nargs=2, metavar=("EXPECT", "REPORT"),
                        help="find the expected place among the places beyond the pin access of a report")
    args = parser.parse_args()
    if args.check:
        return check(*args.check)

    options = argparse.Namespace(def_file=args.def_file, lef=args.lef, clocks=["clk_line", "clk_apb"],
                                 layers=["met4", "met5"], spacing_factor=2.0, pin_reach=5.0)
    design = trunk_spacing.read_design(options)
    lines = open(args.def_file).read().split("\n")
    dbu = 1000
    special = dict((name, index) for index, name in statement_lines(lines, "SPECIALNETS"))
    nets = list(statement_lines(lines, "NETS"))

    if args.damage == "signal":
        trunk, center, middle = trunk_wire_beside_track(design)
        x = round((center + TRACK) * dbu)
        moved = None
        for start, name in nets:
            if name in design["trunk_set"]:
                continue
            for index in range(start, len(lines)):
                words = lines[index].split()
                if index > start and lines[index].startswith("    - "):
                    break
                if words[:3] == ["NEW", "met4", "("] and len(words) == 10 and words[7] == "*":
                    lines[index] = "      NEW met4 ( %d %d ) ( * %d )" % (x, round((middle - 2) * dbu),
                                                                        round((middle + 2) * dbu))
                    moved = name
                    break
            if moved:
                break
        if not moved:
            sys.exit("damage_def: no signal wire on met4 to move")
        expect = ("met4", "signal", trunk, center + 0.3 + (TRACK - 0.45) / 2, middle, moved)
    elif args.damage == "strap":
        trunk, pad, strap = trunk_via_pad(design)
        x = round((strap[0] + 0.8) * dbu)
        insert_after_routed(lines, special["VDD"], "      NEW met4 1600 + SHAPE STRIPE ( %d %d ) ( %d %d )" % (
            x, round(strap[1] * dbu), x, round(strap[3] * dbu)))
        expect = ("met4", "supply", trunk, pad[2] + GAP / 2, (pad[1] + pad[3]) / 2, "VDD")
    elif args.damage == "sram":
        instance, edge, wire = sram_edge(design)
        middle = (wire[1] + wire[3]) / 2
        trunk = [name for name in sorted(design["trunk_set"])
                 if outside(design, name, (wire[2], wire[1], wire[2], wire[3]))][0]
        start = [index for index, name in nets if name == trunk][0]
        x = round((wire[0] + 0.3) * dbu)
        insert_after_routed(lines, start, "      NEW met4 ( %d %d ) ( * %d )" % (
            x, round((wire[1] + 0.3) * dbu), round((wire[3] - 0.3) * dbu)))
        expect = ("met4", "obstruction", trunk, edge - GAP / 2, middle, instance)
    else:
        insert_after_routed(lines, special["VDD"], "      + POLYGON met4 ( 0 0 ) ( 1000 0 ) ( 1000 1000 )")
        expect = None

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    with open(os.path.splitext(args.out)[0] + ".expect", "w") as out:
        if expect:
            out.write("beyond %s %s %s %.3f %.3f %s\n" % expect)
        else:
            out.write("unread\n")
    print("%s: %s" % (args.damage, "beyond %s %s %s at (%.3f %.3f) beside %s" % expect if expect
                      else "a polygon in VDD's wiring"))
    return 0


def check(expect_file, report_file):
    """Exit 0 when the report names the expected place beyond the pin access."""
    where, layer, kind, net, x, y, neighbour = open(expect_file).read().split()
    for line in open(report_file):
        words = line.split()
        if len(words) < 11 or words[:4] != [where, layer, kind, net]:
            continue
        if abs(float(words[4]) - float(x)) < 1.0 and abs(float(words[5]) - float(y)) < 1.0 and \
                words[-1] == neighbour:
            print("found: %s" % line.rstrip())
            return 0
    print("not found: %s %s %s %s at (%s %s) beside %s" % (where, layer, kind, net, x, y, neighbour))
    return 1


if __name__ == "__main__":
    sys.exit(main())
