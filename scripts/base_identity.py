#!/usr/bin/env python3
"""Compare a build of the base release with the hashes that release 1.0 gave.

Each line of the hash file is "HASH  KIND  PATH": KIND "file" is the SHA-256 of the file's
bytes, "gds" the hash of scripts/gds_hash.py (the stream without its dates). Lines that begin
with '#' are notes. Every listed file must exist and match; a line that cannot be read, or a
file list with no entry, fails too.

    base_identity.py HASHES [--root DIR]
"""
import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_hash import gds_hash  # noqa: E402


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("hashes")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    misses = []
    entries = 0
    for number, line in enumerate(open(args.hashes), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("file", "gds") or len(fields[0]) != 64:
            misses.append(f"line {number} cannot be read: {line}")
            continue
        want, kind, path = fields
        entries += 1
        full = os.path.join(args.root, path)
        try:
            got = gds_hash(full) if kind == "gds" else file_hash(full)
        except (OSError, ValueError) as error:
            misses.append(f"{path}: {error}")
            continue
        state = "same" if got == want else "DIFFERS"
        print(f"{state:8} {kind:5} {path} {got[:16]}")
        if got != want:
            misses.append(f"{path}: {got} against {want}")
    if not entries:
        misses.append("no entries")
    if misses:
        for miss in misses:
            print("  " + miss)
        print(f"BASE IDENTITY FAIL: {len(misses)} of {max(entries, 1)} entries")
        return 1
    print(f"BASE IDENTITY PASS: {entries} entries equal release 1.0's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
