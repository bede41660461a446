# Engine streams and test blocks

from dataclasses import dataclass, field

import numpy as np

from . import tbcc, turbo
from .codes import (CRC24A, CRC24B, crc_attach, crc_check, interleaver, tbcc_encode,
                    turbo_encode)

LTE = 0
UMTS = 1
TBCC = 2

CRC_NONE = 0
CRC_A = 1
CRC_B = 2
CRC_POLY = {CRC_A: CRC24A, CRC_B: CRC24B}

SLICES = 4
REGION_A_STEPS = 10
REGION_B_STEPS = 21
TBCC_STEPS = 7
WORD_BITS = 64


@dataclass
class Block:
    code: int
    k: int
    crc: int
    max_iter: int
    bits: np.ndarray
    llrs: dict = field(default_factory=dict)


def slice_bounds(k):
    if k < turbo.SHORT_BLOCK:
        return [(0, k)] + [(k, k)] * (SLICES - 1)
    return [(s * k // SLICES, (s + 1) * k // SLICES) for s in range(SLICES)]


def header_beat(code, k, crc, max_iter):
    return code | k << 2 | crc << 15 | max_iter << 17


def pack(values, width):
    word = 0
    mask = (1 << width) - 1
    for position, value in enumerate(values):
        word |= (int(value) & mask) << (width * position)
    return word


def unpack(word, width, count):
    mask = (1 << width) - 1
    values = [(word >> (width * position)) & mask for position in range(count)]
    return [v - (1 << width) if v >> (width - 1) else v for v in values]


def beats(block):
    out = [header_beat(block.code, block.k, block.crc, block.max_iter)]
    llrs = block.llrs

    # pack TBCC steps, three LLRs a step and seven steps a beat
    if block.code == TBCC:
        coded = llrs["tbcc"]
        for first in range(0, block.k, TBCC_STEPS):
            steps = coded[first:first + TBCC_STEPS]
            out.append(pack(steps.reshape(-1), 6))
        return out

    # pack region A, systematic and parity 1 LLRs of ten steps a beat
    for start, stop in slice_bounds(block.k):
        for first in range(start, stop, REGION_A_STEPS):
            last = min(first + REGION_A_STEPS, stop)
            pairs = np.stack([llrs["sys"][first:last], llrs["par1"][first:last]], axis=1)
            out.append(pack(pairs.reshape(-1), 6))

    # pack the tail, x and z of three steps for each encoder in turn
    tail = []
    for x, z in (llrs["tail1"], llrs["tail2"]):
        for t in range(3):
            tail += [x[t], z[t]]
    out.append(pack(tail, 6))

    # pack region B, parity 2 LLRs of 21 interleaved steps a beat
    for start, stop in slice_bounds(block.k):
        for first in range(start, stop, REGION_B_STEPS):
            last = min(first + REGION_B_STEPS, stop)
            out.append(pack(llrs["par2"][first:last], 6))
    return out


def parse_beats(stream):
    blocks = []
    position = 0
    while position < len(stream):
        # read the header, mapping reserved values as the engine does
        header = stream[position]
        position += 1
        code = header & 3
        k = header >> 2 & 0x1FFF
        crc = header >> 15 & 3
        max_iter = header >> 17 & 15
        code = LTE if code == 3 else code
        crc = CRC_NONE if crc == 3 else crc
        max_iter = max(max_iter, 1)
        llrs = {}

        if code == TBCC:
            count = -(-k // TBCC_STEPS)
            values = []
            for beat in stream[position:position + count]:
                values += unpack(beat, 6, 3 * TBCC_STEPS)
            llrs["tbcc"] = np.array(values[:3 * k]).reshape(k, 3)
            position += count
            blocks.append(Block(code, k, crc, max_iter, None, llrs))
            continue

        # read region A, the tail and region B
        systematic = []
        parity1 = []
        for start, stop in slice_bounds(k):
            for first in range(start, stop, REGION_A_STEPS):
                steps = min(REGION_A_STEPS, stop - first)
                values = unpack(stream[position], 6, 2 * steps)
                systematic += values[0::2]
                parity1 += values[1::2]
                position += 1
        tail = unpack(stream[position], 6, 12)
        position += 1
        parity2 = []
        for start, stop in slice_bounds(k):
            for first in range(start, stop, REGION_B_STEPS):
                parity2 += unpack(stream[position], 6, min(REGION_B_STEPS, stop - first))
                position += 1
        llrs["sys"] = np.array(systematic)
        llrs["par1"] = np.array(parity1)
        llrs["par2"] = np.array(parity2)
        llrs["tail1"] = (np.array(tail[0:6:2]), np.array(tail[1:6:2]))
        llrs["tail2"] = (np.array(tail[6:12:2]), np.array(tail[7:12:2]))
        blocks.append(Block(code, k, crc, max_iter, None, llrs))
    return blocks


def decode_blocks(blocks, et_enable=True):
    # decode blocks of one code, size, CRC and iteration limit together as one batch
    groups = {}
    for index, block in enumerate(blocks):
        groups.setdefault((block.code, block.k, block.crc, block.max_iter), []).append(index)

    results = [None] * len(blocks)
    for (code, k, crc, max_iter), members in groups.items():
        poly = CRC_POLY.get(crc)
        if code == TBCC:
            decoded = [(tbcc.decode(blocks[i].llrs["tbcc"]), 0) for i in members]
        else:
            llrs = [blocks[i].llrs for i in members]
            stacked = {name: np.stack([item[name] for item in llrs])
                       for name in ("sys", "par1", "par2")}
            tails = [tuple(np.stack([item[tail][j] for item in llrs]) for j in (0, 1))
                     for tail in ("tail1", "tail2")]
            decisions, iterations = turbo.decode(
                stacked["sys"], stacked["par1"], stacked["par2"], *tails,
                interleaver(code, k), max_iter, poly, et_enable)
            decoded = list(zip(decisions, iterations.tolist()))
        for i, (bits, iterations) in zip(members, decoded):
            crc_ok = poly is not None and crc_check(bits, poly)
            results[i] = (bits, iterations, bool(crc_ok))
    return results


def decode_block(block, et_enable=True):
    return decode_blocks([block], et_enable)[0]


def dec_words(bits, iterations, crc_ok):
    count = -(-len(bits) // WORD_BITS)
    words = []
    for w in range(count):
        data = pack(bits[WORD_BITS * w:WORD_BITS * (w + 1)], 1)
        side = 0
        if w == count - 1:
            side = 1 | int(crc_ok) << 1 | iterations << 2
        words.append((data, side))
    return words


def channel(bits, ebn0_db, rng, rate=1 / 3):
    sigma = np.sqrt(1 / (2 * rate * 10 ** (ebn0_db / 10)))
    return (2 * np.asarray(bits) - 1) + sigma * rng.standard_normal(np.shape(bits))


def quantize(samples, scale=8):
    # 6-bit LLR is the sample times scale, rounded and saturated, so a clean symbol gives +-scale
    return np.clip(np.rint(scale * samples), -32, 31).astype(np.int64)


def make_block(code, k, crc, max_iter, ebn0_db, seed, scale=8):
    # use the legacy generator because its stream is frozen, so vectors regenerate exactly
    rng = np.random.RandomState(seed)
    poly = CRC_POLY.get(crc)
    payload = k - 24 if poly else k
    bits = rng.randint(0, 2, payload).astype(np.int64)
    if poly:
        bits = crc_attach(bits, poly)

    if code == TBCC:
        coded = tbcc_encode(bits)
        llrs = {"tbcc": quantize(channel(coded, ebn0_db, rng), scale)}
        return Block(code, k, crc, max_iter, bits, llrs)

    coded = turbo_encode(bits, interleaver(code, k))
    stream = np.concatenate([coded["sys"], coded["par1"], coded["par2"],
                             *coded["tail1"], *coded["tail2"]])
    received = quantize(channel(stream, ebn0_db, rng), scale)
    tails = received[3 * k:].reshape(4, 3)
    llrs = {"sys": received[:k], "par1": received[k:2 * k], "par2": received[2 * k:3 * k],
            "tail1": (tails[0], tails[1]), "tail2": (tails[2], tails[3])}
    return Block(code, k, crc, max_iter, bits, llrs)
