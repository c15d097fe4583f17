#!/usr/bin/env python3
"""Damaged copies of a netlist for the negative check of check_reset_paths.py.

reset puts one request field flip-flop back on the APB reset net: its cell
becomes the resettable flip-flop of the same size, with RESET_B on the net of
the request toggle's copy beside it. clock sends that flip-flop's clock
through an AND gate, so that its clock domain cannot be found.
"""

import argparse
import re
import sys

FIELD = r"u_registers\.u_request_fields\.\S*copy_1\[2\]\S*"
TOGGLE = r"u_registers\.u_request_toggle\.\S*copy_1\S*"
NAME = r"\\?(?:{})\s"


def statement(text, pattern):
    """The one cell statement whose instance name matches pattern."""
    cell = r"(sky130_fd_sc_hd__\w+)\s+" + NAME.format(pattern) + r"\s*\((.*?)\)\s*;"
    found = list(re.finditer(cell, text, re.S))
    if len(found) != 1:
        sys.exit(f"damage_netlist: {len(found)} cells match {pattern}")
    return found[0]


def pin_net(match, pin):
    net = re.search(r"\.%s\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)" % pin, match.group(2))
    if not net:
        sys.exit(f"damage_netlist: {pin} of {match.group(0)[:80]} is not connected")
    return net.group(1)


def put_back_reset(text):
    field = statement(text, FIELD)
    size = re.fullmatch(r"sky130_fd_sc_hd__(s?)dfxtp_(\d)", field.group(1))
    if not size:
        sys.exit(f"damage_netlist: the field flip-flop is a {field.group(1)}, not a flip-flop without reset")
    reset = pin_net(statement(text, TOGGLE), "RESET_B")
    master = f"sky130_fd_sc_hd__{size.group(1)}dfrtp_{size.group(2)}"
    connections = field.group(0)[len(field.group(1)):].replace("(", f"(.RESET_B({reset}), ", 1)
    return text[:field.start()] + master + connections + text[field.end():]


def gate_clock(text):
    field = statement(text, FIELD)
    clock = pin_net(field, "CLK")
    damaged = re.sub(r"\.CLK\s*\(\s*" + re.escape(clock) + r"\s*\)", ".CLK(damaged_clock)", field.group(0))
    gate = f"sky130_fd_sc_hd__and2_1 damaged_gate (.A({clock}), .B({clock}), .X(damaged_clock));\n  "
    return text[:field.start()] + "wire damaged_clock;\n  " + gate + damaged + text[field.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--damage", required=True, choices=["reset", "clock"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    damaged = put_back_reset(text) if arguments.damage == "reset" else gate_clock(text)
    with open(arguments.out, "w") as out:
        out.write(damaged)


if __name__ == "__main__":
    main()
