#!/usr/bin/env python3
"""Map the gates of a synthesized patch onto spare cells of a placed design and write the edits."""

import argparse
import re
import sys
from collections import defaultdict

# Reach of a driver in um of wire (Manhattan, half perimeter of the net's
# pins), from the specification's section on spare cells. An existing cell
# that a patch gate loads may drive only a short extra leg.
REACH = {"buf_4": 1000.0, "xor2_1": 125.0}
REACH_DEFAULT = 250.0
REACH_EXISTING = 250.0
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}
SEQUENTIAL = {"dfrtp_1": "sdfrtp_1", "dfstp_1": "sdfstp_1", "dfxtp_1": "sdfxtp_1"}
# A gate may also take a spare of another function whose other inputs make
# it the gate's: an a21oi with B1 left on its cluster's low tie, or an o21ai
# with A1 and A2 joined, is a nand2; a mux2 with A0 on the low tie is an and2;
# an inverter is a nand2 or nor2 with its inputs joined, or an xor2 with B on
# the high tie. Each entry: the spare's
# function, the gate's pins to the spare's, and spare pins moved to the high
# tie (every spare input starts on the low tie). A native spare comes first.
SUBSTITUTES = {
    "nand2_2": [("a21oi_2", {"A": ["A1"], "B": ["A2"]}, []),
                ("o21ai_2", {"A": ["A1", "A2"], "B": ["B1"]}, [])],
    "nor2_2": [("o21ai_2", {"A": ["A1"], "B": ["A2"]}, ["B1"]),
               ("a21oi_2", {"A": ["A1", "A2"], "B": ["B1"]}, [])],
    "and2_2": [("mux2_2", {"A": ["S"], "B": ["A1"]}, [])],
    "inv_2": [("nand2_2", {"A": ["A", "B"]}, []),
              ("nor2_2", {"A": ["A", "B"]}, []),
              ("xor2_1", {"A": ["A"]}, ["B"])],
}
# An existing driver that a patch gate loads may drive this much more wire,
# by its drive strength (the cell name's last number).
# A flip-flop's Q takes the flip-flop's reach; the line copies of CONTROL
# (sdfstp_1 and sdfrtp_1) drove 222 um more within the slew limit at ss.
REACH_BY_DRIVE = [(1, 80.0), (2, 160.0)]
REACH_FLOP = 230.0
SUBSTITUTE_COST = 50.0
FLOP_DATA_PINS = {"D", "RESET_B", "SET_B"}


class MapError(Exception):
    pass


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def read_def(path):
    """Cell origins in um, masters, and the pins of every net."""
    cells = {}
    nets = defaultdict(list)
    upper = set()
    section = None
    scale = 1000.0
    pending = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
            section = None
            continue
        if section == "COMPONENTS":
            pending += " " + line.strip()
            if pending.rstrip().endswith(";"):
                m = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pending)
                if m:
                    cells[m.group(1)] = (m.group(2), int(m.group(3)) / scale, int(m.group(4)) / scale)
                pending = ""
        elif section == "NETS":
            if words[0] == "-":
                name = words[1]
                current = name
                nets[current]
            if line.lstrip().startswith(("+", "NEW")):
                if re.search(r"\b(met4|met5|M3M4_\w+|M4M5_\w+)\b", line):
                    upper.add(current)
                continue
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                nets[current].append((inst, pin))
    if not cells or not nets:
        raise MapError(f"{path}: no components or nets read")
    pins = {}
    for net, members in nets.items():
        for inst, pin in members:
            pins[(inst, pin)] = net
    return cells, nets, pins, upper


def verilog_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_module(text, top):
    """Cells of one flat module: name -> (master, {pin: net}), and its ports."""
    m = re.search(r"module\s+%s\s*\((.*?)\);(.*?)endmodule" % re.escape(top), text, re.S)
    if not m:
        raise MapError(f"no module {top}")
    body = m.group(2)
    ports = {}
    for direction, rng, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if rng:
                hi, lo = map(int, re.findall(r"\d+", rng))
                for bit in range(min(hi, lo), max(hi, lo) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"\bassign\b", body):
        raise MapError(f"module {top} has a plain assignment, which no spare can make")
    cells = {}
    for master, name, pins in re.findall(r"\b(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin] = verilog_name(net)
        cells[verilog_name(name)] = (short(master), connections)
    if not cells:
        raise MapError(f"module {top} has no cells")
    return cells, ports


def read_patch(path, tops):
    """The modules of one domain as one netlist: ports join by name, other nets stay apart."""
    text = open(path).read()
    cells = {}
    ports = {}
    for top in tops:
        module_cells, module_ports = read_module(text, top)
        for name, (master, connections) in module_cells.items():
            joined = {pin: net if net in module_ports else f"{top}.{net}" for pin, net in connections.items()}
            cells[f"{top}.{name}"] = (master, joined)
        for port, direction in module_ports.items():
            if ports.get(port) == "output" or direction == "output":
                ports[port] = "output"
            else:
                ports[port] = direction
    return cells, ports


def read_binding(path, domain):
    """Patch port -> ('net', [equal nets]) | ('pin', [(inst, pin)]) | ('clock', name)."""
    binding = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 4:
            raise MapError(f"{path}:{number}: cannot read '{line}'")
        if words[0] != domain:
            continue
        port, kind, targets = words[1], words[2], words[3:]
        if kind == "net":
            binding[port] = ("net", targets)
        elif kind == "pin":
            binding[port] = ("pin", [tuple(target.rsplit("/", 1)) for target in targets])
        elif kind == "clock":
            binding[port] = ("clock", targets[0])
        elif kind == "clusters":
            binding["clusters:" + port] = ("clusters", targets)
        elif kind == "register":
            binding[port] = ("register", targets[0])
        elif kind == "buffered":
            # NET BUFFER LOAD...: the buffer spare takes the patch loads and
            # the named loads off the net
            binding[port] = ("buffered", targets)
        elif kind == "spares" and port == "avoid":
            binding["avoid"] = ("avoid", targets)
        else:
            raise MapError(f"{path}:{number}: unknown kind {kind}")
    return binding


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def hpwl(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def spare_cluster(name):
    return re.match(r"(spare_.+?_\d+)_[a-z0-9]+_\d+$", name).group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the base")
    parser.add_argument("--patch", required=True, help="synthesized patch netlist")
    parser.add_argument("--binding", required=True)
    parser.add_argument("--domain", action="append", required=True, help="DOMAIN=MODULE, in the order of mapping")
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--record", required=True)
    parser.add_argument("--map", required=True, help="register to spare flip-flop, one a line")
    parser.add_argument("--used", required=True, help="spares put to use, one a line")
    parser.add_argument("--overused", help="write the functions that the spares in reach cannot give")
    args = parser.parse_args()

    cells, nets, pins, upper = read_def(args.def_path)
    free = defaultdict(list)
    for name, (master, x, y) in cells.items():
        if name.startswith("spare_"):
            free[short(master)].append(name)
    used = set()
    edits = ["# Generated by scripts/eco_spares.py from the synthesized patch and its binding; do not edit."]
    record = []
    register_map = []
    overused = set()
    violations = []

    def where(inst):
        master, x, y = cells[inst]
        return (x, y)

    def net_points(net):
        return [where(inst) for inst, pin in nets[net] if inst in cells and inst != "PIN"]

    def base_reach(net):
        """How much more wire the driver of a base net may take."""
        for inst, pin in nets[net]:
            if inst in cells and pin in OUTPUT_PINS:
                if re.search(r"__s?df", cells[inst][0]):
                    return REACH_FLOP
                drive = re.search(r"_(\d+)$", cells[inst][0])
                strength = int(drive.group(1)) if drive else 1
                for most, reach in REACH_BY_DRIVE:
                    if strength <= most:
                        return reach
                return REACH_EXISTING
        return REACH_EXISTING

    def base_leg(bases, here):
        """The base net nearest to a new load, its leg and how far beyond its reach."""
        best = None
        # A net routed again in the ECO loses any wire above met3, which is
        # frozen, so nets with wire up there are not loaded.
        usable = [base for base in bases if base not in upper]
        if not usable:
            raise MapError(f"every net of {' '.join(bases)} has wire on met4 or met5")
        for base in usable:
            leg = min(manhattan(p, here) for p in net_points(base))
            over = max(0.0, leg - base_reach(base))
            if best is None or (over, leg) < (best[2], best[1]):
                best = (base, leg, over)
        return best

    for pair in args.domain:
        domain, top = pair.split("=")
        patch, ports = read_patch(args.patch, top.split("+"))
        binding = read_binding(args.binding, domain)

        # A weak net that the patch must load goes through a buffer spare,
        # which also takes named existing loads off it.
        for port, (kind, targets) in list(binding.items()):
            if kind != "buffered":
                continue
            base, buffer, moved = targets[0], targets[1], [tuple(load.rsplit("/", 1)) for load in targets[2:]]
            if base not in nets or buffer not in cells or short(cells[buffer][0]) != "buf_4" or buffer in used:
                raise MapError(f"{domain}: cannot buffer {base} with {buffer}")
            inner = f"eco_{domain}_{re.sub(r'[^A-Za-z0-9]', '_', base).strip('_')}_buffered"
            nets[inner] = [(buffer, "X")] + [(inst, pin) for inst, pin in moved]
            edits.append(f"\n# {domain}: {base} buffered by {buffer}")
            edits.append(f"new_net {inner}")
            edits.append(f"connect_pin {{{buffer}}} A {{{base}}}")
            edits.append(f"connect_pin {{{buffer}}} X {{{inner}}}")
            for inst, pin in moved:
                if pins.get((inst, pin)) != base:
                    raise MapError(f"{domain}: {inst}/{pin} is not on {base}")
                edits.append(f"connect_pin {{{inst}}} {pin} {{{inner}}}")
            used.add(buffer)
            record.append(f"{domain} {base} buffered by {buffer} for the patch and {len(moved)} of its loads")
            binding[port] = ("net", [inner])
        driven_ports = {net for master, connections in patch.values() for pin, net in connections.items() if pin in ("X", "Y", "Q")}
        for port, direction in ports.items():
            if port not in binding and port not in driven_ports:
                raise MapError(f"{domain}: port {port} of {top} has no binding and no driver")

        # Nets of the patch: driver and loads among patch cells and bound ports
        drivers = {}
        loads = defaultdict(list)
        for name, (master, connections) in patch.items():
            for pin, net in connections.items():
                if pin in ("X", "Y", "Q"):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

        def anchors(net):
            """Fixed places on a patch net: its bound base net's pins, or bound pins."""
            if net in binding and binding[net][0] == "net":
                points = []
                for base in binding[net][1]:
                    if base not in nets:
                        raise MapError(f"{domain}: bound net {base} is not in the DEF")
                    points += net_points(base)
                return points
            if net in binding and binding[net][0] == "pin":
                return [where(inst) for inst, pin in binding[net][1]]
            return []

        # Place each patch cell at the spare of its function nearest to its
        # connections, several rounds, rare functions first.
        position = {}
        every_anchor = [p for port in ports for p in anchors(port)]
        if not every_anchor:
            raise MapError(f"{domain}: no bound net has a place")
        centre = (sum(p[0] for p in every_anchor) / len(every_anchor), sum(p[1] for p in every_anchor) / len(every_anchor))
        for name in patch:
            position[name] = centre
        assignment = {}

        def spare_master(master):
            return SEQUENTIAL.get(master, master)

        def kinds(master):
            spares = list(free.get(spare_master(master), []))
            for other, pins_of, ties in SUBSTITUTES.get(master, []):
                spares += free.get(other, [])
            return spares

        def substitute(master, spare):
            kind = short(cells[spare][0])
            for other, pins_of, ties in SUBSTITUTES.get(master, []):
                if other == kind:
                    return pins_of, ties
            return None

        def penalty(master, spare):
            return 0.0 if short(cells[spare][0]) == spare_master(master) else SUBSTITUTE_COST

        def spare_pins(master, spare, pin):
            kind = short(cells[spare][0])
            if kind == spare_master(master):
                return [pin]
            return substitute(master, spare)[0][pin]

        def spare_reach(spare):
            return REACH.get(short(cells[spare][0]), REACH_DEFAULT)

        def allowed(name, spare):
            if spare in binding.get("avoid", ("avoid", []))[1]:
                return False
            module = name.split(".", 1)[0]
            clusters = binding.get("clusters:" + module)
            return clusters is None or spare_cluster(spare) in clusters[1]

        for _ in range(8):
            for name, (master, connections) in patch.items():
                points = []
                for pin, net in connections.items():
                    if pin == "CLK":
                        continue
                    fixed = anchors(net)
                    if fixed:
                        here = position[name]
                        points.append(min(fixed, key=lambda p: manhattan(p, here)))
                    others = [cell for cell, _ in loads.get(net, []) if cell != name]
                    if net in drivers and drivers[net][0] != name:
                        others.append(drivers[net][0])
                    points += [position[cell] for cell in others]
                if points:
                    position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            taken = set(used)
            assignment = {}
            order = sorted(patch, key=lambda name: (len(kinds(patch[name][0])), name))
            for name in order:
                master, connections = patch[name]
                want = spare_master(master)
                candidates = [spare for spare in kinds(master) if spare not in taken and allowed(name, spare)]
                if master in SEQUENTIAL:
                    clock = binding.get("clk", ("clock", ""))[1]
                    candidates = [spare for spare in candidates if clock in (pins.get((spare, "CLK")) or "")]
                if not candidates:
                    overused.add(master)
                    break
                spare = min(candidates, key=lambda spare: (manhattan(where(spare), position[name]) + penalty(master, spare), spare))
                assignment[name] = spare
                taken.add(spare)
            if overused:
                break
            for name, spare in assignment.items():
                position[name] = where(spare)
        if overused:
            continue

        # Improve by moves and swaps: the cost is every patch net's half
        # perimeter, with what lies beyond its driver's reach counted ten
        # times, since a buffered leg costs a buf_4 spare.
        def cost_of(net):
            points = []
            if net in drivers:
                points.append(where(assignment[drivers[net][0]]))
            here = [where(assignment[cell]) for cell, _ in loads.get(net, [])]
            points += here
            fixed = anchors(net)
            if fixed and here:
                if net in drivers:
                    points += fixed
                elif binding[net][0] == "net":
                    # a base net: the new leg from its nearest pin to each load
                    legs = [base_leg(binding[net][1], q) for q in here]
                    return sum(leg for _, leg, _ in legs) + 1000 * sum(over for _, _, over in legs)
            if len(points) < 2:
                return 0.0
            length = hpwl(points)
            reach = spare_reach(assignment[drivers[net][0]]) if net in drivers else REACH_EXISTING
            return length + 10 * max(0.0, length - reach)

        patch_nets = sorted(set(drivers) | set(loads))
        cell_nets = defaultdict(list)
        for net in patch_nets:
            if net in drivers:
                cell_nets[drivers[net][0]].append(net)
            for cell, _ in loads.get(net, []):
                cell_nets[cell].append(net)
        taken = set(used) | set(assignment.values())
        improved = True
        while improved:
            improved = False
            for name in sorted(patch):
                master = patch[name][0]
                touched = set(cell_nets[name])
                before = sum(cost_of(net) for net in touched) + penalty(master, assignment[name])
                best = (before, None, None)
                current = assignment[name]
                for spare in kinds(master):
                    if spare == current or not allowed(name, spare):
                        continue
                    if master in SEQUENTIAL and binding.get("clk", ("clock", ""))[1] not in (pins.get((spare, "CLK")) or ""):
                        continue
                    other = next((cell for cell, placed in assignment.items() if placed == spare), None)
                    if spare in taken and other is None:
                        continue
                    if other and not allowed(other, current):
                        continue
                    if other and short(cells[current][0]) not in [spare_master(patch[other][0])] + [kind for kind, _, _ in SUBSTITUTES.get(patch[other][0], [])]:
                        continue
                    nets_here = touched | (set(cell_nets[other]) if other else set())
                    start = sum(cost_of(net) for net in nets_here) + penalty(master, current) + (penalty(patch[other][0], spare) if other else 0)
                    assignment[name] = spare
                    if other:
                        assignment[other] = current
                    after = sum(cost_of(net) for net in nets_here) + penalty(master, spare) + (penalty(patch[other][0], current) if other else 0)
                    assignment[name] = current
                    if other:
                        assignment[other] = spare
                    if after < start - 1e-6 and start - after > best[0] - before + 1e-6 or (best[1] is None and after < start - 1e-6):
                        best = (before - (start - after), spare, other)
                if best[1] is not None:
                    spare, other = best[1], best[2]
                    if other:
                        assignment[other] = current
                    else:
                        taken.discard(current)
                        taken.add(spare)
                    assignment[name] = spare
                    improved = True
        for name, spare in assignment.items():
            position[name] = where(spare)

        # Reach: a patch net driven by a spare that reaches too far gets the
        # nearest free buf_4 as its driver.
        def net_length(net):
            points = []
            if net in drivers:
                points.append(position[drivers[net][0]])
            points += [position[cell] for cell, _ in loads.get(net, [])]
            fixed = anchors(net)
            if fixed and points:
                if net in binding and binding[net][0] == "net" and net not in drivers:
                    # A base net that the patch loads: the new leg from its nearest pin
                    return max(base_leg(binding[net][1], q)[1] for q in points), "base"
                points += fixed
            return (hpwl(points) if len(points) > 1 else 0.0), "patch"

        taken = set(used) | set(assignment.values())
        buffers = {}
        for net in list(drivers):
            length, kind = net_length(net)
            reach = spare_reach(assignment[drivers[net][0]])
            if length > reach:
                candidates = [spare for spare in free.get("buf_4", []) if spare not in taken and spare not in binding.get("avoid", ("avoid", []))[1]]
                if not candidates:
                    overused.add("buf_4")
                    continue
                here = position[drivers[net][0]]
                spare = min(candidates, key=lambda spare: (manhattan(where(spare), here), spare))
                taken.add(spare)
                buffers[net] = spare
        for net in loads:
            if net not in drivers and net in binding and binding[net][0] == "net":
                for cell, _ in loads[net]:
                    base, leg, over = base_leg(binding[net][1], position[cell])
                    if over > 0:
                        violations.append(f"{domain}: base net {base} ({net}) would reach {leg:.0f} um to {cell}, "
                                          f"{over:.0f} um beyond its driver's reach")
        if overused:
            continue

        # Edits
        def base_net(net, here):
            return base_leg(binding[net][1], here)[0]

        names = {}
        edits.append(f"\n# {domain}: {top}")
        for net in sorted(drivers):
            name, pin = drivers[net]
            spare = assignment[name]
            if pin != "Q":
                pin = "X" if re.match(r"(xor2|mux2|buf|and2)_", short(cells[spare][0])) else "Y"
            existing = pins.get((spare, pin))
            if existing:
                names[net] = existing
            else:
                names[net] = f"eco_{domain}_{re.sub(r'[^A-Za-z0-9]', '_', net).strip('_')}"
                edits.append(f"new_net {names[net]}")
                edits.append(f"connect_pin {{{spare}}} {pin} {{{names[net]}}}")
        for net, spare in sorted(buffers.items()):
            inner = names[net] + "_buffered"
            # the driver keeps the short leg to the buffer; the buffer takes the net's loads
            edits.append(f"new_net {inner}")
            edits.append(f"connect_pin {{{spare}}} A {{{names[net]}}}")
            edits.append(f"connect_pin {{{spare}}} X {{{inner}}}")
            names[net + "#driven"] = inner
        for name in sorted(patch):
            master, connections = patch[name]
            spare = assignment[name]
            for pin, net in sorted(connections.items()):
                if pin in ("X", "Y", "Q"):
                    continue
                if pin == "CLK":
                    clock = pins.get((spare, "CLK"))
                    record.append(f"{domain} {name} CLK stays on {clock}")
                    continue
                if net in drivers:
                    target = names.get(net + "#driven", names[net])
                elif net in binding and binding[net][0] == "net":
                    target = base_net(net, where(spare))
                else:
                    raise MapError(f"{domain}: {name}/{pin} is on {net}, which nothing drives")
                for spare_pin in spare_pins(master, spare, pin):
                    edits.append(f"connect_pin {{{spare}}} {spare_pin} {{{target}}}")
            tied = substitute(master, spare)
            for spare_pin in (tied[1] if tied else []):
                high = spare_cluster(spare) + "_high"
                if high not in nets:
                    raise MapError(f"{domain}: {spare} needs its cluster's high tie, and {high} is not in the DEF")
                edits.append(f"connect_pin {{{spare}}} {spare_pin} {{{high}}}")
        for port, (kind, targets) in sorted(binding.items()):
            if kind != "pin":
                continue
            if port not in drivers:
                raise MapError(f"{domain}: output {port} is not driven by a patch cell")
            for inst, pin in targets:
                target = names.get(port + "#driven", names[port])
                edits.append(f"connect_pin {{{inst}}} {pin} {{{target}}}")

        # Record
        record.append(f"{domain}: {len(patch)} patch cells, {len(buffers)} buffered legs")
        for name in sorted(patch, key=lambda name: assignment[name]):
            master, connections = patch[name]
            spare = assignment[name]
            out = [net for pin, net in connections.items() if pin in ("X", "Y", "Q")][0]
            length, kind = net_length(out)
            reach = REACH.get(master, REACH_DEFAULT)
            driven = "buf_4 " + buffers[out] if out in buffers else f"{length:.0f} um of {reach:.0f}"
            x, y = where(spare)
            kind = short(cells[spare][0])
            function = master if kind == SEQUENTIAL.get(master, master) else f"{master} as {kind}"
            record.append(f"{domain} {name:8s} {function:9s} {spare:34s} {spare_cluster(spare):26s} ({x:7.1f}, {y:6.1f})  output {out}: {driven}")
            if master in SEQUENTIAL:
                if out not in binding or binding[out][0] != "register":
                    raise MapError(f"{domain}: register {name} has no register name in the binding")
                register_map.append((binding[out][1], spare))
        for net, spare in sorted(buffers.items()):
            points = [position[cell] for cell, _ in loads.get(net, [])] + anchors(net)
            record.append(f"{domain} buffer {spare} drives {net}: {hpwl(points + [where(spare)]):.0f} um of {REACH['buf_4']:.0f}")
        used |= set(assignment.values()) | set(buffers.values())

    if overused:
        if args.overused:
            open(args.overused, "w").write(" ".join(sorted(overused)) + "\n")
        print(f"eco_spares: the spares cannot give {' '.join(sorted(overused))}", file=sys.stderr)
        return 3
    if violations:
        print("\n".join(record))
        print("\n".join(violations), file=sys.stderr)
        return 1
    with open(args.edits, "w") as stream:
        stream.write("\n".join(edits) + "\n")
    with open(args.record, "w") as stream:
        stream.write("\n".join(record) + "\n")
    with open(args.used, "w") as stream:
        stream.write("".join(f"{spare}\n" for spare in sorted(used)))
    with open(args.map, "w") as stream:
        for top, spare in register_map:
            stream.write(f"{top}\t{spare}\n")
    print("\n".join(record))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MapError as error:
        print(f"eco_spares: {error}", file=sys.stderr)
        sys.exit(1)
