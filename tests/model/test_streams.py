# Beat and decoded-word format tests

import numpy as np
import pytest

from model.engine import (CRC_B, CRC_NONE, LTE, TBCC, UMTS, Block, beats, dec_words, header_beat,
                          make_block, parse_beats, slice_bounds)


def test_header_fields():
    assert header_beat(TBCC, 256, CRC_NONE, 1) == 2 | 256 << 2 | 1 << 17
    assert header_beat(LTE, 6144, CRC_B, 15) == 6144 << 2 | 2 << 15 | 15 << 17


@pytest.mark.parametrize("code, k, count", [
    (LTE, 6144, 1 + 4 * 154 + 1 + 4 * 74),
    (LTE, 40, 1 + 4 + 1 + 2),
    (UMTS, 5114, 1 + 4 * 128 + 1 + 4 * 61),
    (TBCC, 256, 1 + 37),
    (TBCC, 24, 1 + 4),
])
def test_beat_counts(code, k, count):
    block = make_block(code, k, CRC_NONE, 1, 10.0, 1)
    assert len(beats(block)) == count


def test_region_a_layout():
    k = 40
    llrs = {"sys": np.arange(k) - 20, "par1": 15 - np.arange(k), "par2": np.arange(k) % 31,
            "tail1": (np.array([1, 2, 3]), np.array([4, 5, 6])),
            "tail2": (np.array([-1, -2, -3]), np.array([-4, -5, -6]))}
    stream = beats(Block(LTE, k, CRC_NONE, 1, None, llrs))

    # header, 4 region A beats of 10 steps, tail, 2 region B beats of 21 and 19 steps
    assert len(stream) == 1 + 4 + 1 + 2
    second = stream[2]
    for m in range(10):
        assert second >> (12 * m) & 63 == (10 + m - 20) & 63
        assert second >> (12 * m + 6) & 63 == (15 - 10 - m) & 63
    assert stream[2] >> 120 == 0

    tail = stream[5]
    order = (1, 4, 2, 5, 3, 6, -1, -4, -2, -5, -3, -6)
    assert [tail >> (6 * n) & 63 for n in range(12)] == [v & 63 for v in order]
    assert stream[7] == sum((21 + m) % 31 << (6 * m) for m in range(19))


@pytest.mark.parametrize("code, k, crc", [(LTE, 40, 0), (LTE, 1056, 1), (UMTS, 513, 2),
                                          (TBCC, 61, 0)])
def test_beats_parse_back(code, k, crc):
    block = make_block(code, k, crc, 3, 0.0, 2)
    parsed, = parse_beats(beats(block))
    assert (parsed.code, parsed.k, parsed.crc, parsed.max_iter) == (code, k, crc, 3)
    for name, value in block.llrs.items():
        assert np.array_equal(np.asarray(parsed.llrs[name]), np.asarray(value)), name


def test_slice_bounds():
    assert slice_bounds(504) == [(0, 504), (504, 504), (504, 504), (504, 504)]
    assert slice_bounds(5114) == [(0, 1278), (1278, 2557), (2557, 3835), (3835, 5114)]


def test_dec_words():
    bits = np.zeros(100, dtype=np.int64)
    bits[[0, 63, 64, 99]] = 1
    words = dec_words(bits, 5, True)
    assert words == [(1 | 1 << 63, 0), (1 | 1 << 35, 1 | 1 << 1 | 5 << 2)]
    assert dec_words(bits, 0, False)[-1][1] == 1
