"""Hash tests."""

import random

from aclmodel.hashing import h1, h2, row_vectors, splitmix64

ALL_ONES = (1 << 320) - 1
PATTERN = int("0123456789abcdef" * 5, 16)


def reference_outputs(count):
    # Recompute splitmix64 one bit at a time, with ripple adders and shift-add multiplies.
    def add(a, b):
        total, carry = 0, 0
        for bit in range(64):
            x, y = (a >> bit) & 1, (b >> bit) & 1
            total |= (x ^ y ^ carry) << bit
            carry = (x & y) | (carry & (x ^ y))
        return total

    def multiply(a, b):
        product = 0
        for bit in range(64):
            if (b >> bit) & 1:
                product = add(product, (a << bit) & ((1 << 64) - 1))
        return product

    state, outputs = 0, []
    for _ in range(count):
        state = add(state, 0x9E3779B97F4A7C15)
        z = multiply(state ^ (state >> 30), 0xBF58476D1CE4E5B9)
        z = multiply(z ^ (z >> 27), 0x94D049BB133111EB)
        outputs.append(z ^ (z >> 31))
    return outputs


def reference_hash(masked_key, h, outputs):
    value = 0
    for i in range(8):
        bit = 0
        for b in range(320):
            row_bit = (outputs[40 * h + 5 * i + b // 64] >> (b % 64)) & 1
            bit ^= ((masked_key >> b) & 1) & row_bit
        value |= bit << i
    return value


def test_generator_known_outputs():
    outputs = splitmix64(3)
    assert outputs == [0xE220A8397B1DCDAF, 0x6E789E6AA1B965F4, 0x06C45D188009454F]


def test_generator_matches_bitwise():
    assert splitmix64(80) == reference_outputs(80)


def test_row_vector_known_words():
    rows = row_vectors()
    assert rows[0][0] & ((1 << 64) - 1) == 0xE220A8397B1DCDAF
    assert (rows[0][0] >> 64) & ((1 << 64) - 1) == 0x6E789E6AA1B965F4
    assert rows[0][1] & ((1 << 64) - 1) == 0x53CB9F0C747EA2EA
    assert (rows[0][7] >> 256) == 0x4FA9FA7324851729
    assert rows[1][0] & ((1 << 64) - 1) == 0x84EB4454A792922A
    assert (rows[1][7] >> 256) == 0x6A27FF807441BCD2


def test_known_hash_values():
    assert (h1(1), h2(1)) == (0xFD, 0xBE)
    assert (h1(1 << 319), h2(1 << 319)) == (0x7E, 0x6D)
    assert (h1(ALL_ONES), h2(ALL_ONES)) == (0x69, 0xF2)
    assert (h1(PATTERN), h2(PATTERN)) == (0x54, 0x37)
    low = PATTERN & ((1 << 160) - 1)
    assert (h1(low), h2(low)) == (0x29, 0xAE)


def test_hash_matches_bitwise():
    outputs = reference_outputs(80)
    rng = random.Random(7)
    keys = [0, 1, ALL_ONES, PATTERN] + [rng.getrandbits(320) for _ in range(40)]
    for key in keys:
        assert h1(key) == reference_hash(key, 0, outputs)
        assert h2(key) == reference_hash(key, 1, outputs)
    print(f"checked {len(keys)} keys bit by bit")


def test_hash_is_linear():
    rng = random.Random(3)
    for _ in range(100):
        a, b = rng.getrandbits(320), rng.getrandbits(320)
        assert h1(a ^ b) == h1(a) ^ h1(b)
        assert h2(a ^ b) == h2(a) ^ h2(b)
    assert h1(0) == 0 and h2(0) == 0
