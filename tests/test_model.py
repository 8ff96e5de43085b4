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
