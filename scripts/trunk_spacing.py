#!/usr/bin/env python3
"""Find every shape nearer to a clock trunk shape on met4 or met5 than twice the layer's minimum spacing."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trunk_report import ReportError, classify, pin_boxes  # noqa: E402

KINDS = ["trunk", "signal", "supply", "obstruction", "pin"]
GRID = 20.0
TOKEN = re.compile(r"\(|\)|[^\s()]+")
PIN_RECT = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                      r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET_PROPERTIES = re.compile(r"\+\s*(?:NONDEFAULTRULE|USE|SOURCE|WEIGHT|PROPERTY|SHIELDNET|ORIGINAL|PATTERN|"
                            r"VOLTAGE|FIXEDBUMP|FREQUENCY)\b")


class ParseError(Exception):
    pass


# LEF

def read_lef(paths, layers_wanted):
    """Layers, vias, and macros with their shapes on the wanted layers."""
    layers = {}
    order = []
    vias = {}
    macros = {}
    for path in paths:
        lines = open(path).read().split("\n")
        i = 0
        while i < len(lines):
            words = lines[i].split("#")[0].split()
            i += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                body, i = lef_block(lines, i, name)
                layers[name] = lef_layer(name, body, layers_wanted)
                order.append(name)
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                body, i = lef_block(lines, i, name)
                vias[name] = lef_via_shapes(body)
            elif words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                body, i = lef_block(lines, i, name)
                macros[name] = lef_macro(name, body, layers_wanted)
    for layer in layers_wanted:
        if layer not in layers or layers[layer]["type"] != "ROUTING":
            raise ParseError("layer %s is not a routing layer of the LEF files" % layer)
        if not layers[layer]["spacing"]:
            raise ParseError("layer %s has no spacing in the LEF files" % layer)
    return layers, order, vias, macros


def lef_block(lines, i, name):
    body = []
    while i < len(lines):
        words = lines[i].split("#")[0].split()
        i += 1
        if words[:2] == ["END", name]:
            return body, i
        body.append(words)
    raise ParseError("LEF block %s has no END" % name)


def lef_layer(name, body, measured):
    layer = {"type": None, "width": None, "spacing": [], "table": None}
    text = " ".join(" ".join(words) for words in body if words)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "WIDTH" and layer["width"] is None:
            layer["width"] = float(words[1])
        elif words[0] == "SPACING" and len(words) == 2:
            layer["spacing"].append(float(words[1]))
        elif words[0] == "SPACING" and name in measured:
            raise ParseError("layer %s: SPACING rule '%s' is not read" % (name, statement.strip()))
        elif words[0] == "SPACINGTABLE":
            if len(words) < 2 or words[1] != "PARALLELRUNLENGTH":
                if name not in measured:
                    continue
                raise ParseError("layer %s: spacing table '%s' is not read" % (name, statement.strip()))
            rest = words[2:]
            lengths = []
            while rest and rest[0] != "WIDTH":
                lengths.append(float(rest.pop(0)))
            rows = []
            while rest:
                if rest[0] != "WIDTH" or len(rest) < 2 + len(lengths):
                    raise ParseError("layer %s: spacing table row is not read" % name)
                rows.append((float(rest[1]), [float(value) for value in rest[2:2 + len(lengths)]]))
                rest = rest[2 + len(lengths):]
            if name in measured and lengths != [0.0]:
                raise ParseError("layer %s: parallel-run lengths other than 0 are not read" % name)
            layer["table"] = (lengths, rows)
            layer["spacing"].append(rows[0][1][0])
    return layer


def lef_via_shapes(body):
    shapes = []
    layer = None
    for words in body:
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT" and layer:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words and words[0] == "POLYGON" and layer:
            raise ParseError("via with a polygon is not read")
    return shapes


def lef_macro(name, body, layers_wanted):
    macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": [], "obstructions": []}
    pin = None
    in_obs = False
    layer = None
    for words in body:
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            layer = None
        elif words[0] == "OBS":
            in_obs = True
            pin = None
            layer = None
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words == ["END"] and in_obs:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer in layers_wanted:
            if words[0] == "POLYGON":
                raise ParseError("macro %s has a polygon on %s" % (name, layer))
            values = words[1:]
            if values[0] == "MASK":
                values = values[2:]
            x0, y0, x1, y1 = (float(value) for value in values[:4])
            shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if in_obs:
                macro["obstructions"].append(shape)
            elif pin is not None:
                macro["pins"].append((pin,) + shape)
    return macro


def place_box(box, origin, size, x, y, orient):
    """A macro's shape in the design, for the DEF placement point and orientation."""
    x0, y0, x1, y1 = box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]
    width, height = size
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "FE":
            qx, qy = py, px
        elif orient == "FW":
            qx, qy = height - py, width - px
        else:
            raise ParseError("orientation %s is not read" % orient)
        corners.append((qx, qy))
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# DEF

def section(text, name, required=True):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        if required:
            raise ParseError("the DEF has no %s section" % name)
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def def_vias(statements, dbu):
    """Vias of the DEF, as shapes in microns about the via's origin."""
    vias = {}
    for item in statements:
        name = re.match(r"-\s+(\S+)", item)
        if not name:
            raise ParseError("VIAS statement not read: %s" % item[:80])
        name = name.group(1)
        if "+ VIARULE" in item:
            fields = dict(re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET|LAYERS)\s+([^+]+)",
                                     item))
            if "OFFSET" in fields or "ORIGIN" in fields:
                raise ParseError("via %s with an offset or origin is not read" % name)
            bottom, cut, top = fields["LAYERS"].split()
            cut_x, cut_y = (int(value) / dbu for value in fields["CUTSIZE"].split())
            space_x, space_y = (int(value) / dbu for value in fields["CUTSPACING"].split())
            bottom_x, bottom_y, top_x, top_y = (int(value) / dbu for value in fields["ENCLOSURE"].split())
            rows, columns = (int(value) for value in fields.get("ROWCOL", "1 1").split())
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            half_x, half_y = array_x / 2, array_y / 2
            vias[name] = [(bottom, -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
                          (cut, -half_x, -half_y, half_x, half_y),
                          (top, -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]
        else:
            shapes = []
            for layer, values in re.findall(r"\+\s*RECT\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", item):
                numbers = [int(value) / dbu for value in re.findall(r"-?\d+", values)]
                shapes.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                               max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            if "POLYGON" in item or not shapes:
                raise ParseError("via %s is not read" % name)
            vias[name] = shapes
    return vias


def read_components(statements, dbu):
    components = {}
    for item in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", item, re.S)
        if not match:
            raise ParseError("COMPONENTS statement not read: %s" % item[:80])
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place:
            if "UNPLACED" in rest:
                continue
            raise ParseError("component %s has no placement" % name)
        components[name] = (master, int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3))
    return components


def read_pins(statements, dbu, layers_wanted):
    """Block pins: their places for the trunk report's pin access, and their shapes."""
    places = {}
    shapes = []
    for item in statements:
        name = re.match(r"-\s+(\S+)", item)
        if not name:
            raise ParseError("PINS statement not read: %s" % item[:80])
        name = name.group(1)
        net = re.search(r"\+\s*NET\s+(\S+)", item)
        net = net.group(1) if net else name
        # Each port is a run of LAYER rectangles followed by its placement.
        ports = re.split(r"\+\s*PORT\b", item)
        ports = ports[1:] if len(ports) > 1 else ports
        for port in ports:
            if any(layer in layers_wanted for layer in re.findall(r"\+\s*POLYGON\s+(\S+)", port)):
                raise ParseError("pin %s has a polygon on a measured layer" % name)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)
            places.setdefault(name, (x, y))
            for layer, x0, y0, x1, y1 in PIN_RECT.findall(port):
                if layer not in layers_wanted:
                    continue
                box = (int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu)
                shapes.append((layer,) + place_box(box, (0.0, 0.0), (0.0, 0.0), x, y, orient) + (name, net))
    return places, shapes


def point(tokens, i, last, dbu):
    """The point at tokens[i] == "(", with '*' for a coordinate of the last one; returns it and the next index."""
    values = []
    i += 1
    while tokens[i] != ")":
        values.append(tokens[i])
        i += 1
    x = last[0] if values[0] == "*" else int(values[0]) / dbu
    y = last[1] if values[1] == "*" else int(values[1]) / dbu
    extension = int(values[2]) / dbu if len(values) > 2 else None
    return (x, y), extension, i + 1


def routing_shapes(routing, dbu, wiring):
    """Shapes of one net's wiring on the measured layers: (layer, x0, y0, x1, y1, what, taper)."""
    measured, vias, special, net = wiring["measured"], wiring["vias"], wiring["special"], wiring["net"]
    shapes = []
    tokens = TOKEN.findall(routing)
    i = 0
    layer = width = last = None
    taper = False
    while i < len(tokens):
        token = tokens[i]
        if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer = last = None
            taper = False
            i += 1
        elif token == "SHIELD":
            layer = last = None
            i += 2
        elif token == "+":
            keyword = tokens[i + 1] if i + 1 < len(tokens) else ""
            if keyword in ("SHAPE", "STYLE", "MASK"):
                i += 3
            elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
                i += 1
            elif keyword == "RECT" and special:
                rect_layer = tokens[i + 2]
                i += 3
                if tokens[i] == "+":
                    i += 3
                first, _, i = point(tokens, i, None, dbu)
                second, _, i = point(tokens, i, None, dbu)
                if rect_layer in measured:
                    shapes.append((rect_layer, min(first[0], second[0]), min(first[1], second[1]),
                                   max(first[0], second[0]), max(first[1], second[1]), "rect", False))
            else:
                raise ParseError("net %s: wiring keyword + %s is not read" % (net, keyword))
        elif layer is None:
            layer = token
            i += 1
            width = None
            if special:
                width = int(tokens[i]) / dbu
                i += 1
        elif token == "TAPER":
            taper = True
            i += 1
        elif token in ("STYLE", "MASK"):
            i += 2
        elif token == "VIRTUAL":
            last, _, i = point(tokens, i + 1, last, dbu)
        elif token == "RECT":
            if last is None:
                raise ParseError("net %s: RECT before a point" % net)
            values = [int(value) / dbu for value in tokens[i + 2:i + 6]]
            i += 7
            if layer in measured:
                shapes.append((layer, last[0] + values[0], last[1] + values[1], last[0] + values[2],
                               last[1] + values[3], "patch", taper))
        elif token == "(":
            here, extension, i = point(tokens, i, last, dbu)
            if last is not None and layer in measured:
                if width is None:
                    rule = wiring["rule"]
                    wire_width = rule[layer] if not taper and layer in rule else wiring["default"][layer]
                else:
                    wire_width = width
                shapes.append(path_box(layer, last, here, wire_width, special, extension, taper))
            last = here
        elif token in vias:
            if last is None:
                raise ParseError("net %s: via %s before a point" % (net, token))
            joined = []
            for via_layer, x0, y0, x1, y1 in vias[token]:
                if via_layer in measured:
                    shapes.append((via_layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1,
                                   token, taper))
                if via_layer in wiring["default"]:
                    joined.append(via_layer)
            # A via ends the path on this layer, which goes on on its other one.
            if layer in joined and len(joined) == 2:
                layer = joined[1] if layer == joined[0] else joined[0]
            i += 1
        else:
            raise ParseError("net %s: %s is neither a via nor a keyword that is read" % (net, token))
    return shapes


def path_box(layer, start, end, width, special, extension, taper):
    half = width / 2
    # Regular wiring reaches half its width past each point; special wiring
    # ends at its points, as the router writes straps.
    reach = extension if extension is not None else (0.0 if special else half)
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        box = (min(x0, x1) - reach, y0 - half, max(x0, x1) + reach, y0 + half)
    elif x0 == x1:
        box = (x0 - half, min(y0, y1) - reach, x0 + half, max(y0, y1) + reach)
    else:
        raise ParseError("diagonal wire on %s" % layer)
    return (layer,) + box + ("wire", taper)


# Geometry

def gap(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def between(a, b):
    """The region between two rectangles, where a spacing marker stands."""
    xs = sorted([a[0], a[2], b[0], b[2]])
    ys = sorted([a[1], a[3], b[1], b[3]])
    return (xs[1], ys[1], xs[2], ys[2])


def clip(a, b):
    """The part of rectangle a inside rectangle b: here the trunk shape's edge that faces its neighbour."""
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def covered(box, boxes, step=0.05):
    """Whether the union of boxes holds every point of box, tested on a grid of points."""
    columns = max(1, int(math.ceil((box[2] - box[0]) / step)))
    rows = max(1, int(math.ceil((box[3] - box[1]) / step)))
    for i in range(columns + 1):
        x = box[0] + (box[2] - box[0]) * i / columns
        for j in range(rows + 1):
            y = box[1] + (box[3] - box[1]) * j / rows
            if not any(b[0] - 1e-6 <= x <= b[2] + 1e-6 and b[1] - 1e-6 <= y <= b[3] + 1e-6 for b in boxes):
                return False
    return True


def touches(a, b, slack=1e-6):
    return a[0] <= b[2] + slack and b[0] <= a[2] + slack and a[1] <= b[3] + slack and b[1] <= a[3] + slack


class Grid:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, box, item):
        for gx in range(int(math.floor(box[0] / GRID)), int(math.floor(box[2] / GRID)) + 1):
            for gy in range(int(math.floor(box[1] / GRID)), int(math.floor(box[3] / GRID)) + 1):
                self.cells[(gx, gy)].append(item)

    def near(self, box, reach):
        found = set()
        for gx in range(int(math.floor((box[0] - reach) / GRID)), int(math.floor((box[2] + reach) / GRID)) + 1):
            for gy in range(int(math.floor((box[1] - reach) / GRID)), int(math.floor((box[3] + reach) / GRID)) + 1):
                found.update(self.cells.get((gx, gy), ()))
        return found


def width_of(box):
    return min(box[2] - box[0], box[3] - box[1])


def table_spacing(layer, a, b):
    rows = layer["table"][1] if layer["table"] else [(0.0, [max(layer["spacing"])])]
    wide = max(width_of(a), width_of(b))
    spacing = rows[0][1][0]
    for row_width, values in rows:
        if wide >= row_width - 1e-9:
            spacing = values[0]
    return spacing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--clocks", nargs="+", default=["clk_line", "clk_apb"], help="clock ports")
    parser.add_argument("--layers", nargs="+", default=["met4", "met5"], help="trunk layers")
    parser.add_argument("--spacing-factor", type=float, default=2.0,
                        help="required spacing over the minimum spacing of the two shapes in the LEF")
    parser.add_argument("--pin-reach", type=float, default=5.0,
                        help="microns around a connected cell or port within which a place counts as pin access, "
                             "as in the trunk report")
    parser.add_argument("--name", help="the layout's name in the report's title (default: the DEF's path)")
    parser.add_argument("--out", help="report file (default: standard output)")
    args = parser.parse_args()

    try:
        design = read_design(args)
        places, pairs = find_places(design, args)
    except (ParseError, ReportError, OSError, KeyError, ValueError, IndexError) as error:
        # An input that is not read stops the measure, with a code of its own.
        print("trunk_spacing: %s" % error, file=sys.stderr)
        sys.exit(2)
    lines, summary, beyond = report(design, places, pairs, args)
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
        print("\n".join(summary))
    else:
        sys.stdout.write(text)
    sys.exit(1 if beyond else 0)


def read_design(args):
    layers_wanted = set(args.layers)
    layers, order, lef_vias, macros = read_lef(args.lef, layers_wanted)
    routing_layers = [name for name in order if layers[name]["type"] == "ROUTING"]

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ParseError("the DEF has no UNITS line")
    dbu = int(units.group(1))

    # Non-default rules
    rules = {}
    for item in section(text, "NONDEFAULTRULES", required=False):
        name = re.match(r"-\s+(\S+)", item)
        if not name:
            raise ParseError("NONDEFAULTRULES statement not read: %s" % item[:80])
        rules[name.group(1)] = {layer: int(width) / dbu for layer, width in
                                re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", item)}

    vias = {}
    for name, shapes in lef_vias.items():
        vias[name] = shapes
    vias.update(def_vias(section(text, "VIAS", required=False), dbu))

    components = read_components(section(text, "COMPONENTS"), dbu)
    pin_places, block_pin_shapes = read_pins(section(text, "PINS"), dbu, layers_wanted)

    # Nets, their connections and rules
    nets = {}
    for item in section(text, "NETS"):
        match = re.match(r"-\s+(\S+)", item)
        if not match:
            raise ParseError("NETS statement not read: %s" % item[:80])
        name = match.group(1)
        split = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", item)
        head = item[:split.start()] if split else item
        routing = item[split.start() + 1:] if split else ""
        properties = NET_PROPERTIES.search(routing)
        if properties:
            tail = routing[properties.start():]
            routing = routing[:properties.start()]
            head = head + " " + tail
        first = head.split("+")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", first)
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", head)
        nets[name] = {"connections": connections, "rule": rule.group(1) if rule else None, "routing": routing}

    # Trunk nets
    # Every net that carries the trunk's non-default rule is measured as well.
    reported, _ = classify(nets, components, args.clocks)
    with_rule = sorted(name for name, net in nets.items() if net["rule"])
    trunk_set = set(reported) | set(with_rule)
    if not trunk_set:
        raise ParseError("no trunk nets found")

    required = {layer: args.spacing_factor * min(layers[layer]["spacing"]) for layer in args.layers}
    wiring = {"measured": layers_wanted, "vias": vias, "special": False, "net": None, "rule": {},
              "default": {layer: layers[layer]["width"] for layer in routing_layers}}

    # Every shape on the measured layers
    grids = {layer: Grid() for layer in args.layers}
    owners = []
    trunk_shapes = []

    def add(layer, box, kind, owner, net, what, taper=False):
        index = len(owners)
        owners.append((layer, box, kind, owner, net, what, taper))
        grids[layer].add(box, index)
        return index

    # Only nets that name a measured layer, or a via with a pad on one, are read.
    names = sorted(args.layers) + sorted(name for name, shapes in vias.items()
                                         if any(shape[0] in layers_wanted for shape in shapes))
    measured = re.compile(r"(?<![\w\[\]/])(%s)(?![\w\[\]/])" % "|".join(re.escape(name) for name in names))
    for name, net in nets.items():
        if not net["routing"]:
            continue
        if name not in trunk_set and not measured.search(net["routing"]):
            continue
        wiring.update(net=name, rule=rules.get(net["rule"], {}) if net["rule"] else {})
        for layer, x0, y0, x1, y1, what, taper in routing_shapes(net["routing"], dbu, wiring):
            index = add(layer, (x0, y0, x1, y1), "trunk" if name in trunk_set else "signal", name, name, what, taper)
            if name in trunk_set:
                trunk_shapes.append(index)
    wiring.update(special=True, rule={})

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for item in [part.strip() for part in special.group(1).split(";") if part.strip()]:
            match = re.match(r"-\s+(\S+)", item)
            if not match:
                raise ParseError("SPECIALNETS statement not read: %s" % item[:80])
            name = match.group(1)
            split = re.search(r"\+\s*(ROUTED|FIXED|COVER|SHIELD)\b", item)
            head = item if not split else item[:split.start()]
            if re.search(r"\+\s*(RECT|POLYGON|VIA)\b", head):
                raise ParseError("SPECIALNETS %s: shapes outside a routing statement are not read" % name)
            if not split:
                continue
            routing = item[split.start() + 1:]
            tail = NET_PROPERTIES.search(routing)
            if tail:
                routing = routing[:tail.start()]
            wiring["net"] = name
            for layer, x0, y0, x1, y1, what, taper in routing_shapes(routing, dbu, wiring):
                add(layer, (x0, y0, x1, y1), "supply", name, name, what)

    fills = re.search(r"^FILLS\s+\d+\s*;(.*?)^END FILLS", text, re.M | re.S)
    if fills and re.search(r"LAYER\s+met[45]\b", fills.group(1)):
        raise ParseError("FILLS on met4 or met5 are not read")

    # Macro and cell shapes, block pins
    pin_net = {}
    for name, net in nets.items():
        for owner, pin in net["connections"]:
            pin_net[(owner, pin)] = name
    for instance, (master, x, y, orient) in components.items():
        macro = macros.get(master)
        if macro is None:
            raise ParseError("component %s has master %s, which no LEF defines" % (instance, master))
        for pin, layer, x0, y0, x1, y1 in macro["pins"]:
            box = place_box((x0, y0, x1, y1), macro["origin"], macro["size"], x, y, orient)
            add(layer, box, "pin", "%s/%s" % (instance, pin), pin_net.get((instance, pin)), "pin")
        for layer, x0, y0, x1, y1 in macro["obstructions"]:
            box = place_box((x0, y0, x1, y1), macro["origin"], macro["size"], x, y, orient)
            add(layer, box, "obstruction", instance, None, "obstruction")
    for layer, x0, y0, x1, y1, name, net in block_pin_shapes:
        add(layer, (x0, y0, x1, y1), "pin", "PIN/%s" % name, net, "pin")

    # Pin access: the trunk report's boxes round each connected cell or port
    sizes = {name: macro["size"] for name, macro in macros.items()}
    access_boxes = {}
    for name in trunk_set:
        access_boxes[name] = pin_boxes(nets[name], components, pin_places, sizes, args.pin_reach)

    return {"layers": layers, "owners": owners, "grids": grids, "trunk_shapes": trunk_shapes,
            "trunk_set": trunk_set, "reported": set(reported), "with_rule": set(with_rule),
            "access_boxes": access_boxes, "required": required, "def": args.def_file}


def find_places(design, args):
    """Pairs of a trunk shape and a shape nearer than the rule allows, joined into places."""
    owners, grids, layers = design["owners"], design["grids"], design["layers"]
    pairs = []
    for index in design["trunk_shapes"]:
        layer, box, _, _, net, what, taper = owners[index]
        reach = args.spacing_factor * max(max(values) for _, values in layers[layer]["table"][1]) \
            if layers[layer]["table"] else design["required"][layer]
        for other in grids[layer].near(box, reach):
            _, other_box, kind, other_owner, other_net, other_what, _ = owners[other]
            if other_net == net:
                continue
            need = args.spacing_factor * table_spacing(layers[layer], box, other_box)
            distance = gap(box, other_box)
            if distance < need - 1e-6:
                marker = between(box, other_box)
                pairs.append({"net": net, "layer": layer, "kind": kind, "neighbour": other_net or other_owner,
                              "distance": distance, "need": need, "box": marker, "edge": clip(box, marker),
                              "shape": what, "taper": taper, "other": other_what})

    # Pairs of one trunk net and one neighbour whose markers touch are one
    # place. Two trunk nets side by side would give each place twice, so a
    # place between trunk nets counts from the net of the lower name only.
    groups = defaultdict(list)
    for pair in pairs:
        if pair["kind"] == "trunk" and pair["neighbour"] < pair["net"]:
            continue
        groups[(pair["net"], pair["layer"], pair["neighbour"])].append(pair)
    places = []
    for (net, _, _), members in groups.items():
        clusters = []
        for pair in members:
            merged = {"box": pair["box"], "pairs": [pair]}
            for cluster in [cluster for cluster in clusters if touches(cluster["box"], pair["box"])]:
                clusters.remove(cluster)
                merged["box"] = (min(merged["box"][0], cluster["box"][0]), min(merged["box"][1], cluster["box"][1]),
                                 max(merged["box"][2], cluster["box"][2]), max(merged["box"][3], cluster["box"][3]))
                merged["pairs"] += cluster["pairs"]
            clusters.append(merged)
        for cluster in clusters:
            nearest = min(cluster["pairs"],
                          key=lambda pair: (pair["distance"] - pair["need"], KINDS.index(pair["kind"])))
            box = cluster["box"]
            access = all(covered(pair["edge"], design["access_boxes"][net]) for pair in cluster["pairs"])
            place = dict(nearest)
            place.update({"x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2, "access": access,
                          "taper": all(pair["taper"] for pair in cluster["pairs"]), "pairs": len(cluster["pairs"])})
            places.append(place)
    places.sort(key=lambda place: (place["access"], place["layer"], place["kind"], place["x"], place["y"]))
    return places, pairs


def report(design, places, pairs, args):
    counts = defaultdict(int)
    for place in places:
        counts[(place["kind"], place["access"])] += 1
        counts[(place["layer"], place["kind"])] += 1
    beyond = sum(1 for place in places if not place["access"])
    only_rule = design["trunk_set"] - design["reported"]
    layers = args.layers
    lines = ["Trunk spacing of %s" % (args.name or design["def"])]
    lines.append("%d trunk nets: %d as the trunk report finds them, %d more that carry the trunk rule; "
                 "%d trunk shapes on %s"
                 % (len(design["trunk_set"]), len(design["reported"]), len(only_rule), len(design["trunk_shapes"]),
                    " and ".join(layers)))
    lines.append("required: %.0f times the LEF spacing of the two shapes (%s), edge to edge and Euclidean, since "
                 "the spacing tables have one parallel-run column of 0"
                 % (args.spacing_factor, ", ".join("%s %.2f um" % (layer, design["required"][layer])
                                                   for layer in layers)))
    lines.append("pin access: the trunk shape's edge at the place lies within %.1f um of cells or ports that the "
                 "trunk net connects" % args.pin_reach)
    lines.append("")
    lines.append("%-12s %10s %8s %8s   %s" % ("kind", "pin access", "beyond", "total",
                                              " ".join("%8s" % layer for layer in layers)))
    for kind in KINDS:
        lines.append("%-12s %10d %8d %8d   %s" % (
            kind, counts[(kind, True)], counts[(kind, False)], counts[(kind, True)] + counts[(kind, False)],
            " ".join("%8d" % counts[(layer, kind)] for layer in layers)))
    lines.append("%-12s %10d %8d %8d   %s" % (
        "total", len(places) - beyond, beyond, len(places),
        " ".join("%8d" % sum(counts[(layer, kind)] for kind in KINDS) for layer in layers)))
    tapered = sum(1 for place in places if place["taper"])
    lines.append("%d shape pairs in %d places; %d places on trunk wire or vias that the router wrote as TAPER"
                 % (len(pairs), len(places), tapered))
    lines.append("")
    lines.append("%-6s %-5s %-11s %-32s %9s %9s %6s %5s %-15s %-12s %s" % (
        "where", "layer", "kind", "trunk net", "x_um", "y_um", "gap", "need", "trunk shape", "neighbour", "name"))
    for place in places:
        shape = place["shape"] if place["shape"] in ("wire", "patch") else "via " + place["shape"]
        other = place["other"] if place["other"] in ("wire", "pin", "obstruction", "patch", "rect") else "via"
        lines.append("%-6s %-5s %-11s %-32s %9.3f %9.3f %6.3f %5.2f %-15s %-12s %s" % (
            "access" if place["access"] else "beyond", place["layer"], place["kind"], place["net"],
            place["x"], place["y"], place["distance"], place["need"],
            ("taper " if place["taper"] else "") + shape, other, place["neighbour"]))
    lines.append("")
    lines.append("%s: %d places nearer than twice the minimum spacing, %d of them beyond the pin access"
                 % ("FAIL" if beyond else "PASS", len(places), beyond))
    summary = lines[5:5 + len(KINDS) + 2] + [lines[-1]]
    return lines, summary, beyond


if __name__ == "__main__":
    main()
