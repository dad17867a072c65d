"""Management port: registers and commands as software sees them."""

from dataclasses import dataclass

from .entry import entry_from_staging, join_words

OKAY = 0
ERROR = 1
SIZE_WORD = 2

MASK_BASE = 0x000
ENTRY_BASE = 0x040
CMD = 0x080
STATUS = 0x084
CNT_LO = 0x088
CNT_HI = 0x08C
MASK_WORDS = 10
ENTRY_WORDS = 12

OP_NONE = 0
OP_WRITE_MASK = 1
OP_WRITE_ENTRY = 2
OP_WRITE_DISP = 3
OP_READ_COUNTER = 4
OP_READ_CLEAR_COUNTER = 5
OP_CLEAR_PARITY = 6

STATUS_BUSY = 1 << 0
STATUS_ABORTED = 1 << 1
STATUS_CORE_IN_RESET = 1 << 2
STATUS_PARITY_LSB = 8


@dataclass(frozen=True)
class Command:
    op: int = OP_NONE
    parity_invert: bool = False
    slice: int = 0
    row: int = 0
    way: int = 0
    group: int = 0
    counter: int = 0

    def word(self):
        return (self.op & 0x7) | int(self.parity_invert) << 3 | (self.slice & 0x7) << 4 \
            | (self.row & 0xFF) << 8 | (self.way & 0x3) << 16 | (self.group & 0x3) << 18 \
            | (self.counter & 0x1FF) << 20

    @classmethod
    def decode(cls, word):
        return cls(op=word & 0x7, parity_invert=bool((word >> 3) & 1), slice=(word >> 4) & 0x7,
                   row=(word >> 8) & 0xFF, way=(word >> 16) & 0x3, group=(word >> 18) & 0x3,
                   counter=(word >> 20) & 0x1FF)

    def starts(self):
        return OP_WRITE_MASK <= self.op <= OP_CLEAR_PARITY


def is_staging(address):
    word = address >> 2
    return word < MASK_WORDS or (ENTRY_BASE >> 2) <= word < (ENTRY_BASE >> 2) + ENTRY_WORDS


class Registers:
    """Transaction-level view of the AHB subordinate in front of a Top.

    A command starts on the CMD write and takes effect when finish() is called,
    which stands for the moment the core runs it. Keys looked up in between may
    fall on either side of it in the RTL.
    """

    def __init__(self, top):
        self.top = top
        self.mask_words = [0] * MASK_WORDS
        self.entry_words = [0] * ENTRY_WORDS
        self.command_word = 0
        self.counter_value = 0
        self.busy = False
        self.aborted = False
        self.core_in_reset = False
        self.parity_sticky = 0
        self.pending = None

    # bus transfers
    def write(self, address, data, size=SIZE_WORD):
        address &= 0xFFF
        word = address >> 2
        if size != SIZE_WORD:
            return ERROR
        staging_or_command = is_staging(address) or address == CMD
        if staging_or_command and (self.busy or self.core_in_reset):
            return ERROR

        data &= 0xFFFFFFFF
        if word < MASK_WORDS:
            self.mask_words[word] = data
        elif is_staging(address):
            self.entry_words[word - (ENTRY_BASE >> 2)] = data
        elif address == CMD:
            self.command_word = data
            command = Command.decode(data)
            if command.starts():
                self.busy = True
                self.aborted = False
                self.pending = command
        return OKAY

    def read(self, address, size=SIZE_WORD):
        word = (address & 0xFFF) >> 2
        if word < MASK_WORDS:
            return self.mask_words[word]
        if is_staging(address & 0xFFF):
            return self.entry_words[word - (ENTRY_BASE >> 2)]
        if word == CMD >> 2:
            return self.command_word
        if word == STATUS >> 2:
            return ((STATUS_BUSY if self.busy else 0)
                    | (STATUS_ABORTED if self.aborted else 0)
                    | (STATUS_CORE_IN_RESET if self.core_in_reset else 0)
                    | (self.parity_sticky & 0xFF) << STATUS_PARITY_LSB)
        if word == CNT_LO >> 2:
            return self.counter_value & 0xFFFFFFFF
        if word == CNT_HI >> 2:
            return self.counter_value >> 32
        return 0

    # core side
    def finish(self):
        """Run the pending command in the core and let busy fall."""
        if self.pending is None:
            return
        value = self._execute(self.pending)
        if value is not None:
            self.counter_value = value
        self.pending = None
        self.busy = False

    def run(self, command):
        """Write CMD, finish the command and return the bus response."""
        response = self.write(CMD, command.word())
        self.finish()
        return response

    def _execute(self, command):
        top = self.top
        if command.op == OP_WRITE_MASK:
            top.write_mask(command.slice, join_words(self.mask_words))
        elif command.op == OP_WRITE_ENTRY:
            top.write_entry(command.slice, command.row, command.way,
                            entry_from_staging(self.entry_words), command.parity_invert)
        elif command.op == OP_WRITE_DISP:
            top.write_displacement(command.slice, command.row & 0x3F, self.mask_words[0])
        elif command.op == OP_READ_COUNTER:
            return top.counters.read(command.group, command.counter)
        elif command.op == OP_READ_CLEAR_COUNTER:
            return top.counters.read_clear(command.group, command.counter)
        elif command.op == OP_CLEAR_PARITY:
            self.parity_sticky = 0
        return None

    def lookup(self, key, meta=0):
        result = self.top.lookup(key, meta)
        self.parity_sticky |= result.parity_slices
        return result

    # resets
    def assert_core_reset(self, command_taken=False):
        """Enter a core reset; an in-flight command ends aborted, run or not as asked."""
        if self.pending is not None and command_taken:
            self._execute(self.pending)
        if self.busy:
            self.aborted = True
        self.busy = False
        self.pending = None
        self.parity_sticky = 0
        self.core_in_reset = True

    def release_core_reset(self):
        self.core_in_reset = False

    def fabric_reset(self):
        """A fabric reset alone leaves every register the software sees unchanged."""

