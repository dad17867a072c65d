"""Loader tests."""

import pytest

from aclmodel.entry import Entry, pack
from aclmodel.hashing import h2
from aclmodel.loader import main, place, random_rules
from aclmodel.slice import Slice

# rules placed out of 1,024 per seed, with and without the displacement table
PLACED = {1: 1014, 2: 1010, 3: 1013, 4: 1006, 5: 1016, 6: 1012, 7: 1022, 8: 1016, 9: 1018, 10: 1018}
PLACED_WITHOUT_D = {1: 812, 2: 829, 3: 828, 4: 841, 5: 843, 6: 820, 7: 816, 8: 840, 9: 831, 10: 826}


def load_slice(placement, rules):
    unit = Slice()
    unit.write_mask(placement.mask)
    for index, word in enumerate(placement.displacement_words()):
        unit.write_displacement(index, word)
    for bucket in range(256):
        for way in range(4):
            rule = placement.slots.get((bucket, way))
            entry = rules[rule].entry(placement.mask) if rule is not None else Entry()
            unit.write_entry(bucket, way, pack(entry))
    return unit


@pytest.mark.parametrize("seed", sorted(PLACED))
def test_placement_rate(seed):
    mask, rules = random_rules(seed)
    assert len(rules) == 1024
    assert 0.4 < mask.bit_count() / 320 < 0.6
    placement = place(rules, mask)
    plain = place(rules, mask, use_displacement=False)
    print(f"seed {seed}: {placement.placed} placed, {plain.placed} without D")
    assert placement.placed == PLACED[seed]
    assert plain.placed == PLACED_WITHOUT_D[seed]
    assert placement.placed + len(placement.unplaced) == 1024


def test_unplaced_rules_form_whole_h2_groups():
    mask, rules = random_rules(4)
    placement = place(rules, mask)
    lost = {h2(rules[i].key) for i in placement.unplaced}
    members = [i for i, rule in enumerate(rules) if h2(rule.key) in lost]
    assert sorted(members) == placement.unplaced


def test_every_placed_rule_hits_and_slots_are_distinct():
    mask, rules = random_rules(1)
    placement = place(rules, mask)
    assert len(set(placement.slots.values())) == placement.placed
    unit = load_slice(placement, rules)
    for bucket, way in placement.slots:
        rule = rules[placement.slots[(bucket, way)]]
        assert unit.bucket_of(rule.key) == bucket
        candidate = unit.lookup_fields(rule.key)[0][rule.group]
        assert candidate.hit and candidate.action == rule.action
    for index in placement.unplaced:
        assert not unit.lookup_fields(rules[index].key)[0][rules[index].group].hit


def test_small_rule_set_places_fully():
    mask, rules = random_rules(3, 512)
    assert place(rules, mask).placed == 512


def test_too_many_rules_rejected():
    mask, rules = random_rules(2)
    with pytest.raises(ValueError):
        place(rules + rules[:1], mask)


def test_command_line(capsys):
    assert main(["--seeds", "7"]) == 0
    out = capsys.readouterr().out
    assert "1022" in out and "99.80%" in out
