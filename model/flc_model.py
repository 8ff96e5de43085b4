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

        # the counter steps at the first write of every 128th insert, after this insert's first victim choice
        word = pack_word(key, cls, self.age_counter)
        self.insert_count += 1
        step_pending = self.insert_count % AGE_PERIOD == 0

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
                if step_pending:
                    self.age_counter = (self.age_counter + 1) % 8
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
            if step_pending:
                self.age_counter = (self.age_counter + 1) % 8
                step_pending = False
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


# EPOCH register of the ECO revision
# one event of one clock domain at a time, so that every order of events between the domains can be tried

class EpochHandshake:
    """The ring node's EPOCH and EPOCH_BUSY against the core's epoch change."""

    def __init__(self):
        # core domain
        self.epoch = 0
        self.used = {0}
        self.stage = "run"
        self.requested = 0
        self.changing = False
        self.ack = False
        self.core_ready = True
        self.request_seen = False

        # ring domain, with the mirror of the core's epoch and change level
        self.in_reset = False
        self.request = False
        self.value = 0
        self.ack_seen = False
        self.ready_seen = True
        self.mirror = (0, False)

        # whether the change, the acknowledge and its synchronized copy belong to the latest accepted write
        self.change_current = False
        self.ack_current = False
        self.ack_seen_current = False
        self.foreign_acks = 0

    def key(self):
        return tuple(sorted((name, frozenset(value) if isinstance(value, set) else value)
                            for name, value in vars(self).items()))

    def copy(self):
        other = EpochHandshake.__new__(EpochHandshake)
        other.__dict__.update(vars(self))
        other.used = set(self.used)
        return other

    # what a ring read returns, None while the node drops flits
    def busy(self):
        return self.request or ((self.ack_seen or self.mirror[1]) and self.ready_seen)

    def read_epoch(self):
        if self.in_reset:
            return None
        return self.mirror[0] if self.ready_seen else 0

    def read_status(self):
        if self.in_reset:
            return None
        return (int(self.busy()) << 3) | (int(self.ready_seen) << 2)

    @property
    def phase(self):
        if self.stage != "run":
            return self.stage
        if self.request:
            return "taken" if self.ack else "accepted"
        if self.ack:
            return "acknowledged"
        if self.ack_seen or self.mirror[1]:
            return "falling"
        return "idle"

    def write(self, value):
        """An EPOCH write flit; returns whether it was accepted."""
        if self.in_reset or not self.ready_seen or self.busy():
            return False
        self.request = True
        self.value = value & 0x3
        self.change_current = False
        self.ack_current = False
        self.ack_seen_current = False
        return True

    # the ring reset clears the request only, and leaves the value and the synchronizers from the core running
    def assert_ring_reset(self):
        self.in_reset = True
        self.request = False

    def release_ring_reset(self):
        """End the reset after its minimum length, which every synchronizer in both directions outlasts."""
        assert self.in_reset
        for event in ("core_request_sync", "drop_ack", "ring_ack_sync", "ring_mirror", "ring_ready"):
            if event in self.events():
                self.fire(event)
        self.fire("ring_release")

    def assert_core_reset(self):
        self.core_ready = False
        self.epoch = 0
        self.used = {0}
        self.stage = "run"
        self.changing = False
        self.ack = False
        self.request_seen = False
        self.change_current = False
        self.ack_current = False

    def release_core_reset(self):
        for event in ("ring_ready", "ring_mirror", "ring_ack_sync"):
            if event in self.events():
                self.fire(event)
        self.fire("core_release")

    # events that need no outside action, each enabled in some states only
    def events(self):
        enabled = []
        if self.core_ready and self.request_seen != self.request:
            enabled.append("core_request_sync")
        if self.core_ready and self.stage == "run" and self.request_seen and not self.ack:
            enabled.append("capture")
        if self.stage == "seen":
            enabled.append("stop")
        if self.stage == "drain":
            enabled.append("take")
        if self.stage == "sweep":
            enabled.append("sweep_end")
        if self.ack and not self.request_seen:
            enabled.append("drop_ack")
        if self.ack_seen != self.ack:
            enabled.append("ring_ack_sync")
        if self.mirror != (self.epoch, self.changing):
            enabled.append("ring_mirror")
        if self.ready_seen != self.core_ready:
            enabled.append("ring_ready")
        if not self.in_reset and self.request and self.ack_seen and self.mirror[0] == self.value:
            enabled.append("ring_ack")
        if self.in_reset and not self.request_seen and not self.ack and not self.ack_seen \
                and self.mirror == (self.epoch, self.changing) and self.ready_seen == self.core_ready:
            enabled.append("ring_release")
        if not self.core_ready and not self.ready_seen and not self.request and self.mirror == (0, False):
            enabled.append("core_release")
        return enabled

    def fire(self, event):
        assert event in self.events(), f"{event} is not enabled in phase {self.phase}"
        if event == "core_request_sync":
            self.request_seen = self.request
        elif event == "capture":
            self.requested = self.value
            self.changing = True
            self.stage = "seen"
            self.change_current = True
        elif event == "stop":
            self.stage = "drain"
        elif event == "take":
            self.epoch = self.requested
            if self.requested in self.used:
                self.stage = "sweep"
            else:
                self.used.add(self.requested)
                self.end_change()
        elif event == "sweep_end":
            self.used = {self.epoch}
            self.end_change()
        elif event == "drop_ack":
            self.ack = False
        elif event == "ring_ack_sync":
            self.ack_seen = self.ack
            self.ack_seen_current = self.ack_current
        elif event == "ring_mirror":
            self.mirror = (self.epoch, self.changing)
        elif event == "ring_ready":
            self.ready_seen = self.core_ready
            if not self.ready_seen:
                self.request = False
                self.value = 0
        elif event == "ring_ack":
            self.request = False
            if not self.ack_seen_current:
                self.foreign_acks += 1
        elif event == "ring_release":
            self.in_reset = False
        elif event == "core_release":
            self.core_ready = True

    # the acknowledge rises only while the request is still seen
    def end_change(self):
        self.changing = False
        self.stage = "run"
        if self.request_seen:
            self.ack = True
            self.ack_current = self.change_current

    def step(self):
        """Fire the first enabled event in the order of the handshake, or return None."""
        order = ("core_request_sync", "capture", "stop", "take", "sweep_end", "ring_mirror", "ring_ack_sync",
                 "ring_ack", "drop_ack", "ring_ready", "ring_release", "core_release")
        enabled = self.events()
        for event in order:
            if event in enabled:
                self.fire(event)
                return event
        return None

    def run_to(self, phase):
        while self.phase != phase:
            if self.step() is None:
                raise AssertionError(f"phase {phase} not reached, stopped in {self.phase}")

    def settle(self):
        while self.step() is not None:
            pass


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
