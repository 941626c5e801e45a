# Aalenian-FLU lookup model

from dataclasses import dataclass

# Table geometry
WAYS = 4
INDEX_BITS = 9
ROWS_PER_WAY = 1 << INDEX_BITS
ENTRIES = WAYS * ROWS_PER_WAY
ACTION_ROWS = 512
DEFAULT_ROWS = 256

# Word widths
KEY_BITS = 96
SECRET_BITS = KEY_BITS + INDEX_BITS - 1
REQUEST_BITS = 128
DATA_BITS = 120
ENTRY_BITS = 128
ACTION_BITS = 64
RESULT_BITS = 64
DEFAULT_BITS = 32
RECORD_BITS = 128
POINTER_BITS = 9

KEY_MASK = (1 << KEY_BITS) - 1
SECRET_MASK = (1 << SECRET_BITS) - 1
DATA_MASK = (1 << DATA_BITS) - 1
ENTRY_MASK = (1 << ENTRY_BITS) - 1
INDEX_MASK = (1 << INDEX_BITS) - 1
POINTER_MASK = (1 << POINTER_BITS) - 1

# Match entry bits
POINTER_LSB = 96
VALID_BIT = 105
STICKY_BIT = 106
COMMAND_DATA_MASK = (1 << (STICKY_BIT + 1)) - 1

# Decoder outcomes
NO_ERROR = 0
CORRECTED = 1
UNCORRECTABLE = 2


def bits(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def parity(value):
    return value.bit_count() & 1


def entry_number(way, index):
    return (way << INDEX_BITS) | index


# Request and key

def pack_key(vf, source, destination, qp):
    return (vf & 0xFF) | (source & 0xFFFFFFFF) << 8 | (destination & 0xFFFFFFFF) << 40 | (qp & 0xFFFFFF) << 72


@dataclass(frozen=True)
class Request:
    vf: int
    source: int
    destination: int
    qp: int
    pkey: int = 0
    tag: int = 0

    @property
    def key(self):
        return pack_key(self.vf, self.source, self.destination, self.qp)

    def pack(self):
        return self.key | (self.pkey & 0xFFFF) << 96 | (self.tag & 0xFFFF) << 112

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 0, 8), bits(word, 8, 32), bits(word, 40, 32), bits(word, 72, 24),
                   bits(word, 96, 16), bits(word, 112, 16))


def request_key(word):
    return word & KEY_MASK


def request_pkey(word):
    return bits(word, 96, 16)


def request_tag(word):
    return bits(word, 112, 16)


def key_vf(key):
    return key & 0xFF


# Match entry data (check bits excluded)

@dataclass(frozen=True)
class MatchEntry:
    key: int = 0
    pointer: int = 0
    valid: bool = False
    sticky: bool = False

    def pack(self):
        return (self.key & KEY_MASK) | (self.pointer & POINTER_MASK) << POINTER_LSB \
            | int(self.valid) << VALID_BIT | int(self.sticky) << STICKY_BIT

    @classmethod
    def unpack(cls, data):
        return cls(data & KEY_MASK, bits(data, POINTER_LSB, POINTER_BITS), bool(bits(data, VALID_BIT, 1)),
                   bool(bits(data, STICKY_BIT, 1)))


# Action entry

@dataclass(frozen=True)
class Action:
    vni: int = 0
    encap: int = 0
    flags: int = 0
    spare: int = 0

    def pack(self):
        return (self.vni & 0xFFFFFF) | (self.encap & 0xFFFF) << 24 | (self.flags & 0xF) << 40 \
            | (self.spare & 0xFFFFF) << 44

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 0, 24), bits(word, 24, 16), bits(word, 40, 4), bits(word, 44, 20))


# Result

@dataclass(frozen=True)
class Result:
    tag: int = 0
    hit: bool = False
    duplicate: bool = False
    corrected: bool = False
    uncorrectable: bool = False
    flags: int = 0
    vni: int = 0
    encap: int = 0

    def pack(self):
        return (self.tag & 0xFFFF) | int(self.hit) << 16 | int(self.duplicate) << 17 | int(self.corrected) << 18 \
            | int(self.uncorrectable) << 19 | (self.flags & 0xF) << 20 | (self.vni & 0xFFFFFF) << 24 \
            | (self.encap & 0xFFFF) << 48

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 0, 16), bool(bits(word, 16, 1)), bool(bits(word, 17, 1)), bool(bits(word, 18, 1)),
                   bool(bits(word, 19, 1)), bits(word, 20, 4), bits(word, 24, 24), bits(word, 48, 16))


# Default row and exception record

def default_pointer(row):
    return row & POINTER_MASK


def pack_exception(key, pkey, pipe, reason=0):
    return (key & KEY_MASK) | (pkey & 0xFFFF) << 96 | (pipe & 0x3) << 112 | (reason & 0x3) << 114


# SEC-DED code tables
CODE_POSITIONS = tuple(n for n in range(3, 128) if n & (n - 1))
POSITION_TO_DATA_BIT = {position: j for j, position in enumerate(CODE_POSITIONS)}
CHECK_MASKS = tuple(sum(1 << j for j, position in enumerate(CODE_POSITIONS) if position >> i & 1)
                    for i in range(7))


def check_bits(data):
    data &= DATA_MASK
    hamming = 0
    for i, mask in enumerate(CHECK_MASKS):
        hamming |= parity(data & mask) << i
    overall = parity(data) ^ parity(hamming)
    return hamming | overall << 7


def encode(data):
    data &= DATA_MASK
    return data | check_bits(data) << DATA_BITS


@dataclass(frozen=True)
class Decoded:
    data: int
    syndrome: int
    parity: int
    outcome: int

    @property
    def entry(self):
        return MatchEntry.unpack(self.data)


def decode(word):
    data = word & DATA_MASK
    stored_check = word >> DATA_BITS
    syndrome = (stored_check ^ check_bits(data)) & 0x7F
    total = parity(word & ENTRY_MASK)

    # Odd parity is a single-bit error. A syndrome of 0 or a power of two names a check bit, so the data stands.
    if total:
        data_bit = POSITION_TO_DATA_BIT.get(syndrome)
        if data_bit is not None:
            data ^= 1 << data_bit
        outcome = CORRECTED
    elif syndrome:
        outcome = UNCORRECTABLE
    else:
        outcome = NO_ERROR
    return Decoded(data, syndrome, total, outcome)


def control_read(word):
    decoded = decode(word)
    return decoded.data | (word >> DATA_BITS) << DATA_BITS, decoded.outcome


# Toeplitz hash

def toeplitz_index(key, secret):
    key &= KEY_MASK
    index = 0
    for b in range(INDEX_BITS):
        index |= parity(key & (secret >> b)) << b
    return index


# Compare and select

@dataclass(frozen=True)
class MatchOutcome:
    request: int
    indices: tuple
    decoded: tuple
    matches: tuple

    @property
    def key(self):
        return request_key(self.request)

    @property
    def hit(self):
        return any(self.matches)

    @property
    def way(self):
        return self.matches.index(True) if self.hit else None

    @property
    def duplicate(self):
        return sum(self.matches) > 1

    @property
    def corrected(self):
        return tuple(d.outcome == CORRECTED for d in self.decoded)

    @property
    def uncorrectable(self):
        return tuple(d.outcome == UNCORRECTABLE for d in self.decoded)

    @property
    def occupied(self):
        return tuple(d.outcome == UNCORRECTABLE or d.entry.valid for d in self.decoded)

    @property
    def winner(self):
        return self.decoded[self.way].entry if self.hit else None


def compare(request, indices, words):
    key = request_key(request)
    decoded = tuple(decode(word) for word in words)
    matches = tuple(d.outcome != UNCORRECTABLE and d.entry.valid and d.entry.key == key for d in decoded)
    return MatchOutcome(request, tuple(indices), decoded, matches)


def format_result(outcome, action_word):
    corrected = any(outcome.corrected)
    uncorrectable = any(outcome.uncorrectable)
    tag = request_tag(outcome.request)
    if not outcome.hit:
        return Result(tag, False, False, corrected, uncorrectable).pack()
    action = Action.unpack(action_word)
    return Result(tag, True, outcome.duplicate, corrected, uncorrectable, action.flags, action.vni,
                  action.encap).pack()


# One pipe's replica of the tables

class Replica:
    def __init__(self, ways=WAYS):
        self.ways = ways
        self.secrets = [0] * ways
        self.match = [[0] * ROWS_PER_WAY for _ in range(ways)]
        self.action = [0] * ACTION_ROWS

    def indices(self, key):
        return tuple(toeplitz_index(key, secret) for secret in self.secrets)

    def read_match(self, request, indices):
        words = [self.match[way][index] for way, index in enumerate(indices)]
        return compare(request, indices, words)

    def lookup(self, request):
        outcome = self.read_match(request, self.indices(request_key(request)))
        pointer = outcome.winner.pointer if outcome.hit else 0
        return format_result(outcome, self.action[pointer]), outcome
