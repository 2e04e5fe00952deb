#!/usr/bin/env python3
# =============================================================================
# power_table.py : sign-off power by group, unit and macro
# =============================================================================

import argparse
import collections
import json
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = ("rd_out", "rdata_out")
GROUPS = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
          ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"),
          ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
          ("macro", "macro_power_mw")]


def fail(message):
    print(f"power_table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Per-instance table of the sign-off's power step
def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed figure in {fields[2:]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total {values[3]} is not the sum of its parts")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instance")
    return rows


# Connectivity of the final netlist, nets to drivers and loads
def read_netlist(path):
    text = open(path).read()
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    count = 0
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        count += 1
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            nets = [part.strip().lstrip("\\").strip() for part in net.strip("{} \n").split(",") if part.strip()]
            output = pin in OUTPUT_PINS or pin.startswith(MACRO_OUTPUTS)
            for each in nets:
                if output:
                    drivers[each] = name
                else:
                    loads[each].append(name)
                    inputs[name].append(each)
    if count == 0:
        fail(f"{path}: no instance found")
    return drivers, loads, inputs


def named_unit(instance):
    if instance.startswith("u_"):
        return instance.split(".")[0]
    if instance.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if instance.startswith("spare_"):
        return "spares"
    if instance.startswith(("FILLER", "TAP", "PHY", "decap")):
        return "fill and taps"
    return None


# Unnamed cells take the unit of the nearest named cell in their fan-out,
# else of the nearest in their fan-in
def attribute(instances, drivers, loads, inputs):
    unit = {name: named_unit(name) for name in instances}
    frontier = collections.deque(name for name, value in unit.items() if value)
    while frontier:
        name = frontier.popleft()
        for net in inputs.get(name, []):
            driver = drivers.get(net)
            if driver in unit and unit[driver] is None:
                unit[driver] = unit[name]
                frontier.append(driver)
    frontier = collections.deque(name for name, value in unit.items() if value)
    outputs = collections.defaultdict(list)
    for net, driver in drivers.items():
        outputs[driver].append(net)
    while frontier:
        name = frontier.popleft()
        for net in outputs.get(name, []):
            for load in loads.get(net, []):
                if load in unit and unit[load] is None:
                    unit[load] = unit[name]
                    frontier.append(load)
    return {name: value or "ports" for name, value in unit.items()}


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = read_instances(args.instances)
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    for _, key in GROUPS + [("total", "power_mw")]:
        if key not in figures:
            fail(f"{args.report}: no figure {key}")
    added = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    if not added:
        fail(f"{args.limits}: no [power] macro_mw")

    # Macros, with the power that the limits add to each instance
    macros = {name: row for name, row in instances.items() if row[0] in added}
    unknown = {row[0] for name, row in instances.items() if row[0].startswith("fake") and row[0] not in added}
    if unknown:
        fail(f"macro cells {sorted(unknown)} have no power in the limits")
    total = sum(row[4] for row in instances.values()) * 1e3 + sum(added[row[0]] for row in macros.values())
    if abs(total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"instances and added macro power give {total:.2f} mW, sign-off {figures['power_mw']:.2f} mW")

    drivers, loads, inputs = read_netlist(args.netlist)
    driving = set(drivers.values())
    missing = [name for name in instances if name not in inputs and name not in driving
               and named_unit(name) is None]
    if len(missing) > 0.01 * len(instances):
        fail(f"{len(missing)} instances of the power table are not in {args.netlist}, such as {missing[:3]}")
    unit = attribute(instances, drivers, loads, inputs)

    lines = [f".. Generated by scripts/power_table.py from the sign-off of {args.run}; do not edit.", ""]

    rows = []
    for label, key in GROUPS + [("total", "power_mw")]:
        value = figures[key]
        rows.append([label, f"{value:.2f}", f"{100 * value / figures['power_mw']:.1f}%"])
    lines += table("Power by sign-off's group, in mW at TT:", ["Group", "Power", "Share"], rows)

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, whole) in instances.items():
        key = "macros" if name in macros else unit[name]
        entry = sums[key]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[4] += whole * 1e3
    sums["macros"][4] += sum(added[row[0]] for row in macros.values())
    rows = []
    for key, (count, internal, switching, leakage, whole) in sorted(sums.items(), key=lambda item: -item[1][4]):
        rows.append([key, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{whole:.2f}",
                     f"{100 * whole / figures['power_mw']:.1f}%"])
    lines += table("Power by unit, in mW at TT (macros apart, with the power that the limits add):",
                   ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], rows)

    rows = []
    for name in sorted(macros):
        cell, internal, switching, leakage, whole = macros[name]
        rows.append([f"``{name.removesuffix('.u_macro')}``", cell, f"{internal * 1e3:.3f}", f"{switching * 1e3:.4f}",
                     f"{leakage * 1e3:.3f}", f"{added[cell]:.1f}", f"{whole * 1e3 + added[cell]:.2f}"])
    lines += table("Power by macro, in mW at TT (estimates, from the macro views and the limits):",
                   ["Macro", "Cell", "Internal", "Switching", "Leakage", "Added", "Total"], rows)

    open(args.out, "w").write("\n".join(lines))
    print(f"power_table: {len(instances)} instances, {total:.2f} mW, {len(macros)} macros, "
          f"{sum(1 for value in unit.values() if value == 'ports')} cells by the ports")


if __name__ == "__main__":
    main()
