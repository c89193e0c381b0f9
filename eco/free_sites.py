#!/usr/bin/env python3
# ============================================================================
# free_sites.py  Free sites beside the counters' clock gates
# ============================================================================
"""Count the sites under fill near given instances of a routed DEF."""

import argparse
import fnmatch
import glob
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270


def lef_widths(patterns):
    widths = {}
    for pattern in patterns:
        for path in glob.glob(pattern):
            text = open(path).read()
            for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                if size:
                    widths[match.group(1)] = float(size.group(1))
    return widths


def components(path, units):
    found = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                found.append((match.group(1).replace("\\", ""), match.group(2),
                              int(match.group(3)) / units, int(match.group(4)) / units))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files or patterns")
    parser.add_argument("--near", required=True, help="instance name pattern")
    parser.add_argument("--radius", type=float, default=5.0, help="um either side of each instance")
    args = parser.parse_args()

    widths = lef_widths(args.lef)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(4096)).group(1))
    placed = components(args.def_file, units)
    fill = [item for item in placed if re.match(r"(FILLER|DECAP)", item[1])]
    anchors = [item for item in placed if fnmatch.fnmatchcase(item[0], args.near)]
    if not anchors or not fill:
        print("FAIL  no instance matches %s, or the layout has no fill" % args.near)
        return 1
    missing = sorted({item[1] for item in fill if item[1] not in widths})
    if missing:
        print("FAIL  no LEF size for %s" % ", ".join(missing))
        return 1

    windows = [(x - args.radius, y - args.radius, x + args.radius, y + args.radius) for _, _, x, y in anchors]

    def sites_in(boxes):
        sites = 0
        for _, fill_master, fx, fy in fill:
            width = widths[fill_master]
            if any(fx + width > x1 and fx < x2 and fy + ROW_HEIGHT > y1 and fy < y2 for x1, y1, x2, y2 in boxes):
                sites += round(width / SITE_WIDTH)
        return sites

    print("%-44s %-24s %9s %9s %11s" % ("instance", "cell", "x um", "y um", "free sites"))
    for (name, master, x, y), window in zip(anchors, windows):
        print("%-44s %-24s %9.3f %9.3f %11d" % (name, master, x, y, sites_in([window])))
    print("free sites under fill within %.1f um of any of the %d instances: %d"
          % (args.radius, len(anchors), sites_in(windows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
