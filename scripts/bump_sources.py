#!/usr/bin/env python3
# ============================================================================
# bump_sources.py  Supply feed points of the top's bumps
# ============================================================================
# Each rail has bumps on a lattice of about 50 um, VDD over the column
# channels and slice centres and VSS halfway between. A bump feeds its
# rail's M9 straps at every crossing with its M8 straps under the pad.

import argparse
import re
import sys

PAD = 16.0                  # um, bump pad edge
ROW_PITCH = 50.0            # um, bump rows about the die centre
BEGIN = "# Power sources, written by scripts/bump_sources.py from the routed top"
END = "# End of power sources"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    slices = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, x, y in re.findall(r"-\s+(u_slice\d+)\s+rdv_slice\s+\+\s+\w+\s+\(\s*(\S+)\s+(\S+)\s*\)", components):
        slices[name] = (int(x) / units, int(y) / units)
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
    return die, slices, straps


def bump_columns(die, slices, slice_width):
    west = sorted({x for x, _ in slices.values()})
    if len(west) < 2:
        raise ValueError("fewer than two slice columns")
    centres = [x + slice_width / 2 for x in west]
    pitch = (centres[1] - centres[0]) / 2
    start = centres[0]
    while start - pitch >= die[0] + PAD / 2:
        start -= pitch
    columns = []
    x = start
    while x <= die[2] - PAD / 2:
        columns.append(round(x, 3))
        x += pitch
    return columns, pitch


def bump_rows(die):
    centre = (die[1] + die[3]) / 2
    rows = [centre]
    offset = ROW_PITCH
    while centre - offset >= die[1] + PAD / 2:
        rows += [centre - offset, centre + offset]
        offset += ROW_PITCH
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
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract, for its width")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    args = parser.parse_args()

    die, slices, straps = read_def(args.def_file)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(args.slice_lef).read(), re.M)
    if not size:
        sys.exit(f"bump_sources: no SIZE in {args.slice_lef}")
    slice_width = float(size.group(1))
    if "VDD" not in straps or "VSS" not in straps:
        sys.exit("bump_sources: no VDD or VSS straps on M8 and M9")
    columns, pitch = bump_columns(die, slices, slice_width)
    rows = bump_rows(die)
    vdd = [(x, y) for x in columns for y in rows]
    vss = [(round(x + pitch / 2, 3), y) for x in columns for y in rows if x + pitch / 2 <= die[2] - PAD / 2]

    block = [BEGIN,
             f"# {len(vdd)} VDD and {len(vss)} VSS bumps, {pitch:.1f} x {ROW_PITCH:.1f} um a rail, {PAD:.0f} um pads",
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
    print(f"bump_sources: {len(vdd)} VDD and {len(vss)} VSS bumps, pitch {pitch:.1f} um, rows {rows}")


if __name__ == "__main__":
    main()
