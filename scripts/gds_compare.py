#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_compare.py : are two GDS files the same layout, dates aside?
# ----------------------------------------------------------------------------
#
# A GDS stream carries the dates of its writing in the BGNLIB and BGNSTR
# records, so two writes of one layout differ in those bytes only. This
# script walks both streams record by record, sets those dates to zero and
# compares the digests. It exits 0 when they are equal, 1 when they differ,
# and 2 when a file cannot be read or its stream does not end on an ENDLIB
# record at its last byte.

import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    data = open(path, "rb").read()
    total = hashlib.sha256()
    position = 0
    records = 0
    last = None
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError("record %d at byte %d has length %d" % (records, position, length))
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        total.update(record)
        position += length
        records += 1
        last = kind
        if kind == ENDLIB:
            break
    if last != ENDLIB:
        raise ValueError("no ENDLIB record after %d records" % records)
    if any(data[position:]):
        raise ValueError("%d bytes after ENDLIB are not padding" % (len(data) - position))
    return total.hexdigest(), records


def main():
    if len(sys.argv) != 3:
        print("usage: gds_compare.py FIRST.gds SECOND.gds", file=sys.stderr)
        return 2
    results = []
    for path in sys.argv[1:]:
        try:
            results.append(digest(path))
        except (OSError, ValueError) as error:
            print("gds_compare: cannot compare %s: %s" % (path, error))
            return 2
        print("gds_compare: %s: %d records, sha256 with dates set to zero %s" % (path, results[-1][1], results[-1][0]))
    if results[0] == results[1]:
        print("gds_compare: SAME, the two streams differ in their dates at most")
        return 0
    print("gds_compare: DIFFERENT layouts")
    return 1


if __name__ == "__main__":
    sys.exit(main())
