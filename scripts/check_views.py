#!/usr/bin/env python3
# ============================================================================
# check_views.py  Port, corner, parasitics and LEF-on-GDS view checks
# ============================================================================

import argparse
import csv
import fnmatch
import hashlib
import pathlib
import re
import sys


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Port arcs
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])*")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def netlist_pins(path):
    """Instance pins on each net, as (instance, cell, pin)."""
    text = pathlib.Path(path).read_text(encoding="utf-8")
    start = text.find(";", text.find("module")) + 1
    pins = {}
    for cell, name, body in INSTANCE.findall(text[start:]):
        if cell in KEYWORDS:
            continue
        for pin, nets in CONNECTION.findall(body):
            for net in NET.findall(nets):
                pins.setdefault(net.strip().lstrip("\\"), []).append((name, cell, pin))
    if not pins:
        raise ViewError(f"{path}: no instance read")
    return pins


def constant_driver(net, pins):
    """Tie cell behind a chain of buffers that drives the net, if any."""
    for _ in range(16):
        drivers = [(name, cell, pin) for name, cell, pin in pins.get(net, ())
                   if pin in ("Y", "L", "H")]
        if len(drivers) != 1:
            return None
        name, cell, pin = drivers[0]
        if cell.startswith("TIE"):
            return cell
        if not cell.startswith(("BUF", "HB")):
            return None
        inputs = [other for other, entries in pins.items()
                  if (name, cell, "A") in entries]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def sdc_ports(text, pattern):
    names = []
    for match in re.finditer(pattern + r"\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        names.extend(match.group(1).strip("{}").split())
    return names


def check_ports(args):
    views = pathlib.Path(args.views)
    sdc = (views / f"{args.block}.func.sdc").read_text(encoding="utf-8")
    held = sdc_ports(sdc, r"set_case_analysis\s+\S+")
    no_hold = sdc_ports(sdc, r"set_false_path\s+-hold\s+-from")
    pins = netlist_pins(views / f"{args.block}.v")

    def listed(port, patterns):
        return any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)

    failures = 0
    for table in args.tables:
        corner = re.search(r"_([A-Z]+)\.ports\.tsv$", table).group(1)
        with open(table, encoding="utf-8") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        if not rows:
            raise ViewError(f"{table}: no ports")
        kinds = {}
        for row in rows:
            port, direction = row["port"], row["direction"]
            roles = set(filter(None, row["arcs"].split(",")))
            timed = (row["timed_max"] == "1", row["timed_min"] == "1")
            if row["timed_max"] == "-":
                kind, good = "clock", "period" in roles
            elif direction == "input" and port not in pins:
                kind, good = "unused input", True
            elif direction == "input" and listed(port, held):
                kind, good = "held by case analysis", True
            elif direction == "input" and listed(port, no_hold):
                kind, good = "setup, no hold check", "setup" in roles and timed[0]
            elif direction == "input":
                kind, good = "setup and hold", {"setup", "hold"} <= roles and all(timed)
            elif direction == "output" and constant_driver(port, pins):
                kind, good = "constant output", True
            else:
                kind, good = "clock to output", "Reg Clk to Q" in roles and all(timed)
            kinds[kind] = kinds.get(kind, 0) + 1
            if not good:
                failures += 1
                print(f"FAIL  {args.block} {corner} {direction} {port} ({kind}): arcs "
                      f"{','.join(sorted(roles)) or 'none'}, timed max {row['timed_max']} min {row['timed_min']}")
        print(f"ports {args.block:9s} {corner}  " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    return failures


# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
CORNERS = ("SS", "TT", "FF")


def operating_point(path):
    """Library name, nominal voltage and temperature from a Liberty header."""
    with open(path, encoding="utf-8") as stream:
        head = stream.read(1 << 16)
    head = head[:head.find("cell (")] if "cell (" in head else head
    name = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", head, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.eE+]+)\s*;", head, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-0-9.eE+]+)\s*;", head, re.M)
    if not (name and voltage and temperature):
        raise ViewError(f"{path}: no library name, nom_voltage or nom_temperature in the header")
    return name.group(1), float(voltage.group(1)), float(temperature.group(1))


def check_corners(args):
    views = pathlib.Path(args.views)
    tables = {}
    for table in args.tables:
        corner = re.search(r"_([A-Z]+)\.ports\.tsv$", table).group(1)
        with open(table, encoding="utf-8") as stream:
            tables[corner] = {row["port"]: row for row in csv.DictReader(stream, delimiter="\t")}
    if sorted(tables) != sorted(CORNERS):
        raise ViewError(f"port tables of corners {' '.join(sorted(tables))}, expected {' '.join(CORNERS)}")
    failures = 0

    # Operating point of each model against the kit's cells of its corner
    points = {}
    for corner in CORNERS:
        name, voltage, temperature = operating_point(views / f"{args.block}_{corner}.lib")
        cells = sorted(pathlib.Path(args.kit_lib, corner).glob("asap7sc7p5t_*.lib"))
        kit = {operating_point(path)[1:] for path in cells}
        if len(kit) != 1:
            raise ViewError(f"{args.kit_lib}/{corner}: cell libraries give {len(kit)} operating points, expected one")
        kit_voltage, kit_temperature = kit.pop()
        points[corner] = (voltage, temperature)
        if name != f"{args.block}_{corner}":
            failures += 1
            print(f"FAIL  {args.block} {corner}: the model's library is named {name}")
        if (voltage, temperature) != (kit_voltage, kit_temperature):
            failures += 1
            print(f"FAIL  {args.block} {corner}: the model is at {voltage:g} V {temperature:g} C, the kit's "
                  f"{corner} cells at {kit_voltage:g} V {kit_temperature:g} C")

    # The typical model's output arrivals lie strictly between FF's and SS's.
    shares, compared, faults = [], 0, []
    for port, row in sorted(tables["TT"].items()):
        if row["direction"] != "output":
            continue
        for column in ("arrival_max", "arrival_min"):
            values = [tables[corner].get(port, {}).get(column, "-") for corner in CORNERS]
            if values.count("-") == len(CORNERS):
                continue
            if "-" in values:
                faults.append(f"{args.block} output {port}: {column} timed at "
                              f"{' '.join(corner for corner, value in zip(CORNERS, values) if value != '-')} only")
                continue
            slow, typical, fast = (float(value) for value in values)
            compared += 1
            if not fast < typical < slow:
                faults.append(f"{args.block} TT output {port}: {column} {typical:.1f} ps is not between "
                              f"FF {fast:.1f} ps and SS {slow:.1f} ps")
            else:
                shares.append((typical - fast) / (slow - fast))
    for fault in faults[:10]:
        print(f"FAIL  {fault}")
    if len(faults) > 10:
        print(f"FAIL  {args.block}: {len(faults) - 10} more output arrivals out of order")
    failures += len(faults)
    if compared == 0:
        failures += 1
        print(f"FAIL  {args.block}: no output arrival to compare across the corners")
    placed = f", TT at {100 * min(shares):.0f} to {100 * max(shares):.0f}% of the way from FF to SS" if shares else ""
    print(f"corners {args.block:9s} " + ", ".join(f"{corner} {points[corner][0]:g} V {points[corner][1]:g} C"
                                                 for corner in CORNERS)
          + f"; {compared} output arrivals{placed}")
    return failures


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def spef_header(path):
    header = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            words = line.split(None, 1)
            if not words or words[0] == "*NAME_MAP":
                break
            header[words[0]] = words[1].strip().strip('"') if len(words) > 1 else ""
    return header


def check_spef(args):
    views = pathlib.Path(args.views)
    failures = 0
    digests = {}
    for corner in CORNERS:
        path = views / f"{args.block}_{corner}.spef"
        header = spef_header(path)
        if "*SPEF" not in header or header.get("*DESIGN") != args.block:
            failures += 1
            print(f"FAIL  {path}: header names design {header.get('*DESIGN', 'none')}, not {args.block}")
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        digests[corner] = digest.hexdigest()

    # The kit has one extraction corner, so every corner's file holds it.
    for corner in CORNERS[1:]:
        if digests[corner] != digests[CORNERS[0]]:
            failures += 1
            print(f"FAIL  {args.block}_{corner}.spef differs from {args.block}_{CORNERS[0]}.spef, "
                  f"though the kit has one extraction corner")
    distinct = len(set(digests.values()))
    print(f"spef  {args.block:9s} {' '.join(CORNERS)} headers read, "
          + ("one extraction" if distinct == 1 else f"{distinct} different files"))
    return failures


# ----------------------------------------------------------------------------
# LEF on GDS
# ----------------------------------------------------------------------------
def layer_map(lyt):
    """Layer and datatype of each name in the kit's KLayout reader map."""
    text = pathlib.Path(lyt).read_text(encoding="utf-8")
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise ViewError(f"{lyt}: no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_lef_macro(path, macro):
    text = pathlib.Path(path).read_text(encoding="utf-8")
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise ViewError(f"{path}: no macro {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = shapes
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    layer = None
    for line in (obs.group(1).splitlines() if obs else ()):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return {
        "obstructions": obstructions,
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
    }


def check_layout(args):
    import klayout.db as db

    names = layer_map(args.layer_map)
    macro = read_lef_macro(args.lef, args.block)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.block)
    if top is None:
        raise ViewError(f"{args.gds}: no cell {args.block}")
    dbu = layout.dbu

    def to_dbu(value):
        return int(round(value / dbu))

    def shapes(name):
        if name not in names:
            raise ViewError(f"layer {name} is not in the layer map")
        index = layout.find_layer(*names[name])
        return (top.shapes(index) if index is not None else None), index

    failures = 0

    # Outline
    outline_shapes, _ = shapes("DIEAREA")
    outlines = [shape.bbox() for shape in outline_shapes.each()] if outline_shapes else []
    width, height = macro["size"]
    x0, y0 = (-value for value in macro["origin"])
    expected = db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x0 + width), to_dbu(y0 + height))
    if outlines != [expected]:
        failures += 1
        print(f"FAIL  {args.block} outline: LEF {expected.to_dtype(dbu)}, GDS "
              f"{[box.to_dtype(dbu) for box in outlines] or 'none'}")

    # Pin shapes and labels
    regions = {}
    labels = {}
    lef_shapes = {}
    checked = {}
    for pin, pin_shapes in sorted(macro["pins"].items()):
        if not pin_shapes:
            failures += 1
            print(f"FAIL  {args.block} pin {pin} has no shape in the LEF")
            continue
        labelled = False
        for layer, (x1, y1, x2, y2) in pin_shapes:
            if layer not in regions:
                pin_shapes_gds, _ = shapes(f"{layer}.PIN")
                regions[layer] = db.Region(pin_shapes_gds) if pin_shapes_gds else db.Region()
                regions[layer].merge()
                label_shapes, _ = shapes(f"{layer}.LABEL")
                labels[layer] = [(shape.text_string, shape.text_pos)
                                 for shape in (label_shapes.each() if label_shapes else ()) if shape.is_text()]
                lef_shapes[layer] = db.Region()
            box = db.Box(to_dbu(x1 - macro["origin"][0]), to_dbu(y1 - macro["origin"][1]),
                         to_dbu(x2 - macro["origin"][0]), to_dbu(y2 - macro["origin"][1]))
            lef_shapes[layer].insert(box)
            checked[layer] = checked.get(layer, 0) + 1
            if not (db.Region(box) - regions[layer]).is_empty():
                failures += 1
                print(f"FAIL  {args.block} pin {pin} on {layer} at {box.to_dtype(dbu)}: "
                      f"no {layer}.PIN shape of the GDS covers it")
            if any(text == pin and box.contains(position) for text, position in labels[layer]):
                labelled = True
        if not labelled:
            failures += 1
            print(f"FAIL  {args.block} pin {pin}: no {pin_shapes[0][0]}.LABEL text of that name on its shapes")

    # GDS pin shapes that no LEF pin accounts for
    spare = 0
    for layer, region in regions.items():
        spare += (region - lef_shapes[layer]).count()
    if spare:
        failures += 1
        print(f"FAIL  {args.block}: {spare} pin shapes of the GDS lie outside every LEF pin")

    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(checked.items()))
    print(f"layout {args.block:9s} outline {width} x {height} um, {len(macro['pins'])} pins, "
          f"{sum(checked.values())} shapes ({layers})")

    # Routing layers blocked whole, and those blocked in part, for the record
    whole = (0.0, 0.0, width, height)
    routing = [name for name in macro["obstructions"] if re.fullmatch(r"M\d+", name)]
    full = [name for name in routing if macro["obstructions"][name] == [whole]]
    part = [f"{name} {len(macro['obstructions'][name])}" for name in routing if name not in full]
    supply = sorted({f"{pin} {layer}" for pin in ("VDD", "VSS") for layer, _ in macro["pins"].get(pin, ())})
    print(f"layout {args.block:9s} blocked whole: {' '.join(full) or 'none'}; in part: {', '.join(part) or 'none'}; "
          f"supply pins: {', '.join(supply) or 'none'}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Checks hand-off views as chip integration reads them.")
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports", help="port arcs against the netlist and constraints")
    ports.add_argument("--block", required=True)
    ports.add_argument("--views", required=True, help="folder with BLOCK.v and BLOCK.func.sdc")
    ports.add_argument("tables", nargs="+", help="BLOCK_CORNER.ports.tsv from the timing run")
    corners = commands.add_parser("corners", help="operating points and output arrivals of the three models")
    corners.add_argument("--block", required=True)
    corners.add_argument("--views", required=True, help="folder with BLOCK_CORNER.lib")
    corners.add_argument("--kit-lib", required=True, help="approved-cell Liberty of the kit, a folder a corner")
    corners.add_argument("tables", nargs="+", help="BLOCK_CORNER.ports.tsv of every corner")
    spef = commands.add_parser("spef", help="headers of the three SPEF files, one extraction")
    spef.add_argument("--block", required=True)
    spef.add_argument("--views", required=True, help="folder with BLOCK_CORNER.spef")
    layout = commands.add_parser("layout", help="LEF pins and outline on the GDS")
    layout.add_argument("--block", required=True)
    layout.add_argument("--lef", required=True)
    layout.add_argument("--gds", required=True)
    layout.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    args = parser.parse_args()

    try:
        checks = {"ports": check_ports, "corners": check_corners, "spef": check_spef, "layout": check_layout}
        failures = checks[args.command](args)
    except (ViewError, OSError, RuntimeError, UnicodeDecodeError, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    verdict = "FAIL " if failures else "pass "
    print(f"{verdict} {args.command} {args.block}: {failures} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
