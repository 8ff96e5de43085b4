import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import flc_model as model  # noqa: E402


def same_index_key(value):
    # 0xFF is the only nonzero byte that every rotation leaves alone, so
    # 0xFF in bytes j and j+8 cancels in every way; each bit of value
    # picks one such pair and the key indexes like key 0
    key = 0
    for pair in range(5):
        if value >> pair & 1:
            key |= (0xFF << (8 * pair)) | (0xFF << (8 * (pair + 8)))
    return key


# hashes worked by hand from the formula

def test_slice_hash():
    assert model.slice_of(0x01) == 1
    assert model.slice_of(0x100) == 1
    assert model.slice_of(0x81 << 24) == 1
    assert model.slice_of((0x81 << 24) | (0x01 << 8) | 0x01) == 1
    assert model.slice_of(0x5 << 72) == 5
    assert model.slice_of(0x7 << 40) == 7
    assert model.slice_of(0x01 << 96) == 0


def test_way_index_byte_zero():
    assert [model.way_index(0x01, way) for way in range(5)] == [0x01, 0x5B, 0xA4, 0xC2, 0x3D]


def test_way_index_byte_one():
    assert [model.way_index(0x100, way) for way in range(4)] == [0x02, 0x52, 0x85, 0x43]


def test_way_index_byte_three():
    key = 0x81 << 24
    assert [model.way_index(key, way) for way in range(4)] == [0x0C, 0x59, 0x65, 0xF3]


def test_way_index_combined_and_top_byte():
    assert model.way_index((0x81 << 24) | (0x01 << 8) | 0x01, 1) == 0x50
    assert model.way_index(0x01 << 96, 1) == 0x1A


def test_entry_format():
    word = model.pack_word(0x123456789, 0xBEEF, 5, spare=0xA)
    assert word >> 124 == 0xA
    assert (word >> 121) & 0x7 == 5
    assert (word >> 120) & 1 == 1
    assert (word >> 104) & 0xFFFF == 0xBEEF
    assert word & ((1 << 104) - 1) == 0x123456789


# insert engine

def test_lowest_invalid_way_and_presence_check():
    cache = model.Slice()
    keys = [same_index_key(value) for value in range(1, 5)]
    for number, key in enumerate(keys):
        cache.insert(key, number)
    for way, key in enumerate(keys):
        assert model.word_key(cache.table[way][model.WAY_CONSTANTS[way]]) == key
    cache.insert(keys[2], 0x77)
    assert cache.lookup(keys[2]) == 0x77
    assert cache.count(keys[2]) == 1
    assert cache.victims == []


def test_displacement_chain_with_equal_ages():
    cache = model.Slice()
    keys = [same_index_key(value) for value in range(1, 6)]
    for number, key in enumerate(keys):
        cache.insert(key, number)
    # ties go round the pointer and skip the way just left
    assert cache.victims == [0, 1, 2, 3, 0, 1, 2, 3]
    placed = [model.word_key(cache.table[way][model.WAY_CONSTANTS[way]]) for way in range(4)]
    assert placed == [keys[3], keys[4], keys[0], keys[1]]
    assert [model.word_key(word) for word in cache.stash] == [keys[2]]
    assert cache.pointer == 0
    assert all(cache.lookup(key) == number for number, key in enumerate(keys))


def test_victim_never_the_way_just_left():
    cache = model.Slice()
    cache.age_counter = 5
    resident = [same_index_key(value) for value in range(1, 5)]
    for way, (key, age) in enumerate(zip(resident, (0, 4, 3, 2))):
        cache.table[way][model.WAY_CONSTANTS[way]] = model.pack_word(key, way, age)
    incoming = same_index_key(9)
    cache.insert(incoming, 0x99)
    assert cache.victims == [0, 3, 2, 3, 2, 3, 2, 3]
    placed = [model.word_key(cache.table[way][model.WAY_CONSTANTS[way]]) for way in range(4)]
    assert placed == [incoming, resident[1], resident[2], resident[0]]
    assert [model.word_key(word) for word in cache.stash] == [resident[3]]


def test_move_keeps_word():
    cache = model.Slice()
    cache.age_counter = 3
    resident = [same_index_key(value) for value in range(1, 5)]
    for way, key in enumerate(resident):
        cache.table[way][model.WAY_CONSTANTS[way]] = model.pack_word(key, way, 1, spare=0x5)
    cache.insert(same_index_key(9), 0x99)
    for way in range(4):
        word = cache.table[way][model.WAY_CONSTANTS[way]]
        if model.word_key(word) == same_index_key(9):
            assert model.word_age(word) == 3 and model.word_spare(word) == 0
        else:
            assert model.word_age(word) == 1 and model.word_spare(word) == 0x5


def test_stash_fills_then_loses():
    cache = model.Slice()
    keys = [same_index_key(value) for value in range(1, 15)]
    for number, key in enumerate(keys[:12]):
        cache.insert(key, number)
    assert len(cache.stash) == 8
    assert cache.losses == 0
    assert all(cache.lookup(key) == number for number, key in enumerate(keys[:12]))
    cache.insert(keys[12], 12)
    assert cache.losses == 1
    assert len(cache.stash) == 8
    assert sum(cache.lookup(key) is not None for key in keys[:13]) == 12


def test_lookup_finds_moving_entry():
    cache = model.Slice()
    keys = [same_index_key(value) for value in range(1, 6)]
    for number, key in enumerate(keys[:4]):
        cache.insert(key, number)
    steps = cache.insert_steps(keys[4], 4)
    assert next(steps) == "read"
    assert next(steps) == "move"
    assert model.word_key(cache.moving) == keys[0]
    assert all(cache.lookup(key) == number for number, key in enumerate(keys))
    for _ in steps:
        assert all(cache.lookup(key) == number for number, key in enumerate(keys))


def test_age_counter_period():
    cache = model.Slice()
    generator = model.random.Random(3)
    for number in range(128):
        cache.insert(model.random_slice_key(generator), number)
    assert cache.age_counter == 1


# pending-miss table

def test_table_park_answer_fill():
    table = model.PendingMissTable(2)
    assert table.miss(10, 0xA) == ("allocate", 0)
    assert table.miss(11, 0xA) == ("park", 0)
    assert table.requests == [(0, 0xA)]
    assert table.answer(0, 0x55) == "answered"
    assert sorted(table.delivered) == [(10, 0x55), (11, 0x55)]
    assert table.miss(12, 0xA) == ("direct", 0)
    assert table.insert_done(0)
    assert table.miss(13, 0xA) == ("direct", 0)
    assert table.inserts == [(0, 0xA, 0x55)]


def test_table_full_takes_oldest_filled_then_stalls():
    table = model.PendingMissTable(2)
    table.miss(1, 0xA)
    table.miss(2, 0xB)
    assert table.miss(3, 0xC) is None
    table.answer(1, 0x2)
    table.answer(0, 0x1)
    table.insert_done(1)
    table.insert_done(0)
    assert table.miss(3, 0xC) == ("allocate", 1)
    assert table.miss(4, 0xD) == ("allocate", 0)
    assert table.miss(5, 0xE) is None


def test_flush_stale_answer_and_late_done():
    table = model.PendingMissTable(2)
    table.miss(1, 0xA)
    table.flush_mark()
    table.flush_free()
    assert table.state[0] == model.STALE
    assert table.miss(2, 0xA) == ("allocate", 1)
    assert table.answer(0, 0x7) == "stale"
    assert table.delivered == [(1, 0x7)]
    assert table.state[0] == model.FREE
    assert table.inserts == []
    table.miss(3, 0xB)
    assert not table.insert_done(0)
    assert table.state[0] == model.REQUESTED
    assert table.answer(1, 0x8) == "answered"
    assert table.answer(1, 0x8) == "dropped"
    assert table.dropped_answers == 1


def test_load_command_runs():
    first_loss, losses, stored, capacity, offered = model.fill_load(1)
    assert capacity == 1024
    assert first_loss is not None and 0.5 < first_loss < 1.0
    assert stored + losses == offered


# EPOCH register of the ECO revision

def epoch_at(value):
    """A handshake at rest with the core's epoch at value, reached by one write."""
    handshake = model.EpochHandshake()
    if value:
        assert handshake.write(value)
        handshake.settle()
    return handshake


def test_epoch_write_phases():
    handshake = epoch_at(1)
    assert handshake.write(2)
    seen = {}
    for phase in ("accepted", "seen", "drain", "taken", "acknowledged", "falling", "idle"):
        handshake.run_to(phase)
        seen[phase] = (handshake.read_epoch(), handshake.read_status() >> 3, handshake.epoch)
    # EPOCH keeps the old value until the core has taken the new one, and busy falls only after EPOCH shows it
    assert seen == {
        "accepted": (1, 1, 1),
        "seen": (1, 1, 1),
        "drain": (1, 1, 1),
        "taken": (1, 1, 2),
        "acknowledged": (2, 1, 2),
        "falling": (2, 1, 2),
        "idle": (2, 0, 2),
    }


def test_epoch_write_of_used_value_sweeps():
    handshake = epoch_at(1)
    assert handshake.write(0)
    handshake.run_to("sweep")
    handshake.settle()
    assert handshake.epoch == 0 and handshake.read_epoch() == 0
    assert handshake.used == {0}
    assert handshake.read_status() == 0x4


def test_epoch_write_ignored_while_busy_or_not_ready():
    handshake = epoch_at(0)
    assert handshake.write(3)
    assert not handshake.write(1)
    handshake.run_to("falling")
    assert not handshake.write(1)
    handshake.settle()
    handshake.assert_core_reset()
    handshake.fire("ring_ready")
    assert handshake.read_status() == 0
    assert not handshake.write(1)
    handshake.release_core_reset()
    handshake.settle()
    assert handshake.write(1)


# for a ring reset in each phase of a write of 2 at epoch 1 (or of 0, which sweeps): EPOCH and
# EPOCH_BUSY in the first flit after the reset, then the core's epoch and EPOCH once busy is clear
RING_RESET_OUTCOMES = [
    ("accepted", 2, (1, 0, 1)),
    ("seen", 2, (1, 1, 2)),
    ("drain", 2, (1, 1, 2)),
    ("taken", 2, (2, 0, 2)),
    ("sweep", 0, (0, 1, 0)),
    ("acknowledged", 2, (2, 0, 2)),
    ("falling", 2, (2, 0, 2)),
]


def test_ring_reset_in_each_phase():
    for phase, value, (first_epoch, first_busy, final) in RING_RESET_OUTCOMES:
        handshake = epoch_at(1)
        assert handshake.write(value)
        handshake.run_to(phase)
        handshake.assert_ring_reset()
        assert handshake.read_status() is None
        handshake.release_ring_reset()
        first = (handshake.read_epoch(), handshake.read_status() >> 3)
        assert first == (first_epoch, first_busy), phase
        if not first_busy:
            assert handshake.epoch == final, phase

        # a write in the first flit is taken only when EPOCH_BUSY is clear
        assert handshake.write(3) == (not first_busy), phase
        handshake.settle()
        wanted = final if first_busy else 3
        assert handshake.epoch == wanted and handshake.read_epoch() == wanted, phase
        assert handshake.read_status() == 0x4
        assert handshake.foreign_acks == 0


def test_core_takes_value_after_ring_reset_asserts():
    handshake = epoch_at(1)
    assert handshake.write(2)
    handshake.fire("core_request_sync")
    handshake.assert_ring_reset()
    handshake.fire("capture")
    handshake.release_ring_reset()
    assert (handshake.read_epoch(), handshake.read_status()) == (1, 0xC)
    handshake.settle()
    assert handshake.epoch == 2 and handshake.read_epoch() == 2
    assert handshake.read_status() == 0x4


def test_write_after_cut_change_waits_for_it():
    handshake = epoch_at(1)
    assert handshake.write(2)
    handshake.run_to("drain")
    handshake.assert_ring_reset()
    handshake.release_ring_reset()
    assert not handshake.write(3)
    handshake.fire("take")
    assert handshake.read_status() >> 3 == 1
    handshake.fire("ring_mirror")
    assert handshake.write(3)
    handshake.settle()
    assert handshake.epoch == 3 and handshake.read_epoch() == 3
    assert handshake.foreign_acks == 0


def test_core_reset_in_each_phase():
    for phase in ("accepted", "seen", "drain", "taken", "acknowledged", "falling"):
        handshake = epoch_at(1)
        assert handshake.write(2)
        handshake.run_to(phase)
        handshake.assert_core_reset()
        handshake.fire("ring_ready")
        assert (handshake.read_epoch(), handshake.read_status()) == (0, 0), phase
        handshake.release_core_reset()
        handshake.settle()
        assert handshake.epoch == 0 and handshake.read_epoch() == 0, phase
        assert handshake.read_status() == 0x4, phase


def test_epoch_handshake_every_order():
    # every order of the two domains' events, with writes of every value and both resets at any point
    start = model.EpochHandshake()
    seen = {start.key()}
    waiting = [start]
    while waiting:
        state = waiting.pop()
        assert state.foreign_acks == 0, "an acknowledge was taken for another write"
        if not state.in_reset and state.core_ready and state.ready_seen and not state.busy():
            assert state.read_epoch() == state.epoch and not state.changing, "EPOCH_BUSY clear with EPOCH behind"
        enabled = state.events()
        if not enabled:
            assert not state.busy() and not state.in_reset and state.core_ready, "stuck in phase " + state.phase
        following = []
        for event in enabled:
            following.append(state.copy())
            following[-1].fire(event)
        for value in range(4):
            written = state.copy()
            if written.write(value):
                following.append(written)
        if not state.in_reset:
            following.append(state.copy())
            following[-1].assert_ring_reset()
        if state.core_ready:
            following.append(state.copy())
            following[-1].assert_core_reset()
        for other in following:
            if other.key() not in seen:
                seen.add(other.key())
                waiting.append(other)
    assert len(seen) > 1000
