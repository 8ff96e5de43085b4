#!/usr/bin/env python3
"""Transaction-level reference model of one flc_slice and the pending-miss table."""

import argparse
import random
import sys

KEY_BITS = 104
KEY_MASK = (1 << KEY_BITS) - 1
CLASS_MASK = 0xFFFF
WAYS = 4
DEPTH = 256
STASH_SIZE = 8
MAX_MOVES = 8
AGE_PERIOD = 128
WAY_CONSTANTS = (0x00, 0x5A, 0xA5, 0xC3, 0x3C)
SLICE_FIELDS = (72, 40, 24, 8, 0)


def rotl8(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def slice_of(key):
    result = 0
    for low in SLICE_FIELDS:
        result ^= (key >> low) & 0x7
    return result


def way_index(key, way):
    index = WAY_CONSTANTS[way]
    for j in range(13):
        index ^= rotl8((key >> (8 * j)) & 0xFF, j * (2 * way + 1) + (j // 8) * (way + 1))
    return index


# entry word

def pack_word(key, cls, age, spare=0, valid=True):
    return ((spare & 0xF) << 124) | ((age & 0x7) << 121) | (int(valid) << 120) \
        | ((cls & CLASS_MASK) << 104) | (key & KEY_MASK)


def word_key(word):
    return word & KEY_MASK


def word_class(word):
    return (word >> 104) & CLASS_MASK


def word_valid(word):
    return bool((word >> 120) & 1)


def word_age(word):
    return (word >> 121) & 0x7


def word_spare(word):
    return (word >> 124) & 0xF


def with_class(word, cls):
    return (word & ~(CLASS_MASK << 104)) | ((cls & CLASS_MASK) << 104)


class Slice:
    def __init__(self, ways=WAYS):
        self.ways = ways
        self.table = [[0] * DEPTH for _ in range(ways)]
        self.stash = []
        self.moving = None
        self.age_counter = 0
        self.insert_count = 0
        self.pointer = 0
        self.losses = 0
        self.victims = []

    def sweep(self):
        self.table = [[0] * DEPTH for _ in range(self.ways)]
        self.stash = []
        self.moving = None

    def age_of(self, word):
        return (self.age_counter - word_age(word)) % 8

    def lookup(self, key):
        for way in range(self.ways):
            word = self.table[way][way_index(key, way)]
            if word_valid(word) and word_key(word) == key:
                return word_class(word)
        for word in self.stash:
            if word_key(word) == key:
                return word_class(word)
        if self.moving is not None and word_key(self.moving) == key:
            return word_class(self.moving)
        return None

    def count(self, key):
        found = 0
        for way in range(self.ways):
            word = self.table[way][way_index(key, way)]
            found += word_valid(word) and word_key(word) == key
        found += sum(word_key(word) == key for word in self.stash)
        found += self.moving is not None and word_key(self.moving) == key
        return found

    def entries(self):
        stored = sum(word_valid(word) for way in self.table for word in way)
        return stored + len(self.stash)

    def choose_victim(self, key, left_way):
        candidates = [way for way in range(self.ways) if way != left_way]
        oldest = max(self.age_of(self.table[way][way_index(key, way)]) for way in candidates)
        for offset in range(self.ways):
            way = (self.pointer + offset) % self.ways
            if way in candidates and self.age_of(self.table[way][way_index(key, way)]) == oldest:
                return way
        raise AssertionError("no victim")

    def insert_steps(self, key, cls):
        """Run one insert, yielding after every step that owns the SRAMs."""
        # presence check
        for way in range(self.ways):
            index = way_index(key, way)
            word = self.table[way][index]
            if word_valid(word) and word_key(word) == key:
                yield "read"
                self.table[way][index] = with_class(word, cls)
                yield "update"
                return
        for position, word in enumerate(self.stash):
            if word_key(word) == key:
                yield "read"
                self.stash[position] = with_class(word, cls)
                yield "update"
                return

        word = pack_word(key, cls, self.age_counter)
        self.insert_count += 1
        if self.insert_count % AGE_PERIOD == 0:
            self.age_counter = (self.age_counter + 1) % 8

        # placement and moves
        left_way = None
        moves = 0
        while True:
            yield "read"
            current_key = word_key(word)
            free = [way for way in range(self.ways)
                    if not word_valid(self.table[way][way_index(current_key, way)])]
            if free:
                self.table[free[0]][way_index(current_key, free[0])] = word
                self.moving = None
                yield "write"
                return
            if moves == MAX_MOVES:
                if len(self.stash) < STASH_SIZE:
                    self.stash.append(word)
                else:
                    self.losses += 1
                self.moving = None
                yield "stash"
                return
            victim_way = self.choose_victim(current_key, left_way)
            self.victims.append(victim_way)
            index = way_index(current_key, victim_way)
            victim = self.table[victim_way][index]
            self.table[victim_way][index] = word
            self.moving = victim
            word = victim
            left_way = victim_way
            self.pointer = (self.pointer + 1) % self.ways
            moves += 1
            yield "move"

    def insert(self, key, cls):
        for _ in self.insert_steps(key, cls):
            pass


FREE, REQUESTED, ANSWERED, FILLED, STALE = "free", "requested", "answered", "filled", "stale"


class PendingMissTable:
    def __init__(self, entries=8):
        self.state = [FREE] * entries
        self.key = [None] * entries
        self.cls = [None] * entries
        self.stamp = [0] * entries
        self.clock = 0
        self.parked = {}
        self.requests = []
        self.inserts = []
        self.delivered = []
        self.dropped_answers = 0

    def live(self, tag):
        return self.state[tag] in (REQUESTED, ANSWERED, FILLED)

    def miss(self, packet, key):
        """Match or allocate one miss. Returns the action, or None on a stall."""
        for tag, entry_key in enumerate(self.key):
            if self.live(tag) and entry_key == key:
                if self.state[tag] == REQUESTED:
                    self.parked.setdefault(tag, []).append(packet)
                    return ("park", tag)
                self.delivered.append((packet, self.cls[tag]))
                return ("direct", tag)
        tag = self.allocate()
        if tag is None:
            return None
        self.state[tag] = REQUESTED
        self.key[tag] = key
        self.cls[tag] = None
        self.parked[tag] = [packet]
        self.requests.append((tag, key))
        return ("allocate", tag)

    def allocate(self):
        if FREE in self.state:
            return self.state.index(FREE)
        filled = [tag for tag, state in enumerate(self.state) if state == FILLED]
        if not filled:
            return None
        return min(filled, key=lambda tag: self.stamp[tag])

    def answer(self, tag, cls):
        state = self.state[tag]
        if state not in (REQUESTED, STALE):
            self.dropped_answers += 1
            return "dropped"
        for packet in self.parked.pop(tag, []):
            self.delivered.append((packet, cls))
        if state == STALE:
            self.state[tag] = FREE
            self.key[tag] = None
            return "stale"
        self.state[tag] = ANSWERED
        self.cls[tag] = cls
        self.inserts.append((tag, self.key[tag], cls))
        return "answered"

    def insert_done(self, tag):
        # a done on any other state is ignored, so a reused tag is never filled by it
        if self.state[tag] != ANSWERED:
            return False
        self.state[tag] = FILLED
        self.clock += 1
        self.stamp[tag] = self.clock
        return True

    def flush_mark(self):
        self.state = [STALE if state == REQUESTED else state for state in self.state]

    def flush_free(self):
        assert ANSWERED not in self.state, "flush freed an entry whose insert is not done"
        for tag, state in enumerate(self.state):
            if state == FILLED:
                self.state[tag] = FREE
                self.key[tag] = None
                self.cls[tag] = None


def random_slice_key(generator, slice_number=0):
    while True:
        key = generator.getrandbits(KEY_BITS)
        if slice_of(key) == slice_number:
            return key


def fill_load(seed, ways=WAYS):
    generator = random.Random(seed)
    model = Slice(ways)
    capacity = ways * DEPTH
    first_loss = None
    offered = 0
    keys = set()
    while offered < capacity + STASH_SIZE:
        key = random_slice_key(generator)
        if key in keys:
            continue
        keys.add(key)
        model.insert(key, offered & CLASS_MASK)
        offered += 1
        if model.losses and first_loss is None:
            first_loss = (offered - 1) / capacity
    return first_loss, model.losses, model.entries(), capacity, offered


def main(argv=None):
    parser = argparse.ArgumentParser(description="flow cache reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    load = commands.add_parser("load", help="fill one slice with random keys")
    load.add_argument("--seed", type=int, default=1)
    load.add_argument("--ways", type=int, default=WAYS, choices=(3, 4, 5))
    arguments = parser.parse_args(argv)

    first_loss, losses, stored, capacity, offered = fill_load(arguments.seed, arguments.ways)
    if first_loss is None:
        print(f"load_at_first_loss none (no loss in {offered} inserts)")
    else:
        print(f"load_at_first_loss {first_loss:.4f}")
    print(f"inserts {offered}")
    print(f"entries_stored {stored} of {capacity} plus stash {STASH_SIZE}")
    print(f"entries_lost {losses}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
