#!/usr/bin/env python3
# =============================================================================
# spare_table.py : table of the spare cells in a layout
# =============================================================================
"""Lists every spare cell of a DEF with its master, placement and use, and
each group with the worst slack of the register endpoints around it."""

import argparse
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# A spare 16 um from the point of a fix adds about 70 ps at SS (datasheet,
# section 9.6), so the endpoints within that distance are the ones a fix reaches.
RADIUS_UM = 16.0


def fail(message):
    sys.exit(f"spares: {message}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# =============================================================================
# Cell library
# =============================================================================

def read_lefs(paths):
    """Size and pin directions of every macro in the LEF files."""
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        fail(f"no macros in {', '.join(paths)}")
    return sizes, pins


# =============================================================================
# Layout
# =============================================================================

def read_def(path):
    """Spare components, every component's master, and each net's pins."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = int(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")

    spares, masters = [], {}
    for line in section.group(1).splitlines():
        words = line.split()
        if len(words) > 2 and words[0] == "-":
            masters[words[1]] = words[2]
        match = COMPONENT.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            spares.append((name, master, int(x) / scale, int(y) / scale, orient))
    if not spares:
        fail(f"no spare cells in {path}")

    # The pins of a net stand ahead of its first '+', after which the wires'
    # points have the same bracketed form.
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    nets, net, listing = {}, None, False
    for line in section.group(1).splitlines():
        line = line.strip()
        if line.startswith("- "):
            net, listing = line.split()[1], True
            nets[net] = []
        if not listing:
            continue
        head, plus, _ = line.partition("+")
        nets[net].extend(CONNECTION.findall(head))
        if plus or line.endswith(";"):
            listing = False
    return spares, masters, nets


def group_of(name):
    return name[:-len("_tie")] if name.endswith("_tie") else name.rsplit("_", 2)[0]


def find_used(spares, masters, nets, directions):
    """Spares whose output drives a load or whose inputs are not all tied."""
    spare_names = {name for name, *_ in spares}
    spare_pins = defaultdict(dict)
    for net, pins in nets.items():
        for cell, pin in pins:
            if cell in spare_names:
                spare_pins[cell][pin] = net

    def is_output(cell, pin):
        return directions.get(masters.get(cell), {}).get(pin) == "OUTPUT"

    tie_nets = {net for net, pins in nets.items()
                if any(masters.get(cell, "").startswith("TIE") and is_output(cell, pin) for cell, pin in pins)}

    used = set()
    for name, master, *_ in spares:
        if master not in directions:
            fail(f"{master} of {name} is in no LEF")
        group = group_of(name)
        for pin, direction in directions[master].items():
            net = spare_pins[name].get(pin)
            if direction == "OUTPUT":
                if net is None:
                    continue
                # The tie-low cell drives its own group's inputs when unused.
                loads = [(cell, other) for cell, other in nets[net] if (cell, other) != (name, pin)
                         and not (name.endswith("_tie") and cell in spare_names and group_of(cell) == group
                                  and not is_output(cell, other))]
                if loads:
                    used.add(name)
            elif direction == "INPUT" and net not in tie_nets:
                used.add(name)
    return used


# =============================================================================
# Slack near each group
# =============================================================================

def read_slack(path, check, corner):
    """Endpoint places and slack from the timing session's TSV."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the {check} slack file: {error}")
    title = f"# {check} slack in ps at {corner},"
    if not lines or not lines[0].startswith(title):
        fail(f"{path} is not a {check} slack file at {corner}")
    if len(lines) < 2 or lines[1].split("\t") != ["endpoint", "x_um", "y_um", f"{check}_ps"]:
        fail(f"{path} has no column line")
    if not lines[-1].startswith("end\t"):
        fail(f"{path} has no end line")
    endpoints = []
    for number, line in enumerate(lines[2:-1], 3):
        fields = line.split("\t")
        try:
            if len(fields) != 4:
                raise ValueError
            endpoints.append((fields[0], float(fields[1]), float(fields[2]), float(fields[3])))
        except ValueError:
            fail(f"{path} line {number} is not an endpoint: {line!r}")
    if lines[-1] != f"end\t{len(endpoints)}":
        fail(f"{path} ends with '{lines[-1]}' after {len(endpoints)} endpoints")
    if not endpoints:
        fail(f"{path} has no endpoint")
    return endpoints


def worst_near(centre, endpoints):
    x, y = centre
    near = [slack for _, px, py, slack in endpoints if abs(px - x) + abs(py - y) <= RADIUS_UM]
    return (min(near), len(near)) if near else (None, 0)


# =============================================================================
# Table
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Spare-cell table of a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--setup", required=True, help="setup slack of func at SS")
    parser.add_argument("--hold", required=True, help="hold slack of func at FF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, directions = read_lefs(args.lef)
    spares, masters, nets = read_def(args.def_file)
    spares.sort(key=lambda row: natural(row[0]))
    used = find_used(spares, masters, nets, directions)
    setup = read_slack(args.setup, "setup", "SS")
    hold = read_slack(args.hold, "hold", "FF")

    # Group centres: the mean of the centres of their cells
    members = defaultdict(list)
    for name, master, x, y, orient in spares:
        if master not in sizes:
            fail(f"{master} of {name} is in no LEF")
        width, height = sizes[master]
        if orient.endswith(("W", "E")):
            width, height = height, width
        members[group_of(name)].append((x + width / 2, y + height / 2))
    groups = []
    for group in sorted(members, key=natural):
        points = members[group]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        setup_worst, setup_count = worst_near(centre, setup)
        hold_worst, hold_count = worst_near(centre, hold)
        if not setup_count or not hold_count:
            fail(f"{group} has no timed register endpoint within {RADIUS_UM:g} um")
        groups.append((group, centre, setup_count, setup_worst, hold_worst))

    kinds = Counter(master.split("_")[0] for _, master, *_ in spares)
    with open(args.output, "w") as table:
        table.write("# Spare cells, placed and tied off, outputs open. Locations are\n")
        table.write("# lower-left corners in um.\n")
        table.write(f"# {len(spares)} cells in {len(groups)} groups: "
                    + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())) + "\n")
        table.write(f"# {len(used)} spares used. A spare is used when its output drives a load or an\n")
        table.write("# input is on no tie net.\n")
        table.write("#\n")
        table.write("# The slack near a group is the worst setup slack of mode func at SS, and\n")
        table.write("# the worst hold slack at FF, over the register endpoints (flip-flop D and\n")
        table.write(f"# SI pins and macro inputs) whose pins lie within {RADIUS_UM:g} um of the group's\n")
        table.write("# centre in Manhattan distance. The centre is the mean of the centres of\n")
        table.write(f"# its cells. A spare {RADIUS_UM:g} um away adds about 70 ps at SS to a path\n")
        table.write("# (datasheet, section 9.6). The endpoint count is of those timed at SS.\n")
        table.write("# Timing is from sign-off's parasitics of the same layout.\n")
        table.write(f"{'group':<28} {'centre_x':>9} {'centre_y':>9} {'endpoints':>9} {'setup_ps':>9} {'hold_ps':>9}\n")
        for group, (x, y), count, setup_worst, hold_worst in groups:
            table.write(f"{group:<28} {x:9.3f} {y:9.3f} {count:9d} {setup_worst:9.1f} {hold_worst:9.1f}\n")
        table.write("\n")
        table.write(f"{'name':<28} {'master':<22} {'x_um':>9} {'y_um':>9}  orient  use\n")
        for name, master, x, y, orient in spares:
            mark = "used" if name in used else "-"
            table.write(f"{name:<28} {master:<22} {x:9.3f} {y:9.3f}  {orient:<6}  {mark}\n")
    setups = [row[3] for row in groups]
    holds = [row[4] for row in groups]
    print(f"spares: {len(spares)} cells, {len(used)} used, in {args.output}; setup near a group "
          f"{min(setups):.1f} to {max(setups):.1f} ps, hold {min(holds):.1f} to {max(holds):.1f} ps")


if __name__ == "__main__":
    main()
