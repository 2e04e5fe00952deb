#!/usr/bin/env python3
# =============================================================================
# check_vt.py : threshold-voltage mix of the placed cells
# =============================================================================

import re
import sys

SLVT_LIMIT_PCT = 35.0


def main():
    arguments = sys.argv[1:]
    limit = SLVT_LIMIT_PCT
    if len(arguments) == 3 and arguments[1] == "--limit":
        limit = float(arguments[2])
        arguments = arguments[:1]
    if len(arguments) != 1:
        print("usage: check_vt.py DEF [--limit PCT]")
        return 2
    text = open(arguments[0]).read()
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        print("FAIL vt          no COMPONENTS section")
        return 1
    counts = {"SL": 0, "L": 0, "R": 0}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", block.group(1), re.M):
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not flavour:
            continue
        # Taps, fill and decap carry no logic
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL vt          no kit cells found")
        return 1
    shares = {name: 100.0 * count / total for name, count in counts.items()}
    print("cells %d: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" % (total, shares["SL"], shares["L"], shares["R"]))
    if shares["SL"] > limit:
        print("FAIL vt          SLVT %.2f%% of cells, limit %g%%" % (100.0 * counts["SL"] / total, limit))
        return 1
    print("PASS vt          SLVT %.2f%% of cells, limit %g%%" % (100.0 * counts["SL"] / total, limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
