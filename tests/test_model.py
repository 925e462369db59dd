"""Reference model, match finder and vector checks."""

import lzma
import random
import sys
from collections import deque
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from lze_model import (LITERALS, MATCH, REP0, SHORT_REP, ChunkEncoder, code_chunk, encode,  # noqa: E402
                       make_token)
from match_finder import find_tokens  # noqa: E402

FILTERS = [{"id": lzma.FILTER_LZMA2, "dict_size": 4096, "lc": 0, "lp": 0, "pb": 2}]


def decodes_to(stream, expected):
    try:
        return lzma.decompress(stream, format=lzma.FORMAT_RAW, filters=FILTERS) == expected
    except lzma.LZMAError:
        return False


def stream_inputs(chunks):
    streams = []
    data = b""
    for raw, end_of_stream in chunks:
        data += raw
        if end_of_stream:
            streams.append(data)
            data = b""
    return streams


def lzma2_headers(stream):
    """(control, raw size, coded size, properties) of every chunk in one stream."""
    headers = []
    pos = 0
    while stream[pos] != 0x00:
        control = stream[pos]
        raw_size = (stream[pos + 1] << 8 | stream[pos + 2]) + 1
        if control in (0x01, 0x02):
            headers.append((control, raw_size, None, None))
            pos += 3 + raw_size
            continue
        raw_size += (control & 0x1F) << 16
        coded_size = (stream[pos + 3] << 8 | stream[pos + 4]) + 1
        properties = stream[pos + 5] if control >= 0xC0 else None
        headers.append((control & 0xE0, raw_size, coded_size, properties))
        pos += 5 + (properties is not None) + coded_size
    assert pos == len(stream) - 1
    return headers


def single_stream(parts):
    """Encodes (data, tokens or None) parts as one stream."""
    chunks = []
    tokens = []
    for index, (data, chunk_tokens) in enumerate(parts):
        chunks.append((data, index == len(parts) - 1))
        tokens.append(chunk_tokens or find_tokens(data, index))
    return chunks, tokens


@pytest.fixture(scope="module")
def cases():
    return {case.name: case for case in gen_cases.build_cases()}


@pytest.fixture(scope="module")
def results(cases):
    return {name: case.run() for name, case in cases.items()}


def test_every_stream_decodes(cases, results):
    for name, case in cases.items():
        result = results[name]
        expected = stream_inputs(case.chunks)
        assert len(result.streams) == len(expected), name
        assert b"".join(result.streams) == result.output, name
        for stream, data in zip(result.streams, expected):
            assert decodes_to(stream, data), name


def test_properties_byte(results):
    seen = 0
    for result in results.values():
        for stream in result.streams:
            for control, _, _, properties in lzma2_headers(stream):
                if control in (0xE0, 0xC0):
                    assert properties == 0x5A
                    seen += 1
    assert seen > 10


def test_headers_follow_model(results):
    for result in results.values():
        infos = iter(result.chunks)
        for stream in result.streams:
            for control, raw_size, coded_size, _ in lzma2_headers(stream):
                info = next(infos)
                assert control == info.control and raw_size == info.raw_size
                assert coded_size == (None if info.stored else info.coded_size)


def test_header_rules():
    rng = random.Random(1)
    text = gen_cases.text(rng, 3000)
    noise = gen_cases.noise(rng, 600)

    cases = {
        (0xE0, 0xA0, 0xA0): [text[:1000], text[1000:2000], text[2000:]],
        (0x01, 0xC0, 0xA0): [noise, text[:1000], text[1000:2000]],
        (0xE0, 0x02, 0xA0): [text[:1000], noise, text[1000:2000]],
        (0x01, 0x02, 0xC0): [noise, noise[:300], text[:1000]],
    }
    for expected, parts in cases.items():
        chunks, tokens = single_stream([(part, None) for part in parts])
        result = encode(chunks, tokens)
        assert tuple(info.control for info in result.chunks) == expected
        assert tuple(header[0] for header in lzma2_headers(result.streams[0])) == expected
        assert decodes_to(result.streams[0], b"".join(parts))


def test_store_rule_at_raw_minus_one_to_four(results):
    result = results["sizes"]
    outcomes = [(info.raw_size - info.full_coded_size, info.control) for info in result.chunks]
    assert outcomes == [(4, 0xE0), (4, 0xA0), (3, 0xA0), (2, 0x02), (1, 0x02),
                        (3, 0x01), (2, 0x02), (1, 0x02), (4, 0xC0)]
    for info in result.chunks:
        coded_to_end = info.raw_size - info.full_coded_size >= 3
        assert info.coded_size == (info.full_coded_size if coded_to_end else 0)


def test_stop_rule_small_chunks():
    for size in range(1, 8):
        data = bytes(size)
        chunks, tokens = single_stream([(data, [(make_token(LITERALS, size), True)])])
        result = encode(chunks, tokens)
        assert result.chunks[0].stored and result.chunks[0].coded_size == 0
        assert decodes_to(result.streams[0], data)

    data = bytes(16)
    words = [(make_token(LITERALS, 1), False), (make_token(REP0, 15), True)]
    result = encode(*single_stream([(data, words)]))
    assert result.chunks[0].control == 0xE0 and result.chunks[0].coded_size < 16 - 3
    assert decodes_to(result.streams[0], data)


def test_bad_case_chunks(results):
    expected = {
        1: "reserved kind", 2: "tok_tlast before the chunk end", 3: "nonzero bits 47:28",
        4: "length field above 271", 5: "distance before the chunk",
        6: "length-two match beyond distance 128", 7: "tokens past the chunk end",
        8: "tok_tlast before the chunk end", 9: "rep distance before the chunk",
        11: "newer chunk number before tok_tlast", 12: "rep1..rep3 in the base revision",
    }
    result = results["bad"]
    for number, info in enumerate(result.chunks):
        if number in expected:
            assert info.bad and info.stored and info.coded_size == 0
            assert info.violation == expected[number]
        else:
            assert not info.bad and not info.stored and info.control in (0xE0, 0xA0)


def test_length_two_distances(cases):
    tokens = cases["bad"].tokens[0]
    distances = [((word >> 16) & 0xFFF) + 1 for word, _ in tokens
                 if word & 0xF == MATCH and (word >> 4) & 0xFFF == 0]
    assert max(distances) == 128 and min(distances) == 1


def check_single(data, words, rep_ext=False):
    tokens = [(word, index == len(words) - 1) for index, word in enumerate(words)]
    info, _ = code_chunk(data, deque(tokens), 0, 0, rep_ext)
    return info.violation


def test_token_rules():
    data = bytes(range(64)) * 8
    assert check_single(data, [make_token(LITERALS, 256), make_token(MATCH, 256, 256)]) is None
    assert check_single(data, [make_token(LITERALS, 255), make_token(MATCH, 257, 256)]) \
        == "distance before the chunk"
    assert check_single(data, [make_token(LITERALS, 64), make_token(MATCH, 273, 64),
                               make_token(LITERALS, 175)]) is None
    long_match = make_token(MATCH, 273, 64) + (1 << 4)
    assert check_single(data, [make_token(LITERALS, 64), long_match]) == "length field above 271"
    assert check_single(data, [make_token(LITERALS, 128), make_token(MATCH, 2, 128),
                               make_token(LITERALS, 382)]) is None
    assert check_single(data, [make_token(LITERALS, 129), make_token(MATCH, 2, 129),
                               make_token(LITERALS, 381)]) == "length-two match beyond distance 128"
    assert check_single(data, [make_token(SHORT_REP)]) == "rep distance before the chunk"
    assert check_single(data, [make_token(LITERALS, 511), make_token(SHORT_REP)]) is None
    assert check_single(data, [make_token(LITERALS, 1), make_token(REP0 + 1, 2),
                               make_token(LITERALS, 509)], rep_ext=True) is None
    assert check_single(data, [make_token(LITERALS, 1), make_token(REP0 + 1, 2),
                               make_token(LITERALS, 509)]) == "rep1..rep3 in the base revision"
    assert check_single(data, [make_token(LITERALS, 4096)]) == "tokens past the chunk end"


def test_older_tokens_are_dropped():
    data = gen_cases.text(random.Random(2), 500)
    stale = [(make_token(LITERALS, 3, chunk=0xFFF0), False), (make_token(LITERALS, 9, chunk=0x8001), True)]
    result = encode([(data, True)], [stale + find_tokens(data, 0)])
    assert not result.chunks[0].bad and decodes_to(result.streams[0], data)


def test_early_tlast_leftovers_dropped(results, cases):
    result = results["bad"]
    assert result.chunks[2].bad and result.chunks[10].control == 0xA0
    leftovers = cases["bad"].tokens[2][result.chunks[2].tokens_used:]
    assert leftovers and leftovers[-1][1]


def test_reps_revisions(cases, results):
    base, drop = cases["reps_base"], cases["reps_drop"]
    assert base.tokens == drop.tokens and base.chunks == drop.chunks
    kinds = {word & 0xF for tokens in base.tokens for word, _ in tokens}
    assert {4, 5, 6} <= kinds
    assert [info.bad for info in results["reps_base"].chunks] == [True, True, False, True]
    assert not any(info.stored for info in results["reps_drop"].chunks)


def test_workload_codes_every_literal(cases, results):
    case, result = cases["workload"], results["workload"]
    assert len(case.chunks) == gen_cases.LANES == len(result.streams)
    for (data, _), tokens, info in zip(case.chunks, case.tokens, result.chunks):
        assert len(data) == 4096 and len(set(data)) <= 210
        assert tokens == [(tokens[0][0], True)] and tokens[0][0] & 0xFFFF == 0xFFF0
        assert not info.stored and info.coded_size == info.full_coded_size
        assert 4080 <= info.coded_size <= 4093


def test_store_all(results):
    assert all(info.stored and not info.bad and info.coded_size == 0
               for info in results["store_all"].chunks)


def matched_literal_gaps(data, tokens):
    """XOR of every literal after a copy with its match byte."""
    gaps = []
    pos = 0
    rep0 = 0
    after_copy = False
    for word, _ in tokens:
        kind = word & 0xF
        field_value = (word >> 4) & 0xFFF
        if kind == LITERALS:
            if after_copy:
                gaps.append(data[pos] ^ data[pos - rep0 - 1])
            pos += field_value + 1
        elif kind == SHORT_REP:
            pos += 1
        else:
            if kind == MATCH:
                rep0 = (word >> 16) & 0xFFF
            pos += field_value + 2
        after_copy = kind != LITERALS
    return gaps


def test_rounds(cases, results):
    case, result = cases["rounds"], results["rounds"]
    lanes = gen_cases.LANES
    assert len(case.chunks) == 4 * lanes
    for number, ((data, _), tokens, info) in enumerate(zip(case.chunks, case.tokens, result.chunks)):
        round_number = number // lanes
        if round_number == 0:
            assert info.violation == "tok_tlast before the chunk end"
            assert len(tokens) - info.tokens_used >= 64
        elif round_number == 3:
            assert info.violation == "newer chunk number before tok_tlast"
            assert any((word >> 48) == number + 1 for word, _ in tokens)
        else:
            assert not info.stored and info.control in (0xC0, 0xA0)
            gaps = matched_literal_gaps(data, tokens)
            assert gaps and set(gaps) <= {0, 1}
        if round_number == 1:
            assert gaps.count(1) >= 30 and gaps.count(0) >= 5
        if round_number == 2:
            assert 40 <= len(data) <= 64


def test_match_finder_round_trip():
    rng = random.Random(3)
    for trial in range(6):
        sizes = [rng.choice([1, 3, 17, 700, 2500, 4096]) for _ in range(3)]
        parts = [gen_cases.text(rng, size) if trial % 2 else gen_cases.reps_data(rng, size)
                 for size in sizes]
        for rep_ext in (False, True):
            chunks = [(part, index == 2) for index, part in enumerate(parts)]
            tokens = [find_tokens(part, index, rep_ext) for index, part in enumerate(parts)]
            result = encode(chunks, tokens, rep_ext=rep_ext)
            assert not any(info.bad for info in result.chunks)
            assert decodes_to(result.streams[0], b"".join(parts))


def test_vectors_match_generator():
    for name, files in gen_cases.rendered_cases().items():
        for file_name, body in files.items():
            path = gen_cases.CASES / name / file_name
            assert path.read_text() == gen_cases.HEADER + "\n" + body, f"{name}/{file_name}"


def test_vector_files_format():
    widths = {"raw.memh": 40, "tok.memh": 24, "out.memh": 3, "chunks.memh": 8, "counts.memh": 8}
    folders = sorted(gen_cases.CASES.iterdir())
    assert len(folders) == 16
    for folder in folders:
        for file_name, width in widths.items():
            lines = (folder / file_name).read_text().splitlines()
            assert lines[0].startswith("//") and "model/gen_cases.py" in lines[0]
            assert all(len(line) == width and int(line, 16) >= 0 for line in lines[1:])


def test_corrupted_stream_fails_decode(cases, results):
    stream = results["basic"].streams[0]
    expected = stream_inputs(cases["basic"].chunks)[0]
    assert decodes_to(stream, expected)
    corrupted = bytearray(stream)
    corrupted[1000] ^= 0x10
    assert not decodes_to(bytes(corrupted), expected)


def test_stream_offset_relabels_pos_state():
    # Probabilities restart every chunk, so the offset only renames the four
    # pos_state contexts and the coded bytes stay the same.
    data = gen_cases.text(random.Random(4), 900)
    tokens = find_tokens(data, 0)
    payloads = set()
    tables = set()
    for offset in range(4):
        encoder = ChunkEncoder(data, offset)
        for word, tlast in tokens:
            assert encoder.step(word, tlast) is None
        payloads.add(encoder.finish())
        tables.add(tuple(encoder.probs))
    assert len(payloads) == 1 and len(tables) == 4
