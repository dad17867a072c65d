"""Entry words and parity."""

from dataclasses import dataclass

KEY_BITS = 320
PARITY_LSB = 376
PARITY_GROUP_BITS = 47
PARITY_BITS = 8

KEY_MASK = (1 << KEY_BITS) - 1


@dataclass(frozen=True)
class Entry:
    key: int = 0
    action: int = 0
    priority: int = 0
    group: int = 0
    counter: int = 0
    valid: bool = False

    def fields(self):
        """Return entry bits 375:0."""
        word = self.key & KEY_MASK
        word |= (self.action & 0xFFFFFFFF) << 320
        word |= (self.priority & 0xFFF) << 352
        word |= (self.group & 0x3) << 364
        word |= (self.counter & 0x1FF) << 366
        word |= int(bool(self.valid)) << 375
        return word


def parity_of(word):
    """Return the 8 even-parity bits over entry bits 375:0."""
    group_mask = (1 << PARITY_GROUP_BITS) - 1
    parity = 0
    for i in range(PARITY_BITS):
        chunk = (word >> (PARITY_GROUP_BITS * i)) & group_mask
        parity |= (chunk.bit_count() & 1) << i
    return parity


def pack(entry, parity_invert=False):
    word = entry.fields()
    parity = parity_of(word) ^ int(bool(parity_invert))
    return word | (parity << PARITY_LSB)


def parity_ok(word):
    data = word & ((1 << PARITY_LSB) - 1)
    return parity_of(data) == (word >> PARITY_LSB) & 0xFF


def unpack(word):
    return Entry(
        key=word & KEY_MASK,
        action=(word >> 320) & 0xFFFFFFFF,
        priority=(word >> 352) & 0xFFF,
        group=(word >> 364) & 0x3,
        counter=(word >> 366) & 0x1FF,
        valid=bool((word >> 375) & 1),
    )


def split_words(word, count, width=32):
    mask = (1 << width) - 1
    return [(word >> (width * i)) & mask for i in range(count)]


def join_words(words, width=32):
    value = 0
    for i, word in enumerate(words):
        value |= (word & ((1 << width) - 1)) << (width * i)
    return value


def staging_words(entry):
    """Return ENTRY_0..ENTRY_11 as software writes them."""
    words = split_words(entry.key & KEY_MASK, 10)
    words.append(entry.action & 0xFFFFFFFF)
    words.append((entry.priority & 0xFFF)
                 | (entry.group & 0x3) << 12
                 | (entry.counter & 0x1FF) << 14
                 | int(bool(entry.valid)) << 23)
    return words


def entry_from_staging(words):
    last = words[11]
    return Entry(
        key=join_words(words[:10]),
        action=words[10],
        priority=last & 0xFFF,
        group=(last >> 12) & 0x3,
        counter=(last >> 14) & 0x1FF,
        valid=bool((last >> 23) & 1),
    )
