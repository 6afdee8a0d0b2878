#!/usr/bin/env python3
"""Test of scripts/gds_fixed_dates.py on a small stream written here.

A stream with two dated records must come out with both dates fixed and every
other byte unchanged, a second run must change nothing, and a truncated copy
must fail with status 1 and stay as it was.
"""
import os
import struct
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "gds_fixed_dates.py")


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def stream(year):
    date = struct.pack(">12h", year, 12, 24, 15, 30, 0, year, 12, 24, 15, 30, 0)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),           # HEADER
        record(0x01, 0x02, date),                             # BGNLIB
        record(0x02, 0x06, b"TESTLIB\0"),                     # LIBNAME
        record(0x03, 0x05, bytes(16)),                        # UNITS
        record(0x05, 0x02, date),                             # BGNSTR
        record(0x06, 0x06, b"CELL"),                          # STRNAME
        record(0x07, 0x00),                                   # ENDSTR
        record(0x04, 0x00),                                   # ENDLIB
    ])


def run(path):
    return subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "a.gds")
        for year in (2026, 2027):
            with open(path, "wb") as out:
                out.write(stream(year))
            if run(path).returncode != 0:
                failures.append(f"clean stream of {year} failed")
            with open(path, "rb") as result:
                data = result.read()
            if year == 2026:
                first = data
            elif data != first:
                failures.append("streams written in different years differ after the fix")
        original = stream(2026)
        changed = [i for i in range(len(original)) if original[i] != first[i]]
        # HEADER takes 6 bytes, BGNLIB 28 (dates at 10 to 33), LIBNAME 12, UNITS 20,
        # BGNSTR 28 (dates at 70 to 93)
        dated = [i for i in range(len(original)) if 10 <= i < 34 or 70 <= i < 94]
        if not changed or not set(changed) <= set(dated):
            failures.append(f"bytes changed outside the date records: {changed}")
        before = first
        run(path)
        with open(path, "rb") as result:
            if result.read() != before:
                failures.append("a second run changed the stream")
        bad = os.path.join(folder, "bad.gds")
        with open(bad, "wb") as out:
            out.write(original[:-6])
        result = run(bad)
        with open(bad, "rb") as kept:
            if result.returncode != 1 or kept.read() != original[:-6]:
                failures.append(f"truncated stream gave status {result.returncode} or was changed")
    for failure in failures:
        print("FAIL", failure)
    print("gds dates test:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
