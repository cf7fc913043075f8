#!/usr/bin/env python3
"""Command sequence that moves every OCCUPANCY count, with each command's code and counts.

usage: python3 model/occupancy_cases.py [--out tests/cases/occupancy_churn.svh]
                                        [--seed-cases tb/lpm_tb_seed_cases.svh] [--seed N]

The sequence follows the seed-case routes, which the bench loads first, and uses their six
groups (128 bucket words) as the lower half of a nearly full table.
"""

import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lpm_model import (BANK_WORDS, NO_RANGE, OK, OP_DELETE, OP_SET, RESULT_NAMES, Model,  # noqa: E402
                       Oracle, check_invariants)

# Events the sequence must show, as the model names them
WANTED_EVENTS = ["new group", "group removed", "shared placement", "shared in place", "mask delete",
                 "in place", "rebuild to 2 words", "rebuild to 4 words", "rebuild to 8 words",
                 "rebuild to 16 words", "shrink", "delete to shared word", "group default changed",
                 "join", "move", "move failed"]


def seed_case_routes(path):
    text = open(path).read()
    return [(int(length), int(high + low, 16), int(hop, 16)) for length, high, low, hop in
            re.findall(r"\{6'd(\d+), 32'h([0-9A-F]{4})_([0-9A-F]{4}), 12'h([0-9A-F]{3})\}", text)]


class Sequence:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.model = Model(lanes=2)
        self.oracle = Oracle()
        self.commands = []
        self.events = {}

    def preload(self, routes):
        for length, prefix, hop in routes:
            if self.model.set(prefix, length, hop) != OK:
                raise SystemExit("seed-case route %08x/%d not accepted" % (prefix, length))
            self.oracle.apply(OP_SET, prefix, length, hop)
        self.model.events = {}

    def run(self, op, length, prefix, hop=None, code=None):
        if hop is None:
            hop = 1 + self.rng.randrange(4095) if op == OP_SET else 0
        before = dict(self.model.events)
        got = self.model.command(op, prefix, length, hop)
        if code is not None and got != code:
            raise SystemExit("%08x/%d gave %s, the sequence needs %s" % (prefix, length, RESULT_NAMES[got],
                                                                       RESULT_NAMES[code]))
        if got == OK:
            self.oracle.apply(op, prefix, length, hop)
        errors = check_invariants(self.model)
        if errors:
            raise SystemExit("after %08x/%d: %s" % (prefix, length, errors[0]))
        events = {name: self.model.events[name] - before.get(name, 0) for name in self.model.events
                  if self.model.events[name] != before.get(name, 0)}
        for name in events:
            self.events[name] = self.events.get(name, 0) + 1
        self.commands.append((op, length, prefix, hop, got, self.model.occupancy_word(), events))
        return got, events

    def set24(self, block, tag, code=None):
        return self.run(OP_SET, 24, block << 20 | tag << 8, code=code)

    def delete24(self, block, tag, code=None):
        return self.run(OP_DELETE, 24, block << 20 | tag << 8, code=code)

    # Consecutive /24 tags fill their words evenly under seed 0 at every size.
    def grow(self, block, count, first=0):
        for tag in range(first, first + count):
            self.set24(block, tag, OK)

    # Tags 48 and 64 make five leaves in word 0 of a 16-word group of tags 0 to 32, so the
    # second rebuilds it at the same size under another seed and into new room.
    def hop16(self, block):
        self.set24(block, 48, OK)
        return self.set24(block, 64)

    def room(self, block):
        group = self.model.group_scan().get(block)
        return None if group is None else self.model.current_room(group)


def build(sequence):
    s = sequence
    first_free = s.model.free_words()

    # SHARED WORDS
    # Three one-route groups share the lowest free word; a second route moves one of them to
    # a word of its own, a DELETE there releases a slot, and the last group to leave the
    # first word frees it.
    s.set24(0x620, 0x11, OK)
    s.run(OP_SET, 32, 0x621 << 20 | 0x21, code=OK)
    s.set24(0x622, 0x31, OK)
    s.run(OP_SET, 32, 0x621 << 20 | 0x21, code=OK)
    s.set24(0x620, 0x12, OK)
    s.delete24(0x620, 0x11, OK)
    s.run(OP_DELETE, 32, 0x621 << 20 | 0x21, code=OK)
    released = s.model.free_words()
    s.delete24(0x622, 0x31, OK)
    if s.model.free_words() != released + 1:
        raise SystemExit("the last group of a shared word did not free it")

    # Twelve one-route groups, /24 and /32 in turn, fill one shared word and half of the next.
    # The later ones leave first, so the second word is freed with its last group.
    blocks = list(range(0x630, 0x63C))
    for index, block in enumerate(blocks):
        if index % 2:
            s.run(OP_SET, 32, block << 20 | index, code=OK)
        else:
            s.set24(block, index, OK)
    s.run(OP_SET, 12, 0x631 << 20, code=OK)
    for index in reversed(range(len(blocks))):
        if index % 2:
            s.run(OP_DELETE, 32, blocks[index] << 20 | index, code=OK)
        else:
            s.delete24(blocks[index], index, OK)
    s.run(OP_DELETE, 12, 0x631 << 20, code=OK)

    # REJECTED COMMANDS AND SHORT ROUTES
    s.run(0, 24, 0x620 << 20 | 0x1200, 5)
    s.run(3, 32, 0x620 << 20 | 0x1200, 5)
    s.run(OP_SET, 16, 0x6200 << 16, 5)
    s.run(OP_SET, 24, 0x620 << 20 | 0x4400, 0)
    s.run(OP_DELETE, 24, 0x620 << 20 | 0x4400)
    s.run(OP_SET, 12, 0x620 << 20, code=OK)
    s.run(OP_SET, 10, 0x600 << 20, code=OK)
    s.run(OP_SET, 12, 0x620 << 20, code=OK)
    s.run(OP_DELETE, 10, 0x600 << 20, code=OK)
    s.run(OP_DELETE, 12, 0x620 << 20, code=OK)
    s.delete24(0x620, 0x12, OK)

    # GROWTH AND SHRINK
    # 17 routes take 2, 4 and then 8 words; deletes bring the group back to 4 words, then to
    # a shared word, slot by slot, and out.
    s.grow(0x623, 17)
    for tag in range(16, -1, -1):
        s.delete24(0x623, tag, OK)
    if s.model.free_words() != first_free:
        raise SystemExit("the table did not return to the seed-case rooms")

    # A NEARLY FULL TABLE
    # Words 0 to 127 hold the seed-case groups. An 8-word group and a 16-word group go to words
    # 136 and 144, a 16-word group T and an 8-word group to words 176 and 160, and two 16-word
    # groups fill words 192 to 223, so every 32-word range but the kept one is in use and
    # words 128 to 135 and 168 to 175 are the only aligned free 8-word windows.
    s.grow(0x610, 17)
    s.grow(0x611, 33)
    s.hop16(0x611)
    s.grow(0x612, 33)
    s.grow(0x613, 17)
    s.grow(0x614, 33)
    s.grow(0x615, 33)
    rooms = {block: s.room(block) for block in range(0x610, 0x616)}
    wanted = {0x610: 136, 0x611: 144, 0x612: 176, 0x613: 160, 0x614: 192, 0x615: 208}
    if {block: room["base"] for block, room in rooms.items()} != wanted:
        raise SystemExit("rooms before the join: %s" % {hex(b): r["base"] for b, r in rooms.items()})

    # A JOIN THAT MOVES A GROUP AND FAILS
    # T's 65th route needs 32 words. The join takes words 128 to 159, the lowest of the
    # windows with 24 words in use, moves the 8-word group to words 168 to 175 and then finds
    # no 16 free words for the 16-word group, so the command ends with NO_RANGE and the move
    # stays.
    s.grow(0x612, 31, 33)
    code, events = s.set24(0x612, 64, NO_RANGE)
    if events.get("move") != 1 or events.get("move failed") != 1 or s.room(0x610)["base"] != 168:
        raise SystemExit("the failed join made moves %s" % events)

    # A JOIN THAT SUCCEEDS
    # Two 4-word groups at words 132 and 136 leave words 128 to 131 and 140 to 143 free. The
    # moved 8-word group then rebuilds at 8 words, finds no free 8-word window and joins words
    # 128 to 135, moving the first 4-word group to words 140 to 143.
    s.grow(0x616, 9)
    s.grow(0x617, 9)
    if s.room(0x616)["base"] != 132 or s.room(0x617)["base"] != 136:
        raise SystemExit("4-word groups at %d and %d" % (s.room(0x616)["base"], s.room(0x617)["base"]))
    s.set24(0x610, 32, OK)
    code, events = s.set24(0x610, 48, OK)
    if events.get("join") != 1 or events.get("move") != 1 or s.room(0x610)["base"] != 128:
        raise SystemExit("the second join made %s" % events)
    if s.room(0x616)["base"] != 140:
        raise SystemExit("the moved 4-word group is at word %d" % s.room(0x616)["base"])

    # A route more and a next-hop change in the full table, then a removal
    s.set24(0x612, 1, OK)
    s.run(OP_SET, 32, 0x617 << 20 | 0x5, code=OK)
    for tag in range(9):
        s.delete24(0x617, tag, OK)
    s.run(OP_DELETE, 32, 0x617 << 20 | 0x5, code=OK)


def write_include(path, sequence, start, seed):
    lines = [
        "// Generated by model/occupancy_cases.py --seed %d from the" % seed,
        "// reference model, after the routes of tb/lpm_tb_seed_cases.svh. Do not edit.",
        "",
        "  localparam int OCCUPANCY_CASE_COMMANDS = %d;" % len(sequence.commands),
        "",
        "  // OCCUPANCY after the seed-case routes",
        "  localparam logic [31:0] OCCUPANCY_CASE_START = 32'h%04X_%04X;" % (start >> 16, start & 0xFFFF),
        "",
        "  // operation, prefix length, prefix, next hop, result code, OCCUPANCY after the command",
        "  localparam logic [87:0] occupancy_case [OCCUPANCY_CASE_COMMANDS] = '{",
    ]
    rows = []
    for op, length, prefix, hop, code, occupancy, _ in sequence.commands:
        rows.append("    {2'd%d, 6'd%d, 32'h%04X_%04X, 12'h%03X, 4'd%d, 32'h%04X_%04X}" % (
            op, length, prefix >> 16, prefix & 0xFFFF, hop, code, occupancy >> 16, occupancy & 0xFFFF))
    lines.append(",\n".join(rows))
    lines += ["  };", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default="tests/cases/occupancy_churn.svh")
    parser.add_argument("--seed-cases", default="tb/lpm_tb_seed_cases.svh")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    sequence = Sequence(arguments.seed)
    sequence.preload(seed_case_routes(arguments.seed_cases))
    start = sequence.model.occupancy_word()
    build(sequence)

    missing = [name for name in WANTED_EVENTS if name not in sequence.events]
    if missing:
        raise SystemExit("the sequence never shows: %s" % ", ".join(missing))
    codes = {}
    for command in sequence.commands:
        codes[RESULT_NAMES[command[4]]] = codes.get(RESULT_NAMES[command[4]], 0) + 1
    changes = [sum(1 for previous, command in zip([(0,) * 5 + (start,)] + sequence.commands, sequence.commands)
                   if (previous[5] >> shift ^ command[5] >> shift) & mask)
               for shift, mask in ((0, 0xFFF), (12, 0x3FF), (22, 0x1FF))]
    free_words = [command[5] >> 22 for command in sequence.commands]
    blocks = set(command[2] >> 20 for command in sequence.commands if command[1] >= 12)
    write_include(arguments.out, sequence, start, arguments.seed)
    print("%d commands over %d blocks written to %s, codes %s" % (
        len(sequence.commands), len(blocks), arguments.out, " ".join("%s=%d" % item for item in sorted(codes.items()))))
    print("ROUTES changes %d times, GROUPS %d, FREE_WORDS %d (%d to %d of %d)" % (
        changes[0], changes[1], changes[2], min(free_words), max(free_words), BANK_WORDS))
    print("events: %s" % ", ".join("%s %d" % item for item in sorted(sequence.events.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
