#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain lengths and polarities traced from netlists
# ============================================================================

import argparse
import glob
import os
import re
import sys

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
            "parameter", "localparam", "defparam", "genvar", "integer", "endmodule"}
BIT_SELECT = re.compile(r"\[\d+\]$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-F_xXzZ]+|\d+|\S")


class Unreadable(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def bits_of(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_expression(items, ranges):
    """Bits of a connection, most significant first; None for a constant bit."""
    bits = []
    position = 0
    while position < len(items):
        item = items[position]
        if item in ("{", "}", ","):
            position += 1
        elif re.match(r"\d+'", item):
            width = int(item.split("'")[0])
            bits.extend([None] * width)
            position += 1
        elif item.startswith("\\") or re.match(r"[A-Za-z_]", item):
            name = item
            if position + 1 < len(items) and items[position + 1] == "[":
                close = items.index("]", position)
                select = "".join(items[position + 2:close])
                if ":" in select:
                    msb, lsb = (int(v) for v in select.split(":"))
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
                else:
                    bits.append(f"{name}[{int(select)}]")
                position = close + 1
            else:
                bits.extend(bits_of(name, ranges))
                position += 1
        else:
            raise Unreadable(f"connection {' '.join(items)}")
    return bits


def parse_netlist(path, modules):
    with open(path) as handle:
        words = tokens(handle.read())
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        end = words.index(";", position)
        module.ports = [w for w in words[position + 2:end] if w not in ("(", ")", ",")]
        position = end + 1
        while words[position] != "endmodule":
            statement_end = words.index(";", position)
            statement = words[position:statement_end]
            position = statement_end + 1
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                declared = statement[1:]
                span = None
                if declared and declared[0] == "[":
                    close = declared.index("]")
                    msb, lsb = (int(v) for v in "".join(declared[1:close]).split(":"))
                    span = (msb, lsb)
                    declared = declared[close + 1:]
                for name in declared:
                    if name == ",":
                        continue
                    if span:
                        module.ranges[name] = span
                    if head != "wire":
                        module.direction[name] = head
            elif head in KEYWORDS:
                raise Unreadable(f"{path}: statement '{' '.join(statement[:6])}' in {module.name}")
            else:
                master, name = statement[0], statement[1]
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        depth = 0
                        start = index + 3
                        cursor = index + 2
                        while True:
                            if statement[cursor] == "(":
                                depth += 1
                            elif statement[cursor] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            cursor += 1
                        pins[pin] = statement[start:cursor]
                        index = cursor + 1
                    else:
                        index += 1
                module.instances.append((master, name, pins))
        modules[module.name] = module
        position += 1


def parse_models(paths):
    """Port directions of library cells and macros, by module name."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule", text, re.S):
            ports = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(2)):
                body = re.sub(r"\b(wire|reg|logic)\b", " ", declaration.group(2))
                body = re.sub(r"\[[^\]]*\]", " ", body)
                for name in re.findall(r"[A-Za-z_]\w*", body):
                    ports[name] = declaration.group(1)
            directions[match.group(1)] = ports
    return directions


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.chains = {}
        self.pin_cache = {}

    def cell_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin)
        base = FLAVOUR.sub(r"\1R", master)
        if base not in self.cells:
            raise Unreadable(f"no model for {master}")
        return self.cells[base].get(pin)

    def port_bits(self, master, pin, count):
        if master in self.modules and pin in self.modules[master].ranges:
            return bits_of(pin, self.modules[master].ranges)
        if count == 1:
            return [pin]
        return [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]

    def trace_module(self, name):
        """Chain i of a module: (length, inversions, first flop, last flop) from scan_in[i] to scan_out[i]."""
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        drivers = {}
        flops = set()
        spares = set()
        for master, instance, pins in module.instances:
            if FLOP.match(master):
                # Spare flops have every input tied low and stay off the chains
                (spares if instance.startswith("spare_") else flops).add(instance)
            for pin, items in pins.items():
                bits = parse_expression(items, module.ranges)
                names = self.port_bits(master, pin, len(bits))
                if len(names) != len(bits):
                    raise Unreadable(f"{instance}.{pin}: {len(bits)} bits for {len(names)}")
                direction = self.cell_direction(master, BIT_SELECT.sub("", names[0]))
                for port_bit, net in zip(names, bits):
                    if net is None:
                        continue
                    if direction == "output":
                        if net in drivers:
                            raise Unreadable(f"{net} has two drivers")
                        drivers[net] = (master, instance, port_bit)

        chains = {}
        chained = set()
        for port_bit in bits_of("scan_out", module.ranges):
            chain = int(port_bit[len("scan_out["):-1])
            net = port_bit
            length = 0
            inversions = 0
            order = []
            visited = set()
            while True:
                if net in visited:
                    raise Unreadable(f"{name} chain {chain}: loop at {net}")
                visited.add(net)
                if net in drivers:
                    master, instance, pin = drivers[net]
                    if BUFFER.match(master) and pin == "Y":
                        net = self.pin_net(module, instance, "A")
                    elif INVERTER.match(master) and pin == "Y":
                        inversions += 1
                        net = self.pin_net(module, instance, "A")
                    elif FLOP.match(master) and pin == "QN":
                        if instance in chained:
                            raise Unreadable(f"{name} chain {chain}: {instance} is on two chains")
                        chained.add(instance)
                        length += 1
                        inversions += 1
                        order.append((instance, instance))
                        net = self.pin_net(module, instance, "SI")
                    elif master in self.modules and pin.startswith("scan_out["):
                        inner = int(pin[len("scan_out["):-1])
                        below = self.trace_module(master)[inner]
                        length += below[0]
                        inversions += below[1]
                        order.append((f"{instance}/{below[3]}", f"{instance}/{below[2]}"))
                        net = self.pin_net(module, instance, f"scan_in[{inner}]")
                    else:
                        raise Unreadable(f"{name} chain {chain}: {net} is driven by {instance}.{pin} ({master})")
                elif module.direction.get(net.split("[")[0]) == "input":
                    if net != f"scan_in[{chain}]":
                        raise Unreadable(f"{name} chain {chain}: starts at {net}, not at scan_in[{chain}]")
                    break
                else:
                    raise Unreadable(f"{name} chain {chain}: {net} has no driver")
            first = order[-1][1] if order else ""
            last = order[0][0] if order else ""
            chains[chain] = (length, inversions, first, last)

        if spares & chained:
            raise Unreadable(f"{name}: spare flop {sorted(spares & chained)[0]} is on a chain")
        loose = sorted(flops - chained)
        if loose:
            raise Unreadable(f"{name}: {len(loose)} scan flops on no chain, first {loose[0]}")
        self.check_enable(module, drivers, flops)
        self.chains[name] = chains
        return chains

    def pin_net(self, module, instance, pin):
        key = (module.name, instance)
        if key not in self.pin_cache:
            for master, name, pins in module.instances:
                self.pin_cache[(module.name, name)] = (master, pins)
        master, pins = self.pin_cache[key]
        base = pin.split("[")[0]
        if base not in pins:
            raise Unreadable(f"{instance}.{base} is open")
        bits = parse_expression(pins[base], module.ranges)
        names = self.port_bits(master, base, len(bits))
        net = dict(zip(names, bits)).get(pin)
        if net is None:
            raise Unreadable(f"{instance}.{pin} is open or tied")
        return net

    def check_enable(self, module, drivers, flops):
        """Every SE pin, and a block's scan_en, must reach the scan_en port through buffers."""
        sinks = [(instance, "SE") for instance in flops]
        sinks += [(instance, "scan_en") for master, instance, _ in module.instances if master in self.modules]
        for instance, pin in sinks:
            net = self.pin_net(module, instance, pin)
            steps = 0
            while net != "scan_en":
                if net not in drivers or not BUFFER.match(drivers[net][0]) or steps > 64:
                    raise Unreadable(f"{module.name}: {instance}.{pin} does not reach scan_en through buffers")
                net = self.pin_net(module, drivers[net][1], "A")
                steps += 1


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def write_include(path, chains, netlists):
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {', '.join(netlists)}\n")
        handle.write(f"localparam int SCAN_CHAINS = {len(chains)};\n\n")
        for function, value in (("scan_length", lambda c: chains[c][0]), ("scan_invert", lambda c: chains[c][1] % 2)):
            handle.write(f"function automatic int {function}(int chain);\n  case (chain)\n")
            for chain in range(len(chains)):
                handle.write(f"    {chain:2d}: return {value(chain)};\n")
            handle.write("    default: return -1;\n  endcase\nendfunction\n\n")


def write_flavours(path, modules, cell_files, directions):
    """Low- and super-low-threshold cells as shells around the regular-threshold models."""
    masters = set()
    for module in modules.values():
        masters.update(master for master, _, _ in module.instances)
    headers = {}
    for cell_file in cell_files:
        with open(cell_file) as handle:
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)", handle.read()):
                headers[match.group(1)] = [p.strip() for p in match.group(2).split(",") if p.strip()]
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py: threshold flavours of the kit's models\n")
        for master in sorted(masters):
            match = FLAVOUR.match(master)
            if not match:
                continue
            base = match.group(1) + "R"
            if PHYSICAL.match(master):
                handle.write(f"module {master};\nendmodule\n")
                continue
            if base not in headers:
                raise Unreadable(f"no model for {master}")
            ports = headers[base]
            handle.write(f"module {master} ({', '.join(ports)});\n")
            for port in ports:
                handle.write(f"  {directions[base][port]} wire {port};\n")
            connections = ", ".join(f".{p}({p})" for p in ports)
            handle.write(f"  {base} model ({connections});\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro", action="append", default=[], help="model of a macro")
    parser.add_argument("--include", help="SystemVerilog include with the chain table")
    parser.add_argument("--flavours", help="Verilog shells for the L and SL cells")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    cell_files = sorted(glob.glob(os.path.join(arguments.cells, "asap7sc7p5t_*.v")))
    try:
        if not cell_files:
            raise Unreadable(f"no cell models in {arguments.cells}")
        modules = {}
        for netlist in arguments.netlists:
            parse_netlist(netlist, modules)
        if arguments.top not in modules:
            raise Unreadable(f"no module {arguments.top}")
        cells = parse_models(cell_files + arguments.macro)
        tracer = Tracer(modules, cells)
        chains = tracer.trace_module(arguments.top)
        if not chains:
            raise Unreadable(f"{arguments.top} has no scan_out port")
        if sorted(chains) != list(range(len(chains))):
            raise Unreadable(f"chain numbers {sorted(chains)}")
        if arguments.include:
            write_include(arguments.include, chains, arguments.netlists)
        if arguments.flavours:
            write_flavours(arguments.flavours, modules, cell_files, cells)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"scan_chains: ERROR: {error}")
        return 1

    for name in sorted(tracer.chains):
        if name == arguments.top:
            continue
        for chain, (length, inversions, _, _) in sorted(tracer.chains[name].items()):
            print(f"{name} chain {chain:2d}: {length:5d} flops, {inversions:5d} inversions, "
                  f"{'inverting' if inversions % 2 else 'non-inverting'}")
    for chain, (length, inversions, first, last) in sorted(chains.items()):
        print(f"{arguments.top} chain {chain:2d}: {length:5d} flops, {inversions:5d} inversions, "
              f"{'inverting' if inversions % 2 else 'non-inverting'}, from {first} to {last}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
