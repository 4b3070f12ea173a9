"""usage: handoff_stamps.py FILE...

Clears the time stamps of GDS and SPEF files in place, so that the same
database gives the same bytes: the dates of every BGNLIB and BGNSTR record
of a GDS file become zero, and a SPEF file's *DATE line a fixed one.
Nothing else in a file changes.
"""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
SPEF_DATE = '*DATE "Thu Jan  1 00:00:00 1970"\n'


def gds(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    cleared = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"handoff_stamps: {path}: a record header runs past the end at {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"handoff_stamps: {path}: a record of {length} bytes at {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise SystemExit(f"handoff_stamps: {path}: a date record of {length} bytes at {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            cleared += 1
        offset += length
        if kind == 0x0400:
            break
    if cleared == 0:
        raise SystemExit(f"handoff_stamps: {path}: no BGNLIB or BGNSTR record")
    open(path, "wb").write(data)
    return cleared


def spef(path):
    lines = open(path).readlines()
    dates = [index for index, line in enumerate(lines[:20]) if line.startswith("*DATE ")]
    if len(dates) != 1:
        raise SystemExit(f"handoff_stamps: {path}: {len(dates)} *DATE lines in the header")
    lines[dates[0]] = SPEF_DATE
    open(path, "w").writelines(lines)
    return 1


for path in sys.argv[1:]:
    if path.endswith(".gds"):
        count = gds(path)
    elif path.endswith(".spef"):
        count = spef(path)
    else:
        raise SystemExit(f"handoff_stamps: {path}: neither GDS nor SPEF")
    print(f"handoff_stamps: {path}: {count} time stamps cleared")
