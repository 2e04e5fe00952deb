#!/usr/bin/env python3
# =============================================================================
# check_clock.py : clock insertion at the registers and port-register spread
# =============================================================================

import csv
import re
import sys

INSERTION_TOLERANCE_PS = 5.0
PORT_SPREAD_LIMIT_PS = 30.0
CORNERS = ("SS", "FF")
CSV_HEADER = ["clock", "pin", "arrival_ps", "port_register"]
LISTED_MISSES = 10
AFE_INPUT_REGISTER = ".adc_pair["


class CheckError(Exception):
    pass


def published_insertion(path, configuration):
    """Insertion table of the integration notes: {clock: {corner: ps}}.

    A table with a Configuration column gives the rows of that configuration
    alone, and one without it serves a single configuration."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    # Simple table whose heading row names the clock and both corners
    heading = None
    for index, line in enumerate(lines):
        cells = re.split(r"\s{2,}", line.strip())
        if "Clock" in cells and all(f"Insertion {corner}" in cells for corner in CORNERS):
            heading = index
            break
    if heading is None:
        raise CheckError(f"no insertion table (Clock, Insertion SS, Insertion FF) in {path}")
    rule = re.compile(r"^=+(\s+=+)+\s*$")
    if heading == 0 or not rule.match(lines[heading - 1]) or heading + 1 >= len(lines) \
            or not rule.match(lines[heading + 1]):
        raise CheckError(f"insertion table heading in {path} line {heading + 1} has no rules")
    columns = re.split(r"\s{2,}", lines[heading].strip())
    positions = {corner: columns.index(f"Insertion {corner}") for corner in CORNERS}
    selector = columns.index("Configuration") if "Configuration" in columns else None
    if selector is None and configuration:
        raise CheckError(f"insertion table in {path} has no Configuration column for {configuration}")
    if selector is not None and not configuration:
        raise CheckError(f"insertion table in {path} has a Configuration column and no configuration was named")

    table = {}
    for number in range(heading + 2, len(lines)):
        line = lines[number]
        if rule.match(line):
            break
        cells = re.split(r"\s{2,}", line.strip())
        name_cell = cells[columns.index("Clock")] if len(cells) == len(columns) else ""
        clock = re.fullmatch(r"``(\w+)``|(\w+)", name_cell)
        if len(cells) != len(columns) or not clock:
            raise CheckError(f"unparsed insertion table row in {path} line {number + 1}: {line!r}")
        if selector is not None and cells[selector] != configuration:
            continue
        name = clock.group(1) or clock.group(2)
        if name in table:
            raise CheckError(f"clock {name} listed twice in the insertion table in {path}")
        table[name] = {}
        for corner, position in positions.items():
            value = re.fullmatch(r"(\d+(?:\.\d+)?) ps", cells[position])
            if not value:
                raise CheckError(f"unparsed insertion {corner} in {path} line {number + 1}: {cells[position]!r}")
            table[name][corner] = float(value.group(1))
    else:
        raise CheckError(f"insertion table in {path} has no closing rule")
    if not table:
        raise CheckError(f"insertion table in {path} has no rows" + (f" for {configuration}" if configuration else ""))
    return table


def read_arrivals(path):
    """Register arrivals of one corner: {clock: [(pin, ps, port_register)]}."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != CSV_HEADER:
        raise CheckError(f"{path} does not start with the heading {','.join(CSV_HEADER)}")
    clocks = {}
    seen = set()
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(CSV_HEADER) or row[3] not in ("0", "1"):
            raise CheckError(f"unparsed row in {path} line {number}: {row}")
        clock, pin, arrival, flag = row
        try:
            arrival = float(arrival)
        except ValueError:
            raise CheckError(f"unparsed arrival in {path} line {number}: {row}")
        if pin in seen:
            raise CheckError(f"clock pin {pin} listed twice in {path}")
        seen.add(pin)
        clocks.setdefault(clock, []).append((pin, arrival, flag == "1"))
    if not clocks:
        raise CheckError(f"no register arrivals in {path}")
    return clocks


def check_afe_offset(corner, clocks, minimum):
    """Mean offset of the AFE input registers from the clk_core mean."""
    registers = clocks.get("clk_core", [])
    afe = [arrival for pin, arrival, _ in registers if AFE_INPUT_REGISTER in pin]
    if not registers or not afe:
        print(f"FAIL afe offset  clk_core {corner}: no AFE input registers")
        return 1
    mean = sum(arrival for _, arrival, _ in registers) / len(registers)
    offsets = [arrival - mean for arrival in afe]
    average = sum(offsets) / len(offsets)
    verdict = "PASS" if average >= minimum else "FAIL"
    print(f"{verdict} afe offset  clk_core {corner}: {len(afe)} AFE input registers {min(offsets):+.1f} to "
          f"{max(offsets):+.1f} ps from the mean, on average {average:+.1f}, at least {minimum:+.1f}")
    return 0 if verdict == "PASS" else 1


def check_corner(corner, clocks, table):
    failures = 0
    for clock in sorted(set(clocks) | set(table)):
        if clock not in table:
            print(f"FAIL insertion   {clock} {corner}: no published figure")
            failures += 1
            continue
        if clock not in clocks:
            print(f"FAIL insertion   {clock} {corner}: no register arrivals")
            failures += 1
            continue
        registers = clocks[clock]
        arrivals = [arrival for _, arrival, _ in registers]
        ports = [(pin, arrival) for pin, arrival, flag in registers if flag]
        earliest, latest = min(arrivals), max(arrivals)
        print(f"     spread      {clock} {corner}: {len(arrivals)} flip-flops, mean {sum(arrivals) / len(arrivals):.1f}, "
              f"min {earliest:.1f}, max {latest:.1f}, skew {latest - earliest:.1f} ps")
        if not ports:
            print(f"FAIL port spread {clock} {corner}: no port registers")
            failures += 1
            continue

        # Mean arrival at every rising-edge register, the port budgets'
        # reference, against the published insertion
        mean = sum(arrivals) / len(arrivals)
        published = table[clock][corner]
        verdict = "PASS"
        if abs(mean - published) > INSERTION_TOLERANCE_PS:
            verdict = "FAIL"
            failures += 1
        print(f"{verdict} insertion   {clock} {corner}: register mean {mean:.1f} ps, "
              f"published {published:.0f} ps, difference {mean - published:+.1f}, limit {INSERTION_TOLERANCE_PS:.0f}")

        # Every port register against that mean
        deviations = sorted(((arrival - mean, pin) for pin, arrival in ports), key=lambda item: -abs(item[0]))
        misses = [item for item in deviations if abs(item[0]) > PORT_SPREAD_LIMIT_PS]
        worst, worst_pin = deviations[0]
        verdict = "PASS"
        if misses:
            verdict = "FAIL"
            failures += 1
        print(f"{verdict} port spread {clock} {corner}: {len(ports)} port registers, {len(misses)} beyond "
              f"{PORT_SPREAD_LIMIT_PS:.0f} ps, worst {worst:+.1f} ps at {worst_pin}")
        for deviation, pin in misses[:LISTED_MISSES]:
            print(f"     miss        {pin} {deviation:+.1f} ps")
        if len(misses) > LISTED_MISSES:
            print(f"     miss        and {len(misses) - LISTED_MISSES} more")
    return failures


def main():
    arguments = sys.argv[1:]
    configuration = None
    afe_minimum = {}
    while arguments[:1] in (["--configuration"], ["--afe-offset"]) and len(arguments) > 1:
        if arguments[0] == "--configuration":
            configuration = arguments[1]
            arguments = arguments[2:]
        elif len(arguments) > 2:
            try:
                afe_minimum = dict(zip(CORNERS, (float(arguments[1]), float(arguments[2]))))
            except ValueError:
                print(f"FAIL input       unparsed AFE offsets {arguments[1:3]}")
                return 1
            arguments = arguments[3:]
        else:
            break
    if len(arguments) != 3:
        print("usage: check_clock.py [--configuration NAME] [--afe-offset SS_PS FF_PS] NOTES SS_CSV FF_CSV")
        return 2
    notes, *corner_files = arguments
    try:
        table = published_insertion(notes, configuration)
        arrivals = {corner: read_arrivals(path) for corner, path in zip(CORNERS, corner_files)}
    except CheckError as error:
        print(f"FAIL input       {error}")
        print("check_clock: FAIL")
        return 1

    failures = sum(check_corner(corner, arrivals[corner], table) for corner in CORNERS)
    if afe_minimum:
        failures += sum(check_afe_offset(corner, arrivals[corner], afe_minimum[corner]) for corner in CORNERS)
    print("check_clock: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
