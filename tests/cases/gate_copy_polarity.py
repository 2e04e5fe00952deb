#!/usr/bin/env python3
# =============================================================================
# gate_copy_polarity.py : a clock-gate copy with its enable inverted
# =============================================================================

# Rewires the enable of the first clock-gate copy whose enable an inverter
# drives to that inverter's input, so the copy is enabled on the inverse of
# its original's enable. The merge of gate copies must refuse the netlist.

import re
import sys

netlist, output = sys.argv[1:]
text = open(netlist).read()
inverters = {}
for match in re.finditer(r"\n\s*INV\w+\s+\S+\s*\(\.A\(([^()]*)\),\s*\.Y\(([^()]*)\)\);", text):
    inverters[match.group(2).strip()] = match.group(1).strip()
for match in re.finditer(r"\n\s*ICGx\w+\s+(\\?\S+_copy\d+)\s*\((.*?)\);", text, re.S):
    enable = re.search(r"\.ENA\(\s*([^()]*?)\s*\)", match.group(2))
    if enable and enable.group(1) in inverters:
        start, end = match.span(2)
        body = match.group(2).replace(f".ENA({enable.group(1)})", f".ENA({inverters[enable.group(1)]})", 1)
        open(output, "w").write(text[:start] + body + text[end:])
        print(f"gate_copy_polarity: {match.group(1)} enable {enable.group(1)} -> {inverters[enable.group(1)]}")
        sys.exit(0)
sys.exit("gate_copy_polarity: no gate copy has an enable driven by an inverter")
