#!/usr/bin/env python3
"""Range and group exhaustion cases worked on the reference model.

usage: python3 model/cases.py [--case shrink|fragment|groups|table] [--trials N]
"""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lpm_model  # noqa: E402
from lpm_model import Model, OK, RESULT_NAMES  # noqa: E402


def route24(block, index):
    return (block << 20) | (index << 8)


def free_words(model):
    return sum(model.free)


def largest_free_aligned(model):
    for size in (32, 16, 8, 4, 2, 1):
        if model.allocate(size, keep_reserve=False) is not None:
            return size
    return 0


def range_summary(model):
    sizes = {}
    for _, size in model.group_sizes().values():
        sizes[size] = sizes.get(size, 0) + 1
    return ", ".join("%d x %d" % (count, size) for size, count in sorted(sizes.items(), reverse=True))


def expect(code, wanted, text):
    status = "as expected" if code == wanted else "UNEXPECTED, wanted %s" % RESULT_NAMES[wanted]
    print("  %s: %s (%s)" % (text, RESULT_NAMES[code], status))
    return code == wanted


# RANGES THAT DO NOT SHRINK

def grow_and_delete(shrink, large_groups, small_groups):
    model = Model(shrink=shrink)
    large = [0x100 + index for index in range(large_groups)]
    small = [0x200 + index for index in range(small_groups)]

    # 65 /24 routes of an aligned run take a group to 32 words. Growth keeps one free
    # 32-word range, so the last groups of the case may be refused.
    refused = 0
    for block in large:
        for index in range(65):
            refused += model.set(route24(block, index), 24, 1 + index) != OK
    large = [block for block in large if block in model.group_scan()]
    for block in small:
        for index in range(4):
            refused += model.set(route24(block, index), 24, 100 + index) != OK
    small = [block for block in small if block in model.group_scan()]
    built = "%s, %d words free, %d adds refused" % (range_summary(model), free_words(model), refused)

    shrinks = 0
    for block in large:
        for index in range(64, 0, -1):
            group = model.group_scan()[block]
            if route24(block, index) not in [(p) for p, l, _ in model.edited_leaves(group, None)]:
                continue
            size_before = model.group_sizes()[group][1]
            assert model.delete(route24(block, index), 24) == OK
            if model.group_sizes()[group][1] < size_before:
                shrinks += 1
    return model, small, built, shrinks


def case_shrink():
    passed = True
    print("Ranges that do not shrink")
    for large_groups, small_groups in ((7, 32), (6, 32)):
        for shrink in (True, False):
            model, small, built, shrinks = grow_and_delete(shrink, large_groups, small_groups)
            print("%d groups of 65 /24 routes and %d groups of 4, shrink after delete %s" % (
                large_groups, small_groups, "on" if shrink else "off"))
            print("  after the adds: ranges %s" % built)
            print("  after deleting all but one route of each large group: %d shrinks, ranges %s, "
                  "%d words free, largest free aligned range %d" % (
                      shrinks, range_summary(model), free_words(model), largest_free_aligned(model)))
            code = model.set(route24(small[0], 4), 24, 200)
            print("  fifth /24 in a one-word group: %s" % RESULT_NAMES[code])
            code = model.set(route24(0x300, 0), 24, 201)
            print("  /24 in a new block: %s" % RESULT_NAMES[code])
            added = 0
            while model.set(route24(0x400 + added, 0), 24, 300) == OK:
                added += 1
            print("  further one-route groups accepted before NO_RANGE: %d" % added)
    return passed


# FRAGMENTATION

def case_fragment():
    print("Fragmentation")
    model = Model()
    blocks = [0x100 + index for index in range(224)]
    for block in blocks:
        assert model.set(route24(block, 0), 24, 1) == OK
    passed = expect(model.set(route24(0x300, 0), 24, 1), lpm_model.NO_RANGE, "225th group")

    # Delete the groups placed at odd words.
    for block in blocks:
        group = model.group_scan()[block]
        base, _ = model.group_sizes()[group]
        if base % 2:
            assert model.delete(route24(block, 0), 24) == OK
    print("  groups at odd words deleted: %d words free, largest free aligned range %d" % (
        free_words(model), largest_free_aligned(model)))
    kept = [block for block in blocks if block in model.group_scan()]
    for index in range(1, 4):
        assert model.set(route24(kept[0], index), 24, 1) == OK
    passed &= expect(model.set(route24(kept[0], 4), 24, 1), lpm_model.NO_RANGE,
                     "fifth /24 in a one-word group")
    passed &= expect(model.set(route24(0x300, 0), 24, 1), OK, "one-route new group")
    return passed


# GROUP LIMIT

def case_groups():
    print("Groups usable (every group takes a word, and growth keeps 32 words free)")
    model = Model()
    codes = []
    for index in range(300):
        codes.append(model.set(route24(0x800 + index, 0), 24, 1 + index))
    first_reject = next((i for i, code in enumerate(codes) if code != OK), None)
    print("  one /24 in each of 300 blocks: %d accepted, first rejection at route %d with %s, "
          "codes after it %s" % (codes.count(OK), first_reject + 1, RESULT_NAMES[codes[first_reject]],
                                 sorted(set(RESULT_NAMES[c] for c in codes[first_reject:]))))
    passed = codes.count(OK) == 224 and all(code == lpm_model.NO_RANGE for code in codes[224:])

    # A block of /32 routes only still takes a word in both banks.
    code = model.set((0x800 << 20) | 0x12345, 32, 7)
    print("  /32 added to an existing one-word group: %s" % RESULT_NAMES[code])
    return passed


# WHOLE TABLE

def load_random(rng, blocks, lengths):
    model = Model()
    routes = set()
    while True:
        block = rng.choice(blocks)
        length = rng.choice(lengths)
        prefix = lpm_model.mask_prefix((block << 20) | rng.getrandbits(20), length)
        if (prefix, length) in routes:
            continue
        code = model.set(prefix, length, 1 + rng.randrange(4095))
        if code != OK:
            return len(routes), code
        routes.add((prefix, length))


def load_structured(blocks):
    # Aligned /24 runs and consecutive /32 hosts, one route a block in turn.
    model = Model()
    placed = 0
    for index in range(128):
        for block in blocks:
            for prefix, length in (((block << 20) | (index << 8), 24), ((block << 20) | index, 32)):
                code = model.set(prefix, length, 1 + index)
                if code != OK:
                    return placed, code
                placed += 1
    return placed, OK


def case_table(trials):
    print("Whole table, routes loaded until the first rejection")
    print("  %-30s %-7s %-13s %-14s %s" % ("routes", "blocks", "placed (min)", "placed (mean)", "first rejection"))
    rows = [("random /24 and /32", (24, 32), count) for count in (8, 16, 32, 64, 128, 256)]
    rows += [("random /24 only", (24,), count) for count in (8, 32, 128)]
    for name, lengths, block_count in rows:
        placed = []
        reasons = {}
        for trial in range(trials):
            rng = random.Random("table %s %d %d" % (name, block_count, trial))
            blocks = rng.sample(range(4096), block_count)
            count, code = load_random(rng, blocks, lengths)
            placed.append(count)
            reasons[RESULT_NAMES[code]] = reasons.get(RESULT_NAMES[code], 0) + 1
        print("  %-30s %-7d %-13d %-14.0f %s" % (name, block_count, min(placed), sum(placed) / len(placed),
                                                " ".join("%s=%d" % item for item in sorted(reasons.items()))))
    for block_count in (7, 8):
        count, code = load_structured([0x100 + index for index in range(block_count)])
        print("  %-30s %-7d %-13d %-14d %s" % ("aligned /24 runs, /32 hosts", block_count, count, count,
                                                RESULT_NAMES[code] if code != OK else "none"))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--case", choices=("shrink", "fragment", "groups", "table"), action="append")
    parser.add_argument("--trials", type=int, default=5, help="random loads per row of the table case")
    arguments = parser.parse_args()
    cases = arguments.case or ["shrink", "fragment", "groups", "table"]
    passed = True
    for case in cases:
        if case == "shrink":
            passed &= case_shrink()
        elif case == "fragment":
            passed &= case_fragment()
        elif case == "groups":
            passed &= case_groups()
        else:
            passed &= case_table(arguments.trials)
        print()
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
