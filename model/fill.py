#!/usr/bin/env python3
"""Bucket fill that the seeded hash family reaches at each range size.

usage: python3 model/fill.py [--trials N] [--seed N] [--quick]
"""

import argparse
import os
import random
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lpm_model  # noqa: E402

SIZES = (1, 2, 4, 8, 16, 32)
TARGET_FILL = 0.80


# ROUTE-SET KINDS
# Each returns up to count distinct bank keys in insertion order. The first n
# keys of the list are the set of n leaves.

def random_keys(rng, count, width):
    return rng.sample(range(1 << width), count)


def random32(rng, count):
    return random_keys(rng, count, 20)


def random24(rng, count):
    return random_keys(rng, count, 12)


def aligned_run24(rng, count):
    span = 1
    while span < count:
        span *= 2
    start = rng.randrange(4096 // span) * span
    return list(range(start, start + count))


def runs24(rng, count, run):
    starts = rng.sample(range(4096 // run), (count + run - 1) // run)
    keys = [start * run + offset for start in starts for offset in range(run)]
    return keys[:count]


def runs24_of_4(rng, count):
    return runs24(rng, count, 4)


def runs24_of_16(rng, count):
    return runs24(rng, count, 16)


def hosts32(rng, count):
    start = rng.randrange((1 << 20) - count)
    return list(range(start, start + count))


def stride32_power(rng, count):
    stride = 1 << rng.randrange(1, 9)
    start = rng.randrange((1 << 20) - stride * count)
    return [start + stride * index for index in range(count)]


def stride32_any(rng, count):
    stride = rng.randrange(2, 65)
    start = rng.randrange((1 << 20) - stride * count)
    return [start + stride * index for index in range(count)]


KINDS = [
    ("random /32", 1, random32),
    ("random /24", 0, random24),
    ("aligned /24 run", 0, aligned_run24),
    ("/22 blocks as /24", 0, runs24_of_4),
    ("/20 blocks as /24", 0, runs24_of_16),
    ("consecutive /32", 1, hosts32),
    ("/32 stride 2^k", 1, stride32_power),
    ("/32 stride 2-64", 1, stride32_any),
]


# MEASUREMENT

def placed_prefix(tables, keys, size):
    """Number of leading keys that fit before the first word takes a fifth leaf."""
    low, mid, high = tables
    mask = size - 1
    counts = [0] * size
    for index, key in enumerate(keys):
        word = (low[key & 0xFF] ^ mid[(key >> 8) & 0xFF] ^ high[(key >> 16) & 0xFF]) & mask
        counts[word] += 1
        if counts[word] > lpm_model.LEAVES_PER_WORD:
            return index
    return len(keys)


def best_prefix(bank, keys, size):
    best = 0
    for seed in range(lpm_model.SEEDS):
        placed = placed_prefix(lpm_model.HASH_TABLES[bank][seed], keys, size)
        if placed > best:
            best = placed
            if best == len(keys):
                break
    return best


def quantile_leaves(fits, share):
    """Largest n such that at least share of the sets of n leaves fit."""
    ordered = sorted(fits)
    allowed_failures = int(len(ordered) * (1 - share) + 1e-9)
    return ordered[allowed_failures]


def measure(trials, seed, sizes=SIZES, kinds=KINDS):
    results = []
    for name, bank, generate in kinds:
        for size in sizes:
            rng = random.Random("%d %s %d" % (seed, name, size))
            capacity = lpm_model.LEAVES_PER_WORD * size
            fits = [best_prefix(bank, generate(rng, capacity + 1), size) for _ in range(trials)]
            results.append((name, bank, size,
                            min(quantile_leaves(fits, 0.99), capacity),
                            min(quantile_leaves(fits, 0.50), capacity)))
    return results


def report(results, trials, command, elapsed):
    print("made by `%s` (%d sets per cell, %.0f s)" % (command, trials, elapsed))
    print()
    header = "%-20s %-5s" % ("route set", "bank") + "".join("%14s" % ("%d word%s" % (s, "s" if s > 1 else "")) for s in SIZES)
    print("fill at which 99% of sets place (50% in parentheses), leaves / (4 x words)")
    print(header)
    by_kind = {}
    for name, bank, size, leaves99, leaves50 in results:
        by_kind.setdefault((name, bank), {})[size] = (leaves99, leaves50)
    for (name, bank), cells in by_kind.items():
        line = "%-20s %-5s" % (name, "/24" if bank == 0 else "/32")
        for size in SIZES:
            if size not in cells:
                line += "%14s" % "-"
                continue
            leaves99, leaves50 = cells[size]
            capacity = 4 * size
            line += "%14s" % ("%3.0f%% (%3.0f%%)" % (100.0 * leaves99 / capacity, 100.0 * leaves50 / capacity))
        print(line)
    print()
    print("leaves per bank placed by 99% of sets")
    print(header)
    for (name, bank), cells in by_kind.items():
        line = "%-20s %-5s" % (name, "/24" if bank == 0 else "/32")
        for size in SIZES:
            line += "%14s" % (cells[size][0] if size in cells else "-")
        print(line)
    print()
    for (name, bank), cells in by_kind.items():
        for column, share in ((0, "99%"), (1, "50%")):
            short = [size for size in SIZES if size in cells and cells[size][column] < TARGET_FILL * 4 * size]
            if short:
                print("%s falls short of %.0f%% fill for %s of sets at %s words" % (
                    name, 100 * TARGET_FILL, share, ", ".join(str(s) for s in short)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--trials", type=int, default=4000, help="route sets per size and kind")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--quick", action="store_true", help="100 sets per cell, for CI")
    arguments = parser.parse_args()
    trials = 100 if arguments.quick else arguments.trials

    command = "python3 model/fill.py " + " ".join(sys.argv[1:])
    start = time.time()
    results = measure(trials, arguments.seed)
    report(results, trials, command.strip(), time.time() - start)

    # The structured sets must fill a 32-word range completely, or the bit-selection seeds are broken.
    failures = [name for name, bank, size, leaves99, _ in results
                if name in ("aligned /24 run", "consecutive /32") and leaves99 < 4 * size]
    if failures:
        print("FAIL: structured sets do not fill their ranges: %s" % ", ".join(sorted(set(failures))))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
