# ============================================================================
# netfunc.py  Netlist, Liberty and exact net functions for ECOs
# ============================================================================
"""Flat gate netlists with their cells' Liberty functions, and the exact
function of any combinational net as a reduced ordered decision diagram over
the register outputs, ports and macro pins that it reads.  Taken from release
1.2's ECO patch script (commit d2e5daa, eco/eco_patch.py), less its patch."""

import re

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


