# Code tests

import numpy as np
import pytest

from model.codes import (CRC24A, CRC24B, NEXT_STATE, PARITY, QPP, QPP_TABLE, crc_attach,
                         crc_check, crc_remainder, qpp_permutation, rsc_encode, tbcc_encode,
                         turbo_encode, umts_permutation)


def test_qpp_table_sizes():
    sizes = [k for k, _, _ in QPP_TABLE]
    expected = (list(range(40, 512, 8)) + list(range(512, 1024, 16))
                + list(range(1024, 2048, 32)) + list(range(2048, 6145, 64)))
    assert len(QPP_TABLE) == 188
    assert sizes == expected


def test_qpp_rows_are_permutations():
    for k, _, _ in QPP_TABLE:
        assert np.array_equal(np.sort(qpp_permutation(k)), np.arange(k)), f"K={k}"


def test_qpp_slice_recursion():
    # pi(k+1) = pi(k) + g(k) and g(k+1) = g(k) + 2 f2, both mod K, as each thread computes it
    for k in (40, 1008, 6144):
        f1, f2 = QPP[k]
        position, step = 0, (f1 + f2) % k
        recursion = []
        for _ in range(k):
            recursion.append(position)
            position = (position + step) % k
            step = (step + 2 * f2) % k
        assert np.array_equal(recursion, qpp_permutation(k))


def test_umts_every_size_is_permutation():
    for k in range(40, 5115):
        assert np.array_equal(np.sort(umts_permutation(k)), np.arange(k)), f"K={k}"


def test_umts_known_start():
    # K=40 by hand: R=5, p=7, C=8, v=3, with the exchange in the last row since K = R C
    assert umts_permutation(40)[:10].tolist() == [39, 25, 17, 9, 1, 35, 27, 21, 11, 5]

    # K=200: R=10, p=19, C=20, exchange in the last row
    assert umts_permutation(200)[:10].tolist() == [199, 161, 141, 121, 101, 81, 61, 41, 21, 1]


def test_umts_twenty_rows():
    pattern_a = [19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 10, 8, 13, 17, 3, 1, 16, 6, 15, 11]
    pattern_b = [19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 16, 13, 17, 15, 3, 1, 6, 11, 8, 10]

    # K=2400: p=127, C=126, so column 0 holds row starts
    assert umts_permutation(2400)[:20].tolist() == [126 * row for row in pattern_b]

    # K=5114: p=257, v=3, C=256, and column 1 holds 3^q - 1 with q the least primes above 6
    q = [1, 7, 11, 13, 17, 19, 23, 29, 31, 37, 41, 43, 47, 53, 59, 61, 67, 71, 73, 79]
    column0 = [256 * row for row in pattern_a]
    column1 = [256 * row + pow(3, qi, 257) - 1 for row, qi in zip(pattern_a, q)]
    expected = [index for index in column0 + column1 if index < 5114]
    assert umts_permutation(5114)[:len(expected)].tolist() == expected


def test_rsc_trellis():
    for state in range(8):
        r1, r2, r3 = state >> 2 & 1, state >> 1 & 1, state & 1
        for u in (0, 1):
            a = u ^ r2 ^ r3
            assert NEXT_STATE[state, u] == 4 * a + 2 * r1 + r2
            assert PARITY[state, u] == a ^ r1 ^ r3


def test_rsc_tail_returns_to_zero():
    rng = np.random.RandomState(5)
    for k in (40, 41, 6144):
        bits = rng.randint(0, 2, k)
        parity, tail_bits, tail_parity = rsc_encode(bits)
        state = 0
        for u in list(bits) + list(tail_bits):
            state = NEXT_STATE[state, u]
        assert state == 0
        assert len(parity) == k and len(tail_parity) == 3


def test_turbo_second_encoder_sees_interleaved_bits():
    k = 40
    bits = np.random.RandomState(6).randint(0, 2, k)
    permutation = qpp_permutation(k)
    coded = turbo_encode(bits, permutation)
    assert np.array_equal(coded["par2"], rsc_encode(bits[permutation])[0])


def test_tbcc_impulse_response():
    bits = [1] + [0] * 23
    coded = tbcc_encode(bits)
    for t in range(24):
        for j, generator in enumerate((0o133, 0o171, 0o165)):
            expected = generator >> (6 - t) & 1 if t < 7 else 0
            assert coded[t, j] == expected, f"step {t} generator {j}"


def test_tbcc_is_tail_biting():
    rng = np.random.RandomState(7)
    bits = rng.randint(0, 2, 40)
    rotated = np.roll(bits, 5)
    assert np.array_equal(np.roll(tbcc_encode(bits), 5, axis=0), tbcc_encode(rotated))


def polynomial_remainder(bits, poly):
    value = int("".join(str(int(b)) for b in bits), 2) if len(bits) else 0
    divisor = 1 << 24 | poly
    while value.bit_length() > 24:
        value ^= divisor << (value.bit_length() - 25)
    return value


@pytest.mark.parametrize("poly, check", [(CRC24A, 0xCDE703), (CRC24B, 0x23EF52)])
def test_crc_check_value(poly, check):
    # CRC RevEng catalogue, CRC-24/LTE-A and CRC-24/LTE-B over ASCII "123456789"
    bits = [int(b) for byte in b"123456789" for b in f"{byte:08b}"]
    assert crc_remainder(bits, poly) == check


@pytest.mark.parametrize("poly", [CRC24A, CRC24B])
def test_crc_against_polynomial_division(poly):
    rng = np.random.RandomState(8)
    for length in (16, 40, 1000):
        bits = rng.randint(0, 2, length)
        shifted = list(bits) + [0] * 24
        assert crc_remainder(bits, poly) == polynomial_remainder(shifted, poly)

        block = crc_attach(bits, poly)
        assert polynomial_remainder(block, poly) == 0
        assert crc_check(block, poly)
        block[length // 2] ^= 1
        assert not crc_check(block, poly)
