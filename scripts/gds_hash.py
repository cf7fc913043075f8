#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with its dates left out.

A GDS written twice from the same layout differs only in the modification and access dates
of its library (BGNLIB) and of each structure (BGNSTR). This hash reads the stream record by
record, zeroes those dates and hashes the rest, so that two streams of one layout give one
hash. A stream that ends inside a record, or has no ENDLIB, is an error.

    gds_hash.py FILE.gds [FILE.gds ...]     prints "HASH  FILE" for each
"""
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def gds_hash(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length == 0 and ended:
            break  # padding after ENDLIB
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        kind = record[2]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            record[4:28] = bytes(24)
        digest.update(record)
        offset += length
        if kind == ENDLIB:
            ended = True
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    status = 0
    for path in argv[1:]:
        try:
            print(f"{gds_hash(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_hash: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
