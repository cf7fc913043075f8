#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict


def level_of(name):
    match = re.match(r"(u_pipe\d+)/", name)
    return match.group(1) if match else "top"


def read_arrivals(path, clock):
    registers = defaultdict(list)
    macros = {}
    count = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("register", "macro"):
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            kind, line_clock, pin, time = fields
            try:
                time = float(time)
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable arrival: {line.rstrip()}")
            count += 1
            if line_clock != clock:
                continue
            if kind == "register":
                registers[level_of(pin)].append(time)
            else:
                macros[pin] = time
    if not count:
        sys.exit(f"{path}: no arrivals")
    return registers, macros


def main():
    parser = argparse.ArgumentParser(description="Macro clock pins' lead over their level's register mean")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--low", type=float, default=30.0)
    parser.add_argument("--high", type=float, default=50.0)
    parser.add_argument("arrivals", nargs="+", metavar="CORNER=FILE",
                        help="clock_arrivals.txt of a flat timing run, named by its corner")
    args = parser.parse_args()

    failures = []
    for entry in args.arrivals:
        corner, _, path = entry.partition("=")
        if not path:
            sys.exit(f"{entry}: expected CORNER=FILE")
        registers, macros = read_arrivals(path, args.clock)
        if not macros:
            failures.append(f"{corner}: no macro clock pin of {args.clock}")
        for pin, time in sorted(macros.items()):
            level = level_of(pin)
            if not registers[level]:
                failures.append(f"{corner}: no register of {args.clock} in {level} for {pin}")
                continue
            mean = sum(registers[level]) / len(registers[level])
            lead = mean - time
            inside = args.low <= lead <= args.high
            print(f"lead {corner} {pin} {lead:.1f} ps ahead of {level}'s register mean {mean:.1f}"
                  + ("" if inside else " OUTSIDE"))
            if not inside:
                failures.append(f"{corner}: {pin} {lead:.1f} ps ahead, outside {args.low:.0f} to {args.high:.0f}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("FAILED" if failures else "PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
