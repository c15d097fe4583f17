#!/usr/bin/env python3
"""Hold the line side's UPSET flag at 0 in a copy of the register block by giving it a next state of 0."""

import argparse
import re
import sys

# The flag's load outside reset; the reset branch loads 1'b0 already.
LOAD = re.compile(r"^(\s*upset\s*<=\s*)(\S.*?);\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--file", required=True, help="fec_line_registers.sv of the copy, edited in place")
    arguments = parser.parse_args()

    lines = open(arguments.file).read().split("\n")
    matches = [(index, LOAD.match(line)) for index, line in enumerate(lines)]
    found = [index for index, match in matches if match and match.group(2) != "1'b0"]
    if len(found) != 1:
        sys.exit(f"hold_upset: {arguments.file} has {len(found)} loads of upset other than 1'b0, not 1")
    index = found[0]
    old = lines[index].strip()
    lines[index] = LOAD.match(lines[index]).group(1) + "1'b0;"
    with open(arguments.file, "w") as out:
        out.write("\n".join(lines))
    print(f"hold_upset: {arguments.file} line {index + 1}: {old} -> {lines[index].strip()}")


if __name__ == "__main__":
    main()
