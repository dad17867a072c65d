"""One tuple slice."""

from dataclasses import dataclass

from . import NUM_GROUPS
from .entry import KEY_MASK, parity_ok, unpack
from .hashing import h1, h2

BUCKETS = 256
WAYS = 4
DISPLACEMENT_WORDS = 64
CANDIDATE_BITS = 54
FLAG_LSB = NUM_GROUPS * CANDIDATE_BITS
OUT_CAND_BITS = FLAG_LSB + WAYS

KIND_ENTRY = 0
KIND_MASK = 1
KIND_DISPLACEMENT = 2
KIND_RESERVED = 3


@dataclass(frozen=True)
class Candidate:
    hit: bool = False
    priority: int = 0
    action: int = 0
    counter: int = 0

    def pack(self):
        if not self.hit:
            return 0
        return (1 << 53) | (self.priority << 41) | (self.action << 9) | self.counter


def unpack_candidate(bits):
    return Candidate(
        hit=bool((bits >> 53) & 1),
        priority=(bits >> 41) & 0xFFF,
        action=(bits >> 9) & 0xFFFFFFFF,
        counter=bits & 0x1FF,
    )


def pack_out_cand(candidates, flags):
    value = flags << FLAG_LSB
    for g, candidate in enumerate(candidates):
        value |= candidate.pack() << (CANDIDATE_BITS * g)
    return value


def unpack_out_cand(value):
    field = (1 << CANDIDATE_BITS) - 1
    candidates = [unpack_candidate((value >> (CANDIDATE_BITS * g)) & field)
                  for g in range(NUM_GROUPS)]
    return candidates, (value >> FLAG_LSB) & 0xF


class Slice:
    def __init__(self):
        self.mask = 0
        self.displacement = [0] * BUCKETS
        self.table = [[0] * WAYS for _ in range(BUCKETS)]

    # write port, as the spine drives in_wr_*
    def write(self, kind, row, way, data, ext=0):
        if kind == KIND_ENTRY:
            self.table[row & 0xFF][way & 0x3] = (data & KEY_MASK) | (ext << 320)
        elif kind == KIND_MASK:
            self.mask = data & KEY_MASK
        elif kind == KIND_DISPLACEMENT:
            self.write_displacement(row & 0x3F, data & 0xFFFFFFFF)

    def write_mask(self, mask):
        self.write(KIND_MASK, 0, 0, mask)

    def write_displacement(self, index, word):
        for i in range(4):
            self.displacement[4 * index + i] = (word >> (8 * i)) & 0xFF

    def write_entry(self, bucket, way, word):
        self.write(KIND_ENTRY, bucket, way, word & KEY_MASK, word >> 320)

    def displacement_word(self, index):
        return sum(self.displacement[4 * index + i] << (8 * i) for i in range(4))

    def bucket_of(self, key):
        masked = key & self.mask
        return h1(masked) ^ self.displacement[h2(masked)]

    def lookup_fields(self, key):
        """Return the four group candidates and the parity-fail flags."""
        masked = key & self.mask
        row = self.table[h1(masked) ^ self.displacement[h2(masked)]]
        candidates = [Candidate() for _ in range(NUM_GROUPS)]
        flags = 0
        for way, word in enumerate(row):
            good = parity_ok(word)
            if not good:
                flags |= 1 << way
            entry = unpack(word)
            if not (good and entry.valid and entry.key == masked):
                continue
            best = candidates[entry.group]
            # strict compare keeps the lowest way on a priority tie
            if not best.hit or entry.priority > best.priority:
                candidates[entry.group] = Candidate(True, entry.priority, entry.action, entry.counter)
        return candidates, flags

    def lookup(self, key):
        """Return out_cand (220 bits) for a key."""
        return pack_out_cand(*self.lookup_fields(key))

    def flip_bit(self, bucket, way, bit):
        self.table[bucket][way] ^= 1 << bit

