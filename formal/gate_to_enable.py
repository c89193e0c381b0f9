#!/usr/bin/env python3
# ============================================================================
# gate_to_enable.py  Turn clock-gated flops into enable flops in RTLIL
# ============================================================================
"""Rewrites a flattened RTLIL module in which every clock gate is an AND of
the clock and its enable. Each flop clocked by such a gate becomes a $dffe on
the clock with that enable. Any flop left on another clock is an error."""

import re
import sys


def main():
    source, target, clock = sys.argv[1], sys.argv[2], sys.argv[3]
    lines = open(source).read().split("\n")

    # Gated clocks: AND cells with the clock on one input
    cells = []
    start = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("cell "):
            start = number
        elif stripped == "end" and start is not None:
            cells.append((start, number))
            start = None

    def ports(first, last):
        found = {}
        for line in lines[first:last]:
            match = re.match(r"\s*connect (\\\w+) (.+)$", line)
            if match:
                found[match.group(1)] = match.group(2).strip()
        return found

    enables = {}
    for first, last in cells:
        if lines[first].split()[1] != "$and":
            continue
        connected = ports(first, last)
        if connected.get("\\A") == clock:
            enables[connected["\\Y"]] = connected["\\B"]
        elif connected.get("\\B") == clock:
            enables[connected["\\Y"]] = connected["\\A"]

    # Flops behind a gate
    converted = 0
    output = list(lines)
    for first, last in reversed(cells):
        kind = lines[first].split()[1]
        if kind not in ("$dff", "$dffe", "$sdff", "$adff"):
            continue
        connected = ports(first, last)
        flop_clock = connected.get("\\CLK")
        if flop_clock == clock:
            continue
        if kind != "$dff" or flop_clock not in enables:
            sys.exit(f"gate_to_enable: {lines[first].strip()} on {flop_clock} is not a gated $dff")
        block = lines[first:last]
        block[0] = block[0].replace("cell $dff ", "cell $dffe ", 1)
        block = [line.replace(f"connect \\CLK {flop_clock}", f"connect \\CLK {clock}") for line in block]
        indent = re.match(r"(\s*)", block[1]).group(1)
        block.insert(1, f"{indent}parameter \\EN_POLARITY 1")
        block.append(f"{indent}connect \\EN {enables[flop_clock]}")
        output[first:last] = block
        converted += 1

    if converted == 0:
        sys.exit("gate_to_enable: no gated flop found")
    open(target, "w").write("\n".join(output))
    print(f"gate_to_enable: {converted} flops on {len(enables)} gates moved to {clock}")


if __name__ == "__main__":
    main()
