#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates.

usage: gds_compare.py A.gds B.gds

The library and structure headers (BGNLIB, BGNSTR) carry the time at which
the file was written; every other record must match byte for byte. Exits 0
when the two files are the same apart from those dates, 1 otherwise.
"""
import hashlib
import sys

DATED_RECORDS = (0x01, 0x05)


def digest(path):
    data = open(path, 'rb').read()
    summary = hashlib.md5()
    position = 0
    records = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], 'big')
        if length < 4:
            if data[position:].strip(b'\0'):
                sys.exit(f'gds_compare: {path}: bad record length {length} at byte {position}')
            break
        record = data[position:position + length]
        if record[2] in DATED_RECORDS:
            record = record[:4]
        summary.update(record)
        position += length
        records += 1
    if records == 0:
        sys.exit(f'gds_compare: {path} holds no records')
    return summary.hexdigest(), records


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first = digest(sys.argv[1])
    second = digest(sys.argv[2])
    same = first == second
    print(f'gds_compare: {first[1]} and {second[1]} records, {"same apart from dates" if same else "different"}')
    sys.exit(0 if same else 1)


main()
