#!/usr/bin/env python3
"""Set the revision byte of ID in a copy of the register block by moving each tie's net to HI or LO."""

import argparse
import re
import sys

TIE = re.compile(r"^(\s*sky130_fd_sc_hd__conb_1\s+u_revision_tie_(\d)\s*)\(.*\);\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--file", required=True, help="fec_apb_registers.sv of the copy, edited in place")
    parser.add_argument("--revision", required=True, type=lambda text: int(text, 16), help="in hex")
    arguments = parser.parse_args()
    if not 0 <= arguments.revision <= 0xFF:
        sys.exit("set_revision: the revision is one byte")

    lines = open(arguments.file).read().split("\n")
    found = set()
    for index, line in enumerate(lines):
        match = TIE.match(line)
        if not match:
            continue
        bit = int(match.group(2))
        net = f"revision[{bit}]"
        high = (arguments.revision >> bit) & 1
        pins = f"({f'.HI ({net if high else str()}),':<18} .LO ({str() if high else net}))"
        lines[index] = match.group(1) + pins + ";"
        found.add(bit)
    if found != set(range(8)):
        sys.exit(f"set_revision: {arguments.file} has revision ties {sorted(found)}, not 0 to 7")
    with open(arguments.file, "w") as out:
        out.write("\n".join(lines))
    print(f"set_revision: {arguments.file} reads revision 0x{arguments.revision:02x}")


if __name__ == "__main__":
    main()
