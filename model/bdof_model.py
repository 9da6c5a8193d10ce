#!/usr/bin/env python3
"""Bit-exact reference model of bdof_satd, with the vector generator for the testbench."""

import argparse
import math
import random
import sys
from collections import namedtuple
from pathlib import Path

# stream fields
SAMPLE_BITS = 14
SAMPLE_MAX = (1 << SAMPLE_BITS) - 1
ROW_SAMPLES = 18
BLOCK = 16
ROWS = 18
PIXEL_BITS = 10
PIXEL_MAX = (1 << PIXEL_BITS) - 1
TAG_BITS = 8
INDEX_BITS = 5
SATD_BITS = 24
ROW_BITS = 684
ROW_HEX_DIGITS = ROW_BITS // 4

# row word layout
L0_LSB = 0
L1_LSB = 252
ORIGINAL_LSB = 504
TAG_LSB = 664
INDEX_LSB = 672
BDOF_BIT = 677
PARITY_LSB = 678
PARITY_GROUPS = 6
PARITY_GROUP_BITS = 113

# standard's shifts at 10 bits
SHIFT1 = 6
SHIFT2 = 4
SHIFT3 = 1
SHIFT4 = 5
OFFSET4 = 16
V_LIMIT = 15

# subblocks
SUBBLOCK = 4
SUBBLOCKS = BLOCK // SUBBLOCK

Position = namedtuple("Position", "gh0 gh1 gv0 gv1 temp_h temp_v di gdx gdy psum")
Sums = namedtuple("Sums", "sgx2 sgy2 sgxgy sgxdi sgydi")
Refinement = namedtuple("Refinement", "positions sums motion samples")
RowFields = namedtuple("RowFields", "l0 l1 original tag index bdof_bit parity parity_ok")
Candidate = namedtuple("Candidate", "name l0 l1 original tag bdof_bit border_original")


def sign(value):
    return (value > 0) - (value < 0)


def clip(low, high, value):
    return max(low, min(high, value))


def leading_one(value):
    return value.bit_length() - 1


def check_array(name, array, rows, columns, maximum):
    if len(array) != rows or any(len(row) != columns for row in array):
        raise ValueError(f"{name} must be {rows}x{columns}")
    for row in array:
        for value in row:
            if not 0 <= value <= maximum:
                raise ValueError(f"{name} sample {value} outside 0..{maximum}")


# Per-position values

def position_values(l0, l1, y, x):
    r = y + 1
    c = x + 1
    gh0 = (l0[r][c + 1] >> SHIFT1) - (l0[r][c - 1] >> SHIFT1)
    gh1 = (l1[r][c + 1] >> SHIFT1) - (l1[r][c - 1] >> SHIFT1)
    gv0 = (l0[r + 1][c] >> SHIFT1) - (l0[r - 1][c] >> SHIFT1)
    gv1 = (l1[r + 1][c] >> SHIFT1) - (l1[r - 1][c] >> SHIFT1)
    return Position(
        gh0=gh0,
        gh1=gh1,
        gv0=gv0,
        gv1=gv1,
        temp_h=(gh0 + gh1) >> SHIFT3,
        temp_v=(gv0 + gv1) >> SHIFT3,
        di=(l1[r][c] >> SHIFT2) - (l0[r][c] >> SHIFT2),
        gdx=gh0 - gh1,
        gdy=gv0 - gv1,
        psum=l0[r][c] + l1[r][c],
    )


def block_positions(l0, l1):
    check_array("l0", l0, ROW_SAMPLES, ROW_SAMPLES, SAMPLE_MAX)
    check_array("l1", l1, ROW_SAMPLES, ROW_SAMPLES, SAMPLE_MAX)
    return [[position_values(l0, l1, y, x) for x in range(BLOCK)] for y in range(BLOCK)]


# Subblock sums

def window(index):
    first = SUBBLOCK * index - 1
    return [clip(0, BLOCK - 1, first + step) for step in range(SUBBLOCK + 2)]


def subblock_sums(positions, k, j):
    sgx2 = sgy2 = sgxgy = sgxdi = sgydi = 0
    for y in window(k):
        for x in window(j):
            value = positions[y][x]
            sgx2 += abs(value.temp_h)
            sgy2 += abs(value.temp_v)
            sgxgy += sign(value.temp_v) * value.temp_h
            sgxdi += sign(value.temp_h) * value.di
            sgydi += sign(value.temp_v) * value.di
    return Sums(sgx2, sgy2, sgxgy, sgxdi, sgydi)


def block_sums(positions):
    return [[subblock_sums(positions, k, j) for j in range(SUBBLOCKS)] for k in range(SUBBLOCKS)]


# Shift solver

def solve(sums, bdof=True):
    if not bdof:
        return 0, 0

    vx = 0
    if sums.sgx2 > 0:
        vx = clip(-V_LIMIT, V_LIMIT, (sums.sgxdi << 2) >> leading_one(sums.sgx2))

    vy = 0
    if sums.sgy2 > 0:
        numerator = (sums.sgydi << 2) - ((vx * sums.sgxgy) >> 1)
        vy = clip(-V_LIMIT, V_LIMIT, numerator >> leading_one(sums.sgy2))

    return vx, vy


# Sample correction

def correct_sample(position, vx, vy):
    offset = vx * position.gdx + vy * position.gdy
    return clip(0, PIXEL_MAX, (position.psum + offset + OFFSET4) >> SHIFT4)


def refine(l0, l1, bdof=True):
    positions = block_positions(l0, l1)
    sums = block_sums(positions)
    motion = [[solve(sums[k][j], bdof) for j in range(SUBBLOCKS)] for k in range(SUBBLOCKS)]
    samples = []
    for y in range(BLOCK):
        row = []
        for x in range(BLOCK):
            vx, vy = motion[y // SUBBLOCK][x // SUBBLOCK]
            row.append(correct_sample(positions[y][x], vx, vy))
        samples.append(row)
    return Refinement(positions, sums, motion, samples)


# SATD

def hadamard4(values):
    a, b, c, d = values
    return [a + b + c + d, a - b + c - d, a + b - c - d, a - b - c + d]


def subblock_satd(residual):
    rows = [hadamard4(row) for row in residual]
    columns = [hadamard4([rows[i][u] for i in range(SUBBLOCK)]) for u in range(SUBBLOCK)]
    return sum(abs(value) for column in columns for value in column)


def block_satd(refined, original):
    check_array("original", original, BLOCK, BLOCK, PIXEL_MAX)
    total = 0
    for top in range(0, BLOCK, SUBBLOCK):
        for left in range(0, BLOCK, SUBBLOCK):
            residual = [
                [refined[top + i][left + u] - original[top + i][left + u] for u in range(SUBBLOCK)]
                for i in range(SUBBLOCK)
            ]
            total += subblock_satd(residual)
    return total


def cost_word(satd, tag):
    if satd >= 1 << SATD_BITS:
        raise ValueError(f"SATD {satd} does not fit {SATD_BITS} bits")
    return (tag << SATD_BITS) | satd


def candidate_cost(l0, l1, orig, tag, bdof_bit, bdof_enable=1):
    if not 0 <= tag < 1 << TAG_BITS:
        raise ValueError(f"tag {tag} outside 8 bits")
    refined = refine(l0, l1, bool(bdof_bit) and bool(bdof_enable)).samples
    return cost_word(block_satd(refined, orig), tag)


# Row word

def pack_field(values, bits):
    word = 0
    for index, value in enumerate(values):
        if not 0 <= value < 1 << bits:
            raise ValueError(f"field value {value} outside {bits} bits")
        word |= value << (index * bits)
    return word


def unpack_field(word, count, bits):
    mask = (1 << bits) - 1
    return [(word >> (index * bits)) & mask for index in range(count)]


def parity_bits(word):
    parity = 0
    for group in range(PARITY_GROUPS):
        bits = (word >> (group * PARITY_GROUP_BITS)) & ((1 << PARITY_GROUP_BITS) - 1)
        parity |= (bin(bits).count("1") & 1) << group
    return parity


def pack_row(l0_row, l1_row, original_row, tag, index, bdof_bit):
    if len(l0_row) != ROW_SAMPLES or len(l1_row) != ROW_SAMPLES or len(original_row) != BLOCK:
        raise ValueError("row must hold 18 L0, 18 L1 and 16 original samples")
    word = pack_field(l0_row, SAMPLE_BITS) << L0_LSB
    word |= pack_field(l1_row, SAMPLE_BITS) << L1_LSB
    word |= pack_field(original_row, PIXEL_BITS) << ORIGINAL_LSB
    word |= pack_field([tag], TAG_BITS) << TAG_LSB
    word |= pack_field([index], INDEX_BITS) << INDEX_LSB
    word |= pack_field([bdof_bit], 1) << BDOF_BIT
    return word | (parity_bits(word) << PARITY_LSB)


def unpack_row(word):
    if not 0 <= word < 1 << ROW_BITS:
        raise ValueError("row word must fit 684 bits")
    payload = word & ((1 << PARITY_LSB) - 1)
    parity = word >> PARITY_LSB
    return RowFields(
        l0=unpack_field(word >> L0_LSB, ROW_SAMPLES, SAMPLE_BITS),
        l1=unpack_field(word >> L1_LSB, ROW_SAMPLES, SAMPLE_BITS),
        original=unpack_field(word >> ORIGINAL_LSB, BLOCK, PIXEL_BITS),
        tag=(word >> TAG_LSB) & ((1 << TAG_BITS) - 1),
        index=(word >> INDEX_LSB) & ((1 << INDEX_BITS) - 1),
        bdof_bit=(word >> BDOF_BIT) & 1,
        parity=parity,
        parity_ok=parity == parity_bits(payload),
    )


def candidate_rows(l0, l1, original, tag, bdof_bit, border_original=None):
    border = border_original or ([0] * BLOCK, [0] * BLOCK)
    rows = []
    for index in range(ROWS):
        if index == 0:
            original_row = border[0]
        elif index == ROWS - 1:
            original_row = border[1]
        else:
            original_row = original[index - 1]
        rows.append(pack_row(l0[index], l1[index], original_row, tag, index, bdof_bit))
    return rows


def rows_to_candidate(words):
    if len(words) != ROWS:
        raise ValueError("a candidate is 18 rows")
    fields = [unpack_row(word) for word in words]
    l0 = [row.l0 for row in fields]
    l1 = [row.l1 for row in fields]
    original = [row.original for row in fields[1:ROWS - 1]]
    return l0, l1, original, fields[0].tag, fields[0].bdof_bit


def row_hex(word):
    return f"{word:0{ROW_HEX_DIGITS}x}"


# Directed candidates

def plane(function, rows=ROW_SAMPLES, columns=ROW_SAMPLES):
    return [[function(r, c) for c in range(columns)] for r in range(rows)]


def flat(value, size=ROW_SAMPLES):
    return plane(lambda r, c: value, size, size)


def transpose(array):
    return [list(row) for row in zip(*array)]


def bent_sign(y, x):
    # (-1) to the inner product of the two-bit coordinates: every 4x4 Hadamard
    # coefficient of this pattern has the same magnitude, which maximises SATD.
    return -1 if bin((y & 3) & (x & 3)).count("1") & 1 else 1


def average(l0, l1):
    return refine(l0, l1, bdof=False).samples


def directed_candidates():
    ramp_x = plane(lambda r, c: 4096 + 64 * c)
    ramp_y = transpose(ramp_x)
    steep_x = plane(lambda r, c: 1000 + 128 * c)
    cross_l0 = plane(lambda r, c: 4096 + 128 * c)
    cross_l1 = plane(lambda r, c: 4160 + 128 * r)
    edge_l0 = plane(lambda r, c: 0 if c <= 8 else SAMPLE_MAX)
    edge_l1 = plane(lambda r, c: 0 if c <= 9 else SAMPLE_MAX)
    bent_high = plane(lambda r, c: SAMPLE_MAX if bent_sign(r - 1, c - 1) > 0 else 0)
    bent_original = plane(lambda y, x: 0 if bent_sign(y, x) > 0 else PIXEL_MAX, BLOCK, BLOCK)
    mid = flat(512, BLOCK)
    single = plane(lambda y, x: PIXEL_MAX if (y, x) == (5, 6) else 512, BLOCK, BLOCK)
    clip_average = average(ramp_x, flat(4736))
    return [
        Candidate("flat with a DC offset", flat(8192), flat(8352), flat(500, BLOCK), 0x00, 1, None),
        Candidate("horizontal ramp", steep_x, plane(lambda r, c: 1160 + 128 * c), mid, 0x01, 1, None),
        Candidate("vertical ramp", transpose(steep_x), plane(lambda r, c: 1160 + 128 * r), mid, 0x02, 1, None),
        Candidate("horizontal clip", ramp_x, flat(4736), clip_average, 0x03, 1, None),
        Candidate("vertical clip", ramp_y, flat(4736), average(ramp_y, flat(4736)), 0x04, 1, None),
        Candidate("horizontal clip, BDOF off", ramp_x, flat(4736), clip_average, 0x05, 0, None),
        Candidate("crossed ramps", cross_l0, cross_l1, average(cross_l0, cross_l1), 0x06, 1, None),
        Candidate("saturated vertical edge", edge_l0, edge_l1, mid, 0x07, 1, None),
        Candidate("saturated horizontal edge", transpose(edge_l1), transpose(edge_l0), mid, 0x08, 1, None),
        Candidate("all zero against white", flat(0), flat(0), flat(PIXEL_MAX, BLOCK), 0x09, 1, None),
        Candidate("all full scale against black", flat(SAMPLE_MAX), flat(SAMPLE_MAX), flat(0, BLOCK), 0x0A, 1, None),
        Candidate("single residual", flat(8192), flat(8192), single, 0x0B, 1, None),
        Candidate("largest SATD", bent_high, bent_high, bent_original, 0xFF, 0, None),
        Candidate("largest SATD, BDOF on", bent_high, bent_high, bent_original, 0xFE, 1, None),
    ]


# Random candidates

def noisy(rng, value, spread):
    return clip(0, SAMPLE_MAX, value + rng.randint(-spread, spread))


def smooth_pair(rng):
    base = rng.randint(2000, 14000)
    slope_x = rng.uniform(-300, 300)
    slope_y = rng.uniform(-300, 300)
    shift_x = rng.uniform(-1.5, 1.5)
    shift_y = rng.uniform(-1.5, 1.5)
    spread = rng.choice([0, 8, 64, 256])

    texture = rng.choice([0, 200, 800])

    def surface(r, c, dr, dc):
        ripple = texture * math.sin(0.7 * (c + dc)) * math.cos(0.5 * (r + dr))
        return base + slope_x * (c + dc) + slope_y * (r + dr) + ripple

    l0 = plane(lambda r, c: noisy(rng, int(surface(r, c, 0, 0)), spread))
    l1 = plane(lambda r, c: noisy(rng, int(surface(r, c, shift_y, shift_x)), spread))
    return l0, l1


def uniform_pair(rng):
    return (plane(lambda r, c: rng.randint(0, SAMPLE_MAX)), plane(lambda r, c: rng.randint(0, SAMPLE_MAX)))


def saturated_pair(rng):
    def pick(r, c):
        return rng.choice([0, SAMPLE_MAX])

    return plane(pick), plane(pick)


def random_original(rng, l0, l1):
    if rng.random() < 0.5:
        return plane(lambda y, x: rng.randint(0, PIXEL_MAX), BLOCK, BLOCK)
    plain = average(l0, l1)
    return plane(lambda y, x: clip(0, PIXEL_MAX, plain[y][x] + rng.randint(-20, 20)), BLOCK, BLOCK)


def random_candidate(rng, number):
    kind = rng.choice(["smooth", "smooth", "smooth", "uniform", "saturated"])
    l0, l1 = {"smooth": smooth_pair, "uniform": uniform_pair, "saturated": saturated_pair}[kind](rng)
    original = random_original(rng, l0, l1)
    border = tuple([rng.randint(0, PIXEL_MAX) for _ in range(BLOCK)] for _ in range(2))
    bdof_bit = 0 if rng.random() < 0.2 else 1
    tag = rng.randint(0, (1 << TAG_BITS) - 1)
    return Candidate(f"random {number} {kind}", l0, l1, original, tag, bdof_bit, border)


def vector_set(seed, count):
    candidates = directed_candidates()[:count]
    rng = random.Random(seed)
    for number in range(count - len(candidates)):
        candidates.append(random_candidate(rng, number))
    return candidates


# Vector files

def solver_word(sums, motion):
    fields = [
        (sums.sgx2, 14),
        (sums.sgy2, 14),
        (sums.sgxgy, 15),
        (sums.sgxdi, 17),
        (sums.sgydi, 17),
        (motion[0], 5),
        (motion[1], 5),
    ]
    word = 0
    offset = 0
    for value, bits in fields:
        word |= (value & ((1 << bits) - 1)) << offset
        offset += bits
    return word


def write_vectors(directory, seed, count):
    directory.mkdir(parents=True, exist_ok=True)
    candidates = vector_set(seed, count)
    command = f"model/bdof_model.py vectors --seed {seed} --count {count}"
    header = f"// generated by {command}, do not edit\n"
    rows = [header]
    costs = [header]
    costs_off = [header]
    solver = [header, "// one 88-bit word per subblock, k then j, from the MSB: 0 (1), vy (5), vx (5), "
                      "sGydI (17), sGxdI (17), sGxGy (15), sGy2 (14), sGx2 (14); "
                      "vx and vy as solved, before the BDOF enable\n"]
    index = [f"# generated by {command}, do not edit\n", "# candidate tag bdof satd satd_bdof_off name\n"]

    for number, candidate in enumerate(candidates):
        words = candidate_rows(candidate.l0, candidate.l1, candidate.original, candidate.tag,
                               candidate.bdof_bit, candidate.border_original)
        rows.extend(row_hex(word) + "\n" for word in words)

        refinement = refine(candidate.l0, candidate.l1, bool(candidate.bdof_bit))
        cost = cost_word(block_satd(refinement.samples, candidate.original), candidate.tag)
        cost_off = candidate_cost(candidate.l0, candidate.l1, candidate.original, candidate.tag,
                                  candidate.bdof_bit, bdof_enable=0)
        costs.append(f"{cost:08x}\n")
        costs_off.append(f"{cost_off:08x}\n")

        for k in range(SUBBLOCKS):
            for j in range(SUBBLOCKS):
                sums = refinement.sums[k][j]
                word = solver_word(sums, solve(sums))
                solver.append(f"{word:022x}\n")

        index.append(f"{number} 0x{candidate.tag:02x} {candidate.bdof_bit} "
                     f"{cost & 0xFFFFFF} {cost_off & 0xFFFFFF} {candidate.name}\n")

    outputs = {
        "vectors_rows.hex": rows,
        "vectors_costs.hex": costs,
        "vectors_costs_bdof_off.hex": costs_off,
        "vectors_solver.hex": solver,
        "vectors_index.txt": index,
    }
    for name, lines in outputs.items():
        (directory / name).write_text("".join(lines))
    return candidates


# Trace of one candidate

def print_trace(candidate, stream):
    refinement = refine(candidate.l0, candidate.l1, bool(candidate.bdof_bit))
    stream.write(f"candidate {candidate.name}, tag 0x{candidate.tag:02x}, BDOF bit {candidate.bdof_bit}\n")
    for k in range(SUBBLOCKS):
        for j in range(SUBBLOCKS):
            sums = refinement.sums[k][j]
            vx, vy = refinement.motion[k][j]
            stream.write(f"subblock {k},{j}: sGx2 {sums.sgx2} sGy2 {sums.sgy2} sGxGy {sums.sgxgy} "
                         f"sGxdI {sums.sgxdi} sGydI {sums.sgydi} vx {vx} vy {vy}\n")
    for row in refinement.samples:
        stream.write(" ".join(f"{value:4d}" for value in row) + "\n")
    satd = block_satd(refinement.samples, candidate.original)
    stream.write(f"SATD {satd}, cost word {cost_word(satd, candidate.tag):08x}\n")


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Reference model of the bdof_satd BDOF and SATD unit.")
    commands = parser.add_subparsers(dest="command", required=True)

    vectors = commands.add_parser("vectors", help="write the row, cost and solver vector files")
    vectors.add_argument("--seed", type=int, default=1, help="seed of the random candidates")
    vectors.add_argument("--count", type=int, default=40, help="number of candidates")
    vectors.add_argument("--out", type=Path, default=Path("tests/cases"), help="output folder")

    trace = commands.add_parser("trace", help="print sums, refinement and SATD of one candidate of the set")
    trace.add_argument("--seed", type=int, default=1)
    trace.add_argument("--count", type=int, default=40)
    trace.add_argument("candidate", type=int, help="candidate number in the set")

    options = parser.parse_args(arguments)
    if options.count < 1:
        parser.error("--count must be at least 1")

    if options.command == "vectors":
        candidates = write_vectors(options.out, options.seed, options.count)
        print(f"wrote {len(candidates)} candidates to {options.out}")
    else:
        candidates = vector_set(options.seed, options.count)
        if not 0 <= options.candidate < len(candidates):
            parser.error(f"candidate must be 0..{len(candidates) - 1}")
        print_trace(candidates[options.candidate], sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
