#!/usr/bin/env python3
"""Derive the outline and the macro slots of fec_decoder from its netlist."""

import argparse
import json
import math
import re
import sys
from collections import Counter

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
UTILIZATION = 0.46
ASPECT = 1.4

# The outline was fixed at RTL freeze (RTL of commit 3fac225), where the netlist
# with scan filled 46.0% of this core. Set it to None to size the die from the
# netlist again.
FROZEN_DIE = (2878.85, 2056.32)

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MARGIN = 5.5

# Global-routing cells are 15 met2 tracks. An SRAM whose top edge sits just
# above a cell boundary routed, 2.5 um and more above it overflowed.
GCELL = 6.9
TOP_EDGE_ABOVE_GCELL = 0.8

# Turned a quarter clockwise (R270), so the supply bars run east-west.
# Lower edges of the bars above the macro's south face, each 1.74 um tall.
BAR_HEIGHT = 1.74
BARS = [(1.36, "VSS"), (4.76, "VDD"), (676.6, "VDD"), (680.0, "VSS")]

# Core straps: VDD and VSS alternate every half pitch, at twice the kit's
# stock pitch, which leaves met4 and met5 tracks for the clock trunk between
# them. Offsets count to a strap's centre line.
MET5_WIDTH = 1.6
MET5_PITCH = 54.4
MET5_SPACING = 1.6
MET4_WIDTH = 1.6
MET4_PITCH = 55.2

# Rows and core straps keep this far from the SRAM faces (x, y), for pin access.
HALO = (6.0, 4.0)

# Scan twins, for sizing the outline with scan.
SCAN_TWIN = {
    "dfxtp": "sdfxtp", "dfxbp": "sdfxbp", "dfrtp": "sdfrtp", "dfrtn": "sdfrtn",
    "dfrbp": "sdfrbp", "dfstp": "sdfstp", "dfsbp": "sdfsbp", "dfbbp": "sdfbbp",
    "dfbbn": "sdfbbn", "edfxtp": "sedfxtp", "edfxbp": "sedfxbp",
}


# Spare cells
# Kinds of spare, their masters and the kit of each kind of cluster. Every
# cluster also gets one conb_1 that ties its inputs and gives an ECO its
# constants.
SPARE_MASTER = {
    "sdfrtp": "sky130_fd_sc_hd__sdfrtp_1", "sdfxtp": "sky130_fd_sc_hd__sdfxtp_1",
    "sdfstp": "sky130_fd_sc_hd__sdfstp_1", "sdlclkp": "sky130_fd_sc_hd__sdlclkp_4",
    "nand2": "sky130_fd_sc_hd__nand2_2", "nor2": "sky130_fd_sc_hd__nor2_2",
    "inv": "sky130_fd_sc_hd__inv_2", "mux2": "sky130_fd_sc_hd__mux2_2",
    "a21oi": "sky130_fd_sc_hd__a21oi_2", "o21ai": "sky130_fd_sc_hd__o21ai_2",
    "xor2": "sky130_fd_sc_hd__xor2_1", "buf": "sky130_fd_sc_hd__buf_4",
    "tie": "sky130_fd_sc_hd__conb_1",
}
LOGIC_KIT = [("sdfrtp", 2), ("sdfxtp", 1), ("nand2", 2), ("nor2", 2), ("inv", 2),
             ("mux2", 1), ("a21oi", 1), ("o21ai", 1), ("xor2", 1), ("buf", 1)]
SPARE_KITS = {
    "logic": LOGIC_KIT,
    "control": [("sdfrtp", 3), ("sdfstp", 1), ("sdfxtp", 1), ("sdlclkp", 1)] + LOGIC_KIT[2:],
    # The APB side has no clock gates; a new register there takes a mux.
    "register": [("sdfrtp", 3), ("sdfstp", 1), ("sdfxtp", 1), ("nand2", 2), ("nor2", 2),
                 ("inv", 2), ("mux2", 2), ("a21oi", 1), ("o21ai", 1), ("xor2", 1), ("buf", 1)],
    "face": [("sdfrtp", 1), ("sdfxtp", 1), ("nand2", 1), ("nor2", 1), ("inv", 1), ("mux2", 1)],
    "face_set": [("sdfrtp", 1), ("sdfstp", 1), ("sdfxtp", 1), ("nand2", 1), ("nor2", 1), ("inv", 1),
                 ("mux2", 1)],
}
# Clusters in a channel stand beside its axis, off the clock taps there.
CHANNEL_OFFSET = 30.0
REGISTER_PITCH = 160.0
ENGINE_CLUSTERS = 6
ENGINE_CONTROL = 2

# Register blocks
# Each register block is held to boxes in the south margin by an inclusive
# region, so that its registers stay by its spare clusters whatever the placer
# makes of the rest. Only named cells join a group: the block's own logic and
# the clock and repair buffers may sit in the boxes too, so the named cells
# fill only half of them.
REGISTER_BLOCKS = {"registers": "u_registers.", "line_registers": "u_line_registers."}
REGION_DENSITY = 0.5
# A spare flip-flop of every kind stands within this of each point of a
# region, which leaves 50 um of the 250 um reach to the cluster's spread.
REGION_REACH = 200.0


def snap(value, step):
    return round(round(value / step) * step, 3)


def floor_to(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_instances(netlist):
    counts = Counter()
    macros = []
    blocks = {unit: Counter() for unit in REGISTER_BLOCKS}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if match:
            counts[match.group(1)] += 1
            name = match.group(2).lstrip("\\")
            if match.group(1) == SRAM:
                macros.append(name)
            for unit, prefix in REGISTER_BLOCKS.items():
                if name.startswith(prefix):
                    blocks[unit][match.group(1)] += 1
    return counts, macros, blocks


def scan_master(master):
    match = re.match(r"sky130_fd_sc_hd__(\w+?)_(\d+)$", master)
    if match and match.group(1) in SCAN_TWIN:
        return "sky130_fd_sc_hd__%s_%s" % (SCAN_TWIN[match.group(1)], match.group(2))
    return master


def outline(area):
    """Die of ASPECT:1 whose core holds area at UTILIZATION.

    The core's corner lies on the site and row grid counted from the die's
    origin, as the floorplan snaps it there.
    """
    core_x = math.ceil(MARGIN / SITE_WIDTH) * SITE_WIDTH
    core_y = math.ceil(MARGIN / ROW_HEIGHT) * ROW_HEIGHT
    if FROZEN_DIE:
        die_width, die_height = FROZEN_DIE
        core_height = round((die_height - 2 * core_y) / ROW_HEIGHT) * ROW_HEIGHT
        core_width = int((die_width - 2 * core_x) / SITE_WIDTH) * SITE_WIDTH
        return {
            "die": [0.0, 0.0, die_width, die_height],
            "core": [round(core_x, 3), round(core_y, 3),
                     round(core_x + core_width, 3), round(core_y + core_height, 3)],
            "utilization": round(area / (core_width * core_height), 4),
        }
    best = None
    rows_guess = math.sqrt(area / UTILIZATION / ASPECT) / ROW_HEIGHT
    for rows in range(int(rows_guess) - 20, int(rows_guess) + 20):
        core_height = rows * ROW_HEIGHT
        die_height = round(core_height + 2 * core_y, 3)
        die_width = snap(ASPECT * die_height, 0.01)
        sites = int((die_width - 2 * core_x) / SITE_WIDTH)
        core_width = sites * SITE_WIDTH
        utilization = area / (core_width * core_height)
        if best is None or abs(utilization - UTILIZATION) < abs(best[0] - UTILIZATION):
            best = (utilization, die_width, die_height, core_width, core_height)
    utilization, die_width, die_height, core_width, core_height = best
    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [round(core_x, 3), round(core_y, 3),
                 round(core_x + core_width, 3), round(core_y + core_height, 3)],
        "utilization": round(utilization, 4),
    }


def bar_clearance(bank_y, offset, core_y, core_top):
    """Smallest gap between a core met5 strap and a macro strap over a bar."""
    worst = 1e9
    step = MET5_PITCH / 2
    for y in bank_y:
        for bar, _ in BARS:
            low, high = y + bar, y + bar + BAR_HEIGHT
            k = math.floor((low - core_y - offset) / step)
            for j in (k - 1, k, k + 1, k + 2):
                strap_low = core_y + offset + j * step - MET5_WIDTH / 2
                strap_high = strap_low + MET5_WIDTH
                if strap_high < core_y or strap_low > core_top:
                    continue
                gap = max(low - strap_high, strap_low - high)
                worst = min(worst, gap)
    return worst


def top_edge_on_gcell(nominal_y, height):
    k = round((nominal_y + height - TOP_EDGE_ABOVE_GCELL) / GCELL)
    return k


def place_banks(core, macro_height):
    """Bank 1 south, bank 0 north, gaps 1:2:1, then the gcell and met5 rules."""
    core_y, core_top = core[1], core[3]
    spare = core_top - core_y - 2 * macro_height
    nominal = [core_y + spare / 4 + macro_height + spare / 2, core_y + spare / 4]
    best = None
    k_north = top_edge_on_gcell(nominal[0], macro_height)
    k_south = top_edge_on_gcell(nominal[1], macro_height)
    for dn in range(-2, 3):
        for ds in range(-2, 3):
            bank_y = [round((k + d) * GCELL + TOP_EDGE_ABOVE_GCELL - macro_height, 3)
                      for k, d in ((k_north, dn), (k_south, ds))]
            for step in range(int(MET5_PITCH / 2 / 0.04)):
                offset = round(step * 0.04, 3)
                gap = bar_clearance(bank_y, offset, core_y, core_top)
                score = (min(gap, 4.0), -abs(dn) - abs(ds))
                if best is None or score > best[0]:
                    best = (score, bank_y, offset, gap)
    _, bank_y, offset, gap = best
    if gap < MET5_SPACING:
        sys.exit("floorplan: no met5 strap phase clears the SRAM supply bars")
    return bank_y, offset, gap


def place_columns(core, columns, macro_width):
    core_x, core_right = core[0], core[2]
    channel = (core_right - core_x - columns * macro_width) / (columns + 1)
    if channel < 60:
        sys.exit("floorplan: channels of %.1f um are too narrow" % channel)
    xs = [core_x + floor_to(channel * (c + 1) + macro_width * c, SITE_WIDTH) for c in range(columns)]
    return [round(x, 3) for x in xs], round(channel, 2)


def tcl_value(value):
    if isinstance(value, dict):
        return " ".join("%s {%s}" % (key, tcl_value(item)) for key, item in value.items())
    if isinstance(value, list):
        return " ".join("{%s}" % tcl_value(item) for item in value)
    return str(value)


def spare_cluster(unit, index, kit, clock, x, y):
    cells = []
    for kind, count in SPARE_KITS[kit]:
        for k in range(count):
            cells.append(["spare_%s_%d_%s_%d" % (unit, index, kind, k), SPARE_MASTER[kind]])
    cells.append(["spare_%s_%d_tie" % (unit, index), SPARE_MASTER["tie"]])
    return {"name": "%s_%d" % (unit, index), "unit": unit, "kit": kit, "clock": clock,
            "site": [round(x, 2), round(y, 2)], "cells": cells}


def plan_spares(core, column_x, bank_y, macro_width, macro_height, die_width, engines):
    """Spare clusters by unit, at sites taken from the floorplan plan.

    Each engine owns the band from the middle of the channel west of its
    column to the middle of the channel east of it; its control clusters
    stand at the west end, beside port 0. The register block takes the
    south margin about the channel nearest the middle of the die, by the APB
    pins, and each half channel has clusters for the logic along the SRAM
    faces.
    """
    channel_low = [core[0]] + [x + macro_width for x in column_x]
    channel_high = column_x + [core[2]]
    axis = [(low + high) / 2 for low, high in zip(channel_low, channel_high)]
    nearest = min(abs(a - die_width / 2) for a in axis)
    middle = min(c for c, a in enumerate(axis) if abs(a - die_width / 2) <= nearest + 5)
    north_y, south_y = bank_y
    band_low, band_high = south_y + macro_height, north_y

    # Two rows in the band, a quarter of its height inside it, clear of the
    # spine's lanes and rib buffers along its middle
    quarter = (band_high - band_low) / 4
    rows = [band_low + quarter, band_high - quarter]

    counters = {}
    clusters = []

    def add(unit, kit, clock, x, y):
        index = counters.get(unit, 0)
        counters[unit] = index + 1
        clusters.append(spare_cluster(unit, index, kit, clock, x, y))

    add("input", "control", "clk_line", axis[0] - 60, rows[0])
    add("input", "logic", "clk_line", axis[0] - 60, rows[1])
    for engine in range(engines):
        west, east = axis[engine] + 40, axis[engine + 1] - 100
        step = (east - west) / (ENGINE_CLUSTERS - 1)
        for j in range(ENGINE_CLUSTERS):
            kit = "control" if j < ENGINE_CONTROL else "logic"
            add("engine%d" % engine, kit, "clk_line", west + j * step, rows[j % 2])
    west, east = axis[engines] + 40, axis[engines + 1] - 100
    for j in range(3):
        add("delay_lines", "logic", "clk_line", west + j * (east - west) / 2, rows[j % 2])
    # The output stage has a clock gate of its own: the engines' control
    # clusters stand 1.3 mm and more west of it.
    add("output", "control", "clk_line", axis[engines + 1] + 40, rows[1])

    # South margin, between the south banks and the edge: a cluster under
    # every channel and every column. The register block and its counters
    # lie here about the APB pins, so the APB side takes the place under the
    # middle channel, with two more clusters up that channel, and the line
    # side the four places beside it.
    margin_y = (core[1] + south_y) / 2
    places = sorted([(x, "channel", c) for c, x in enumerate(axis)] +
                    [(x + macro_width / 2, "column", c) for c, x in enumerate(column_x)])
    centre = places.index((axis[middle], "channel", middle))
    for order, (x, kind, index) in enumerate(places):
        if order == centre:
            for step in range(3):
                add("registers", "register", "clk_apb", x, margin_y + step * REGISTER_PITCH)
        elif abs(order - centre) <= 2:
            add("line_registers", "control", "clk_line", x, margin_y)
        else:
            add("engine%d" % index if index < engines else "delay_lines", "face", "clk_line", x, margin_y)

    # SRAM faces: three clusters up each half channel, either side of the
    # axis in turn, named after the column whose port 0 the channel faces.
    # Set registers lie far from the control clusters in two places: the
    # inner FIFO's read pointer, by port 0 just above the band, and the line
    # side's reset synchronizer and control copies, low in the two channels
    # of the register block. The lowest cluster there takes a set flip-flop.
    # The input stage's descrambler (15 set registers) may land anywhere up
    # the west channel, so every cluster there takes one.
    line_channels = {middle - 1, middle}
    for channel, x in enumerate(axis):
        unit = "engine%d" % channel if channel < engines else "delay_lines"
        for bank in bank_y:
            set_type = channel < engines if bank == north_y else channel in line_channels
            for side, fraction in ((-1, 1 / 6), (1, 1 / 2), (-1, 5 / 6)):
                kit = "face_set" if (set_type and fraction < 1 / 3) or channel == 0 else "face"
                add(unit, kit, "clk_line", x + side * CHANNEL_OFFSET, bank + fraction * macro_height)
    return clusters


def plan_regions(core, column_x, bank_y, macro_width, die_width, spares, block_areas):
    """Boxes of the register blocks' regions in the south margin.

    The APB side takes a box under the middle channel, the line side one box
    from each pair of its clusters either side of it, so that every point of
    a box lies within REGION_REACH of a cluster of its block.
    """
    channel_low = [core[0]] + [x + macro_width for x in column_x]
    channel_high = column_x + [core[2]]
    axis = [(low + high) / 2 for low, high in zip(channel_low, channel_high)]
    nearest = min(abs(a - die_width / 2) for a in axis)
    middle = min(c for c, a in enumerate(axis) if abs(a - die_width / 2) <= nearest + 5)
    margin_y = (core[1] + bank_y[1]) / 2
    margin_top = bank_y[1] - HALO[1]

    def rows_about(centre, area, width):
        rows = math.ceil(area / width / ROW_HEIGHT)
        low = core[1] + round((centre - rows * ROW_HEIGHT / 2 - core[1]) / ROW_HEIGHT) * ROW_HEIGHT
        low = max(core[1], min(low, margin_top - rows * ROW_HEIGHT))
        return round(low, 3), round(low + rows * ROW_HEIGHT, 3)

    def on_sites(x, rounding=round):
        return round(core[0] + rounding(round((x - core[0]) / SITE_WIDTH, 6)) * SITE_WIDTH, 3)

    regions = []
    area = block_areas["registers"] / REGION_DENSITY
    x0 = on_sites(channel_low[middle] + HALO[0], math.ceil)
    x1 = on_sites(channel_high[middle] - HALO[0], math.floor)
    y0, y1 = rows_about(margin_y, area, x1 - x0)
    regions.append({"name": "registers", "prefix": REGISTER_BLOCKS["registers"],
                    "boxes": [[x0, y0, x1, y1]]})

    sites = sorted(c["site"][0] for c in spares if c["unit"] == "line_registers")
    pairs = [[x for x in sites if x < axis[middle]], [x for x in sites if x > axis[middle]]]
    boxes = []
    for pair in pairs:
        x0, x1 = on_sites(min(pair)), on_sites(max(pair))
        y0, y1 = rows_about(margin_y, block_areas["line_registers"] / REGION_DENSITY / len(pairs), x1 - x0)
        boxes.append([x0, y0, x1, y1])
    regions.append({"name": "line_registers", "prefix": REGISTER_BLOCKS["line_registers"], "boxes": boxes})

    # Reach from a box to the clusters of its block, and each cluster's gap
    # to its box (0 inside)
    for region in regions:
        sites = [c["site"] for c in spares if c["unit"] == region["name"]]
        worst = 0.0
        for x0, y0, x1, y1 in region["boxes"]:
            for i in range(21):
                for j in range(5):
                    x, y = x0 + (x1 - x0) * i / 20, y0 + (y1 - y0) * j / 4
                    worst = max(worst, min(abs(x - sx) + abs(y - sy) for sx, sy in sites))
        if worst > REGION_REACH:
            sys.exit("floorplan: region %s reaches %.0f um from its spares" % (region["name"], worst))
        region["reach_um"] = round(worst, 1)
        region["cluster_gaps_um"] = [
            round(min(max(x0 - sx, 0, sx - x1) + max(y0 - sy, 0, sy - y1)
                      for x0, y0, x1, y1 in region["boxes"]), 1) for sx, sy in sites]
        region["area_um2"] = round(sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in region["boxes"]), 1)
        region["named_area_um2"] = round(block_areas[region["name"]], 1)
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--json", required=True)
    parser.add_argument("--make", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    counts, macros, blocks = read_instances(args.netlist)
    if not macros:
        sys.exit("floorplan: no %s in %s" % (SRAM, args.netlist))
    missing = [m for m in counts if scan_master(m) not in sizes]
    if missing:
        sys.exit("floorplan: no LEF size for %s" % ", ".join(sorted(missing)))

    cell_area = 0.0
    flops = 0
    for master, count in counts.items():
        if master == SRAM:
            continue
        width, height = sizes[scan_master(master)]
        cell_area += width * height * count
        flops += count if scan_master(master) != master else 0
    macro_width, macro_height = sizes[SRAM]
    # turned a quarter, so width and height swap
    macro_width, macro_height = macro_height, macro_width
    macro_area = macro_width * macro_height * len(macros)

    plan = outline(cell_area + macro_area)
    engines = len(macros) // 2 - 1
    columns = engines + 1
    column_x, channel = place_columns(plan["core"], columns, macro_width)
    bank_y, met5_offset, met5_gap = place_banks(plan["core"], macro_height)

    spares = plan_spares(plan["core"], column_x, bank_y, macro_width, macro_height,
                         plan["die"][2], engines)
    block_areas = {unit: sum(count * sizes[scan_master(master)][0] * sizes[scan_master(master)][1]
                             for master, count in cells.items())
                   for unit, cells in blocks.items()}
    regions = plan_regions(plan["core"], column_x, bank_y, macro_width, plan["die"][2], spares, block_areas)
    spare_cells = [cell for cluster in spares for cell in cluster["cells"]]
    missing = sorted({master for _, master in spare_cells} - set(sizes))
    if missing:
        sys.exit("floorplan: no LEF size for spare %s" % ", ".join(missing))
    spare_area = sum(sizes[master][0] * sizes[master][1] for _, master in spare_cells)
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    plan.update({
        "engines": engines,
        "macro_count": len(macros),
        "macro_size": [macro_width, macro_height],
        "orientation": "R270",
        "halo": list(HALO),
        "cell_area_um2": round(cell_area, 1),
        "scan_flops": flops,
        "macro_area_um2": round(macro_area, 1),
        "netlist_cells": sum(count for master, count in counts.items() if master != SRAM),
        "spare_cells": len(spare_cells),
        "spare_area_um2": round(spare_area, 1),
        "utilization_with_spares": round((cell_area + macro_area + spare_area) / core_area, 4),
        "column_x": column_x,
        "channel_um": channel,
        "bank_y": bank_y,
        "bars": [[offset, BAR_HEIGHT, net] for offset, net in BARS],
        "bar_pairs": [[low[0], BAR_HEIGHT, round(high[0] - low[0] - BAR_HEIGHT, 3),
                       "GROUND" if low[1] == "VSS" else "POWER"]
                      for low, high in zip(BARS[0::2], BARS[1::2])],
        "met4": {"width": MET4_WIDTH, "pitch": MET4_PITCH, "offset": MET4_PITCH / 4},
        "met5": {"width": MET5_WIDTH, "pitch": MET5_PITCH, "offset": met5_offset,
                 "bar_clearance": round(met5_gap, 3)},
        "spares": spares,
        "regions": regions,
    })
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=2)
        out.write("\n")
    with open(args.tcl, "w") as out:
        out.write("# generated by flow/floorplan.py from %s\n" % args.netlist)
        out.write("set floorplan [dict create]\n")
        for key, value in plan.items():
            out.write("dict set floorplan %s {%s}\n" % (key, tcl_value(value)))
    die, core = plan["die"], plan["core"]
    with open(args.make, "w") as out:
        out.write("# generated by flow/floorplan.py from %s\n" % args.netlist)
        out.write("export DIE_AREA = %s\n" % " ".join("%.3f" % v for v in die))
        out.write("export CORE_AREA = %s\n" % " ".join("%.3f" % v for v in core))
    print("floorplan: %d engines, die %.2f x %.2f um, core utilization %.1f%%, channels %.1f um"
          % (engines, die[2], die[3], 100 * plan["utilization"], channel))
    print("floorplan: %d spare cells in %d clusters (%.2f%% of %d cells), %.1f%% with spares"
          % (len(spare_cells), len(spares), 100 * len(spare_cells) / plan["netlist_cells"],
             plan["netlist_cells"], 100 * plan["utilization_with_spares"]))
    for region in regions:
        print("floorplan: region %s, %d box(es), %.0f um2 for %.0f um2 of named cells, within %.0f um of its spares,"
              " clusters %s um outside" % (region["name"], len(region["boxes"]), region["area_um2"],
                                          region["named_area_um2"], region["reach_um"],
                                          "/".join("%.0f" % gap for gap in region["cluster_gaps_um"])))


if __name__ == "__main__":
    main()
