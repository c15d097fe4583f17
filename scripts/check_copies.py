#!/usr/bin/env python3
"""Distance between the copies of every triplicated bit in a placed design.

Each group in the copies file names a register and its three copies; every
bit of it must have all three flip-flops in the DEF, and no two of them may
come closer than the spacing (outline to outline). The script prints the
closest pair of each bit and exits 1 on a missing copy or a pair too close.
"""

import argparse
import json
import math
import re
import sys


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body, re.S):
        name = match.group(1).replace("\\", "")
        cells[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    return cells


def box(cell, sizes):
    master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def gap(first, second):
    dx = max(0.0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0.0, max(first[1], second[1]) - min(first[3], second[3]))
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--copies", required=True, help="JSON list of groups")
    parser.add_argument("--spacing", type=float, required=True, help="smallest distance allowed, in um")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    cells = read_cells(arguments.def_path)
    by_register = {}
    for name, cell in cells.items():
        by_register.setdefault(name.split("$", 1)[0], []).append((name, cell))

    faults = []
    closest = math.inf
    print(f"copies of each triplicated bit, closest pair outline to outline (um), at least {arguments.spacing}")
    for group in json.load(open(arguments.copies)):
        # A group of no bits is a one-bit register, named without an index.
        for bit in range(max(1, group["bits"])):
            members = []
            for copy in group["copies"]:
                register = f"{group['name']}.{copy}" + (f"[{bit}]" if group["bits"] else "")
                found = [item for item in by_register.get(register, []) if re.search(r"__s?e?df", item[1][0])]
                if len(found) != 1:
                    faults.append(f"{register}: {len(found)} flip-flops in the layout, not 1")
                    continue
                members.append((register, box(found[0][1], sizes)))
            if len(members) != len(group["copies"]):
                continue
            pairs = [(gap(a[1], b[1]), a[0], b[0]) for i, a in enumerate(members) for b in members[i + 1:]]
            distance, first, second = min(pairs)
            closest = min(closest, distance)
            verdict = "pass" if distance >= arguments.spacing else "FAIL"
            print(f"  {group['name']}[{bit}]  {distance:8.1f}  {first} to {second}  {verdict}")
            if distance < arguments.spacing:
                faults.append(f"{first} and {second} are {distance:.1f} um apart")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults or closest == math.inf:
        print("COPIES FAIL")
        sys.exit(1)
    print(f"COPIES PASS: closest pair {closest:.1f} um")


if __name__ == "__main__":
    main()
