#!/usr/bin/env python3
"""Group, shared-word and range exhaustion cases worked on the reference model.

usage: python3 model/cases.py [--case NAME] [--trials N]
"""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lpm_model  # noqa: E402
from lpm_model import GROUPS, Model, NO_GROUP, NO_RANGE, OK, OP_DELETE, OP_SET, Oracle, RESULT_NAMES  # noqa: E402


def route24(block, index):
    return (block << 20) | (index << 8)


def largest_free_aligned(model):
    for size in (32, 16, 8, 4, 2, 1):
        if model.allocate(size, keep_reserve=False) is not None:
            return size
    return 0


def room_summary(model):
    sizes = {}
    for room in model.rooms().values():
        name = "shared" if room["shared"] else "%d" % room["size"]
        sizes[name] = sizes.get(name, 0) + 1
    return ", ".join("%d x %s" % (count, name) for name, count in sorted(sizes.items()))


def expect(code, wanted, text):
    status = "as expected" if code == wanted else "UNEXPECTED, wanted %s" % RESULT_NAMES[wanted]
    print("  %s: %s (%s)" % (text, RESULT_NAMES[code], status))
    return code == wanted


def layout(model, words=32):
    """One letter a word: . free, s shared, r word range."""
    text = ""
    for word in range(words):
        if model.word_free(word):
            text += "."
        elif model.owned[0][word] == 0xF and model.owned[1][word] == 0xF and any(
                not room["shared"] and room["base"] <= word < room["base"] + room["size"]
                for room in model.rooms().values()):
            text += "r"
        else:
            text += "s"
    return text


# COMMANDS CHECKED WRITE BY WRITE

class Checked:
    """A model and its oracle. Each command's writes are applied one at a time to a copy of
    the tables, and every stored route is looked up after each write."""

    def __init__(self, **switches):
        self.model = Model(**switches)
        self.oracle = Oracle()
        self.errors = 0
        self.writes = 0
        self.careful = True

    def command(self, op, prefix, length, next_hop=0):
        tables = self.model.tables.copy()
        code = self.model.command(op, prefix, length, next_hop)
        before = dict(self.oracle.routes)
        if code == OK:
            self.oracle.apply(op, prefix, length, next_hop)
        after = Oracle()
        after.routes = before
        addresses = [p for p, _ in set(before) | set(self.oracle.routes)]
        if not self.careful:
            return code
        for write in self.model.writes:
            tables.write(*write)
            self.writes += 1
            for address in addresses:
                if tables.lookup(address) not in (after.lookup(address), self.oracle.lookup(address)):
                    self.errors += 1
        if tables.snapshot() != self.model.tables.snapshot():
            self.errors += 1
        for address in addresses:
            if self.model.lookup(address) != self.oracle.lookup(address):
                self.errors += 1
        self.errors += len(lpm_model.check_invariants(self.model))
        return code

    def set(self, prefix, length, next_hop):
        return self.command(OP_SET, prefix, length, next_hop)

    def delete(self, prefix, length):
        return self.command(OP_DELETE, prefix, length)

    def report(self):
        print("  %d writes applied one at a time, lookup errors %d" % (self.writes, self.errors))
        return self.errors == 0


# GROUP LIMIT

def case_groups():
    print("One-route groups")
    passed = True
    for length in (24, 32):
        model = Model()
        codes = []
        for index in range(GROUPS + 1):
            low = index << 8 if length == 24 else 0x12345
            codes.append(model.set((0x800 + index) << 20 | low, length, 1 + index))
        looked = sum(1 for index in range(GROUPS)
                     if model.lookup((0x800 + index) << 20 | (index << 8 if length == 24 else 0x12345)) == 1 + index)
        print("  %d one-route /%d groups: %d accepted, %d looked up correctly, %d words in use" % (
            GROUPS, length, codes[:-1].count(OK), looked, 256 - model.free_words()))
        passed &= codes[:-1] == [OK] * GROUPS and looked == GROUPS
        passed &= expect(codes[-1], NO_GROUP, "513th new block")
    return passed


# EQUAL TAGS IN ONE WORD

def case_tags():
    print("Equal tags in one shared word")
    checked = Checked()
    checked.set(route24(0x100, 0x45), 24, 0x111)
    checked.set(route24(0x200, 0x45), 24, 0x222)
    checked.set((0x100 << 20) | 0x4567, 32, 0x333)
    checked.set((0x200 << 20) | 0x4567, 32, 0x444)
    rooms = checked.model.rooms()
    words = sorted(set(room["base"] for room in rooms.values()))
    print("  groups %s in word %s, masks %s" % (
        sorted(rooms), words, ["%x/%x" % (room["mask24"], room["mask32"]) for room in rooms.values()]))
    results = [checked.model.lookup(address) for address in
               (0x10004578, 0x20004578, 0x10004567, 0x20004567)]
    print("  lookups %s" % " ".join("%03x" % hop for hop in results))
    return checked.report() and len(words) == 1 and results == [0x111, 0x222, 0x333, 0x444]


# INSERT, DELETE AND MOVE IN A SHARED WORD

def case_shared():
    print("Insert, delete and move in a shared word")
    checked = Checked()
    model = checked.model
    for block, count in ((0x100, 2), (0x101, 1), (0x102, 1)):
        for index in range(count):
            checked.set(route24(block, index), 24, 0x10 + index)
    print("  three groups: layout %s, masks %s" % (layout(model, 4), masks(model)))
    checked.set(route24(0x101, 7), 24, 0x77)
    print("  insert in group of 0x101: layout %s, masks %s" % (layout(model, 4), masks(model)))
    checked.delete(route24(0x100, 0), 24)
    print("  delete in group of 0x100: layout %s, masks %s, events %s" % (
        layout(model, 4), masks(model), model.events.get("mask delete", 0)))
    checked.set(route24(0x102, 0), 24, 0x99)
    print("  next-hop change in group of 0x102: layout %s, masks %s" % (layout(model, 4), masks(model)))
    passed = checked.report()

    # The same sequence with the new route last in its slots, as the chain walk gives it
    model = Model(shared_order="walk")
    oracle = Oracle()
    for prefix, hop in ((route24(0x300, 0), 1), (route24(0x300, 1), 2)):
        model.set(prefix, 24, hop)
        oracle.apply(OP_SET, prefix, 24, hop)
    model.delete(route24(0x300, 0), 24)
    oracle.apply(OP_DELETE, route24(0x300, 0), 24, 0)
    wrong = [address for address in (route24(0x300, 0), route24(0x300, 1))
             if model.lookup(address) != oracle.lookup(address)]
    print("  slots filled in walk order (new route last), then the first route deleted: "
          "%d of 2 lookups wrong" % len(wrong))
    return passed


def masks(model):
    return " ".join("%d:%x/%x" % (group, room["mask24"], room["mask32"])
                    for group, room in sorted(model.rooms().items()) if room["shared"])


# SCATTERED FREE WORDS

def full_word_groups(checked, first_block):
    """Groups of four /24 and four /32 routes, each filling one word, until a command is refused."""
    block = first_block
    while True:
        for index in range(4):
            if checked.set(route24(block, index), 24, 1 + index) != OK:
                return block
            if checked.set((block << 20) | index, 32, 5 + index) != OK:
                return block
        block += 1


def remove_block(checked, block):
    for prefix, length in sorted(checked.oracle.routes):
        if prefix >> 20 == block:
            assert checked.delete(prefix, length) == OK


def case_fragment():
    print("Scattered free words")
    passed = True
    for join in (True, False):
        checked = Checked(join=join)
        checked.careful = False
        model = checked.model
        last = full_word_groups(checked, 0x100)
        remove_block(checked, last)
        full = len(model.rooms())
        for group, room in sorted(model.rooms().items()):
            if room["base"] % 2:
                remove_block(checked, next(b for b, g in model.group_scan().items() if g == group))

        # One more full word takes the lowest free word, so no aligned pair is left free.
        for index in range(4):
            checked.set(route24(0x2FF, index), 24, 1 + index)
            checked.set((0x2FF << 20) | index, 32, 5 + index)
        print("  joining %s: %d full-word groups, odd ones deleted, one added, %d words free, "
              "largest free aligned %d" % ("on" if join else "off", full, model.free_words(),
                                           largest_free_aligned(model)))
        print("  words 0 to 31 before: %s" % layout(model))
        codes = [checked.set(route24(0x300, index), 24, 1 + index) for index in range(4)]
        checked.careful = True
        codes.append(checked.set(route24(0x300, 4), 24, 5))
        passed &= expect(codes[-1], OK if join else NO_RANGE, "group of five /24 routes")
        print("  words 0 to 31 after:  %s, joins %d, moves %d" % (
            layout(model), model.events.get("join", 0), model.events.get("move", 0)))
        passed &= checked.report()
    return passed


def case_join_fails():
    print("Join whose move finds no room")
    checked = Checked()
    checked.careful = False
    model = checked.model

    # Two-word ranges of five aligned /24 routes, every other one deleted, the holes filled
    # with full shared words and every word at 1 mod 4 emptied again.
    block = 0x100
    while all(checked.set(route24(block, index), 24, 1 + index) == OK for index in range(5)):
        block += 1
    remove_block(checked, block)
    for group, room in sorted(model.rooms().items()):
        if room["base"] % 4 == 0:
            remove_block(checked, next(b for b, g in model.group_scan().items() if g == group))
    last = full_word_groups(checked, 0x400)
    remove_block(checked, last)
    for group, room in sorted(model.rooms().items()):
        if room["shared"] and room["base"] % 4 == 1:
            remove_block(checked, next(b for b, g in model.group_scan().items() if g == group))
    print("  rooms %s, %d words free, largest free aligned %d" % (
        room_summary(model), model.free_words(), largest_free_aligned(model)))
    print("  words 0 to 31: %s" % layout(model))

    grown = next(b for b, g in sorted(model.group_scan().items()) if model.rooms()[g]["base"] == 2)
    for index in range(5, 8):
        checked.set(route24(grown, index), 24, 1 + index)
    routes = model.route_snapshot()
    checked.careful = True
    code = checked.set(route24(grown, 8), 24, 9)
    passed = expect(code, NO_RANGE, "ninth /24 in the two-word group at word 2")
    print("  joins %d, moves %d, failed moves %d, route store %s" % (
        model.events.get("join", 0), model.events.get("move", 0), model.events.get("move failed", 0),
        "unchanged" if model.route_snapshot() == routes else "CHANGED"))
    passed &= model.route_snapshot() == routes
    return checked.report() and passed


# RANGES THAT DO NOT SHRINK

def grow_and_delete(switches, large_groups, small_groups):
    model = Model(**switches)
    large = [0x100 + index for index in range(large_groups)]
    small = [0x200 + index for index in range(small_groups)]

    # 65 /24 routes of an aligned run take a group to 32 words.
    refused = 0
    for block in large:
        for index in range(65):
            refused += model.set(route24(block, index), 24, 1 + index) != OK
    large = [block for block in large if block in model.group_scan()]
    for block in small:
        for index in range(4):
            refused += model.set(route24(block, index), 24, 100 + index) != OK
    small = [block for block in small if block in model.group_scan()]
    built = "%s, %d words free, %d adds refused" % (room_summary(model), model.free_words(), refused)

    shrinks = 0
    for block in large:
        for index in range(64, 0, -1):
            group = model.group_scan()[block]
            if route24(block, index) not in [p for p, _, _ in model.stored_leaves(group)]:
                continue
            before = model.group_sizes()[group]
            assert model.delete(route24(block, index), 24) == OK
            shrinks += model.group_sizes()[group] != before
    return model, small, built, shrinks


def case_shrink():
    print("Ranges that do not shrink")
    for switches in ({}, {"shrink": False}, {"shared": False, "join": False}):
        model, small, built, shrinks = grow_and_delete(switches, 7, 32)
        print("7 groups of 65 /24 routes and 32 groups of 4, model %s" % (switches or "as specified"))
        print("  after the adds: rooms %s" % built)
        print("  after deleting all but one route of each large group: %d room changes, rooms %s, "
              "%d words free, largest free aligned range %d" % (
                  shrinks, room_summary(model), model.free_words(), largest_free_aligned(model)))
        print("  fifth /24 in a group of four: %s" % RESULT_NAMES[model.set(route24(small[0], 4), 24, 200)])
        print("  /24 in a new block: %s" % RESULT_NAMES[model.set(route24(0x300, 0), 24, 201)])
    return True


# WHOLE TABLE

def load_random(rng, blocks, lengths, switches):
    model = Model(**switches)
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


def load_structured(blocks, switches):
    # Aligned /24 runs and consecutive /32 hosts, one route a block in turn.
    model = Model(**switches)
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
    rows = [("random /24 and /32", (24, 32), count) for count in (8, 16, 32, 64, 128, 256, 512)]
    rows += [("random /24 only", (24,), count) for count in (8, 32, 128)]
    for name, lengths, block_count in rows:
        placed = []
        reasons = {}
        for trial in range(trials):
            rng = random.Random("table %s %d %d" % (name, block_count, trial))
            blocks = rng.sample(range(4096), block_count)
            count, code = load_random(rng, blocks, lengths, {})
            placed.append(count)
            reasons[RESULT_NAMES[code]] = reasons.get(RESULT_NAMES[code], 0) + 1
        print("  %-30s %-7d %-13d %-14.0f %s" % (name, block_count, min(placed), sum(placed) / len(placed),
                                                " ".join("%s=%d" % item for item in sorted(reasons.items()))))
    for block_count in (7, 8, 9):
        count, code = load_structured([0x100 + index for index in range(block_count)], {})
        print("  %-30s %-7d %-13d %-14d %s" % ("aligned /24 runs, /32 hosts", block_count, count, count,
                                                RESULT_NAMES[code] if code != OK else "none"))
    return True


CASES = {
    "groups": case_groups,
    "tags": case_tags,
    "shared": case_shared,
    "fragment": case_fragment,
    "join-fails": case_join_fails,
    "shrink": case_shrink,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--case", choices=sorted(CASES) + ["table"], action="append")
    parser.add_argument("--trials", type=int, default=5, help="random loads per row of the table case")
    arguments = parser.parse_args()
    cases = arguments.case or list(CASES) + ["table"]
    passed = True
    for case in cases:
        if case == "table":
            passed &= case_table(arguments.trials)
        else:
            passed &= CASES[case]()
        print()
    print("cases %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
