"""Counter word tests."""

from aclmodel.counters import Counters, counter_macro, counter_word, split_counter


def test_layout():
    assert counter_word(1, 0) == 1 << 40
    assert split_counter((5 << 40) | 77) == (5, 77)


def test_packet_field_wraps_alone():
    counters = Counters()
    counters.words[1][9] = counter_word((1 << 24) - 1, 10)
    counters.count(1, 9, 100)
    assert split_counter(counters.read(1, 9)) == (0, 110)


def test_byte_field_wraps_without_carry():
    counters = Counters()
    counters.words[2][511] = counter_word(7, (1 << 40) - 10)
    counters.count(2, 511, 0xFFFF)
    assert split_counter(counters.read(2, 511)) == (8, 0xFFFF - 10)


def test_read_clear():
    counters = Counters()
    counters.count(0, 0, 64)
    assert counters.read_clear(0, 0) == counter_word(1, 64)
    assert counters.read(0, 0) == 0


def test_macro_mapping():
    assert counter_macro(0, 0) == (0, 0)
    assert counter_macro(3, 511) == (15, 127)
    assert counter_macro(2, 130) == (9, 2)
