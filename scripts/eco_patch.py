#!/usr/bin/env python3
"""Write the functional patch of an ECO as router commands.

Both synthesized netlists, before and after the RTL change, are compared cone
by cone. The cone of a net is the logic between it and the nearest flip-flop
outputs, ports, macro outputs, clock gates and constants, and two nets match
when their cones have the same cells in the same structure over the same
flip-flops and ports. Every input pin of a flip-flop, macro or clock gate, and
every output port, whose cone no longer matches is a change. Register names
match between the netlists, gate and net names do not.

The points file names nets whose function the change replaces on purpose: a
removed register that a vote of its copies stands for, and the root of a reset
net whose driver changes. Each side of a point counts as one and the same
signal, so the logic that reads it is not taken again, and the old net keeps
its loads and its buffers while a new cone drives it.

The output is a Tcl script for the routed database: it removes the registers
that the change removes, creates the cells of every changed cone that the
routed design does not already hold (reusing a net of the old netlist
wherever one with the same cone is still in the database), and joins the
changed pins to them. Placement, clocks and scan are left to the ECO script.
"""

import argparse
import json
import re
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df\w+|dlx\w+|dlr\w+|s?dlclkp)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp")
CONSTANT = re.compile(r"^sky130_fd_sc_hd__conb")


class Netlist:
    """A flat gate-level netlist: ports, instances and their pin connections."""

    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in [n.strip() for n in names.split(",")]:
                bits = [name]
                if width:
                    high, low = [int(v) for v in width[1:-1].split(":")]
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in pattern.findall(body):
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections.strip(), re.S):
                if expression == "":
                    continue
                if expression.startswith("{"):
                    items = [normalize(item) for item in expression.strip("{} \n").split(",")]
                    for index, item in enumerate(reversed(items)):
                        pins[f"{pin}[{index}]"] = item
                else:
                    pins[pin] = normalize(expression)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def pin_net(self, instance, pin):
        return self.instances[instance][1].get(pin)


def normalize(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        expression = expression[1:].strip()
    return expression


def base_name(instance):
    """The register's name: its RTL name, without the mapping suffix or the
    suffix of a copy that the layout made of a clock gate."""
    return re.sub(r"_copy\d+$", "", instance.split("$", 1)[0])


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def cell_kind(master):
    return re.sub(r"_\d+$", "", master)


def read_functions(liberty):
    """Output functions of the kit's cells, as Python expressions over their input pins."""
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
            functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def boundary(netlist, net, points, inverted):
    """The key of a net that a cone stops at, and whether its value is inverted,
    or None for a net that a cell computes."""
    if net in points:
        return ("POINT", points[net]), points[net] in inverted
    if net in ("1'b0", "1'b1"):
        return ("CONST", net), False
    if net in netlist.inputs:
        return ("PORT", net), False
    if net not in netlist.driver:
        return ("UNDRIVEN", net), False
    instance, pin = netlist.driver[net]
    master = netlist.instances[instance][0]
    if SEQUENTIAL.match(master) or CLOCK_GATE.match(master):
        return ("REG", base_name(instance), pin), False
    if master.startswith("sky130_sram"):
        return ("MACRO", instance, pin), False
    if CONSTANT.match(master):
        return ("CONST", "1'b1" if pin == "HI" else "1'b0"), False
    return None


class Cones:
    """Values of nets over patterns given to the cones' boundaries. The same
    flip-flop, port or point gets the same pattern in both netlists, so nets
    whose cones compute the same function get the same value."""

    WIDTH = 4096
    MASK = (1 << WIDTH) - 1
    EXACT_SUPPORT = 18

    def __init__(self, netlist, directions, functions, points, inverted=()):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.points = points
        self.inverted = inverted
        self.supports = {}

    def evaluate(self, net, pattern, mask, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            edge = boundary(self.netlist, current, self.points, self.inverted)
            if edge is not None:
                key, invert = edge
                if key[0] == "CONST":
                    value = mask if key[1] == "1'b1" else 0
                else:
                    value = pattern(key)
                memo[current] = value ^ mask if invert else value
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            inputs = {p: n for p, n in pins.items() if self.directions[master][p] != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit(f"eco_patch: loop through {current}")
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_patch: no function for {master}/{pin}")
            memo[current] = eval(function, {}, {p: memo[n] for p, n in inputs.items()}) & mask
            stack.pop()
        return memo[net]

    def support(self, net, limit):
        """Boundary keys of a cone, or None once there are more than `limit`."""
        keys = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            edge = boundary(self.netlist, current, self.points, self.inverted)
            if edge is not None:
                if edge[0][0] != "CONST":
                    keys.add(edge[0])
                    if len(keys) > limit:
                        return None
                continue
            instance, _ = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            stack.extend(n for p, n in pins.items() if self.directions[master][p] != "OUTPUT")
        return keys


class RandomPatterns:
    def __init__(self, seed):
        self.random = __import__("random").Random(seed)
        self.patterns = {}

    def __call__(self, key):
        if key not in self.patterns:
            self.patterns[key] = self.random.getrandbits(Cones.WIDTH)
        return self.patterns[key]


def same_function(new_cones, new_net, old_cones, old_net):
    """Exact comparison by truth table where both cones together read few
    enough signals; otherwise the random values have already decided."""
    limit = Cones.EXACT_SUPPORT
    new_keys = new_cones.support(new_net, limit)
    old_keys = old_cones.support(old_net, limit) if new_keys is not None else None
    if new_keys is None or old_keys is None or len(new_keys | old_keys) > limit:
        return True
    keys = sorted(new_keys | old_keys, key=repr)
    width = 1 << len(keys)
    mask = (1 << width) - 1
    columns = {}
    for index, key in enumerate(keys):
        block = 1 << index
        column = 0
        unit = ((1 << block) - 1) << block
        period = block * 2
        for start in range(0, width, period):
            column |= unit << start
        columns[key] = column
    pattern = columns.__getitem__
    return new_cones.evaluate(new_net, pattern, mask, {}) == old_cones.evaluate(old_net, pattern, mask, {})


def sinks(netlist, directions):
    """Input pins of registers, macros and clock gates, and output ports."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        if SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or master.startswith("sky130_sram"):
            for pin, net in pins.items():
                if directions[master][pin] != "OUTPUT":
                    result[(base_name(name), pin)] = net
    for port in netlist.outputs:
        result[("PORT", port)] = port
    return result


PASSING = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$")


def logic_root(netlist, net):
    """The net back from `net` through buffers and inverters, and how often it is inverted."""
    inverted = False
    while net in netlist.driver:
        instance, pin = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if not PASSING.match(master):
            break
        if "inv" in master:
            inverted = not inverted
        net = pins["A"]
    return net, inverted


def find_points(new, old, rules):
    """Nets that stand for each other on purpose, numbered on both sides.

    A reset root is taken where the reset leaves its logic, before the buffers
    and inverters that the layout may have added, copied or split. Where the
    two netlists reach it through a different number of inverters, the new
    side is marked inverted."""
    new_points = {}
    old_points = {}
    inverted_points = set()
    split_points = set()
    full_names = {base_name(n): n for n in old.instances}
    new_full = {base_name(n): n for n in new.instances}
    for index, rule in enumerate(rules):
        if "vote_of" in rule:
            copies = [new.pin_net(new_full[c], "Q") for c in rule["vote_of"]]
            candidates = [net for net, (instance, pin) in new.driver.items()
                          if cell_kind(new.instances[instance][0]) == "sky130_fd_sc_hd__maj3"
                          and sorted(n for p, n in new.instances[instance][1].items() if p != "X") == sorted(copies)]
            if len(candidates) != 1:
                raise SystemExit(f"eco_patch: {len(candidates)} votes of {rule['vote_of']} in the new netlist")
            new_points[candidates[0]] = index
            if "replaces" in rule:
                old_points[old.pin_net(full_names[rule["replaces"]], "Q")] = index
            else:
                old_points[old.pin_net(full_names[rule["splits"]], "Q")] = index
                split_points.add(index)
        elif "root_at" in rule:
            instance, pin = rule["root_at"].rsplit("/", 1)
            new_net, new_inverted = logic_root(new, new.pin_net(new_full[instance], pin))
            old_net, old_inverted = logic_root(old, old.pin_net(full_names[instance], pin))
            new_points[new_net] = index
            old_points[old_net] = index
            if new_inverted != old_inverted:
                inverted_points.add(index)
        else:
            raise SystemExit(f"eco_patch: unknown point {rule}")
    return new_points, old_points, inverted_points, split_points


def tcl_name(name):
    """A database name in braces: the database keeps brackets in names escaped."""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--points", required=True, help="JSON list of intended replacements")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="any corner of the cell library, for the functions")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    # The old side is the routed design itself: the layout's repairs may have
    # given a net of the synthesized netlist another function under the same
    # name, so only the database's own cones are compared and reused.
    old = Netlist(arguments.database, directions)
    new = Netlist(arguments.new, directions)
    rules = json.load(open(arguments.points))
    new_points, old_points, inverted_points, split_points = find_points(new, old, rules)

    functions = read_functions(arguments.liberty)
    patterns = RandomPatterns(1)
    old_cones = Cones(old, directions, functions, old_points)
    new_cones = Cones(new, directions, functions, new_points, inverted_points)
    old_signature = {}
    new_signature = {}
    for net in list(old.driver) + list(old.inputs):
        old_cones.evaluate(net, patterns, Cones.MASK, old_signature)
    for net in list(new.driver) + list(new.inputs):
        new_cones.evaluate(net, patterns, Cones.MASK, new_signature)

    # Nets of the old netlist by cone, for reuse. A net that a point names is
    # only reached through the point.
    # A net is reused only where its driver is still in the database.
    old_by_signature = {}
    for net, value in old_signature.items():
        if net in old_points:
            if old_points[net] not in split_points:
                old_by_signature[value] = net
        elif net in old.inputs:
            old_by_signature.setdefault(value, net)
        elif net in old.driver:
            old_by_signature.setdefault(value, net)

    old_sinks = sinks(old, directions)
    new_sinks = sinks(new, directions)
    old_registers = {base_name(n): n for n, (m, _) in old.instances.items() if SEQUENTIAL.match(m)}
    new_registers = {base_name(n): n for n, (m, _) in new.instances.items() if SEQUENTIAL.match(m)}
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))

    changed = []
    for key, net in sorted(new_sinks.items()):
        if key[0] == "PORT" and key[1].startswith("scan_out"):
            continue
        if key[0] in new_registers and key[0] in added_registers:
            continue
        if key not in old_sinks:
            raise SystemExit(f"eco_patch: {key} is new but its instance is not an added register")
        if old_signature.get(old_sinks[key]) != new_signature.get(net) \
                or not same_function(new_cones, net, old_cones, old_sinks[key]):
            changed.append((key, net))

    # Cells to create, from each changed net back to what the old design holds
    lines = ["# Generated by scripts/eco_patch.py from the synthesized netlists; do not edit.",
             "set block [ord::get_db_block]", "set db [ord::get_db]"]
    created = {}
    new_cells = []
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return f"{prefix}_{counter[0]}"

    def old_net_expression(net):
        """Tcl that yields the database net of an old-netlist net."""
        if net in old_points:
            return f"$old_point_{old_points[net]}"
        if net in old.inputs:
            return f"[port_net {{{net}}}]"
        instance, pin = old.driver[net]
        return f"[pin_net {tcl_name(instance)} {pin}]"

    def build(net):
        """Tcl expression of the database net that carries new net `net`."""
        if net in created:
            return created[net]
        value = new_signature[net]
        if net in new_points:
            rule = rules[new_points[net]]
            reuse = None
        elif value in (0, Cones.MASK):
            # A constant comes from a tie cell of its own: an old net that is
            # constant only in function would bring a path with it.
            reuse = None
        else:
            reuse = old_by_signature.get(value)
            if reuse is not None and not same_function(new_cones, net, old_cones, reuse):
                reuse = None
        if reuse is not None and net not in new_points:
            expression = old_net_expression(reuse)
            created[net] = expression
            return expression
        if net in new.inputs:
            expression = f"[port_net {{{net}}}]"
            created[net] = expression
            return expression
        instance, pin = new.driver[net]
        master, pins = new.instances[instance]
        if SEQUENTIAL.match(master) and base_name(instance) in old_registers:
            expression = f"[pin_net {tcl_name(old_registers[base_name(instance)])} {pin}]"
            created[net] = expression
            return expression
        if SEQUENTIAL.match(master):
            if base_name(instance) not in added_registers:
                raise SystemExit(f"eco_patch: {net} comes from {instance}, which the old design lacks")
            expression = f"[new_q {tcl_name(new_registers[base_name(instance)])} {pin}]"
            created[net] = expression
            return expression
        point = new_points.get(net)
        if point in split_points:
            point = None
        if point is not None and point not in inverted_points:
            variable = f"point_{point}"
        else:
            variable = fresh("net")
        created[net] = f"${variable}"
        cell = fresh("upset_eco_cell")
        if point is not None and point not in inverted_points:
            lines.append(f"set {variable} [free_driver $old_point_{point}]")
        else:
            lines.append(f"set {variable} [odb::dbNet_create $block upset_eco_{variable}]")
        if point is not None and point in inverted_points:
            inverter = fresh("upset_eco_cell")
            lines.append(f"new_cell sky130_fd_sc_hd__inv_2 {inverter} [list A ${variable} Y [free_driver $old_point_{point}]]")
            new_cells.append((inverter, "sky130_fd_sc_hd__inv_2", "inverted point"))
        connections = []
        for p, n in sorted(pins.items()):
            if p == pin:
                connections.append((p, f"${variable}"))
            elif directions[master][p] != "OUTPUT":
                connections.append((p, build(n)))
        lines.append(f"new_cell {master} {cell} [list {' '.join(f'{p} {e}' for p, e in connections)}]")
        new_cells.append((cell, master, instance))
        return created[net]

    # Point nets of the old design, found before anything changes; their new
    # cones drive them
    # A reset root is found from a flop's pin, back through the buffers that
    # the layout added.
    for net, index in sorted(old_points.items(), key=lambda item: item[1]):
        instance, pin = old.driver[net]
        lines.append(f"set old_point_{index} [pin_net {tcl_name(instance)} {pin}]")

    for name in removed_registers:
        lines.append(f"leave_chain {tcl_name(old_registers[name])}")

    # Added registers first, so that cones can reach their outputs
    for name in added_registers:
        master, pins = new.instances[new_registers[name]]
        lines.append(f"new_register {master} {tcl_name(new_registers[name])}")
    # A register that stays as one of three copies: its output's loads move
    # to the vote, which reads it.
    for net, index in sorted(new_points.items(), key=lambda item: item[1]):
        if index in split_points:
            vote = build(net)
            cell = new_cells[-1][0]
            lines.append(f"take_loads $old_point_{index} {vote} {cell}")
    for name in added_registers:
        master, pins = new.instances[new_registers[name]]
        for pin, net in sorted(pins.items()):
            if directions[master][pin] != "OUTPUT" and pin != "CLK":
                lines.append(f"join_pin {tcl_name(new_registers[name])} {pin} {build(net)}")
            elif pin == "CLK":
                lines.append(f"clock_of {tcl_name(new_registers[name])} {net}")
    for (instance, pin), net in changed:
        if instance == "PORT":
            raise SystemExit(f"eco_patch: output port {pin} changed; ports are frozen")
        lines.append(f"join_pin {tcl_name(old_registers.get(instance, instance))} {pin} {build(net)}")
    for net, index in sorted(new_points.items(), key=lambda item: item[1]):
        build(net)
    for name in removed_registers:
        lines.append(f"remove_register {tcl_name(old_registers[name])}")

    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as stream:
        stream.write(f"registers added {len(added_registers)}, removed {len(removed_registers)}, "
                     f"pins changed {len(changed)}, cells created {len(new_cells)}\n")
        for name in added_registers:
            stream.write(f"add     {name}\n")
        for name in removed_registers:
            stream.write(f"remove  {name}\n")
        for (instance, pin), net in changed:
            stream.write(f"change  {instance}/{pin}\n")
        for cell, master, source in new_cells:
            stream.write(f"cell    {cell} {master} (from {source})\n")
    print(open(arguments.report).readline().strip())


if __name__ == "__main__":
    main()
