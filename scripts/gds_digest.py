#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the time of writing, which a rebuild changes
DATED = {0x01, 0x05}

parser = argparse.ArgumentParser(description="sha256 of a GDSII stream with its write times blanked")
parser.add_argument("gds", nargs="+")
args = parser.parse_args()

status = 0
for path in args.gds:
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            print(f"gds-digest: FAIL {path}: record header cut short at byte {offset}", file=sys.stderr)
            status = 1
            break
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            print(f"gds-digest: FAIL {path}: record of {length} bytes at byte {offset}", file=sys.stderr)
            status = 1
            break
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x04:
            ended = True
            break
    if not ended:
        if status == 0:
            print(f"gds-digest: FAIL {path}: no ENDLIB record", file=sys.stderr)
        status = 1
        continue
    print(f"{digest.hexdigest()}  {path}")
sys.exit(status)
