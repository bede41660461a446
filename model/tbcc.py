# Wrap-around Viterbi decoder for the TBCC

import numpy as np

from .codes import tbcc_codes

CODES = tbcc_codes()
STATES = np.arange(64)
PREDECESSOR = [((STATES & 31) << 1) | b for b in (0, 1)]


def decode(llrs):
    llrs = np.asarray(llrs, dtype=np.int64)
    k = len(llrs)
    metrics = np.zeros(64, dtype=np.int64)
    survivors = np.zeros((k, 64), dtype=np.int64)

    # run two passes over the block and keep the survivors of the second
    for second in (False, True):
        for t in range(k):
            gamma = CODES @ llrs[t]
            candidate0 = metrics[PREDECESSOR[0]] + gamma[:, 0]
            candidate1 = metrics[PREDECESSOR[1]] + gamma[:, 1]
            new = np.maximum(candidate0, candidate1) - metrics.max()
            if second:
                survivors[t] = candidate1 > candidate0
            metrics = np.clip(new, -512, 511)

    # trace back from the lowest state with the largest metric
    state = int(np.argmax(metrics))
    bits = np.zeros(k, dtype=np.int64)
    for t in range(k - 1, -1, -1):
        bits[t] = state >> 5
        state = ((state & 31) << 1) | int(survivors[t, state])
    return bits
