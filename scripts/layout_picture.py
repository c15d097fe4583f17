#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG: SRAMs, cell density by unit and the clock trunk."""

import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np

ENGINE_COLOURS = [(64, 140, 255), (40, 200, 160), (180, 110, 255), (90, 200, 255)]
UNIT_STYLE = {
    "input": ("input", (255, 150, 30)),
    "delay": ("delay lines", (130, 220, 60)),
    "output": ("output", (255, 85, 130)),
    "registers": ("registers", (215, 175, 110)),
    "clock": ("clock buffers", (235, 235, 235)),
    "other": ("other", (120, 128, 140)),
}
NAMED_UNITS = {
    "u_input": "input",
    "u_delay_lines": "delay",
    "u_output": "output",
    "u_line_registers": "registers",
    "u_registers": "registers",
}
TRUNK_COLOUR = (255, 214, 10)
SPARE_COLOUR = (255, 60, 220)
MARK_COLOUR = (0, 255, 255)
SPARE_CLUSTER = re.compile(r"^(spare_.+_\d+)_(\w+?_\d+|tie)$")
BACKGROUND = (16, 18, 22)
DIE_FILL = (28, 31, 38)
DIE_EDGE = (150, 156, 166)
SRAM_FILL = (62, 67, 78)
SRAM_EDGE = (170, 176, 186)
TEXT = (225, 228, 234)
STRAP = (255, 255, 255)

TRUNK_NET = re.compile(r"clk_line_(root|feed|spine_\d+|rib_\w+|tap_\w+)$|clk_apb_tap$|clk_balance_\d+$")
TRUNK_MAIN = re.compile(r"clk_line_(root|feed|spine_\d+|rib_\w+)$")
TRUNK_CELL = re.compile(r"clk_(line|apb|balance)_\w+_buffer$")
TRUNK_MAIN_CELL = re.compile(r"clk_line_(root|feed|spine_\d+|rib_\w+)_buffer$")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "CORE ENDCAP"}
PHYSICAL_MASTER = re.compile(r"__(fill|decap|tap|diode|fakediode)")
SWAPPED_ORIENTATIONS = {"E", "W", "FE", "FW"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STRIPE = re.compile(r"(met\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")

# 5 x 7 glyphs, with two more rows below the baseline for descenders
FONT = {
    " ": ".....",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "[": ".###. .#... .#... .#... .#... .#... .###.",
    "]": ".###. ...#. ...#. ...#. ...#. ...#. .###.",
    "/": "....# ....# ...#. ..#.. .#... #.... #....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "=": "..... ..... ##### ..... ##### ..... .....",
    "%": "##..# ##..# ...#. ..#.. .#... #..## #..##",
    "*": "..... ..#.. #.#.# .###. #.#.# ..#.. .....",
    "<": "...#. ..#.. .#... #.... .#... ..#.. ...#.",
    ">": ".#... ..#.. ...#. ....# ...#. ..#.. .#...",
    "'": "..#.. ..#.. .#... ..... ..... ..... .....",
    "#": ".#.#. .#.#. ##### .#.#. ##### .#.#. .#.#.",
    "!": "..#.. ..#.. ..#.. ..#.. ..#.. ..... ..#..",
    "?": ".###. #...# ....# ...#. ..#.. ..... ..#..",
}
GLYPH_ROWS = 9
GLYPH_ADVANCE = 6
LINE_ADVANCE = 11


def glyph(character):
    rows = FONT.get(character, FONT["?"]).split()
    rows += ["....."] * (GLYPH_ROWS - len(rows))
    return np.array([[cell == "#" for cell in row] for row in rows], dtype=bool)


def read_lef(paths):
    """Master name to (class, width, height) in microns."""
    masters = {}
    for path in paths:
        name = kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, kind = words[1], "CORE"
            elif name and words[0] == "CLASS":
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name] = (kind, float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


class Layout:
    def __init__(self):
        self.design = ""
        self.units = 1000.0
        self.die = None
        self.components = []
        self.pins = []
        self.stripes = []
        self.connections = []
        self.net_names = []
        self.trunk_wires = {}
        self.trunk_connections = {}


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    net_name = None
    net_connecting = False
    net_use = None
    net_members = []
    net_routing = []
    for line in open(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue

        if section is None:
            if stripped.startswith("DESIGN "):
                layout.design = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                layout.units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("PINS "):
                section = "pins"
            elif stripped.startswith("SPECIALNETS "):
                section = "specialnets"
            elif stripped.startswith("NETS "):
                section = "nets"
            continue

        if stripped.startswith("END "):
            section = None
            statement = []
            continue

        if section == "components":
            statement.append(stripped)
            if stripped.endswith(";"):
                words = " ".join(statement).split()
                statement = []
                for status in ("PLACED", "FIXED", "FIRM"):
                    if status in words:
                        place = words.index(status)
                        layout.components.append((words[1], words[2], float(words[place + 2]),
                                                  float(words[place + 3]), words[place + 5]))
                        break

        elif section == "pins":
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                if placed and "USE SIGNAL" in text:
                    layout.pins.append((float(placed.group(1)), float(placed.group(2))))

        elif section == "specialnets":
            for match in STRIPE.finditer(stripped):
                layer, width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                layout.stripes.append((layer, float(width), float(x1), float(y1), float(x2), float(y2)))

        elif section == "nets":
            if stripped.startswith("- "):
                net_name = stripped.split()[1]
                net_connecting = True
                net_use = None
                net_members = []
                net_routing = []
                stripped = stripped[2 + len(net_name):]
            if net_connecting:
                head, plus, rest = stripped.partition("+")
                net_members.extend(CONNECTION.findall(head))
                if plus:
                    net_connecting = False
                    stripped = plus + rest
                else:
                    stripped = ""
            if stripped:
                use = re.search(r"\+ USE (\w+)", stripped)
                if use:
                    net_use = use.group(1)
                if TRUNK_NET.match(net_name.replace("\\", "")):
                    net_routing.append(stripped)
            if line.rstrip().endswith(";"):
                finish_net(layout, net_name, net_use, net_members, net_routing)
                net_connecting = False
    if layout.die is None or not layout.components:
        sys.exit("layout_picture: %s has no DIEAREA or no placed components" % path)
    return layout


def finish_net(layout, name, use, members, routing):
    plain = name.replace("\\", "")
    if TRUNK_NET.match(plain):
        layout.trunk_wires[plain] = route_segments(" ".join(routing))
        layout.trunk_connections[plain] = members
        return
    if use in ("CLOCK", "POWER", "GROUND", "SCAN", "RESET", "TIEOFF"):
        return
    cells = [component for component, _ in members if component != "PIN"]
    if len(cells) > 1:
        layout.connections.append(cells)
        layout.net_names.append(name)


def route_segments(text):
    """Layer and end points of every wire of a net's routing, vias and patches left out."""
    segments = []
    text = re.sub(r"RECT \([^)]*\)", " ", text)
    for part in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        previous = None
        for x_text, y_text in POINT.findall(part):
            x = previous[0] if x_text == "*" else float(x_text)
            y = previous[1] if y_text == "*" else float(y_text)
            if previous is not None and (x, y) != previous:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
    return segments


def unit_of(name):
    plain = name.replace("\\", "")
    if TRUNK_CELL.match(plain) or plain.startswith("clkbuf_"):
        return "clock"
    engine = re.match(r"gen_engine\[(\d+)\]\.", plain)
    if engine:
        return "engine%d" % int(engine.group(1))
    return NAMED_UNITS.get(plain.split(".")[0])


def spread_units(layout, cells, seeds, unit_keys, fanout_limit):
    """Unnamed cells take the unit that most of their neighbours on signal nets already have."""
    index = {name: position for position, name in enumerate(cells)}
    unit_index = {key: position for position, key in enumerate(unit_keys)}
    edge_cells = []
    edge_nets = []
    net_seed = []
    for members, name in zip(layout.connections, layout.net_names):
        if len(members) > fanout_limit:
            continue
        net = len(net_seed)
        net_seed.append(unit_index.get(unit_of(name), -1))
        for member in members:
            if member in index:
                edge_cells.append(index[member])
                edge_nets.append(net)
    labels = np.array([unit_index.get(seed, -1) for seed in seeds])
    if not edge_cells:
        return labels
    edge_cells = np.array(edge_cells)
    edge_nets = np.array(edge_nets)
    net_seed = np.array(net_seed)
    named_nets = net_seed >= 0
    clock = unit_index["clock"]

    while True:
        votes = np.zeros((len(net_seed), len(unit_keys)))
        votes[named_nets, net_seed[named_nets]] = 1.0
        known = labels[edge_cells] >= 0
        np.add.at(votes, (edge_nets[known], labels[edge_cells[known]]), 1.0)
        votes[:, clock] = 0.0
        scores = np.zeros((len(cells), len(unit_keys)))
        np.add.at(scores, edge_cells, votes[edge_nets])
        open_cells = (labels < 0) & (scores.max(axis=1) > 0)
        if not open_cells.any():
            return labels
        labels[open_cells] = scores[open_cells].argmax(axis=1)


class Canvas:
    def __init__(self, width, height, colour):
        self.pixels = np.empty((height, width, 3))
        self.pixels[:] = np.array(colour) / 255.0
        self.width = width
        self.height = height

    def rectangle(self, left, top, right, bottom, colour, alpha=1.0):
        left, right = sorted((int(round(left)), int(round(right))))
        top, bottom = sorted((int(round(top)), int(round(bottom))))
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, self.width), min(bottom, self.height)
        if right <= left or bottom <= top:
            return
        area = self.pixels[top:bottom, left:right]
        area *= 1.0 - alpha
        area += alpha * np.array(colour) / 255.0

    def frame(self, left, top, right, bottom, colour, thickness):
        self.rectangle(left, top, right, top + thickness, colour)
        self.rectangle(left, bottom - thickness, right, bottom, colour)
        self.rectangle(left, top, left + thickness, bottom, colour)
        self.rectangle(right - thickness, top, right, bottom, colour)

    def text(self, left, top, text, colour, size):
        for row, line in enumerate(text.split("\n")):
            for column, character in enumerate(line):
                mask = np.kron(glyph(character), np.ones((size, size), dtype=bool))
                x = int(left) + column * GLYPH_ADVANCE * size
                y = int(top) + row * LINE_ADVANCE * size
                height = min(mask.shape[0], self.height - y)
                width = min(mask.shape[1], self.width - x)
                if height > 0 and width > 0 and x >= 0 and y >= 0:
                    self.pixels[y:y + height, x:x + width][mask[:height, :width]] = np.array(colour) / 255.0

    def write_png(self, path):
        data = np.clip(np.round(self.pixels * 255.0), 0, 255).astype(np.uint8)
        rows = np.concatenate([np.zeros((self.height, 1), dtype=np.uint8),
                               data.reshape(self.height, self.width * 3)], axis=1)

        def chunk(kind, payload):
            body = kind + payload
            return struct.pack(">I", len(payload)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
            handle.write(chunk(b"IEND", b""))


def text_width(text, size):
    return max(len(line) for line in text.split("\n")) * GLYPH_ADVANCE * size - size


def box_blur(grid, radius, passes):
    for axis in (0, 1):
        for _ in range(passes):
            padded = np.concatenate([np.zeros_like(grid.take([0], axis=axis)).repeat(radius + 1, axis=axis),
                                     grid,
                                     np.zeros_like(grid.take([0], axis=axis)).repeat(radius, axis=axis)],
                                    axis=axis)
            total = np.cumsum(padded, axis=axis)
            upper = total.take(np.arange(2 * radius + 1, total.shape[axis]), axis=axis)
            lower = total.take(np.arange(0, total.shape[axis] - 2 * radius - 1), axis=axis)
            grid = (upper - lower) / (2 * radius + 1)
    return grid


def sram_label(name, style):
    unit = unit_of(name)
    owner = style[unit][0] if unit in style else name.replace("\\", "").split(".")[0]
    if len(owner) > 8:
        owner = owner.replace(" ", "\n")
    bank = re.search(r"u_bank(\d+)", name)
    return owner + ("\nbank %s" % bank.group(1) if bank else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--title", help="title line (default: design and DEF file name)")
    parser.add_argument("--mark", help="cells to mark (one name a line), such as the spares that an ECO put to use")
    parser.add_argument("--blur", type=float, default=12.0, help="smoothing radius of the cell density, um")
    parser.add_argument("--full-density", type=float, default=0.35,
                        help="cell area fraction drawn at full colour")
    parser.add_argument("--fanout-limit", type=int, default=40,
                        help="larger nets are ignored when unnamed cells are given a unit")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    layout = read_def(args.def_file)
    units = layout.units
    die_left, die_bottom, die_right, die_top = (value / units for value in layout.die)

    # Sort the components
    logic = []
    srams = []
    spares = {}
    marked = []
    wanted = set()
    if args.mark:
        wanted = {line.strip() for line in open(args.mark) if line.strip()}
    for name, master, x, y, orientation in layout.components:
        if master not in masters:
            sys.exit("layout_picture: no LEF size for %s" % master)
        kind, width, height = masters[master]
        if orientation in SWAPPED_ORIENTATIONS:
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        if name in wanted:
            marked.append(box)
        if kind.startswith("BLOCK"):
            srams.append((name, box))
        elif SPARE_CLUSTER.match(name):
            spares.setdefault(SPARE_CLUSTER.match(name).group(1), []).append(box)
        elif kind not in PHYSICAL_CLASSES and not PHYSICAL_MASTER.search(master):
            logic.append((name, box))
    engines = sorted({unit_of(name) for name, _ in logic} - set(UNIT_STYLE) - set(NAMED_UNITS.values()) - {None})
    unit_keys = engines + ["input", "delay", "output", "registers", "clock", "other"]
    labels = spread_units(layout, [name for name, _ in logic] + [name for name, _ in srams],
                          [unit_of(name) for name, _ in logic] + [unit_of(name) for name, _ in srams],
                          unit_keys, args.fanout_limit)[:len(logic)]
    labels[labels < 0] = unit_keys.index("other")
    style = dict(UNIT_STYLE)
    for number, key in enumerate(engines):
        style[key] = ("engine %s" % key[len("engine"):], ENGINE_COLOURS[number % len(ENGINE_COLOURS)])

    # Page geometry
    scale = args.width / 1600.0
    font = max(1, int(round(4 * scale)))
    small_font = max(1, int(round(3 * scale)))
    margin = int(round(24 * scale))
    title_height = LINE_ADVANCE * font + 2 * margin
    die_width = args.width - 2 * margin
    microns_per_pixel = (die_right - die_left) / die_width
    die_height = int(round((die_top - die_bottom) / microns_per_pixel))
    counts = np.bincount(labels, minlength=len(unit_keys))
    legend_entries = [(style[key][0], style[key][1], "cells") for key, count in zip(unit_keys, counts) if count]
    legend_entries.append(("SRAM", SRAM_FILL, "block"))
    if any(TRUNK_CELL.match(name.replace("\\", "")) for name, _ in logic):
        legend_entries.append(("clock trunk", TRUNK_COLOUR, "wire"))
    if spares:
        legend_entries.append(("spare cluster", SPARE_COLOUR, "wire"))
    if wanted:
        if len(marked) != len(wanted):
            sys.exit("layout_picture: %d of the %d cells to mark are not in the DEF" % (len(wanted) - len(marked), len(wanted)))
        legend_entries.append(("spare in use", MARK_COLOUR, "block"))
    scale_bar = 250
    legend_entries.append(("%d um" % scale_bar, TEXT, "scale"))
    legend_columns = 4
    legend_rows = -(-len(legend_entries) // legend_columns)
    legend_row_height = (LINE_ADVANCE + 3) * font
    height = title_height + die_height + margin + legend_rows * legend_row_height + margin
    canvas = Canvas(args.width, height, BACKGROUND)
    origin_x, origin_y = margin, title_height

    def to_x(x):
        return origin_x + (x - die_left) / microns_per_pixel

    def to_y(y):
        return origin_y + (die_top - y) / microns_per_pixel

    canvas.rectangle(origin_x, origin_y, origin_x + die_width, origin_y + die_height, DIE_FILL)

    # Cell density by unit
    boxes = np.array([box for _, box in logic])
    centre_x = np.clip(((boxes[:, 0] + boxes[:, 2]) / 2 - die_left) / microns_per_pixel, 0, die_width - 1).astype(int)
    centre_y = np.clip((die_top - (boxes[:, 1] + boxes[:, 3]) / 2) / microns_per_pixel, 0, die_height - 1).astype(int)
    areas = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
    density = np.zeros((len(unit_keys), die_height, die_width))
    np.add.at(density, (labels, centre_y, centre_x), areas / microns_per_pixel ** 2)
    radius = max(1, int(round(args.blur / microns_per_pixel / 2)))
    density = np.stack([box_blur(grid, radius, 3) for grid in density])
    total = density.sum(axis=0)
    colours = np.array([style[key][1] for key in unit_keys], dtype=float) / 255.0
    mixed = np.einsum("uyx,uc->yxc", density, colours) / np.maximum(total, 1e-12)[:, :, None]
    alpha = np.clip(total / args.full_density, 0.0, 1.0)[:, :, None] ** 0.6
    area = canvas.pixels[origin_y:origin_y + die_height, origin_x:origin_x + die_width]
    area[:] = area * (1.0 - alpha) + mixed * alpha

    # Power straps, faint
    for layer, width, x1, y1, x2, y2 in layout.stripes:
        if layer in ("met4", "met5"):
            half = max(0.5, width / units / microns_per_pixel / 2)
            canvas.rectangle(to_x(min(x1, x2) / units) - half, to_y(max(y1, y2) / units) - half,
                             to_x(max(x1, x2) / units) + half, to_y(min(y1, y2) / units) + half, STRAP, 0.08)

    # SRAMs
    edge = max(1, int(round(2 * scale)))
    for name, (left, bottom, right, top) in srams:
        canvas.rectangle(to_x(left), to_y(top), to_x(right), to_y(bottom), SRAM_FILL)
        canvas.frame(to_x(left), to_y(top), to_x(right), to_y(bottom), SRAM_EDGE, edge)
        label = sram_label(name, style)
        lines = label.count("\n") + 1
        canvas.text((to_x(left) + to_x(right) - text_width(label, font)) / 2,
                    (to_y(top) + to_y(bottom) - (lines * LINE_ADVANCE - 4) * font) / 2, label, TEXT, font)

    # Clock trunk
    thin = max(1, int(round(2 * scale)))
    thick = max(2, int(round(6 * scale)))
    cell_at = {name.replace("\\", ""): box for name, box in logic}
    routed = any(layout.trunk_wires.values())
    for main_pass in (False, True):
        for net, segments in sorted(layout.trunk_wires.items()):
            if bool(TRUNK_MAIN.match(net)) != main_pass:
                continue
            half = (thick if main_pass else thin) / 2
            strength = 1.0 if main_pass else 0.6
            for _, x1, y1, x2, y2 in segments:
                canvas.rectangle(to_x(min(x1, x2) / units) - half, to_y(max(y1, y2) / units) - half,
                                 to_x(max(x1, x2) / units) + half, to_y(min(y1, y2) / units) + half,
                                 TRUNK_COLOUR, strength)
            if routed or not main_pass:
                continue
            # unrouted: straight lines from the driver to each load
            ends = [cell_at.get(cell.replace("\\", "")) for cell, _ in layout.trunk_connections[net]]
            drivers = [cell_at.get(cell.replace("\\", "")) for cell, pin in layout.trunk_connections[net]
                       if pin in ("X", "Y")]
            if not drivers or drivers[0] is None:
                continue
            start_x, start_y = (drivers[0][0] + drivers[0][2]) / 2, (drivers[0][1] + drivers[0][3]) / 2
            for end in ends:
                if end is None:
                    continue
                end_x, end_y = (end[0] + end[2]) / 2, (end[1] + end[3]) / 2
                canvas.rectangle(to_x(min(start_x, end_x)) - thin / 2, to_y(start_y) - thin / 2,
                                 to_x(max(start_x, end_x)) + thin / 2, to_y(start_y) + thin / 2, TRUNK_COLOUR)
                canvas.rectangle(to_x(end_x) - thin / 2, to_y(max(start_y, end_y)) - thin / 2,
                                 to_x(end_x) + thin / 2, to_y(min(start_y, end_y)) + thin / 2, TRUNK_COLOUR)
    marker = max(3, int(round(10 * scale)))
    for name, (left, bottom, right, top) in logic:
        if TRUNK_MAIN_CELL.match(name.replace("\\", "")):
            x, y = to_x((left + right) / 2), to_y((bottom + top) / 2)
            canvas.rectangle(x - marker / 2, y - marker / 2, x + marker / 2, y + marker / 2, TRUNK_COLOUR)

    # Spare clusters, each a square frame about its cells
    for boxes in spares.values():
        x = to_x(sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes))
        y = to_y(sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))
        canvas.frame(x - marker, y - marker, x + marker, y + marker, SPARE_COLOUR, thin)

    # Marked cells, each a filled square
    for left, bottom, right, top in marked:
        x, y = to_x((left + right) / 2), to_y((bottom + top) / 2)
        canvas.rectangle(x - marker / 2, y - marker / 2, x + marker / 2, y + marker / 2, MARK_COLOUR)

    # Pins and die outline
    tick = max(2, int(round(6 * scale)))
    for x, y in layout.pins:
        px, py = to_x(x / units), to_y(y / units)
        canvas.rectangle(px - tick / 2, py - tick / 2, px + tick / 2, py + tick / 2, DIE_EDGE)
    canvas.frame(origin_x, origin_y, origin_x + die_width, origin_y + die_height, DIE_EDGE, edge)

    # Title
    title = args.title or "%s   %s   %.2f x %.2f um" % (layout.design, os.path.basename(args.def_file),
                                                      die_right - die_left, die_top - die_bottom)
    canvas.text(margin, margin, title, TEXT, font)

    # Legend
    legend_top = origin_y + die_height + margin
    column_width = die_width / legend_columns
    swatch = 7 * font
    for number, (label, colour, kind) in enumerate(legend_entries):
        x = margin + (number % legend_columns) * column_width
        y = legend_top + (number // legend_columns) * legend_row_height
        if kind == "scale":
            length = scale_bar / microns_per_pixel
            canvas.rectangle(x, y + swatch / 2 - thick / 2, x + length, y + swatch / 2 + thick / 2, colour)
            canvas.rectangle(x, y, x + edge, y + swatch, colour)
            canvas.rectangle(x + length - edge, y, x + length, y + swatch, colour)
            canvas.text(x + length + 3 * font, y, label, TEXT, font)
            continue
        if kind == "wire":
            canvas.rectangle(x, y + swatch / 2 - thick / 2, x + swatch, y + swatch / 2 + thick / 2, colour)
            canvas.rectangle(x + swatch / 2 - marker / 2, y + swatch / 2 - marker / 2,
                             x + swatch / 2 + marker / 2, y + swatch / 2 + marker / 2, colour)
        else:
            canvas.rectangle(x, y, x + swatch, y + swatch, colour)
            if kind == "block":
                canvas.frame(x, y, x + swatch, y + swatch, SRAM_EDGE, edge)
        canvas.text(x + swatch + 3 * font, y, label, TEXT, font)

    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    canvas.write_png(args.png)
    print("layout_picture: wrote %s (%d x %d), %d cells: %s" % (
        args.png, args.width, height, len(logic),
        ", ".join("%s %d" % (style[key][0], count) for key, count in zip(unit_keys, counts))))


if __name__ == "__main__":
    main()
