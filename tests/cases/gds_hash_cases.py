#!/usr/bin/env python3
"""Failing and passing cases of scripts/gds_hash.py and scripts/base_identity.py.

Writes a small GDSII stream, a copy with other dates, a copy with one coordinate moved and a
copy cut short, into the folder given. The copy with other dates must hash alike, the moved
one must not, the cut one must be an error, and base_identity.py must fail on the moved copy
and on a hash file with no entry.
"""
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")


def record(kind, datatype, payload=b""):
    return (len(payload) + 4).to_bytes(2, "big") + bytes([kind, datatype]) + payload


def ints(*values, size=2):
    return b"".join(v.to_bytes(size, "big", signed=True) for v in values)


def stream(date, x):
    dates = ints(*date, *date)
    body = record(0x00, 0x02, ints(600))                      # HEADER
    body += record(0x01, 0x02, dates)                         # BGNLIB
    body += record(0x02, 0x06, b"CASES\0")                    # LIBNAME
    body += record(0x03, 0x05, bytes(16))                     # UNITS
    body += record(0x05, 0x02, dates)                         # BGNSTR
    body += record(0x06, 0x06, b"TOP\0")                      # STRNAME
    body += record(0x08, 0x00)                                # BOUNDARY
    body += record(0x0D, 0x02, ints(1))                       # LAYER
    body += record(0x0E, 0x02, ints(0))                       # DATATYPE
    body += record(0x10, 0x03, ints(0, 0, x, 0, x, 10, 0, 10, 0, 0, size=4))  # XY
    body += record(0x11, 0x00)                                # ENDEL
    body += record(0x07, 0x00)                                # ENDSTR
    body += record(0x04, 0x00)                                # ENDLIB
    return body


def run(*args):
    return subprocess.run([sys.executable, *args], capture_output=True, text=True)


def main(out):
    os.makedirs(out, exist_ok=True)
    files = {
        "a.gds": stream((2026, 12, 27, 16, 7, 40), 10),
        "dated.gds": stream((2026, 12, 28, 23, 1, 0), 10),
        "moved.gds": stream((2026, 12, 27, 16, 7, 40), 12),
    }
    files["cut.gds"] = files["a.gds"][:-6]
    for name, data in files.items():
        open(os.path.join(out, name), "wb").write(data)
    hashes = {}
    for name in ("a.gds", "dated.gds", "moved.gds"):
        result = run(os.path.join(SCRIPTS, "gds_hash.py"), os.path.join(out, name))
        if result.returncode:
            sys.exit(f"gds_hash.py failed on {name}: {result.stderr}")
        hashes[name] = result.stdout.split()[0]
    if hashes["a.gds"] != hashes["dated.gds"]:
        sys.exit("a stream with other dates hashes differently")
    if hashes["a.gds"] == hashes["moved.gds"]:
        sys.exit("a stream with a moved coordinate hashes alike")
    if run(os.path.join(SCRIPTS, "gds_hash.py"), os.path.join(out, "cut.gds")).returncode == 0:
        sys.exit("a stream cut short was hashed")
    listing = os.path.join(out, "hashes.txt")
    open(listing, "w").write(f"# case\n{hashes['a.gds']}  gds  moved.gds\n")
    result = run(os.path.join(SCRIPTS, "base_identity.py"), listing, "--root", out)
    if result.returncode == 0 or "BASE IDENTITY FAIL" not in result.stdout:
        sys.exit("base_identity.py passed a moved coordinate:\n" + result.stdout)
    open(listing, "w").write(f"# case\n{hashes['a.gds']}  gds  dated.gds\n")
    result = run(os.path.join(SCRIPTS, "base_identity.py"), listing, "--root", out)
    if result.returncode != 0:
        sys.exit("base_identity.py failed a stream with other dates:\n" + result.stdout)
    open(listing, "w").write("# no entry\n")
    if run(os.path.join(SCRIPTS, "base_identity.py"), listing, "--root", out).returncode == 0:
        sys.exit("base_identity.py passed a hash file with no entry")
    print("gds hash cases: other dates hash alike, a moved coordinate and a cut stream fail, "
          "the identity check fails a moved coordinate and an empty list")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/gds_hash_cases")
