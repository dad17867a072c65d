"""Top level: slices, reduction, merge and counters."""

from dataclasses import dataclass, field

from . import DEFAULT_NUM_SLICES, LEGAL_NUM_SLICES, NUM_GROUPS
from .counters import Counters
from .entry import KEY_MASK, pack
from .slice import KIND_DISPLACEMENT, KIND_ENTRY, KIND_MASK, Slice, unpack_out_cand


@dataclass(frozen=True)
class Winner:
    slice: int
    priority: int
    action: int
    counter: int


@dataclass(frozen=True)
class Result:
    valid: bool = False
    action: int = 0
    hit: int = 0
    tag: int = 0
    error: bool = False
    winners: tuple = field(default=(None,) * NUM_GROUPS, compare=False)
    parity_slices: int = field(default=0, compare=False)

    def packed(self):
        """Return {tag, valid, error, hit, action} as one 102-bit word."""
        return (self.tag << 70) | (int(self.valid) << 69) | (int(self.error) << 68) \
            | (self.hit << 64) | self.action


def reduce_groups(slice_candidates):
    """Return the per-group winner over slices, lowest slice index on a tie."""
    winners = [None] * NUM_GROUPS
    for index, candidates in enumerate(slice_candidates):
        for g, candidate in enumerate(candidates):
            if not candidate.hit:
                continue
            if winners[g] is None or candidate.priority > winners[g].priority:
                winners[g] = Winner(index, candidate.priority, candidate.action, candidate.counter)
    return winners


# Group 3 leads the merge, then groups 0 to 2
MERGE_ORDER = (3, 0, 1, 2)


def merge_actions(winners):
    """Return res_action: first and second hitting group in the order 3, 0, 1, 2."""
    lanes = [winners[g].action for g in MERGE_ORDER if winners[g] is not None][:2]
    lanes += [0] * (2 - len(lanes))
    return lanes[0] | (lanes[1] << 32)


class Top:
    def __init__(self, num_slices=DEFAULT_NUM_SLICES):
        if num_slices not in LEGAL_NUM_SLICES:
            raise ValueError(f"NUM_SLICES must be one of {LEGAL_NUM_SLICES}")
        self.num_slices = num_slices
        self.slices = [Slice() for _ in range(num_slices)]
        self.counters = Counters()

    # management writes, as they reach the stage-1 slot
    def write_mask(self, slice_index, mask):
        self._write(slice_index, KIND_MASK, 0, 0, mask & KEY_MASK, 0)

    def write_displacement(self, slice_index, index, word):
        self._write(slice_index, KIND_DISPLACEMENT, index & 0x3F, 0, word & 0xFFFFFFFF, 0)

    def write_entry(self, slice_index, bucket, way, entry, parity_invert=False):
        word = pack(entry, parity_invert)
        self._write(slice_index, KIND_ENTRY, bucket, way, word & KEY_MASK, word >> 320)

    def _write(self, slice_index, kind, row, way, data, ext):
        # slice numbers beyond NUM_SLICES decode to no write enable
        if slice_index < self.num_slices:
            self.slices[slice_index].write(kind, row, way, data, ext)

    # one key
    def lookup(self, key, meta=0):
        outputs = [s.lookup(key & KEY_MASK) for s in self.slices]
        decoded = [unpack_out_cand(value) for value in outputs]
        winners = reduce_groups([candidates for candidates, _ in decoded])
        parity_slices = sum(1 << k for k, (_, flags) in enumerate(decoded) if flags)
        hit = sum(1 << g for g, w in enumerate(winners) if w is not None)

        length = meta & 0xFFFF
        for g, w in enumerate(winners):
            if w is not None:
                self.counters.count(g, w.counter, length)

        return Result(
            valid=True,
            action=merge_actions(winners),
            hit=hit,
            tag=(meta >> 16) & 0xFFFFFFFF,
            error=parity_slices != 0,
            winners=tuple(winners),
            parity_slices=parity_slices,
        )

