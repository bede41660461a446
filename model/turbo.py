# Windowed fixed-point turbo decoder

import numpy as np

from .codes import NEXT_STATE, PARITY, crc_check

WINDOW = 32
SUB_BLOCKS = 16
SHORT_BLOCK = 512
METRIC_FLOOR = -512
STORED_MAX = 255

# predecessor of each state for each input bit, and the parity bit of that branch
PREVIOUS = np.zeros((8, 2), dtype=np.int64)
PREVIOUS_PARITY = np.zeros((8, 2), dtype=np.int64)
for _state in range(8):
    for _u in range(2):
        PREVIOUS[NEXT_STATE[_state, _u], _u] = _state
        PREVIOUS_PARITY[NEXT_STATE[_state, _u], _u] = PARITY[_state, _u]

# both branches side by side, u = 0 in columns 0 to 7 and u = 1 in columns 8 to 15
PREVIOUS_BOTH = PREVIOUS.T.reshape(-1)
NEXT_BOTH = NEXT_STATE.T.reshape(-1)

BLOCK_START = np.array([0] + [-STORED_MAX] * 7, dtype=np.int64)


def sub_block_bounds(k):
    count = SUB_BLOCKS if k >= SHORT_BLOCK else 1
    return [(b * k // count, (b + 1) * k // count) for b in range(count)]


def window_bounds(start, stop):
    return [(first, min(first + WINDOW, stop)) for first in range(start, stop, WINDOW)]


def stored(metric):
    return np.minimum(STORED_MAX, -metric)


def restored(value):
    return -value


def sat7(value):
    return np.clip(value, -64, 63)


def normalize(metric):
    metric = metric - np.maximum.reduce(metric, axis=-1, keepdims=True)
    return np.maximum(metric, METRIC_FLOOR)


def tail_metrics(x, z):
    x = np.atleast_2d(x)
    z = np.atleast_2d(z)
    raw = np.zeros((x.shape[0], 8), dtype=np.int64)
    for start in range(8):
        state = start
        for t in range(3):
            u = (state >> 1 & 1) ^ (state & 1)
            raw[:, start] += u * x[:, t] + PARITY[state, u] * z[:, t]
            state = NEXT_STATE[state, u]
    return stored(raw - raw.max(axis=1, keepdims=True))


class BranchMetrics:
    def __init__(self, lu, lp):
        # tabulate u * Lu + p * Lp by step, batch and branch
        lu = lu.T[:, :, None]
        lp = lp.T[:, :, None]
        u = np.repeat([0, 1], 8)
        self.forward = u * lu + PREVIOUS_PARITY.T.reshape(-1) * lp
        self.backward = u * lu + PARITY.T.reshape(-1) * lp
        self.parity = [PARITY[:, u] * lp for u in (0, 1)]


def forward_window(branch, alpha, first, last):
    metrics = np.empty((last - first,) + alpha.shape, dtype=np.int64)
    for t in range(first, last):
        metrics[t - first] = alpha
        candidates = alpha[:, PREVIOUS_BOTH] + branch.forward[t]
        alpha = normalize(np.maximum(candidates[:, :8], candidates[:, 8:]))
    return stored(metrics), alpha


def backward_window(branch, beta, first, last):
    metrics = np.empty((last - first + 1,) + beta.shape, dtype=np.int64)
    metrics[-1] = beta
    for t in range(last - 1, first - 1, -1):
        candidates = beta[:, NEXT_BOTH] + branch.backward[t]
        beta = normalize(np.maximum(candidates[:, :8], candidates[:, 8:]))
        metrics[t - first] = beta
    return metrics


def window_extrinsic(branch, stack, betas, first, last):
    alpha = restored(stack)
    beta_next = betas[1:]
    best = []
    for u in (0, 1):
        total = alpha + branch.parity[u][first:last] + beta_next[:, :, NEXT_STATE[:, u]]
        best.append(total.max(axis=2))
    return (best[1] - best[0]).T


# The edge arrays hold stored metrics at each sub-block boundary, indexed by the sub-block
# that starts there. Forward edges come from the end of the previous sub-block and backward
# edges from the start of the sub-block itself.
def half_iteration(lu, lp, tail, forward_edges, backward_edges):
    batch, k = lu.shape
    branch = BranchMetrics(lu, lp)
    bounds = sub_block_bounds(k)
    extrinsic = np.zeros((batch, k), dtype=np.int64)
    next_forward = np.zeros_like(forward_edges)
    next_backward = np.zeros_like(backward_edges)

    for b, (start, stop) in enumerate(bounds):
        windows = window_bounds(start, stop)
        count = len(windows)

        # pick the start metrics of both recursions
        if b == 0:
            alpha = np.tile(BLOCK_START, (batch, 1))
        else:
            alpha = restored(forward_edges[:, b])
        if b == len(bounds) - 1:
            beta_last = restored(tail)
        else:
            beta_last = restored(backward_edges[:, b + 1])

        # run slot n: dummy backward on window n + 1, forward on n, real backward on n - 1
        dummy = {}
        stacks = {}
        for slot in range(count + 1):
            if slot + 1 < count:
                first, last = windows[slot + 1]
                zero = np.zeros((batch, 8), dtype=np.int64)
                dummy[slot + 1] = stored(backward_window(branch, zero, first, last)[0])

            if slot < count:
                first, last = windows[slot]
                stacks[slot], alpha = forward_window(branch, alpha, first, last)

            if slot >= 1:
                n = slot - 1
                first, last = windows[n]
                beta = restored(dummy.pop(n + 1)) if n + 1 < count else beta_last
                betas = backward_window(branch, beta, first, last)
                stack = stacks.pop(n)
                extrinsic[:, first:last] = window_extrinsic(branch, stack, betas, first, last)
                if n == 0:
                    next_backward[:, b] = stored(betas[0])

        next_forward[:, b + 1] = stored(alpha)

    return extrinsic, next_forward, next_backward


def decode(ls, lp1, lp2, tail1, tail2, permutation, max_iter, crc_poly=None, et_enable=True):
    ls, lp1, lp2 = (np.atleast_2d(np.asarray(a, dtype=np.int64)) for a in (ls, lp1, lp2))
    batch, k = ls.shape
    tail_first = tail_metrics(*tail1)
    tail_second = tail_metrics(*tail2)

    # start every edge of both orders at zero
    edge_count = len(sub_block_bounds(k)) + 1
    natural_edges = [np.zeros((batch, edge_count, 8), dtype=np.int64) for _ in range(2)]
    interleaved_edges = [np.zeros((batch, edge_count, 8), dtype=np.int64) for _ in range(2)]

    apriori = np.zeros((batch, k), dtype=np.int64)
    decisions = np.zeros((batch, k), dtype=np.int64)
    iterations = np.zeros(batch, dtype=np.int64)
    running = np.ones(batch, dtype=bool)

    for iteration in range(1, max_iter + 1):
        # run the natural half-iteration
        lu = ls + apriori
        extrinsic, *natural_edges = half_iteration(lu, lp1, tail_first, *natural_edges)
        hard = (lu + extrinsic > 0).astype(np.int64)
        sent = sat7(ls + ((3 * extrinsic) >> 2))

        # keep the decisions of blocks that have not ended
        decisions[running] = hard[running]
        iterations[running] = iteration
        if crc_poly is not None and et_enable:
            running &= ~np.array([crc_check(row, crc_poly) for row in hard])

        # The interleaved half-iteration of the last iteration changes no decision, so it is
        # skipped.
        if not running.any() or iteration == max_iter:
            break

        # run the interleaved half-iteration
        extrinsic, *interleaved_edges = half_iteration(sent[:, permutation], lp2, tail_second,
                                                       *interleaved_edges)
        apriori = np.zeros((batch, k), dtype=np.int64)
        apriori[:, permutation] = sat7((3 * extrinsic) >> 2)

    return decisions, iterations
