#!/usr/bin/env python3
"""Compare two GDS files of one top cell layer by layer, for a metal-only ECO."""

import argparse
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layer classes
METAL_LAYERS = ("li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")
FRONT_END_LAYERS = {
    "nwell", "dnwell", "pwell", "pwelliso", "diff", "tap", "fom", "poly", "licon1", "npc", "nsdm", "psdm",
    "hvi", "vhvi", "hvtp", "hvtr", "lvtn", "hvntm", "ldntm", "tunm", "rpm", "urpm", "rrpm", "nsm", "ncm",
    "pmm", "pmm2", "npn", "pnp",
}
MARKER_LAYERS = {"areaid", "prBoundary", "boundary", "REGIONS"}
TEXT_PURPOSES = {"label", "pin"}

# Mask adjustment layers (the SRAM bit cells carry some) by the layer they adjust
MASK_LAYERS = {
    "cnwm": "nwell", "cdnm": "dnwell", "cfom": "diff", "cp1m": "poly", "clicm1": "licon1", "cnpc": "npc",
    "cnsdm": "nsdm", "cpsdm": "psdm", "chvntm": "hvntm", "clvtnm": "lvtn", "ctunm": "tunm", "chvtpm": "hvtp",
    "chvtrm": "hvtr", "cldntm": "ldntm", "crpm": "rpm", "crrpm": "rrpm",
    "cli1m": "li1", "cctm1": "mcon", "cmm1": "met1", "cviam": "via", "cmm2": "met2", "cviam2": "via2",
    "cmm3": "met3", "cviam3": "via3", "cmm4": "met4", "cviam4": "via4", "cmm5": "met5",
}

# The GDS merge writes the DEF regions on a layer that has only a name, and
# the stream writer numbers it; it lands on 14/0 in this block, a number that
# sky130 does not use. Any other unnamed number stays unknown and fails.
STREAM_LAYERS = {(14, 0): "REGIONS"}

DEFAULT_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                  "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")


def read_layer_names(path):
    """Layer and datatype to 'name.purpose', from a KLayout layer properties file."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0]
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        if "/" not in source or not name:
            continue
        layer, datatype = source.split("/")
        if layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError("no numbered layers in %s" % path)
    names.update(STREAM_LAYERS)
    return names


def classify(name):
    """Class of a layer name (base, marker, metal, text or unknown) and the layer it belongs to."""
    if name is None:
        return "unknown", None
    layer, _, purpose = name.partition(".")
    if purpose in TEXT_PURPOSES or name == "text.drawing":
        return "text", layer
    layer = MASK_LAYERS.get(layer, layer)
    if layer in METAL_LAYERS:
        return "metal", layer
    if layer in FRONT_END_LAYERS:
        return "base", layer
    if layer in MARKER_LAYERS:
        return "marker", layer
    return "unknown", layer


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


class HierarchyDifferences:
    """Where the two hierarchies differ, per layer, from KLayout's layout diff.

    A layer whose cells and top-cell shapes and instances are the same in both
    files flattens to the same shapes and texts. Differences in the top cell
    are kept as windows in top-cell coordinates; a difference in any cell
    below the top marks the layer for a comparison over the whole layout.
    """

    def __init__(self, layout_a, layout_b, top, keys):
        self.layouts = {"a": layout_a, "b": layout_b}
        self.top = top
        self.keys = keys
        self.windows = collections.defaultdict(list)
        self.text_windows = collections.defaultdict(list)
        self.below_top = set()
        self.texts_below_top = set()
        self.cell = None
        self.layer = None

    def run(self, cell_a, cell_b):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for kind in ("polygon", "box", "path", "edge", "edge_pair"):
            setattr(diff, "on_%s_in_a_only" % kind, self.shape)
            setattr(diff, "on_%s_in_b_only" % kind, self.shape)
        diff.on_text_in_a_only = self.text
        diff.on_text_in_b_only = self.text
        diff.on_instance_in_a_only = lambda instance, properties: self.instance("a", instance)
        diff.on_instance_in_b_only = lambda instance, properties: self.instance("b", instance)
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames)
        return diff.compare(cell_a, cell_b, flags)

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name
        self.layer = None

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, shape, properties):
        if self.cell != self.top:
            self.below_top.add(self.layer)
        else:
            self.windows[self.layer].append(shape.bbox())

    def text(self, text, properties):
        if self.cell != self.top:
            self.texts_below_top.add(self.layer)
        else:
            self.text_windows[self.layer].append(text.bbox().enlarged(1, 1))

    def instance(self, side, instance):
        layout = self.layouts[side]
        for key in self.keys:
            box = instance.bbox(layout, layout.layer(*key))
            if box.empty():
                continue
            if self.cell != self.top:
                self.below_top.add(key)
                self.texts_below_top.add(key)
            else:
                self.windows[key].append(box)
                self.text_windows[key].append(box)


def merged_windows(boxes):
    mask = db.Region()
    for box in boxes:
        mask.insert(box)
    return [db.Region(window) for window in mask.each_merged()]


def window_xor(cell_a, index_a, cell_b, index_b, boxes):
    """Flat XOR of one layer inside the given windows only."""
    result = db.Region()
    for window in merged_windows(boxes):
        area = window.bbox()
        flat_a = db.Region(cell_a.begin_shapes_rec_overlapping(index_a, area)) & window
        flat_b = db.Region(cell_b.begin_shapes_rec_overlapping(index_b, area)) & window
        result += flat_a ^ flat_b
    return result.merged()


def tiled_xor(cell_a, cell_b, keys, threads, tile_size):
    """Flat XOR of whole layers, tiled and on several threads."""
    layout_a = cell_a.layout()
    layout_b = cell_b.layout()
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    processor.dbu = layout_a.dbu
    results = {}
    for number, key in enumerate(keys):
        processor.input("a%d" % number, layout_a, cell_a.cell_index(), layout_a.layer(*key))
        processor.input("b%d" % number, layout_b, cell_b.cell_index(), layout_b.layer(*key))
        results[key] = db.Region()
        processor.output("x%d" % number, results[key])
        processor.queue("_output(x%d, a%d ^ b%d)" % (number, number, number))
    if keys:
        processor.execute("layer XOR")
    return {key: region.merged() for key, region in results.items()}


def text_keys(texts):
    return collections.Counter((text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror())
                               for text in texts.each())


def text_differences(cell_a, index_a, cell_b, index_b, boxes=None):
    """Texts on one layer in one file only, flat, inside the windows or over the whole layout."""
    found = []
    for cell, index in ((cell_a, index_a), (cell_b, index_b)):
        texts = collections.Counter()
        if boxes is None:
            texts.update(text_keys(db.Texts(cell.begin_shapes_rec(index))))
        else:
            for window in merged_windows(boxes):
                inside = db.Texts(cell.begin_shapes_rec_overlapping(index, window.bbox())).interacting(window)
                texts.update(text_keys(inside))
        found.append(texts)
    return sum(((found[0] - found[1]) + (found[1] - found[0])).values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS before the ECO")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--top", default="fec_decoder")
    parser.add_argument("--allowed-layers", nargs="*", default=None,
                        help="metal and via layers that may change (li1 mcon met1 via met2 ...); default all of them")
    parser.add_argument("--layer-properties", default=DEFAULT_PROPERTIES,
                        help="KLayout layer properties file that names the GDS layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-size", type=float, default=200.0, help="tile edge in um for whole-layer XOR")
    parser.add_argument("--full", action="store_true",
                        help="XOR every layer over the whole layout, also where the hierarchies agree")
    args = parser.parse_args()
    started = time.time()

    if args.allowed_layers is not None:
        wrong = [name for name in args.allowed_layers if name not in METAL_LAYERS]
        if wrong:
            print("FAIL: --allowed-layers names no metal or via layer: %s" % " ".join(wrong))
            return 1
    allowed = set(METAL_LAYERS if args.allowed_layers is None else args.allowed_layers)

    # Inputs
    try:
        names = read_layer_names(args.layer_properties)
        layouts = []
        for path in (args.base, args.eco):
            layout = db.Layout()
            layout.read(path)
            layouts.append(layout)
            print("%-5s %s sha256 %s" % ("base" if len(layouts) == 1 else "eco", path, sha256(path)))
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print("FAIL: cannot read: %s" % error)
        return 1
    layout_a, layout_b = layouts
    print("layer names from %s" % args.layer_properties)
    read_time = time.time() - started

    missing = [side for side, layout in (("base", layout_a), ("eco", layout_b)) if not layout.has_cell(args.top)]
    if missing:
        print("FAIL: top cell %s missing from %s" % (args.top, " and ".join(missing)))
        return 1
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        print("FAIL: database units differ, %g um and %g um" % (layout_a.dbu, layout_b.dbu))
        return 1
    top_a = layout_a.cell(args.top)
    top_b = layout_b.cell(args.top)

    # Layers of either file, made present in both
    present_a = layer_keys(layout_a)
    present_b = layer_keys(layout_b)
    keys = sorted(present_a | present_b)
    for key in keys:
        layout_a.layer(*key)
        layout_b.layer(*key)

    # Hierarchy comparison, then flat XOR and text comparison where the hierarchies differ
    started_compare = time.time()
    differences = HierarchyDifferences(layout_a, layout_b, args.top, keys)
    same = differences.run(top_a, top_b)
    located = differences.windows or differences.below_top or differences.text_windows or differences.texts_below_top
    if not same and not located:
        # The diff found a difference that no shape or instance event placed,
        # so every layer is compared in full rather than trusted.
        print("hierarchies differ with no shape or instance placed; comparing every layer in full")
        args.full = True
    if args.full:
        whole = list(keys)
        windows = {}
    else:
        whole = sorted(differences.below_top)
        windows = {key: boxes for key, boxes in differences.windows.items() if key not in differences.below_top}
    hierarchy_time = time.time() - started_compare

    started_xor = time.time()
    xor = tiled_xor(top_a, top_b, whole, args.threads, args.tile_size)
    for key, boxes in windows.items():
        xor[key] = window_xor(top_a, layout_a.layer(*key), top_b, layout_b.layer(*key), boxes)
    texts = {}
    for key in sorted(set(differences.text_windows) | differences.texts_below_top):
        boxes = None if key in differences.texts_below_top else differences.text_windows[key]
        texts[key] = text_differences(top_a, layout_a.layer(*key), top_b, layout_b.layer(*key), boxes)
    xor_time = time.time() - started_xor

    # Table
    square = layout_a.dbu * layout_a.dbu
    faults = []
    changed = {"metal": [], "text": []}
    print()
    print("%-8s %-22s %-7s %-5s %-5s %13s %8s %6s  %s" % ("layer", "name", "class", "base", "eco", "xor um2",
                                                           "shapes", "texts", "result"))
    for key in keys:
        name = names.get(key)
        group, layer = classify(name)
        region = xor.get(key, db.Region())
        area = region.area() * square
        count = region.count()
        text_count = texts.get(key, 0)
        differs = count > 0 or text_count > 0
        label = "%d/%d" % key
        if group == "unknown":
            result = "FAIL unknown layer"
        elif not differs:
            result = "same"
        elif group in ("base", "marker"):
            result = "FAIL %s layer differs" % group
        elif group == "metal" and layer not in allowed:
            result = "FAIL %s may not change" % layer
        else:
            result = "changed"
        if result.startswith("FAIL"):
            faults.append("%s %s: %s, %d shapes, %.4f um2 XOR, %d texts" % (
                label, name or "unnamed", result[5:], count, area, text_count))
        elif differs:
            changed[group].append("%s %s" % (label, name))
        print("%-8s %-22s %-7s %-5s %-5s %13.4f %8d %6d  %s" % (
            label, name or "?", group, "yes" if key in present_a else "no", "yes" if key in present_b else "no",
            area, count, text_count, result))

    # Verdict
    print()
    print("top cell %s, %d layers: %d XOR over the whole layout, %d in windows, %d with texts compared" % (
        args.top, len(keys), len(whole), len(windows), len(texts)))
    print("time: read %.1f s, hierarchy %.1f s, XOR and texts %.1f s, total %.1f s on %d threads" % (
        read_time, hierarchy_time, xor_time, time.time() - started, args.threads))
    print("allowed to change: %s" % " ".join(layer for layer in METAL_LAYERS if layer in allowed))
    print("metal and via layers changed: %s" % (", ".join(changed["metal"]) or "none"))
    print("text, label and pin layers changed (no mask): %s" % (", ".join(changed["text"]) or "none"))
    for fault in faults:
        print("FAULT %s" % fault)
    print("RESULT %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
