#!/usr/bin/env python3
# ============================================================================
# pair_registers.py  Equal-state invariants of the two miter slices
# ============================================================================
"""Adds to a flattened RTLIL module, for every flop of the release slice and
the flop of the same name in the head slice, an assumption that the two are
equal in the initial state and an assertion that they are equal at every
step. A flop of either slice without its twin, or of another kind, is an
error, so every register is paired.

With --substitute, the head slice's logic reads the release flop in place of
its twin, whose output then drives only its compare. An assertion first
fails at the same step with or without this: up to that step every pair is
equal, so both models hold the same values, and at that step the compares
see the same flops. The solver then no longer has to show two copies of the
unchanged logic equal, which is most of the work of the plain proof."""

import re
import sys

SIDES = ("u_release.", "u_head.")
FLOPS = ("$dff", "$dffe")


def main():
    substitute = "--substitute" in sys.argv
    source, target = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    lines = open(source).read().split("\n")

    # Cells and their connections
    cells = {}
    start = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("cell "):
            start = number
        elif stripped == "end" and start is not None:
            _, kind, name = lines[start].split(None, 2)
            ports = {}
            for body in lines[start:number]:
                match = re.match(r"\s*(connect|parameter) (\\\w+) (.+)$", body)
                if match:
                    ports[match.group(2)] = match.group(3).strip()
            cells[name] = (kind, ports, start, number)
            start = None

    # Flops of each slice, by path inside the slice
    flops = {side: {} for side in SIDES}
    for name, (kind, ports, first, last) in cells.items():
        if not (kind.startswith("$dff") or kind.startswith("$adff") or kind.startswith("$sdff")
                or kind.startswith("$aldff") or kind.startswith("$dlatch") or kind.startswith("$sr")):
            continue
        match = re.match(r"\$driver\$(u_release\.|u_head\.)(.+)$", name)
        if not match:
            if name.startswith("$driver$u_"):
                sys.exit(f"pair_registers: flop {name} is in neither slice")
            continue
        if kind not in FLOPS:
            sys.exit(f"pair_registers: {kind} {name} is not a plain or enable flop")
        flops[match.group(1)][match.group(2)] = dict(ports, first=first, last=last)

    release, head = flops[SIDES[0]], flops[SIDES[1]]
    alone = sorted(set(release) ^ set(head))
    if alone:
        sys.exit("pair_registers: flops without a twin: " + ", ".join(alone))

    # One compare, one initial assumption and one assertion per pair
    declared = []
    added = ["  wire $pair$initstate", "  cell $initstate $pair$initstate_cell",
             "    connect \\Y $pair$initstate", "  end"]
    for number, path in enumerate(sorted(release)):
        width = release[path]["\\WIDTH"]
        if head[path]["\\WIDTH"] != width:
            sys.exit(f"pair_registers: {path} is {width} bits in one slice and not the other")
        same = f"$pair${number}$same"
        release_q, head_q = release[path]["\\Q"], head[path]["\\Q"]

        # The head slice's logic reads the release flop, and the head flop
        # drives only its compare.
        if substitute:
            if not re.fullmatch(r"\\\S+", head_q):
                sys.exit(f"pair_registers: {path} has Q {head_q}, not one wire")
            own = f"$pair${number}$head"
            for line in range(head[path]["first"], head[path]["last"]):
                lines[line] = lines[line].replace(f"connect \\Q {head_q}", f"connect \\Q {own}")
            declared.append(f"  wire width {width} {own}")
            added.append(f"  connect {head_q} {release_q}")
            head_q = own
        label = "\\pair." + path
        added += [
            f"  wire {same}",
            f"  cell $eq $pair${number}$compare",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {release_q}",
            f"    connect \\B {head_q}",
            f"    connect \\Y {same}",
            "  end",
            f"  cell $assume {label}.start",
            f"    connect \\A {same}",
            "    connect \\EN $pair$initstate",
            "  end",
            f"  cell $assert {label}",
            f"    connect \\A {same}",
            "    connect \\EN 1'1",
            "  end",
        ]

    # Into the one module, before its closing line
    modules = [number for number, line in enumerate(lines) if line.startswith("module ")]
    if len(modules) != 1:
        sys.exit(f"pair_registers: {len(modules)} modules, expected one flattened module")
    closing = max(number for number, line in enumerate(lines) if line == "end")
    lines[closing:closing] = added
    lines[modules[0] + 1:modules[0] + 1] = declared
    open(target, "w").write("\n".join(lines))
    how = ", the head's logic on the release flops" if substitute else ""
    print(f"pair_registers: {len(release)} register pairs{how}")


if __name__ == "__main__":
    main()
