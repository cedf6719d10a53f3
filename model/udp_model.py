from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

NOP = 0
ADD = 1
SUB = 2
ADDI = 3
AND = 4
OR = 5
XOR = 6
SHL = 7
SHR = 8
SRA = 9
SLT = 10
SLTU = 11
SEQ = 12
MOVI = 13
MUL = 14
MULS = 15
OPRD = 16
COPY = 17
CONFIG = 18
RDSTAT = 19

MULTIPLY_LATENCY = 4
OPERAND_LATENCY = 4
CREDITS = 8
DESCRIPTORS = 64


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# issue word

@dataclass
class Issue:
    valid: int = 1
    warp: int = 0
    opcode: int = NOP
    dst: int = 0
    mask: int = 0
    src_a: int = 0
    src_b: int = 0
    imm: int = 0
    tag: int = 0

    def pack(self):
        word = self.valid << 66
        word |= self.warp << 62
        word |= self.opcode << 57
        word |= self.dst << 52
        word |= self.mask << 50
        word |= self.src_a << 45
        word |= self.src_b << 40
        word |= self.imm << 8
        word |= self.tag
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            valid=bit_field(word, 66, 66),
            warp=bit_field(word, 65, 62),
            opcode=bit_field(word, 61, 57),
            dst=bit_field(word, 56, 52),
            mask=bit_field(word, 51, 50),
            src_a=bit_field(word, 49, 45),
            src_b=bit_field(word, 44, 40),
            imm=bit_field(word, 39, 8),
            tag=bit_field(word, 7, 0),
        )

    def writes_register(self):
        return self.valid and ADD <= self.opcode <= MULS


@dataclass
class Operand:
    cycle: int
    warp: int
    tag: int
    data: int

    def pack(self):
        return (self.warp << 136) | (self.tag << 128) | self.data


def alu(opcode, a, b, imm):
    shift = b & 63
    if opcode == ADD:
        return (a + b) & MASK64
    if opcode == SUB:
        return (a - b) & MASK64
    if opcode == ADDI:
        return (a + signed(imm, 32)) & MASK64
    if opcode == AND:
        return a & b
    if opcode == OR:
        return a | b
    if opcode == XOR:
        return a ^ b
    if opcode == SHL:
        return (a << shift) & MASK64
    if opcode == SHR:
        return a >> shift
    if opcode == SRA:
        return (signed(a, 64) >> shift) & MASK64
    if opcode == SLT:
        return int(signed(a, 64) < signed(b, 64))
    if opcode == SLTU:
        return int(a < b)
    if opcode == SEQ:
        return int(a == b)
    if opcode == MOVI:
        return (imm << 32) | imm
    if opcode == MUL:
        return (a & MASK32) * (b & MASK32)
    if opcode == MULS:
        return (signed(a, 32) * signed(b, 32)) & MASK64
    raise ValueError(f"opcode {opcode} has no result")


class UnknownRead(Exception):
    pass


# uniform pipe

class UniformPipe:
    def __init__(self):
        self.history = {}
        self.last_cycle = None

    def write(self, cycle, warp, pair, mask, value, multiply):
        for half in (0, 1):
            if mask >> half & 1:
                word = value >> (32 * half) & MASK32
                entry = (cycle, word, multiply)
                self.history.setdefault((warp, pair, half), []).append(entry)

    def read_half(self, cycle, warp, pair, half):
        for written, word, multiply in reversed(self.history.get((warp, pair, half), [])):
            if written >= cycle:
                continue
            if multiply and cycle - written < MULTIPLY_LATENCY:
                continue
            return word
        raise UnknownRead(f"warp {warp} pair {pair} half {half} read in cycle {cycle} before any write")

    def read_pair(self, cycle, warp, pair):
        low = self.read_half(cycle, warp, pair, 0)
        high = self.read_half(cycle, warp, pair, 1)
        return (high << 32) | low

    def read_group(self, cycle, warp, group):
        words = []
        for pair in range(4 * group, 4 * group + 4):
            value = self.read_pair(cycle, warp, pair)
            words.append(value & MASK32)
            words.append(value >> 32)
        return words

    def issue(self, cycle, op):
        if self.last_cycle is not None and cycle <= self.last_cycle:
            raise ValueError("issues must come in increasing cycles")
        self.last_cycle = cycle
        if not op.valid:
            return None

        if op.opcode == OPRD:
            a = self.read_pair(cycle, op.warp, op.src_a)
            b = self.read_pair(cycle, op.warp, op.src_b)
            return Operand(cycle + OPERAND_LATENCY, op.warp, op.tag, (b << 64) | a)

        if not op.writes_register():
            return None

        # movi reads nothing, addi reads pair a only
        a = b = 0
        if op.opcode != MOVI:
            a = self.read_pair(cycle, op.warp, op.src_a)
        if op.opcode not in (MOVI, ADDI):
            b = self.read_pair(cycle, op.warp, op.src_b)
        result = alu(op.opcode, a, b, op.imm)
        self.write(cycle, op.warp, op.dst, op.mask, result, op.opcode in (MUL, MULS))
        return result


# descriptors

@dataclass
class Descriptor:
    base: int = 0
    dims: list = field(default_factory=lambda: [0] * 5)
    strides: list = field(default_factory=lambda: [0] * 5)
    box: list = field(default_factory=lambda: [1] * 5)
    size_code: int = 0
    swizzle_off: int = 0

    @property
    def element_size(self):
        return 1 << self.size_code

    def rows(self):
        return self.box[1] * self.box[2] * self.box[3] * self.box[4]

    def pack(self):
        value = self.base & MASK64
        for d in range(5):
            value |= (self.dims[d] & MASK32) << (64 + 32 * d)
        for d in range(1, 5):
            value |= self.strides[d] << (256 + 36 * (d - 1))
        value |= (self.box[0] - 1) << 400
        for d in range(1, 5):
            value |= (self.box[d] - 1) << (407 + 8 * (d - 1))
        value |= self.size_code << 439
        value |= self.swizzle_off << 441
        return value

    @classmethod
    def unpack(cls, value):
        descriptor = cls()
        descriptor.base = bit_field(value, 63, 0)
        descriptor.dims = [bit_field(value, 95 + 32 * d, 64 + 32 * d) for d in range(5)]
        descriptor.strides = [0] + [bit_field(value, 291 + 36 * d, 256 + 36 * d) for d in range(4)]
        descriptor.box = [bit_field(value, 406, 400) + 1]
        descriptor.box += [bit_field(value, 414 + 8 * d, 407 + 8 * d) + 1 for d in range(4)]
        descriptor.size_code = bit_field(value, 440, 439)
        descriptor.swizzle_off = bit_field(value, 441, 441)
        return descriptor


class DescriptorTable:
    def __init__(self):
        self.halves = [[0, 0] for _ in range(DESCRIPTORS)]
        self.reset()

    def reset(self):
        self.valid = [False] * DESCRIPTORS
        self.written = [[False, False] for _ in range(DESCRIPTORS)]

    def take_beat(self, index, half, data):
        self.halves[index][half] = data
        if self.written[index][1 - half]:
            self.valid[index] = True
            self.written[index] = [False, False]
        else:
            self.valid[index] = False
            self.written[index][half] = True

    def lookup(self, index):
        if not self.valid[index]:
            return None
        low, high = self.halves[index]
        return Descriptor.unpack((high << 256) | low)


# requests of a box

@dataclass
class Request:
    gaddr: int
    smem: int
    first: int
    last: int
    empty: int
    barrier: int
    op: int
    warp: int
    walker: int
    first_row: int
    last_row: int

    def pack(self):
        word = self.gaddr
        word |= self.smem << 57
        word |= self.first << 71
        word |= self.last << 78
        word |= self.empty << 85
        word |= self.barrier << 86
        word |= self.op << 101
        word |= self.warp << 103
        word |= self.walker << 107
        word |= self.first_row << 110
        word |= self.last_row << 111
        return word


@dataclass
class CopyGroup:
    smem: int
    barrier: int
    coords: list
    op: int

    @classmethod
    def from_words(cls, words):
        return cls(
            smem=words[0] & 0x3FFFF,
            barrier=bit_field(words[1], 17, 3),
            coords=[signed(word, 32) for word in words[2:7]],
            op=words[7] & 3,
        )


def swizzle(address):
    row_bits = (address >> 7) & 7
    return address ^ (row_bits << 4)


def byte_range(descriptor, c0):
    e = descriptor.element_size
    lo = max(0, -c0)
    hi = min(descriptor.box[0], descriptor.dims[0] - c0)
    if lo >= hi:
        return None
    first = lo * e
    last = min(hi * e, 128) - 1
    # the layout cannot express a window that starts past 128 bytes
    if first > last:
        raise ValueError(f"first byte {first} lies beyond the 128-byte window")
    return first, last


def box_requests(descriptor, group, warp):
    e = descriptor.element_size
    coords = group.coords
    base = descriptor.base & ~0xF
    start = base + coords[0] * e
    dim0_range = byte_range(descriptor, coords[0])
    rows = descriptor.rows()
    requests = []
    for r in range(rows):
        index = [0] * 5
        rest = r
        for d in range(1, 5):
            index[d] = rest % descriptor.box[d]
            rest //= descriptor.box[d]

        position = [coords[d] + index[d] for d in range(5)]
        inside = all(0 <= position[d] < descriptor.dims[d] for d in range(1, 5))
        address = start
        for d in range(1, 5):
            address += position[d] * 16 * descriptor.strides[d]
        address &= MASK64

        if inside and dim0_range is not None:
            first, last = dim0_range
            empty = 0
        else:
            first = last = 0
            empty = 1

        shared = (group.smem + 128 * r) & 0x3FFFF
        if not descriptor.swizzle_off:
            shared = swizzle(shared)
        requests.append(Request(
            gaddr=address & ((1 << 57) - 1),
            smem=shared >> 4,
            first=first,
            last=last,
            empty=empty,
            barrier=group.barrier,
            op=group.op,
            warp=warp,
            walker=0,
            first_row=int(r == 0),
            last_row=int(r == rows - 1),
        ))
    return requests


# configuration and credits

@dataclass
class ConfigBits:
    isolation: int = 1
    tc_reset: int = 1
    clock: int = 0
    error: int = 0

    def apply(self, imm):
        def update(value, set_bit, clear_bit):
            set_request = imm >> set_bit & 1
            clear_request = imm >> clear_bit & 1
            if set_request and not clear_request:
                return 1
            if clear_request and not set_request:
                return 0
            return value

        self.isolation = update(self.isolation, 0, 1)
        self.tc_reset = update(self.tc_reset, 2, 3)
        self.clock = update(self.clock, 4, 5)
        if imm >> 6 & 1:
            self.error = 0

    def copy(self):
        return ConfigBits(self.isolation, self.tc_reset, self.clock, self.error)


def status_word(config, credit_count):
    return config.isolation | config.tc_reset << 1 | config.clock << 2 | config.error << 3 | credit_count << 4


class CreditCounter:
    def __init__(self):
        self.count = 0

    def clock(self, returns, tc_reset, reload):
        pulse = int(self.count != 0)
        if tc_reset:
            self.count = 0
        elif reload:
            self.count = CREDITS
        else:
            self.count = self.count - pulse + returns
        return pulse


# block

@dataclass
class CopyResult:
    cycle: int
    warp: int
    index: int
    requests: list
    rejected: bool


class FloresModel:
    def __init__(self):
        self.pipe = UniformPipe()
        self.table = DescriptorTable()
        self.config = ConfigBits()
        self.timeline = [(0, self.config.copy())]
        self.beats = []
        self.resets = []
        self.copies = []
        self.operands = []

    def config_at(self, cycle):
        bits = self.timeline[0][1]
        for start, snapshot in self.timeline:
            if start <= cycle:
                bits = snapshot
        return bits

    def settle(self, cycle):
        # a beat counts for a copy issued in the cycle it is taken, a tc_reset from its first cycle
        events = [(beat[0] - 0.5, beat) for beat in self.beats]
        events += [(start - 0.5, None) for start in self.resets]
        events.sort(key=lambda event: event[0])
        self.beats = []
        self.resets = []
        for when, beat in events:
            if when >= cycle:
                if beat is None:
                    self.resets.append(when + 0.5)
                else:
                    self.beats.append(beat)
            elif beat is None:
                self.table.reset()
            else:
                self.table.take_beat(*beat[1:])

    def fill(self, cycle, index, half, data):
        bits = self.config_at(cycle)
        if bits.isolation or bits.tc_reset:
            return False
        self.beats.append((cycle, index, half, data))
        return True

    def status(self, credit_count=0):
        return status_word(self.config, credit_count)

    def issue(self, cycle, op):
        self.settle(cycle)
        result = self.pipe.issue(cycle, op)
        if isinstance(result, Operand):
            self.operands.append(result)
        if not op.valid:
            return result

        if op.opcode == CONFIG:
            self.config.apply(op.imm)
            self.timeline.append((cycle + 2, self.config.copy()))
            if self.config.tc_reset:
                self.resets.append(cycle + 2)
            return None

        if op.opcode == RDSTAT:
            operand = Operand(cycle + OPERAND_LATENCY, op.warp, op.tag, self.status())
            self.operands.append(operand)
            return operand

        if op.opcode == COPY:
            words = self.pipe.read_group(cycle, op.warp, op.src_a >> 2)
            group = CopyGroup.from_words(words)
            index = op.imm & 63
            descriptor = self.table.lookup(index)
            if descriptor is None:
                self.config.error = 1
                copy = CopyResult(cycle, op.warp, index, [], True)
            else:
                copy = CopyResult(cycle, op.warp, index, box_requests(descriptor, group, op.warp), False)
            self.copies.append(copy)
            return copy

        return result
