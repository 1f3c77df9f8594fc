#!/usr/bin/env python3
# ============================================================================
# gds_hash.py : SHA-256 of a GDS without its write times
# ============================================================================
"""Print the SHA-256 of a GDSII stream with the dates of BGNLIB and BGNSTR
set to zero, so that two writes of the same layout hash alike."""

import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}
ENDLIB = 0x0400


def gds_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if len(data) - offset < 4:
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} runs past the file")
        record = data[offset:offset + length]
        if kind in DATED:
            if length != 28:
                raise ValueError(f"{path}: dated record of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
        digest.update(record)
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_hash.py FILE.gds ...")
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{gds_hash(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_hash: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
