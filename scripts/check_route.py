#!/usr/bin/env python3
# =============================================================================
# check_route.py : router markers and setup slack against the pending list
# =============================================================================

import json
import re
import sys


def pending_keys(path):
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        print("usage: check_route.py ROUTE_JSON TIMING_REPORT PENDING")
        return 2
    route_json, timing_report, pending = sys.argv[1:]
    listed = pending_keys(pending)
    failures = 0

    # Router markers after the last detailed-routing pass
    metrics = json.load(open(route_json))
    key = "detailedroute__route__drc_errors"
    if key not in metrics:
        print(f"FAIL route       no {key} in {route_json}")
        return 1
    markers = int(metrics[key])
    if markers > 0 and "flow-route-drc" not in listed:
        print(f"FAIL route       {markers} router markers")
        failures += 1
    else:
        print(f"PASS route       {markers} router markers")

    # Setup slack of the final database at SS
    text = open(timing_report).read()
    found = re.search(r"^wns (\S+)$", text, re.M)
    if not found:
        print(f"FAIL setup       no wns line in {timing_report}")
        return 1
    wns = float(found.group(1))
    if wns < 0 and "flow-setup" not in listed:
        print(f"FAIL setup       worst setup slack {wns} ps")
        failures += 1
    else:
        print(f"PASS setup       worst setup slack {wns} ps")

    print("check_route: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
