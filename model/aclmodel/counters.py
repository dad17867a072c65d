"""Packet and byte counters."""

from . import NUM_GROUPS

COUNTERS_PER_GROUP = 512
PACKET_BITS = 24
BYTE_BITS = 40
PACKET_MASK = (1 << PACKET_BITS) - 1
BYTE_MASK = (1 << BYTE_BITS) - 1


def counter_word(packets, octets):
    return ((packets & PACKET_MASK) << BYTE_BITS) | (octets & BYTE_MASK)


def split_counter(word):
    return word >> BYTE_BITS, word & BYTE_MASK


def counter_macro(group, index):
    """Return (macro, row) of a counter."""
    return 4 * group + (index >> 7), index & 0x7F


class Counters:
    def __init__(self):
        self.words = [[0] * COUNTERS_PER_GROUP for _ in range(NUM_GROUPS)]

    def count(self, group, index, length):
        packets, octets = split_counter(self.words[group][index])
        self.words[group][index] = counter_word(packets + 1, octets + (length & 0xFFFF))

    def read(self, group, index):
        return self.words[group][index]

    def read_clear(self, group, index):
        value = self.words[group][index]
        self.words[group][index] = 0
        return value
