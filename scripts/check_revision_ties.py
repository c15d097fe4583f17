#!/usr/bin/env python3
"""Check the revision tie cells of ID in a flat netlist: each is there by name, the output
of its bit's value is used, the other is open, and the used net reaches that bit's
read-data register through logic alone."""

import argparse
import os
import re
import sys
from collections import defaultdict

import gate_sim

TIE_CELL = "sky130_fd_sc_hd__conb_1"
TIE_NAME = "u_registers.u_revision_tie_{bit}"
READ_REGISTER = "u_registers.apb_prdata[{bit}]"
SEQUENTIAL = re.compile(r"__(df|dl|sdf|sedf|edf|sdlclkp|dlclkp)|^sky130_sram")
MAX_DEPTH = 24


def output_pins(liberty):
    """Output pin names of every cell of a Liberty file"""
    outputs = defaultdict(set)
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
    return outputs


def reaches(start, bit, loads, instances, outputs):
    """Cells from the net start to the D pin of the bit's read-data register, or None"""
    target = READ_REGISTER.format(bit=bit)
    frontier = [(start, [])]
    seen = {start}
    for _ in range(MAX_DEPTH):
        following = []
        for net, path in frontier:
            for instance, pin in loads.get(net, []):
                master, connections = instances[instance]
                if SEQUENTIAL.search(master):
                    if instance.startswith(target) and pin == "D":
                        return path + [instance]
                    continue
                for out_pin in outputs.get(master, ()):
                    out_net = connections.get(out_pin)
                    if out_net and out_net not in seen:
                        seen.add(out_net)
                        following.append((out_net, path + [instance]))
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for pin directions")
    parser.add_argument("--revision", required=True, type=lambda text: int(text, 16),
                        help="the revision byte that the ties must give, in hex")
    parser.add_argument("--top", default="fec_decoder")
    arguments = parser.parse_args()

    try:
        _, aliases, instances = gate_sim.read_netlist(arguments.netlist, arguments.top)
    except (gate_sim.NetlistError, OSError) as error:
        sys.exit(f"check_revision_ties: {error}")
    outputs = output_pins(arguments.liberty)
    if TIE_CELL not in outputs:
        sys.exit(f"check_revision_ties: no {TIE_CELL} in {arguments.liberty}")

    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin not in outputs.get(master, ()):
                loads[aliases.get(net, net)].append((name, pin))
    read_by_port = set(aliases.values())

    faults = []
    print(f"{'bit':>3}  {'cell':30s}  {'value':5s}  {'net':28s}  path to the read-data register")
    for bit in range(8):
        name = TIE_NAME.format(bit=bit)
        if name not in instances:
            faults.append(f"bit {bit}: no cell {name}")
            continue
        master, connections = instances[name]
        if master != TIE_CELL:
            faults.append(f"bit {bit}: {name} is a {master}, not a {TIE_CELL}")
            continue
        value = (arguments.revision >> bit) & 1
        used, unused = ("HI", "LO") if value else ("LO", "HI")
        net = connections.get(used)
        if not net or not loads.get(net):
            faults.append(f"bit {bit}: {name}.{used} drives nothing")
            continue
        spare = connections.get(unused)
        if spare and (loads.get(spare) or spare in read_by_port):
            faults.append(f"bit {bit}: {name}.{unused} is used as well")
        path = reaches(net, bit, loads, instances, outputs)
        if path is None:
            faults.append(f"bit {bit}: {net} does not reach the D pin of {READ_REGISTER.format(bit=bit)}")
            continue
        print(f"{bit:>3}  {name:30s}  {used:5s}  {net:28s}  {' > '.join(path)}")

    for fault in faults:
        print(f"FAIL  {fault}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"REVISION TIES {verdict}: revision 0x{arguments.revision:02x}, {os.path.basename(arguments.netlist)}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
