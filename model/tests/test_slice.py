"""Slice lookup tests."""

import random

from aclmodel.entry import Entry, pack
from aclmodel.hashing import h1, h2
from aclmodel.slice import (KIND_DISPLACEMENT, KIND_RESERVED, OUT_CAND_BITS, Candidate, Slice,
                            unpack_out_cand)

ALL_ONES = (1 << 320) - 1


def loaded_slice(mask=ALL_ONES):
    unit = Slice()
    unit.write_mask(mask)
    return unit


def put(unit, key, way, **fields):
    bucket = unit.bucket_of(key)
    entry = Entry(key=key & unit.mask, valid=True, **fields)
    unit.write_entry(bucket, way, pack(entry))
    return bucket


def test_hit_fields_and_miss():
    unit = loaded_slice()
    put(unit, 0xABC, 2, action=0xDEADBEEF, priority=17, group=1, counter=300)
    value = unit.lookup(0xABC)
    assert value < 1 << OUT_CAND_BITS
    candidates, flags = unpack_out_cand(value)
    assert candidates[1] == Candidate(True, 17, 0xDEADBEEF, 300)
    assert candidates[0] == candidates[2] == candidates[3] == Candidate()
    assert flags == 0
    assert unit.lookup(0xABD) == 0


def test_mask_applies_to_key():
    mask = ALL_ONES ^ 0xFF
    unit = loaded_slice(mask)
    put(unit, 0x1200, 0, action=1)
    assert unpack_out_cand(unit.lookup(0x12FF))[0][0].hit
    assert not unpack_out_cand(unit.lookup(0x13FF))[0][0].hit


def test_invalid_way_never_hits():
    unit = loaded_slice()
    bucket = unit.bucket_of(5)
    unit.write_entry(bucket, 0, pack(Entry(key=5, action=3, valid=False)))
    assert unit.lookup(5) == 0


def test_highest_priority_then_lowest_way():
    unit = loaded_slice()
    put(unit, 77, 0, action=10, priority=5, group=2)
    put(unit, 77, 1, action=11, priority=9, group=2)
    put(unit, 77, 2, action=12, priority=9, group=2)
    put(unit, 77, 3, action=13, priority=9, group=3)
    candidates, _ = unpack_out_cand(unit.lookup(77))
    assert candidates[2].action == 11
    assert candidates[3].action == 13
    print("ways 1 and 2 tie at priority 9, way 1 wins")


def test_priority_zero_hit_is_a_hit():
    unit = loaded_slice()
    put(unit, 8, 3, action=0, priority=0, group=0, counter=0)
    candidates, _ = unpack_out_cand(unit.lookup(8))
    assert candidates[0].hit


def test_bad_parity_flags_every_way_and_never_hits():
    unit = loaded_slice()
    bucket = put(unit, 40, 1, action=4)
    put(unit, 40, 2, action=5)
    unit.flip_bit(bucket, 1, 330)
    unit.write_entry(bucket, 3, pack(Entry(key=1, valid=False), parity_invert=True))
    candidates, flags = unpack_out_cand(unit.lookup(40))
    assert flags == 0b1010
    assert candidates[0].action == 5


def test_displacement_word_layout():
    unit = loaded_slice()
    unit.write(KIND_DISPLACEMENT, 0xC5, 0, 0x44332211)
    assert unit.displacement[20:24] == [0x11, 0x22, 0x33, 0x44]
    assert unit.displacement_word(5) == 0x44332211


def test_bucket_uses_displacement_of_h2():
    unit = loaded_slice()
    key = 0x5A5A
    unit.displacement[h2(key)] = 0x3C
    assert unit.bucket_of(key) == h1(key) ^ 0x3C
    put(unit, key, 0, action=6)
    assert unpack_out_cand(unit.lookup(key))[0][0].action == 6


def test_reserved_kind_has_no_effect():
    unit = loaded_slice()
    before = (unit.mask, list(unit.displacement), [list(row) for row in unit.table])
    unit.write(KIND_RESERVED, 1, 1, 123, 456)
    assert (unit.mask, unit.displacement, unit.table) == (before[0], before[1], before[2])


def test_random_buckets_against_brute_force():
    rng = random.Random(5)
    unit = loaded_slice(rng.getrandbits(320))
    keys = [rng.getrandbits(320) for _ in range(300)]
    for key in keys:
        bucket = unit.bucket_of(key)
        way = rng.randrange(4)
        unit.write_entry(bucket, way, pack(Entry(key & unit.mask, rng.getrandbits(32),
                                                 rng.getrandbits(12), rng.getrandbits(2),
                                                 rng.getrandbits(9), True)))
    for key in keys:
        bucket = unit.bucket_of(key)
        expected = [Candidate() for _ in range(4)]
        for way in range(4):
            word = unit.table[bucket][way]
            key_field = word & ALL_ONES
            group = (word >> 364) & 3
            priority = (word >> 352) & 0xFFF
            if key_field == key & unit.mask and (word >> 375) & 1:
                if not expected[group].hit or priority > expected[group].priority:
                    expected[group] = Candidate(True, priority, (word >> 320) & 0xFFFFFFFF,
                                                (word >> 366) & 0x1FF)
        assert unpack_out_cand(unit.lookup(key))[0] == expected
