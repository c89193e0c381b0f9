#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Power of a sign-off run by unit and cell class
# ============================================================================
"""Sums a sign-off run's instance power by unit and by cell class.

Reads the run's report.json, power/instances.tsv and activity/activity.tcl
and the routed netlist that the run judged.  Cells that synthesis left
without a hierarchical name are given the unit of the first named cell that
their outputs reach.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP", "FILL")
BUFFER_PREFIXES = ("BUF", "INV", "HB")
CLASSES = ("macros", "clock-tree buffers", "clock gates", "flops",
           "hold buffers", "spares", "other logic", "fill and taps")

INSTANCE_RE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*)\);\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ACTIVITY_RE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"FAIL  {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    if not path.is_file():
        fail(f"no instance table {path}")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot read {line!r}")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read {line!r}")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    if not path.is_file():
        fail(f"no activity file {path}")
    activity = {}
    for number, line in enumerate(path.open(), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY_RE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read {line[:80]!r}")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    body = text.split(");", 1)[1] if "module" in text else text
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "inout")):
            continue
        match = INSTANCE_RE.match(statement + ";")
        if not match:
            continue
        cell, name = match.group(1), match.group(2).strip()
        name = name.lstrip("\\").replace("\\", "")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN_RE.findall(match.group(3))}
        instances[name] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def is_output(cell, pin):
    if cell.startswith("ICG"):
        return pin == "GCLK"
    if cell.startswith(FLOP_PREFIXES):
        return pin in ("Q", "QN")
    if cell.startswith("fakeram"):
        return pin.startswith("rd_out")
    if cell.startswith("TIE"):
        return pin in ("H", "L")
    if "_ASAP7_" not in cell:
        return None
    return pin in ("Y", "YN", "CON", "SN", "H", "L")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, type=Path, help="routed netlist of the run")
    parser.add_argument("--label", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--units", type=int, default=10)
    args = parser.parse_args()

    report_path = args.run / "report.json"
    if not report_path.is_file():
        fail(f"no report {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    split = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    for key in split:
        if key not in figures:
            fail(f"{report_path} has no figure {key}")

    rows = read_instances(args.run / "power" / "instances.tsv")
    activity = read_activity(args.run / "activity" / "activity.tcl")
    netlist = read_netlist(args.netlist)
    missing = [name for name in rows if name not in netlist]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in {args.netlist}, first {missing[0]}")

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            direction = is_output(cell, pin)
            if direction:
                drivers[net] = (name, pin)
            elif direction is False or direction is None:
                loads[net].append((name, pin))

    # Clock network: trace each clock pin back through buffers and gates
    clock_cells = set()
    gate_of = {}

    def clock_source(net):
        path = []
        while net in drivers:
            name, pin = drivers[net]
            cell = netlist[name][0]
            if cell.startswith("ICG"):
                return name, path
            if not cell.startswith(BUFFER_PREFIXES):
                return None, path
            path.append(name)
            net = netlist[name][1].get("A")
        return None, path

    flops = [name for name, (cell, _) in netlist.items() if cell.startswith(FLOP_PREFIXES)]
    clocked = flops + [name for name, (cell, _) in netlist.items()
                       if cell.startswith(("ICG", "fakeram")) or "_ASAP7_" not in cell]
    for name in clocked:
        cell, pins = netlist[name]
        for pin in ("CLK", "clk", args.clock):
            if pin in pins:
                gate, path = clock_source(pins[pin])
                clock_cells.update(path)
                gate_of[name] = gate
                break

    def cell_class(name, cell):
        if cell.startswith("fakeram") or "_ASAP7_" not in cell:
            return "macros"
        if cell.startswith("ICG"):
            return "clock gates"
        if cell.startswith(FLOP_PREFIXES):
            return "flops"
        if name in clock_cells:
            return "clock-tree buffers"
        if name.startswith("hold"):
            return "hold buffers"
        if name.startswith("spare_"):
            return "spares"
        if cell.startswith(PHYSICAL_PREFIXES) or name.startswith(("FILLER", "TAP_")):
            return "fill and taps"
        return "other logic"

    # Units: named cells by their hierarchy, the rest by what they feed
    unit_cache = {}

    def feeds_unit(start):
        if start in unit_cache:
            return unit_cache[start]
        seen = {start}
        frontier = [start]
        for _ in range(12):
            reached = collections.Counter()
            following = []
            for name in frontier:
                cell, pins = netlist[name]
                for pin, net in pins.items():
                    if not is_output(cell, pin):
                        continue
                    for load, _ in loads.get(net, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        unit = unit_of(load)
                        if unit:
                            reached[unit] += 1
                        else:
                            following.append(load)
            if reached:
                unit_cache[start] = reached.most_common(1)[0][0]
                return unit_cache[start]
            frontier = following
            if not frontier:
                break
        unit_cache[start] = "(top-level logic)"
        return unit_cache[start]

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, values) in rows.items():
        klass = cell_class(name, cell)
        entry = by_class[klass]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
        if klass in ("clock-tree buffers",):
            unit = "(clock tree)"
        elif klass == "fill and taps":
            unit = "(fill and taps)"
        elif klass == "spares":
            unit = "(spares)"
        else:
            unit = unit_of(name) or feeds_unit(name)
        by_unit[unit][klass] += values[3]
        by_unit[unit]["total"] += values[3]

    total = sum(entry[4] for entry in by_class.values())
    print(f"Power breakdown: {args.label}")
    print(f"Sign-off run {args.run.name}; generated by scripts/power_breakdown.py")
    print()
    print("Sign-off's figures (mW)")
    for key in split:
        print(f"  {key:24s} {figures[key]:10.3f}")
    print()
    print(f"Instance table by class (mW), {len(rows)} instances, sum {total:.3f} mW")
    print(f"  {'class':20s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
    for klass in CLASSES:
        entry = by_class.get(klass, [0, 0.0, 0.0, 0.0, 0.0])
        share = 100.0 * entry[4] / total if total else 0.0
        print(f"  {klass:20s} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:9.4f} {entry[4]:9.3f} {share:5.1f}%")
    print()
    macro_rows = sorted((name for name, (cell, _) in rows.items() if cell_class(name, cell) == "macros"))
    if macro_rows:
        print("Macros (mW, from their Liberty views; sign-off adds each macro's fixed figure on top)")
        for name in macro_rows:
            cell, values = rows[name]
            clock_pin = f"{name}.clk"
            duty = activity.get(f"{name}.ce_in", (None, None))[1]
            rate = activity.get(clock_pin, (None, None))[0]
            text = f"  {name:32s} {cell:18s} internal {values[0]:7.3f} leakage {values[2]:7.4f} total {values[3]:7.3f}"
            if duty is not None:
                text += f"  ce duty {duty:.3f}"
            if rate is not None:
                text += f"  clock pin {rate / 1e6:7.1f} Mtransitions/s"
            print(text)
        print()
    print(f"Units by power (mW), the {args.units} largest")
    header = "".join(f" {klass.split()[0][:8]:>8s}" for klass in CLASSES[:-1])
    print(f"  {'unit':28s} {'total':>8s}{header}")
    ranked = sorted(by_unit.items(), key=lambda item: -item[1]["total"])
    for unit, sums in ranked[:args.units]:
        line = "".join(f" {sums.get(klass, 0.0):8.3f}" for klass in CLASSES[:-1])
        print(f"  {unit:28s} {sums['total']:8.3f}{line}")
    print()

    gates = sorted(name for name, (cell, _) in netlist.items() if cell.startswith("ICG"))
    behind = collections.Counter(gate_of.get(name) for name in flops)
    gated = sum(count for gate, count in behind.items() if gate)
    print(f"Flops behind a clock gate: {gated} of {len(flops)} "
          f"({100.0 * gated / len(flops) if flops else 0.0:.1f}%), {len(gates)} gates")
    print(f"  {'gate':48s} {'flops':>6s} {'macros':>6s} {'enable duty':>11s} {'gated clock / clock':>19s} {'power':>8s}")
    macros_behind = collections.Counter(gate_of.get(name) for name in clocked if not netlist[name][0].startswith(FLOP_PREFIXES + ("ICG",)))
    clock_rate = None
    for name in gates:
        enable = activity.get(f"{name}.ENA")
        clock = activity.get(f"{name}.CLK")
        gated_clock = activity.get(f"{name}.GCLK")
        if enable is None or clock is None or gated_clock is None:
            fail(f"no activity for gate {name}")
        clock_rate = clock[0]
        ratio = gated_clock[0] / clock[0] if clock[0] else 0.0
        power = rows[name][1][3] if name in rows else float("nan")
        print(f"  {name:48s} {behind.get(name, 0):6d} {macros_behind.get(name, 0):6d} {enable[1]:11.3f} {ratio:19.3f} {power * 1e3:6.1f}uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
