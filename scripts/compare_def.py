#!/usr/bin/env python3
"""What a metal-only ECO changed, from the DEF before and after it.

Every statement outside the sections below, every component, pin, special
net, region and group, and the connections and wiring of every net but the
named ones must be the same text in both files. Each named net must have
changed, and none of its wiring may touch a frozen layer unless that wiring
is the same before and after. Mended nets keep their connections and may
change their wiring on any layer, frozen ones included, and each must have
changed. The script prints a summary and each difference, and exits 1 on any
difference that is not allowed or on a file that it cannot read.
"""

import argparse
import collections
import hashlib
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "VIAS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS")


class DefError(Exception):
    pass


def read_def(path):
    """Header statements, and for each section its entries by name in file order."""
    header = []
    sections = {}
    current = None
    entries = None
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        raw = stream.read()
    digest.update(raw)
    for number, line in enumerate(raw.decode().splitlines(), 1):
        if current is None:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                current = words[0]
                entries = collections.OrderedDict()
                sections[current] = (int(words[1]), entries)
                name = None
                continue
            header.append(line)
            continue
        if line.strip() == "END " + current:
            if len(entries) != sections[current][0]:
                raise DefError("%s: %s declares %d entries and holds %d" % (path, current, sections[current][0],
                                                                            len(entries)))
            current = None
            continue
        if line.startswith("    - "):
            name = line.split()[1].replace("\\", "")
            if name in entries:
                raise DefError("%s:%d: %s %s appears twice" % (path, number, current, name))
            entries[name] = [line]
        elif name is None:
            raise DefError("%s:%d: line outside any entry of %s" % (path, number, current))
        else:
            entries[name].append(line)
    if current is not None:
        raise DefError("%s: section %s has no end" % (path, current))
    if "NETS" not in sections or "COMPONENTS" not in sections:
        raise DefError("%s: no NETS or COMPONENTS section" % path)
    if not header or header[-1].strip() != "END DESIGN":
        raise DefError("%s: no END DESIGN" % path)
    return header, sections, digest.hexdigest()


def split_net(lines):
    """Connections and routing statements of one net entry."""
    text = " ".join(line.strip() for line in lines)
    head, _, rest = text.partition(" + ")
    connections = re.findall(r"\( (\S+) (\S+) \)", head)
    statements = []
    for match in re.finditer(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?= \+ [A-Z]| ;$|$)", text):
        for statement in match.group(1).split(" NEW "):
            statements.append(statement.strip().rstrip(";").strip())
    return connections, statements


def via_layers(lef_files, header_vias):
    """Layers of each via, from the LEF files and the DEF's own VIAS section."""
    layers = {}
    for path in lef_files:
        via = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                layers[via] = []
            elif via and words[:1] == ["END"] and words[1:2] == [via]:
                via = None
            elif via and len(words) >= 2 and words[0] == "LAYER":
                layers[via].append(words[1])
    for name, lines in header_vias.items():
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", " ".join(lines))
        if match:
            layers[name] = list(match.groups())
    return layers


def statement_layers(statement, vias):
    """Layers that one routing statement puts metal or cuts on."""
    words = statement.replace("(", " ").replace(")", " ").split()
    if not words:
        return set()
    layer = words[0]
    touched = set()
    points = statement.count("(")
    if points >= 2 or "RECT" in words:
        touched.add(layer)
    for word in words[1:]:
        if word in vias:
            touched.update(vias[word])
        elif re.match(r"^[A-Za-z]", word) and word not in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
            raise DefError("unknown via or keyword %s in '%s'" % (word, statement))
    if points == 1 and not touched and "VIRTUAL" not in words:
        touched.add(layer)
    return touched


def describe(statements, vias):
    """Wire segments per layer and vias per name, for the summary."""
    counts = collections.Counter()
    for statement in statements:
        words = statement.replace("(", " ").replace(")", " ").split()
        via = [word for word in words[1:] if word in vias]
        if via:
            counts[via[0]] += 1
        elif "RECT" in words:
            counts[words[0] + " patch"] += 1
        else:
            counts[words[0]] += 1
    return ", ".join("%s %d" % item for item in sorted(counts.items())) or "no wiring"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--nets", required=True, help="file of the nets that the ECO rewires, one a line")
    parser.add_argument("--mended", help="file of the nets whose wiring may change on the frozen layers, one a line")
    parser.add_argument("--lowered", help="file of rewired nets that may lose, but not gain, wiring on the frozen layers")
    parser.add_argument("--frozen-layers", nargs="*", default=[], help="layers that no wiring may change on")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF, for the layers of its vias")
    parser.add_argument("--show", type=int, default=20, help="differences listed for each kind")
    args = parser.parse_args()

    try:
        # The database names escape brackets, which the DEF reader drops.
        args.nets = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
        mended = []
        if args.mended:
            mended = [line.strip().replace("\\", "") for line in open(args.mended)
                      if line.strip() and not line.startswith("#")]
        start_header, start, start_digest = read_def(args.start)
        final_header, final, final_digest = read_def(args.final)
    except (OSError, UnicodeDecodeError, DefError) as error:
        print("compare_def: cannot read: %s" % error)
        return 1
    print("start %s sha256 %s" % (args.start, start_digest))
    print("final %s sha256 %s" % (args.final, final_digest))
    faults = []

    # Header statements: die, rows, tracks, grid, units
    if start_header != final_header:
        changed = [line for line in set(start_header) ^ set(final_header)]
        faults.append("header: %d statements differ, first: %s" % (len(changed), sorted(changed)[:1]))
    else:
        print("header: %d statements, same" % len(start_header))

    # Every section but NETS entry by entry
    for section in SECTIONS:
        if section == "NETS" or (section not in start and section not in final):
            continue
        before = start.get(section, (0, {}))[1]
        after = final.get(section, (0, {}))[1]
        removed = [name for name in before if name not in after]
        added = [name for name in after if name not in before]
        changed = [name for name in before if name in after and before[name] != after[name]]
        if removed or added or changed:
            faults.append("%s: %d removed, %d added, %d changed: %s" % (
                section, len(removed), len(added), len(changed), " ".join((removed + added + changed)[:args.show])))
        else:
            print("%s: %d entries, same" % (section, len(before)))

    # Nets
    vias = via_layers(args.lef, start.get("VIAS", (0, {}))[1])
    before = start["NETS"][1]
    after = final["NETS"][1]
    missing = [name for name in args.nets if name not in after]
    if missing:
        faults.append("NETS: named nets missing from the final DEF: %s" % " ".join(missing))
    removed = [name for name in before if name not in after]
    added = [name for name in after if name not in before and name not in args.nets]
    if removed or added:
        faults.append("NETS: %d removed, %d added: %s" % (len(removed), len(added),
                                                            " ".join((removed + added)[:args.show])))
    both = sorted(set(mended) & set(args.nets))
    if both:
        faults.append("NETS: nets both rewired and mended: %s" % " ".join(both))
    named = set(args.nets) | set(mended)
    others = [name for name in before if name in after and name not in named and before[name] != after[name]]
    if others:
        faults.append("NETS: %d other nets changed: %s" % (len(others), " ".join(others[:args.show])))
    same = sum(1 for name in before if name in after and name not in named and before[name] == after[name])
    print("NETS: %d nets, %d others the same, %d named, %d mended" % (len(before), same, len(args.nets),
                                                                      len(mended)))

    frozen = set(args.frozen_layers)
    lowered = set()
    if args.lowered:
        lowered = {line.strip().replace("\\", "") for line in open(args.lowered)
                   if line.strip() and not line.startswith("#")}
        for name in sorted(lowered - set(args.nets)):
            faults.append("%s: lowered, but not rewired" % name)
    for name in args.nets:
        if name in missing:
            continue
        old_pins, old_wiring = split_net(before.get(name, []))
        new_pins, new_wiring = split_net(after[name])
        if name not in before:
            print("%s: new net" % name)
        elif before[name] == after[name]:
            faults.append("%s: named, but unchanged" % name)
            continue
        gone = sorted(set(old_pins) - set(new_pins))
        came = sorted(set(new_pins) - set(old_pins))
        print("%s: pins off %s, pins on %s" % (name, " ".join("%s/%s" % pin for pin in gone) or "none",
                                               " ".join("%s/%s" % pin for pin in came) or "none"))
        print("  wiring before: %s" % describe(old_wiring, vias))
        print("  wiring after:  %s" % describe(new_wiring, vias))
        try:
            old_frozen = collections.Counter(s for s in old_wiring if statement_layers(s, vias) & frozen)
            new_frozen = collections.Counter(s for s in new_wiring if statement_layers(s, vias) & frozen)
        except DefError as error:
            faults.append("%s: %s" % (name, error))
            continue
        if name in lowered and not (new_frozen - old_frozen):
            if old_frozen != new_frozen:
                print("  lowered: %d statements gone from the frozen layers" % sum((old_frozen - new_frozen).values()))
        elif old_frozen != new_frozen:
            differ = list((old_frozen - new_frozen).elements()) + list((new_frozen - old_frozen).elements())
            faults.append("%s: wiring on frozen layers %s changed: %s" % (
                name, " ".join(sorted(frozen)), "; ".join(differ[:args.show])))
        used = set()
        for statement in new_wiring:
            used |= statement_layers(statement, vias)
        print("  layers used after: %s" % " ".join(sorted(used)))

    # Mended nets: the same pins, new wiring
    for name in mended:
        if name not in before or name not in after:
            faults.append("%s: mended, but not in both files" % name)
            continue
        if before[name] == after[name]:
            faults.append("%s: mended, but unchanged" % name)
            continue
        old_pins, old_wiring = split_net(before[name])
        new_pins, new_wiring = split_net(after[name])
        if old_pins != new_pins:
            faults.append("%s: mended, but its connections changed" % name)
        try:
            gone = collections.Counter(old_wiring) - collections.Counter(new_wiring)
            came = collections.Counter(new_wiring) - collections.Counter(old_wiring)
            layers = set()
            for statement in list(gone) + list(came):
                layers |= statement_layers(statement, vias)
        except DefError as error:
            faults.append("%s: %s" % (name, error))
            continue
        print("%s: mended, %d routing statements gone and %d new, on %s" % (
            name, sum(gone.values()), sum(came.values()), " ".join(sorted(layers))))

    if frozen:
        print("frozen layers: %s" % " ".join(sorted(frozen)))
    for fault in faults:
        print("FAULT " + fault)
    print("compare_def: %s (%d faults)" % ("FAIL" if faults else "PASS", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
