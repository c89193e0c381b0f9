#!/usr/bin/env python3
# ============================================================================
# pin_groups.py  Signal pin groups of a routed DEF by edge
# ============================================================================

import argparse
import re
import sys
from collections import OrderedDict

# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = None
    die = None
    pins = []
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2], numbers[3]
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                inside = False
            elif inside:
                match = PIN.match(line)
                if match:
                    current = {"name": match.group(1), "special": "SPECIAL" in match.group(2),
                               "layer": None, "at": None}
                    pins.append(current)
                    continue
                if current is None:
                    continue
                layer = LAYER.search(line)
                if layer and current["layer"] is None:
                    current["layer"] = layer.group(1)
                placed = PLACED.search(line)
                if placed:
                    current["at"] = int(placed.group(1)), int(placed.group(2))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA line")
    return units, die, pins


# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------
def edge_of(at, die):
    x, y = at
    distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    signals = [pin for pin in pins if not pin["special"]]
    unplaced = [pin["name"] for pin in signals if pin["at"] is None or pin["layer"] is None]
    if unplaced:
        sys.exit(f"{args.def_file}: pins without a place or layer: {' '.join(unplaced[:10])}")

    groups = OrderedDict()
    for pin in signals:
        edge = edge_of(pin["at"], die)
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        groups.setdefault((edge, base), []).append(pin)

    print(f"{args.def_file}: die {die[0] / units:.3f} x {die[1] / units:.3f} um, "
          f"{len(signals)} signal pins")
    print(f"{'edge':<6} {'group':<18} {'layer':<5} {'pins':>4}  {'from (um)':>10} {'to (um)':>10}")
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for (edge, base), members in groups.items():
        along = [pin["at"][1] if edge in ("west", "east") else pin["at"][0] for pin in members]
        layers = sorted({pin["layer"] for pin in members})
        rows.append((order[edge], min(along), edge, base, "/".join(layers), len(members),
                     min(along) / units, max(along) / units))
    for row in sorted(rows):
        _, _, edge, base, layers, count, low, high = row
        print(f"{edge:<6} {base:<18} {layers:<5} {count:>4}  {low:>10.3f} {high:>10.3f}")


if __name__ == "__main__":
    main()
