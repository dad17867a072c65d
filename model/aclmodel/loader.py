"""Rule loader: displacement table and placement."""

import argparse
import random
import sys
from dataclasses import dataclass, field

from .entry import Entry, KEY_MASK
from .hashing import h1, h2
from .slice import BUCKETS, DISPLACEMENT_WORDS, WAYS

RULES_PER_SLICE = BUCKETS * WAYS


@dataclass(frozen=True)
class Rule:
    key: int
    action: int = 0
    priority: int = 0
    group: int = 0
    counter: int = 0

    def entry(self, mask):
        return Entry(self.key & mask, self.action, self.priority, self.group, self.counter, True)


@dataclass
class Placement:
    mask: int
    displacement: list = field(default_factory=lambda: [0] * BUCKETS)
    slots: dict = field(default_factory=dict)
    unplaced: list = field(default_factory=list)

    @property
    def placed(self):
        return len(self.slots)

    def rate(self, total):
        return self.placed / total if total else 1.0

    def displacement_words(self):
        return [sum(self.displacement[4 * n + i] << (8 * i) for i in range(4))
                for n in range(DISPLACEMENT_WORDS)]


def place(rules, mask, use_displacement=True):
    """Choose D and a (bucket, way) for each rule; slots maps (bucket, way) to a rule index."""
    if len(rules) > RULES_PER_SLICE:
        raise ValueError(f"at most {RULES_PER_SLICE} rules fit a slice")
    placement = Placement(mask & KEY_MASK)
    free = [WAYS] * BUCKETS
    hashes = [(h1(r.key & mask), h2(r.key & mask)) for r in rules]

    if not use_displacement:
        for index, (row, _) in enumerate(hashes):
            if free[row]:
                placement.slots[(row, WAYS - free[row])] = index
                free[row] -= 1
            else:
                placement.unplaced.append(index)
        return placement

    # group rules by h2, largest group first, lower h2 first on equal size
    groups = {}
    for index, (_, second) in enumerate(hashes):
        groups.setdefault(second, []).append(index)
    order = sorted(groups, key=lambda second: (-len(groups[second]), second))

    for second in order:
        members = groups[second]
        need = {}
        for index in members:
            need[hashes[index][0]] = need.get(hashes[index][0], 0) + 1
        chosen = None
        for value in range(BUCKETS):
            if all(free[row ^ value] >= count for row, count in need.items()):
                chosen = value
                break
        if chosen is None:
            placement.unplaced.extend(members)
            continue
        placement.displacement[second] = chosen
        for index in members:
            row = hashes[index][0] ^ chosen
            placement.slots[(row, WAYS - free[row])] = index
            free[row] -= 1
    placement.unplaced.sort()
    return placement


def random_rules(seed, count=RULES_PER_SLICE):
    """Return (mask, rules): random keys under a random mask with about half its bits set."""
    rng = random.Random(seed)
    mask = rng.getrandbits(320)
    keys = set()
    rules = []
    while len(rules) < count:
        key = rng.getrandbits(320) & mask
        if key in keys:
            continue
        keys.add(key)
        rules.append(Rule(key, rng.getrandbits(32), rng.getrandbits(12),
                          rng.getrandbits(2), rng.getrandbits(9)))
    return mask, rules


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    return seeds


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m aclmodel.loader",
                                     description="Place random rule sets into one slice.")
    parser.add_argument("--seeds", default="1-10", help="seed list, e.g. 1-10 or 1,4,7")
    parser.add_argument("--rules", type=int, default=RULES_PER_SLICE)
    args = parser.parse_args(argv)

    print(f"{'seed':>4} {'placed':>7} {'rate':>8} {'groups lost':>11} {'no D':>7} {'rate no D':>9}")
    total = with_d = without_d = 0
    for seed in parse_seeds(args.seeds):
        mask, rules = random_rules(seed, args.rules)
        placement = place(rules, mask)
        plain = place(rules, mask, use_displacement=False)
        lost = len({h2(rules[i].key) for i in placement.unplaced})
        print(f"{seed:>4} {placement.placed:>7} {placement.rate(len(rules)):>8.2%} {lost:>11}"
              f" {plain.placed:>7} {plain.rate(len(rules)):>9.2%}", flush=True)
        total += len(rules)
        with_d += placement.placed
        without_d += plain.placed
    print(f" all {with_d:>7} {with_d / total:>8.2%} {'':>11} {without_d:>7} {without_d / total:>9.2%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
