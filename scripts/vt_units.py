#!/usr/bin/env python3
# =============================================================================
# vt_units.py : SLVT cells by unit against their allowance
# =============================================================================

import argparse
import collections
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_table  # noqa: E402


def fail(message):
    print(f"FAIL vt_units    {message}")
    sys.exit(1)


# The equalizer's rows and decision stage are units of their own.
first_level_unit = power_table.named_unit


def unit_of(instance):
    if instance.startswith("u_eq."):
        return ".".join(instance.split(".")[:2])
    return first_level_unit(instance)


power_table.named_unit = unit_of


def read_masters(path):
    masters = {}
    for statement in open(path).read().split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--allowance", required=True)
    parser.add_argument("--output")
    parser.add_argument("--over", help="write each unit over its allowance with its excess and SLVT cells")
    arguments = parser.parse_args()

    try:
        with open(arguments.allowance, "rb") as handle:
            settings = tomllib.load(handle)
        limit_pct = float(settings["limit_pct"])
        allowance = {name: int(value) for name, value in settings["slvt_cells"].items()}
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the allowance {arguments.allowance}: {error}")

    if not os.path.exists(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    masters = read_masters(arguments.netlist)
    drivers, loads, inputs = power_table.read_netlist(arguments.netlist)
    instances = {}
    for name, master in masters.items():
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not flavour or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        instances[name] = flavour.group(1)
    if not instances:
        fail(f"no kit cell in {arguments.netlist}")

    refined = power_table.attribute(instances, drivers, loads, inputs)

    counts = collections.defaultdict(lambda: {"SL": 0, "L": 0, "R": 0})
    for name, flavour in instances.items():
        counts[refined[name]][flavour] += 1
    total = len(instances)
    total_slvt = sum(count["SL"] for count in counts.values())
    budget = limit_pct / 100.0 * total

    lines = []
    failures = []
    header = f"{'unit':<18} {'cells':>7} {'SLVT':>6} {'LVT':>6} {'RVT':>6} {'allowance':>9} {'used':>7}"
    lines.append(header)
    for unit in sorted(counts):
        count = counts[unit]
        cells = sum(count.values())
        if unit not in allowance:
            failures.append(f"unit {unit} has no allowance")
            limit = 0
        else:
            limit = allowance[unit]
        used = 100.0 * count["SL"] / limit if limit else (0.0 if count["SL"] == 0 else float("inf"))
        lines.append(f"{unit:<18} {cells:>7} {count['SL']:>6} {count['L']:>6} {count['R']:>6} {limit:>9} {used:>6.1f}%")
        if count["SL"] > limit:
            failures.append(f"unit {unit} has {count['SL']} SLVT cells, allowance {limit}")
    if arguments.over:
        with open(arguments.over, "w") as handle:
            for unit in sorted(counts):
                excess = counts[unit]["SL"] - allowance.get(unit, 0)
                if excess > 0:
                    names = sorted(name for name, flavour in instances.items()
                                   if flavour == "SL" and refined[name] == unit)
                    handle.write(f"{unit} {excess} {' '.join(names)}\n")
    for unit in allowance:
        if unit not in counts:
            failures.append(f"allowance names unit {unit}, which holds no cell")
    lines.append(f"{'all':<18} {total:>7} {total_slvt:>6} {'':>6} {'':>6} {sum(allowance.values()):>9}")
    if sum(allowance.values()) > budget:
        failures.append(f"allowances sum to {sum(allowance.values())} cells, above {limit_pct:g}% of {total} "
                        f"cells ({budget:.0f})")
    text = "\n".join(lines)
    print(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text + "\n")
    for failure in failures:
        print(f"FAIL vt_units    {failure}")
    if failures:
        return 1
    print(f"PASS vt_units    SLVT {total_slvt} of {total} cells ({100.0 * total_slvt / total:.2f}%), "
          f"every unit within its allowance, allowances {sum(allowance.values())} <= {budget:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
