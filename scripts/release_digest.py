#!/usr/bin/env python3
"""SHA-256 digests of a release's final layout files, and their comparison
with the record (runs/release-digests.txt).

The DEF and the netlist are hashed as they are. A GDS stream holds the time
of writing in each BGNLIB and BGNSTR record (two 12-byte date fields); those
24 bytes a record are set to zero before hashing and nothing else is changed,
so two streams of the same layout written at different times hash the same.
"""
import argparse
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_digest(path):
    data = bytearray(open(path, "rb").read())
    pos = 0
    dated = 0
    while pos + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[pos:pos + 4])
        if length < 4 or pos + length > len(data):
            raise SystemExit(f"{path}: bad GDS record at byte {pos}")
        if kind in DATED_RECORDS:
            if length != 28:
                raise SystemExit(f"{path}: dated record of {length} bytes at byte {pos}")
            data[pos + 4:pos + 28] = bytes(24)
            dated += 1
        pos += length
        if kind == 0x0400:  # ENDLIB
            break
    if dated == 0:
        raise SystemExit(f"{path}: no BGNLIB record, not a GDS stream")
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--release", required=True, help="release name, e.g. 1.0")
    ap.add_argument("--record", help="digest record to compare with")
    ap.add_argument("files", nargs="+", help="final DEF, GDS and netlist")
    args = ap.parse_args()
    found = {}
    for path in args.files:
        kind = path.rsplit(".", 1)[-1]
        found[kind] = file_digest(path)
        print(f"{args.release} {kind} {found[kind]} {path}")
    if not args.record:
        return 0
    recorded = {}
    for line in open(args.record):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 3:
            raise SystemExit(f"{args.record}: unparsed line: {line.rstrip()}")
        if fields[0] == args.release:
            recorded[fields[1]] = fields[2]
    if not recorded:
        print(f"FAIL: no digests of release {args.release} in {args.record}")
        return 1
    status = 0
    for kind in sorted(set(recorded) | set(found)):
        want, got = recorded.get(kind), found.get(kind)
        if want is None or got is None or want != got:
            print(f"FAIL: {args.release} {kind}: recorded {want}, rebuilt {got}")
            status = 1
        else:
            print(f"PASS: {args.release} {kind} as recorded")
    print(("PASS" if status == 0 else "FAIL") + f": release {args.release} rebuild")
    return status


if __name__ == "__main__":
    sys.exit(main())
