"""Bit-exact reference of the LZMA2 chunk encoder (lc=0, lp=0, pb=2)."""

from collections import deque
from dataclasses import dataclass, field

LANES = 8
PROPERTIES = 0x5A
CHUNK_LIMIT = 4096

# token kinds
LITERALS = 0
MATCH = 1
SHORT_REP = 2
REP0 = 3
REP3 = 6

# probability layout
IS_MATCH = 0
IS_REP = 192
IS_REP_G0 = 204
IS_REP_G1 = 216
IS_REP_G2 = 228
IS_REP0_LONG = 240
POS_SLOT = 432
SPEC_POS = 688
ALIGN = 802
LEN_CODER = 818
REP_LEN_CODER = 1332
LITERAL = 1846
PROB_COUNT = 2614

# state transitions
LITERAL_NEXT = (0, 0, 0, 0, 1, 2, 3, 4, 5, 6, 4, 5)
MATCH_NEXT = (7,) * 7 + (10,) * 5
REP_NEXT = (8,) * 7 + (11,) * 5
SHORT_REP_NEXT = (9,) * 7 + (11,) * 5


class ModelError(Exception):
    pass


def make_token(kind, count=1, distance=1, chunk=0):
    """Token word. count is the literal count or the match length."""
    if kind == LITERALS:
        length_field = count - 1
    elif kind == SHORT_REP:
        length_field = 0
    else:
        length_field = count - 2
    return (kind | (length_field & 0xFFF) << 4 | ((distance - 1) & 0xFFF) << 16
            | (chunk & 0xFFFF) << 48)


def token_chunk(token):
    return (token >> 48) & 0xFFFF


def pos_slot(distance):
    if distance < 4:
        return distance
    top = distance.bit_length() - 1
    return 2 * top + ((distance >> (top - 1)) & 1)


class RangeEncoder:
    def __init__(self):
        self.range = 0xFFFFFFFF
        self.low = 0
        self.cache = 0
        self.cache_size = 1
        self.shifts = 0
        self.out = bytearray()

    def shift_low(self):
        self.shifts += 1
        if self.low < 0xFF000000 or self.low >= 1 << 32:
            carry = self.low >> 32
            byte = self.cache
            while True:
                self.out.append((byte + carry) & 0xFF)
                byte = 0xFF
                self.cache_size -= 1
                if self.cache_size == 0:
                    break
            self.cache = (self.low >> 24) & 0xFF
        self.cache_size += 1
        self.low = (self.low & 0x00FFFFFF) << 8

    def bit(self, probs, index, value):
        prob = probs[index]
        bound = (self.range >> 11) * prob
        if value:
            self.low += bound
            self.range -= bound
            probs[index] = prob - (prob >> 5)
        else:
            self.range = bound
            probs[index] = prob + ((2048 - prob) >> 5)
        if self.range < 1 << 24:
            self.range = (self.range << 8) & 0xFFFFFFFF
            self.shift_low()

    def direct(self, value, count):
        for shift in range(count - 1, -1, -1):
            self.range >>= 1
            if (value >> shift) & 1:
                self.low += self.range
            if self.range < 1 << 24:
                self.range = (self.range << 8) & 0xFFFFFFFF
                self.shift_low()

    def flush(self):
        for _ in range(5):
            self.shift_low()
        return bytes(self.out)


class ChunkEncoder:
    """Checks and codes the tokens of one chunk.

    Coding can be switched off (STORE_ALL) while the checks go on, because a
    chunk is bad or good from its tokens alone.
    """

    def __init__(self, data, offset=0, rep_ext=False, coding=True):
        self.data = data
        self.offset = offset
        self.rep_ext = rep_ext
        self.coding = coding
        self.pos = 0
        self.state = 0
        self.reps = [0, 0, 0, 0]
        self.probs = [1024] * PROB_COUNT
        self.rc = RangeEncoder()

    # token checks
    def check(self, token, tlast):
        kind = token & 0xF
        length_field = (token >> 4) & 0xFFF
        distance = ((token >> 16) & 0xFFF) + 1
        size = len(self.data)

        if (token >> 28) & 0xFFFFF:
            return "nonzero bits 47:28"
        if kind > REP3:
            return "reserved kind"
        if kind > REP0 and not self.rep_ext:
            return "rep1..rep3 in the base revision"

        if kind == LITERALS:
            length = length_field + 1
        elif kind == SHORT_REP:
            length = 1
        elif length_field > 271:
            return "length field above 271"
        else:
            length = length_field + 2

        if self.pos + length > size:
            return "tokens past the chunk end"
        if kind == MATCH:
            if distance > self.pos:
                return "distance before the chunk"
            if length == 2 and distance > 128:
                return "length-two match beyond distance 128"
        elif kind != LITERALS:
            index = 0 if kind == SHORT_REP else kind - REP0
            if self.reps[index] + 1 > self.pos:
                return "rep distance before the chunk"
        if tlast and self.pos + length != size:
            return "tok_tlast before the chunk end"
        return None

    def step(self, token, tlast):
        """Checks one token and codes it. Returns the violation or None."""
        violation = self.check(token, tlast)
        if violation:
            return violation
        kind = token & 0xF
        length_field = (token >> 4) & 0xFFF
        if kind == LITERALS:
            for _ in range(length_field + 1):
                self.literal()
        elif kind == MATCH:
            self.match(length_field + 2, ((token >> 16) & 0xFFF) + 1)
        elif kind == SHORT_REP:
            self.rep(0, 1)
        else:
            self.rep(kind - REP0, length_field + 2)
        return None

    # coding
    def pos_state(self):
        return (self.offset + self.pos) & 3

    def bit(self, index, value):
        if self.coding:
            self.rc.bit(self.probs, index, value)

    def tree(self, base, bits, symbol):
        node = 1
        for shift in range(bits - 1, -1, -1):
            value = (symbol >> shift) & 1
            self.bit(base + node, value)
            node = node << 1 | value

    def reverse_tree(self, base, bits, symbol):
        node = 1
        for _ in range(bits):
            value = symbol & 1
            self.bit(base + node, value)
            node = node << 1 | value
            symbol >>= 1

    def length(self, base, length, pos_state):
        code = length - 2
        if code < 8:
            self.bit(base, 0)
            self.tree(base + 2 + pos_state * 8, 3, code)
        elif code < 16:
            self.bit(base, 1)
            self.bit(base + 1, 0)
            self.tree(base + 130 + pos_state * 8, 3, code - 8)
        else:
            self.bit(base, 1)
            self.bit(base + 1, 1)
            self.tree(base + 258, 8, code - 16)

    def literal(self):
        pos_state = self.pos_state()
        symbol = self.data[self.pos] | 0x100
        self.bit(IS_MATCH + self.state * 16 + pos_state, 0)
        if self.state < 7:
            while symbol < 0x10000:
                self.bit(LITERAL + (symbol >> 8), (symbol >> 7) & 1)
                symbol <<= 1
        else:
            match_byte = self.data[self.pos - self.reps[0] - 1]
            offs = 0x100
            while symbol < 0x10000:
                match_byte <<= 1
                self.bit(LITERAL + offs + (match_byte & offs) + (symbol >> 8), (symbol >> 7) & 1)
                symbol <<= 1
                offs &= ~(match_byte ^ symbol)
        self.state = LITERAL_NEXT[self.state]
        self.pos += 1

    def match(self, length, distance):
        pos_state = self.pos_state()
        self.bit(IS_MATCH + self.state * 16 + pos_state, 1)
        self.bit(IS_REP + self.state, 0)
        self.length(LEN_CODER, length, pos_state)

        code = distance - 1
        slot = pos_slot(code)
        self.tree(POS_SLOT + min(length - 2, 3) * 64, 6, slot)
        if slot >= 4:
            footer = (slot >> 1) - 1
            base = (2 | (slot & 1)) << footer
            reduced = code - base
            if slot < 14:
                self.reverse_tree(SPEC_POS + base - slot - 1, footer, reduced)
            else:
                if self.coding:
                    self.rc.direct(reduced >> 4, footer - 4)
                self.reverse_tree(ALIGN, 4, reduced & 15)

        self.reps = [code] + self.reps[:3]
        self.state = MATCH_NEXT[self.state]
        self.pos += length

    def rep(self, index, length):
        pos_state = self.pos_state()
        self.bit(IS_MATCH + self.state * 16 + pos_state, 1)
        self.bit(IS_REP + self.state, 1)
        if index == 0:
            self.bit(IS_REP_G0 + self.state, 0)
            self.bit(IS_REP0_LONG + self.state * 16 + pos_state, int(length > 1))
        else:
            self.bit(IS_REP_G0 + self.state, 1)
            if index == 1:
                self.bit(IS_REP_G1 + self.state, 0)
            else:
                self.bit(IS_REP_G1 + self.state, 1)
                self.bit(IS_REP_G2 + self.state, index - 2)
            code = self.reps.pop(index)
            self.reps.insert(0, code)

        if length == 1:
            self.state = SHORT_REP_NEXT[self.state]
        else:
            self.length(REP_LEN_CODER, length, pos_state)
            self.state = REP_NEXT[self.state]
        self.pos += length

    def finish(self):
        return self.rc.flush()


@dataclass
class ChunkInfo:
    raw_size: int
    bad: bool = False
    stored: bool = False
    end_of_stream: bool = False
    coded_size: int = 0
    full_coded_size: int = 0
    violation: str = None
    control: int = 0
    tokens_used: int = 0


@dataclass
class Result:
    output: bytes = b""
    end_markers: list = field(default_factory=list)
    streams: list = field(default_factory=list)
    chunks: list = field(default_factory=list)


def lane_chunk(queue, number, encoder):
    """Pops the tokens of chunk `number` from its lane queue.

    Returns (violation, tokens checked). A newer token before tok_tlast ends
    the chunk and stays in the queue. Older tokens are dropped wherever they
    are met.
    """
    violation = None
    used = 0
    while True:
        if not queue:
            raise ModelError(f"chunk {number}: token queue empty before tok_tlast")
        token, tlast = queue[0]
        age = (token_chunk(token) - number) & 0xFFFF
        if age >= 0x8000:
            queue.popleft()
            continue
        if age:
            return violation or "newer chunk number before tok_tlast", used
        queue.popleft()
        used += 1
        if violation is None:
            violation = encoder.step(token, tlast)
        if tlast:
            return violation, used


def code_chunk(data, queue, number=0, offset=0, rep_ext=False, coding=True):
    """One chunk through its lane, up to the packer's store decision.

    Returns the chunk's ChunkInfo and its coded payload, or None when the chunk
    is bad, not coded or stopped by the size rule.
    """
    size = len(data)
    if not 1 <= size <= CHUNK_LIMIT:
        raise ModelError(f"chunk {number}: raw size {size}")
    info = ChunkInfo(raw_size=size)
    encoder = ChunkEncoder(data, offset, rep_ext, coding)
    info.violation, info.tokens_used = lane_chunk(queue, number, encoder)
    info.bad = info.violation is not None
    if not coding or info.bad:
        return info, None

    # stop rule: coded size, flush included, must stay under S - 2
    payload = encoder.finish()
    info.full_coded_size = len(payload)
    if len(payload) >= size - 2:
        return info, None
    info.coded_size = len(payload)
    return info, payload


def encode(chunks, tokens, store_all=False, rep_ext=False, lanes=LANES):
    """Runs chunks and their tokens through the lanes and the packer.

    chunks: list of (raw bytes, end of stream). tokens: one list per chunk of
    (token, tlast), sent to that chunk's lane in list order. store_all: one
    flag for every chunk or a list of flags.
    """
    if len(tokens) != len(chunks):
        raise ModelError("one token list per chunk")
    if isinstance(store_all, (bool, int)):
        store_all = [bool(store_all)] * len(chunks)

    queues = [deque() for _ in range(lanes)]
    for number, chunk_tokens in enumerate(tokens):
        queues[number % lanes].extend(chunk_tokens)

    result = Result()
    output = bytearray()
    stream = bytearray()
    offset = 0
    first = True
    need_properties = True

    for number, (data, end_of_stream) in enumerate(chunks):
        size = len(data)
        info, payload = code_chunk(data, queues[number % lanes], number, offset, rep_ext,
                                   not store_all[number])
        info.end_of_stream = bool(end_of_stream)

        # packer store rule
        header_size = 6 if need_properties else 5
        if payload is not None and len(payload) + header_size < size + 3:
            if first:
                info.control = 0xE0
            elif need_properties:
                info.control = 0xC0
            else:
                info.control = 0xA0
            header = [info.control | (size - 1) >> 16, (size - 1) >> 8 & 0xFF, (size - 1) & 0xFF,
                      (len(payload) - 1) >> 8, (len(payload) - 1) & 0xFF]
            if need_properties:
                header.append(PROPERTIES)
            stream += bytes(header) + payload
            need_properties = False
        else:
            info.stored = True
            info.control = 0x01 if first else 0x02
            stream += bytes([info.control, (size - 1) >> 8, (size - 1) & 0xFF]) + bytes(data)
        first = False
        offset = (offset + size) & 3

        if end_of_stream:
            stream.append(0x00)
            output += stream
            result.end_markers.append(len(output) - 1)
            result.streams.append(bytes(stream))
            stream = bytearray()
            offset = 0
            first = True
            need_properties = True
        result.chunks.append(info)

    output += stream
    result.output = bytes(output)
    return result
