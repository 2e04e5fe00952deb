#!/usr/bin/env python3
# =============================================================================
# gds_compare.py : two GDS files equal apart from their time stamps
# =============================================================================

import hashlib
import sys

# BGNLIB and BGNSTR carry the time of writing, which a rebuild changes.
DATED_RECORDS = (0x0102, 0x0502)


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        body = data[position + 4:position + length]
        yield position, kind, (b"" if kind in DATED_RECORDS else body)
        position += length
        if kind == 0x0400:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def digest(path):
    """SHA-256 of the record stream with the time stamps left out."""
    total = hashlib.sha256()
    for _, kind, body in records(path):
        total.update(kind.to_bytes(2, "big") + len(body).to_bytes(4, "big") + body)
    return total.hexdigest()


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--digest":
        try:
            print(f"{digest(sys.argv[2])}  {sys.argv[2]}")
        except (OSError, ValueError) as error:
            print(f"FAIL gds         {error}")
            return 1
        return 0
    if len(sys.argv) != 3:
        print("usage: gds_compare.py GDS GDS, or gds_compare.py --digest GDS")
        return 2
    first, second = sys.argv[1:]
    try:
        left = list(records(first))
        right = list(records(second))
    except (OSError, ValueError) as error:
        print(f"FAIL gds         {error}")
        return 1
    dated = sum(1 for _, kind, _ in left if kind in DATED_RECORDS)
    if len(left) != len(right):
        print(f"FAIL gds         {len(left)} records against {len(right)}")
        return 1
    for (offset, kind, body), (_, other_kind, other_body) in zip(left, right):
        if kind != other_kind or body != other_body:
            print(f"FAIL gds         first difference in the record at byte {offset} (type 0x{kind:04x})")
            return 1
    print(f"PASS gds         {len(left)} records equal, {dated} time stamps not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
