"""Hand-worked checks of the bdof_satd reference model."""

import random
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

import bdof_model as model  # noqa: E402

FULL = 16383


def array(function, size=18):
    return [[function(r, c) for c in range(size)] for r in range(size)]


def constant(value, size=18):
    return array(lambda r, c: value, size)


def column_of(samples, x):
    return [samples[y][x] for y in range(16)]


# Per-position values

def test_one_neighbourhood():
    # Position (0, 0) reads padded (1, 1) and its four neighbours.
    # L0: right 64 >> 6 = 1, left 63 >> 6 = 0, below 200 >> 6 = 3, above 1000 >> 6 = 15,
    #     centre 100 >> 4 = 6
    # L1: right 16383 >> 6 = 255, left 0, below 0, above 255, centre 15 >> 4 = 0
    # gH0 = 1 (shifting after the difference would give 0), gH1 = 255
    # gV0 = 3 - 15 = -12, gV1 = 0 - 255 = -255
    # tempH = 256 >> 1 = 128, tempV = -267 >> 1 = -134 (floor, not -133)
    # dI = 0 - 6 = -6, gdx = 1 - 255 = -254, gdy = -12 + 255 = 243, psum = 115
    l0 = constant(0)
    l1 = constant(0)
    l0[1][2], l0[1][0], l0[2][1], l0[0][1], l0[1][1] = 64, 63, 200, 1000, 100
    l1[1][2], l1[1][0], l1[2][1], l1[0][1], l1[1][1] = FULL, 0, 0, FULL, 15

    value = model.position_values(l0, l1, 0, 0)

    assert value == model.Position(gh0=1, gh1=255, gv0=-12, gv1=-255, temp_h=128, temp_v=-134,
                                   di=-6, gdx=-254, gdy=243, psum=115)


def test_window_is_clamped_to_the_block():
    assert model.window(0) == [0, 0, 1, 2, 3, 4]
    assert model.window(1) == [3, 4, 5, 6, 7, 8]
    assert model.window(2) == [7, 8, 9, 10, 11, 12]
    assert model.window(3) == [11, 12, 13, 14, 15, 15]


def test_subblock_sums_from_set_terms():
    # With tempH = 3, tempV = -2 and dI = 5 at every position, each window of
    # 36 positions gives sGx2 = 108, sGy2 = 72, sGxGy = 36 * -1 * 3 = -108,
    # sGxdI = 36 * 5 = 180 and sGydI = 36 * -1 * 5 = -180.
    uniform = model.Position(0, 0, 0, 0, 3, -2, 5, 0, 0, 0)
    positions = [[uniform] * 16 for _ in range(16)]

    assert model.subblock_sums(positions, 2, 1) == model.Sums(108, 72, -108, 180, -180)

    # A single term in the corner is counted twice in each direction by the
    # clamped window, so four times, and by no other subblock.
    quiet = model.Position(0, 0, 0, 0, 0, 0, 0, 0, 0, 0)
    positions = [[quiet] * 16 for _ in range(16)]
    positions[0][0] = model.Position(0, 0, 0, 0, 7, 1, -3, 0, 0, 0)

    assert model.subblock_sums(positions, 0, 0) == model.Sums(28, 4, 28, -12, -12)
    assert model.subblock_sums(positions, 0, 1) == model.Sums(0, 0, 0, 0, 0)


# Flat block

def test_flat_block_with_a_dc_offset():
    # L0 = 8192, L1 = 8352: no gradient anywhere, dI = 522 - 512 = 10.
    # sign(0) = 0, so sGxdI and sGydI stay 0 although every dI is 10.
    # Output (8192 + 8352 + 16) >> 5 = 16560 >> 5 = 517, the plain bi-average.
    # Against an original of 500 every 4x4 block has only DC = 16 * 17 = 272,
    # so the SATD is 16 * 272 = 4352.
    l0 = constant(8192)
    l1 = constant(8352)

    refinement = model.refine(l0, l1)

    for row in refinement.positions:
        for value in row:
            assert (value.temp_h, value.temp_v, value.di, value.psum) == (0, 0, 10, 16544)
    for row in refinement.sums:
        assert row == [model.Sums(0, 0, 0, 0, 0)] * 4
    for row in refinement.motion:
        assert row == [(0, 0)] * 4
    assert refinement.samples == constant(517, 16)
    assert model.candidate_cost(l0, l1, constant(500, 16), 0x12, 1) == 0x12000000 + 4352


# Ramps

def test_pure_horizontal_ramp():
    # L0 = L1 = 1000 + 128c, so P >> 6 = 15 + 2c and gH = 4 in both lists.
    # tempH = 4, dI = 0, sGx2 = 36 * 4 = 144 and every other sum is 0.
    # Output (2000 + 256c + 16) >> 5 = 63 + 8c = 71 + 8x.
    l0 = array(lambda r, c: 1000 + 128 * c)

    refinement = model.refine(l0, l0)

    assert refinement.positions[7][9] == model.Position(4, 4, 0, 0, 4, 0, 0, 0, 0, 2 * (1000 + 1280))
    for row in refinement.sums:
        assert row == [model.Sums(144, 0, 0, 0, 0)] * 4
    assert refinement.motion == [[(0, 0)] * 4] * 4
    assert refinement.samples == [[71 + 8 * x for x in range(16)]] * 16


def test_horizontal_ramp_with_offset_has_no_vertical_term():
    # L1 = L0 + 160: gH1 = 4 still, dI = 10 everywhere.
    # sGx2 = 144, sGxdI = 360, sGy2 = 0.
    # vx = (360 << 2) >> floor(log2 144) = 1440 >> 7 = 11, vy = 0.
    # gdx = 0, so the output is the bi-average (2176 + 256c) >> 5 = 76 + 8x.
    l0 = array(lambda r, c: 1000 + 128 * c)
    l1 = array(lambda r, c: 1160 + 128 * c)

    refinement = model.refine(l0, l1)

    assert refinement.sums[2][1] == model.Sums(144, 0, 0, 360, 0)
    assert refinement.motion == [[(11, 0)] * 4] * 4
    assert refinement.samples == [[76 + 8 * x for x in range(16)]] * 16


def test_vertical_ramp_has_sgx2_zero_and_sgy2_positive():
    # The previous case turned by 90 degrees: sGx2 = 0, sGy2 = 144, sGydI = 360.
    # vx = 0 and vy = 1440 >> 7 = 11. Output 76 + 8y.
    l0 = array(lambda r, c: 1000 + 128 * r)
    l1 = array(lambda r, c: 1160 + 128 * r)

    refinement = model.refine(l0, l1)

    assert refinement.sums[1][3] == model.Sums(0, 144, 0, 0, 360)
    assert refinement.motion == [[(0, 11)] * 4] * 4
    assert refinement.samples == [[76 + 8 * y] * 16 for y in range(16)]


# Clip limits

# L0 = 4096 + 64c and L1 = 4736: gH0 = 2, gH1 = 0, tempH = 1, gdx = 2.
# dI = 296 - (256 + 4c) = 40 - 4c. The clamped window columns of subblock
# column j are c = {1,1,2,3,4,5}, {4..9}, {8..13}, {12..16,16}, whose sums
# are 16, 39, 63 and 86, so sGxdI = 6 * (6 * 40 - 4 * sum) = 1440 - 24 * sum:
#   j = 0: 1056, vx = 4224 >> 5 = 132, clipped to 15
#   j = 1: 504, vx = 2016 >> 5 = 63, clipped to 15
#   j = 2: -72, vx = -288 >> 5 = -9
#   j = 3: -624, vx = -2496 >> 5 = -78, clipped to -15
# sGx2 = 36, so the shift is 5. Output (8832 + 64c + 2vx + 16) >> 5:
#   vx = 15: 277 + 2c = 279 + 2x, vx = -9 or -15: 275 + 2c = 277 + 2x,
#   vx = 0 (BDOF off): 276 + 2c = 278 + 2x.
CLIP_SGXDI = [1056, 504, -72, -624]
CLIP_MOTION = [15, 15, -9, -15]
CLIP_ROW = [279 + 2 * x for x in range(8)] + [277 + 2 * x for x in range(8, 16)]


def clip_inputs():
    return array(lambda r, c: 4096 + 64 * c), constant(4736)


def test_horizontal_clip_at_plus_and_minus_15():
    l0, l1 = clip_inputs()

    refinement = model.refine(l0, l1)

    for k in range(4):
        assert [sums.sgxdi for sums in refinement.sums[k]] == CLIP_SGXDI
        assert [sums.sgx2 for sums in refinement.sums[k]] == [36] * 4
        assert refinement.motion[k] == [(vx, 0) for vx in CLIP_MOTION]
    assert refinement.samples == [CLIP_ROW] * 16


def test_vertical_clip_with_sgx2_zero():
    # The same block turned: sGx2 = 0, sGy2 = 36, sGydI by subblock row k.
    l0, l1 = clip_inputs()
    l0 = [list(row) for row in zip(*l0)]

    refinement = model.refine(l0, l1)

    for k in range(4):
        assert refinement.sums[k] == [model.Sums(0, 36, 0, 0, CLIP_SGXDI[k])] * 4
        assert refinement.motion[k] == [(0, CLIP_MOTION[k])] * 4
    assert refinement.samples == [[CLIP_ROW[y]] * 16 for y in range(16)]


def test_crossed_ramps_use_sgxgy_in_vy():
    # L0 = 4096 + 128c and L1 = 4160 + 128r: gH0 = 4, gV1 = 4, the others 0.
    # tempH = tempV = 2, gdx = 4, gdy = -4, dI = 4 + 8(r - c).
    # sGx2 = sGy2 = sGxGy = 72 (shift 6) and sGxdI = sGydI = 144 + 48 * (rows - columns)
    # with the window sums above (16, 39, 63, 86).
    # Diagonal: sGxdI = 144, vx = 576 >> 6 = 9,
    #   vy = (576 - ((9 * 72) >> 1)) >> 6 = (576 - 324) >> 6 = 3.
    #   Without the sGxGy term vy would be 9.
    # (0, 1): sGxdI = 144 - 48 * 23 = -960, vx = -3840 >> 6 = -60 -> -15,
    #   vy = (-3840 + 540) >> 6 = -52 -> -15.
    # (1, 0): sGxdI = 1248, vx = 78 -> 15, vy = (4992 - 540) >> 6 = 69 -> 15.
    # Output (8256 + 128(r + c) + offset + 16) >> 5 = 258 + 4(r + c) + ((16 + offset) >> 5).
    # Diagonal offset 9 * 4 + 3 * -4 = 24 adds 1, off the diagonal offset = 0.
    l0 = array(lambda r, c: 4096 + 128 * c)
    l1 = array(lambda r, c: 4160 + 128 * r)

    refinement = model.refine(l0, l1)

    assert refinement.sums[1][1] == model.Sums(72, 72, 72, 144, 144)
    assert refinement.sums[0][1] == model.Sums(72, 72, 72, -960, -960)
    assert refinement.sums[1][0] == model.Sums(72, 72, 72, 1248, 1248)
    for k in range(4):
        for j in range(4):
            expected = (9, 3) if k == j else (-15, -15) if k < j else (15, 15)
            assert refinement.motion[k][j] == expected
    assert refinement.samples[0][0] == 258 + 4 * 2 + 1
    assert refinement.samples[0][4] == 258 + 4 * 6
    assert refinement.samples[15][15] == 258 + 4 * 32 + 1
    assert model.refine(l0, l1, bdof=False).samples[0][0] == 258 + 4 * 2


# Saturated input

def test_saturated_edge():
    # L0 steps from 0 to 16383 between c = 8 and 9, L1 one column later.
    # gH0 = 255 at x = 7, 8 and gH1 = 255 at x = 8, 9, so
    #   tempH = 127, 255, 127 and gdx = 255, 0, -255 at x = 7, 8, 9.
    # dI = 0 - 1023 at x = 8 only, where tempH > 0.
    # j = 1 (x 3..8): sGx2 = 6 * (127 + 255) = 2292, sGxdI = -6138,
    #   vx = -24552 >> 11 = -12 (floor of -11.99)
    # j = 2 (x 7..12): sGx2 = 6 * 509 = 3054, same sGxdI, vx = -12
    # j = 0 and 3 see no edge: vx = 0. Every tempV is 0, so vy = 0.
    # x = 7: (0 - 3060 + 16) >> 5 = -96 clips to 0
    # x = 8: (16383 + 16) >> 5 = 512
    # x = 9: (32766 + 3060 + 16) >> 5 = 1120 clips to 1023
    l0 = array(lambda r, c: 0 if c <= 8 else FULL)
    l1 = array(lambda r, c: 0 if c <= 9 else FULL)

    refinement = model.refine(l0, l1)

    row = refinement.positions[4]
    assert [row[x].temp_h for x in (6, 7, 8, 9, 10)] == [0, 127, 255, 127, 0]
    assert [row[x].gdx for x in (7, 8, 9)] == [255, 0, -255]
    assert [row[x].di for x in (7, 8, 9)] == [0, -1023, 0]
    assert refinement.sums[0][1] == model.Sums(2292, 0, 0, -6138, 0)
    assert refinement.sums[3][2] == model.Sums(3054, 0, 0, -6138, 0)
    assert refinement.motion == [[(0, 0), (-12, 0), (-12, 0), (0, 0)]] * 4
    assert refinement.samples == [[0] * 8 + [512] + [1023] * 7] * 16


def test_saturated_flat_blocks():
    # (0 + 0 + 16) >> 5 = 0 and (32766 + 16) >> 5 = 1024, clipped to 1023.
    assert model.refine(constant(0), constant(0)).samples == constant(0, 16)
    assert model.refine(constant(FULL), constant(FULL)).samples == constant(1023, 16)


@pytest.mark.parametrize("seed", range(6))
def test_full_range_values_fit_the_specified_widths(seed):
    rng = random.Random(seed)
    l0 = array(lambda r, c: rng.choice([0, FULL]) if seed % 2 else rng.randint(0, FULL))
    l1 = array(lambda r, c: rng.choice([0, FULL]) if seed % 2 else rng.randint(0, FULL))

    refinement = model.refine(l0, l1)

    def signed(value, bits):
        return -(1 << (bits - 1)) <= value < 1 << (bits - 1)

    for row in refinement.positions:
        for value in row:
            assert all(signed(part, 9) for part in value[:6])
            assert signed(value.di, 11)
            assert signed(value.gdx, 10) and signed(value.gdy, 10)
            assert 0 <= value.psum < 1 << 15
    for row in refinement.sums:
        for sums in row:
            assert 0 <= sums.sgx2 < 1 << 14 and 0 <= sums.sgy2 < 1 << 14
            assert signed(sums.sgxgy, 15)
            assert signed(sums.sgxdi, 17) and signed(sums.sgydi, 17)


def test_samples_outside_14_bits_are_refused():
    l0 = constant(0)
    l0[3][3] = FULL + 1

    with pytest.raises(ValueError):
        model.refine(l0, constant(0))


# BDOF off

def test_bdof_off_gives_the_plain_bi_average():
    # The clip case with vx = vy = 0 gives 278 + 2x everywhere. Against an
    # original equal to the refined block, BDOF off leaves a residual of +1 in
    # the left half and -1 in the right half: 16 blocks of DC 16, SATD 256.
    l0, l1 = clip_inputs()
    refined = [CLIP_ROW] * 16

    off = model.refine(l0, l1, bdof=False)

    assert off.motion == [[(0, 0)] * 4] * 4
    assert off.samples == [[278 + 2 * x for x in range(16)]] * 16
    assert model.solve(model.Sums(36, 36, 0, 1056, 1056), bdof=False) == (0, 0)
    assert model.candidate_cost(l0, l1, refined, 0x5A, 1, 1) == 0x5A000000
    assert model.candidate_cost(l0, l1, refined, 0x5A, 1, 0) == 0x5A000100
    assert model.candidate_cost(l0, l1, refined, 0x5A, 0, 1) == 0x5A000100


# Solver alone

def test_solver_leading_one_shift():
    # sGx2 = 4095 has its leading one at 11: vx = (1000 << 2) >> 11 = 1.
    # sGx2 = 4096 shifts by 12: vx = 4000 >> 12 = 0, then vy = (-300 << 2) >> 0 = -1200 -> -15.
    # Negative values round down: (-1 << 2) >> 3 = -1.
    assert model.solve(model.Sums(4095, 0, 0, 1000, 0)) == (1, 0)
    assert model.solve(model.Sums(4096, 1, 0, 1000, -300)) == (0, -15)
    assert model.solve(model.Sums(8, 0, 0, -1, 0)) == (-1, 0)
    # vx = 12 >> 2 = 3, vy = (-12 - ((3 * -7) >> 1)) >> 0 = -12 + 11 = -1.
    # Halving after the subtraction would give 4, rounding -10.5 towards zero -2.
    assert model.solve(model.Sums(4, 1, -7, 3, -3)) == (3, -1)
    # vx = 5 << 2 = 20 -> 15, vy = (8 - ((15 * 3) >> 1)) >> 1 = (8 - 22) >> 1 = -7
    assert model.solve(model.Sums(1, 2, 3, 5, 2)) == (15, -7)


# SATD

def test_hadamard_of_one_row():
    assert model.hadamard4([1, 2, 3, 4]) == [10, -2, -4, 0]


@pytest.mark.parametrize("position, residual", [((0, 0), 1), ((1, 2), -1), ((3, 3), 1023), ((2, 1), -1023)])
def test_single_residual_gives_16_times_its_size(position, residual):
    block = [[0] * 4 for _ in range(4)]
    block[position[0]][position[1]] = residual

    assert model.subblock_satd(block) == 16 * abs(residual)


def test_single_residual_in_a_candidate():
    # Flat 8192 predictions refine to (16384 + 16) >> 5 = 512. One original
    # sample of 1023 leaves one residual of -511: SATD = 16 * 511 = 8176.
    original = constant(512, 16)
    original[5][6] = 1023

    cost = model.candidate_cost(constant(8192), constant(8192), original, 0x0B, 1)

    assert cost == 0x0B000000 + 8176


def test_saturated_edge_satd():
    # Residuals against 512: -512 in x 0..7 (8 blocks of 16 * 512 = 8192),
    # 511 in x 12..15 (4 blocks of 16 * 511 = 8176), and rows of [0, 511, 511, 511]
    # in x 8..11. Those rows transform to [1533, -511, -511, 511], and four equal
    # rows give 4 times that in the first coefficient row: 12264 a block.
    # Total 65536 + 32704 + 49056 = 147296.
    l0 = array(lambda r, c: 0 if c <= 8 else FULL)
    l1 = array(lambda r, c: 0 if c <= 9 else FULL)

    assert model.subblock_satd([[0, 511, 511, 511]] * 4) == 12264
    assert model.candidate_cost(l0, l1, constant(512, 16), 0x07, 1) == 0x07000000 + 147296


def test_largest_satd_fits_22_bits():
    # Sum of squares of the coefficients is 16 times that of the residuals, so by
    # Cauchy-Schwarz one 4x4 block gives at most sqrt(16 * 16 * 16) * 1023 = 65472.
    # The sign pattern (-1) ** popcount(y & x) reaches it (every coefficient is
    # 4 * 1023), and 16 blocks give 1047552, below 2 ** 20 and so within 22 bits.
    # Searching every sign pattern (the first fixed, since -r gives the same SATD)
    # confirms the bound on the model's transform.
    def bent(y, x):
        return -1 if bin(y & x & 3).count("1") % 2 else 1

    refined = array(lambda y, x: 1023 if bent(y, x) > 0 else 0, 16)
    original = array(lambda y, x: 0 if bent(y, x) > 0 else 1023, 16)
    high = array(lambda r, c: FULL if bent(r - 1, c - 1) > 0 else 0)

    assert model.block_satd(refined, original) == 1047552
    assert model.candidate_cost(high, high, original, 0xFF, 0) == 0xFF000000 + 1047552
    assert 1047552 < 1 << 22

    best = 0
    for pattern in range(1 << 15):
        signs = [1] + [-1 if pattern >> i & 1 else 1 for i in range(15)]
        block = [[1023 * signs[4 * i + u] for u in range(4)] for i in range(4)]
        best = max(best, model.subblock_satd(block))
    assert best == 65472


def test_cost_word_layout():
    assert model.cost_word(0x3FFFFF, 0xA5) == 0xA53FFFFF
    with pytest.raises(ValueError):
        model.cost_word(1 << 24, 0)


# Row word

def empty_row():
    return dict(l0_row=[0] * 18, l1_row=[0] * 18, original_row=[0] * 16, tag=0, index=0, bdof_bit=0)


@pytest.mark.parametrize("field, position, value, bit, parity", [
    # L0 sample 0 bit 0: group 0 (bits 0..112), parity bit 678
    ("l0_row", 0, 1, 0, 678),
    # L0 sample 8 bit 0 is bit 112, the last of group 0
    ("l0_row", 8, 1, 112, 678),
    # L0 sample 8 bit 1 is bit 113, the first of group 1
    ("l0_row", 8, 2, 113, 679),
    # L0 sample 17 bit 13 is bit 251, group 2 (226..338)
    ("l0_row", 17, 1 << 13, 251, 680),
    # L1 sample 0 bit 0 is bit 252, group 2
    ("l1_row", 0, 1, 252, 680),
    # L1 sample 17 bit 13 is bit 503, group 4 (452..564)
    ("l1_row", 17, 1 << 13, 503, 682),
    # original sample 0 bit 0 is bit 504, group 4
    ("original_row", 0, 1, 504, 682),
    # original sample 15 bit 9 is bit 663, group 5 (565..677)
    ("original_row", 15, 1 << 9, 663, 683),
])
def test_sample_bit_and_parity_positions(field, position, value, bit, parity):
    row = empty_row()
    row[field][position] = value

    assert model.pack_row(**row) == (1 << bit) | (1 << parity)


def test_side_field_positions():
    # Tag 0x80 is bit 671, row index 17 = 0b10001 sets bits 672 and 676 (an even
    # count in group 5, so no parity bit), and the BDOF bit is bit 677.
    assert model.pack_row(**dict(empty_row(), tag=0x80)) == (1 << 671) | (1 << 683)
    assert model.pack_row(**dict(empty_row(), index=17)) == (1 << 672) | (1 << 676)
    assert model.pack_row(**dict(empty_row(), bdof_bit=1)) == (1 << 677) | (1 << 683)
    assert model.row_hex(1 << 683) == "8" + "0" * 170
    assert model.row_hex(1) == "0" * 170 + "1"


def test_parity_of_a_full_row_and_a_flipped_bit():
    # 18 samples of 16383 fill bits 0..251 with ones: 113 in group 0 (odd),
    # 113 in group 1 (odd) and 26 in group 2 (even).
    row = dict(empty_row(), l0_row=[FULL] * 18)

    word = model.pack_row(**row)

    assert word >> 678 == 0b000011
    fields = model.unpack_row(word)
    assert fields.parity_ok and fields.l0 == [FULL] * 18
    assert not model.unpack_row(word ^ (1 << 300)).parity_ok
    assert not model.unpack_row(word ^ (1 << 681)).parity_ok


def test_candidate_rows_and_framing():
    l0 = array(lambda r, c: 100 * r + c)
    l1 = array(lambda r, c: FULL - 100 * r - c)
    original = array(lambda y, x: 64 * (y % 16) + x, 16)
    border = ([1] * 16, [2] * 16)

    words = model.candidate_rows(l0, l1, original, 0x3C, 0, border)

    assert len(words) == 18
    fields = [model.unpack_row(word) for word in words]
    assert [row.index for row in fields] == list(range(18))
    assert fields[0].original == [1] * 16 and fields[17].original == [2] * 16
    assert fields[5].original == original[4]
    assert all(row.tag == 0x3C and row.bdof_bit == 0 and row.parity_ok for row in fields)
    assert model.rows_to_candidate(words) == (l0, l1, original, 0x3C, 0)

    # The tag and BDOF bit come from row 0 only, whatever the later rows carry.
    words[17] = model.pack_row(l0[17], l1[17], border[1], 0xC3, 17, 1)
    assert model.rows_to_candidate(words) == (l0, l1, original, 0x3C, 0)


# Vector files

def read_lines(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/bdof_model.py")
    return [line for line in lines if not line.startswith("//")]


def test_vector_files_are_current_and_consistent(tmp_path):
    # The committed files must match a fresh run, and the costs must follow from
    # the rows as the block would read them.
    model.main(["vectors", "--out", str(tmp_path)])
    committed = REPOSITORY / "tests" / "cases"
    for name in ["vectors_rows.hex", "vectors_costs.hex", "vectors_costs_bdof_off.hex",
                 "vectors_solver.hex", "vectors_index.txt"]:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name

    rows = read_lines(tmp_path / "vectors_rows.hex")
    costs = read_lines(tmp_path / "vectors_costs.hex")
    costs_off = read_lines(tmp_path / "vectors_costs_bdof_off.hex")
    assert len(rows) == 40 * 18 and len(costs) == 40 and len(costs_off) == 40
    assert all(len(line) == 171 for line in rows)
    assert all(len(line) == 8 for line in costs + costs_off)

    for number in range(40):
        words = [int(line, 16) for line in rows[18 * number:18 * number + 18]]
        assert all(model.unpack_row(word).parity_ok for word in words)
        l0, l1, original, tag, bdof_bit = model.rows_to_candidate(words)
        assert model.candidate_cost(l0, l1, original, tag, bdof_bit, 1) == int(costs[number], 16)
        assert model.candidate_cost(l0, l1, original, tag, bdof_bit, 0) == int(costs_off[number], 16)


def test_vector_set_covers_the_edges():
    candidates = model.vector_set(1, 40)
    samples = {value for candidate in candidates for prediction in (candidate.l0, candidate.l1)
               for row in prediction for value in row}
    costs = [model.candidate_cost(c.l0, c.l1, c.original, c.tag, c.bdof_bit) for c in candidates]
    motion = {value for c in candidates for row in model.refine(c.l0, c.l1).motion
              for pair in row for value in pair}

    assert {0, FULL} <= samples
    assert any(c.bdof_bit == 0 for c in candidates)
    assert {15, -15} <= motion
    assert max(cost & 0xFFFFFF for cost in costs) == 1047552
