#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Functional patch of changed enable cones
# ============================================================================
"""Write the cells that take a routed netlist to a resynthesized one.

The targets are cell input pins (here the counters' clock-gate enables).
Each target's fan-in cone is read from the new netlist down to register
outputs, ports and macro pins, whose names both netlists share.  A net of
that cone whose exact function a base net already has is taken from the
base; only the gates whose function the base lacks are copied.  The patch
is written as JSON and as plain lines for the layout stage.
"""

import argparse
import fnmatch
import glob
import json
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
    symbols = {"!": "~", "*": "&", "&": "&", "+": "|", "^": "^", "(": "(", ")": ")", "0": "ZERO", "1": "ONE"}
    out = []
    for token in re.findall(r"[A-Za-z_][\w\[\]]*|[()!*&+^]|[01]", expression):
        out.append(symbols.get(token, "v[%r]" % token))
    return eval("lambda v, ONE, ZERO: %s" % " ".join(out))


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
# Functions
# ----------------------------------------------------------------------------
class Functions:
    """Exact functions of nets as reduced ordered decision diagrams.

    Equal functions get the same node, so a net of the new netlist is
    matched with a base net only where the two are equal for every value
    of the registers and ports that they read.
    """

    def __init__(self, keys):
        self.order = {key: index for index, key in enumerate(sorted(keys, key=leaf_order))}
        self.nodes = [(len(self.order), 0, 0), (len(self.order), 1, 1)]
        self.unique = {}
        self.cache = {}
        self.compiled = {}

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        if key not in self.unique:
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def leaf(self, key):
        if key == "const:0":
            return 0
        if key == "const:1":
            return 1
        if key not in self.order:
            raise KeyError("leaf %s is outside the ordered set" % key)
        return self.node(self.order[key], 0, 1)

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.cache:
            return self.cache[key]
        level = min(self.nodes[f][0], self.nodes[g][0], self.nodes[h][0])
        low = self.ite(*(self.cofactor(x, level, 0) for x in (f, g, h)))
        high = self.ite(*(self.cofactor(x, level, 1) for x in (f, g, h)))
        result = self.node(level, low, high)
        self.cache[key] = result
        return result

    def cofactor(self, f, level, value):
        node_level, low, high = self.nodes[f]
        if node_level != level:
            return f
        return high if value else low

    def function(self, master, pin, cells):
        if (master, pin) not in self.compiled:
            self.compiled[(master, pin)] = compile_function(cells[master]["functions"][pin])
        return self.compiled[(master, pin)]

    def gate(self, master, pin, cells, inputs):
        wrapped = {name: Term(self, value) for name, value in inputs.items()}
        result = self.function(master, pin, cells)(wrapped, Term(self, 1), Term(self, 0))
        return result.node

    def evaluate(self, design, nets, known=None):
        """Function of every combinational net in the cones of the given nets."""
        values = dict(known or {})
        order, seen = [], set()
        for net in nets:
            for instance in design.cone(net):
                if instance not in seen:
                    seen.add(instance)
                    order.append(instance)
        for instance in topological(design, order):
            data = design.netlist["instances"][instance]
            cell = design.cells[data["master"]]
            inputs = {}
            for pin, direction in cell["pins"].items():
                if direction == "input":
                    net = design.resolve(data["pins"].get(pin, "1'b0"))
                    inputs[pin] = values[net] if net in values else self.leaf(design.leaf_key(net))
            for pin in cell["functions"]:
                if pin in data["pins"]:
                    values[design.resolve(data["pins"][pin])] = self.gate(data["master"], pin, design.cells, inputs)
        return values


class Term:
    """A node with the operators that the compiled Liberty functions use."""

    def __init__(self, functions, node):
        self.functions = functions
        self.node = node

    def __and__(self, other):
        return Term(self.functions, self.functions.ite(self.node, other.node, 0))

    def __or__(self, other):
        return Term(self.functions, self.functions.ite(self.node, 1, other.node))

    def __xor__(self, other):
        negated = self.functions.ite(other.node, 0, 1)
        return Term(self.functions, self.functions.ite(self.node, negated, other.node))

    def __invert__(self):
        return Term(self.functions, self.functions.ite(self.node, 0, 1))


def leaf_order(key):
    # Bits of one bus together and in order, so that wide ANDs and carries stay small
    match = re.match(r"(.*?)\[(\d+)\](.*)$", key)
    if match:
        return (match.group(1) + match.group(3), int(match.group(2)))
    return (key, -1)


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


def make_patch(base, new, targets, places, buffer_master, buffer_loads):
    """Cells and connections that give each target pin the new netlist's function."""
    target_nets = [new.resolve(new.netlist["instances"][inst]["pins"][pin]) for inst, pin in targets]

    # Base nets that read the same registers: the cones of every input of
    # the registers and clock gates beside the targets
    region = {inst.split("[")[0] for inst, _ in targets}
    base_roots = set()
    for instance, data in base.netlist["instances"].items():
        cell = base.cells.get(data["master"])
        if cell and cell["sequential"] and instance.split("[")[0] in region:
            for pin, direction in cell["pins"].items():
                if direction == "input" and pin in data["pins"]:
                    base_roots.add(base.resolve(data["pins"][pin]))
    base_roots = sorted(base_roots)

    keys = set()
    for design, roots in ((new, target_nets), (base, base_roots)):
        for net in roots:
            cone = design.cone(net)
            leaves = design.leaves(cone) if cone else {design.resolve(net)}
            keys.update(design.leaf_key(leaf) for leaf in leaves)
    functions = Functions(keys)
    new_values = functions.evaluate(new, target_nets)
    base_values = functions.evaluate(base, base_roots)
    by_function = {}
    for net, node in base_values.items():
        by_function.setdefault(node, []).append(net)
    for key in keys:
        if key.startswith("pin:") or key.startswith("port:"):
            net = base_leaf(base, key)
            by_function.setdefault(functions.leaf(key), []).append(net)
    new_depth, base_depth = {}, {}

    def source_place(net):
        instance, pin = base.driver.get(net, ("", net))
        return places.get(instance or "port:" + pin)

    def existing(net, anchor):
        key = new_values[net] if net in new_values else functions.leaf(new.leaf_key(net))
        # A net of equal function is reused only where it has no more gate
        # levels than the new netlist gives it: an adder's ripple carry has
        # the function of a wide AND but twice its depth.  Of those left,
        # the copy nearest the source of a buffer tree serves first, since a
        # far leaf of the tree arrives late, and then the nearest one.
        limit = depth(new, net, new_depth)
        candidates = [name for name in by_function.get(key, []) if depth(base, name, base_depth) <= limit]
        if not candidates:
            return None

        def distance(name):
            place = source_place(name)
            if place is None:
                return float("inf")
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

        return min(candidates, key=lambda name: (depth(base, name, base_depth), buffers_from_source(base, name),
                                                 distance(name), name))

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
    # A base net that takes several new loads gets a buffer of its own for
    # them, so that its present loads keep their timing.
    new_loads = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if new.cells[cell["master"]]["pins"][pin] == "input" and net not in nets and not net.startswith("1'b"):
                new_loads.setdefault(net, []).append((cell, pin))
    for net, loads in sorted(new_loads.items()):
        if len(loads) < buffer_loads:
            continue
        name = "eco1_net_%d" % len(nets)
        nets.append(name)
        for cell, pin in loads:
            cell["pins"][pin] = name
        cells.insert(0, {"source": "buffer", "master": buffer_master, "pins": {"A": net, "Y": name},
                         "buffer": True})

    # The patched netlist must give every target its new function exactly
    patched = {}

    def function_of(net):
        if net in patched:
            return patched[net]
        if net in base_values:
            return base_values[net]
        if net.startswith("1'b"):
            return functions.leaf("const:" + net[-1])
        instance, pin = base.driver.get(net, ("", net))
        key = "port:" + pin if instance == "" else "pin:%s/%s" % (instance, pin)
        return functions.leaf(key)

    for cell in cells:
        inputs = {pin: function_of(net) for pin, net in cell["pins"].items()
                  if new.cells[cell["master"]]["pins"][pin] == "input"}
        for pin, net in cell["pins"].items():
            if new.cells[cell["master"]]["pins"][pin] == "output":
                patched[net] = functions.gate(cell["master"], pin, new.cells, inputs)
    for (instance, pin), net, rewire in zip(targets, target_nets, rewires):
        if function_of(rewire["net"]) != new_values[net]:
            raise SystemExit("patch of %s/%s differs from the new netlist" % (instance, pin))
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


def buffers_from_source(design, net):
    """Buffers between a net and the gate, register or port that sources it."""
    count = 0
    while net in design.driver and design.driver[net][0]:
        instance = design.driver[net][0]
        data = design.netlist["instances"][instance]
        if not re.match(r"BUF", data["master"]):
            break
        net = design.resolve(data["pins"]["A"])
        count += 1
    return count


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


def verify(design, new, patterns):
    """Compare the function at each target pin of a netlist with the new netlist's."""
    pairs = []
    for target in patterns:
        pattern, pin = target.rsplit("/", 1)
        matched = sorted(name for name in new.netlist["instances"] if fnmatch.fnmatchcase(name, pattern))
        if not matched:
            print("FAIL  no instance matches %s" % pattern)
            return 1
        for instance in matched:
            if instance not in design.netlist["instances"]:
                print("FAIL  %s is missing" % instance)
                return 1
            pairs.append((instance, pin,
                          design.resolve(design.netlist["instances"][instance]["pins"][pin]),
                          new.resolve(new.netlist["instances"][instance]["pins"][pin])))
    keys = set()
    for side, index in ((design, 2), (new, 3)):
        for pair in pairs:
            cone = side.cone(pair[index])
            leaves = side.leaves(cone) if cone else {pair[index]}
            keys.update(side.leaf_key(leaf) for leaf in leaves)
    functions = Functions(keys)
    ours = functions.evaluate(design, [pair[2] for pair in pairs])
    theirs = functions.evaluate(new, [pair[3] for pair in pairs])
    differ = 0
    for instance, pin, net, new_net in pairs:
        mine = ours[net] if net in ours else functions.leaf(design.leaf_key(net))
        same = mine == (theirs[new_net] if new_net in theirs else functions.leaf(new.leaf_key(new_net)))
        differ += not same
        print("%-5s %s/%s" % ("same" if same else "DIFF", instance, pin))
    print("%s  %d of %d target functions equal the new netlist's" % ("PASS" if differ == 0 else "FAIL",
                                                                    len(pairs) - differ, len(pairs)))
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--verify", metavar="NETLIST",
                        help="only compare each target's function in NETLIST with the new netlist's")
    parser.add_argument("--base", help="routed netlist")
    parser.add_argument("--base-def", help="routed layout of the base netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--target", action="append", required=True, help="INSTANCE_PATTERN/PIN")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--buffer", default="BUFx4f_ASAP7_75t_R", help="buffer of a base net's new loads")
    parser.add_argument("--buffer-loads", type=int, default=4, help="new loads that earn a buffer")
    parser.add_argument("--out")
    args = parser.parse_args()

    liberty = []
    for pattern in args.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            raise SystemExit("no Liberty matches %s" % pattern)
        liberty += found
    cells = read_liberty(liberty)
    new = Design(read_netlist(args.new), cells)
    if args.verify:
        return verify(Design(read_netlist(args.verify), cells), new, args.target)
    if not (args.base and args.base_def and args.out):
        parser.error("--base, --base-def and --out are needed to write a patch")
    base = Design(read_netlist(args.base), cells)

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
    patch_cells, nets, rewires = make_patch(base, new, targets, places, args.buffer, args.buffer_loads)
    changed = [rewire for rewire in rewires if rewire["net"] != rewire["old_net"]]
    dead = dead_cells(base, changed, patch_cells)

    for index, cell in enumerate(patch_cells):
        cell["name"] = "%s_cell_%d" % (args.prefix, index)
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
        "cells_added": len(patch_cells),
        "dead": dead,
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
            kind = "buffer" if cell.get("buffer") else "new"
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(cell["pins"].items()))
            out.write("cell %s {%s} %s {%s}\n" % (kind, cell["name"], cell["master"], pins))
        for rewire in changed:
            out.write("rewire {%s} %s {%s}\n" % (rewire["instance"], rewire["pin"], rewire["net"]))
    kinds = {}
    for cell in patch_cells:
        kinds[cell["master"]] = kinds.get(cell["master"], 0) + 1
    print("targets %d, rewired %d" % (len(targets), len(changed)))
    print("cells added %d, new nets %d, base gates left driving nothing %d"
          % (len(patch_cells), len(nets), len(dead)))
    for master in sorted(kinds):
        print("  %-24s %3d" % (master, kinds[master]))
    for instance in dead:
        print("  dead %s %s" % (instance, base.netlist["instances"][instance]["master"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
