#!/usr/bin/env python3
# =============================================================================
# equiv_gate_copies.py : clock-gate copies merged for the equivalence check
# =============================================================================
"""Merges each clock-gate copy (NAME_copyN) into its original.

eqcheck ends undecided on the final netlist when a gated clock has two
drivers, so each copy is removed and its output net joined to the original's
output. That is sound only where the copy and the original have the same
cell, enable and test-enable nets and the same clock, which is checked first:
a copy that differs fails here and is never merged. The tree builder may put
a copy on another leaf of the clock, and repair may buffer an enable or feed
it through its own pair of inverters, so each pin is followed back through
buffers and inverters to its root net, counting the inversions, and copy and
original must reach the same root with the same polarity.
"""

import re
import sys

INSTANCE = re.compile(r"\n(\s*)(ICGx\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"\n\s*((?:BUF|INV)\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S)


def root(net, buffers):
    """Follows a net back through buffers and inverters to the net that none
    of them drives, with the number of inversions on the way modulo 2."""
    seen = set()
    inverted = 0
    while net in buffers and net not in seen:
        seen.add(net)
        net, inverts = buffers[net]
        inverted ^= inverts
    return net, inverted


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: equiv_gate_copies.py NETLIST MERGED")
    text = open(sys.argv[1]).read()
    gates = {}
    for match in INSTANCE.finditer(text):
        gates[match.group(3)] = (match.group(2), dict(PIN.findall(match.group(4))), match)

    buffers = {}
    for match in BUFFER.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if "Y" in pins and "A" in pins:
            buffers[pins["Y"]] = (pins["A"], int(match.group(1).startswith("INV")))

    joined = {}
    removed = []
    for name, (cell, pins, match) in gates.items():
        copy = re.match(r"(.*)_copy\d+$", name)
        if not copy:
            continue
        if copy.group(1) not in gates:
            sys.exit(f"gate copies: {name} has no original")
        original_cell, original_pins, _ = gates[copy.group(1)]
        if cell != original_cell:
            sys.exit(f"gate copies: {name} is {cell}, its original {original_cell}")
        for pin in ("CLK", "ENA", "SE"):
            if root(pins.get(pin), buffers) != root(original_pins.get(pin), buffers):
                sys.exit(f"gate copies: {name} has {pin} from {root(pins.get(pin), buffers)}, "
                         f"its original from {root(original_pins.get(pin), buffers)}")
        joined[pins["GCLK"]] = original_pins["GCLK"]
        removed.append(match.group(0))

    for block in removed:
        text = text.replace(block, "", 1)
    for net, into in joined.items():
        text = re.sub(r"\n\s*wire\s+" + re.escape(net) + r"\s*;", "", text)
        text = re.sub(r"(?<![\w\\])" + re.escape(net) + r"(?!\w)", into, text)
    open(sys.argv[2], "w").write(text)
    print(f"gate copies: {len(removed)} merged into their originals")


if __name__ == "__main__":
    main()
