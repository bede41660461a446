"""Reference functions for the front-end unit tests, written from the
interface description and from TS 36.212 and TS 25.212."""

import random

# A few rows of TS 36.212 table 5.1.3-3 for the cases that the tests run
QPP = {40: (3, 10), 104: (7, 26), 504: (55, 84), 512: (31, 64), 528: (17, 66),
       1056: (17, 66), 1504: (49, 846), 2112: (17, 66), 4032: (127, 168),
       5248: (113, 902), 6144: (263, 480)}

# Primes 7 to 257 with their primitive roots, TS 25.212 table 2
PRIMES = [p for p in range(7, 258) if all(p % d for d in range(2, p))]
ROOTS = [3, 2, 2, 3, 2, 5, 2, 3, 2, 6, 3, 5, 2, 2, 2, 2, 7, 5, 3, 2, 3, 5, 2, 5, 2, 6,
         3, 3, 2, 3, 2, 2, 6, 5, 2, 5, 2, 2, 2, 19, 5, 2, 3, 2, 3, 2, 6, 3, 7, 7, 6, 3]

PATTERN_A = [19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 10, 8, 13, 17, 3, 1, 16, 6, 15, 11]
PATTERN_C = [19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 16, 13, 17, 15, 3, 1, 6, 11, 8, 10]


def bounds(k):
    """End (exclusive) of each of the 16 sub-blocks."""
    if k < 512:
        return [k] * 16
    return [(b + 1) * k // 16 for b in range(16)]


def owner(k, x):
    """(slice, thread, step, slice-local offset) of position x."""
    ends = bounds(k)
    block = sum(1 for e in ends[:15] if x >= e)
    first = 0 if block == 0 else ends[block - 1]
    slice_first = 0 if block < 4 else ends[4 * (block // 4) - 1]
    return block // 4, block % 4, x - first, x - slice_first


def slice_steps(k):
    ends = [0] + bounds(k)
    return [ends[4 * s + 4] - ends[4 * s] for s in range(4)]


def qpp(k):
    f1, f2 = QPP[k]
    return [(f1 * i + f2 * i * i) % k for i in range(k)]


def prime_interleaver(k):
    if k <= 159:
        rows, pattern = 5, [4, 3, 2, 1, 0]
    elif k <= 200 or 481 <= k <= 530:
        rows, pattern = 10, list(range(9, -1, -1))
    else:
        rows = 20
        pattern = PATTERN_C if (2281 <= k <= 2480 or 3161 <= k <= 3210) else PATTERN_A
    if 481 <= k <= 530:
        p, columns = 53, 53
    else:
        p = next(q for q in PRIMES if k <= rows * (q + 1))
        if k <= rows * (p - 1):
            columns = p - 1
        elif k <= rows * p:
            columns = p
        else:
            columns = p + 1
    v = ROOTS[PRIMES.index(p)]
    s = [1]
    for _ in range(1, p - 1):
        s.append(v * s[-1] % p)
    q = [1]
    for _ in range(1, rows):
        c = max(q[-1] + 1, 7)
        while not (all(c % d for d in range(2, c)) and (p - 1) % c != 0):
            c += 1
        q.append(c)
    r = [0] * rows
    for i in range(rows):
        r[pattern[i]] = q[i]
    u = []
    for i in range(rows):
        if columns == p - 1:
            row = [s[(j * r[i]) % (p - 1)] - 1 for j in range(p - 1)]
        else:
            row = [s[(j * r[i]) % (p - 1)] for j in range(p - 1)] + [0]
            if columns == p + 1:
                row.append(p)
                if k == rows * columns and i == rows - 1:
                    row[0], row[p] = row[p], row[0]
        u.append(row)
    out = []
    for j in range(columns):
        for i in range(rows):
            index = pattern[i] * columns + u[pattern[i]][j]
            if index < k:
                out.append(index)
    assert sorted(out) == list(range(k))
    return out


def lte_lists(k):
    """Natural list of every slice: {(slice, offset): value}."""
    pi = qpp(k)
    lists = {}
    for kk in range(k):
        ks, kt, kstep, _ = owner(k, kk)
        i = pi[kk]
        s, _, _, e = owner(k, i)
        lists[(s, e)] = (ks << 11) | (kt << 9) | kstep
    return lists


def prime_lists(k):
    """Both 3G lists and slice fields: {(slice, kind, offset): value}."""
    pi = prime_interleaver(k)
    lists = {}
    for kk in range(k):
        ks, kt, kstep, ke = owner(k, kk)
        i = pi[kk]
        s, t, step, e = owner(k, i)
        lists[(s, "nat", e)] = (kt << 9) | kstep
        lists[(s, "natslice", e)] = ks
        lists[(ks, "int", ke)] = (t << 9) | step
        lists[(ks, "intslice", ke)] = s
    return lists


def tail_metrics(llrs):
    """TAIL word from the twelve tail LLRs."""
    word = 0
    for encoder in range(2):
        x = [llrs[6 * encoder + 2 * t] for t in range(3)]
        z = [llrs[6 * encoder + 2 * t + 1] for t in range(3)]
        raw = []
        for state in range(8):
            r1, r2, r3 = (state >> 2) & 1, (state >> 1) & 1, state & 1
            total = 0
            for t in range(3):
                u, p = r2 ^ r3, r1 ^ r3
                total += u * x[t] + p * z[t]
                r1, r2, r3 = 0, r1, r2
            raw.append(total)
        best = max(raw)
        for state in range(8):
            word |= min(255, best - raw[state]) << (64 * encoder + 8 * state)
    return word


def crc_remainder(bits, poly):
    reg = 0
    for b in bits:
        feedback = ((reg >> 23) & 1) ^ b
        reg = (reg << 1) & 0xFFFFFF
        if feedback:
            reg ^= poly
    return reg


POLY = {1: 0x864CFB, 2: 0x800063}


def block_with_crc(k, crc, rng):
    bits = [rng.randrange(2) for _ in range(k - (24 if crc else 0))]
    if crc:
        rem = crc_remainder(bits + [0] * 24, POLY[crc])
        bits += [(rem >> (23 - n)) & 1 for n in range(24)]
    return bits


def crc_pass(bits, crc):
    return crc_remainder(bits, POLY[crc]) == 0


def lane_words(k, bits):
    """Decision words of each slice lane in sending order, zero words included."""
    ends = [0] + bounds(k)
    lanes = []
    for s in range(4):
        lengths = [ends[4 * s + t + 1] - ends[4 * s + t] for t in range(4)]
        windows = [(n + 31) // 32 for n in lengths]
        words = []
        for w in range(max(windows)):
            for t in range(4):
                value = 0
                if w < windows[t]:
                    first = ends[4 * s + t] + 32 * w
                    for n in range(min(32, lengths[t] - 32 * w)):
                        value |= bits[first + n] << n
                words.append(value)
        lanes.append(words)
    return lanes


def output_words(bits):
    words = []
    for start in range(0, len(bits), 64):
        value = 0
        for n, b in enumerate(bits[start:start + 64]):
            value |= b << n
        words.append(value)
    return words


def header(code, k, crc, iterations):
    return code | (k << 2) | (crc << 15) | (iterations << 17) | (random.getrandbits(100) << 21)


def turbo_beats(k, rng):
    """Header-less region A, tail and region B beats, with the tail LLRs."""
    region_a, region_b = [], []
    for q in slice_steps(k):
        for w in range((q + 9) // 10):
            beat = 0
            for m in range(min(10, q - 10 * w)):
                beat |= rng.getrandbits(12) << (12 * m)
            region_a.append(beat)
        for w in range((q + 20) // 21):
            beat = 0
            for m in range(min(21, q - 21 * w)):
                beat |= rng.getrandbits(6) << (6 * m)
            region_b.append(beat)
    llrs = [rng.randrange(-32, 32) for _ in range(12)]
    tail = rng.getrandbits(56) << 72
    for n, v in enumerate(llrs):
        tail |= (v & 63) << (6 * n)
    return region_a, tail, region_b, llrs
