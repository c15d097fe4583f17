#!/usr/bin/env python3
"""Write a copy of an extraction rules file with the capacitance of some layers scaled."""

import argparse
import sys


def routing_layers(lef):
    """Routing layer names in the order of the technology LEF"""
    layers = []
    layer = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(layer)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for the order of the layers")
    parser.add_argument("--scale", nargs="+", required=True, metavar="LAYER:FACTOR")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = routing_layers(args.lef)
    factors = {}
    for item in args.scale:
        name, _, value = item.partition(":")
        if name not in layers:
            sys.exit(f"scale_rc_rules: {name} is no routing layer of {args.lef}")
        factors[layers.index(name) + 1] = float(value)

    # The rules number the layers from 1. A table row of the capacitance
    # sections holds distance, coupling, fringe and resistance; resistance
    # sections are left as they are.
    lines = []
    metal = None
    resistance = False
    scaled = 0
    for line in open(args.rules):
        words = line.split()
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            resistance = words[2] == "RESOVER"
        elif len(words) == 4 and metal in factors and not resistance:
            try:
                values = [float(word) for word in words]
            except ValueError:
                values = None
            if values:
                factor = factors[metal]
                line = f"{words[0]} {values[1] * factor:g} {values[2] * factor:g} {words[3]}\n"
                scaled += 1
        lines.append(line)
    if factors and not scaled:
        sys.exit(f"scale_rc_rules: no capacitance table found in {args.rules}")

    with open(args.out, "w") as stream:
        stream.write(f"Capacitance scaled from {args.rules} by scripts/scale_rc_rules.py:"
                     f" {' '.join(args.scale)}\n")
        stream.writelines(lines)


if __name__ == "__main__":
    main()
