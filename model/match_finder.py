"""Greedy LZ77 match finder that makes legal token lists for one chunk."""

from lze_model import LITERALS, MATCH, REP0, SHORT_REP, make_token

MAX_LENGTH = 273
MAX_LITERALS = 4096
NEAR_DISTANCE = 128


def common_length(data, earlier, pos, limit):
    length = 0
    while length < limit and data[earlier + length] == data[pos + length]:
        length += 1
    return length


class MatchFinder:
    def __init__(self, data, chain_depth=32):
        self.data = data
        self.chain_depth = chain_depth
        self.chains3 = {}
        self.chains2 = {}
        self.inserted = 0

    def insert_to(self, end):
        data = self.data
        while self.inserted < end:
            pos = self.inserted
            if pos + 2 <= len(data):
                self.chains2.setdefault(data[pos:pos + 2], []).append(pos)
            if pos + 3 <= len(data):
                self.chains3.setdefault(data[pos:pos + 3], []).append(pos)
            self.inserted += 1

    def longest(self, pos, limit):
        """Best (length, distance) before pos. Length two only within 128."""
        data = self.data
        best = (0, 0)
        if limit >= 3:
            for earlier in reversed(self.chains3.get(data[pos:pos + 3], [])[-self.chain_depth:]):
                length = common_length(data, earlier, pos, limit)
                if length > best[0]:
                    best = (length, pos - earlier)
                    if length == limit:
                        break
        if best[0] < 2 and limit >= 2:
            for earlier in reversed(self.chains2.get(data[pos:pos + 2], [])):
                if pos - earlier > NEAR_DISTANCE:
                    break
                best = (2, pos - earlier)
                break
        return best


def find_tokens(data, chunk, rep_ext=False, chain_depth=32):
    """Token list [(token, tlast), ...] that covers data exactly."""
    size = len(data)
    finder = MatchFinder(data, chain_depth)
    words = []
    reps = [0, 0, 0, 0]
    literals = 0
    pos = 0

    def flush_literals():
        nonlocal literals
        while literals:
            count = min(literals, MAX_LITERALS)
            words.append(make_token(LITERALS, count, chunk=chunk))
            literals -= count

    while pos < size:
        finder.insert_to(pos)
        limit = min(MAX_LENGTH, size - pos)

        # rep candidates, lowest index wins a tie
        rep_length, rep_index = 0, 0
        for index in range(4 if rep_ext else 1):
            distance = reps[index] + 1
            if distance <= pos and limit >= 2:
                length = common_length(data, pos - distance, pos, limit)
                if length > rep_length:
                    rep_length, rep_index = length, index

        match_length, match_distance = finder.longest(pos, limit)

        if rep_length >= 2 and rep_length + 1 >= match_length:
            flush_literals()
            words.append(make_token(REP0 + rep_index, rep_length, chunk=chunk))
            reps.insert(0, reps.pop(rep_index))
            pos += rep_length
        elif match_length >= 2:
            flush_literals()
            words.append(make_token(MATCH, match_length, match_distance, chunk))
            reps = [match_distance - 1] + reps[:3]
            pos += match_length
        elif reps[0] + 1 <= pos and data[pos] == data[pos - reps[0] - 1]:
            flush_literals()
            words.append(make_token(SHORT_REP, chunk=chunk))
            pos += 1
        else:
            literals += 1
            pos += 1

    flush_literals()
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def token_kinds(tokens):
    kinds = {}
    for word, _ in tokens:
        kinds[word & 0xF] = kinds.get(word & 0xF, 0) + 1
    return kinds
