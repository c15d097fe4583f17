#!/usr/bin/env python3
"""A damaged copy of an ECO's final DEF, for the negative check of compare_def.py.

other_net moves the first wire of the first routed net that the ECO did not
touch by one met2 track; frozen_layer adds a met4 wire to the first touched
net; cell_moved moves the first placed standard cell by one site;
other_trunk moves the first met4 wire of the first trunk net that the ECO
did not mend by one met4 track; strap moves the first met4 supply strap by
one met4 track. The first line printed names the damaged net or cell.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--damage", required=True, choices=["other_net", "frozen_layer", "cell_moved", "other_trunk", "strap"])
    parser.add_argument("--nets", required=True, help="file of the touched nets, one a line")
    parser.add_argument("--mended", help="file of the mended trunk nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rewired = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    touched = set(rewired)
    if args.mended:
        touched |= {line.strip() for line in open(args.mended) if line.strip() and not line.startswith("#")}

    lines = open(args.def_file).read().split("\n")
    section = None
    name = None
    trunk = False
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[2] == ";" and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            continue
        if len(words) == 3 and words[2] == ";" and words[0] == "SPECIALNETS":
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        if line.startswith("    - "):
            name = words[1].replace("\\", "")
            trunk = False
        if "NONDEFAULTRULE" in line:
            trunk = True
        if args.damage == "other_trunk" and section == "NETS" and name not in touched and trunk:
            match = re.search(r"(ROUTED|NEW) met4 \( (\d+) (\d+) \) \( \* (\d+) \)", line)
            if match:
                x = int(match.group(2)) + 920
                moved = "%s met4 ( %d %s ) ( * %s )" % (match.group(1), x, match.group(3), match.group(4))
                lines[index] = line[:match.start()] + moved + line[match.end():]
                break
        if args.damage == "strap" and section == "SPECIALNETS":
            match = re.search(r"met4 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and match.group(2) == match.group(4):
                x = int(match.group(2)) + 920
                moved = "met4 %s + SHAPE STRIPE ( %d %s ) ( %d %s )" % (
                    match.group(1), x, match.group(3), x, match.group(5))
                lines[index] = line[:match.start()] + moved + line[match.end():]
                break
        if args.damage == "cell_moved" and section == "COMPONENTS" and line.startswith("    - "):
            match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", line)
            if match and "sky130_fd_sc_hd__" in line:
                moved = "+ PLACED ( %d %s )" % (int(match.group(1)) + 460, match.group(2))
                lines[index] = line[:match.start()] + moved + line[match.end():]
                break
        if args.damage == "other_net" and section == "NETS" and name not in touched:
            match = re.search(r"\+ ROUTED met2 \( (\d+) (\d+) \) \( \* (\d+) \)", line)
            if match:
                x = int(match.group(1)) + 460
                moved = "+ ROUTED met2 ( %d %s ) ( * %s )" % (x, match.group(2), match.group(3))
                lines[index] = line[:match.start()] + moved + line[match.end():]
                break
        if args.damage == "frozen_layer" and section == "NETS" and name in rewired:
            match = re.search(r"\( (\d+) (\d+) \)", line)
            if match and "ROUTED" in line:
                x, y = int(match.group(1)), int(match.group(2))
                end = " ;" if line.rstrip().endswith(";") else ""
                lines[index] = line.rstrip().rstrip(";").rstrip()
                lines.insert(index + 1, "      NEW met4 ( %d %d ) ( * %d )%s" % (x, y, y + 2760, end))
                break
    else:
        print("damage_def: nothing to damage for %s" % args.damage)
        return 1
    open(args.out, "w").write("\n".join(lines))
    print("damage: %s %s" % (args.damage, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
