#!/usr/bin/env python3
# =============================================================================
# inverted_gate.py : final netlist with one inverter made a buffer
# =============================================================================

# The equivalence check must fail on the netlist that this writes. The gate
# is the first inverter, by instance name, that drives the D pin of a ring
# output register, so the fault reaches a port one cycle after the inputs
# and the check finds it quickly; any flip-flop serves if none does.

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: inverted_gate.py NETLIST BAD_NETLIST")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    # Nets on flip-flop data pins
    data_nets = set()
    ring_nets = set()
    inverters = []
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        connections = dict(PIN.findall(pins))
        if cell.startswith("SDFH") and "D" in connections:
            data_nets.add(connections["D"])
            if "ring_out" in name:
                ring_nets.add(connections["D"])
        elif re.fullmatch(r"INVx\w+_ASAP7_75t_(L|R|SL)", cell):
            inverters.append((name, match))

    chosen = None
    for nets in (ring_nets, data_nets):
        for name, match in sorted(inverters, key=lambda item: item[0]):
            if dict(PIN.findall(match.group(3))).get("Y") in nets:
                chosen = match
                break
        if chosen is not None:
            break
    if chosen is None:
        sys.exit("inverted_gate: no inverter drives a flip-flop's D pin")

    # Same pins (A, Y), same threshold voltage, opposite function
    cell, name = chosen.group(1), chosen.group(2)
    buffer = "BUFx2_ASAP7_75t_" + cell.rsplit("_", 1)[1]
    start = chosen.start(1)
    text = text[:start] + buffer + text[start + len(cell):]
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"inverted_gate: {name.strip()} {cell} -> {buffer}")


if __name__ == "__main__":
    main()
