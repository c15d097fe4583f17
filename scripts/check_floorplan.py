#!/usr/bin/env python3
"""Hold a placed fec_decoder DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from collections import defaultdict

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
UTILIZATION = 0.46
ASPECT = 1.4
# Placement adds repair buffers; the clock tree and later repair take about
# nine more points, which must still leave room for routing.
PLACED_UTILIZATION_CEILING = 0.55
GCELL = 6.9
TOP_EDGE_ABOVE_GCELL = 0.8
DRIVER_REACH = 30.0
UNIT_SHARE = 0.9
LIMITED_PINS = re.compile(r"^(addr0|addr1|wmask0)\[\d+\]$")

EDGE_PORTS = {
    "west": [r"clk_line", r"rst_line_n", r"rx_data\[\d+\]", r"rx_slip", r"rx_lock"],
    "east": [r"dec_data\[\d+\]", r"dec_valid", r"dec_sof"],
    "south": [r"clk_apb", r"rst_apb_n", r"apb_\w+(\[\d+\])?"],
    "north": [r"test_mode", r"scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]"],
}
EDGE_LAYER = {"west": "met3", "east": "met3", "south": "met2", "north": "met2"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
ROUTING_LAYERS = {"MIN_ROUTING_LAYER": "met1", "MAX_ROUTING_LAYER": "met5",
                  "IO_PLACER_H": "met3", "IO_PLACER_V": "met2"}
SCAN_TWIN = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w+_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(e)?df\w+_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
# Delay cells pass a signal on too: hold repair and clock balancing add them
# after placement, and the routed design is checked with the same rules.
BUFFER = re.compile(r"^sky130_fd_sc_hd__((clk)?buf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(clkinv|inv|bufinv)_\d+$")
FILL = re.compile(r"^sky130_fd_sc_hd__(fill|decap|fakediode)_\d+$")
DIODE = re.compile(r"^sky130_fd_sc_hd__diode_\d+$")
TIE = "sky130_fd_sc_hd__conb_1"
# A spare cluster may stand this far from its planned site, and every
# register must have flip-flops of its own clock and reset kind this near.
# Spare clock gates are reported against their own, longer reach.
SPARE_DRIFT = 40.0
SPARE_REACH = 250.0
SPARE_GATE_REACH = 400.0
# Reset kind of a flip-flop, from the letter after "df" in its master
RESET_KIND = {"x": "plain", "r": "reset", "s": "set", "b": "set and reset"}
REVISION_TIE = "u_registers.u_revision_tie_%d"
REVISION_BITS = 8


class Lef:
    def __init__(self, paths):
        self.masters = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        master = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = {"class": "CORE", "pins": {}, "size": (0.0, 0.0)}
                self.masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == name and pin is None:
                master = None
            elif key == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif key == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
                pin_name = words[1]
            elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin_name:
                pin = None
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                pin["rects"].append((layer, [float(v) for v in words[1:5]]))
            elif key == "OBS":
                pin = None


def transform(orient, width, height, x, y):
    """A point of a master placed with its lower-left corner at the origin."""
    return {
        "N": (x, y), "S": (width - x, height - y),
        "E": (y, width - x), "W": (height - y, x),
        "FN": (width - x, y), "FS": (x, height - y),
        "FE": (y, x), "FW": (height - y, width - x),
    }[orient]


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = []
        self.regions = {}
        self.groups = {}
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    self.die = [v / self.units for v in numbers[:4]]
                elif words[0] == "ROW":
                    self.rows.append((float(words[3]) / self.units, float(words[4]) / self.units,
                                      int(words[7]) * float(words[11]) / self.units))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-" and statement:
                self.statement(section, statement)
                statement = []
            statement.extend(words)
            if words[-1] == ";":
                self.statement(section, statement)
                statement = []

    def statement(self, section, words):
        if not words or words[0] != "-":
            return
        name = words[1].replace("\\", "")
        text = " ".join(words)
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
            self.components[name] = {
                "master": words[2],
                "placed": match is not None,
                "status": match.group(1) if match else None,
                "x": int(match.group(2)) / self.units if match else None,
                "y": int(match.group(3)) / self.units if match else None,
                "orient": match.group(4) if match else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            net = re.search(r"\+ NET (\S+)", text)
            self.pins[name] = {
                "net": net.group(1).replace("\\", "") if net else None,
                "special": "+ SPECIAL" in text,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
            }
        elif section == "NETS":
            connections = re.findall(r"\( (\S+) (\S+) \)", text)
            self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        elif section == "SPECIALNETS":
            # Via stacks leave small fills on the layers between; only wires count.
            for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text):
                layer, width, shape, x0, y0, x1, y1 = match.groups()
                if shape == "DRCFILL":
                    continue
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                self.special.append((name, layer, int(width) / self.units,
                                     int(x0) / self.units, int(y0) / self.units,
                                     int(x1) / self.units, int(y1) / self.units))
        elif section == "REGIONS":
            box = [int(v) / self.units for v in re.findall(r"\( (-?\d+) (-?\d+) \)", text)[0] +
                   re.findall(r"\( (-?\d+) (-?\d+) \)", text)[1]]
            self.regions[name] = box
        elif section == "GROUPS":
            region = re.search(r"\+ REGION (\S+)", text)
            members = [word.replace("\\", "") for word in words[2:] if word not in ("+", ";")]
            members = members[:members.index("REGION")] if "REGION" in members else members
            self.groups[name] = {"region": region.group(1) if region else None, "members": members}


class Checker:
    """Items and their verdicts, with the misses that the pending list allows.

    A row of the list names an item of one layout, floorplan.LAYOUT.ITEM,
    and gives the item's figure in um where it measures one. The item still
    runs; it is printed as MISS while it fails within that figure, and fails
    when it fails beyond it, or when it passes and the row is still there.
    """

    def __init__(self, listed):
        self.listed = listed
        self.failures = []
        self.misses = []

    def report(self, check, faults, summary, figure=None):
        row = self.listed.pop(check, None)
        if faults and row is not None and (figure is None or figure < row["figure"] + 0.5):
            verdict = "MISS"
            self.misses.append(check)
            summary += "; listed at %g um in %s" % (row["figure"], row["file"]) if figure is not None \
                else "; listed in %s" % row["file"]
        elif faults:
            verdict = "FAIL"
            self.failures.append(check)
            if row is not None:
                summary += "; beyond the %g um listed in %s" % (row["figure"], row["file"])
        elif row is not None:
            verdict = "FAIL"
            self.failures.append(check)
            summary += "; passes, but %s still lists it: remove the row %s" % (row["file"], row["key"])
        else:
            verdict = "PASS"
        print("%s %-12s %s" % (verdict, check, summary))
        for fault in faults[:10]:
            print("     %s" % fault)
        if len(faults) > 10:
            print("     ... and %d more" % (len(faults) - 10))

    def finish(self):
        for check, row in sorted(self.listed.items()):
            print("FAIL %-12s %s lists %s, which this check does not have" % (check, row["file"], row["key"]))
            self.failures.append(check)
        if self.failures:
            print("check_floorplan: %d checks failed (%s)" % (len(self.failures), ", ".join(self.failures)))
            sys.exit(1)
        if self.misses:
            print("check_floorplan: all checks passed but the listed %s" % ", ".join(self.misses))
        else:
            print("check_floorplan: all checks passed")


LAYOUTS = ("placed", "final")
FIGURE = re.compile(r"(\d+(?:\.\d+)?) um\b")


def listed_misses(path, layout):
    """Rows of the pending list for this check on this layout, by item."""
    listed = {}
    if path is None:
        return listed
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or not words[0].startswith("floorplan."):
            continue
        key = words[0]
        parts = key.split(".", 2)
        figure = FIGURE.search(words[1]) if len(words) > 1 else None
        if len(parts) != 3 or parts[1] not in LAYOUTS:
            sys.exit("check_floorplan: %s:%d: %s names no layout of %s" % (path, number, key, ", ".join(LAYOUTS)))
        if parts[2].startswith("reach.") and figure is None:
            sys.exit("check_floorplan: %s:%d: %s gives no figure in um" % (path, number, key))
        if parts[1] == layout:
            listed[parts[2]] = {"key": key, "file": path,
                                "figure": float(figure.group(1)) if figure else None}
    return listed


def reset_kind(master):
    match = re.search(r"__s?e?df([xrsb])", master)
    return RESET_KIND[match.group(1)] if match else None


def master_area(lef, master):
    width, height = lef.masters[master]["size"]
    return width * height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the flow")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--final", action="store_true",
                        help="the routed DEF: no ceiling on the utilization after placement")
    parser.add_argument("--revision", type=lambda text: int(text, 0),
                        help="the value that the revision ties must give")
    parser.add_argument("--used", help="spares that an ECO has put to use, one name a line")
    parser.add_argument("--pending", help="the pending list, whose floorplan rows are this check's listed misses")
    args = parser.parse_args()

    lef = Lef(args.lef)
    design = Def(args.def_file)
    plan = json.load(open(args.floorplan))
    check = Checker(listed_misses(args.pending, "final" if args.final else "placed"))
    if design.die is None or not design.rows or not design.components:
        sys.exit("check_floorplan: %s lacks a die, rows or components" % args.def_file)
    unknown = sorted({c["master"] for c in design.components.values()} - set(lef.masters))
    if unknown:
        sys.exit("check_floorplan: no LEF for %s" % ", ".join(unknown))

    die_x0, die_y0, die_x1, die_y1 = design.die
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    core = [min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[0] + r[2] for r in design.rows), max(r[1] for r in design.rows) + 2.72]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo_x, halo_y = plan["halo"]

    macros = {n: c for n, c in design.components.items() if c["master"] == SRAM}
    cells = {n: c for n, c in design.components.items() if c["master"] != SRAM}

    def box(component):
        width, height = lef.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def pin_centre(inst, pin):
        component = design.components[inst]
        master = lef.masters[component["master"]]
        width, height = master["size"]
        layer, rect = master["pins"][pin]["rects"][0]
        px, py = transform(component["orient"], width, height, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        return component["x"] + px, component["y"] + py

    # Outline and utilization
    faults = []
    if abs(die_width / die_height - ASPECT) > 0.005:
        faults.append("die %.2f x %.2f um is %.3f:1, not %.1f:1" % (die_width, die_height, die_width / die_height, ASPECT))
    if [round(v, 3) for v in design.die] != [round(v, 3) for v in plan["die"]]:
        faults.append("die %s differs from the floorplan's %s" % (design.die, plan["die"]))
    planned = (plan["cell_area_um2"] + plan["macro_area_um2"]) / core_area
    if abs(planned - UTILIZATION) > 0.005:
        faults.append("netlist with scan fills %.2f%% of the core, not %.0f%%" % (100 * planned, 100 * UTILIZATION))
    spare_names = {cell[0] for cluster in plan.get("spares", []) for cell in cluster["cells"]}
    counted = {n: c for n, c in design.components.items()
               if not FILL.match(c["master"]) and "SPACER" not in lef.masters[c["master"]]["class"]}
    placed_area = sum(master_area(lef, c["master"]) for c in counted.values())
    spare_area = sum(master_area(lef, c["master"]) for n, c in counted.items() if n in spare_names)
    placed = placed_area / core_area
    without_spares = (placed_area - spare_area) / core_area
    if placed > PLACED_UTILIZATION_CEILING and not args.final:
        faults.append("placed design fills %.2f%% of the core, over %.0f%%" % (100 * placed, 100 * PLACED_UTILIZATION_CEILING))
    check.report("utilization", faults, "die %.1f x %.1f um, netlist with scan %.2f%% (%.2f%% with spares),"
                 " %s %.2f%% with spares and %.2f%% without (taps included, fill left out)"
                 % (die_width, die_height, 100 * planned, 100 * (planned + plan.get("spare_area_um2", 0) / core_area),
                    "final" if args.final else "placed", 100 * placed, 100 * without_spares))

    # Macros: count, orientation, columns, banks, gcell rule, port faces
    faults = []
    engines = plan["engines"]
    slots = {}
    for name, component in macros.items():
        match = re.search(r"gen_engine\D*(\d+)\D.*u_bank([01])", name)
        delay = re.search(r"u_delay_lines\W.*u_bank([01])", name)
        if match:
            slots[(int(match.group(1)), int(match.group(2)))] = name
        elif delay:
            slots[(engines, int(delay.group(1)))] = name
        else:
            faults.append("%s belongs to no engine or delay line" % name)
        if component["orient"] != "E":
            faults.append("%s is %s, not turned to R270 (E)" % (name, component["orient"]))
        if component["status"] != "FIXED":
            faults.append("%s is not fixed" % name)
    if len(macros) != 2 * (engines + 1) or len(slots) != len(macros):
        faults.append("%d SRAMs in %d slots for %d engines" % (len(macros), len(slots), engines))
    for column in range(engines + 1):
        pair = [slots.get((column, bank)) for bank in (0, 1)]
        if None in pair:
            faults.append("column %d lacks a bank" % column)
            continue
        north, south = (box(design.components[n]) for n in pair)
        if north[1] <= south[3]:
            faults.append("column %d: bank 0 is not north of bank 1" % column)
        if abs(north[0] - south[0]) > 0.01:
            faults.append("column %d: banks are not stacked" % column)
        if column > 0 and (column - 1, 0) in slots:
            previous = box(design.components[slots[(column - 1, 0)]])
            if previous[2] >= north[0]:
                faults.append("column %d is not east of column %d" % (column, column - 1))
    for bank in (0, 1):
        heights = {round(box(design.components[n])[1], 3) for (c, b), n in slots.items() if b == bank}
        if len(heights) > 1:
            faults.append("bank %d SRAMs stand at different heights %s" % (bank, sorted(heights)))
    for name, component in macros.items():
        top = box(component)[3]
        above = (top - die_y0) % GCELL
        if abs(above - TOP_EDGE_ABOVE_GCELL) > 0.05:
            faults.append("%s: top edge %.3f um lies %.2f um above a gcell line, not %.1f"
                          % (name, top, above, TOP_EDGE_ABOVE_GCELL))
        left, _, right, _ = box(component)
        port0 = [pin_centre(name, "dout0[%d]" % bit)[0] for bit in range(32)]
        port1 = [pin_centre(name, "dout1[%d]" % bit)[0] for bit in range(32)]
        if max(port0) > left + 1 or min(port1) < right - 1:
            faults.append("%s: port 0 does not face west or port 1 east" % name)
    check.report("macros", faults, "%d SRAMs in %d columns, R270, port 0 west" % (len(macros), engines + 1))

    # Keep-outs: SRAM halos, final drivers in their fences beside their pins
    faults = []
    macro_boxes = {n: box(c) for n, c in macros.items()}
    for name, component in cells.items():
        if not component["placed"]:
            faults.append("%s is not placed" % name)
            continue
        x0, y0, x1, y1 = box(component)
        if x0 < core[0] - 0.001 or y0 < core[1] - 0.001 or x1 > core[2] + 0.001 or y1 > core[3] + 0.001:
            faults.append("%s lies outside the core" % name)
        for macro, (mx0, my0, mx1, my1) in macro_boxes.items():
            if x0 < mx1 + halo_x and x1 > mx0 - halo_x and y0 < my1 + halo_y and y1 > my0 - halo_y:
                faults.append("%s lies within the halo of %s" % (name, macro))
    fenced = {}
    for group in design.groups.values():
        for member in group["members"]:
            fenced[member] = group["region"]
    drivers = 0
    worst_reach = 0.0
    for net, connections in design.nets.items():
        sram_pins = [(i, p) for i, p in connections if i in macros and LIMITED_PINS.match(p)]
        if not sram_pins:
            continue
        sources = [(i, p) for i, p in connections
                   if i in design.components and i not in macros
                   and lef.masters[design.components[i]["master"]]["pins"][p]["direction"] == "OUTPUT"]
        for inst, pin in sources:
            master = design.components[inst]["master"]
            if "conb" in master:
                continue
            if "inv_16" not in master:
                faults.append("%s/%s is driven by %s, not a 16x inverter" % (sram_pins[0][0], sram_pins[0][1], master))
                continue
            drivers += 1
            region = fenced.get(inst)
            x0, y0, x1, y1 = box(design.components[inst])
            if region is None or region not in design.regions:
                faults.append("%s is in no fence" % inst)
            else:
                rx0, ry0, rx1, ry1 = design.regions[region]
                if x0 < rx0 - 0.001 or y0 < ry0 - 0.001 or x1 > rx1 + 0.001 or y1 > ry1 + 0.001:
                    faults.append("%s lies outside its fence %s" % (inst, region))
            for sram, sram_pin in sram_pins:
                px, py = pin_centre(sram, sram_pin)
                reach = abs((x0 + x1) / 2 - px) + abs((y0 + y1) / 2 - py)
                worst_reach = max(worst_reach, reach)
                if reach > DRIVER_REACH:
                    faults.append("%s is %.1f um from %s/%s" % (inst, reach, sram, sram_pin))
    check.report("keep-outs", faults, "halo %.0f/%.0f um kept, %d final SRAM drivers fenced, farthest %.1f um from its pin"
                 % (halo_x, halo_y, drivers, worst_reach))

    # Channels between the columns, west to east
    spans = sorted({(round(b[0], 3), round(b[2], 3)) for b in macro_boxes.values()})
    channels = []
    left = core[0]
    for low, high in spans:
        if low > left:
            channels.append((left, low))
        left = max(left, high)
    channels.append((left, core[2]))
    # the channel nearest the middle of the die; within 5 um the west one
    middle = (die_x0 + die_x1) / 2
    nearest = min(abs((c[0] + c[1]) / 2 - middle) for c in channels)
    centre = min(c for c in channels if abs((c[0] + c[1]) / 2 - middle) <= nearest + 5)

    # Pin sides
    faults = []
    placed_ports = {n: p for n, p in design.pins.items() if not p["special"]}
    for name, pin in placed_ports.items():
        edges = [edge for edge, patterns in EDGE_PORTS.items() if any(re.fullmatch(p, name) for p in patterns)]
        if len(edges) != 1:
            faults.append("%s belongs to %d pin groups" % (name, len(edges)))
            continue
        edge = edges[0]
        if pin["x"] is None:
            faults.append("%s is not placed" % name)
            continue
        actual = {die_x0: "west", die_x1: "east", die_y0: "south", die_y1: "north"}
        side = ("west" if abs(pin["x"] - die_x0) < 1 else "east" if abs(pin["x"] - die_x1) < 1
                else "south" if abs(pin["y"] - die_y0) < 1 else "north" if abs(pin["y"] - die_y1) < 1 else None)
        if side != edge:
            faults.append("%s is on the %s edge, not the %s" % (name, side, edge))
        if pin["layer"] != EDGE_LAYER[edge]:
            faults.append("%s is on %s, not %s" % (name, pin["layer"], EDGE_LAYER[edge]))
        if edge in ("west", "east") and abs(pin["y"] - (die_y0 + die_y1) / 2) > 100:
            faults.append("%s is %.0f um from the middle of its edge" % (name, pin["y"] - (die_y0 + die_y1) / 2))
        if edge in ("south", "north") and not centre[0] <= pin["x"] <= centre[1]:
            faults.append("%s at x %.1f lies outside the middle channel %.1f to %.1f" % (name, pin["x"], *centre))
    check.report("pin sides", faults, "%d ports, APB and test pins over the channel %.0f to %.0f um"
                 % (len(placed_ports), centre[0], centre[1]))

    # Scan: full scan, 16 chains, one clock each, scan_en on every test input
    faults = []
    loads = defaultdict(list)
    driver = {}
    port_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net
                continue
            if inst not in design.components:
                continue
            direction = lef.masters[design.components[inst]["master"]]["pins"][pin]["direction"]
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def fanout(net):
        """Loads of a net through buffers and inverters, with the inversion on the way."""
        found, stack, seen = [], [(net, False)], set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = design.components[inst]["master"]
                if BUFFER.match(master) or INVERTER.match(master):
                    out = pin_net.get((inst, "X" if BUFFER.match(master) else "Y"))
                    if out:
                        stack.append((out, inverted != bool(INVERTER.match(master))))
                else:
                    found.append((inst, pin, inverted))
            for port, port_of in port_net.items():
                if port_of == current:
                    found.append(("PIN", port, inverted))
        return found

    def source(net):
        """Driver of a net back through buffers and inverters, and whether it is inverted."""
        inverted = False
        while net in driver:
            inst, pin = driver[net]
            master = design.components[inst]["master"]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return inst, pin, inverted
            inverted = inverted != bool(INVERTER.match(master))
            net = pin_net.get((inst, "A"))
        for port, port_of in port_net.items():
            if port_of == net:
                return "PIN", port, inverted
        return None

    def clock_root(inst):
        master = lef.masters[design.components[inst]["master"]]
        pin = "CLK" if "CLK" in master["pins"] else "CLK_N"
        net = pin_net.get((inst, pin))
        for _ in range(20):
            origin = source(net) if net else None
            if origin is None:
                return None
            if origin[0] == "PIN":
                return origin[1]
            if not CLOCK_GATE.match(design.components[origin[0]]["master"]):
                return None
            net = pin_net.get((origin[0], "CLK"))
        return None

    flops = {n for n, c in cells.items() if SCAN_TWIN.match(c["master"])}
    plain = [n for n, c in cells.items() if PLAIN_FLOP.match(c["master"])]
    for name in plain:
        faults.append("%s is a plain %s" % (name, cells[name]["master"]))
    chain_ports = sorted((p for p in placed_ports if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    on_chain = set()
    lengths = []
    clocks = defaultdict(int)
    for port in chain_ports:
        index = port[8:-1]
        net = port_net.get(port)
        chain = []
        for _ in range(len(flops) + 1):
            reached = fanout(net)
            nexts = [(i, inverted) for i, p, inverted in reached if p == "SCD" and i in flops]
            ends = [inverted for i, p, inverted in reached if i == "PIN" and p == "scan_out[%s]" % index]
            if ends and not nexts:
                if ends[0]:
                    faults.append("chain %s: scan_out is inverted" % index)
                break
            if len(nexts) != 1:
                faults.append("chain %s: %d scan inputs after %s" % (index, len(nexts), chain[-1] if chain else port))
                break
            flop, inverted = nexts[0]
            if inverted:
                faults.append("chain %s: scan data inverted into %s" % (index, flop))
            if flop in on_chain:
                faults.append("chain %s: %s is on two chains" % (index, flop))
                break
            on_chain.add(flop)
            chain.append(flop)
            net = pin_net.get((flop, "Q"))
        roots = {clock_root(flop) for flop in chain}
        if len(roots) != 1 or None in roots:
            faults.append("chain %s holds flops of clocks %s" % (index, sorted(map(str, roots))))
        else:
            clocks[roots.pop()] += 1
        lengths.append(len(chain))
    for name in sorted(flops - on_chain)[:20]:
        faults.append("%s is on no chain" % name)
    if len(chain_ports) != 16:
        faults.append("%d chains, not 16" % len(chain_ports))
    enable = port_net.get("scan_en")
    for name, component in cells.items():
        if SCAN_TWIN.match(component["master"]) or CLOCK_GATE.match(component["master"]):
            if component["master"].startswith("sky130_fd_sc_hd__dlclkp"):
                faults.append("%s is a clock gate without a test input" % name)
                continue
            origin = source(pin_net.get((name, "SCE")))
            if origin != ("PIN", "scan_en", False):
                faults.append("%s test input comes from %s, not scan_en" % (name, origin))
    check.report("chains", faults, "%d chains of %d to %d flops, %s, %d scan flops"
                 % (len(chain_ports), min(lengths or [0]), max(lengths or [0]),
                    ", ".join("%d on %s" % (n, c) for c, n in sorted(clocks.items())), len(flops)))

    # Routing layers of the flow and of the supply grid, and the SRAM straps
    faults = []
    settings = {}
    for line in open(args.config):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key, value in ROUTING_LAYERS.items():
        if settings.get(key) != value:
            faults.append("%s is %s, not %s" % (key, settings.get(key), value))
    layers = {layer for _, layer, *_ in design.special if layer.startswith("met")}
    if layers - SUPPLY_LAYERS:
        faults.append("supply wires on %s" % ", ".join(sorted(layers - SUPPLY_LAYERS)))
    straps = [s for s in design.special if s[1] == "met5" and s[2] > 0 and s[4] == s[6]]
    covered = 0
    for name, component in macros.items():
        master = lef.masters[SRAM]
        width, height = master["size"]
        for supply, net in (("vccd1", "VDD"), ("vssd1", "VSS")):
            for layer, rect in master["pins"][supply]["rects"]:
                if layer != "met4":
                    continue
                xa, ya = transform(component["orient"], width, height, rect[0], rect[1])
                xb, yb = transform(component["orient"], width, height, rect[2], rect[3])
                low, high = component["y"] + min(ya, yb), component["y"] + max(ya, yb)
                left, right = component["x"] + min(xa, xb), component["x"] + max(xa, xb)
                match = [s for s in straps if s[0] == net and abs(s[4] - s[2] / 2 - low) < 0.01
                         and abs(s[4] + s[2] / 2 - high) < 0.01 and min(s[3], s[5]) <= left and max(s[3], s[5]) >= right]
                if match:
                    covered += 1
                else:
                    faults.append("%s %s bar at y %.2f to %.2f has no met5 strap over it" % (name, supply, low, high))
    check.report("layers", faults, "signals met1 to met5, pins met2/met3, grid on %s, %d SRAM bars strapped"
                 % ("/".join(sorted(layers)), covered))

    # Units beside their macros
    # A unit may use the band between the banks of the columns it faces, so
    # the input stage reaches over the first column and the output stage
    # over the last.
    faults = []
    columns = sorted(spans)
    units = {}
    for k in range(engines):
        west = columns[k - 1][1] if k > 0 else core[0]
        east = columns[k + 1][0] if k + 1 < len(columns) else core[2]
        units["gen_engine[%d]" % k] = (r"gen_engine\[%d\]\.u_engine\." % k, west, east)
    units["u_delay_lines"] = (r"u_delay_lines\.", columns[engines - 1][1], core[2])
    units["u_input"] = (r"u_input\.", core[0], columns[0][1])
    units["u_output"] = (r"u_output\.", columns[engines][0], core[2])
    units["u_registers"] = (r"u_registers\.", centre[0], centre[1])
    shares = []
    for unit, (pattern, west, east) in units.items():
        members = [c for n, c in cells.items() if re.match(pattern, n) and c["placed"]]
        if not members:
            faults.append("%s has no named cells" % unit)
            continue
        inside = sum(1 for c in members if west - 1 <= (box(c)[0] + box(c)[2]) / 2 <= east + 1)
        share = inside / len(members)
        shares.append("%s %.0f%%" % (unit, 100 * share))
        if share < UNIT_SHARE:
            faults.append("%s: %.0f%% of its %d named cells lie between %.0f and %.0f um"
                          % (unit, 100 * share, len(members), west, east))
    check.report("units", faults, ", ".join(shares))

    # Spare cells: every planned one in place, inputs tied, outputs unloaded
    # A spare flip-flop is on a scan chain, so its output may feed the next
    # scan input. Its clock and scan enable are those of any register.
    faults = []
    used = set(open(args.used).read().split()) if args.used else set()
    unknown = sorted(used - spare_names)
    if unknown:
        faults.append("%s is used but no planned spare" % unknown[0])
    centres = []
    kinds = defaultdict(int)
    worst_drift = 0.0
    for cluster in plan.get("spares", []):
        tie_name = "spare_%s_tie" % cluster["name"]
        members = {name for name, _ in cluster["cells"]}
        xs, ys = [], []
        offers = set()
        for name, master in cluster["cells"]:
            component = design.components.get(name)
            if component is None:
                faults.append("%s is missing" % name)
                continue
            if component["master"] != master:
                faults.append("%s is a %s, not a %s" % (name, component["master"], master))
                continue
            kinds[master.replace("sky130_fd_sc_hd__", "")] += 1
            if not component["placed"]:
                faults.append("%s is not placed" % name)
                continue
            x0, y0, x1, y1 = box(component)
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
            pins = lef.masters[master]["pins"]
            if name in used:
                continue
            if SCAN_TWIN.match(master):
                offers.add(reset_kind(master))
            elif CLOCK_GATE.match(master):
                offers.add("gate")
            if name == tie_name:
                for pin in ("HI", "LO"):
                    strangers = sorted({i for i, p in loads.get(pin_net.get((name, pin)), []) if i not in members | used})
                    if strangers:
                        faults.append("%s/%s drives %s outside its cluster" % (name, pin, strangers[0]))
                continue
            for pin, shape in pins.items():
                if shape["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if shape["direction"] == "OUTPUT":
                    reached = fanout(net) if net else []
                    # An antenna diode that the router put on a scan link is no load.
                    reached = [(i, p, inverted) for i, p, inverted in reached
                               if i == "PIN" or not DIODE.match(design.components[i]["master"])]
                    extra = [(i, p) for i, p, _ in reached
                             if not (p == "SCD" and i in flops) and not (i == "PIN" and p.startswith("scan_out["))]
                    if extra or (reached and not SCAN_TWIN.match(master)):
                        faults.append("%s/%s drives %s/%s" % (name, pin, *(extra or [(reached[0][0], reached[0][1])])[0]))
                elif pin in ("CLK", "SCD"):
                    continue
                elif pin == "SCE":
                    if source(net) != ("PIN", "scan_en", False) if net else True:
                        faults.append("%s/SCE does not come from scan_en" % name)
                elif driver.get(net) != (tie_name, "HI" if pin in ("RESET_B", "SET_B") else "LO"):
                    faults.append("%s/%s is not tied %s by %s" % (name, pin, "high" if pin in ("RESET_B", "SET_B") else "low", tie_name))
            if "CLK" in pins and clock_root(name) != cluster["clock"]:
                faults.append("%s is clocked by %s, not %s" % (name, clock_root(name), cluster["clock"]))
        if xs:
            cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
            drift = abs(cx - cluster["site"][0]) + abs(cy - cluster["site"][1])
            worst_drift = max(worst_drift, drift)
            if drift > SPARE_DRIFT:
                faults.append("cluster %s stands %.0f um from its site" % (cluster["name"], drift))
            centres.append((cluster["name"], cluster["clock"], cx, cy, offers))
    if not plan.get("spares"):
        faults.append("the floorplan plans no spare cells")

    # Reach by kind: a spare flip-flop of the register's clock and reset kind
    # near every register, and the nearest spare clock gate of its clock
    reach = {}
    far = defaultdict(list)
    gated = {clock for _, clock, _, _, offers in centres if "gate" in offers}
    gate_reach = (0.0, None)
    beyond_gate = 0
    gate_sinks = 0
    for name in sorted(flops - spare_names):
        root = clock_root(name)
        kind = reset_kind(cells[name]["master"])
        x0, y0, x1, y1 = box(cells[name])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        near = [abs(cx - x) + abs(cy - y) for _, clock, cx, cy, offers in centres if clock == root and kind in offers]
        distance = min(near) if near else float("inf")
        if distance >= reach.get(kind, (-1.0, None))[0]:
            reach[kind] = (distance, name)
        if distance > SPARE_REACH:
            far[kind].append("%s (%s, %s) is %.0f um from a spare flip-flop of its clock and kind"
                             % (name, root, kind, distance))
        if root in gated:
            gate_sinks += 1
            distance = min(abs(cx - x) + abs(cy - y) for _, clock, cx, cy, offers in centres
                           if clock == root and "gate" in offers)
            gate_reach = max(gate_reach, (distance, name))
            beyond_gate += distance > SPARE_GATE_REACH
    check.report("spares", faults, "%d of %d planned in %d clusters (%s), %d in use, within %.0f um of their sites;"
                 " farthest register of a gated clock from a spare clock gate %.0f um (%s),"
                 " %d of %d beyond %.0f um"
                 % (sum(kinds.values()), len(spare_names), len(plan.get("spares", [])),
                    ", ".join("%d %s" % (n, k) for k, n in sorted(kinds.items())), len(used), worst_drift,
                    gate_reach[0], gate_reach[1], beyond_gate, gate_sinks, SPARE_GATE_REACH))
    for kind, (distance, name) in sorted(reach.items()):
        check.report("reach." + kind.replace(" ", "-"), far[kind],
                     "farthest register from a spare flip-flop of its clock and kind %.0f um (%s), limit %.0f um"
                     % (distance, name, SPARE_REACH), figure=distance)

    # Revision ties: each named tie in place, driving one net of its own
    faults = []
    value = 0
    for bit in range(REVISION_BITS):
        name = REVISION_TIE % bit
        component = design.components.get(name)
        if component is None:
            faults.append("%s is missing" % name)
            continue
        if component["master"] != TIE:
            faults.append("%s is a %s, not a %s" % (name, component["master"], TIE))
            continue
        driven = [pin for pin in ("HI", "LO") if loads.get(pin_net.get((name, pin)))]
        if len(driven) != 1:
            faults.append("%s drives %d nets" % (name, len(driven)))
            continue
        value |= (driven[0] == "HI") << bit
    if not faults and args.revision is not None and value != args.revision:
        faults.append("the ties give revision 0x%02x, not 0x%02x" % (value, args.revision))
    check.report("revision", faults, "%d named ties, one net each, revision 0x%02x" % (REVISION_BITS, value)
                 if not faults else "%d named ties expected" % REVISION_BITS)

    check.finish()


if __name__ == "__main__":
    main()
