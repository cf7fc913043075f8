#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

# Stage 0 and stage 11 registers at the partition's south pins
PORT_REGISTER = re.compile(r"^(u_pipe\d+)/(address_0|handle_0|valid_0|nh_handle|nh_index|nh_valid)[\\\[\d\]]*\$")


def read_arrivals(path, clock):
    top = []
    ports = defaultdict(dict)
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
            if line_clock != clock or kind != "register":
                continue
            match = PORT_REGISTER.match(pin)
            if match:
                ports[match.group(1)][pin] = time
            elif not pin.startswith("u_pipe"):
                top.append(time)
    if not count:
        sys.exit(f"{path}: no arrivals")
    return top, ports


def main():
    parser = argparse.ArgumentParser(description="Partition port registers' clock against the top's register mean")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--limit", type=float, default=20.0)
    parser.add_argument("--pipes", type=int, default=4)
    parser.add_argument("--per-pipe", type=int, default=78, help="port registers in each partition")
    parser.add_argument("arrivals", nargs="+", metavar="CORNER=FILE",
                        help="clock_arrivals.txt of a flat timing run, named by its corner")
    args = parser.parse_args()

    failures = []
    for entry in args.arrivals:
        corner, _, path = entry.partition("=")
        if not path:
            sys.exit(f"{entry}: expected CORNER=FILE")
        top, ports = read_arrivals(path, args.clock)
        if not top:
            failures.append(f"{corner}: no top register of {args.clock}")
            continue
        mean = sum(top) / len(top)
        for index in range(args.pipes):
            pipe = f"u_pipe{index}"
            found = ports.get(pipe, {})
            if len(found) != args.per_pipe:
                failures.append(f"{corner}: {pipe} has {len(found)} port registers, expected {args.per_pipe}")
                if not found:
                    continue
            offsets = {pin: time - mean for pin, time in found.items()}
            low = min(offsets, key=offsets.get)
            high = max(offsets, key=offsets.get)
            print(f"ports {corner} {pipe} {offsets[low]:+.1f} to {offsets[high]:+.1f} ps from the top's mean {mean:.1f}")
            for pin in (low, high):
                if abs(offsets[pin]) > args.limit:
                    failures.append(f"{corner}: {pin} {offsets[pin]:+.1f} ps from the top's mean, beyond {args.limit:.0f}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("FAILED" if failures else "PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
