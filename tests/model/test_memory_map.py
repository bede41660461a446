# Memory map of every block size

import numpy as np
import pytest

from model.codes import QPP, TBCC_SIZES, UMTS_SIZES, qpp_permutation
from model.engine import SLICES, slice_bounds
from model.turbo import WINDOW, sub_block_bounds, window_bounds

THREADS = 4

# u_chan words
REGION_A_WORDS = 154
REGION_B_BASE = 154
REGION_B_END = 228
UMTS_SLICE_FIELD_BASE = 216
UMTS_SLICE_FIELDS_PER_WORD = 64

# u_addr words
LTE_LIST_WORDS = 192
UMTS_LIST_WORDS = 117

# u_ext words
LTE_ARRIVAL_WORDS = 192
STAGING_RING_BASE = 192

# u_stage1 and u_stk words
DECISION_WORDS = 256
STACK_WORDS = 128


def slice_threads(k, s):
    # sub-blocks of slice s as (thread, start, stop)
    bounds = sub_block_bounds(k)
    if len(bounds) == 1:
        return [(0, *bounds[0])] if s == 0 else []
    return [(t, *bounds[THREADS * s + t]) for t in range(THREADS)]


def turbo_map_errors(code, k):
    errors = []
    for s, (start, stop) in enumerate(slice_bounds(k)):
        q = stop - start
        region_a = -(-q // 10)
        region_b = -(-q // 21)
        if region_a > REGION_A_WORDS:
            errors.append(f"slice {s}: region A needs {region_a} words")
        region_b_end = REGION_B_BASE + region_b
        limit = UMTS_SLICE_FIELD_BASE if code == 1 else REGION_B_END
        if region_b_end > limit:
            errors.append(f"slice {s}: region B ends at word {region_b_end - 1}")

        # interleaver lists
        if code == 0:
            if -(-q // 8) > LTE_LIST_WORDS:
                errors.append(f"slice {s}: LTE list needs {-(-q // 8)} words")
        else:
            if -(-q // 11) > UMTS_LIST_WORDS:
                errors.append(f"slice {s}: 3G list needs {-(-q // 11)} words per order")
            fields = -(-q // UMTS_SLICE_FIELDS_PER_WORD)
            if UMTS_SLICE_FIELD_BASE + 2 * fields > 256:
                errors.append(f"slice {s}: 3G slice fields need {2 * fields} words")

        # list entry fields, extrinsic words, decision and stack words
        threads = slice_threads(k, s)
        longest = max((last - first for _, first, last in threads), default=0)
        if longest > 512:
            errors.append(f"slice {s}: sub-block of {longest} steps overflows the step field")
        for t, first, last in threads:
            if code == 0:
                used = len(threads)
                top = max(rank_of(first, last)) * used + t if last > first else 0
                if top >= LTE_ARRIVAL_WORDS * 8:
                    errors.append(f"slice {s}: arrival number {top} beyond the arrival words")
            else:
                words = -(-(last - first) // 8)
                if 40 * t + words > STAGING_RING_BASE:
                    errors.append(f"slice {s} thread {t}: 3G values reach the staging ring")
                if len(threads) > 1 and words > 40:
                    errors.append(f"slice {s} thread {t}: 3G values overlap the next thread")
            windows = window_bounds(first, last)
            b = THREADS * s + t
            if 16 * b + len(windows) - 1 >= DECISION_WORDS or len(windows) > 16:
                errors.append(f"sub-block {b}: decision words overflow")
            if any(w_last - w_first > STACK_WORDS for w_first, w_last in windows):
                errors.append(f"sub-block {b}: window beyond a stack bank")
    return errors


def rank_of(first, last):
    # rank = 32 w + wlen(w) - 1 - o for every step of the sub-block
    ranks = []
    for w, (w_first, w_last) in enumerate(window_bounds(first, last)):
        length = w_last - w_first
        ranks += [WINDOW * w + length - 1 - o for o in range(length)]
    return ranks


def test_lte_every_size_fits():
    errors = [f"K={k}: {e}" for k in QPP for e in turbo_map_errors(0, k)]
    assert not errors, "\n".join(errors[:20])


def test_umts_every_size_fits():
    errors = [f"K={k}: {e}" for k in UMTS_SIZES for e in turbo_map_errors(1, k)]
    assert not errors, "\n".join(errors[:20])


def test_tbcc_every_size_fits():
    for k in TBCC_SIZES:
        assert -(-k // 7) <= REGION_A_WORDS
        assert k <= 2 * STACK_WORDS, f"K={k}: survivor words"


def test_largest_sizes_use_the_planned_words():
    assert turbo_map_errors(0, 6144) == []
    q = 6144 // SLICES
    assert (-(-q // 10), -(-q // 21), -(-q // 8)) == (154, 74, 192)
    q = -(-5114 // SLICES)
    assert (-(-q // 11), -(-q // UMTS_SLICE_FIELDS_PER_WORD)) == (117, 20)


@pytest.mark.parametrize("k", [k for k in QPP if k >= 512])
def test_lte_exchange_is_contention_free(k):
    # the four slices' threads produce the same step in one cycle, and each must reach another slice
    permutation = qpp_permutation(k)
    inverse = np.argsort(permutation)
    quarter = k // SLICES
    positions = np.arange(quarter)
    for table in (permutation, inverse):
        owners = np.stack([table[positions + s * quarter] // quarter for s in range(SLICES)])
        assert (np.sort(owners, axis=0) == np.arange(SLICES)[:, None]).all()
