#!/usr/bin/env python3
"""Set the dates in a GDS file's library and structure headers to one fixed date, in place.

The stream writer stamps the time of writing into every BGNLIB and BGNSTR record, so two builds of the same
layout differ in those bytes alone. With the dates fixed, a rebuild can be compared with a release by its
SHA-256 sum. Nothing but the 24 date bytes of those records changes.
"""

import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
# 1 January 2000, 00:00:00, for both the modification and the access date
FIXED_DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fail(message):
    print(f"gds_dates: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: gds_dates.py FILE.gds")
    path = sys.argv[1]
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    offset = 0
    changed = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            fail(f"{path}: bad record length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"{path}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = FIXED_DATE
            changed += 1
        offset += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            ended = True
            break
    if not ended:
        fail(f"{path}: no ENDLIB record")
    if changed == 0:
        fail(f"{path}: no BGNLIB or BGNSTR record")
    with open(path + ".dates", "wb") as stream:
        stream.write(data)
    os.replace(path + ".dates", path)
    print(f"gds_dates: {changed} header dates of {path} set to 2000-01-01")


if __name__ == "__main__":
    main()
