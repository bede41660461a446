"""Slice datapath arithmetic"""

METRIC_MIN = -512
METRIC_MAX = 511
STATES = 8


def turbo_branch(state, bit):
    """Return the next state and the parity bit of one turbo encoder step."""
    r1 = (state >> 2) & 1
    r2 = (state >> 1) & 1
    r3 = state & 1
    feedback = bit ^ r2 ^ r3
    parity = feedback ^ r1 ^ r3
    return 4 * feedback + 2 * r1 + r2, parity


def limit(value, low, high):
    return max(low, min(high, value))


def choose(first, second):
    """Return the larger candidate and 1 when the second is strictly larger."""
    if second > first:
        return second, 1
    return first, 0


def normalize(metrics):
    top = max(metrics)
    return [max(METRIC_MIN, metric - top) for metric in metrics]


def forward_step(alpha, lu, lp):
    """Return alpha(k+1) and the selections from alpha(k)."""
    candidates = [[None, None] for _ in range(STATES)]
    for state in range(STATES):
        for bit in (0, 1):
            target, parity = turbo_branch(state, bit)
            candidates[target][bit] = alpha[state] + bit * lu + parity * lp
    chosen = [choose(first, second) for first, second in candidates]
    return normalize([value for value, _ in chosen]), [select for _, select in chosen]


def backward_step(beta_next, lu, lp):
    """Return beta(k) and the selections from beta(k+1)."""
    chosen = []
    for state in range(STATES):
        branch = []
        for bit in (0, 1):
            target, parity = turbo_branch(state, bit)
            branch.append(beta_next[target] + bit * lu + parity * lp)
        chosen.append(choose(branch[0], branch[1]))
    return normalize([value for value, _ in chosen]), [select for _, select in chosen]


def tbcc_pass(pred0, pred1, gamma0, gamma1, offset):
    """Return eight new TBCC metrics and their survivor bits."""
    metrics = []
    survivors = []
    for index in range(STATES):
        value, select = choose(pred0[index] + gamma0[index], pred1[index] + gamma1[index])
        metrics.append(limit(value - offset, METRIC_MIN, METRIC_MAX))
        survivors.append(select)
    return metrics, survivors


def stored_form(metric):
    return min(255, -metric)


def sat7(value):
    return limit(value, -64, 63)


def raw_extrinsic(alpha_stored, beta, lp):
    best = [None, None]
    for state in range(STATES):
        for bit in (0, 1):
            target, parity = turbo_branch(state, bit)
            total = -alpha_stored[state] + parity * lp + beta[target]
            if best[bit] is None or total > best[bit]:
                best[bit] = total
    return best[1] - best[0]


def llr_output(alpha_stored, beta, ls, la, lp, interleaved):
    """Return the sent value and the hard decision of one step."""
    extrinsic = raw_extrinsic(alpha_stored, beta, lp)
    scaled = (3 * extrinsic) >> 2
    if interleaved:
        return sat7(scaled), 0
    return sat7(ls + scaled), int(ls + la + extrinsic > 0)
