"""Reduction, merge and counter update tests."""

import itertools

import pytest

from aclmodel.entry import Entry
from aclmodel.top import Top, Winner, merge_actions

ALL_ONES = (1 << 320) - 1


def top_with_masks(num_slices=8):
    top = Top(num_slices)
    for k in range(num_slices):
        top.write_mask(k, ALL_ONES)
    return top


def put(top, k, key, way, **fields):
    bucket = top.slices[k].bucket_of(key)
    top.write_entry(k, bucket, way, Entry(key=key, valid=True, **fields))


def test_illegal_size_rejected():
    with pytest.raises(ValueError):
        Top(5)


def test_highest_priority_across_slices():
    top = top_with_masks()
    put(top, 1, 9, 0, action=0x11, priority=3, group=0)
    put(top, 6, 9, 0, action=0x66, priority=4, group=0)
    result = top.lookup(9, 0)
    assert result.action == 0x66 and result.winners[0].slice == 6


def test_tie_goes_to_lowest_slice():
    top = top_with_masks()
    for k in (7, 3, 5):
        put(top, k, 9, 0, action=0x10 + k, priority=100, group=1)
    result = top.lookup(9, 0)
    assert result.winners[1].slice == 3
    assert result.action == 0x13
    print("slices 3, 5 and 7 tie, slice 3 wins")


@pytest.mark.parametrize("num_slices", [4, 6, 8])
def test_every_slice_count(num_slices):
    top = top_with_masks(num_slices)
    put(top, num_slices - 1, 21, 2, action=0xAB, priority=1, group=3)
    assert top.lookup(21, 0).hit == 0b1000
    if num_slices < 8:
        top.write_mask(num_slices, 0)
        top.write_entry(num_slices, 0, 0, Entry(key=0, valid=True, group=0))
        assert top.lookup(0, 0).hit == 0


def test_merge_lanes_every_hit_pattern():
    for pattern in range(16):
        top = top_with_masks()
        for g in range(4):
            if pattern >> g & 1:
                put(top, g, 33, g, action=0x100 + g, group=g)
        result = top.lookup(33, 0)
        groups = [g for g in (3, 0, 1, 2) if pattern >> g & 1]
        lanes = [0x100 + g for g in groups][:2] + [0, 0]
        assert result.hit == pattern
        assert result.action == lanes[0] | lanes[1] << 32


@pytest.mark.parametrize("pattern, low, high", [
    (0b1010, 3, 1),
    (0b0011, 0, 1),
    (0b1111, 3, 0),
    (0b1000, 3, None),
    (0b0110, 1, 2),
])
def test_group_3_leads_the_merge(pattern, low, high):
    winners = [Winner(0, 0, 0xA0 + g, 0) if pattern >> g & 1 else None for g in range(4)]
    expected = 0xA0 + low
    if high is not None:
        expected |= (0xA0 + high) << 32
    assert merge_actions(winners) == expected


def test_result_fields_and_error():
    top = top_with_masks()
    put(top, 2, 55, 0, action=7, group=2)
    bucket = top.slices[4].bucket_of(55)
    top.slices[4].flip_bit(bucket, 3, 0)
    result = top.lookup(55, (0xCAFEF00D << 16) | 1500)
    assert (result.valid, result.hit, result.action, result.tag) == (True, 0b0100, 7, 0xCAFEF00D)
    assert result.error and result.parity_slices == 0b10000
    assert result.packed() >> 70 == 0xCAFEF00D


def test_counters_follow_winners():
    top = top_with_masks()
    put(top, 0, 70, 0, action=1, priority=1, group=0, counter=12)
    put(top, 1, 70, 0, action=2, priority=2, group=0, counter=13)
    put(top, 2, 70, 0, action=3, group=3, counter=12)
    for length in (64, 1500, 9000):
        top.lookup(70, length)
    assert top.counters.read(0, 13) == (3 << 40) | 10564
    assert top.counters.read(0, 12) == 0
    assert top.counters.read(3, 12) == (3 << 40) | 10564


def test_empty_bucket_of_other_slices_never_hits():
    top = Top(8)
    for k in range(1, 8):
        top.write_mask(k, 0)
        top.write_displacement(k, 0, 0)
        for way in range(4):
            top.write_entry(k, 0, way, Entry())
    for key in itertools.islice(itertools.count(1, 7919), 50):
        result = top.lookup(key, 0)
        assert result.hit == 0 and not result.error
