#!/usr/bin/env python3
# ============================================================================
# spare_report.py  Spare-cell clusters of a routed level, checked and measured
# ============================================================================

import argparse
import collections
import math
import pathlib
import re
import sys

# Cluster contents, as the layout's spare stage places them: instance
# spare_NN_<kind><index> of the given master
CLUSTER = {
    "inv0":  "INVx2_ASAP7_75t_R",
    "inv1":  "INVx2_ASAP7_75t_R",
    "buf0":  "BUFx4f_ASAP7_75t_R",
    "buf1":  "BUFx4f_ASAP7_75t_R",
    "nand0": "NAND2x1_ASAP7_75t_R",
    "nand1": "NAND2x1_ASAP7_75t_R",
    "nor0":  "NOR2x1_ASAP7_75t_R",
    "nor1":  "NOR2x1_ASAP7_75t_R",
    "and0":  "AND2x2_ASAP7_75t_R",
    "or0":   "OR2x2_ASAP7_75t_R",
    "aoi0":  "AOI22x1_ASAP7_75t_R",
    "oai0":  "OAI22x1_ASAP7_75t_R",
    "xor0":  "XOR2x1_ASAP7_75t_R",
    "flop0": "SDFHx1_ASAP7_75t_R",
    "tie0":  "TIELOx1_ASAP7_75t_R",
}
TIE = "tie0"
KINDS = ["inv", "buf", "nand", "nor", "and", "or", "aoi", "oai", "xor", "flop"]
SPARE_NAME = re.compile(r"^spare_(\d{2,})_([a-z]+\d+)$")
TIE_NET = re.compile(r"^spare_(\d{2,})_lo$")

# Registers and clock gates, by master name
REGISTER = re.compile(r"^(ASYNC_)?DFF|^SDF|^DHL|^DLL")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.klass = ""
        self.width = None
        self.height = None
        self.pins = {}

    def is_block(self):
        return not self.klass.startswith("CORE")

    def is_physical(self):
        return self.klass in ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP") or bool(PHYSICAL.match(self.name))

    def inputs(self):
        return {pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")}

    def outputs(self):
        return {pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT"}


def read_lef(path, masters):
    try:
        lines = pathlib.Path(path).read_text(encoding="utf-8").splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"LEF {path}: {error}") from error
    master, pin = None, None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            master, pin = Master(words[1]), None
            continue
        if master is None:
            continue
        if words[0] == "END" and len(words) >= 2:
            if pin is not None and words[1] == pin:
                pin = None
            elif words[1] == master.name:
                if master.width is None:
                    raise Unreadable(f"LEF {path}: macro {master.name} has no SIZE")
                masters[master.name] = master
                master = None
            continue
        if pin is not None:
            if words[0] == "DIRECTION":
                master.pins[pin][0] = words[1]
            elif words[0] == "USE":
                master.pins[pin][1] = words[1]
            continue
        if words[0] == "PIN" and len(words) >= 2:
            pin = words[1]
            master.pins[pin] = [None, None]
        elif words[0] == "CLASS" and not master.klass:
            master.klass = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            try:
                master.width, master.height = float(words[1]), float(words[3])
            except (IndexError, ValueError) as error:
                raise Unreadable(f"LEF {path}:{number}: SIZE not understood") from error
    if master is not None:
        raise Unreadable(f"LEF {path}: macro {master.name} left open")


def read_masters(lef_list, lefs, root):
    paths = []
    if lef_list:
        try:
            listed = pathlib.Path(lef_list).read_text(encoding="utf-8").splitlines()
        except OSError as error:
            raise Unreadable(f"LEF list {lef_list}: {error}") from error
        for line in listed:
            line = line.strip()
            if line and not line.startswith("#"):
                path = pathlib.Path(line)
                paths.append(path if path.is_absolute() else root / path)
    paths += [pathlib.Path(lef) for lef in lefs]
    if not paths:
        raise Unreadable("no LEF given")
    masters = {}
    for path in paths:
        read_lef(path, masters)

    # A tie cell's LEF gives its output no direction.
    for master in masters.values():
        if master.klass in ("CORE TIELOW", "CORE TIEHIGH"):
            for pin, entry in master.pins.items():
                if entry[0] is None and entry[1] not in ("POWER", "GROUND"):
                    entry[0] = "OUTPUT"
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.location = None
        self.orient = None


def section(text, name, path):
    header = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if not header:
        raise Unreadable(f"{path}: no {name} section")
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, header.end())
    if not end:
        raise Unreadable(f"{path}: {name} section left open")
    statements = [entry.strip() for entry in text[header.end():end.start()].split(";")]
    statements = [entry for entry in statements if entry]
    if len(statements) != int(header.group(1)):
        raise Unreadable(f"{path}: {name} gives {header.group(1)} and lists {len(statements)}")
    return statements


def parse_component(entry):
    words = entry.split()
    if len(words) < 3 or words[0] != "-" or words[1] in ("-", "+") or words[2] in ("-", "+"):
        raise Unreadable(f"component not understood: {entry[:80]}")
    component = Component(words[1], words[2])
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise Unreadable(f"component {component.name} not understood: {entry[:80]}")
        key = words[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "COVER"):
            point = words[index:index + 5]
            if (len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS
                    or not re.fullmatch(r"-?\d+", point[1]) or not re.fullmatch(r"-?\d+", point[2])):
                raise Unreadable(f"component {component.name}: placement not understood: {entry[:80]}")
            if component.status is not None:
                raise Unreadable(f"component {component.name} is placed twice")
            component.status = key
            component.location = (int(point[1]), int(point[2]))
            component.orient = point[4]
            index += 5
        elif key == "UNPLACED":
            component.status = key
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO", "PROPERTY"):
            start = index
            while index < len(words) and words[index] != "+":
                index += 1
            if index == start:
                raise Unreadable(f"component {component.name}: {key} has no value")
        else:
            raise Unreadable(f"component {component.name}: unknown option {key}")
    return component


CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


def parse_net(entry):
    head = re.match(r"-\s+(\S+)", entry)
    if not head or head.group(1) in ("+", "("):
        raise Unreadable(f"net not understood: {entry[:80]}")
    name, position, pins = head.group(1), head.end(), []
    if name == "MUSTJOIN":
        raise Unreadable(f"MUSTJOIN net is not supported: {entry[:80]}")
    while True:
        match = CONNECTION.match(entry, position)
        if not match:
            break
        if match.group(1) == "*":
            raise Unreadable(f"net {name}: wildcard connection is not supported")
        pins.append((match.group(1), match.group(2)))
        position = match.end()
    rest = entry[position:].lstrip()
    if rest and not rest.startswith("+"):
        raise Unreadable(f"net {name}: connections not understood near: {rest[:60]}")
    return name, pins


def read_def(path, with_ports=False):
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}") from error
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise Unreadable(f"{path}: no DESIGN or UNITS line")
    components = {}
    for entry in section(text, "COMPONENTS", path):
        component = parse_component(entry)
        if component.name in components:
            raise Unreadable(f"component {component.name} listed twice")
        components[component.name] = component
    nets = {}
    for entry in section(text, "NETS", path):
        name, pins = parse_net(entry)
        if name in nets:
            raise Unreadable(f"net {name} listed twice")
        nets[name] = pins
    ports = {}
    for entry in section(text, "PINS", path) if with_ports else ():
        name = re.match(r"-\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        if not name:
            raise Unreadable(f"pin not understood: {entry[:80]}")
        ports[name.group(1)] = direction.group(1) if direction else None
    return design.group(1), int(units.group(1)), components, nets, ports


# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------
def read_used(path):
    """Instance names in the first column of an ECO's list of used spares."""
    try:
        lines = pathlib.Path(path).read_text(encoding="utf-8").splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"used list {path}: {error}") from error
    names = []
    for line in lines:
        words = line.split()
        if words and not words[0].startswith("#"):
            names.append(words[0])
    return names


# ----------------------------------------------------------------------------
# Checks and measures
# ----------------------------------------------------------------------------
def centre(component, master, scale):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component.location
    return x / scale + width / 2.0, y / scale + height / 2.0


def nearest_rank(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def report(args):
    lines, failures = [], []
    say = lines.append

    def fail(check, text):
        failures.append(f"FAIL  {check}: {text}")

    masters = read_masters(args.lef_list, args.lef, pathlib.Path(args.root))
    design, scale, components, nets, ports = read_def(args.def_file, with_ports=bool(args.used))
    listed = read_used(args.used) if args.used else []
    unknown = sorted({component.master for component in components.values() if component.master not in masters})
    if unknown:
        raise Unreadable(f"{args.def_file}: masters in no LEF: {' '.join(unknown[:8])}"
                         + (f" and {len(unknown) - 8} more" if len(unknown) > 8 else ""))

    # Spares and clusters
    clusters = collections.defaultdict(dict)
    for component in components.values():
        if component.name.startswith("spare_"):
            match = SPARE_NAME.match(component.name)
            if not match:
                fail("contents", f"{component.name} is named as a spare but belongs to no cluster")
                continue
            clusters[match.group(1)][match.group(2)] = component
    spares = {component.name: component for cells in clusters.values() for component in cells.values()}
    expected = [f"{number:02d}" for number in range(args.clusters)]
    if sorted(clusters) != expected:
        missing = sorted(set(expected) - set(clusters))
        extra = sorted(set(clusters) - set(expected))
        fail("clusters", f"{len(clusters)} clusters, expected {args.clusters} (spare_00 to spare_{args.clusters - 1:02d})"
             + (f", missing {' '.join(missing)}" if missing else "")
             + (f", not expected {' '.join(extra)}" if extra else ""))

    for number in sorted(clusters):
        cells = clusters[number]
        for cell in sorted(set(CLUSTER) - set(cells)):
            fail("contents", f"spare_{number}_{cell} ({CLUSTER[cell]}) is missing")
        for cell in sorted(set(cells) - set(CLUSTER)):
            fail("contents", f"spare_{number}_{cell} ({cells[cell].master}) is not a cell of a cluster")
        for cell in sorted(set(cells) & set(CLUSTER)):
            if cells[cell].master != CLUSTER[cell]:
                fail("contents", f"spare_{number}_{cell} is {cells[cell].master}, not {CLUSTER[cell]}")

    for name in sorted(spares):
        if spares[name].status not in ("PLACED", "FIXED"):
            fail("placement", f"{name} is {spares[name].status or 'without placement'}")

    # Spares that the ECO's list names as used
    used = {}
    if args.used and not listed:
        fail("used", f"{args.used} lists no spare")
    for name in listed:
        match = SPARE_NAME.match(name)
        if name in used:
            fail("used", f"{name} is listed twice in {args.used}")
        elif name not in components:
            fail("used", f"{name} of {args.used} is not in the layout")
        elif name not in spares:
            fail("used", f"{name} of {args.used} is not a spare cell")
        elif match.group(2) == TIE:
            fail("used", f"{name} of {args.used} is a cluster's tie cell, not a spare gate")
        else:
            used[name] = spares[name]

    # Connections of every spare pin
    on_nets = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in spares:
                on_nets[(instance, pin)].append(net)
    for (instance, pin), names in sorted(on_nets.items()):
        master = masters[spares[instance].master]
        if pin not in master.pins:
            fail("pins", f"net {names[0]} connects {instance} {pin}, which {master.name} lacks")
        elif len(names) > 1:
            fail("pins", f"{instance} {pin} is on {len(names)} nets: {' '.join(names)}")
        elif pin in master.outputs() and not instance.endswith("_" + TIE) and instance not in used:
            fail("output", f"{instance} {pin} drives net {names[0]}")

    for number in sorted(clusters):
        tie_net = f"spare_{number}_lo"
        if tie_net not in nets:
            fail("tie net", f"no net {tie_net}")
            continue
        tie = clusters[number].get(TIE)
        if tie is None or masters[tie.master].klass != "CORE TIELOW" or (tie.name, "L") not in nets[tie_net]:
            fail("tie net", f"{tie_net} has no TIELO driver (spare_{number}_{TIE} L)")
        want = {(tie.name, "L")} if tie is not None else set()
        for cell, component in clusters[number].items():
            if cell != TIE and component.name not in used:
                want |= {(component.name, pin) for pin in masters[component.master].inputs()}
        have = {(instance, pin) for instance, pin in nets[tie_net] if instance not in used}
        for instance, pin in sorted(want - have):
            elsewhere = on_nets.get((instance, pin))
            fail("tie net", f"{instance} {pin} is not on {tie_net}"
                 + (f" but on {' '.join(elsewhere)}" if elsewhere else ", it is left open"))
        for instance, pin in sorted(have - want):
            if instance == "PIN":
                role = "port"
            elif instance in components:
                master = masters[components[instance].master]
                role = "driver" if pin in master.outputs() else "load"
            else:
                role = "unknown instance"
            fail("tie net", f"{tie_net} also connects {instance} {pin} ({role})")
    for net in sorted(nets):
        match = TIE_NET.match(net)
        if match and match.group(1) not in clusters:
            fail("tie net", f"net {net} belongs to no cluster")

    # Connections of the used spares
    def drivers(net):
        found = []
        for instance, pin in nets[net]:
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    found.append((instance, pin))
            elif instance in components and components[instance].master in masters:
                if pin in masters[components[instance].master].outputs():
                    found.append((instance, pin))
        return found

    def loads(net):
        found = []
        for instance, pin in nets[net]:
            if instance == "PIN":
                if ports.get(pin) == "OUTPUT":
                    found.append((instance, pin))
            elif instance in components and components[instance].master in masters:
                if pin in masters[components[instance].master].inputs():
                    found.append((instance, pin))
        return found

    for name, component in sorted(used.items()):
        master = masters[component.master]
        for pin in sorted(master.inputs() | master.outputs()):
            names = on_nets.get((name, pin), [])
            tied = [net for net in names if TIE_NET.match(net)]
            for net in tied:
                fail("used", f"{name} {pin} is still on tie net {net}")
            if tied or pin not in master.inputs():
                continue
            if not names:
                fail("used", f"{name} {pin} is left open")
                continue
            sources = drivers(names[0])
            if len(sources) != 1:
                fail("used", f"{name} {pin} is on net {names[0]}, which has {len(sources)} drivers")
            elif sources[0][0] in components and masters[components[sources[0][0]].master].klass in (
                    "CORE TIELOW", "CORE TIEHIGH"):
                fail("used", f"{name} {pin} is on net {names[0]}, which a tie cell drives")
        driving = 0
        for pin in sorted(master.outputs()):
            names = on_nets.get((name, pin), [])
            if not names or TIE_NET.match(names[0]):
                continue
            sources, sinks = drivers(names[0]), loads(names[0])
            if len(sources) != 1:
                fail("used", f"{name} {pin} drives net {names[0]} together with "
                     f"{' '.join(f'{instance} {other}' for instance, other in sources if instance != name)}")
            elif not sinks:
                fail("used", f"{name} {pin} drives net {names[0]}, which has no load")
            else:
                driving += 1
        if not driving:
            fail("used", f"{name} drives no load")

    # Spare cells by kind
    by_master = collections.Counter((re.sub(r"\d+$", "", cell), component.master)
                                    for cells in clusters.values() for cell, component in cells.items())
    used_by_master = collections.Counter((re.sub(r"\d+$", "", SPARE_NAME.match(name).group(2)), component.master)
                                         for name, component in used.items())
    say(f"Spare cells of {design}, {args.def_file}")
    if args.used:
        say(f"Used spares as listed in {args.used}")
    say("")
    say(f"{'clusters':<12}{len(clusters):>6}  (expected {args.clusters})")
    say("")
    say(f"{'kind':<12}{'master':<26}{'cells':>6}" + (f"{'used':>6}" if args.used else ""))
    order = KINDS + ["tie"]
    for (kind, master), count in sorted(by_master.items(), key=lambda item: (
            order.index(item[0][0]) if item[0][0] in order else len(order), item[0])):
        say(f"{kind:<12}{master:<26}{count:>6}"
            + (f"{used_by_master[(kind, master)]:>6}" if args.used else ""))
    say(f"{'total':<12}{'':<26}{len(spares):>6}" + (f"{len(used):>6}" if args.used else ""))
    say("")

    # Used spares
    if args.used:
        say("Used spares, with their cell centres in um")
        say("")
        say(f"{'instance':<18}{'kind':<6}{'master':<26}{'cluster':>8}{'x':>10}{'y':>10}")
        for name, component in sorted(used.items()):
            match = SPARE_NAME.match(name)
            x, y = centre(component, masters[component.master], scale) if component.location else (None, None)
            place = f"{x:>10.3f}{y:>10.3f}" if x is not None else f"{'-':>10}{'-':>10}"
            say(f"{name:<18}{re.sub(r'[0-9]+$', '', match.group(2)):<6}{component.master:<26}"
                f"{match.group(1):>8}{place}")
        say("")

    # Area
    def area(component):
        master = masters[component.master]
        return master.width * master.height

    spare_area = sum(area(component) for component in spares.values())
    cells = [component for name, component in components.items() if name not in spares
             and not masters[component.master].is_block() and not masters[component.master].is_physical()]
    cell_area = sum(area(component) for component in cells)
    say("Cell area counts the standard cells that are not spares, leaving out fill,")
    say("decap and tap cells (LEF class CORE SPACER or WELLTAP) and macros (class BLOCK).")
    if args.used:
        say("Spare area counts the used spares too.")
    say("")
    say(f"{'spare area':<24}{spare_area:>12.2f} um2")
    say(f"{'cell area':<24}{cell_area:>12.2f} um2  ({len(cells)} cells)")
    if cell_area > 0:
        say(f"{'spare share':<24}{100.0 * spare_area / cell_area:>12.2f} %")
    else:
        fail("area", "no standard cell outside the spares")
    say("")

    # Registers
    registers, gates = [], 0
    for name, component in components.items():
        master = masters[component.master]
        if name in spares or master.is_block():
            continue
        if REGISTER.match(master.name):
            registers.append(component)
        elif CLOCK_GATE.match(master.name):
            gates += 1
        elif "CLK" in master.pins:
            raise Unreadable(f"{name}: {master.name} has a clock pin but is neither a register nor a clock gate")
    say("Registers are the sequential standard cells other than spares: flip-flops")
    say("(DFF*, ASYNC_DFF*, SDF*) and latches (DHL*, DLL*).  Clock gates (ICG*) are")
    say("left out.  The tie cell of a cluster is not measured.")
    say("")
    say(f"{'registers':<24}{len(registers):>12}")
    say(f"{'clock gates left out':<24}{gates:>12}")
    say("")

    places = collections.defaultdict(list)
    for cells_of_cluster in clusters.values():
        for cell, component in cells_of_cluster.items():
            kind = re.sub(r"\d+$", "", cell)
            if kind in KINDS and component.status in ("PLACED", "FIXED") and component.name not in used:
                places[kind].append(centre(component, masters[component.master], scale))
    points = []
    for component in registers:
        if component.status not in ("PLACED", "FIXED"):
            fail("placement", f"register {component.name} is {component.status or 'without placement'}")
            continue
        points.append((component.name, centre(component, masters[component.master], scale)))
    if not points:
        fail("distance", "no placed register to measure from")

    # A kind that the ECO took whole from a cluster leaves a hole there, so
    # its registers reach the next cluster: such a kind has its own limit.
    spent = collections.defaultdict(list)
    for cluster, cells_of_cluster in sorted(clusters.items()):
        for kind in KINDS:
            mine = [component for cell, component in cells_of_cluster.items() if re.sub(r"\d+$", "", cell) == kind]
            if mine and all(component.name in used for component in mine):
                spent[kind].append(cluster)
    if spent and args.spent_max_distance is None:
        fail("distance", "the ECO spent every spare of a kind in a cluster, and no --spent-max-distance is given")

    worst = None
    say(f"Distance from each register's centre to the nearest {'unused ' if args.used else ''}spare of each kind,")
    say(f"centre to centre, in um (p95 by nearest rank; limit {args.max_distance:g} um)")
    if spent:
        say(f"Kinds that the ECO spent in a cluster have a limit of {args.spent_max_distance:g} um:")
        for kind, names in spent.items():
            say(f"  {kind}: spent in cluster {', '.join(str(name) for name in names)}")
    say("")
    say(f"{'kind':<8}{'spares':>7}{'largest':>10}{'p95':>10}{'over':>7}  farthest register")
    for kind in KINDS:
        if not places[kind]:
            fail("distance", f"no placed spare of kind {kind}")
            say(f"{kind:<8}{0:>7}{'-':>10}{'-':>10}{'-':>7}")
            continue
        if not points:
            continue
        distances = []
        for name, (x, y) in points:
            distances.append((min(math.hypot(x - sx, y - sy) for sx, sy in places[kind]), name, (x, y)))
        largest = max(distances)
        p95 = nearest_rank([distance for distance, _, _ in distances], 0.95)
        limit = args.spent_max_distance if kind in spent and args.spent_max_distance is not None \
            else args.max_distance
        over = sum(1 for distance, _, _ in distances if distance > limit)
        base_over = sum(1 for distance, _, _ in distances if distance > args.max_distance)
        say(f"{kind:<8}{len(places[kind]):>7}{largest[0]:>10.2f}{p95:>10.2f}{over:>7}  {largest[1]}"
            + (f"  (spent: {base_over} over {args.max_distance:g} um)" if kind in spent else ""))
        if worst is None or largest[0] > worst[0]:
            worst = (largest[0], largest[1], largest[2], kind)
        if largest[0] > limit:
            fail("distance", f"{largest[1]} is {largest[0]:.2f} um from the nearest {kind}, "
                 f"over {limit:g} um ({over} registers over)")
    if worst:
        say("")
        say(f"farthest register: {worst[1]} at ({worst[2][0]:.3f}, {worst[2][1]:.3f}), "
            f"{worst[0]:.2f} um from the nearest {worst[3]}")
    say("")
    return lines, failures, design, len(used)


def main():
    parser = argparse.ArgumentParser(description="Checks a level's spare-cell clusters on its routed DEF and "
                                     "measures their area and distance from the registers.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-list", help="LEF files in reading order, one a line")
    parser.add_argument("--lef", action="append", default=[], help="LEF read after the list (block abstracts)")
    parser.add_argument("--root", default=".", help="folder that relative paths in the LEF list count from")
    parser.add_argument("--clusters", type=int, required=True, help="number of clusters the level must have")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest distance, um, from a register to the nearest spare of any kind")
    parser.add_argument("--spent-max-distance", type=float,
                        help="limit, um, for a kind that the ECO took whole from some cluster")
    parser.add_argument("--used", metavar="FILE",
                        help="an ECO's list of the spares it used, the instance name first on each line")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        lines, failures, design, used = report(args)
    except Unreadable as error:
        lines, failures, design, used = [], [f"FAIL  unreadable: {error}"], args.def_file, 0
    if args.used:
        verdict = failures or [f"PASS  {design}: {args.clusters} clusters complete, {used} spares used and "
                               f"connected, the others tied, every register within {args.max_distance:g} um "
                               f"of an unused spare of each kind"
                               + (f" ({args.spent_max_distance:g} um for a kind spent in a cluster)"
                                  if any(line.startswith("Kinds that the ECO spent") for line in lines) else "")]
    else:
        verdict = failures or [f"PASS  {design}: {args.clusters} clusters complete and tied, every register "
                               f"within {args.max_distance:g} um of each kind"]
    text = "\n".join(lines + verdict) + "\n"
    sys.stdout.write(text)
    if args.out:
        try:
            pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            pathlib.Path(args.out).write_text(text, encoding="utf-8")
        except OSError as error:
            print(f"FAIL  unreadable: {args.out}: {error}")
            return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
