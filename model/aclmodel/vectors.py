"""Testbench vectors for one slice loaded full."""

import argparse
import pathlib
import random
import sys

from . import NUM_GROUPS
from .entry import Entry, split_words, staging_words
from .loader import place, random_rules
from .registers import (CMD, ENTRY_BASE, MASK_BASE, OP_WRITE_DISP, OP_WRITE_ENTRY,
                        OP_WRITE_MASK, Command, Registers)
from .slice import BUCKETS, WAYS
from .top import Top

NUM_SLICES = 8
KEY_COUNT = 2048


def write_list(pairs):
    return [f"{address:03x}{data:08x}" for address, data in pairs]


def mask_writes(slice_index, mask):
    pairs = [(MASK_BASE + 4 * i, word) for i, word in enumerate(split_words(mask, 10))]
    pairs.append((CMD, Command(OP_WRITE_MASK, slice=slice_index).word()))
    return pairs


def displacement_writes(slice_index, index, word):
    return [(MASK_BASE, word), (CMD, Command(OP_WRITE_DISP, slice=slice_index, row=index).word())]


def entry_writes(slice_index, bucket, way, entry):
    pairs = [(ENTRY_BASE + 4 * i, word) for i, word in enumerate(staging_words(entry))]
    pairs.append((CMD, Command(OP_WRITE_ENTRY, slice=slice_index, row=bucket, way=way).word()))
    return pairs


def build(seed=1, slice_index=0):
    """Return the files as {name: (description, lines)}."""
    mask, rules = random_rules(seed)
    placement = place(rules, mask)

    loaded = mask_writes(slice_index, mask)
    displacement = []
    for index, word in enumerate(placement.displacement_words()):
        displacement += displacement_writes(slice_index, index, word)
    entries = []
    for bucket in range(BUCKETS):
        for way in range(WAYS):
            rule = placement.slots.get((bucket, way))
            entry = rules[rule].entry(mask) if rule is not None else Entry()
            entries += entry_writes(slice_index, bucket, way, entry)

    # fill the other slices so that every key reads four empty ways of bucket 0
    others = []
    for k in range(NUM_SLICES):
        if k == slice_index:
            continue
        others += mask_writes(k, 0)
        others += displacement_writes(k, 0, 0)
        for way in range(WAYS):
            others += entry_writes(k, 0, way, Entry())

    # replay through the register model to get the expected results
    registers = Registers(Top(NUM_SLICES))
    for address, data in others + loaded + displacement + entries:
        registers.write(address, data)
        if address == CMD:
            registers.finish()

    # draw each rule's key once and as many misses, in random order
    rng = random.Random(seed + 1000)
    keys = [rule.key | (rng.getrandbits(320) & ~mask) for rule in rules]
    keys += [rng.getrandbits(320) for _ in range(KEY_COUNT - len(keys))]
    rng.shuffle(keys)

    metas = []
    expected = []
    for key in keys:
        meta = (rng.getrandbits(32) << 16) | rng.randint(64, 9216)
        metas.append(meta)
        expected.append(registers.lookup(key, meta).packed())

    counters = [registers.top.counters.read(g, c) for g in range(NUM_GROUPS) for c in range(512)]
    wait = "One AHB write per line, haddr[11:0] then hwdata[31:0]. Wait until STATUS.busy reads 0 after each CMD write."
    return {
        "others.hex": (f"Mask 0, displacement word 0 = 0 and an empty bucket 0 in every slice but {slice_index}. "
                       + wait, write_list(others)),
        "mask.hex": (f"Mask of slice {slice_index}. " + wait, write_list(loaded)),
        "displacement.hex": (f"The 64 displacement words of slice {slice_index}. " + wait,
                             write_list(displacement)),
        "entries.hex": (f"All 1024 entries of slice {slice_index} ({placement.placed} rules placed, "
                        f"{len(placement.unplaced)} not), each as ENTRY_0..11 and CMD. " + wait,
                        write_list(entries)),
        "keys.hex": ("key_data[319:0] of each key, sent after every write of the files above",
                     [f"{key:080x}" for key in keys]),
        "meta.hex": ("key_meta[47:0] of each key", [f"{meta:012x}" for meta in metas]),
        "expected.hex": ("Result of each key: [101:70] res_tag, [69] res_valid, [68] res_error, "
                         "[67:64] res_hit, [63:0] res_action", [f"{word:026x}" for word in expected]),
        "counters.hex": ("Counter words after every key, group 0 counter 0 first (4 x 512), "
                         "with every counter cleared before the first key",
                         [f"{word:016x}" for word in counters]),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m aclmodel.vectors",
                                     description="Write $readmemh vectors for one slice loaded full.")
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slice", type=int, default=0, dest="slice_index")
    args = parser.parse_args(argv)

    command = "PYTHONPATH=model python3 -m aclmodel.vectors " + " ".join(argv or sys.argv[1:])
    args.out_dir.mkdir(parents=True, exist_ok=True)
    for name, (description, lines) in build(args.seed, args.slice_index).items():
        path = args.out_dir / name
        header = [f"// Generated by {command}", f"// {description}"]
        path.write_text("\n".join(header + lines) + "\n")
        print(f"wrote {path} ({len(lines)} lines)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
