#!/usr/bin/env python3
"""Give a GDSII stream fixed modification and access dates.

The stream writer stamps the library (BGNLIB) and each structure (BGNSTR)
with the time of writing, so a stream written again from the same database
differs in those bytes alone, and a sign-off run that judged the old stream
no longer matches it. This rewrites every such stamp, in place, to
2000-01-01 00:00:00, and leaves every other byte as it was. It exits with
status 1, and leaves the file unchanged, on a record that overruns the file
or a date record of the wrong length.

Usage: gds_fixed_dates.py FILE.gds
"""
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
# year, month, day, hour, minute, second, twice: modification and access
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix(data):
    out = bytearray(data)
    offset = 0
    stamps = 0
    ended = False
    while offset < len(out):
        if offset + 4 > len(out):
            raise ValueError(f"record header at byte {offset} overruns the file")
        length, kind = struct.unpack_from(">HB", out, offset)
        if length < 4 or offset + length > len(out):
            raise ValueError(f"record at byte {offset} has length {length}, beyond the file")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + len(FIXED):
                raise ValueError(f"date record at byte {offset} has length {length}, not {4 + len(FIXED)}")
            out[offset + 4:offset + length] = FIXED
            stamps += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if stamps == 0:
        raise ValueError("no BGNLIB or BGNSTR record")
    return bytes(out), stamps


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    path = sys.argv[1]
    with open(path, "rb") as stream:
        data = stream.read()
    try:
        fixed, stamps = fix(data)
    except ValueError as error:
        print(f"gds_fixed_dates: {path}: {error}", file=sys.stderr)
        return 1
    if fixed != data:
        with open(path, "wb") as stream:
            stream.write(fixed)
    print(f"gds_fixed_dates: {path}: {stamps} date records set to 2000-01-01")
    return 0


if __name__ == "__main__":
    sys.exit(main())
