# Decoder tests

import numpy as np
import pytest

from model import tbcc, turbo
from model.engine import (CRC_A, CRC_NONE, LTE, TBCC, UMTS, decode_block, decode_blocks,
                          make_block)


@pytest.mark.parametrize("k", [40, 504, 512, 528, 1056, 6144])
def test_lte_round_trip(k):
    block = make_block(LTE, k, CRC_NONE, 2, 4.0, k)
    bits, iterations, _ = decode_block(block)
    assert iterations == 2
    assert np.array_equal(bits, block.bits)


@pytest.mark.parametrize("k", [40, 159, 481, 2281, 5114])
def test_umts_round_trip(k):
    block = make_block(UMTS, k, CRC_NONE, 2, 4.0, k)
    bits, _, _ = decode_block(block)
    assert np.array_equal(bits, block.bits)


@pytest.mark.parametrize("k", [24, 40, 63, 256])
def test_tbcc_round_trip(k):
    block = make_block(TBCC, k, CRC_NONE, 1, 7.0, k)
    bits, iterations, crc_ok = decode_block(block)
    assert (iterations, crc_ok) == (0, False)
    assert np.array_equal(bits, block.bits)


def test_early_termination():
    block = make_block(LTE, 1024, CRC_A, 8, 7.0, 1)
    bits, iterations, crc_ok = decode_block(block)
    assert (iterations, crc_ok) == (1, True)
    assert np.array_equal(bits, block.bits)

    bits, iterations, crc_ok = decode_block(block, et_enable=False)
    assert (iterations, crc_ok) == (8, True)


def test_batch_matches_single_blocks():
    blocks = [make_block(LTE, 528, CRC_A, 3, 0.8, seed) for seed in (1, 2, 3)]
    together = decode_blocks(blocks)
    for block, (bits, iterations, crc_ok) in zip(blocks, together):
        alone = decode_block(block)
        assert np.array_equal(bits, alone[0]) and (iterations, crc_ok) == alone[1:]


def test_sub_block_split():
    assert turbo.sub_block_bounds(504) == [(0, 504)]
    bounds = turbo.sub_block_bounds(528)
    assert len(bounds) == 16 and bounds[0] == (0, 33) and bounds[-1] == (495, 528)
    assert turbo.window_bounds(0, 33) == [(0, 32), (32, 33)]


def test_metric_forms():
    assert turbo.stored(np.array([0, -1, -255, -256, -512])).tolist() == [0, 1, 255, 255, 255]
    metric = turbo.normalize(np.array([[-700, -100, 20, 5, 0, -600, -400, 10]]))
    assert metric.tolist() == [[-512, -120, 0, -15, -20, -512, -420, -10]]
    assert ((3 * np.array([5, -5, -1, 1])) >> 2).tolist() == [3, -4, -1, 0]


def test_tail_metrics():
    # raw metrics by hand are 0, 11, 23, 32, 45, 36, 64 and 53
    metric = turbo.tail_metrics([1, 2, 3], [10, 20, 30])[0]
    assert metric.tolist() == [64, 53, 41, 32, 19, 28, 0, 11]


def test_tbcc_tie_rules():
    # every candidate ties on zero LLRs, so survivor 0 and start state 0 give all-zero bits
    assert not tbcc.decode(np.zeros((40, 3), dtype=np.int64)).any()
