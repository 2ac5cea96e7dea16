#!/usr/bin/env python3
# Compare two GDS files apart from their date stamps
#
# BGNLIB and BGNSTR records carry the time at which the file was written, so
# two writes of one layout differ there. Every other record must be equal,
# byte for byte, and in the same order.

import hashlib
import sys

DATED = {0x0102, 0x0502}


def digest(path):
    records = 0
    dated = 0
    total = hashlib.md5()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
            dated += 1
        total.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    if offset != len(data) and any(data[offset:]):
        raise ValueError(f"{path}: data after ENDLIB")
    return total.hexdigest(), records, dated


def main():
    if len(sys.argv) != 3:
        print("usage: compare_gds.py FIRST.gds SECOND.gds")
        sys.exit(2)
    results = []
    for path in sys.argv[1:]:
        try:
            results.append(digest(path))
        except (OSError, ValueError) as error:
            print(f"compare_gds: {error}")
            print("GDS COMPARE FAIL")
            sys.exit(1)
    for path, (value, records, dated) in zip(sys.argv[1:], results):
        print(f"{path}: {records} records, {dated} dated, MD5 without dates {value}")
    if results[0][0] != results[1][0]:
        print("GDS COMPARE FAIL: the layouts differ")
        sys.exit(1)
    print("GDS COMPARE PASS: equal apart from the date stamps")


main()
