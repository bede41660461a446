# Floating-point max-log-MAP reference decoder

import numpy as np

from .codes import NEXT_STATE, PARITY
from .turbo import NEXT_BOTH, PREVIOUS_BOTH, BranchMetrics

EXTRINSIC_SCALE = 0.75


def tail_metrics(x, z):
    raw = np.zeros((x.shape[0], 8))
    for start in range(8):
        state = start
        for t in range(3):
            u = (state >> 1 & 1) ^ (state & 1)
            raw[:, start] += u * x[:, t] + PARITY[state, u] * z[:, t]
            state = NEXT_STATE[state, u]
    return raw


def max_log_map(lu, lp, beta_end):
    batch, k = lu.shape
    branch = BranchMetrics(lu, lp)

    # run the forward recursion over the whole block
    alphas = np.empty((k, batch, 8))
    alpha = np.full((batch, 8), -np.inf)
    alpha[:, 0] = 0.0
    for t in range(k):
        alphas[t] = alpha
        candidates = alpha[:, PREVIOUS_BOTH] + branch.forward[t]
        alpha = np.maximum(candidates[:, :8], candidates[:, 8:])
        alpha -= alpha.max(axis=1, keepdims=True)

    # run the backward recursion over the whole block
    betas = np.empty((k + 1, batch, 8))
    beta = beta_end - beta_end.max(axis=1, keepdims=True)
    betas[k] = beta
    for t in range(k - 1, -1, -1):
        candidates = beta[:, NEXT_BOTH] + branch.backward[t]
        beta = np.maximum(candidates[:, :8], candidates[:, 8:])
        beta -= beta.max(axis=1, keepdims=True)
        betas[t] = beta

    # compute the extrinsic value of every step
    best = [(alphas + branch.parity[u] + betas[1:][:, :, NEXT_STATE[:, u]]).max(axis=2)
            for u in (0, 1)]
    return (best[1] - best[0]).T


def decode(ls, lp1, lp2, tail1, tail2, permutation, iterations):
    ls, lp1, lp2 = (np.atleast_2d(np.asarray(a, dtype=float)) for a in (ls, lp1, lp2))
    tail_first = tail_metrics(*(np.atleast_2d(np.asarray(a, dtype=float)) for a in tail1))
    tail_second = tail_metrics(*(np.atleast_2d(np.asarray(a, dtype=float)) for a in tail2))
    apriori = np.zeros_like(ls)
    for iteration in range(iterations):
        extrinsic = max_log_map(ls + apriori, lp1, tail_first)
        decisions = (ls + apriori + extrinsic > 0).astype(np.int64)
        if iteration == iterations - 1:
            break
        sent = ls + EXTRINSIC_SCALE * extrinsic
        extrinsic = max_log_map(sent[:, permutation], lp2, tail_second)
        apriori = np.zeros_like(ls)
        apriori[:, permutation] = EXTRINSIC_SCALE * extrinsic
    return decisions
