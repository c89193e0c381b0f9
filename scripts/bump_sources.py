#!/usr/bin/env python3
# ============================================================================
# bump_sources.py  Supply feed points of the top's bumps
# ============================================================================
# Each rail has bumps on a lattice of 48 x 50 um.  Rows lie 25 and 75 um
# either side of the die's centre line; VSS columns stand on the die's
# centre and every 48 um from it, VDD columns halfway between.  A bump feeds
# its rail's M9 straps at every crossing with its M8 straps under the pad.

import argparse
import re
import sys

PAD = 16.0                  # um, bump pad edge
ROW_PITCH = 50.0            # um, between bump rows
COLUMN_PITCH = 48.0         # um, between one rail's bump columns
EDGE = 12.0                 # um, die edge to the nearest pad edge at least
BEGIN = "# Power sources, written by scripts/bump_sources.py from the routed top"
END = "# End of power sources"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    straps = {}
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for block in special.split(" ;"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        net = match.group(1)
        for layer, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(M[89])\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                block):
            x0, y0 = int(x0) / units, int(y0) / units
            x1 = x0 if x1 == "*" else int(x1) / units
            y1 = y0 if y1 == "*" else int(y1) / units
            lines = straps.setdefault(net, {"M8": set(), "M9": set()})
            if layer == "M9" and x0 == x1:
                lines["M9"].add(x0)
            elif layer == "M8" and y0 == y1:
                lines["M8"].add(y0)
    return die, straps


def bump_columns(die):
    centre = (die[0] + die[2]) / 2
    reach = (die[2] - die[0]) / 2 - EDGE - PAD / 2
    steps = int(reach // (COLUMN_PITCH / 2))
    vss = sorted(round(centre + k * COLUMN_PITCH / 2, 3) for k in range(-steps, steps + 1) if k % 2 == 0)
    vdd = sorted(round(centre + k * COLUMN_PITCH / 2, 3) for k in range(-steps, steps + 1) if k % 2 != 0)
    return vdd, vss


def bump_rows(die):
    centre = (die[1] + die[3]) / 2
    reach = (die[3] - die[1]) / 2 - EDGE - PAD / 2
    rows = []
    offset = ROW_PITCH / 2
    while offset <= reach:
        rows += [centre - offset, centre + offset]
        offset += ROW_PITCH
    if not rows:
        raise ValueError("the die is too low for a bump row")
    return sorted(round(y, 3) for y in rows)


def feed_points(bumps, lines):
    points = []
    for bx, by in bumps:
        xs = [x for x in sorted(lines["M9"]) if abs(x - bx) <= PAD / 2]
        ys = [y for y in sorted(lines["M8"]) if abs(y - by) <= PAD / 2]
        if not xs or not ys:
            raise ValueError(f"bump at ({bx}, {by}) has no strap crossing under its pad")
        points += [(x, y) for x in xs for y in ys]
    return points


def main():
    parser = argparse.ArgumentParser(description="Supply feed points of the top's bumps")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    if "VDD" not in straps or "VSS" not in straps:
        sys.exit("bump_sources: no VDD or VSS straps on M8 and M9")
    vdd_columns, vss_columns = bump_columns(die)
    rows = bump_rows(die)
    vdd = [(x, y) for x in vdd_columns for y in rows]
    vss = [(x, y) for x in vss_columns for y in rows]

    block = [BEGIN,
             f"# {len(vdd)} VDD and {len(vss)} VSS bumps, {COLUMN_PITCH:.0f} x {ROW_PITCH:.0f} um a rail, {PAD:.0f} um pads",
             "[power]"]
    for net, bumps in (("VDD", vdd), ("VSS", vss)):
        points = feed_points(bumps, straps[net])
        block.append(f"sources.{net} = [")
        block += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points]
        block.append("]")
    block.append(END)

    text = open(args.config).read()
    if BEGIN in text:
        head, rest = text.split(BEGIN, 1)
        if END not in rest:
            sys.exit(f"bump_sources: {args.config} has no end marker")
        text = head + "\n".join(block) + rest.split(END, 1)[1]
    else:
        text = text.rstrip("\n") + "\n\n" + "\n".join(block) + "\n"
    open(args.config, "w").write(text)
    print(f"bump_sources: {len(vdd)} VDD and {len(vss)} VSS bumps, rows {rows}, VDD columns {vdd_columns}, VSS columns {vss_columns}")


if __name__ == "__main__":
    main()
