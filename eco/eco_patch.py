#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Functional patch of changed enable cones
# ============================================================================
"""Write the cells that take a routed netlist to a resynthesized one.

The targets are cell input pins (here the counters' clock-gate enables).
Each target's fan-in cone is read from the new netlist down to register
outputs, ports and macro pins, whose names both netlists share.  Every net
of that cone is matched by simulation signature against the routed
netlist's nets; a matched net is reused, and only the gates whose function
the routed netlist lacks are copied.  The result is a JSON patch that the
layout stage applies.
"""

import argparse
import fnmatch
import glob
import json
import random
import re
import sys


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "functions": {}, "sequential": False}
            if re.search(r'\b(ff|latch|statetable)\s*\(', body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                cell["pins"][pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function and direction and direction.group(1) == "output":
                    cell["functions"][pin.group(1)] = function.group(1)
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced group in Liberty")


def compile_function(expression):
    # The kit's functions use only !, *, &, +, ^, parentheses and 0 or 1
    symbols = {"!": "~", "*": "&", "&": "&", "+": "|", "^": "^", "(": "(", ")": ")", "0": "0", "1": "MASK"}
    out = []
    for token in re.findall(r"[A-Za-z_][\w\[\]]*|[()!*&+^]|[01]", expression):
        out.append(symbols.get(token, "v[%r]" % token))
    return eval("lambda v, MASK: (%s) & MASK" % " ".join(out))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    netlist = {"name": module.group(1), "ports": {}, "instances": {}, "assigns": []}
    name = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in split_statements(body):
        statement = statement.strip()
        head = re.match(r"(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if head:
            for port in head.group(5).split(","):
                port = clean(port)
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist["ports"]["%s[%d]" % (port, bit)] = head.group(1)
                else:
                    netlist["ports"][port] = head.group(1)
            continue
        if re.match(r"(wire|reg|supply0|supply1)\b", statement):
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            netlist["assigns"].append((clean(assign.group(1)), clean(assign.group(2))))
            continue
        instance = re.match(name + r"\s+" + name + r"\s*\((.*)\)$", statement, re.S)
        if instance:
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
                value = pin.group(2)
                if value.startswith("{"):
                    # A bus, most significant bit first
                    bits = [clean(bit) for bit in value.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        connections["%s[%d]" % (pin.group(1), len(bits) - 1 - index)] = bit
                elif value:
                    connections[pin.group(1)] = clean(value)
            netlist["instances"][clean(instance.group(2))] = {"master": instance.group(1),
                                                               "pins": connections}
    return netlist


def split_statements(body):
    statements, current, escaped = [], [], False
    for character in body:
        if character == "\\":
            escaped = True
        elif escaped and character in " \t\n":
            escaped = False
        if character == ";" and not escaped:
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
    return statements


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


def read_def_places(path):
    """Placed origins of components and pins of a DEF, in its units."""
    places = {}
    section = None
    pin = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
            elif section == "pins":
                start = re.match(r"\s*- (\S+) ", line)
                if start:
                    pin = start.group(1).replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    places["port:" + pin] = (int(match.group(1)), int(match.group(2)))
    return places


def constant(net):
    match = re.match(r"\d*'b([01])$", net)
    return int(match.group(1)) if match else None


class Design:
    """A flat netlist with drivers, loads and the cells' functions."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        for left, right in netlist["assigns"]:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for instance, data in netlist["instances"].items():
            pins = cells.get(data["master"], {}).get("pins", {})
            for pin, net in data["pins"].items():
                net = self.resolve(net)
                if pins.get(pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, direction in netlist["ports"].items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads.setdefault(self.resolve(port), []).append(("", port))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_leaf(self, net):
        if constant(net) is not None or net not in self.driver:
            return True
        instance, pin = self.driver[net]
        if instance == "":
            return True
        cell = self.cells.get(self.netlist["instances"][instance]["master"])
        return cell is None or cell["sequential"] or pin not in cell["functions"]

    def leaf_key(self, net):
        if constant(net) is not None:
            return "const:%d" % constant(net)
        if net not in self.driver:
            return "undriven:" + net
        instance, pin = self.driver[net]
        if instance == "":
            return "port:" + pin
        return "pin:%s/%s" % (instance, pin)

    def cone(self, net, stop=None):
        """Gates of the fan-in cone of a net, in evaluation order."""
        order, seen = [], set()
        stack = [(self.resolve(net), False)]
        while stack:
            current, expanded = stack.pop()
            if self.is_leaf(current) or (stop and current in stop):
                continue
            instance, pin = self.driver[current]
            if expanded:
                if instance not in seen:
                    seen.add(instance)
                    order.append(instance)
                continue
            if instance in seen:
                continue
            stack.append((current, True))
            data = self.netlist["instances"][instance]
            cell = self.cells[data["master"]]
            for input_pin in cell["pins"]:
                if cell["pins"][input_pin] == "input" and input_pin in data["pins"]:
                    stack.append((self.resolve(data["pins"][input_pin]), False))
        return order

    def leaves(self, instances):
        found = set()
        for instance in instances:
            data = self.netlist["instances"][instance]
            cell = self.cells[data["master"]]
            for pin, direction in cell["pins"].items():
                if direction == "input" and pin in data["pins"]:
                    net = self.resolve(data["pins"][pin])
                    if self.is_leaf(net):
                        found.add(net)
        return found


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
class Simulator:
    """Bit-parallel simulation with a bias per register bus and column.

    Uniform random words almost never make a 16-bit AND true, so each
    column draws one probability for every bus (a leaf name without its
    bit index), and the bus's bits follow it.
    """

    BIASES = (0.5, 0.5, 0.03, 0.97, 0.0, 1.0)

    def __init__(self, seed, width=1024):
        self.random = random.Random(seed)
        self.width = width
        self.mask = (1 << width) - 1
        self.leaf_values = {}
        self.bus_bias = {}
        self.compiled = {}

    def leaf(self, key):
        if key == "const:0":
            return 0
        if key == "const:1":
            return self.mask
        if key not in self.leaf_values:
            bus = re.sub(r"\[\d+\]", "", key)
            if bus not in self.bus_bias:
                self.bus_bias[bus] = [self.random.choice(self.BIASES) for _ in range(self.width)]
            value = 0
            for column, bias in enumerate(self.bus_bias[bus]):
                if self.random.random() < bias:
                    value |= 1 << column
            self.leaf_values[key] = value
        return self.leaf_values[key]

    def function(self, master, pin, cells):
        if (master, pin) not in self.compiled:
            self.compiled[(master, pin)] = compile_function(cells[master]["functions"][pin])
        return self.compiled[(master, pin)]

    def evaluate(self, design, nets):
        """Signature of every combinational net in the cones of the given nets."""
        values = {}
        order = []
        seen = set()
        for net in nets:
            for instance in design.cone(net):
                if instance not in seen:
                    seen.add(instance)
                    order.append(instance)
        order = topological(design, order)
        for instance in order:
            data = design.netlist["instances"][instance]
            cell = design.cells[data["master"]]
            inputs = {}
            for pin, direction in cell["pins"].items():
                if direction == "input":
                    net = design.resolve(data["pins"].get(pin, "1'b0"))
                    inputs[pin] = values[net] if net in values else self.leaf(design.leaf_key(net))
            for pin in cell["functions"]:
                if pin in data["pins"]:
                    function = self.function(data["master"], pin, design.cells)
                    values[design.resolve(data["pins"][pin])] = function(inputs, self.mask)
        for net in nets:
            net = design.resolve(net)
            if net not in values:
                values[net] = self.leaf(design.leaf_key(net))
        return values


def topological(design, instances):
    members = set(instances)
    placed, order = set(), []

    def visit(instance):
        stack = [(instance, False)]
        while stack:
            current, expanded = stack.pop()
            if current in placed:
                continue
            if expanded:
                placed.add(current)
                order.append(current)
                continue
            stack.append((current, True))
            data = design.netlist["instances"][current]
            cell = design.cells[data["master"]]
            for pin, direction in cell["pins"].items():
                if direction == "input" and pin in data["pins"]:
                    net = design.resolve(data["pins"][pin])
                    if net in design.driver and design.driver[net][0] in members:
                        if design.driver[net][0] not in placed:
                            stack.append((design.driver[net][0], False))

    for instance in instances:
        visit(instance)
    return order


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def cell_family(master):
    return re.sub(r"x[\dp]+(f|DC)?_ASAP7_75t_(R|L|SL)$", "", master)


def make_patch(base, new, targets, seeds, places):
    """Cells and connections that give each target pin the new netlist's function."""
    simulators = [Simulator(seed) for seed in seeds]
    target_nets = [new.resolve(new.netlist["instances"][inst]["pins"][pin]) for inst, pin in targets]
    new_values = [sim.evaluate(new, target_nets) for sim in simulators]

    # Every combinational net of the base that reads the same registers
    base_roots = set()
    region = {inst.split(".")[0] for inst, _ in targets}
    for instance, data in base.netlist["instances"].items():
        cell = base.cells.get(data["master"])
        if cell and cell["sequential"] and instance.split(".")[0] in region:
            for pin, direction in cell["pins"].items():
                if direction == "input" and pin in data["pins"]:
                    base_roots.add(data["pins"][pin])
    base_values = [sim.evaluate(base, sorted(base_roots)) for sim in simulators]
    by_signature = {}
    for net in base_values[0]:
        key = tuple(values[net] for values in base_values)
        by_signature.setdefault(key, []).append(net)

    new_depth, base_depth = {}, {}

    def source_place(net):
        instance, pin = base.driver.get(net, ("", net))
        return places.get(instance or "port:" + pin)

    def existing(net, anchor):
        key = tuple(values[net] if net in values else sim.leaf(new.leaf_key(net))
                    for values, sim in zip(new_values, simulators))
        # A net of equal function is reused only where it has no more gate
        # levels than the new netlist gives it: an adder's ripple carry has
        # the function of a wide AND but twice its depth.  Of those left,
        # a buffered copy near the clock gate serves before a far source.
        limit = depth(new, net, new_depth)
        candidates = [name for name in by_signature.get(key, []) if depth(base, name, base_depth) <= limit]
        if not candidates:
            return None

        def distance(name):
            place = source_place(name)
            if place is None:
                return float("inf")
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

        return min(candidates, key=lambda name: (depth(base, name, base_depth), distance(name), name))

    mapping, cells, nets = {}, [], []

    def realize(net, anchor):
        net = new.resolve(net)
        if net in mapping:
            return mapping[net]
        found = existing(net, anchor)
        if found is None and new.is_leaf(net):
            found = base_leaf(base, new.leaf_key(net))
        if found is not None:
            mapping[net] = found
            return found
        instance, out_pin = new.driver[net]
        data = new.netlist["instances"][instance]
        name = "eco1_net_%d" % len(nets)
        nets.append(name)
        mapping[net] = name
        pins = {}
        for pin, direction in new.cells[data["master"]]["pins"].items():
            if pin not in data["pins"]:
                continue
            if direction == "input":
                pins[pin] = realize(data["pins"][pin], anchor)
            elif pin == out_pin:
                pins[pin] = name
        cells.append({"source": instance, "master": data["master"], "pins": pins})
        return name

    rewires = []
    for (instance, pin), net in zip(targets, target_nets):
        anchor = places[instance]
        rewires.append({"instance": instance, "pin": pin, "net": realize(net, anchor),
                        "old_net": base.resolve(base.netlist["instances"][instance]["pins"][pin])})
    return cells, nets, rewires


def depth(design, net, memo):
    """Gate levels from the registers and ports to a net."""
    net = design.resolve(net)
    if net in memo:
        return memo[net]
    for instance in design.cone(net):
        data = design.netlist["instances"][instance]
        cell = design.cells[data["master"]]
        inputs = [design.resolve(data["pins"][pin]) for pin, direction in cell["pins"].items()
                  if direction == "input" and pin in data["pins"]]
        step = 0 if re.match(r"(BUF|HB)", data["master"]) else 1
        here = step + max([memo.get(item, 0) for item in inputs] + [0])
        for pin in cell["functions"]:
            if pin in data["pins"]:
                memo[design.resolve(data["pins"][pin])] = here
    memo.setdefault(net, 0)
    return memo[net]


def base_leaf(base, key):
    kind, _, name = key.partition(":")
    if kind == "const":
        return "1'b" + name
    if kind == "port":
        return name
    if kind == "pin":
        instance, pin = name.rsplit("/", 1)
        if instance in base.netlist["instances"]:
            net = base.netlist["instances"][instance]["pins"].get(pin)
            if net is not None:
                return base.resolve(net)
    raise SystemExit("no net in the base for leaf %s" % key)


def dead_cells(base, rewires, cells):
    """Base gates that drive nothing once the targets are rewired."""
    removed = {(rewire["instance"], rewire["pin"]) for rewire in rewires}
    added = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            added.setdefault(net, 0)
            added[net] += 1
    dead = set()
    changed = True
    while changed:
        changed = False
        for instance, data in base.netlist["instances"].items():
            if instance in dead:
                continue
            cell = base.cells.get(data["master"])
            if not cell or cell["sequential"] or not cell["functions"]:
                continue
            outputs = [base.resolve(data["pins"][pin]) for pin in cell["functions"] if pin in data["pins"]]
            live = False
            for net in outputs:
                loads = [load for load in base.loads.get(net, [])
                         if load not in removed and load[0] not in dead]
                if loads or added.get(net):
                    live = True
            if outputs and not live:
                dead.add(instance)
                changed = True
    return sorted(dead)


def reuse_dead(base, cells, dead):
    """Give new gates the places of dead gates of the same kind, nearest master first."""
    free = {}
    for instance in dead:
        master = base.netlist["instances"][instance]["master"]
        free.setdefault(cell_family(master), []).append((instance, master))
    for cell in cells:
        pool = free.get(cell_family(cell["master"]), [])
        if not pool:
            continue
        pool.sort(key=lambda item: (item[1] != cell["master"], item[0]))
        instance, master = pool.pop(0)
        old_pins = set(base.cells[master]["pins"])
        if set(cell["pins"]) - old_pins:
            pool.insert(0, (instance, master))
            continue
        cell["reuse"] = instance
        cell["master"] = master
    return [instance for instance in dead if not any(cell.get("reuse") == instance for cell in cells)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="routed netlist")
    parser.add_argument("--base-def", required=True, help="routed layout of the base netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--target", action="append", required=True, help="INSTANCE_PATTERN/PIN")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = []
    for pattern in args.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            raise SystemExit("no Liberty matches %s" % pattern)
        liberty += found
    cells = read_liberty(liberty)
    base = Design(read_netlist(args.base), cells)
    new = Design(read_netlist(args.new), cells)

    targets = []
    for target in args.target:
        pattern, pin = target.rsplit("/", 1)
        matched = sorted(name for name in new.netlist["instances"] if fnmatch.fnmatchcase(name, pattern))
        if not matched:
            raise SystemExit("no instance matches %s" % pattern)
        for instance in matched:
            if instance not in base.netlist["instances"]:
                raise SystemExit("%s is not in the base netlist" % instance)
            targets.append((instance, pin))

    places = read_def_places(args.base_def)
    patch_cells, nets, rewires = make_patch(base, new, targets, seeds=(1, 2), places=places)
    changed = [rewire for rewire in rewires if rewire["net"] != rewire["old_net"]]
    dead = dead_cells(base, changed, patch_cells)
    left = reuse_dead(base, patch_cells, dead)

    added = 0
    for index, cell in enumerate(patch_cells):
        if "reuse" in cell:
            cell["name"] = cell["reuse"]
        else:
            cell["name"] = "%s_cell_%d" % (args.prefix, added)
            added += 1
    renamed = {net: "%s_net_%d" % (args.prefix, index) for index, net in enumerate(nets)}
    for cell in patch_cells:
        cell["pins"] = {pin: renamed.get(net, net) for pin, net in cell["pins"].items()}
    for rewire in rewires:
        rewire["net"] = renamed.get(rewire["net"], rewire["net"])

    patch = {
        "base": args.base,
        "new": args.new,
        "targets": ["%s/%s" % target for target in targets],
        "rewires": changed,
        "unchanged_targets": len(rewires) - len(changed),
        "nets": [renamed[net] for net in nets],
        "cells": patch_cells,
        "cells_added": added,
        "cells_reused": len(patch_cells) - added,
        "dead_left": left,
    }
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1, sort_keys=True)
    # The layout stage reads the same patch as plain Tcl lists, one a line.
    with open(args.out.rsplit(".", 1)[0] + ".lst", "w") as out:
        out.write("# generated by eco/eco_patch.py from %s and %s\n" % (args.base, args.new))
        for target in patch["targets"]:
            out.write("target {%s}\n" % target)
        for net in patch["nets"]:
            out.write("net %s\n" % net)
        for cell in patch_cells:
            kind = "reuse" if "reuse" in cell else "new"
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(cell["pins"].items()))
            out.write("cell %s {%s} %s {%s}\n" % (kind, cell["name"], cell["master"], pins))
        for rewire in changed:
            out.write("rewire {%s} %s {%s}\n" % (rewire["instance"], rewire["pin"], rewire["net"]))
    kinds = {}
    for cell in patch_cells:
        kinds[cell["master"]] = kinds.get(cell["master"], 0) + 1
    print("targets %d, rewired %d" % (len(targets), len(changed)))
    print("gates %d: added %d, on dead gates %d; new nets %d; dead gates left %d"
          % (len(patch_cells), added, len(patch_cells) - added, len(nets), len(left)))
    for master in sorted(kinds):
        print("  %-24s %3d" % (master, kinds[master]))
    for instance in left:
        print("  dead %s %s" % (instance, base.netlist["instances"][instance]["master"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
