#!/usr/bin/env python3
"""Reference model of the Setebos-LPM tables, hash and rebuild engine.

usage: python3 model/lpm_model.py --selftest [--commands N] [--seed N]
       python3 model/lpm_model.py --rows
"""

import argparse
import random
import sys

# RESULT CODES
OK = 0
BAD_OP = 1
BAD_LENGTH = 2
BAD_NEXTHOP = 3
NOT_FOUND = 4
STORE_FULL = 5
NO_GROUP = 6
NO_RANGE = 7
NO_SEED = 8

RESULT_NAMES = ["OK", "BAD_OP", "BAD_LENGTH", "BAD_NEXTHOP", "NOT_FOUND",
                "STORE_FULL", "NO_GROUP", "NO_RANGE", "NO_SEED"]

OP_SET = 1
OP_DELETE = 2

# WRITE PORT TABLES
TABLE_FIRST = 0
TABLE_SEED = 1
TABLE_B24 = 2
TABLE_B32 = 3

# SIZES
BLOCKS = 4096
FIRST_WORDS = 1024
GROUPS = 512
BANK_WORDS = 256
STORE_ENTRIES = 2048
MAX_LOG_SIZE = 5
SEEDS = 32
LEAVES_PER_WORD = 4

SHORT_LENGTHS = range(0, 13)
LONG_LENGTHS = (24, 32)
KEY_WIDTH = (12, 20)  # /24 bank, /32 bank


# HASH

def hash_row(bank, seed, row):
    if seed < 8:
        shift = seed if bank == 0 else 2 * seed
        return 1 << (row + shift)
    x = (0x9E3779B9 * (1 + ((bank << 12) | (seed << 4) | row))) & 0xFFFFFFFF
    for _ in range(3):
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
    value = x & ((1 << KEY_WIDTH[bank]) - 1)
    if value == 0:
        value = 1 << row
    return value


def _parity(value):
    return bin(value).count("1") & 1


def hash_direct(bank, seed, key):
    offset = 0
    for row in range(5):
        offset |= _parity(key & hash_row(bank, seed, row)) << row
    return offset


def _byte_tables(bank, seed):
    # The hash is linear, so the offset is the XOR of one table per key byte.
    rows = [hash_row(bank, seed, row) for row in range(5)]
    tables = []
    for byte in range(3):
        table = []
        for value in range(256):
            key = value << (8 * byte)
            offset = 0
            for row in range(5):
                offset |= _parity(key & rows[row]) << row
            table.append(offset)
        tables.append(table)
    return tables


HASH_TABLES = [[_byte_tables(bank, seed) for seed in range(SEEDS)] for bank in (0, 1)]


def hash_offset(bank, seed, key):
    low, mid, high = HASH_TABLES[bank][seed]
    return low[key & 0xFF] ^ mid[(key >> 8) & 0xFF] ^ high[(key >> 16) & 0xFF]


def bank_key(address, length):
    if length == 24:
        return (address >> 8) & 0xFFF
    return address & 0xFFFFF


def bank_of(length):
    return 0 if length == 24 else 1


def seed_fits(bank, seed, keys, size):
    mask = size - 1
    counts = [0] * size
    low, mid, high = HASH_TABLES[bank][seed]
    for key in keys:
        word = (low[key & 0xFF] ^ mid[(key >> 8) & 0xFF] ^ high[(key >> 16) & 0xFF]) & mask
        counts[word] += 1
        if counts[word] > LEAVES_PER_WORD:
            return False
    return True


# TABLE FIELDS

def mask_prefix(prefix, length):
    if length == 0:
        return 0
    return prefix & ((0xFFFFFFFF << (32 - length)) & 0xFFFFFFFF)


def pack_seed_entry(seed24, seed32, base, log_size, default):
    return seed24 | (seed32 << 5) | (base << 10) | (log_size << 18) | (default << 21)


def unpack_seed_entry(entry):
    return {"seed24": entry & 0x1F,
            "seed32": (entry >> 5) & 0x1F,
            "base": (entry >> 10) & 0xFF,
            "log_size": (entry >> 18) & 0x7,
            "default": (entry >> 21) & 0xFFF}


def pack_leaf(tag, next_hop):
    return (tag << 12) | next_hop


def pack_record(seed_entry, in_use, head):
    return seed_entry | (in_use << 34) | (head << 35)


class Tables:
    """One pipe's tables. The broadcast gives every pipe the same writes."""

    def __init__(self):
        self.first = [0] * FIRST_WORDS
        self.seed = [0] * GROUPS
        self.banks = [[0] * BANK_WORDS, [0] * BANK_WORDS]

    def write(self, table, address, data):
        if table == TABLE_FIRST:
            self.first[address] = data & ((1 << 64) - 1)
        elif table == TABLE_SEED:
            self.seed[address] = data & ((1 << 34) - 1)
        else:
            self.banks[table - TABLE_B24][address & 0xFF] = data & ((1 << 128) - 1)

    def first_entry(self, block):
        return (self.first[block >> 2] >> (16 * (block & 3))) & 0xFFFF

    def lookup(self, address):
        entry = self.first_entry(address >> 20)
        if not entry & 0x8000:
            return entry & 0xFFF
        fields = unpack_seed_entry(self.seed[entry & 0x1FF])
        size = 1 << fields["log_size"]
        result = fields["default"]
        for bank, length, seed in ((0, 24, fields["seed24"]), (1, 32, fields["seed32"])):
            key = bank_key(address, length)
            word = self.banks[bank][fields["base"] + (hash_offset(bank, seed, key) & (size - 1))]
            for slot in range(LEAVES_PER_WORD):
                leaf = (word >> (32 * slot)) & 0xFFFFFFFF
                next_hop = leaf & 0xFFF
                if next_hop and (leaf >> 12) == key:
                    result = next_hop
        return result

    def snapshot(self):
        return (tuple(self.first), tuple(self.seed), tuple(self.banks[0]), tuple(self.banks[1]))


# STORE AND ENGINE

class Route:
    __slots__ = ("valid", "length", "prefix", "next_hop", "next")

    def __init__(self):
        self.valid = 0
        self.length = 0
        self.prefix = 0
        self.next_hop = 0
        self.next = 0


class Model:
    """Master store, engine registers and the tables of one pipe."""

    def __init__(self, shrink=True, lanes=4):
        self.shrink = shrink
        self.lanes = lanes
        self.tables = Tables()
        self.routes = [Route() for _ in range(STORE_ENTRIES)]
        self.records = [0] * GROUPS
        self.short_head = None
        self.route_count = 0
        self.free = [True] * BANK_WORDS
        self.writes = []
        self.events = {}

    def note(self, event):
        self.events[event] = self.events.get(event, 0) + 1

    # Store words as read through STORE_INDEX
    def route_word(self, index):
        route = self.routes[index]
        return (route.valid << 38) | (route.length << 32) | route.prefix

    def link_word(self, index):
        route = self.routes[index]
        record = self.records[index >> 2]
        slice_bits = (record >> (16 * (index & 3))) & 0xFFFF
        return (route.next_hop << 27) | (route.next << 16) | slice_bits

    def snapshot(self):
        store = tuple((self.route_word(i), self.link_word(i)) for i in range(STORE_ENTRIES))
        return (self.tables.snapshot(), store, self.short_head, self.route_count, tuple(self.free))

    # Record fields
    def record_seed_entry(self, group):
        return self.records[group] & ((1 << 34) - 1)

    def record_in_use(self, group):
        return (self.records[group] >> 34) & 1

    def record_head(self, group):
        return (self.records[group] >> 35) & 0x7FF

    # Chains
    def chain(self, head):
        indices = []
        if head is None:
            return indices
        index = head
        while True:
            indices.append(index)
            following = self.routes[index].next
            if following == index:
                return indices
            index = following

    def group_scan(self):
        blocks = {}
        for group in range(GROUPS):
            if self.record_in_use(group):
                blocks[self.routes[self.record_head(group)].prefix >> 20] = group
        return blocks

    def lowest_free_group(self):
        for group in range(GROUPS):
            if not self.record_in_use(group):
                return group
        return None

    def find_route(self, head, prefix, length):
        for index in self.chain(head):
            route = self.routes[index]
            if route.length == length and route.prefix == prefix:
                return index
        return None

    def short_default(self, block, edit=None):
        best_length = -1
        best_hop = 0
        entries = [(self.routes[i].prefix, self.routes[i].length, self.routes[i].next_hop)
                   for i in self.chain(self.short_head)]
        if edit is not None:
            prefix, length, next_hop = edit
            entries = [e for e in entries if not (e[0] == prefix and e[1] == length)]
            if next_hop:
                entries.append(edit)
        for prefix, length, next_hop in entries:
            covers = length == 0 or block >> (12 - length) == prefix >> (32 - length)
            if covers and length > best_length:
                best_length = length
                best_hop = next_hop
        return best_hop

    def edited_leaves(self, group, edit):
        """Chain walk with the edit applied: (prefix, length, next_hop) in walk order."""
        leaves = []
        head = self.record_head(group) if group is not None else None
        if group is not None:
            for index in self.chain(head):
                route = self.routes[index]
                if edit and route.prefix == edit[0] and route.length == edit[1]:
                    continue
                leaves.append((route.prefix, route.length, route.next_hop))
        if edit and edit[2]:
            leaves.append(edit)
        return leaves

    # Range allocation
    def allocate(self, size, keep_reserve):
        """Lowest free range of size words aligned to size. With keep_reserve, a range is
        taken only if a free aligned range of the largest size is left beside it."""
        largest = 1 << MAX_LOG_SIZE
        for base in range(0, BANK_WORDS, size):
            if not all(self.free[base:base + size]):
                continue
            if keep_reserve:
                spare = [block for block in range(0, BANK_WORDS, largest)
                         if all(self.free[block:block + largest])
                         and not block <= base < block + largest]
                if not spare:
                    continue
            return base
        return None

    def set_range(self, base, size, value):
        for word in range(base, base + size):
            self.free[word] = value

    # Emission
    def gather_word(self, leaves, bank, seed, base, size, word):
        data = 0
        slot = 0
        for prefix, length, next_hop in leaves:
            if bank_of(length) != bank:
                continue
            key = bank_key(prefix, length)
            if base + (hash_offset(bank, seed, key) & (size - 1)) == word:
                data |= pack_leaf(key, next_hop) << (32 * slot)
                slot += 1
        assert slot <= LEAVES_PER_WORD
        return data

    def emit(self, table, address, data):
        self.tables.write(table, address, data)
        self.writes.append((table, address, data))

    def first_word(self, word_index, blocks, edit=None):
        data = 0
        for slot in range(4):
            block = 4 * word_index + slot
            if block in blocks:
                entry = 0x8000 | blocks[block]
            else:
                entry = self.short_default(block, edit)
            data |= entry << (16 * slot)
        return data

    def search(self, leaves, sizes):
        keys = ([bank_key(p, l) for p, l, _ in leaves if l == 24],
                [bank_key(p, l) for p, l, _ in leaves if l == 32])
        for size in sizes:
            chosen = [0 if not keys[0] else None, 0 if not keys[1] else None]
            for first in range(0, SEEDS, self.lanes):
                self.note("seed batch walks")
                for seed in range(first, first + self.lanes):
                    for bank in (0, 1):
                        if chosen[bank] is None and seed_fits(bank, seed, keys[bank], size):
                            chosen[bank] = seed
                if None not in chosen:
                    return size, chosen[0], chosen[1]
        return None

    def build_range(self, group, leaves, found, default, current_size=0):
        """Allocates and emits a new range and writes the seed entry. None when no range is free.
        A group that grows may not take the last free range of the largest size, which is
        kept for the copies of moves and shrinks."""
        size, seed24, seed32 = found
        base = self.allocate(size, keep_reserve=size > current_size)
        if base is None:
            return None
        self.set_range(base, size, False)
        for word in range(base, base + size):
            self.emit(TABLE_B24, word, self.gather_word(leaves, 0, seed24, base, size, word))
            self.emit(TABLE_B32, word, self.gather_word(leaves, 1, seed32, base, size, word))
        entry = pack_seed_entry(seed24, seed32, base, size.bit_length() - 1, default)
        self.emit(TABLE_SEED, group, entry)
        return entry

    # Commands
    def command(self, op, prefix, length, next_hop):
        self.writes = []
        if op not in (OP_SET, OP_DELETE):
            return BAD_OP
        if length not in SHORT_LENGTHS and length not in LONG_LENGTHS:
            return BAD_LENGTH
        next_hop &= 0xFFF
        if op == OP_SET and next_hop == 0:
            return BAD_NEXTHOP
        prefix = mask_prefix(prefix & 0xFFFFFFFF, length)
        if length in SHORT_LENGTHS:
            return self.short_command(op, prefix, length, next_hop)
        return self.long_command(op, prefix, length, next_hop)

    def store_new(self, prefix, length, next_hop, head):
        index = next(i for i in range(STORE_ENTRIES) if not self.routes[i].valid)
        route = self.routes[index]
        route.valid = 1
        route.length = length
        route.prefix = prefix
        route.next_hop = next_hop
        route.next = index if head is None else head
        self.route_count += 1
        return index

    def store_unlink(self, head, index):
        """Removes a route from its chain and returns the new head (None if empty)."""
        following = self.routes[index].next
        new_head = head
        if index == head:
            new_head = None if following == index else following
        else:
            previous = head
            while self.routes[previous].next != index:
                previous = self.routes[previous].next
            self.routes[previous].next = previous if following == index else following
        self.routes[index] = Route()
        self.route_count -= 1
        return new_head

    def short_command(self, op, prefix, length, next_hop):
        existing = self.find_route(self.short_head, prefix, length)
        if op == OP_DELETE and existing is None:
            return NOT_FOUND
        if op == OP_SET and existing is None and self.route_count == STORE_ENTRIES:
            return STORE_FULL
        edit = (prefix, length, next_hop if op == OP_SET else 0)
        blocks = self.group_scan()
        first_block = prefix >> 20
        count = 1 << (12 - length)
        new_entries = {}
        for word_index in range(first_block >> 2, ((first_block + count - 1) >> 2) + 1):
            for slot in range(4):
                block = 4 * word_index + slot
                group = blocks.get(block)
                if group is None:
                    continue
                entry = new_entries.get(group, self.record_seed_entry(group))
                default = self.short_default(block, edit)
                if unpack_seed_entry(entry)["default"] != default:
                    self.note("group default changed")
                    entry = (entry & ~(0xFFF << 21)) | (default << 21)
                    self.emit(TABLE_SEED, group, entry)
                    new_entries[group] = entry
            self.emit(TABLE_FIRST, word_index, self.first_word(word_index, blocks, edit))

        # Store commit
        for group, entry in new_entries.items():
            self.records[group] = pack_record(entry, 1, self.record_head(group))
        if op == OP_DELETE:
            self.short_head = self.store_unlink(self.short_head, existing)
        elif existing is not None:
            self.routes[existing].next_hop = next_hop
        else:
            self.short_head = self.store_new(prefix, length, next_hop, self.short_head)
        return OK

    def long_command(self, op, prefix, length, next_hop):
        block = prefix >> 20
        blocks = self.group_scan()
        group = blocks.get(block)
        head = self.record_head(group) if group is not None else None
        existing = self.find_route(head, prefix, length) if group is not None else None
        if op == OP_DELETE and existing is None:
            return NOT_FOUND
        if op == OP_SET and existing is None and self.route_count == STORE_ENTRIES:
            return STORE_FULL
        edit = (prefix, length, next_hop if op == OP_SET else 0)

        if group is None:
            return self.new_group(blocks, block, edit)

        leaves = self.edited_leaves(group, edit)
        if not leaves:
            return self.remove_group(blocks, block, group, existing)

        entry = self.record_seed_entry(group)
        fields = unpack_seed_entry(entry)
        size = 1 << fields["log_size"]
        counts = (sum(1 for l in leaves if l[1] == 24), sum(1 for l in leaves if l[1] == 32))

        if op == OP_DELETE and self.shrink and size > 1 and max(counts) <= size:
            found = self.search(leaves, [size // 2])
            if found is not None:
                new_entry = self.build_range(group, leaves, found, fields["default"], size)
                if new_entry is not None:
                    self.note("shrink")
                    return self.switch(group, new_entry, fields, edit, existing)
            self.note("shrink failed")

        bank = bank_of(length)
        seed = fields["seed24"] if bank == 0 else fields["seed32"]
        key = bank_key(prefix, length)
        word = fields["base"] + (hash_offset(bank, seed, key) & (size - 1))
        if op == OP_SET and existing is None:
            held = sum(1 for p, l, _ in leaves[:-1]
                       if bank_of(l) == bank
                       and fields["base"] + (hash_offset(bank, seed, bank_key(p, l)) & (size - 1)) == word)
            if held >= LEAVES_PER_WORD:
                return self.rebuild(group, leaves, counts, fields, edit, existing)

        data = self.gather_word(leaves, bank, seed, fields["base"], size, word)
        self.emit(TABLE_B24 + bank, word, data)
        self.note("in place")
        self.commit_long(group, edit, existing, entry)
        return OK

    def smallest_size(self, counts):
        size = 1
        while LEAVES_PER_WORD * size < max(counts):
            size *= 2
        return size

    def sizes_from(self, counts):
        sizes = []
        size = self.smallest_size(counts)
        while size <= 1 << MAX_LOG_SIZE:
            sizes.append(size)
            size *= 2
        return sizes

    def rebuild(self, group, leaves, counts, fields, edit, existing):
        found = self.search(leaves, self.sizes_from(counts))
        if found is None:
            return NO_SEED
        entry = self.build_range(group, leaves, found, fields["default"], 1 << fields["log_size"])
        if entry is None:
            return NO_RANGE
        self.note("rebuild to %d words" % found[0])
        return self.switch(group, entry, fields, edit, existing)

    def switch(self, group, entry, old_fields, edit, existing):
        # The old range is freed once every pipe has taken the new seed entry.
        self.set_range(old_fields["base"], 1 << old_fields["log_size"], True)
        self.commit_long(group, edit, existing, entry)
        return OK

    def commit_long(self, group, edit, existing, entry):
        head = self.record_head(group)
        prefix, length, next_hop = edit
        if next_hop == 0:
            head = self.store_unlink(head, existing)
        elif existing is not None:
            self.routes[existing].next_hop = next_hop
        else:
            head = self.store_new(prefix, length, next_hop, head)
        self.records[group] = pack_record(entry, 1, head)

    def new_group(self, blocks, block, edit):
        group = self.lowest_free_group()
        if group is None:
            return NO_GROUP
        default = self.short_default(block)
        leaves = [edit]
        found = self.search(leaves, [1])
        entry = self.build_range(group, leaves, found, default)
        if entry is None:
            return NO_RANGE
        self.note("new group")
        blocks = dict(blocks)
        blocks[block] = group
        self.emit(TABLE_FIRST, block >> 2, self.first_word(block >> 2, blocks))
        prefix, length, next_hop = edit
        head = self.store_new(prefix, length, next_hop, None)
        self.records[group] = pack_record(entry, 1, head)
        return OK

    def remove_group(self, blocks, block, group, existing):
        self.note("group removed")
        blocks = dict(blocks)
        del blocks[block]
        self.emit(TABLE_FIRST, block >> 2, self.first_word(block >> 2, blocks))
        fields = unpack_seed_entry(self.record_seed_entry(group))
        self.set_range(fields["base"], 1 << fields["log_size"], True)
        self.store_unlink(self.record_head(group), existing)
        self.records[group] = 0
        return OK

    # Convenience
    def set(self, prefix, length, next_hop):
        return self.command(OP_SET, prefix, length, next_hop)

    def delete(self, prefix, length):
        return self.command(OP_DELETE, prefix, length, 0)

    def lookup(self, address):
        return self.tables.lookup(address)

    def group_sizes(self):
        sizes = {}
        for group in range(GROUPS):
            if self.record_in_use(group):
                fields = unpack_seed_entry(self.record_seed_entry(group))
                sizes[group] = (fields["base"], 1 << fields["log_size"])
        return sizes


# ORACLE

class Oracle:
    def __init__(self):
        self.routes = {}

    def apply(self, op, prefix, length, next_hop):
        prefix = mask_prefix(prefix & 0xFFFFFFFF, length)
        if op == OP_SET:
            self.routes[(prefix, length)] = next_hop & 0xFFF
        else:
            del self.routes[(prefix, length)]

    def lookup(self, address):
        for length in (32, 24) + tuple(range(12, -1, -1)):
            next_hop = self.routes.get((mask_prefix(address, length), length))
            if next_hop:
                return next_hop
        return 0


# SELF-TEST

def print_rows():
    for bank in (0, 1):
        for seed in (0, 1, 7, 8, 9, 20, 31):
            rows = " ".join("%05x" % hash_row(bank, seed, row) for row in range(5))
            print("bank %d seed %2d rows %s" % (bank, seed, rows))


def check_hash(rng):
    errors = 0
    for _ in range(2000):
        bank = rng.randrange(2)
        seed = rng.randrange(SEEDS)
        key = rng.getrandbits(KEY_WIDTH[bank])
        if hash_offset(bank, seed, key) != hash_direct(bank, seed, key):
            errors += 1
    for bank in (0, 1):
        step = 1 if bank == 0 else 2
        for seed in range(8):
            for key in (0x5A5, 0xFFF, 0x12345 & ((1 << KEY_WIDTH[bank]) - 1)):
                if hash_offset(bank, seed, key) != (key >> (step * seed)) & 0x1F:
                    errors += 1
    return errors


def check_invariants(model):
    errors = []
    used = [False] * BANK_WORDS
    for group, (base, size) in model.group_sizes().items():
        if base % size:
            errors.append("group %d base %d not aligned to %d" % (group, base, size))
        for word in range(base, base + size):
            if used[word]:
                errors.append("word %d in two ranges" % word)
            used[word] = True
        if model.tables.seed[group] != model.record_seed_entry(group):
            errors.append("group %d seed entry differs from its record" % group)
    for word in range(BANK_WORDS):
        if used[word] == model.free[word]:
            errors.append("free map wrong at word %d" % word)
    stored = sum(route.valid for route in model.routes)
    if stored != model.route_count:
        errors.append("route count %d, stored %d" % (model.route_count, stored))
    return errors


def random_command(rng, oracle, blocks, sparse, delete_share):
    roll = rng.random()
    if roll < 0.02:
        return rng.choice((0, 3)), rng.getrandbits(32), 24, 1 + rng.randrange(4095)
    if roll < 0.03:
        return OP_SET, rng.getrandbits(32), rng.choice((13, 16, 23, 25, 31, 33)), 5
    if roll < 0.04:
        return OP_SET, rng.getrandbits(32), 24, 0
    if roll < 0.04 + delete_share and oracle.routes:
        prefix, length = rng.choice(sorted(oracle.routes))
        if rng.random() < 0.2:
            return OP_SET, prefix, length, 1 + rng.randrange(4095)
        return OP_DELETE, prefix, length, 0
    if roll < 0.32:
        return OP_DELETE, rng.getrandbits(32), rng.choice((0, 8, 24, 32)), 0
    if roll < 0.38:
        length = rng.choice((0, 1, 4, 8, 10, 11, 12, 12, 12))
        return OP_SET, rng.choice(blocks) << 20 | rng.getrandbits(20), length, 1 + rng.randrange(4095)
    length = rng.choice((24, 32))
    block = rng.choice(blocks if rng.random() < 0.9 else sparse)
    if rng.random() < 0.5:
        low = rng.getrandbits(20)
    else:
        low = (rng.randrange(64) << 8) | rng.randrange(8)
    return OP_SET, block << 20 | low, length, 1 + rng.randrange(4095)


def selftest(commands, seed, verbose):
    rng = random.Random(seed)
    failures = 0

    errors = check_hash(rng)
    print("hash: %d mismatches between byte tables, parity and bit selection" % errors)
    failures += errors
    print_rows()

    # Directed cases
    model = Model()
    oracle = Oracle()
    steps = [(OP_SET, 0x0A010200, 24, 7), (OP_SET, 0x0A000000, 8, 9),
             (OP_SET, 0x0A010203, 32, 11), (OP_DELETE, 0x0A010200, 24, 0),
             (OP_DELETE, 0x0A010203, 32, 0), (OP_SET, 0x00000000, 0, 1)]
    for op, prefix, length, next_hop in steps:
        code = model.command(op, prefix, length, next_hop)
        if code != OK:
            print("directed: code %s for %08x/%d" % (RESULT_NAMES[code], prefix, length))
            failures += 1
        oracle.apply(op, prefix, length, next_hop)
        for address in (0x0A010203, 0x0A0102FF, 0x0A7F0000, 0x0B000000, 0xFFFFFFFF):
            if model.lookup(address) != oracle.lookup(address):
                print("directed: %08x gives %d, oracle %d" % (address, model.lookup(address), oracle.lookup(address)))
                failures += 1

    for shrink in (True, False):
        model = Model(shrink=shrink)
        oracle = Oracle()
        # Block 0x0A0 is drawn most often, so that one group reaches 32 words.
        blocks = [rng.getrandbits(12) for _ in range(6)] + [0x0A0] * 6 + [0x0A1, 0x0A2, 0x0A3]
        sparse = [rng.getrandbits(12) for _ in range(40)]
        codes = [0] * len(RESULT_NAMES)
        lookups = 0
        for step in range(commands):
            # Alternate phases of growth and of deletion, so that ranges grow and shrink.
            delete_share = 0.1 if (step // 750) % 2 == 0 else 0.7
            op, prefix, length, next_hop = random_command(rng, oracle, blocks, sparse, delete_share)
            before = model.snapshot()
            allowed = allowed_codes(oracle, op, prefix, length, next_hop)
            code = model.command(op, prefix, length, next_hop)
            codes[code] += 1
            if code not in allowed:
                print("step %d: code %s, expected %s" % (
                    step, RESULT_NAMES[code], "/".join(RESULT_NAMES[c] for c in allowed)))
                failures += 1
            if code == OK:
                oracle.apply(op, prefix, length, next_hop)
            elif model.snapshot() != before:
                print("step %d: rejected %s changed the model" % (step, RESULT_NAMES[code]))
                failures += 1
            for message in check_invariants(model):
                print("step %d: %s" % (step, message))
                failures += 1
            if step % 25 == 0 or step == commands - 1:
                addresses = [rng.getrandbits(32) for _ in range(20)]
                addresses += [rng.choice(blocks) << 20 | rng.getrandbits(20) for _ in range(40)]
                for (route_prefix, route_length) in rng.sample(sorted(oracle.routes), min(40, len(oracle.routes))):
                    host = rng.getrandbits(32 - route_length) if route_length < 32 else 0
                    addresses.append(route_prefix | host)
                for address in addresses:
                    lookups += 1
                    got = model.lookup(address)
                    want = oracle.lookup(address)
                    if got != want:
                        failures += 1
                        if verbose or failures < 20:
                            print("step %d: lookup %08x gives %d, oracle %d" % (step, address, got, want))
        print("random, shrink %s: %d commands, %d lookups, codes %s, %d routes, ranges %s" % (
            "on" if shrink else "off", commands, lookups,
            " ".join("%s=%d" % (RESULT_NAMES[i], n) for i, n in enumerate(codes) if n),
            model.route_count, sorted(size for _, size in model.group_sizes().values())))
        print("  events: %s" % ", ".join("%s %d" % item for item in sorted(model.events.items())))
        wanted = ["in place", "new group", "group removed", "group default changed", "rebuild to 32 words"]
        wanted += ["shrink"] if shrink else []
        missing = [event for event in wanted if event not in model.events]
        missing += [RESULT_NAMES[c] for c in (BAD_OP, BAD_LENGTH, BAD_NEXTHOP, NOT_FOUND) if not codes[c]]
        if missing:
            print("  not exercised: %s" % ", ".join(missing))
            failures += 1

    # Range and seed exhaustion
    model = Model()
    # Growth keeps one free range of 32 words, so one-word groups stop at 224.
    usable = BANK_WORDS - (1 << MAX_LOG_SIZE)
    codes = [model.set((0x800 + block) << 20, 24, 1) for block in range(usable + 1)]
    ok = codes[:-1] == [OK] * usable and codes[-1] == NO_RANGE
    last_group = codes[-1]
    model = Model()
    codes = [model.set(0x0A000000 | index << 8, 24, 1 + index) for index in range(129)]
    ok &= codes[:-1] == [OK] * 128 and codes[-1] == NO_SEED
    ok &= model.group_sizes()[0][1] == 32
    print("exhaustion: 225th one-word group %s, 129th /24 of a group %s%s" % (
        RESULT_NAMES[last_group], RESULT_NAMES[codes[-1]], "" if ok else ", WRONG"))
    failures += 0 if ok else 1

    # Store full with short routes
    model = Model()
    for block in range(STORE_ENTRIES):
        model.set(block << 20 if block < BLOCKS else 0, 12, 1 + block % 4095)
    before = model.snapshot()
    full = (model.set(0x12345600, 24, 5), model.set(0x00000000, 11, 5))
    changed = model.snapshot() != before
    again = model.set(0x00100000, 12, 9)
    ok = full == (STORE_FULL, STORE_FULL) and not changed and again == OK and model.lookup(0x00123456) == 9
    print("store full: codes %s and %s, existing route changed with %s%s" % (
        RESULT_NAMES[full[0]], RESULT_NAMES[full[1]], RESULT_NAMES[again], "" if ok else ", WRONG"))
    failures += 0 if ok else 1

    print("selftest %s: %d failures" % ("PASS" if failures == 0 else "FAIL", failures))
    return failures


def allowed_codes(oracle, op, prefix, length, next_hop):
    """Result codes that the route set alone permits. Placement decides between OK and NO_SEED or NO_RANGE."""
    if op not in (OP_SET, OP_DELETE):
        return (BAD_OP,)
    if not (0 <= length <= 12 or length in LONG_LENGTHS):
        return (BAD_LENGTH,)
    if op == OP_SET and next_hop & 0xFFF == 0:
        return (BAD_NEXTHOP,)
    key = (mask_prefix(prefix, length), length)
    if op == OP_DELETE:
        return (OK,) if key in oracle.routes else (NOT_FOUND,)
    if key in oracle.routes:
        return (OK,)
    if len(oracle.routes) == STORE_ENTRIES:
        return (STORE_FULL,)
    if length in SHORT_LENGTHS:
        return (OK,)
    blocks = set(p >> 20 for p, l in oracle.routes if l in LONG_LENGTHS)
    if key[0] >> 20 not in blocks:
        return (NO_GROUP,) if len(blocks) == GROUPS else (OK, NO_RANGE)
    return (OK, NO_SEED, NO_RANGE)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--selftest", action="store_true", help="random command sequences against the oracle")
    parser.add_argument("--rows", action="store_true", help="print hash rows for comparison with lpm_pkg::hash_row")
    parser.add_argument("--commands", type=int, default=3000, help="commands per random run")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    if arguments.rows:
        print_rows()
        return 0
    if arguments.selftest:
        return 1 if selftest(arguments.commands, arguments.seed, arguments.verbose) else 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
