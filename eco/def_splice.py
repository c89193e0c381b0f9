#!/usr/bin/env python3
# ============================================================================
# def_splice.py  Routed changed nets spliced into a patched DEF
# ============================================================================
"""Write the patched DEF with the wiring of its changed nets taken from the
routing session's DEF.  Against the base DEF, every line outside the changed
nets' entries must be unchanged but for the net count and the header."""

import argparse
import re
import sys


def net_entries(lines):
    """(start, end) line ranges of each entry of the NETS section, by name."""
    entries, inside, start, name = {}, False, None, None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and start is None:
            start, name = index, match.group(1).replace("\\", "")
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="DEF with the netlist edits and the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")]
    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    base = open(args.base).read().splitlines(keepends=True)
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    base_entries = net_entries(base)

    # Everything outside the changed nets must match the base
    def outside(lines, entries):
        skip = set()
        for name in changed:
            if name in entries:
                skip.update(range(*entries[name]))
        return [line for index, line in enumerate(lines) if index not in skip
                and not line.startswith(("NETS ", "DESIGN ", "VERSION ", "###"))]

    differ = [pair for pair in zip(outside(base, base_entries), outside(patched, patched_entries)) if pair[0] != pair[1]]
    if differ or len(outside(base, base_entries)) != len(outside(patched, patched_entries)):
        for pair in differ[:5]:
            print("base:    " + pair[0].rstrip())
            print("patched: " + pair[1].rstrip())
        raise SystemExit("the patched DEF differs from the base outside the changed nets")

    replaced = {}
    for name in changed:
        if name not in patched_entries or name not in routed_entries:
            raise SystemExit("changed net %s is missing from the %s DEF"
                             % (name, "patched" if name not in patched_entries else "routed"))
        start, end = routed_entries[name]
        replaced[patched_entries[name][0]] = (patched_entries[name][1], routed[start:end])
    out = []
    index = 0
    while index < len(patched):
        if index in replaced:
            end, lines = replaced[index]
            out.extend(lines)
            index = end
        else:
            out.append(patched[index])
            index += 1
    open(args.out, "w").write("".join(out))
    print("spliced %d changed nets; the rest of the DEF equals the base" % len(changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
