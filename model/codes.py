# Turbo, TBCC and CRC codes

from math import gcd

import numpy as np

# 3GPP TS 36.212, table 5.1.3-3: turbo code internal interleaver parameters (K, f1, f2)
QPP_TABLE = (
    (40, 3, 10), (48, 7, 12), (56, 19, 42), (64, 7, 16), (72, 7, 18), (80, 11, 20), (88, 5, 22),
    (96, 11, 24), (104, 7, 26), (112, 41, 84), (120, 103, 90), (128, 15, 32), (136, 9, 34),
    (144, 17, 108), (152, 9, 38), (160, 21, 120), (168, 101, 84), (176, 21, 44), (184, 57, 46),
    (192, 23, 48), (200, 13, 50), (208, 27, 52), (216, 11, 36), (224, 27, 56), (232, 85, 58),
    (240, 29, 60), (248, 33, 62), (256, 15, 32), (264, 17, 198), (272, 33, 68), (280, 103, 210),
    (288, 19, 36), (296, 19, 74), (304, 37, 76), (312, 19, 78), (320, 21, 120), (328, 21, 82),
    (336, 115, 84), (344, 193, 86), (352, 21, 44), (360, 133, 90), (368, 81, 46), (376, 45, 94),
    (384, 23, 48), (392, 243, 98), (400, 151, 40), (408, 155, 102), (416, 25, 52), (424, 51, 106),
    (432, 47, 72), (440, 91, 110), (448, 29, 168), (456, 29, 114), (464, 247, 58), (472, 29, 118),
    (480, 89, 180), (488, 91, 122), (496, 157, 62), (504, 55, 84), (512, 31, 64), (528, 17, 66),
    (544, 35, 68), (560, 227, 420), (576, 65, 96), (592, 19, 74), (608, 37, 76), (624, 41, 234),
    (640, 39, 80), (656, 185, 82), (672, 43, 252), (688, 21, 86), (704, 155, 44), (720, 79, 120),
    (736, 139, 92), (752, 23, 94), (768, 217, 48), (784, 25, 98), (800, 17, 80), (816, 127, 102),
    (832, 25, 52), (848, 239, 106), (864, 17, 48), (880, 137, 110), (896, 215, 112),
    (912, 29, 114), (928, 15, 58), (944, 147, 118), (960, 29, 60), (976, 59, 122), (992, 65, 124),
    (1008, 55, 84), (1024, 31, 64), (1056, 17, 66), (1088, 171, 204), (1120, 67, 140),
    (1152, 35, 72), (1184, 19, 74), (1216, 39, 76), (1248, 19, 78), (1280, 199, 240),
    (1312, 21, 82), (1344, 211, 252), (1376, 21, 86), (1408, 43, 88), (1440, 149, 60),
    (1472, 45, 92), (1504, 49, 846), (1536, 71, 48), (1568, 13, 28), (1600, 17, 80),
    (1632, 25, 102), (1664, 183, 104), (1696, 55, 954), (1728, 127, 96), (1760, 27, 110),
    (1792, 29, 112), (1824, 29, 114), (1856, 57, 116), (1888, 45, 354), (1920, 31, 120),
    (1952, 59, 610), (1984, 185, 124), (2016, 113, 420), (2048, 31, 64), (2112, 17, 66),
    (2176, 171, 136), (2240, 209, 420), (2304, 253, 216), (2368, 367, 444), (2432, 265, 456),
    (2496, 181, 468), (2560, 39, 80), (2624, 27, 164), (2688, 127, 504), (2752, 143, 172),
    (2816, 43, 88), (2880, 29, 300), (2944, 45, 92), (3008, 157, 188), (3072, 47, 96),
    (3136, 13, 28), (3200, 111, 240), (3264, 443, 204), (3328, 51, 104), (3392, 51, 212),
    (3456, 451, 192), (3520, 257, 220), (3584, 57, 336), (3648, 313, 228), (3712, 271, 232),
    (3776, 179, 236), (3840, 331, 120), (3904, 363, 244), (3968, 375, 248), (4032, 127, 168),
    (4096, 31, 64), (4160, 33, 130), (4224, 43, 264), (4288, 33, 134), (4352, 477, 408),
    (4416, 35, 138), (4480, 233, 280), (4544, 357, 142), (4608, 337, 480), (4672, 37, 146),
    (4736, 71, 444), (4800, 71, 120), (4864, 37, 152), (4928, 39, 462), (4992, 127, 234),
    (5056, 39, 158), (5120, 39, 80), (5184, 31, 96), (5248, 113, 902), (5312, 41, 166),
    (5376, 251, 336), (5440, 43, 170), (5504, 21, 86), (5568, 43, 174), (5632, 45, 176),
    (5696, 45, 178), (5760, 161, 120), (5824, 89, 182), (5888, 323, 184), (5952, 47, 186),
    (6016, 23, 94), (6080, 47, 190), (6144, 263, 480),
)

QPP = {k: (f1, f2) for k, f1, f2 in QPP_TABLE}

# 3GPP TS 25.212, section 4.2.3.2.3, table 2: primes p and their primitive roots v
UMTS_PRIMES = {
    7: 3, 11: 2, 13: 2, 17: 3, 19: 2, 23: 5, 29: 2, 31: 3, 37: 2, 41: 6, 43: 3,
    47: 5, 53: 2, 59: 2, 61: 2, 67: 2, 71: 7, 73: 5, 79: 3, 83: 2, 89: 3, 97: 5,
    101: 2, 103: 5, 107: 2, 109: 6, 113: 3, 127: 3, 131: 2, 137: 3, 139: 2, 149: 2, 151: 6,
    157: 5, 163: 2, 167: 5, 173: 2, 179: 2, 181: 2, 191: 19, 193: 5, 197: 2, 199: 3, 211: 2,
    223: 3, 227: 2, 229: 6, 233: 3, 239: 7, 241: 7, 251: 6, 257: 3,
}

# 3GPP TS 25.212, section 4.2.3.2.3, table 3: inter-row permutation patterns
UMTS_ROWS_5 = (4, 3, 2, 1, 0)
UMTS_ROWS_10 = (9, 8, 7, 6, 5, 4, 3, 2, 1, 0)
UMTS_ROWS_20A = (19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 10, 8, 13, 17, 3, 1, 16, 6, 15, 11)
UMTS_ROWS_20B = (19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 16, 13, 17, 15, 3, 1, 6, 11, 8, 10)

UMTS_SIZES = range(40, 5115)
TBCC_SIZES = range(24, 257)

CRC24A = 0x864CFB
CRC24B = 0x800063

TBCC_GENERATORS = (0o133, 0o171, 0o165)


def qpp_permutation(k):
    f1, f2 = QPP[k]
    index = np.arange(k, dtype=np.int64)
    return (f1 * index + f2 * index * index) % k


def is_prime(n):
    if n < 2:
        return False
    return all(n % d for d in range(2, int(n ** 0.5) + 1))


def umts_permutation(k):
    if not 40 <= k <= 5114:
        raise ValueError(f"3G block size {k} out of range")

    # choose the rows and the inter-row pattern
    if k <= 159:
        rows, pattern = 5, UMTS_ROWS_5
    elif k <= 200 or 481 <= k <= 530:
        rows, pattern = 10, UMTS_ROWS_10
    elif 2281 <= k <= 2480 or 3161 <= k <= 3210:
        rows, pattern = 20, UMTS_ROWS_20B
    else:
        rows, pattern = 20, UMTS_ROWS_20A

    # choose the prime and the column count
    if 481 <= k <= 530:
        prime = columns = 53
    else:
        prime = min(p for p in UMTS_PRIMES if k <= rows * (p + 1))
        if k <= rows * (prime - 1):
            columns = prime - 1
        elif k <= rows * prime:
            columns = prime
        else:
            columns = prime + 1

    # build the base sequence of the intra-row permutation
    root = UMTS_PRIMES[prime]
    base = [1]
    for _ in range(prime - 2):
        base.append(base[-1] * root % prime)
    base = np.array(base, dtype=np.int64)

    # take the least primes above 6 that are coprime to p - 1
    q = [1]
    candidate = 7
    while len(q) < rows:
        if is_prime(candidate) and gcd(candidate, prime - 1) == 1:
            q.append(candidate)
        candidate += 1
    r = [0] * rows
    for i in range(rows):
        r[pattern[i]] = q[i]

    # permute within each row, intra[i][j] being the original column of permuted column j
    step = np.arange(prime - 1, dtype=np.int64)
    intra = np.zeros((rows, columns), dtype=np.int64)
    for i in range(rows):
        values = base[(step * r[i]) % (prime - 1)]
        if columns == prime - 1:
            intra[i] = values - 1
        else:
            intra[i, :prime - 1] = values
            intra[i, prime - 1] = 0
            if columns == prime + 1:
                intra[i, prime] = prime
    if columns == prime + 1 and k == rows * columns:
        intra[rows - 1, [0, prime]] = intra[rows - 1, [prime, 0]]

    # permute the rows, read out by columns and prune
    order = np.array(pattern)
    matrix = order[:, None] * columns + intra[order]
    out = matrix.T.reshape(-1)
    return out[out < k]


def interleaver(code, k):
    return qpp_permutation(k) if code == 0 else umts_permutation(k)


# RSC trellis: state 4 r1 + 2 r2 + r3, feedback 1 + D^2 + D^3, parity 1 + D + D^3
def _rsc_branch(state, u):
    r1, r2, r3 = state >> 2 & 1, state >> 1 & 1, state & 1
    a = u ^ r2 ^ r3
    return 4 * a + 2 * r1 + r2, a ^ r1 ^ r3


NEXT_STATE = np.array([[_rsc_branch(s, u)[0] for u in (0, 1)] for s in range(8)])
PARITY = np.array([[_rsc_branch(s, u)[1] for u in (0, 1)] for s in range(8)])


def rsc_encode(bits):
    state = 0
    parity = np.zeros(len(bits), dtype=np.int64)
    for i, u in enumerate(bits):
        parity[i] = PARITY[state, u]
        state = NEXT_STATE[state, u]

    # terminate with u = r2 ^ r3
    tail_bits = []
    tail_parity = []
    for _ in range(3):
        u = (state >> 1 & 1) ^ (state & 1)
        tail_bits.append(u)
        tail_parity.append(PARITY[state, u])
        state = NEXT_STATE[state, u]
    return parity, np.array(tail_bits), np.array(tail_parity)


def turbo_encode(bits, permutation):
    bits = np.asarray(bits, dtype=np.int64)
    parity1, x1, z1 = rsc_encode(bits)
    parity2, x2, z2 = rsc_encode(bits[permutation])
    return {"sys": bits, "par1": parity1, "par2": parity2,
            "tail1": (x1, z1), "tail2": (x2, z2)}


def tbcc_codes():
    # code the branch into state s from predecessor ((s & 31) << 1) | b
    codes = np.zeros((64, 2, 3), dtype=np.int64)
    for s in range(64):
        for b in range(2):
            register = (s >> 5) << 6 | (s & 31) << 1 | b
            for j, g in enumerate(TBCC_GENERATORS):
                codes[s, b, j] = bin(register & g).count("1") & 1
    return codes


def tbcc_encode(bits):
    bits = [int(b) for b in bits]
    k = len(bits)
    state = sum(bits[k - i] << (6 - i) for i in range(1, 7))
    out = np.zeros((k, 3), dtype=np.int64)
    for t, u in enumerate(bits):
        register = u << 6 | state
        for j, g in enumerate(TBCC_GENERATORS):
            out[t, j] = bin(register & g).count("1") & 1
        state = u << 5 | state >> 1
    return out


def crc_remainder(bits, poly):
    register = 0
    for bit in bits:
        feedback = (register >> 23 & 1) ^ int(bit)
        register = register << 1 & 0xFFFFFF
        if feedback:
            register ^= poly
    return register


def crc_attach(bits, poly):
    remainder = crc_remainder(bits, poly)
    parity = [remainder >> (23 - i) & 1 for i in range(24)]
    return np.concatenate([np.asarray(bits, dtype=np.int64), parity])


def crc_check(bits, poly):
    return crc_remainder(bits, poly) == 0
