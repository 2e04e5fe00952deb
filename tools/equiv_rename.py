#!/usr/bin/env python3
# =============================================================================
# equiv_rename.py : used spare flip-flops named as their RTL registers
# =============================================================================
"""Renames each used spare flip-flop of a netlist to the register of the
patched RTL that the ECO's register map gives, so that eqcheck pairs them."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: equiv_rename.py NETLIST MAP OUTPUT")
    text = open(sys.argv[1]).read()
    renames = []
    for line in open(sys.argv[2]):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"equiv_rename: unparsed map line: {line}")
        renames.append(fields)
    for spare, register in renames:
        pattern = re.compile(rf"^(\s*\w+\s+){re.escape(spare)}(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"equiv_rename: {spare} is an instance {count} times, not once")
        print(f"equiv_rename: {spare} as {register}")
    open(sys.argv[3], "w").write(text)
    print(f"equiv_rename: {len(renames)} spare flip-flops renamed")


if __name__ == "__main__":
    main()
