#!/usr/bin/env python3
# =============================================================================
# gate_copy_polarity.py : a clock-gate copy with its enable inverted
# =============================================================================

# Rewires the enable of the first clock-gate copy whose enable an inverter
# drives to that inverter's input, so the copy is enabled on the inverse of
# its original's enable. Where no such copy exists, an inverter is put in
# front of the first copy's enable. The merge of gate copies must refuse
# the netlist.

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
for match in re.finditer(r"\n\s*ICGx\w+\s+(\\?\S+_copy\d+)\s*\((.*?)\);", text, re.S):
    enable = re.search(r"\.ENA\(\s*([^()]*?)\s*\)", match.group(2))
    if not enable:
        continue
    start, end = match.span(2)
    body = match.group(2).replace(f".ENA({enable.group(1)})", ".ENA(case_inverted_enable)", 1)
    inverter = f"\n INVx1_ASAP7_75t_R case_inverter (.A({enable.group(1)}),\n    .Y(case_inverted_enable));"
    line_end = text.index(";", end) + 1
    patched = text[:start] + body + text[end:line_end] + inverter + text[line_end:]
    patched = patched.replace("\n wire ", "\n wire case_inverted_enable;\n wire ", 1)
    open(output, "w").write(patched)
    print(f"gate_copy_polarity: {match.group(1)} enable {enable.group(1)} through the new inverter case_inverter")
    sys.exit(0)
sys.exit("gate_copy_polarity: no gate copy found")
