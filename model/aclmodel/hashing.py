"""Bucket hashes."""

from functools import lru_cache

WORD_MASK = (1 << 64) - 1
GOLDEN_GAMMA = 0x9E3779B97F4A7C15
ROW_COUNT = 8
WORDS_PER_ROW = 5


def splitmix64(count, state=0):
    outputs = []
    for _ in range(count):
        state = (state + GOLDEN_GAMMA) & WORD_MASK
        z = state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & WORD_MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & WORD_MASK
        outputs.append(z ^ (z >> 31))
    return outputs


@lru_cache(maxsize=1)
def row_vectors():
    """Return R[h][i] as 320-bit integers, h = 0 for h1 and 1 for h2."""
    outputs = splitmix64(2 * ROW_COUNT * WORDS_PER_ROW)
    rows = []
    for h in range(2):
        rows.append(tuple(
            sum(outputs[40 * h + 5 * i + w] << (64 * w) for w in range(WORDS_PER_ROW))
            for i in range(ROW_COUNT)))
    return tuple(rows)


def hash_value(masked_key, h):
    value = 0
    for i, row in enumerate(row_vectors()[h]):
        value |= ((masked_key & row).bit_count() & 1) << i
    return value


def h1(masked_key):
    return hash_value(masked_key, 0)


def h2(masked_key):
    return hash_value(masked_key, 1)
