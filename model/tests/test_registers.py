"""Register map and command tests."""

import pytest

from aclmodel.entry import Entry, staging_words
from aclmodel.registers import (CMD, CNT_HI, CNT_LO, ENTRY_BASE, ERROR, MASK_BASE, OKAY,
                                OP_CLEAR_PARITY, OP_READ_CLEAR_COUNTER, OP_READ_COUNTER,
                                OP_WRITE_DISP, OP_WRITE_ENTRY, OP_WRITE_MASK, STATUS, Command,
                                Registers)
from aclmodel.top import Top

ALL_ONES = (1 << 320) - 1


@pytest.fixture
def port():
    return Registers(Top(8))


def write_mask(port, slice_index, mask):
    for i in range(10):
        assert port.write(MASK_BASE + 4 * i, (mask >> (32 * i)) & 0xFFFFFFFF) == OKAY
    assert port.run(Command(OP_WRITE_MASK, slice=slice_index)) == OKAY


def write_entry(port, slice_index, entry, parity_invert=False):
    bucket = port.top.slices[slice_index].bucket_of(entry.key)
    for i, word in enumerate(staging_words(entry)):
        assert port.write(ENTRY_BASE + 4 * i, word) == OKAY
    command = Command(OP_WRITE_ENTRY, parity_invert, slice_index, bucket, 0)
    assert port.run(command) == OKAY


def counter(port, op, group, index):
    port.run(Command(op, group=group, counter=index))
    return port.read(CNT_HI) << 32 | port.read(CNT_LO)


def test_staging_and_unmapped(port):
    assert port.write(MASK_BASE + 36, 0x12345678) == OKAY
    assert port.read(MASK_BASE + 36) == 0x12345678
    assert port.write(ENTRY_BASE + 44, 0xFF000000) == OKAY
    assert port.read(ENTRY_BASE + 44) == 0xFF000000
    for address in (0x028, 0x03C, 0x070, 0x090, 0xFFC):
        assert port.write(address, 0xFFFFFFFF) == OKAY
        assert port.read(address) == 0
    assert port.write(STATUS, 0xFFFFFFFF) == OKAY and port.read(STATUS) == 0
    assert port.write(CNT_LO, 1) == OKAY and port.read(CNT_LO) == 0


def test_write_size_must_be_word(port):
    for size in (0, 1, 3):
        assert port.write(MASK_BASE, 0xAA, size=size) == ERROR
        assert port.write(0x100, 0xAA, size=size) == ERROR
    assert port.read(MASK_BASE) == 0


def test_command_sets_busy_and_second_gets_error(port):
    assert port.write(CMD, Command(OP_WRITE_MASK).word()) == OKAY
    assert port.read(STATUS) & 1
    assert port.write(CMD, Command(OP_READ_COUNTER).word()) == ERROR
    assert port.write(MASK_BASE, 5) == ERROR
    assert port.write(ENTRY_BASE, 5) == ERROR
    assert port.write(0x100, 5) == OKAY
    assert port.read(CMD) == Command(OP_WRITE_MASK).word()
    port.finish()
    assert port.read(STATUS) == 0


def test_ops_zero_and_seven_start_nothing(port):
    for op in (0, 7):
        assert port.write(CMD, op | 0xFFFFFFF0 & 0x1FFFFFF0) == OKAY
        assert port.read(STATUS) & 1 == 0
        assert port.read(CMD) == op | 0x1FFFFFF0


def test_entry_command_and_lookup(port):
    write_mask(port, 3, ALL_ONES)
    write_entry(port, 3, Entry(key=0xBEEF, action=0x1234, priority=9, group=2, counter=257, valid=True))
    result = port.lookup(0xBEEF, (0xABCD << 16) | 100)
    assert result.hit == 0b0100 and result.action == 0x1234 and result.tag == 0xABCD
    assert counter(port, OP_READ_COUNTER, 2, 257) == (1 << 40) | 100


def test_read_clear_counter(port):
    write_mask(port, 0, ALL_ONES)
    write_entry(port, 0, Entry(key=3, action=1, group=1, counter=5, valid=True))
    for _ in range(3):
        port.lookup(3, 64)
    assert counter(port, OP_READ_CLEAR_COUNTER, 1, 5) == (3 << 40) | 192
    assert counter(port, OP_READ_COUNTER, 1, 5) == 0
    port.lookup(3, 64)
    assert counter(port, OP_READ_COUNTER, 1, 5) == (1 << 40) | 64


def test_counter_words_stay_after_other_commands(port):
    port.top.counters.words[0][1] = 0x0123456789ABCDEF
    counter(port, OP_READ_COUNTER, 0, 1)
    write_mask(port, 0, 0)
    assert port.read(CNT_HI) == 0x01234567 and port.read(CNT_LO) == 0x89ABCDEF


def test_displacement_command(port):
    assert port.write(MASK_BASE, 0xA1B2C3D4) == OKAY
    port.run(Command(OP_WRITE_DISP, slice=6, row=0xC1))
    assert port.top.slices[6].displacement[4:8] == [0xD4, 0xC3, 0xB2, 0xA1]


def test_parity_invert_sets_error_and_sticky_flag(port):
    write_mask(port, 5, ALL_ONES)
    write_entry(port, 5, Entry(key=77, action=2, valid=True), parity_invert=True)
    result = port.lookup(77, 0)
    assert result.error and result.hit == 0
    assert port.read(STATUS) == 1 << (8 + 5)
    port.run(Command(OP_CLEAR_PARITY))
    assert port.read(STATUS) == 0


def test_core_reset_aborts_and_blocks_writes(port):
    port.write(CMD, Command(OP_READ_CLEAR_COUNTER).word())
    port.assert_core_reset()
    assert port.read(STATUS) == 0b110
    assert port.write(CMD, Command(OP_WRITE_MASK).word()) == ERROR
    assert port.write(MASK_BASE, 1) == ERROR
    port.release_core_reset()
    assert port.read(STATUS) == 0b010
    assert port.write(CMD, Command(OP_READ_COUNTER).word()) == OKAY
    assert port.read(STATUS) == 0b001
    port.finish()
    assert port.read(STATUS) == 0


def test_fabric_reset_keeps_command(port):
    port.top.counters.words[3][3] = 42
    port.write(CMD, Command(OP_READ_CLEAR_COUNTER, group=3, counter=3).word())
    port.fabric_reset()
    assert port.read(STATUS) & 1
    port.finish()
    assert port.read(CNT_LO) == 42 and port.top.counters.read(3, 3) == 0
