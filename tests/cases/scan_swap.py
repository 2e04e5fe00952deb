#!/usr/bin/env python3
# =============================================================================
# scan_swap.py : netlist copy with two scan inputs swapped
# =============================================================================

import re
import sys

SCAN_INPUT = re.compile(r"^(\s*SDFHx\d_ASAP7_75t_\w+\s+(?:\\\S+|\w+)\s*\(.*?\.SI\()([^()]*?)(\)\s*[,)])", re.S | re.M)

if len(sys.argv) != 3:
    sys.exit("usage: scan_swap.py NETLIST COPY")
text = open(sys.argv[1]).read()

# First scan flop against the one halfway down the list
flops = list(SCAN_INPUT.finditer(text))
if len(flops) < 2:
    sys.exit("scan_swap: fewer than two scan flip-flops")
first, second = flops[0], flops[len(flops) // 2]
if first.group(2) == second.group(2):
    sys.exit("scan_swap: both flip-flops have the same scan input")

pieces = [text[:first.start(2)], second.group(2), text[first.end(2):second.start(2)], first.group(2), text[second.end(2):]]
open(sys.argv[2], "w").write("".join(pieces))
print(f"scan_swap: swapped scan inputs {first.group(2)} and {second.group(2)}")
