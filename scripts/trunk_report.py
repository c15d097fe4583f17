#!/usr/bin/env python3
"""Report the layers, widths and lengths of every clock trunk net in a routed DEF, with a verdict."""

import argparse
import re
import sys
from collections import defaultdict

# Cells that pass a clock on, and their output pins. An antenna diode that
# the router puts on a net neither passes the clock on nor takes it; every
# other cell on a clock net is a sink, which makes its net a leaf net.
CLOCK_CELL = re.compile(r"__(clkbuf|buf|clkinv|inv|clkdlybuf\w*|dlygate\w*|s?dlclkp)_\d+$")
DIODE = re.compile(r"__diode_\d+$")
OUTPUT_PINS = {"X", "Y", "GCLK"}


class ReportError(Exception):
    pass


def read_lef(paths):
    """Layer widths and routing layers in order, via layers, and cell sizes."""
    widths = {}
    routing = []
    via_layers = {}
    sizes = {}
    for path in paths:
        layer = via = macro = None
        kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None and macro is None:
                layer = words[1]
                kind = None
            elif layer and words[0] == "TYPE":
                kind = words[1]
                if kind == "ROUTING":
                    routing.append(layer)
            elif layer and words[0] == "WIDTH" and kind == "ROUTING" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[0] == "END" and words[1:] == [layer]:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                via_layers[via] = []
            elif via and words[0] == "LAYER":
                via_layers[via].append(words[1])
            elif via and words[0] == "END" and words[1:] == [via]:
                via = None
            elif words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    if not routing or not widths:
        raise ReportError("no routing layers in the LEF files given")
    return widths, routing, via_layers, sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        raise ReportError("the DEF has no %s section" % section)
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ReportError("the DEF has no UNITS line")
    dbu = int(units.group(1))

    rules = {}
    match = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if match:
        for part in match.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", part)
            if name:
                rules[name.group(1)] = {layer: int(width) / dbu for layer, width in
                                        re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", part)}

    via_layers = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if match:
        for part in match.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", part)
            if name:
                layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", part)
                if layers:
                    via_layers[name.group(1)] = [layers.group(1), layers.group(2)]
                else:
                    via_layers[name.group(1)] = re.findall(r"\+\s*RECT\s+(\S+)", part)

    components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / dbu, int(y) / dbu, orient)

    pins = {}
    for item in statements(text, "PINS"):
        match = re.match(r"-\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if match:
            pins[match.group(1)] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)

    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        head, _, routing = item.partition("+ ROUTED")
        if not _:
            head, _, routing = item.partition("+ FIXED")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", item)
        nets[name] = {"connections": connections, "rule": rule.group(1) if rule else None,
                      "routing": routing}
    return dbu, rules, via_layers, components, pins, nets


def parse_routing(routing, dbu, via_layers, order):
    """Wire segments (layer, taper, x0, y0, x1, y1) in microns."""
    segments = []
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    keywords = {"TAPER", "TAPERRULE", "STYLE", "MASK", "RECT", "VIRTUAL", "SHAPE"}
    i = 0
    layer = None
    taper = False
    last = None
    while i < len(tokens):
        token = tokens[i]
        if token in ("NEW", "+"):
            layer = None
            last = None
            taper = False
            i += 1
            if token == "+":
                break
            continue
        if layer is None:
            layer = token
            i += 1
            continue
        if token == "TAPER":
            taper = True
            i += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            i += 2
        elif token in ("RECT", "VIRTUAL"):
            while tokens[i] != ")":
                i += 1
            i += 1
        elif token == "(":
            values = []
            i += 1
            while tokens[i] != ")":
                values.append(tokens[i])
                i += 1
            i += 1
            x = last[0] if values[0] == "*" else int(values[0]) / dbu
            y = last[1] if values[1] == "*" else int(values[1]) / dbu
            if last is not None:
                segments.append((layer, taper, last[0], last[1], x, y))
            last = (x, y)
        elif token in keywords:
            i += 1
        else:
            # A via ends the path on this layer and carries on on its other one.
            layers = [name for name in via_layers.get(token, []) if name in order]
            if len(layers) != 2 or layer not in layers:
                raise ReportError("via %s does not join %s to another routing layer" % (token, layer))
            layer = layers[1] if layer == layers[0] else layers[0]
            i += 1
    return segments


def classify(nets, components, ports):
    """Split the clock network into trunk and leaf nets."""
    by_pin = {}
    for name, net in nets.items():
        for owner, pin in net["connections"]:
            by_pin[(owner, pin)] = name
    pending = []
    for port in ports:
        found = [name for name, net in nets.items() if ("PIN", port) in net["connections"]]
        if not found:
            raise ReportError("no net carries the clock port %s" % port)
        pending += found
    trunks, leaves = [], []
    seen = set()
    while pending:
        name = pending.pop(0)
        if name in seen:
            continue
        seen.add(name)
        leaf = False
        for owner, pin in nets[name]["connections"]:
            if owner == "PIN" or pin in OUTPUT_PINS:
                continue
            if owner not in components:
                raise ReportError("net %s names an unknown instance %s" % (name, owner))
            master = components[owner][0]
            if DIODE.search(master):
                continue
            if CLOCK_CELL.search(master):
                for output in OUTPUT_PINS:
                    if (owner, output) in by_pin:
                        pending.append(by_pin[(owner, output)])
            else:
                leaf = True
        (leaves if leaf else trunks).append(name)
    return trunks, leaves


def pin_boxes(net, components, pins, sizes, reach):
    boxes = []
    for owner, pin in net["connections"]:
        if owner == "PIN":
            x, y = pins[pin]
            boxes.append((x - reach, y - reach, x + reach, y + reach))
            continue
        master, x, y, orient = components[owner]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x - reach, y - reach, x + width + reach, y + height + reach))
    return boxes


def inside(segment, boxes):
    _, _, x0, y0, x1, y1 = segment
    return any(box[0] <= min(x0, x1) and max(x0, x1) <= box[2] and
               box[1] <= min(y0, y1) and max(y0, y1) <= box[3] for box in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--clocks", nargs="+", default=["clk_line", "clk_apb"], help="clock ports")
    parser.add_argument("--layers", nargs="+", default=["met4", "met5"], help="trunk layers")
    parser.add_argument("--width-factor", type=float, default=2.0,
                        help="trunk width over the layer's minimum width")
    # A met1 pin is reached from a met4 trunk wire through a via stack. Where
    # the met4 track over the pin is taken, the router offsets the stack on
    # met2 or met3 to the next free track: past a 1.6 um met4 strap with the
    # trunk's 0.6 um spacing on both sides, and past one more trunk wire
    # (0.6 um wide with its spacing), which is about 5 um from the cell.
    parser.add_argument("--pin-reach", type=float, default=5.0,
                        help="microns around a connected cell or port in which lower layers and narrowed "
                             "trunk wire count as pin access")
    parser.add_argument("--out", help="report file (default: standard output)")
    args = parser.parse_args()

    try:
        widths, order, lef_vias, sizes = read_lef(args.lef)
        dbu, rules, def_vias, components, pins, nets = read_def(args.def_file)
        via_layers = dict(lef_vias)
        via_layers.update(def_vias)
        for layer in args.layers:
            if layer not in order:
                raise ReportError("trunk layer %s is not a routing layer" % layer)
        lowest = min(order.index(layer) for layer in args.layers)
        trunks, leaves = classify(nets, components, args.clocks)
        if not trunks:
            raise ReportError("no trunk nets found")
    except (ReportError, OSError, IndexError, KeyError, ValueError) as error:
        sys.exit("trunk_report: %s" % error)

    lines = []
    faults = []
    total = defaultdict(float)
    lines.append("%-40s %-12s %8s %8s %-20s %8s %8s %8s  %s" % (
        "net", "rule", "met4_um", "met5_um", "widths_um", "narrow", "access", "below", "verdict"))
    for name in sorted(trunks):
        net = nets[name]
        try:
            segments = parse_routing(net["routing"], dbu, via_layers, order)
        except (ReportError, IndexError, ValueError) as error:
            sys.exit("trunk_report: net %s: %s" % (name, error))
        if not segments:
            faults.append("%s is not routed" % name)
            continue
        rule = rules.get(net["rule"], {}) if net["rule"] else {}
        boxes = pin_boxes(net, components, pins, sizes, args.pin_reach)
        lengths = defaultdict(float)
        seen_widths = defaultdict(set)
        access = below = narrow = 0.0
        for segment in segments:
            layer, taper, x0, y0, x1, y1 = segment
            length = abs(x1 - x0) + abs(y1 - y0)
            width = widths[layer] if taper or layer not in rule else rule[layer]
            near_pin = inside(segment, boxes)
            if order.index(layer) < lowest:
                if near_pin:
                    access += length
                else:
                    below += length
                    faults.append("%s: %.2f um on %s, %.1f um or more from its pins, at (%.2f %.2f)"
                                  % (name, length, layer, args.pin_reach, x0, y0))
                continue
            lengths[layer] += length
            total[layer] += length
            seen_widths[layer].add(width)
            if width < args.width_factor * widths[layer] - 1e-6 and not near_pin and length > 0:
                narrow += length
                faults.append("%s: %.2f um on %s at width %.2f, minimum %.2f, at (%.2f %.2f)"
                              % (name, length, layer, width, widths[layer], x0, y0))
        total["access"] += access
        total["below"] += below
        total["narrow"] += narrow
        shown = " ".join("%s:%s" % (layer, "/".join("%g" % w for w in sorted(values)))
                         for layer, values in sorted(seen_widths.items()))
        lines.append("%-40s %-12s %8.1f %8.1f %-20s %8.1f %8.1f %8.1f  %s" % (
            name, net["rule"] or "-", lengths.get("met4", 0.0), lengths.get("met5", 0.0),
            shown or "-", narrow, access, below, "pass" if narrow == 0 and below == 0 else "FAIL"))

    lines.append("")
    lines.append("%d trunk nets and %d leaf nets from %s" % (len(trunks), len(leaves), " ".join(args.clocks)))
    lines.append("trunk wire: %s; narrowed away from pins %.1f um; pin access %.1f um; "
                 "elsewhere below %s %.1f um (pin access: within %.1f um of a connected cell or port)"
                 % (", ".join("%s %.1f um" % (layer, total[layer]) for layer in args.layers),
                    total["narrow"], total["access"], args.layers[0], total["below"], args.pin_reach))
    lines.append("%d faults" % len(faults))
    lines += faults
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    print("\n".join(lines[-3 - min(len(faults), 20):]))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
