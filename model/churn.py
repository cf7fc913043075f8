#!/usr/bin/env python3
"""Table fill held under a churn of route inserts and deletes, for each placement attempt.

usage: python3 model/churn.py [--seeds N] [--steps N] [--jobs N] [--attempt A2 ...]
"""

import argparse
import multiprocessing
import os
import random
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lpm_model  # noqa: E402
from lpm_model import OK, RESULT_NAMES, THIRD_SIZES, Model  # noqa: E402

ATTEMPTS = [
    ("A0", "no shared words, no joining", {"shared": False, "join": False}),
    ("A1", "shared words", {"join": False}),
    ("A2", "shared words and joining", {}),
    ("A3", "A2 with sizes of 3 x 2^k words", {"sizes": THIRD_SIZES}),
    ("A4", "A2 with the reserve sized to the largest range", {"reserve": "largest"}),
]


# ROUTE KINDS
# Each kind gives its blocks and, for a block, the candidate routes as (prefix, length).

def mixed(rng, block):
    if rng.random() < 0.5:
        return (block << 20) | (rng.getrandbits(12) << 8), 24
    return (block << 20) | rng.getrandbits(20), 32


def only24(rng, block):
    return (block << 20) | (rng.getrandbits(12) << 8), 24


def universe(make):
    # Structured kinds draw from a fixed set of 128 routes a block.
    cache = {}

    def draw(rng, block):
        if block not in cache:
            cache[block] = make(random.Random("universe %d" % block), block)
        return rng.choice(cache[block])
    return draw


def aligned_runs(rng, block):
    start = rng.randrange(4096 // 128) * 128
    return [((block << 20) | ((start + index) << 8), 24) for index in range(128)]


def blocks_of(run):
    def make(rng, block):
        starts = rng.sample(range(4096 // run), 128 // run)
        return [((block << 20) | ((start * run + index) << 8), 24) for start in starts for index in range(run)]
    return make


def hosts(rng, block):
    start = rng.randrange((1 << 20) - 128)
    return [((block << 20) | (start + index), 32) for index in range(128)]


def strided(rng, block):
    stride = 1 << rng.randrange(1, 9)
    start = rng.randrange((1 << 20) - 128 * stride)
    return [((block << 20) | (start + stride * index), 32) for index in range(128)]


KINDS = [("random /24 and /32", count, 2048, mixed) for count in (32, 64, 128, 256, 512)]
KINDS += [("random /24", 64, 1024, only24)]
KINDS += [
    ("aligned /24 runs", 16, 1024, universe(aligned_runs)),
    ("/22 blocks as /24", 16, 1024, universe(blocks_of(4))),
    ("/20 blocks as /24", 16, 1024, universe(blocks_of(16))),
    ("consecutive /32", 16, 1024, universe(hosts)),
    ("/32 stride 2^k", 16, 1024, universe(strided)),
]


# MEASUREMENT

def new_route(rng, blocks, draw, stored):
    while True:
        route = draw(rng, rng.choice(blocks))
        if route not in stored:
            return route


def run(job):
    kind_index, attempt_index, seed, steps = job
    name, block_count, slots, draw = KINDS[kind_index]
    switches = ATTEMPTS[attempt_index][2]
    rng = random.Random("churn %s %d %d" % (name, block_count, seed))
    blocks = rng.sample(range(4096), block_count)
    model = Model(**switches)
    stored = []
    index = {}

    def insert():
        route = new_route(rng, blocks, draw, index)
        code = model.set(route[0], route[1], 1 + rng.randrange(4095))
        if code == OK:
            index[route] = len(stored)
            stored.append(route)
        return code

    # Load until the first rejection
    while True:
        code = insert()
        if code != OK:
            break
    first = len(stored)
    reasons = {RESULT_NAMES[code]: 1}

    # Churn: one random delete, then one new route of the same kind
    held = []
    detail = []
    for _ in range(steps):
        position = rng.randrange(len(stored))
        route = stored[position]
        assert model.delete(route[0], route[1]) == OK
        stored[position] = stored[-1]
        index[stored[position]] = position
        stored.pop()
        del index[route]
        code = insert()
        if code != OK:
            held.append(len(stored))
            detail.append(breakdown(model))
            reasons[RESULT_NAMES[code]] = reasons.get(RESULT_NAMES[code], 0) + 1
    return kind_index, attempt_index, seed, first, held, len(stored), reasons, detail


def breakdown(model):
    """Free words, words in word ranges, leaves in word ranges, shared words, leaves in shared words."""
    free = model.free_words()
    range_words = range_leaves = shared_leaves = 0
    shared_words = set()
    for group, room in model.rooms().items():
        leaves = len(model.stored_leaves(group))
        if room["shared"]:
            shared_words.add(room["base"])
            shared_leaves += leaves
        else:
            range_words += room["size"]
            range_leaves += leaves
    return free, range_words, range_leaves, len(shared_words), shared_leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--seeds", type=int, default=3, help="tables per kind and attempt")
    parser.add_argument("--steps", type=int, default=1500, help="churn steps after the first rejection")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--attempt", action="append", help="attempts to run (default all)")
    parser.add_argument("--kinds", type=int, default=len(KINDS), help="first N route kinds only")
    arguments = parser.parse_args()
    chosen = [i for i, attempt in enumerate(ATTEMPTS) if not arguments.attempt or attempt[0] in arguments.attempt]

    start = time.time()
    jobs = [(kind, attempt, seed, arguments.steps)
            for kind in range(arguments.kinds) for attempt in chosen for seed in range(arguments.seeds)]
    # Long jobs first, so that the workers finish together
    jobs.sort(key=lambda job: -KINDS[job[0]][1] * (2 if job[1] >= 2 else 1))
    with multiprocessing.Pool(min(arguments.jobs, 4)) as pool:
        results = pool.map(run, jobs, chunksize=1)
    elapsed = time.time() - start

    cells = {}
    details = {}
    for kind, attempt, seed, first, held, end, reasons, detail in results:
        cells.setdefault((kind, attempt), []).append((first, held, end, reasons))
        details.setdefault((kind, attempt), []).extend(detail)
    print("made by `python3 model/churn.py %s` (%d tables a cell, %d churn steps, %.0f s on %d processes)" % (
        " ".join(sys.argv[1:]), arguments.seeds, arguments.steps, elapsed, min(arguments.jobs, 4)))
    print()
    print("leaves held at a rejection during churn, mean over all rejections, as a share of the leaf slots")
    print("(first rejection of the load in parentheses; - where churn gave no rejection)")
    print("%-20s %-6s %-6s" % ("routes", "blocks", "slots") + "".join("%16s" % ATTEMPTS[a][0] for a in chosen))
    for kind, (name, block_count, slots, _) in enumerate(KINDS[:arguments.kinds]):
        line = "%-20s %-6d %-6d" % (name, block_count, slots)
        for attempt in chosen:
            runs = cells[(kind, attempt)]
            held = [count for _, counts, _, _ in runs for count in counts]
            first = sum(first for first, _, _, _ in runs) / len(runs)
            churn = "%3.0f%%" % (100.0 * sum(held) / len(held) / slots) if held else "  -"
            line += "%16s" % ("%s (%3.0f%%)" % (churn, 100.0 * first / slots))
        print(line)
    print()
    print("rejections during churn, and their codes")
    for kind, (name, block_count, slots, _) in enumerate(KINDS[:arguments.kinds]):
        for attempt in chosen:
            runs = cells[(kind, attempt)]
            total = {}
            for _, _, _, reasons in runs:
                for code, count in reasons.items():
                    total[code] = total.get(code, 0) + count
            held = sum(len(counts) for _, counts, _, _ in runs)
            print("  %-20s %-4d %s: %5d of %d churn inserts rejected; codes with the load's %s" % (
                name, block_count, ATTEMPTS[attempt][0], held, arguments.seeds * arguments.steps,
                " ".join("%s=%d" % item for item in sorted(total.items()))))
    print()
    print("words at a rejection during churn (means): free, in word ranges, leaves per slot of those ranges,")
    print("shared words, leaves per slot of the shared words")
    for kind, (name, block_count, slots, _) in enumerate(KINDS[:arguments.kinds]):
        for attempt in chosen:
            rows = details[(kind, attempt)]
            if not rows:
                continue
            mean = [sum(row[i] for row in rows) / len(rows) for i in range(5)]
            print("  %-20s %-4d %s: free %5.1f  ranges %5.1f  fill %3.0f%%  shared %5.1f  fill %3.0f%%" % (
                name, block_count, ATTEMPTS[attempt][0], mean[0], mean[1],
                100.0 * mean[2] / (8 * mean[1]) if mean[1] else 0, mean[3],
                100.0 * mean[4] / (8 * mean[3]) if mean[3] else 0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
