#!/usr/bin/env python3
# =============================================================================
# equiv_ports.py : netlist copy without the named output ports
# =============================================================================

import re
import sys


def remove_ports(text, ports):
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"equiv_ports: one flat module expected, found {len(modules)}")

    # Port list
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv_ports: no port {port} in the port list")
    kept = [name for name in names if name not in ports]
    new_header = header.group(0).replace(header.group(1), ",\n    ".join(kept))
    text = text[:header.start()] + new_header + text[header.end():]

    # The port's net stays, driven as before but read by nothing
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text)
        if count != 1:
            sys.exit(f"equiv_ports: {count} output declarations of {port}")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: equiv_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(remove_ports(text, ports))


if __name__ == "__main__":
    main()
