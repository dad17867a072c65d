"""Entry layout and parity tests."""

import random

from aclmodel.entry import (Entry, entry_from_staging, pack, parity_of, parity_ok,
                            staging_words, unpack)


def random_entry(rng):
    return Entry(rng.getrandbits(320), rng.getrandbits(32), rng.getrandbits(12),
                 rng.getrandbits(2), rng.getrandbits(9), bool(rng.getrandbits(1)))


def test_field_positions():
    word = pack(Entry(key=1 << 319, action=1, priority=0x800, group=2, counter=0x100, valid=True))
    assert (word >> 319) & 1
    assert (word >> 320) & 0xFFFFFFFF == 1
    assert (word >> 352) & 0xFFF == 0x800
    assert (word >> 364) & 0x3 == 2
    assert (word >> 366) & 0x1FF == 0x100
    assert (word >> 375) & 1 == 1


def test_round_trip():
    rng = random.Random(11)
    for _ in range(200):
        entry = random_entry(rng)
        word = pack(entry)
        assert word < 1 << 384
        assert unpack(word) == entry
        assert parity_ok(word)
        assert entry_from_staging(staging_words(entry)) == entry


def test_parity_is_even_per_group():
    rng = random.Random(12)
    for _ in range(100):
        word = pack(random_entry(rng))
        for i in range(8):
            data = (word >> (47 * i)) & ((1 << 47) - 1)
            parity = (word >> (376 + i)) & 1
            assert (data.bit_count() + parity) % 2 == 0


def test_empty_entry_is_all_zero():
    assert pack(Entry()) == 0
    assert parity_ok(0)


def test_single_bit_errors_are_caught_by_their_group():
    word = pack(Entry(key=0x1234, action=5, valid=True))
    for bit in range(384):
        bad = word ^ (1 << bit)
        assert not parity_ok(bad)
        expected_group = bit // 47 if bit < 376 else bit - 376
        difference = parity_of(bad & ((1 << 376) - 1)) ^ ((bad >> 376) & 0xFF)
        assert difference == 1 << expected_group


def test_parity_invert_flips_bit_zero():
    entry = Entry(key=99, valid=True)
    assert pack(entry, parity_invert=True) == pack(entry) ^ (1 << 376)
    assert not parity_ok(pack(entry, parity_invert=True))
