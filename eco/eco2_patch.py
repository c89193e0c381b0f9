#!/usr/bin/env python3
# ============================================================================
# eco2_patch.py  STATUS.SATURATED mapped onto the routed top's spares
# ============================================================================
"""Feasibility and functional patch of the metal-only ECO eco2.

The target is the D input of read-data bit 1.  Its function in the netlist
synthesized from the patched RTL must be the base function ORed with the
STATUS select and the five counters at 0xFFFFFFFF.  Base nets that carry the
needed terms are found by exact function; the gates left to build are
mapped onto named spare cells of the nearest clusters, and the patched
target is proved equal to the new netlist's before the patch is written.
"""

import argparse
import glob
import itertools
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netfunc import Design, Functions, read_liberty, read_netlist  # noqa: E402

COUNTERS = ("EVENTS", "COMPLETIONS", "DROPS", "RESENDS", "ABORTS")
STATUS_WORD = 2
HALF_BITS = 16
REACH = 40
CLUSTER_COST = 4


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_def(path):
    """Component places and masters, pin places, and the DEF's units."""
    places, masters = {}, {}
    units = 1000
    section, pin = None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    masters[name] = match.group(2)
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "pins":
                start = re.match(r"\s*- (\S+) ", line)
                if start:
                    pin = start.group(1).replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    places["port:" + pin] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, masters


def net_top_layers(path):
    """The highest metal of each routed net of a DEF's NETS section."""
    tops, name, inside = {}, None, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                tops[name] = 0
            for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", line):
                tops[name] = max(tops[name], int(layer))
            for via in re.findall(r"VIA(\d)(\d)", line):
                tops[name] = max(tops[name], int(via[1]))
    return tops


def spare_clusters(masters, places):
    """Spare gates by cluster: {cluster: {kind: [names]}} and each cluster's centre."""
    clusters = {}
    for name, master in masters.items():
        match = re.match(r"spare_(\d+)_([a-z]+)\d+$", name)
        if match:
            clusters.setdefault(int(match.group(1)), {}).setdefault(match.group(2), []).append(name)
    centres = {}
    for cluster, kinds in clusters.items():
        points = [places[name] for names in kinds.values() for name in names]
        centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for kinds in clusters.values():
        for names in kinds.values():
            names.sort()
    return clusters, centres


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ----------------------------------------------------------------------------
# Terms
# ----------------------------------------------------------------------------
def register_bits(design, pattern):
    """Instance names of a register's bits, by bit, from the netlist."""
    found = {}
    for name in design.netlist["instances"]:
        match = re.match(pattern, name)
        if match:
            found[int(match.group(1))] = name
    return found


def state(functions, design, instance):
    """A register's stored value: the kit's flops drive QN only."""
    pins = design.netlist["instances"][instance]["pins"]
    if "QN" in pins:
        return functions.ite(functions.leaf(design.leaf_key(design.resolve(pins["QN"]))), 0, 1)
    return functions.leaf(design.leaf_key(design.resolve(pins["Q"])))


def all_of(functions, nodes):
    result = 1
    for node in nodes:
        result = functions.ite(result, node, 0)
    return result


def any_of(functions, nodes):
    result = 0
    for node in nodes:
        result = functions.ite(result, 1, node)
    return result


def negate(functions, node):
    return functions.ite(node, 0, 1)


# ----------------------------------------------------------------------------
# Gates on spares
# ----------------------------------------------------------------------------
# Each gate: spare kind, master's input pins in order, and its function
KINDS = {
    "aoi": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "oai": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "nand": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "nor": ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "and": ("AND2x2_ASAP7_75t_R", ["A", "B"], "Y"),
    "or": ("OR2x2_ASAP7_75t_R", ["A", "B"], "Y"),
    "inv": ("INVx2_ASAP7_75t_R", ["A"], "Y"),
    "buf": ("BUFx4f_ASAP7_75t_R", ["A"], "Y"),
}


# The gates left to build, over base nets named by their exact function:
# COUNTER.HALF[msb:lsb] is the AND of those bits of the counter's half, with
# + for a net of that function and - for its complement.  Release 1.3's
# netlist holds each counter's two all-ones terms in complement, so the
# counters pair on OAI22s.  The select's complement is routed up to M7, so
# the select enters in true form.  DROPS' high half is split into bytes there, and
# its low half's term is the end of the incrementer's ripple carry, the
# latest of all, so it enters two gates from the register's input.
RECIPE = [
    ("events_completions", "oai", ["EVENTS.low[15:0]-", "EVENTS.high[15:0]-",
                                   "COMPLETIONS.low[15:0]-", "COMPLETIONS.high[15:0]-"]),
    ("resends_aborts", "oai", ["RESENDS.low[15:0]-", "RESENDS.high[15:0]-",
                               "ABORTS.low[15:0]-", "ABORTS.high[15:0]-"]),
    ("four_below_top", "nor", ["events_completions", "resends_aborts"]),
    ("four_at_top", "inv", ["four_below_top"]),
    ("status_four", "and", ["STATUS.select+", "four_at_top"]),
    ("base_or_four", "or", ["BASE.read_bit1+", "status_four"]),
    ("status_drops_low8", "and", ["STATUS.select+", "DROPS.high[7:0]+"]),
    ("drops_high8", "inv", ["DROPS.high[15:8]-"]),
    ("status_drops_high", "nand", ["status_drops_low8", "drops_high8"]),
    ("status_drops", "nor", ["status_drops_high", "DROPS.low[15:0]-"]),
    ("read_bit1", "or", ["base_or_four", "status_drops"]),
]
LATE = {"DROPS.low[15:0]-", "status_drops", "read_bit1"}
LATE_WEIGHT = 4


def literal(functions, base, counter_bits, select, old, text):
    """The exact function that a recipe literal names."""
    match = re.match(r"(\w+)\.(\w+)(?:\[(\d+):(\d+)\])?([+-])$", text)
    if not match:
        raise SystemExit("recipe literal %s not understood" % text)
    unit, field, high, low, sign = match.groups()
    if unit == "STATUS" and field == "select":
        node = select
    elif unit == "BASE" and field == "read_bit1":
        node = old
    elif unit in COUNTERS and field in ("low", "high"):
        names = counter_bits[(COUNTERS.index(unit), field)][int(low):int(high) + 1]
        node = all_of(functions, [state(functions, base, name) for name in names])
    else:
        raise SystemExit("recipe literal %s names no known term" % text)
    return node if sign == "+" else negate(functions, node)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="routed netlist of release 1.3's top")
    parser.add_argument("--base-def", required=True, help="routed DEF of release 1.3's top")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--target", default="u_axi_slave.read_data[1]$_DFF_P_/D")
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--top-layer", default="M5", help="highest metal that the changed nets may use")
    parser.add_argument("--out", required=True, help="folder of the patch, feasibility and spare list")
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
    places, masters = read_def(args.base_def)
    top_layers = net_top_layers(args.base_def)
    top_layer = int(args.top_layer.lstrip("M"))
    os.makedirs(args.out, exist_ok=True)
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    target_instance, target_pin = args.target.rsplit("/", 1)
    for design, label in ((base, "base"), (new, "new")):
        if target_instance not in design.netlist["instances"]:
            raise SystemExit("%s is not in the %s netlist" % (target_instance, label))
    base_d = base.resolve(base.netlist["instances"][target_instance]["pins"][target_pin])
    new_d = new.resolve(new.netlist["instances"][target_instance]["pins"][target_pin])

    # Cones that may hold the terms: the counters' clock-gate enables, and
    # every read-data and read-error input of the slave
    roots = [base_d]
    for name, data in base.netlist["instances"].items():
        if re.match(r"u_counters\.g_word\[\d\]\.u_(low|high)_gate\.u_icg$", name):
            roots.append(base.resolve(data["pins"]["ENA"]))
        elif re.match(r"u_axi_slave\.read_(data|error)", name) and "D" in data["pins"]:
            roots.append(base.resolve(data["pins"]["D"]))
    roots = sorted(set(roots))

    keys = set()
    for design, nets in ((base, roots), (new, [new_d])):
        for net in nets:
            cone = design.cone(net)
            leaves = design.leaves(cone) if cone else {design.resolve(net)}
            keys.update(design.leaf_key(leaf) for leaf in leaves)
    counter_bits = {}
    for index in range(len(COUNTERS)):
        for half in ("low", "high"):
            bits = register_bits(base, r"u_counters\.g_word\[%d\]\.%s\[(\d+)\]\$_DFF_P_$" % (index, half))
            if sorted(bits) != list(range(HALF_BITS)):
                raise SystemExit("counter %d %s half: %d register bits found" % (index, half, len(bits)))
            counter_bits[(index, half)] = [bits[bit] for bit in range(HALF_BITS)]
            for instance in bits.values():
                if instance not in new.netlist["instances"]:
                    raise SystemExit("%s is not in the new netlist" % instance)
                keys.add(base.leaf_key(base.resolve(base.netlist["instances"][instance]["pins"]["QN"])))
    address = ["axi_araddr[%d]" % bit for bit in range(2, 12)]
    keys.update("port:" + port for port in address)
    functions = Functions(keys)
    base_values = functions.evaluate(base, roots)
    new_values = functions.evaluate(new, [new_d])

    # ------------------------------------------------------------------------
    # Needed functions
    # ------------------------------------------------------------------------
    full = {}
    for (index, half), instances in counter_bits.items():
        full[(index, half)] = all_of(functions, [state(functions, base, name) for name in instances])
    top = [functions.ite(full[(index, "low")], full[(index, "high")], 0) for index in range(len(COUNTERS))]
    saturated = any_of(functions, top)
    select = all_of(functions, [functions.leaf("port:" + port) if (STATUS_WORD >> bit) & 1
                                else negate(functions, functions.leaf("port:" + port))
                                for bit, port in enumerate(address)])
    old = base_values[base_d]
    wanted = functions.ite(old, 1, functions.ite(select, saturated, 0))
    if new_values[new_d] != wanted:
        raise SystemExit("the patched netlist's %s is not the base function ORed with the STATUS select "
                         "and the saturated counters" % args.target)
    say("Target %s: the patched netlist's function is the base function OR (STATUS select AND saturated)"
        % args.target)

    # ------------------------------------------------------------------------
    # Base nets with the needed functions
    # ------------------------------------------------------------------------
    by_function = {}
    for net, node in base_values.items():
        by_function.setdefault(node, []).append(net)

    def driver_place(net):
        instance, pin = base.driver.get(net, ("", net))
        return places.get(instance) if instance else places.get("port:" + pin)

    def pick(node):
        """The base net with the function, nearest its register sources'
        side: the fewest buffers after the gate that computes it.  A net
        that takes a new load is routed again whole, so one whose wiring
        reaches above the change's top layer would change a held layer."""
        found = [net for net in by_function.get(node, [])
                 if driver_place(net) is not None and top_layers.get(net, 99) <= top_layer]
        if not found:
            return None

        def buffers(net):
            count = 0
            while net in base.driver and base.driver[net][0]:
                data = base.netlist["instances"][base.driver[net][0]]
                if not data["master"].startswith("BUF"):
                    break
                net = base.resolve(data["pins"]["A"])
                count += 1
            return count

        return min(found, key=lambda net: (buffers(net), len(base.loads.get(net, [])), net))

    def describe(net):
        instance = base.driver.get(net, ("", ""))[0]
        master = base.netlist["instances"][instance]["master"] if instance else "port"
        place = driver_place(net)
        return master, "(%.1f, %.1f)" % place if place else "-"

    say()
    say("Terms in release 1.3's routed netlist (exact function over the registers and ports;")
    say("+ a net of the function, - a net of its complement):")
    say("  %-36s %-4s %-12s %-24s %-16s %s" % ("term", "sign", "net", "driver", "place (um)", "top layer"))

    def report(label, node):
        shown = False
        for sign, function in (("+", node), ("-", negate(functions, node))):
            net = pick(function)
            if net:
                say("  %-36s %-4s %-12s %-24s %-16s M%d" % (label, sign, net, *describe(net), top_layers.get(net, 0)))
                shown = True
            else:
                for other in sorted(by_function.get(function, [])):
                    say("  %-36s %-4s %-12s %-24s %-16s M%d, above M%d: not used"
                        % (label, sign, other, *describe(other), top_layers.get(other, 0), top_layer))
                    shown = True
        if not shown:
            say("  %-36s %-4s %-12s" % (label, "", "none"))

    for index, name in enumerate(COUNTERS):
        report("%s low half all ones" % name, full[(index, "low")])
        report("%s high half all ones" % name, full[(index, "high")])
        report("%s at 0xFFFFFFFF" % name, top[index])
    report("STATUS select", select)
    report("saturated (any counter)", saturated)
    say("  %-36s %-4s %-12s %-24s %-16s M%d" % ("read-data bit 1, base function", "+", base_d, *describe(base_d),
                                                top_layers.get(base_d, 0)))

    # ------------------------------------------------------------------------
    # Gates and spares
    # ------------------------------------------------------------------------
    gates = []
    labels = {label for label, _, _ in RECIPE}
    missing = []
    for label, kind, inputs in RECIPE:
        nets_in = []
        for item in inputs:
            if item in labels:
                nets_in.append(item)
                continue
            net = pick(literal(functions, base, counter_bits, select, old, item))
            if item == "BASE.read_bit1+":
                net = base_d
            if net is None and item not in missing:
                missing.append(item)
            nets_in.append(net)
        gates.append((label, kind, nets_in, label))
    say()
    say("Literals of the gates left to build:")
    for (label, kind, inputs), gate in zip(RECIPE, gates):
        for item, net in zip(inputs, gate[2]):
            if item not in labels:
                say("  %-18s %-26s %s" % (label, item, net or "none"))
    if missing:
        say()
        say("FAIL  no base net carries %s; those terms would have to be rebuilt from spares" % ", ".join(missing))
        open(os.path.join(args.out, "feasibility.txt"), "w").write("\n".join(lines) + "\n")
        return 1

    clusters, centres = spare_clusters(masters, places)
    target_place = places[target_instance]
    # Clusters within reach of the literals' drivers or the target register.
    # Every assignment of the gates to them that their free spares allow is
    # tried, for the least wire: each net's bounding box from its driver to
    # its new loads, the late nets counted several times over, and a
    # cluster's width for each cluster used, since each brings its tie net
    # into the change.
    late = set()
    for (label, kind, inputs), gate in zip(RECIPE, gates):
        late.update(net for item, net in zip(inputs, gate[2]) if item in LATE)
        if label in LATE:
            late.add(label)
    points = [driver_place(net) for gate in gates for net in gate[2] if net not in labels] + [target_place]
    near = sorted(cluster for cluster in centres
                  if min(distance(centres[cluster], point) for point in points) <= REACH)
    best = None
    for choice in itertools.product(near, repeat=len(gates)):
        counts = {}
        for (label, kind, inputs, output), cluster in zip(gates, choice):
            counts[(cluster, kind)] = counts.get((cluster, kind), 0) + 1
        if any(count > len(clusters[cluster].get(kind, [])) for (cluster, kind), count in counts.items()):
            continue
        where = {gate[0]: centres[cluster] for gate, cluster in zip(gates, choice)}
        nets_of = {}
        for label, kind, inputs, output in gates:
            for net in inputs:
                source = where[net] if net in labels else driver_place(net)
                nets_of.setdefault(net, [source]).append(where[label])
        nets_of.setdefault("read_bit1", [where["read_bit1"]]).append(target_place)
        wire = sum((LATE_WEIGHT if net in late else 1)
                   * (max(p[0] for p in box) - min(p[0] for p in box) + max(p[1] for p in box) - min(p[1] for p in box))
                   for net, box in nets_of.items())
        cost = wire + CLUSTER_COST * len(set(choice))
        if best is None or cost < best[0]:
            best = (cost, choice)
    if best is None:
        raise SystemExit("the free spares within %d um cannot carry the gates" % REACH)
    chosen, taken = {}, {}
    for (label, kind, inputs, output), cluster in zip(gates, best[1]):
        index = taken.get((cluster, kind), 0)
        taken[(cluster, kind)] = index + 1
        chosen[label] = (clusters[cluster][kind][index], cluster)
    anchors = {label: places[chosen[label][0]] for label in chosen}

    say()
    say("Spare clusters within reach (%d um) of the literals' drivers or the target register:" % REACH)
    for cluster in near:
        gap = min(distance(centres[cluster], point) for point in points)
        kinds = ", ".join("%s %d" % (kind, len(names)) for kind, names in sorted(clusters[cluster].items())
                          if kind in KINDS)
        say("  cluster %02d at (%.1f, %.1f), %.1f um from the nearest: %s"
            % (cluster, centres[cluster][0], centres[cluster][1], gap, kinds))
    say("Chosen: clusters %s, the least wire with the late nets counted %d times"
        % (", ".join("%02d" % cluster for cluster in sorted(set(best[1]))), LATE_WEIGHT))

    # ------------------------------------------------------------------------
    # Exact function of the patched target
    # ------------------------------------------------------------------------
    values = {}

    def value(net):
        if net in values:
            return values[net]
        return base_values[net] if net in base_values else functions.leaf(base.leaf_key(net))

    nets = {}
    for label, kind, inputs, output in gates:
        master, pins, out_pin = KINDS[kind]
        spare, cluster = chosen[label]
        if masters[spare] != master:
            raise SystemExit("%s is a %s, not a %s" % (spare, masters[spare], master))
        net_name = "%s_%s" % (args.prefix, output)
        nets[output] = net_name
        connected = {pin: nets.get(net, net) for pin, net in zip(pins, inputs)}
        inputs_values = {pin: value(net) for pin, net in connected.items()}
        values[net_name] = functions.gate(master, out_pin, cells, inputs_values)
    patched = values[nets["read_bit1"]]
    if patched != new_values[new_d]:
        raise SystemExit("the patched %s differs from the new netlist's" % args.target)

    say()
    say("Gates on spares (the patched %s equals the new netlist's function exactly):" % args.target)
    say("  %-18s %-16s %-8s %-24s %-16s %8s  %s" % ("gate", "spare", "cluster", "master", "place (um)",
                                                      "from (um)", "inputs -> output"))
    rows = []
    for label, kind, inputs, output in gates:
        master, pins, out_pin = KINDS[kind]
        spare, cluster = chosen[label]
        place = places[spare]
        far = max(distance(place, anchors[net] if net in anchors else driver_place(net)) for net in inputs)
        say("  %-18s %-16s %-8s %-24s %-16s %8.1f  %s -> %s"
            % (label, spare, "%02d" % cluster, master, "(%.1f, %.1f)" % place, far,
               " ".join(nets.get(net, net) for net in inputs), nets[output]))
        rows.append({"gate": label, "spare": spare, "kind": kind, "cluster": cluster, "master": master,
                     "place": place, "pins": dict(zip(pins, [nets.get(net, net) for net in inputs])),
                     "output": {out_pin: nets[output]}})
    say("  rewire %s to %s" % (args.target, nets["read_bit1"]))
    say()
    say("PASS  %d spare gates from %d clusters; %d base nets take new loads"
        % (len(rows), len({row["cluster"] for row in rows}),
           len({net for row in rows for net in row["pins"].values() if not net.startswith(args.prefix)})))

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    open(os.path.join(args.out, "feasibility.txt"), "w").write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "patch.json"), "w") as out:
        json.dump({"target": args.target, "old_net": base_d, "gates": rows,
                   "new_nets": [nets[gate[3]] for gate in gates]}, out, indent=1, sort_keys=True)
    # The layout stage reads plain Tcl lists, one a line
    with open(os.path.join(args.out, "patch.lst"), "w") as out:
        out.write("# generated by eco/eco2_patch.py from %s and %s\n" % (args.base, args.new))
        for net in [nets[gate[3]] for gate in gates]:
            out.write("net %s\n" % net)
        for row in rows:
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in sorted({**row["pins"], **row["output"]}.items()))
            out.write("spare {%s} %s {%s}\n" % (row["spare"], row["master"], pins))
        out.write("rewire {%s} %s {%s}\n" % (target_instance, target_pin, nets["read_bit1"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
