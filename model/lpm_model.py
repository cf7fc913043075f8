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


# WIDE HASH
# Only the measurement of range sizes that are not powers of two uses it. Rows 5 to 7 come
# from the same generator, and the offset is the top of (hash * size).

def _wide_tables(bank, seed):
    rows = [hash_row(bank, seed, row) for row in range(8)]
    tables = []
    for byte in range(3):
        table = []
        for value in range(256):
            key = value << (8 * byte)
            offset = 0
            for row in range(8):
                offset |= _parity(key & rows[row]) << row
            table.append(offset)
        tables.append(table)
    return tables


WIDE_TABLES = {}


def wide_offset(bank, seed, key):
    if (bank, seed) not in WIDE_TABLES:
        WIDE_TABLES[(bank, seed)] = _wide_tables(bank, seed)
    low, mid, high = WIDE_TABLES[(bank, seed)]
    return low[key & 0xFF] ^ mid[(key >> 8) & 0xFF] ^ high[(key >> 16) & 0xFF]


def power_of_two(size):
    return size & (size - 1) == 0


def word_offset(bank, seed, key, size):
    if power_of_two(size):
        return hash_offset(bank, seed, key) & (size - 1)
    return (wide_offset(bank, seed, key) * size) >> 8


def size_fits(bank, seed, keys, size):
    if power_of_two(size):
        return seed_fits(bank, seed, keys, size)
    counts = [0] * size
    for key in keys:
        word = word_offset(bank, seed, key, size)
        counts[word] += 1
        if counts[word] > LEAVES_PER_WORD:
            return False
    return True


# TABLE FIELDS

def mask_prefix(prefix, length):
    if length == 0:
        return 0
    return prefix & ((0xFFFFFFFF << (32 - length)) & 0xFFFFFFFF)


def size_code(size):
    """Seed entry bits 20:18, and bit 34 for a size of three times a power of two (model only)."""
    if power_of_two(size):
        return size.bit_length() - 1
    return (1 << 16) | ((size // 3).bit_length() - 1)


def size_of_code(code):
    if code >> 16:
        return 3 << (code & 0x7)
    return 1 << code


def pack_seed_entry(seed24, seed32, base, log_size, default, shared=0):
    code = (log_size & 0x7) | ((log_size >> 16) << 16)
    return (seed24 | (seed32 << 5) | (base << 10) | ((code & 0x7) << 18) | (default << 21)
            | (shared << 33) | ((code >> 16) << 34))


def pack_shared_entry(base, mask24, mask32, default):
    return pack_seed_entry(mask24, mask32, base, 0, default, shared=1)


def unpack_seed_entry(entry):
    code = ((entry >> 18) & 0x7) | (((entry >> 34) & 1) << 16)
    return {"seed24": entry & 0x1F,
            "seed32": (entry >> 5) & 0x1F,
            "mask24": entry & 0xF,
            "mask32": (entry >> 5) & 0xF,
            "base": (entry >> 10) & 0xFF,
            "log_size": (entry >> 18) & 0x7,
            "size": size_of_code(code),
            "default": (entry >> 21) & 0xFFF,
            "shared": (entry >> 33) & 1}


def pack_leaf(tag, next_hop):
    return (tag << 12) | next_hop


def pack_record(seed_entry, in_use, head):
    # Slice 3 repeats the base and the shared bit for the resident scan.
    base = (seed_entry >> 10) & 0xFF
    shared = (seed_entry >> 33) & 1
    return ((seed_entry & ((1 << 34) - 1)) | (in_use << 34) | (head << 35) | (base << 48)
            | (shared << 56) | (((seed_entry >> 34) & 1) << 57))


def mask_slots(mask):
    return [slot for slot in range(LEAVES_PER_WORD) if mask >> slot & 1]


def popcount(value):
    return bin(value).count("1")


class Tables:
    """One pipe's tables. The broadcast gives every pipe the same writes."""

    def __init__(self):
        self.first = [0] * FIRST_WORDS
        self.seed = [0] * GROUPS
        self.banks = [[0] * BANK_WORDS, [0] * BANK_WORDS]

    def copy(self):
        other = Tables()
        other.first = list(self.first)
        other.seed = list(self.seed)
        other.banks = [list(self.banks[0]), list(self.banks[1])]
        return other

    def write(self, table, address, data):
        if table == TABLE_FIRST:
            self.first[address] = data & ((1 << 64) - 1)
        elif table == TABLE_SEED:
            self.seed[address] = data & ((1 << 35) - 1)
        else:
            self.banks[table - TABLE_B24][address & 0xFF] = data & ((1 << 128) - 1)

    def first_entry(self, block):
        return (self.first[block >> 2] >> (16 * (block & 3))) & 0xFFFF

    def lookup(self, address):
        entry = self.first_entry(address >> 20)
        if not entry & 0x8000:
            return entry & 0xFFF
        fields = unpack_seed_entry(self.seed[entry & 0x1FF])
        result = fields["default"]
        for bank, length in ((0, 24), (1, 32)):
            key = bank_key(address, length)
            if fields["shared"]:
                word = fields["base"]
                enables = fields["mask24"] if bank == 0 else fields["mask32"]
            else:
                seed = fields["seed24"] if bank == 0 else fields["seed32"]
                word = (fields["base"] + word_offset(bank, seed, key, fields["size"])) & 0xFF
                enables = 0xF
            data = self.banks[bank][word]
            for slot in range(LEAVES_PER_WORD):
                leaf = (data >> (32 * slot)) & 0xFFFFFFFF
                next_hop = leaf & 0xFFF
                if enables >> slot & 1 and next_hop and (leaf >> 12) == key:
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


POWER_SIZES = (2, 4, 8, 16, 32)
THIRD_SIZES = (2, 3, 4, 6, 8, 12, 16, 24, 32)


class Model:
    """Master store, engine registers and the tables of one pipe.

    shared=False, join=False gives the earlier design: one-word ranges, no slot masks.
    sizes=THIRD_SIZES and reserve="largest" are measured only, the specification has neither.
    """

    def __init__(self, shrink=True, lanes=4, shared=True, join=True, sizes=None, reserve="fixed",
                 shared_order="chain"):
        self.shrink = shrink
        self.lanes = lanes
        self.shared = shared
        self.join_enabled = join
        if sizes is None:
            sizes = POWER_SIZES if shared else (1,) + POWER_SIZES
        self.sizes = tuple(sizes)
        self.reserve = reserve
        self.shared_order = shared_order
        self.tables = Tables()
        self.routes = [Route() for _ in range(STORE_ENTRIES)]
        self.records = [0] * GROUPS
        self.short_head = None
        self.route_count = 0
        self.owned = [[0] * BANK_WORDS, [0] * BANK_WORDS]
        self.block_group = {}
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

    def store_snapshot(self):
        return tuple((self.route_word(i), self.link_word(i)) for i in range(STORE_ENTRIES))

    def route_snapshot(self):
        return tuple((r.valid, r.length, r.prefix, r.next_hop, r.next) for r in self.routes)

    def snapshot(self):
        return (self.tables.snapshot(), self.store_snapshot(), self.short_head, self.route_count,
                tuple(self.owned[0]), tuple(self.owned[1]))

    # Owned slots
    def word_free(self, word):
        return not (self.owned[0][word] or self.owned[1][word])

    @property
    def free(self):
        return [self.word_free(word) for word in range(BANK_WORDS)]

    def free_words(self):
        return sum(1 for word in range(BANK_WORDS) if self.word_free(word))

    def own_range(self, base, size, value):
        # A range is taken only on free words and given back whole, so every word of it is
        # in its base word's state; the engine's free-word count rests on that.
        for word in range(base, base + size):
            assert self.word_free(word) if value else (self.owned[0][word] == 0xF and self.owned[1][word] == 0xF)
        for word in range(base, base + size):
            self.owned[0][word] = 0xF if value else 0
            self.owned[1][word] = 0xF if value else 0

    def own_slots(self, word, mask24, mask32, value):
        if value:
            assert not (self.owned[0][word] & mask24 or self.owned[1][word] & mask32)
            self.owned[0][word] |= mask24
            self.owned[1][word] |= mask32
        else:
            self.owned[0][word] &= ~mask24 & 0xF
            self.owned[1][word] &= ~mask32 & 0xF

    def release(self, entry):
        fields = unpack_seed_entry(entry)
        if fields["shared"]:
            self.own_slots(fields["base"], fields["mask24"], fields["mask32"], False)
        else:
            self.own_range(fields["base"], fields["size"], False)

    # Record fields
    def record_seed_entry(self, group):
        return self.records[group] & ((1 << 34) - 1) | (((self.records[group] >> 57) & 1) << 34)

    def record_in_use(self, group):
        return (self.records[group] >> 34) & 1

    def record_head(self, group):
        return (self.records[group] >> 35) & 0x7FF

    def record_copy(self, group):
        """Slice 3 of the record: shared bit and base."""
        return (self.records[group] >> 56) & 1, (self.records[group] >> 48) & 0xFF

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
        return self.block_group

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

    def stored_leaves(self, group):
        leaves = []
        for index in self.chain(self.record_head(group)):
            route = self.routes[index]
            leaves.append((route.prefix, route.length, route.next_hop))
        return leaves

    def edited_leaves(self, group, edit):
        """Chain walk with the edit applied: (prefix, length, next_hop) in walk order."""
        leaves = []
        if group is not None:
            for leaf in self.stored_leaves(group):
                if edit and leaf[0] == edit[0] and leaf[1] == edit[1]:
                    continue
                leaves.append(leaf)
        if edit and edit[2]:
            leaves.append(edit)
        return leaves

    def committed_leaves(self, group, edit):
        """The edited leaf set in the order of the chain after the commit: a new route at
        the head, a changed route where it was."""
        stored = self.stored_leaves(group) if group is not None else []
        prefix, length, next_hop = edit
        found = any(leaf[0] == prefix and leaf[1] == length for leaf in stored)
        leaves = []
        if next_hop and not found:
            leaves.append(edit)
        for leaf in stored:
            if leaf[0] == prefix and leaf[1] == length:
                if next_hop:
                    leaves.append(edit)
                continue
            leaves.append(leaf)
        return leaves

    # Reserve
    def reserve_size(self, extra=0):
        if self.reserve == "fixed":
            return 1 << MAX_LOG_SIZE
        largest = max([extra, 1] + [unpack_seed_entry(self.record_seed_entry(g))["size"]
                                    for g in range(GROUPS) if self.record_in_use(g)
                                    and not unpack_seed_entry(self.record_seed_entry(g))["shared"]])
        size = 1
        while size < largest:
            size *= 2
        return size

    def free_reserve_ranges(self, reserve):
        return [block for block in range(0, BANK_WORDS, reserve)
                if all(self.word_free(word) for word in range(block, block + reserve))]

    def reserve_kept(self, base, size, reserve):
        """True when a free aligned reserve range is left apart from words base to base+size-1."""
        for block in self.free_reserve_ranges(reserve):
            if base + size <= block or block + reserve <= base:
                return True
        return False

    def alignment(self, size):
        return size if power_of_two(size) else size // 3

    # Room for a word range
    def allocate(self, size, keep_reserve, outside=None, extra=0):
        reserve = self.reserve_size(max(extra, size))
        step = self.alignment(size)
        for base in range(0, BANK_WORDS - size + 1, step):
            if not all(self.word_free(word) for word in range(base, base + size)):
                continue
            if outside is not None and base < outside[1] and outside[0] < base + size:
                continue
            if keep_reserve and not self.reserve_kept(base, size, reserve):
                continue
            return base
        return None

    # Room for a shared word
    def find_shared_word(self, count24, count32, keep_reserve, avoid=None, outside=None):
        def usable(word):
            if word == avoid:
                return False
            if outside is not None and outside[0] <= word < outside[1]:
                return False
            return True

        for word in range(BANK_WORDS):
            if self.word_free(word) or not usable(word):
                continue
            if (4 - popcount(self.owned[0][word]) >= count24
                    and 4 - popcount(self.owned[1][word]) >= count32):
                return word
        reserve = self.reserve_size()
        for word in range(BANK_WORDS):
            if not self.word_free(word) or not usable(word):
                continue
            if keep_reserve and not self.reserve_kept(word, 1, reserve):
                continue
            return word
        return None

    def lowest_free_slots(self, word, count24, count32):
        masks = []
        for bank, count in ((0, count24), (1, count32)):
            mask = 0
            for slot in range(LEAVES_PER_WORD):
                if popcount(mask) == count:
                    break
                if not self.owned[bank][word] >> slot & 1:
                    mask |= 1 << slot
            masks.append(mask)
        return masks

    # Emission
    def emit(self, table, address, data):
        self.tables.write(table, address, data)
        self.writes.append((table, address, data))

    def emit_range(self, leaves, seed24, seed32, base, size):
        words = [[0] * size, [0] * size]
        slots = [[0] * size, [0] * size]
        for prefix, length, next_hop in leaves:
            bank = bank_of(length)
            key = bank_key(prefix, length)
            offset = word_offset(bank, seed24 if bank == 0 else seed32, key, size)
            words[bank][offset] |= pack_leaf(key, next_hop) << (32 * slots[bank][offset])
            slots[bank][offset] += 1
            assert slots[bank][offset] <= LEAVES_PER_WORD
        for offset in range(size):
            self.emit(TABLE_B24, base + offset, words[0][offset])
            self.emit(TABLE_B32, base + offset, words[1][offset])

    def gather_word(self, leaves, bank, seed, base, size, word):
        data = 0
        slot = 0
        for prefix, length, next_hop in leaves:
            if bank_of(length) != bank:
                continue
            key = bank_key(prefix, length)
            if base + word_offset(bank, seed, key, size) == word:
                data |= pack_leaf(key, next_hop) << (32 * slot)
                slot += 1
        assert slot <= LEAVES_PER_WORD
        return data

    def place_in_slots(self, data, leaves, bank, mask):
        slots = mask_slots(mask)
        keys = [(bank_key(p, l), h) for p, l, h in leaves if bank_of(l) == bank]
        assert len(keys) == len(slots)
        for slot, (key, next_hop) in zip(slots, keys):
            data[bank][slot] = pack_leaf(key, next_hop)

    def emit_shared(self, word, group, leaves, mask24, mask32):
        """Both bank words at a shared address: every resident group's leaves in its own
        slots, the placed group's leaves in its new slots, other slots empty."""
        data = [[0] * LEAVES_PER_WORD, [0] * LEAVES_PER_WORD]
        for other in range(GROUPS):
            if other == group or not self.record_in_use(other):
                continue
            shared, base = self.record_copy(other)
            if not shared or base != word:
                continue
            fields = unpack_seed_entry(self.record_seed_entry(other))
            resident = self.stored_leaves(other)
            self.place_in_slots(data, resident, 0, fields["mask24"])
            self.place_in_slots(data, resident, 1, fields["mask32"])
        self.place_in_slots(data, leaves, 0, mask24)
        self.place_in_slots(data, leaves, 1, mask32)
        for bank in (0, 1):
            value = 0
            for slot in range(LEAVES_PER_WORD):
                value |= data[bank][slot] << (32 * slot)
            self.emit(TABLE_B24 + bank, word, value)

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

    # Seed search
    def search(self, leaves, sizes):
        keys = ([bank_key(p, l) for p, l, _ in leaves if l == 24],
                [bank_key(p, l) for p, l, _ in leaves if l == 32])
        for size in sizes:
            chosen = [0 if not keys[0] else None, 0 if not keys[1] else None]
            for first in range(0, SEEDS, self.lanes):
                self.note("seed batch walks")
                for seed in range(first, first + self.lanes):
                    for bank in (0, 1):
                        if chosen[bank] is None and size_fits(bank, seed, keys[bank], size):
                            chosen[bank] = seed
                if None not in chosen:
                    return size, chosen[0], chosen[1]
        return None

    def sizes_from(self, counts):
        return [size for size in self.sizes if LEAVES_PER_WORD * size >= max(counts)]

    def smaller_size(self, size):
        smaller = [s for s in self.sizes if s < size]
        return smaller[-1] if smaller else None

    # Placement of a whole group into new room
    def place_shared(self, group, leaves, counts, default, grows, avoid, outside=None):
        """Shared emission and the seed entry. Returns the new entry, or None when no word has room."""
        word = self.find_shared_word(counts[0], counts[1], grows, avoid, outside)
        if word is None:
            return None
        mask24, mask32 = self.lowest_free_slots(word, counts[0], counts[1])
        self.emit_shared(word, group, leaves, mask24, mask32)
        self.own_slots(word, mask24, mask32, True)
        entry = pack_shared_entry(word, mask24, mask32, default)
        self.emit(TABLE_SEED, group, entry)
        self.note("shared placement")
        return entry

    def place_range(self, group, leaves, found, default, base):
        size, seed24, seed32 = found
        self.own_range(base, size, True)
        self.emit_range(leaves, seed24, seed32, base, size)
        entry = pack_seed_entry(seed24, seed32, base, size_code(size), default)
        self.emit(TABLE_SEED, group, entry)
        return entry

    def current_room(self, group):
        if group is None or not self.record_in_use(group):
            return None
        return unpack_seed_entry(self.record_seed_entry(group))

    def keeps_reserve(self, room):
        """Every rebuild leaves a free aligned reserve range, counting the room it frees: only a
        group whose old room is a whole reserve range may build in the last one."""
        return not (room is not None and not room["shared"] and room["size"] >= self.reserve_size())

    def build(self, group, leaves, counts, default, may_join, sizes=None, slot_order=None):
        """New room for the edited leaf set. Returns (code, entry). The old room, read from
        the record at the end, is still held; a join may have moved it."""
        room = self.current_room(group)
        if self.shared and max(counts) <= LEAVES_PER_WORD and sizes is None:
            avoid = room["base"] if room is not None and room["shared"] else None
            entry = self.place_shared(group, slot_order or leaves, counts, default,
                                      self.keeps_reserve(room), avoid)
            return (OK, entry) if entry is not None else (NO_RANGE, None)
        found = self.search(leaves, sizes if sizes is not None else self.sizes_from(counts))
        if found is None:
            return NO_SEED, None
        size = found[0]
        grows = self.keeps_reserve(room)
        base = self.allocate(size, grows)
        if base is None and may_join and self.join_enabled:
            code, base = self.join(size, grows)
            if code != OK:
                return code, None
        if base is None:
            return NO_RANGE, None
        entry = self.place_range(group, leaves, found, default, base)
        self.note("rebuild to %d words" % size)
        return OK, entry

    # Joining free words
    def join(self, size, grows):
        reserve = self.reserve_size(size)
        kept = self.free_reserve_ranges(reserve)

        # Window with the fewest words in use
        owner = [None] * BANK_WORDS
        for group in range(GROUPS):
            room = self.current_room(group)
            if room is not None and not room["shared"]:
                for word in range(room["base"], room["base"] + room["size"]):
                    owner[word] = room["size"]
        best = None
        for base in range(0, BANK_WORDS - size + 1, self.alignment(size)):
            if any(block <= base and base + size <= block + reserve for block in kept):
                continue
            if any(owner[word] is not None and owner[word] >= size for word in range(base, base + size)):
                continue
            used = sum(1 for word in range(base, base + size) if not self.word_free(word))
            if used == size:
                continue
            if best is None or used < best[0]:
                best = (used, base)
        if best is None:
            return NO_RANGE, None
        window = (best[1], best[1] + size)
        self.note("join")

        # Moves in group order
        for group in range(GROUPS):
            room = self.current_room(group)
            if room is None:
                continue
            top = room["base"] + (1 if room["shared"] else room["size"])
            if not (room["base"] < window[1] and window[0] < top):
                continue
            leaves = self.stored_leaves(group)
            if room["shared"]:
                counts = (popcount(room["mask24"]), popcount(room["mask32"]))
                entry = self.place_shared(group, leaves, counts, room["default"], True,
                                          room["base"], window)
            else:
                base = self.allocate(room["size"], True, outside=window)
                entry = None
                if base is not None:
                    entry = self.place_range(group, leaves, (room["size"], room["seed24"], room["seed32"]),
                                             room["default"], base)
            if entry is None:
                self.note("move failed")
                return NO_RANGE, None
            old = self.record_seed_entry(group)
            self.records[group] = pack_record(entry, 1, self.record_head(group))
            self.release(old)
            self.note("move")
        assert all(self.word_free(word) for word in range(*window))
        return OK, window[0]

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
        counts = (sum(1 for l in leaves if l[1] == 24), sum(1 for l in leaves if l[1] == 32))

        if fields["shared"]:
            if op == OP_DELETE:
                return self.mask_delete(group, fields, edit, existing)
            if existing is not None:
                # A next-hop change keeps every leaf in its slot, so the word is rewritten in place.
                self.emit_shared(fields["base"], group, self.committed_leaves(group, edit),
                                 fields["mask24"], fields["mask32"])
                self.note("shared in place")
                self.commit_long(group, edit, existing, entry)
                return OK
            code, new_entry = self.build(group, leaves, counts, fields["default"], True,
                                         slot_order=self.shared_leaves(group, edit, leaves))
            if code != OK:
                return code
            return self.switch(group, new_entry, edit, existing)

        size = fields["size"]
        if op == OP_DELETE and self.shared and max(counts) <= LEAVES_PER_WORD:
            code, new_entry = self.build(group, leaves, counts, fields["default"], False,
                                         slot_order=self.shared_leaves(group, edit, leaves))
            if code == OK:
                self.note("delete to shared word")
                return self.switch(group, new_entry, edit, existing)
            self.note("delete to shared word failed")
        elif op == OP_DELETE and self.shrink and self.smaller_size(size) and max(counts) <= 2 * self.smaller_size(size):
            code, new_entry = self.build(group, leaves, counts, fields["default"], False,
                                         sizes=[self.smaller_size(size)])
            if code == OK:
                self.note("shrink")
                return self.switch(group, new_entry, edit, existing)
            self.note("shrink failed")

        bank = bank_of(length)
        seed = fields["seed24"] if bank == 0 else fields["seed32"]
        key = bank_key(prefix, length)
        word = fields["base"] + word_offset(bank, seed, key, size)
        if op == OP_SET and existing is None:
            held = sum(1 for p, l, _ in leaves[:-1]
                       if bank_of(l) == bank
                       and fields["base"] + word_offset(bank, seed, bank_key(p, l), size) == word)
            if held >= LEAVES_PER_WORD:
                code, new_entry = self.build(group, leaves, counts, fields["default"], True)
                if code != OK:
                    return code
                return self.switch(group, new_entry, edit, existing)

        data = self.gather_word(leaves, bank, seed, fields["base"], size, word)
        self.emit(TABLE_B24 + bank, word, data)
        self.note("in place")
        self.commit_long(group, edit, existing, entry)
        return OK

    def shared_leaves(self, group, edit, leaves):
        if self.shared_order == "chain":
            return self.committed_leaves(group, edit)
        return leaves

    def mask_delete(self, group, fields, edit, existing):
        bank = bank_of(edit[1])
        mask = fields["mask24"] if bank == 0 else fields["mask32"]
        order = [(p, l) for p, l, _ in self.stored_leaves(group) if bank_of(l) == bank]
        slot = mask_slots(mask)[order.index((edit[0], edit[1]))]
        entry = self.record_seed_entry(group) & ~(1 << (slot + 5 * bank))
        self.emit(TABLE_SEED, group, entry)
        self.note("mask delete")
        self.commit_long(group, edit, existing, entry)

        # The slot is free once every pipe has the new mask.
        self.own_slots(fields["base"], 1 << slot if bank == 0 else 0, 1 << slot if bank == 1 else 0, False)
        return OK

    def switch(self, group, entry, edit, existing):
        # The old room is freed once every pipe has taken the new seed entry.
        self.release(self.record_seed_entry(group))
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
        counts = (1, 0) if edit[1] == 24 else (0, 1)
        if self.shared:
            code, entry = self.build(group, leaves, counts, default, True)
            if code != OK:
                return code
        else:
            found = self.search(leaves, [1])
            base = self.allocate(1, True)
            if base is None:
                return NO_RANGE
            entry = self.place_range(group, leaves, found, default, base)
        self.note("new group")
        blocks = dict(blocks)
        blocks[block] = group
        self.emit(TABLE_FIRST, block >> 2, self.first_word(block >> 2, blocks))
        prefix, length, next_hop = edit
        head = self.store_new(prefix, length, next_hop, None)
        self.records[group] = pack_record(entry, 1, head)
        self.block_group[block] = group
        return OK

    def remove_group(self, blocks, block, group, existing):
        self.note("group removed")
        blocks = dict(blocks)
        del blocks[block]
        self.emit(TABLE_FIRST, block >> 2, self.first_word(block >> 2, blocks))
        self.release(self.record_seed_entry(group))
        self.store_unlink(self.record_head(group), existing)
        self.records[group] = 0
        del self.block_group[block]
        return OK

    # Convenience
    def set(self, prefix, length, next_hop):
        return self.command(OP_SET, prefix, length, next_hop)

    def delete(self, prefix, length):
        return self.command(OP_DELETE, prefix, length, 0)

    def lookup(self, address):
        return self.tables.lookup(address)

    def rooms(self):
        """Live groups and their seed-entry fields."""
        return {group: self.current_room(group) for group in range(GROUPS) if self.record_in_use(group)}

    def group_sizes(self):
        """Base and size of every live group; a shared word counts as size 1."""
        return {group: (room["base"], 1 if room["shared"] else room["size"])
                for group, room in self.rooms().items()}

    def leaves_held(self):
        return sum(1 for route in self.routes if route.valid and route.length in LONG_LENGTHS)

    # Occupancy
    def occupancy(self):
        """ROUTES, GROUPS and FREE_WORDS after the last command, counted from the store and the
        records alone: valid routes, records in use, and words that no live seed entry covers."""
        routes = sum(route.valid for route in self.routes)
        groups = 0
        covered = set()
        for group in range(GROUPS):
            if not self.record_in_use(group):
                continue
            groups += 1
            room = unpack_seed_entry(self.record_seed_entry(group))
            if room["shared"]:
                covered.add(room["base"])
            else:
                covered.update(range(room["base"], room["base"] + room["size"]))
        return routes, groups, BANK_WORDS - len(covered)

    def occupancy_word(self):
        routes, groups, free_words = self.occupancy()
        return routes | (groups << 12) | (free_words << 22)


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
    owned = [[0] * BANK_WORDS, [0] * BANK_WORDS]
    for group, room in model.rooms().items():
        record = model.records[group]
        if model.tables.seed[group] != model.record_seed_entry(group):
            errors.append("group %d seed entry differs from its record" % group)
        if model.record_copy(group) != (room["shared"], room["base"]):
            errors.append("group %d record slice 3 differs from its seed entry" % group)
        leaves = model.stored_leaves(group)
        counts = [sum(1 for _, l, _ in leaves if bank_of(l) == bank) for bank in (0, 1)]
        if room["shared"]:
            masks = (room["mask24"], room["mask32"])
            if record & ((1 << 4) | (1 << 9)) or room["log_size"]:
                errors.append("group %d shared entry has bit 4, bit 9 or a size set" % group)
            for bank in (0, 1):
                if popcount(masks[bank]) != counts[bank]:
                    errors.append("group %d bank %d mask %x for %d leaves" % (group, bank, masks[bank], counts[bank]))
                    continue
                if owned[bank][room["base"]] & masks[bank]:
                    errors.append("slot of word %d bank %d owned twice" % (room["base"], bank))
                owned[bank][room["base"]] |= masks[bank]
                data = model.tables.banks[bank][room["base"]]
                keys = [(bank_key(p, l), h) for p, l, h in leaves if bank_of(l) == bank]
                for slot, (key, hop) in zip(mask_slots(masks[bank]), keys):
                    if (data >> (32 * slot)) & 0xFFFFFFFF != pack_leaf(key, hop):
                        errors.append("group %d leaf %05x not in slot %d of word %d in chain order" % (
                            group, key, slot, room["base"]))
        else:
            base, size = room["base"], room["size"]
            if base % model.alignment(size):
                errors.append("group %d base %d not aligned to %d" % (group, base, size))
            if model.shared and size < 2:
                errors.append("group %d has a one-word range" % group)
            if model.shared and max(counts) <= LEAVES_PER_WORD:
                model.note("word range of four leaves or fewer")
            for word in range(base, base + size):
                for bank in (0, 1):
                    if owned[bank][word]:
                        errors.append("word %d in two rooms" % word)
                    owned[bank][word] = 0xF
    if owned != model.owned:
        errors.append("owned bitmaps differ from the live rooms")
    stored = sum(route.valid for route in model.routes)
    if stored != model.route_count:
        errors.append("route count %d, stored %d" % (model.route_count, stored))
    routes, groups, free_words = model.occupancy()
    if routes != model.route_count:
        errors.append("occupancy gives %d routes, route count %d" % (routes, model.route_count))
    if groups != len(model.block_group):
        errors.append("occupancy gives %d groups, %d blocks have one" % (groups, len(model.block_group)))
    if free_words != model.free_words():
        errors.append("occupancy gives %d free words, the owned bitmaps %d" % (free_words, model.free_words()))
    if model.shared and free_words < 32:
        errors.append("%d free words, fewer than the kept 32-word range" % free_words)
    return errors


def random_command(rng, oracle, blocks, sparse, delete_share, sparse_share):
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
    block = rng.choice(sparse if rng.random() < sparse_share else blocks)
    if rng.random() < 0.5:
        low = rng.getrandbits(20)
    else:
        low = (rng.randrange(64) << 8) | rng.randrange(8)
    return OP_SET, block << 20 | low, length, 1 + rng.randrange(4095)


def lookup_errors(model, oracle, addresses):
    return [(address, model.lookup(address), oracle.lookup(address)) for address in addresses
            if model.lookup(address) != oracle.lookup(address)]


def route_addresses(rng, routes):
    addresses = []
    for prefix, length in routes:
        host = rng.getrandbits(32 - length) if length < 32 else 0
        addresses.append(prefix | host)
    return addresses


# Random runs: model switches, hot blocks, sparse blocks, share of adds to sparse blocks,
# and the events that each run must show.
SPECIFIED_EVENTS = ["in place", "new group", "group removed", "group default changed", "rebuild to 32 words",
                    "shared placement", "mask delete", "delete to shared word", "shrink"]
RANDOM_RUNS = [
    ("specified, few groups", {}, 6, 40, 0.1, SPECIFIED_EVENTS, False),
    ("specified, full table", {}, 6, 100, 0.6, ["join", "move", "shared placement", "mask delete"], True),
    ("specified, shrink off", {"shrink": False}, 6, 40, 0.1, SPECIFIED_EVENTS[:-1], False),
    ("no shared words or joining", {"shared": False, "join": False}, 6, 40, 0.1,
     ["in place", "new group", "group removed", "rebuild to 32 words", "shrink"], False),
]


def random_run(name, switches, hot_count, sparse_count, sparse_share, wanted, commands, rng, verbose,
               preload=False):
    failures = 0
    model = Model(**switches)
    oracle = Oracle()
    # Block 0x0A0 is drawn most often, so that one group reaches 32 words.
    blocks = [rng.getrandbits(12) for _ in range(hot_count)] + [0x0A0] * 6 + [0x0A1, 0x0A2, 0x0A3]
    sparse = [rng.getrandbits(12) for _ in range(sparse_count)]

    # A preloaded table is filled with random routes in the sparse blocks until the first rejection.
    while preload:
        length = rng.choice(LONG_LENGTHS)
        prefix = mask_prefix(rng.choice(sparse) << 20 | rng.getrandbits(20), length)
        if (prefix, length) in oracle.routes:
            continue
        next_hop = 1 + rng.randrange(4095)
        if model.set(prefix, length, next_hop) != OK:
            break
        oracle.apply(OP_SET, prefix, length, next_hop)
    codes = [0] * len(RESULT_NAMES)
    lookups = 0
    for step in range(commands):
        # Alternate phases of growth and of deletion, so that ranges grow and shrink.
        delete_share = 0.1 if (step // 750) % 2 == 0 else 0.7
        op, prefix, length, next_hop = random_command(rng, oracle, blocks, sparse, delete_share, sparse_share)
        before = model.snapshot()
        counts_before = model.occupancy()
        routes_before = (model.route_snapshot(), model.short_head, model.route_count)
        moves_before = model.events.get("move", 0)
        allowed = allowed_codes(oracle, op, prefix, length, next_hop)
        code = model.command(op, prefix, length, next_hop)
        codes[code] += 1
        if code not in allowed:
            print("  step %d: code %s, expected %s" % (
                step, RESULT_NAMES[code], "/".join(RESULT_NAMES[c] for c in allowed)))
            failures += 1
        if code == OK:
            oracle.apply(op, prefix, length, next_hop)
        elif model.events.get("move", 0) != moves_before:
            # Moves made by a failed join stay; the route set may not change.
            if (model.route_snapshot(), model.short_head, model.route_count) != routes_before:
                print("  step %d: rejected %s after moves changed the routes" % (step, RESULT_NAMES[code]))
                failures += 1
        elif model.snapshot() != before:
            print("  step %d: rejected %s changed the model" % (step, RESULT_NAMES[code]))
            failures += 1
        for message in check_invariants(model):
            print("  step %d: %s" % (step, message))
            failures += 1

        # A rejected command moves no count, except the free words after a join's moves.
        counts = model.occupancy()
        wanted_counts = (len(oracle.routes), len(set(p >> 20 for p, l in oracle.routes if l in LONG_LENGTHS)))
        if counts[:2] != wanted_counts:
            print("  step %d: occupancy %d routes and %d groups, oracle %d and %d" % ((step,) + counts[:2] + wanted_counts))
            failures += 1
        if code != OK and model.events.get("move", 0) == moves_before and counts != counts_before:
            print("  step %d: rejected %s changed the occupancy" % (step, RESULT_NAMES[code]))
            failures += 1

        # Lookups after every command, every stored route now and then
        addresses = [prefix | (rng.getrandbits(32 - length) if length < 32 else 0), rng.getrandbits(32),
                     rng.choice(blocks) << 20 | rng.getrandbits(20)]
        sample = sorted(oracle.routes)
        if step % 100 != 0:
            sample = rng.sample(sample, min(12, len(sample)))
        addresses += route_addresses(rng, sample)
        lookups += len(addresses)
        for address, got, want in lookup_errors(model, oracle, addresses):
            failures += 1
            if verbose or failures < 20:
                print("  step %d: lookup %08x gives %d, oracle %d" % (step, address, got, want))
    shared = sum(1 for room in model.rooms().values() if room["shared"])
    print("random, %s: %d commands, %d lookups, codes %s, %d routes, %d shared words, ranges %s" % (
        name, commands, lookups,
        " ".join("%s=%d" % (RESULT_NAMES[i], n) for i, n in enumerate(codes) if n),
        model.route_count, shared,
        sorted(room["size"] for room in model.rooms().values() if not room["shared"])))
    print("  events: %s" % ", ".join("%s %d" % item for item in sorted(model.events.items())))
    missing = [event for event in wanted if event not in model.events]
    missing += [RESULT_NAMES[c] for c in (BAD_OP, BAD_LENGTH, BAD_NEXTHOP, NOT_FOUND) if not codes[c]]
    if missing:
        print("  not exercised: %s" % ", ".join(missing))
        failures += 1
    return failures


def one_route_groups(length, count, **switches):
    model = Model(**switches)
    codes = []
    for index in range(count):
        low = index << 8 if length == 24 else 0x12345
        codes.append(model.set(((0x800 + index) & 0xFFF) << 20 | low, length, 1 + index % 4095))
    return model, codes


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
    # The first /24 of an empty table reads 0x3FC0_1001 in OCCUPANCY.
    steps = [(OP_SET, 0x0A010200, 24, 7, 0x3FC01001), (OP_SET, 0x0A000000, 8, 9, 0x3FC01002),
             (OP_SET, 0x0A010203, 32, 11, 0x3FC01003), (OP_DELETE, 0x0A010200, 24, 0, 0x3FC01002),
             (OP_DELETE, 0x0A010203, 32, 0, 0x40000001), (OP_SET, 0x00000000, 0, 1, 0x40000002)]
    for op, prefix, length, next_hop, occupancy in steps:
        code = model.command(op, prefix, length, next_hop)
        if code != OK:
            print("directed: code %s for %08x/%d" % (RESULT_NAMES[code], prefix, length))
            failures += 1
        if model.occupancy_word() != occupancy:
            print("directed: occupancy %08x after %08x/%d, expected %08x" % (
                model.occupancy_word(), prefix, length, occupancy))
            failures += 1
        oracle.apply(op, prefix, length, next_hop)
        for address in (0x0A010203, 0x0A0102FF, 0x0A7F0000, 0x0B000000, 0xFFFFFFFF):
            if model.lookup(address) != oracle.lookup(address):
                print("directed: %08x gives %d, oracle %d" % (address, model.lookup(address), oracle.lookup(address)))
                failures += 1

    for name, switches, hot_count, sparse_count, sparse_share, wanted, preload in RANDOM_RUNS:
        failures += random_run(name, switches, hot_count, sparse_count, sparse_share, wanted, commands, rng, verbose,
                               preload)

    # Group and seed exhaustion
    ok = True
    text = []
    for length in LONG_LENGTHS:
        model, codes = one_route_groups(length, GROUPS + 1)
        ok &= codes[:-1] == [OK] * GROUPS and codes[-1] == NO_GROUP
        ok &= not check_invariants(model)
        addresses = [((0x800 + index) & 0xFFF) << 20 | (index << 8 if length == 24 else 0x12345)
                     for index in range(GROUPS)]
        ok &= all(model.lookup(address) == 1 + index for index, address in enumerate(addresses))
        text.append("513th one-route /%d group %s" % (length, RESULT_NAMES[codes[-1]]))
    model, codes = one_route_groups(24, 225, shared=False, join=False)
    ok &= codes[:-1] == [OK] * 224 and codes[-1] == NO_RANGE
    text.append("without shared words the 225th %s" % RESULT_NAMES[codes[-1]])
    model = Model()
    codes = [model.set(0x0A000000 | index << 8, 24, 1 + index) for index in range(129)]
    ok &= codes[:-1] == [OK] * 128 and codes[-1] == NO_SEED
    ok &= model.group_sizes()[0][1] == 32
    text.append("129th /24 of a group %s" % RESULT_NAMES[codes[-1]])
    print("exhaustion: %s%s" % (", ".join(text), "" if ok else ", WRONG"))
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
