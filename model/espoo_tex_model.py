import copy
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
BANKS = 4
SETS = 16
WAYS = 4
L0_ENTRIES = 12

CTRL_ENABLE = 0x1
CTRL_L0_ENABLE = 0x2
CTRL_COUNT_ENABLE = 0x4
CMD_INVALIDATE = 0x1
CMD_CLEAR = 0x2

INVALID = "invalid"
PENDING = "pending"
FILLING = "filling"
VALID = "valid"


class Ambiguous(Exception):
    """The specification leaves this outcome to the implementation."""


# TEXEL DATA
def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def quad_data(line, quad):
    data = 0
    for word in range(4):
        seed = (word << 11) | (quad << 8) | ((line >> 32) & 0xFF)
        data |= mix32((line & MASK32) ^ mix32(seed ^ 0x9E3779B9)) << (32 * word)
    return data


def sector_data(line, sector):
    return quad_data(line, 2 * sector) | quad_data(line, 2 * sector + 1) << 128


# ADDRESSES
def make_line(bank, set_index, tag):
    return (tag << 6) | (set_index << 2) | bank


def line_bank(line):
    return line & 0x3


def line_set(line):
    return (line >> 2) & 0xF


def line_tag(line):
    return line >> 6


# L0 BUFFER
@dataclass
class L0Entry:
    line: int = 0
    quad: int = 0
    way: int = 0
    state: str = INVALID
    data: int = 0
    used: int = 0


class L0Buffer:
    def __init__(self):
        self.entries = [L0Entry() for _ in range(L0_ENTRIES)]
        self.clock = 0

    def touch(self, index):
        self.clock += 1
        self.entries[index].used = self.clock

    def lookup(self, line, quad):
        for index, entry in enumerate(self.entries):
            if entry.state == VALID and entry.line == line and entry.quad == quad:
                return index
        return None

    def victim(self, line, quad):
        """Entry that an installing request takes, or None for a plain request."""
        if any(entry.state != INVALID and entry.line == line and entry.quad == quad for entry in self.entries):
            return None
        free = [index for index, entry in enumerate(self.entries) if entry.state != PENDING]
        if not free:
            return None
        invalid = [index for index in free if self.entries[index].state == INVALID]
        choice = invalid[0] if invalid else min(free, key=lambda index: self.entries[index].used)
        others = sum(1 for index, entry in enumerate(self.entries)
                     if index != choice and entry.state != INVALID
                     and entry.line & 0x3F == line & 0x3F and entry.line != line)
        return choice if others <= 2 else None

    def allocate(self, index, line, quad):
        """Makes the entry pending; returns the release (bank, set, way) of a valid victim."""
        entry = self.entries[index]
        release = None
        if entry.state == VALID:
            release = (line_bank(entry.line), line_set(entry.line), entry.way)
        entry.line, entry.quad, entry.state = line, quad, PENDING
        self.touch(index)
        return release

    def install(self, index, way, data):
        entry = self.entries[index]
        entry.way, entry.data, entry.state = way, data, VALID

    def clear(self):
        for entry in self.entries:
            entry.state = INVALID


# L1 BANK
class Bank:
    def __init__(self):
        self.clear()

    def clear(self):
        self.tags = [[0] * WAYS for _ in range(SETS)]
        self.states = [[INVALID] * WAYS for _ in range(SETS)]
        self.locks = [[0] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS

    def lookup(self, set_index, tag):
        for way in range(WAYS):
            if self.states[set_index][way] != INVALID and self.tags[set_index][way] == tag:
                return way
        return None

    # Tree pseudo-LRU. Bit 0 picks the pair (0 for ways 0 and 1), bit 1 the way of
    # the low pair and bit 2 the way of the high pair. An access points them away.
    def touch(self, set_index, way):
        bits = self.plru[set_index]
        if way < 2:
            bits = (bits | 0x1) & ~0x2 | (0x2 if way == 0 else 0)
        else:
            bits = (bits & ~0x1) & ~0x4 | (0x4 if way == 2 else 0)
        self.plru[set_index] = bits & 0x7

    def plru_way(self, set_index):
        bits = self.plru[set_index]
        if bits & 0x1 == 0:
            return 1 if bits & 0x2 else 0
        return 3 if bits & 0x4 else 2

    def victim(self, set_index, locks):
        unlocked = [way for way in range(WAYS) if locks[way] == 0]
        if not unlocked:
            return None
        invalid = [way for way in unlocked if self.states[set_index][way] == INVALID]
        if invalid:
            return invalid[0]
        way = self.plru_way(set_index)
        if way not in unlocked:
            raise Ambiguous(f"pseudo-LRU points at locked way {way} of set {set_index}")
        return way


# TOP
@dataclass
class Outcome:
    kind: str          # "l0", "hit" or "miss"
    data: int
    way: int = 0
    installed: bool = False
    release: tuple = None


@dataclass
class Counters:
    l0_hits: int = 0
    l1_hits: int = 0
    l1_misses: int = 0
    requests: int = 0

    def values(self):
        return [self.l0_hits, self.l1_hits, self.l1_misses, self.requests]


class EspooTex:
    """Transaction-level model: one request at a time, each complete before the next."""

    def __init__(self):
        self.l0 = L0Buffer()
        self.banks = [Bank() for _ in range(BANKS)]
        self.counters = Counters()
        self.ctrl = CTRL_ENABLE | CTRL_L0_ENABLE | CTRL_COUNT_ENABLE

    def copy(self):
        return copy.deepcopy(self)

    # A count saturates at 0xFFFF_FFFF.
    def count(self, name):
        if self.ctrl & CTRL_COUNT_ENABLE:
            setattr(self.counters, name, min(getattr(self.counters, name) + 1, MASK32))

    def write_ctrl(self, value):
        self.ctrl = value & 0x7

    def command(self, value):
        if value & CMD_INVALIDATE:
            self.l0.clear()
            for bank in self.banks:
                bank.clear()
        if value & CMD_CLEAR:
            self.counters = Counters()

    def core_reset(self):
        self.command(CMD_INVALIDATE | CMD_CLEAR)

    def request(self, line, quad):
        bank_index, set_index, tag = line_bank(line), line_set(line), line_tag(line)
        self.count("requests")
        l0_on = bool(self.ctrl & CTRL_L0_ENABLE)

        # L0 lookup
        hit = self.l0.lookup(line, quad) if l0_on else None
        if hit is not None:
            self.l0.touch(hit)
            self.count("l0_hits")
            return Outcome("l0", self.l0.entries[hit].data, self.l0.entries[hit].way)
        entry = self.l0.victim(line, quad) if l0_on else None
        release = self.l0.allocate(entry, line, quad) if entry is not None else None

        # bank lookup
        bank = self.banks[bank_index]
        way = bank.lookup(set_index, tag)
        if way is not None:
            kind = "hit"
            self.count("l1_hits")
        else:
            kind = "miss"
            self.count("l1_misses")
            way = self.allocation(bank, bank_index, set_index, release)
            bank.tags[set_index][way] = tag
            bank.states[set_index][way] = VALID
        bank.touch(set_index, way)

        # An L0 entry holds one lock on its line, a plain request none once read
        if release is not None:
            released_bank, released_set, released_way = release
            self.banks[released_bank].locks[released_set][released_way] -= 1
        data = quad_data(line, quad)
        if entry is not None:
            bank.locks[set_index][way] += 1
            self.l0.install(entry, way, data)
        return Outcome(kind, data, way, entry is not None, release)

    # The release of this request's own L0 victim travels beside the request,
    # and the order in which the bank sees the two is not specified. Where the
    # choice of way depends on it, the outcome is ambiguous.
    def allocation(self, bank, bank_index, set_index, release):
        before = list(bank.locks[set_index])
        after = list(before)
        if release is not None and release[0] == bank_index and release[1] == set_index:
            after[release[2]] -= 1
        way_after = bank.victim(set_index, after)
        if after != before:
            try:
                way_before = bank.victim(set_index, before)
            except Ambiguous:
                way_before = -1
            if way_before is not None and way_before != way_after:
                raise Ambiguous("the victim depends on the order of a release and an allocation")
        if way_after is None:
            raise Ambiguous("all four ways locked in a one-at-a-time stream")
        return way_after
