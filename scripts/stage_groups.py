#!/usr/bin/env python3
# =============================================================================
# stage_groups.py : margins by path group across layout stages
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from path_groups import ReportError, read_session  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="LABEL=PREFIX, read as PREFIX_SS.tsv and PREFIX_FF.tsv")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    columns = []
    order = []
    try:
        for item in arguments.stages:
            if "=" not in item:
                raise ReportError(f"stage argument without a label: {item}")
            label, prefix = item.split("=", 1)
            setup, setup_worst, _ = read_session(prefix + "_SS.tsv", "func", "SS", "max")
            hold, hold_worst, _ = read_session(prefix + "_FF.tsv", "func", "FF", "min")
            for name in list(setup) + list(hold):
                if name not in order:
                    order.append(name)
            columns.append((label, setup, hold, setup_worst, hold_worst))
    except ReportError as error:
        print(f"FAIL stage_groups {error}")
        return 1

    def cell(value):
        return "untimed" if value is None else "%.1f" % value

    header = ["Group"]
    for label, *_ in columns:
        header += [f"{label} setup SS", f"{label} hold FF"]
    rows = []
    for name in order:
        row = [name]
        for _, setup, hold, _, _ in columns:
            row += [cell(setup.get(name)), cell(hold.get(name))]
        rows.append(row)
    worst = ["Worst of all"]
    for _, _, _, setup_worst, hold_worst in columns:
        worst += ["%.1f" % setup_worst, "%.1f" % hold_worst]
    rows.append(worst)

    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
