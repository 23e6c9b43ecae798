"""Checks of the reference model against the specification's rules and exact arithmetic."""

import filecmp
import math
import pathlib
import random
import subprocess
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import etdfe_model as model  # noqa: E402
import gen_cases  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
TWO = Fraction(2)


# Exact rational form of the float rules

def decode(a):
    exponent = (a >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | (a & 0x7FFFFF)) * TWO ** (exponent - 150)
    return -value if a >> 31 else value


def floor_log2(x):
    e = x.numerator.bit_length() - x.denominator.bit_length()
    if TWO ** e > x:
        e -= 1
    elif TWO ** (e + 1) <= x:
        e += 1
    return e


def encode_truncated(x):
    """Truncate toward zero to 24 significant bits, then apply the range rules."""
    if x == 0:
        return 0
    sign = int(x < 0)
    magnitude = abs(x)
    e = floor_log2(magnitude)
    significand = math.floor(magnitude / TWO ** (e - 23))
    assert 1 << 23 <= significand < 1 << 24
    if e + 127 < 1:
        return 0
    if e + 127 > 255:
        return (sign << 31) | 0x7FFFFFFF
    return (sign << 31) | ((e + 127) << 23) | (significand - (1 << 23))


def reference_mul(a, b):
    return encode_truncated(decode(a) * decode(b))


def reference_add(a, b):
    large, small = decode(a), decode(b)
    if abs(small) > abs(large):
        large, small = small, large
    if large == 0:
        return 0
    grid = TWO ** (floor_log2(abs(large)) - 26)
    kept = math.floor(abs(small) / grid) * grid
    return encode_truncated(large + (kept if small >= 0 else -kept))


def reference_recip(a):
    return encode_truncated(1 / decode(a))


SPECIAL = [0x00000000, 0x80000000, 0x00012345, 0x807FFFFF, 0x00800000, 0x80800000, 0x3F800000,
           0xBF800000, 0x3FFFFFFF, 0x7F7FFFFF, 0x7F800000, 0x7FFFFFFF, 0xFFFFFFFF, 0x4B000001]


def random_float(rng, low=1, high=255):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def operand_pairs(rng, count):
    pairs = [(a, b) for a in SPECIAL for b in SPECIAL]
    for _ in range(count):
        kind = rng.randrange(7)
        a = random_float(rng)
        if kind == 0:
            b = random_float(rng)
        elif kind == 1:
            # Near cancellation
            exponent = (a >> 23) & 0xFF
            shift = rng.choice([-1, 0, 0, 1])
            b = ((a ^ (1 << 31)) & ~(0xFF << 23)) | (max(1, min(255, exponent + shift)) << 23)
            b ^= rng.getrandbits(rng.randint(0, 8))
        elif kind == 2:
            # Exponents within the shifted operand's reach
            exponent = (a >> 23) & 0xFF
            b = random_float(rng, max(1, exponent - 30), min(255, exponent + 30))
        elif kind == 3:
            a = random_float(rng, 200, 255)
            b = random_float(rng, 180, 255)
        elif kind == 4:
            a = random_float(rng, 1, 60)
            b = random_float(rng, 1, 60)
        elif kind == 5:
            # Same sign near the top, so sums overflow
            a = random_float(rng, 254, 255)
            b = (a & (1 << 31)) | (random_float(rng, 253, 255) & 0x7FFFFFFF)
        else:
            b = random_float(rng, 1, 30)
            a = random_float(rng, 1, 30)
        pairs.append((a, b))
    return pairs


def test_float_mul_matches_rational():
    rng = random.Random(11)
    overflow = underflow = 0
    for a, b in operand_pairs(rng, 20000):
        result = model.fp_mul(a, b)
        assert result == reference_mul(a, b), (hex(a), hex(b))
        overflow += (result & 0x7FFFFFFF) == 0x7FFFFFFF
        underflow += result == 0 and decode(a) != 0 and decode(b) != 0
    assert overflow > 100 and underflow > 100


def test_float_add_matches_rational():
    rng = random.Random(12)
    cancelled = overflow = underflow = 0
    for a, b in operand_pairs(rng, 20000):
        result = model.fp_add(a, b)
        assert result == reference_add(a, b), (hex(a), hex(b))
        assert model.fp_add(b, a) == result
        assert model.fp_sub(a, b) == reference_add(a, b ^ (1 << 31))
        big = max(abs(decode(a)), abs(decode(b)))
        if result and big and abs(decode(result)) < big * TWO ** -8:
            cancelled += 1
        overflow += (result & 0x7FFFFFFF) == 0x7FFFFFFF
        underflow += result == 0 and decode(a) + decode(b) != 0
    assert cancelled > 500 and overflow > 100 and underflow > 50


def test_float_add_examples():
    one = 0x3F800000
    assert model.fp_add(one, one ^ (1 << 31)) == 0
    assert model.fp_add(0x7FFFFFFF, 0x7FFFFFFF) == 0x7FFFFFFF
    assert model.fp_add(0xFFFFFFFF, 0xFFFFFFFF) == 0xFFFFFFFF
    # 1 - 2^-24 is exact because the smaller operand keeps 3 guard bits
    assert model.fp_sub(one, 0x33800000) == 0x3F7FFFFF
    # smallest normal minus a neighbour underflows to +0
    assert model.fp_sub(0x00800001, 0x00800000) == 0


def test_float_recip_matches_rational():
    rng = random.Random(13)
    operands = [random_float(rng) for _ in range(20000)]
    operands += [(sign << 31) | (e << 23) for sign in (0, 1) for e in range(1, 256)]
    operands += [(sign << 31) | (e << 23) | 0x7FFFFF for sign in (0, 1) for e in range(1, 256)]
    for a in operands:
        assert model.fp_recip(a) == reference_recip(a), hex(a)
    assert model.fp_recip(0x3F800000) == 0x3F800000
    assert model.fp_recip(0x40000000) == 0x3F000000
    assert model.fp_recip(0x7E800000) == 0x00800000
    assert model.fp_recip(0x7F000000) == 0
    assert model.fp_recip(0x7F400000) == 0


def test_float_from_int_and_fixed():
    rng = random.Random(14)
    values = [0, 1, -1, (1 << 39) - 1, -(1 << 39), (1 << 24) + 1, -((1 << 24) + 3)]
    values += [rng.randint(-(1 << 39), (1 << 39) - 1) >> rng.randint(0, 39) for _ in range(5000)]
    for x in values:
        assert model.fp_from_int(x) == encode_truncated(Fraction(x)), x
        assert decode(model.fp_scale2(model.fp_from_int(x), -2)) == decode(model.fp_from_int(x)) / 4
    for a in [random_float(rng, 90, 150) for _ in range(5000)] + SPECIAL:
        exact = decode(a) * TWO ** 20
        expected = max(-(1 << 27), min((1 << 27) - 1, math.trunc(exact)))
        assert model.fp_to_fixed(a) == expected, hex(a)


def test_float_value():
    for a in SPECIAL:
        assert model.fp_value(a) == decode(a)
    assert model.fp_from_float(-1.5) == 0xBFC00000
    assert model.fp_from_float(2.0 ** 100) == 0x71800000


def test_float_order():
    rng = random.Random(15)
    values = [random_float(rng) for _ in range(2000)] + SPECIAL
    for a, b in zip(values, values[1:]):
        assert (model.fp_key(a) < model.fp_key(b)) == (decode(a) < decode(b))


# Chain datapath

def test_cordic_example_and_datapath_width():
    assert int(model.cordic_envelope([-2048], [-2048])[0]) == 2896
    assert int(model.cordic_envelope([0], [0])[0]) == 0

    # Every input keeps x and y inside the 16-bit datapath
    i_values, q_values = np.meshgrid(np.arange(-2048, 2048, dtype=np.int32),
                                     np.arange(-2048, 2048, dtype=np.int32))
    x = 4 * np.abs(i_values.ravel())
    y = 4 * q_values.ravel()
    for k in range(12):
        up = y >= 0
        step_x = np.where(up, y >> k, -(y >> k))
        step_y = np.where(up, -(x >> k), x >> k)
        x += step_x
        y += step_y
        assert max(x.max(), -x.min(), y.max(), -y.min()) < 1 << 15
    sample = np.random.default_rng(0).integers(0, x.size, 200000)
    r = np.minimum(4095, (x[sample].astype(np.int64) * 39797 + (1 << 17)) >> 18)
    i_sample = i_values.ravel()[sample]
    q_sample = q_values.ravel()[sample]
    assert np.array_equal(model.cordic_envelope(i_sample, q_sample), r)
    assert np.abs(r - np.hypot(i_sample, q_sample)).max() < 2.5


def test_shaper_floor_and_bound():
    rng = np.random.default_rng(1)
    passes = model.shaper_passes(np.zeros(100, dtype=np.int64), 700)
    assert all((v == 700).all() for v in passes)
    r = rng.integers(0, 4096, 3000)
    floor = 1000
    passes = model.shaper_passes(r, floor)
    assert (passes[3] >= r).all() and (passes[3] >= floor).all() and (passes[3] <= 4095).all()
    impulse = np.zeros(40, dtype=np.int64)
    impulse[20] = 2560
    first = model.shaper_passes(impulse, 0)[1]
    assert list(first[16:25]) == [max(int((h * 2560 + 128) >> 8), 2560 if k == 4 else 0)
                                  for k, h in enumerate(model.KERNEL)]


def test_farrow():
    rng = np.random.default_rng(2)
    x = rng.integers(-2048, 2048, 500)
    assert np.array_equal(model.farrow(x, 0), x)
    ramp = np.arange(-1000, 1000, 7, dtype=np.int64)
    for mu in (1, 64, 128, 192, 255):
        y = model.farrow(ramp, mu)[3:-3]
        assert np.abs(y - (ramp[3:-3] - 7 * mu / 256)).max() <= 1.0
    for mu in (37, 128, 250):
        y = model.farrow(x, mu)[3:-3]
        t = mu / 256
        ahead, p0, p1, p2 = x[4:-2], x[3:-3], x[2:-4], x[1:-5]
        exact = 0.5 * (2 * p0 + (p1 - ahead) * t + (2 * ahead - 5 * p0 + 4 * p1 - p2) * t ** 2
                       + (3 * (p0 - p1) + p2 - ahead) * t ** 3)
        assert np.abs(y - exact).max() <= 2.0


def test_farrow_by_hand():
    # x(n - 2), x(n - 1), x(n), x(n + 1) = 7, -20, 40, 100 at mu 128: C1 -120, C2 -87, C3 87,
    # t2 -44, t1 -142, y = (80 - 71 + 1) >>> 1
    assert model.farrow(np.array([7, -20, 40, 100]), 128)[2] == 5
    assert model.farrow(np.array([7, -20, 40, 100]), 0)[2] == 40


def test_supply_index_interpolates_previous():
    sup = np.array([1000, 1000, 2000, 2000, 1500], dtype=np.int64)
    assert list(model.supply_index(sup, 0)) == list(sup)
    assert list(model.supply_index(sup, 192)) == [1000, 1000, 1250, 2000, 1875]


def stream(count, rng, valid_fraction=1.0):
    valid = (rng.random(count) < valid_fraction).astype(np.int64)
    valid[:128] = 0
    return valid, rng.integers(-2048, 2048, count), rng.integers(-2048, 2048, count)


def test_unity_gain_passes_input():
    rng = np.random.default_rng(3)
    valid, i, q = stream(1000, rng, 0.8)
    run = model.run_chain(valid, np.zeros(1000), i, q, model.ChainSettings(floor=300))
    lines = run.lines
    assert np.array_equal(lines["out_i"][45:], i[:-45] * valid[:-45])
    assert np.array_equal(lines["out_q"][45:], q[:-45] * valid[:-45])
    assert np.array_equal(lines["out_valid"][45:], valid[:-45])


@pytest.mark.parametrize("offset", range(-3, 4))
def test_latency_per_offset(offset):
    count = 400
    valid = np.zeros(count, dtype=np.int64)
    valid[200] = 1
    i = np.full(count, 1500)
    envelope = int(model.cordic_envelope([1500], [0])[0])
    run = model.run_chain(valid, np.zeros(count), i, np.zeros(count),
                          model.ChainSettings(offset=offset, floor=100))
    assert list(np.nonzero(run.lines["out_valid"])[0]) == [245 + max(-offset, 0)]
    assert list(np.nonzero(run.lines["env_valid"])[0]) == [245 + max(offset, 0)]
    assert run.lines["out_i"][245 + max(-offset, 0)] == 1500
    assert (run.lines["env_supply"][:150] == 100).all()
    assert run.lines["env_supply"][245 + max(offset, 0)] == envelope


def test_idle_supply_map():
    count = 200
    settings = model.ChainSettings(floor=900, scale=0x0E00, supply_offset=-400)
    run = model.run_chain(np.zeros(count), np.zeros(count), np.zeros(count), np.zeros(count), settings)
    assert (run.lines["env_supply"] == ((900 * 0xE00 + 2048) >> 12) - 400).all()
    settings = model.ChainSettings(floor=300, scale=0x0E00, supply_offset=-400)
    run = model.run_chain(np.zeros(count), np.zeros(count), np.zeros(count), np.zeros(count), settings)
    assert (run.lines["env_supply"] == 0).all()


def test_interpolation_at_points_and_edges():
    rng = np.random.default_rng(4)
    table = rng.integers(-65536, 65536, size=(16, 64, 2))
    s = np.arange(16).repeat(64)
    e = np.tile(np.arange(64), 16)
    gain_i, gain_q = model.table_gain(table, 4 * s, 16 * e)
    assert np.array_equal(gain_i, table[s, e, 0]) and np.array_equal(gain_q, table[s, e, 1])
    gain_i, _ = model.table_gain(table, [63], [1023])
    assert gain_i[0] == table[15, 63, 0]
    gain_i, _ = model.table_gain(table, [2], [8])
    a0 = table[0, 0, 0] + ((8 * (table[0, 1, 0] - table[0, 0, 0])) >> 4)
    a1 = table[1, 0, 0] + ((8 * (table[1, 1, 0] - table[1, 0, 0])) >> 4)
    assert gain_i[0] == a0 + ((2 * (a1 - a0)) >> 2)


def test_swap_commits_at_slot_sample():
    rng = np.random.default_rng(5)
    count = 800
    valid, i, q = stream(count, rng)
    slot = np.zeros(count, dtype=np.int64)
    slot[300] = 1
    slot[250] = 1
    valid[250] = 0
    table = np.zeros((16, 64, 2), dtype=np.int64)
    table[..., 0] = 24576
    table[..., 1] = -8192
    commit = model.first_commit(valid, slot, 200)
    assert commit == 300
    run = model.run_chain(valid, slot, i, q, model.ChainSettings(), tables=[(commit, table)])
    out_i = run.lines["out_i"]
    assert np.array_equal(out_i[45:345], i[:300] * valid[:300])
    expected_i, _ = model.complex_gain(i[300:-45], q[300:-45], 24576, -8192)
    assert np.array_equal(out_i[345:], expected_i)
    assert run.samples["gain_enable"][299] == 0 and run.samples["gain_enable"][300] == 1


def test_output_saturates():
    out_i, out_q = model.complex_gain(np.array([2047, -2048]), np.array([2047, -2048]), 65535, 65535)
    assert list(out_i) == [0, 0] and list(out_q) == [2047, -2048]
    out_i, out_q = model.complex_gain(np.array([-2048]), np.array([0]), -65536, 0)
    assert out_i[0] == 2047


# Capture

def synthetic_lines(count, rng):
    return {
        "out_valid": (rng.random(count) < 0.9).astype(np.int64),
        "out_i": rng.integers(-2048, 2048, count), "out_q": rng.integers(-2048, 2048, count),
        "slot": np.zeros(count, dtype=np.int64), "sidx6": rng.integers(0, 64, count),
        "eidx": rng.integers(0, 1024, count),
    }


def test_capture_selection_and_layout():
    rng = np.random.default_rng(6)
    count = 9000
    lines = synthetic_lines(count, rng)
    lines["slot"][500] = 1
    lines["out_valid"][500] = 1
    lines["slot"][400] = 1
    lines["out_valid"][400] = 0
    obs_valid = (rng.random(count) < 0.85).astype(np.int64)
    obs_i = rng.integers(-2048, 2048, count)
    obs_q = rng.integers(-2048, 2048, count)
    delay = 9
    lag = delay + 1
    result = model.capture(lines, obs_valid, obs_i, obs_q, delay, 23)
    assert result.start_line == 510
    candidates = [t for t in range(510, count) if lines["out_valid"][t - lag] and obs_valid[t]]
    assert result.lines == candidates[0:23 * 256:23]
    t = result.lines[7]
    word = result.words[7]
    assert word >> 52 == lines["out_i"][t - lag] & 0xFFF
    assert (word >> 28) & 0xFFF == obs_i[t] & 0xFFF
    assert (word >> 10) & 0x3F == lines["sidx6"][t - lag]
    assert word & 0x3FF == lines["eidx"][t - lag]
    assert model.unpack_pair(word)[:4] == (lines["out_i"][t - lag], lines["out_q"][t - lag],
                                           obs_i[t], obs_q[t])
    assert len(model.capture(lines, obs_valid, obs_i, obs_q, delay, 3).lines) == 256
    assert model.capture(lines, obs_valid, obs_i, obs_q, delay, 3).lines[1] == candidates[16]


# Engine

def test_pair_terms_by_hand():
    word = model.pack_pair(1000, -500, 800, 600, 40, 700)
    t, r = model.pair_terms(word, 0x4000)
    w = (800 * 800 + 600 * 600) >> 4
    assert t[0] == w
    assert t[3] == (w * 188) >> 10
    assert t[1] == (w * 8) >> 6 and t[2] == (((w * 8) >> 6) * 8) >> 6
    v = ((800 * 1000 + 600 * -500) >> 2, (800 * -500 - 600 * 1000) >> 2)
    assert r[0] == v
    assert r[2] == tuple((x * 188) >> 10 for x in v)
    t, _ = model.pair_terms(model.pack_pair(0, 0, -3, 5, 0, 0), 0x5000)
    assert t[0] == ((((-3 * 0x5000) >> 14) ** 2 + ((5 * 0x5000) >> 14) ** 2) >> 4)


def test_forgetting():
    sums = model.Sums([1000, -1001] + [7] * 19, [(-5, 6)] * 8)
    assert model.forget(sums, 0).moments == [0] * 21
    halved = model.forget(sums, 1)
    assert halved.moments[:2] == [500, -500] and halved.rhs[0] == (-2, 3)
    assert model.forget(sums, 3).moments[0] == 1000 - 125


def capture_words(rng, count, gain):
    """Pairs spread over the table with u = gain(s, e) z, z = y at GAIN_INV 1.0."""
    words = []
    for _ in range(count):
        sidx6 = int(rng.integers(0, 64))
        eidx = int(rng.integers(0, 1024))
        magnitude = rng.uniform(300, 1400)
        angle = rng.uniform(0, 2 * np.pi)
        y = magnitude * np.exp(1j * angle)
        u = gain(sidx6 / 64 - 0.5, eidx / 1024 - 0.5) * y
        words.append(model.pack_pair(int(round(u.real)), int(round(u.imag)), int(round(y.real)),
                                     int(round(y.imag)), sidx6, eidx))
    return words


def test_fit_unity():
    rng = np.random.default_rng(7)
    words = capture_words(rng, 256, lambda s, e: 1.0)
    result = model.fit(words, model.EngineSettings())
    assert result.solution.low_pivot_step is None
    # The terms' truncation toward minus infinity tilts the surface by up to about 1% at the edges
    assert abs(result.table[8, 32, 0] - model.UNITY) <= 8 and result.table[8, 32, 1] == 0
    assert np.abs(result.table[..., 0] - model.UNITY).max() <= 400
    assert np.abs(result.table[..., 1]).max() <= 8


def test_fit_recovers_surface():
    rng = np.random.default_rng(8)

    def gain(s, e):
        return 1.1 + 0.3 * e - 0.4 * e * e + 0.2 * s + 0.1j * e - 0.05j * s * e

    words = capture_words(rng, 256, gain)
    result = model.fit(words, model.EngineSettings(forget=2))
    for s in range(16):
        for e in range(64):
            expected = gain((s - 8) / 16, (e - 32) / 64) * model.UNITY
            assert abs(result.table[s, e, 0] - expected.real) < 400
            assert abs(result.table[s, e, 1] - expected.imag) < 400


def exact_solution(matrix, b):
    a = [[decode(matrix[min(m, n)][max(m, n)]) for n in range(8)] for m in range(8)]
    x = [decode(v) for v in b]
    for k in range(8):
        for i in range(k + 1, 8):
            factor = a[i][k] / a[k][k]
            for j in range(k, 8):
                a[i][j] -= factor * a[k][j]
            x[i] -= factor * x[k]
    c = [Fraction(0)] * 8
    for i in range(7, -1, -1):
        c[i] = (x[i] - sum(a[i][j] * c[j] for j in range(i + 1, 8))) / a[i][i]
    return c


def test_solve_close_to_exact():
    rng = np.random.default_rng(9)
    words = capture_words(rng, 256, lambda s, e: 0.9 + 0.5 * e + 0.3 * s - 0.2j * e)
    sums = model.accumulate(model.Sums(), words, 0x4000)
    ridge = model.fp_from_float(1000.0)
    solution = model.solve(sums, ridge, 0)
    for part in range(2):
        exact = exact_solution(solution.matrix, [pair[part] for pair in solution.b])
        scale = max(abs(x) for x in exact)
        for m in range(8):
            assert abs(decode(solution.c[m][part]) - exact[m]) < scale * Fraction(1, 2000)


def test_solve_steps_follow_the_rules():
    rng = np.random.default_rng(10)
    words = capture_words(rng, 64, lambda s, e: 1.0 + 0.2 * e)
    sums = model.accumulate(model.Sums(), words, 0x4000)
    solution = model.solve(sums, model.fp_from_float(64.0), 0)
    a = [row[:] for row in solution.matrix]
    assert a[0][0] == model.fp_add(model.fp_from_int(sums.moments[0]), model.fp_from_float(64.0))
    assert a[0][2] == model.fp_from_int(sums.moments[3])
    assert a[1][2] == model.fp_from_int(sums.moments[4])
    assert a[7][7] == model.fp_add(model.fp_from_int(sums.moments[20]), model.fp_from_float(64.0))
    assert solution.b[3][1] == model.fp_scale2(model.fp_from_int(sums.rhs[3][1]), -2)
    reciprocal = model.fp_recip(a[0][0])
    factor = model.fp_mul(a[0][5], reciprocal)
    expected = model.fp_sub(a[5][7], model.fp_mul(factor, a[0][7]))
    assert solution.steps[0][0][5][7] == expected
    assert solution.reciprocals[0] == reciprocal
    c7 = model.fp_mul(solution.steps[6][1][7][0], solution.reciprocals[7])
    assert solution.c[7][0] == c7


def test_low_pivot():
    rng = np.random.default_rng(11)
    words = capture_words(rng, 256, lambda s, e: 1.0)
    sums = model.accumulate(model.Sums(), words, 0x4000)
    assert model.solve(sums, 0, model.fp_from_float(2.0 ** 100)).low_pivot_step == 0
    clean = model.solve(sums, 0, 0)
    pivots = [clean.matrix[0][0]] + [clean.steps[k - 1][0][k][k] for k in range(1, 8)]
    smallest = min(range(8), key=lambda k: model.fp_key(pivots[k]))
    failing = model.solve(sums, 0, pivots[smallest] + 1)
    assert failing.low_pivot_step == min(k for k in range(8) if model.fp_key(pivots[k])
                                         < model.fp_key(pivots[smallest] + 1))
    assert model.solve(sums, 0, pivots[smallest]).low_pivot_step is None
    empty = model.fit([], model.EngineSettings())
    assert empty.solution.low_pivot_step == 0 and empty.table is None


def test_point_gain_exact():
    rng = random.Random(16)
    for _ in range(50):
        coef = [(rng.randint(-(1 << 27), (1 << 27) - 1), rng.randint(-(1 << 27), (1 << 27) - 1))
                for _ in range(8)]
        s, e = rng.randrange(16), rng.randrange(64)
        for part in range(2):
            surface = sum(Fraction(coef[m][part], 1 << 20) * Fraction(e - 32, 64) ** (m >> 1)
                          * Fraction(s - 8, 16) ** (m & 1) for m in range(8))
            expected = max(-65536, min(65535, math.floor(surface * 2 ** 15 + Fraction(1, 2))))
            assert model.point_gain(coef, s, e)[part] == expected


@pytest.mark.parametrize("lanes", [1, 2])
def test_point_order(lanes):
    writes = model.point_order(lanes)
    assert sorted((s, e) for _, _, s, e in writes) == [(s, e) for s in range(16) for e in range(64)]
    assert max(t for t, _, _, _ in writes) == 1024 // lanes - 1
    for t in range(1024 // lanes):
        banks = [model.bank_address(s, e)[0] for cycle, _, s, e in writes if cycle == t]
        assert len(set(banks)) == len(banks)
    if lanes == 1:
        assert all(t == 64 * s + e for t, _, s, e in writes)


def test_entry_packing():
    for gain_i, gain_q in [(32768, 0), (-65536, 65535), (-1, 1)]:
        assert model.unpack_entry(model.pack_entry(gain_i, gain_q)) == (gain_i, gain_q)
    assert model.pack_entry(32768, 0) == 0x8000 << 17
    rng = np.random.default_rng(12)
    table = rng.integers(-65536, 65536, size=(16, 64, 2))
    assert np.array_equal(model.table_from_entries(model.table_entries(table)), table)


# Generated cases, read back as the testbench reads them

CASES = ROOT / "tests" / "cases"
FIELDS = {0x00: "enable", 0x04: "offset", 0x08: "floor", 0x0C: "scale", 0x10: "supply_offset",
          0x14: "fraction", 0x18: "loop_delay", 0x1C: "decimation", 0x20: "gain_inv", 0x24: "forget",
          0x28: "ridge", 0x2C: "pivot_min"}


def read_hex(path):
    lines = [line.strip() for line in path.read_text().splitlines()]
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:] if line and not line.startswith("//")]


def register_value(name, data):
    if name == "offset":
        return max(-3, min(3, model.wrap(data, 32)))
    if name == "supply_offset":
        return model.wrap(data, 12)
    if name == "decimation":
        return max(16, data & 0xFFFF)
    widths = {"floor": 12, "scale": 16, "fraction": 8, "loop_delay": 4, "gain_inv": 16, "forget": 3,
              "enable": 3}
    return data & ((1 << widths[name]) - 1) if name in widths else data


def apply_write(state, address, data):
    if address == 0x0008:
        state["control"].append(data)
    elif 0x4000 <= address < 0x6000 or 0xC000 <= address < 0xE000:
        chain = address >> 15
        point = (address & 0x1FFF) >> 3
        if address & 4:
            state["preload"][chain][point] = (state["staged"] << 17) | (data & 0x1FFFF)
        else:
            state["staged"] = data & 0x1FFFF
    else:
        chain = (address - 0x100) // 0x40
        state["registers"][chain][FIELDS[(address - 0x100) % 0x40]] = register_value(
            FIELDS[(address - 0x100) % 0x40], data)


def word_fields(value, chain):
    word = (value >> (28 * chain)) & 0xFFFFFFF
    return (word >> 25) & 1, (word >> 24) & 1, model.wrap(word >> 12, 12), model.wrap(word, 12)


@pytest.mark.parametrize("name", sorted(p.name for p in CASES.iterdir() if p.is_dir()))
def test_case_files_agree_with_model(name, tmp_path):
    folder = CASES / name
    state = {"control": [], "staged": 0, "preload": [{}, {}],
             "registers": [{"enable": 0, "gain_inv": 0x4000, "ridge": 0, "pivot_min": 0, "forget": 0}
                           for _ in range(2)]}
    for value in read_hex(folder / "setup.hex"):
        apply_write(state, value >> 32, value & 0xFFFFFFFF)
    stream = read_hex(folder / "stream.hex")
    obs = read_hex(folder / "obs.hex") if (folder / "obs.hex").exists() else [0] * len(stream)
    out = read_hex(folder / "out.hex")
    env = read_hex(folder / "env.hex")
    actions = read_hex(folder / "actions.hex") if (folder / "actions.hex").exists() else []
    assert len(obs) == len(out) == len(env) == len(stream)
    assert all(word_fields(value, c)[0] == 0 for value in stream[:128] for c in range(2))

    for c in range(2):
        registers = state["registers"][c]
        settings = model.ChainSettings(**{key: registers[key] for key in vars(model.ChainSettings())
                                          if key in registers})
        changes = []
        for value in actions:
            address = (value >> 32) & 0xFFFF
            if (address - 0x100) // 0x40 == c:
                key = FIELDS[(address - 0x100) % 0x40]
                changes.append((value >> 48, key, register_value(key, value & 0xFFFFFFFF)))
        valid, slot, i, q = (np.array(x) for x in zip(*(word_fields(value, c) for value in stream)))
        tables = []
        if (folder / f"table{c}.hex").exists():
            table = model.table_from_entries(read_hex(folder / f"table{c}.hex"))
            tables.append((model.first_commit(valid, slot, 0), table))
        run = model.run_chain(valid, slot, i, q, settings, changes, tables)

        armed = any(data >> c & 1 for data in state["control"])
        if armed:
            engine = model.EngineSettings(registers["gain_inv"], registers["forget"], registers["ridge"],
                                          registers["pivot_min"])
            obs_valid, _, obs_i, obs_q = (np.array(x) for x in zip(*(word_fields(v, c) for v in obs)))
            captured = model.capture(run.lines, obs_valid, obs_i, obs_q, settings.loop_delay,
                                     settings.decimation)
            assert captured.words == read_hex(folder / f"expect_capture{c}.hex")
            fitted = model.fit(captured.words, engine)
            trace = tmp_path / f"fit{c}.txt"
            gen_cases.write_fit(trace, gen_cases.Chain(settings, engine), fitted)
            assert trace.read_text() == (folder / f"fit{c}.txt").read_text()
            if (folder / f"expect_table{c}.hex").exists():
                expected = fitted.table
                if expected is None:
                    expected = model.table_from_entries([state["preload"][c][p] for p in range(1024)])
                assert model.table_entries(expected) == read_hex(folder / f"expect_table{c}.hex")
            if fitted.table is not None and registers["enable"] & 4:
                tables.append((model.first_commit(valid, slot, captured.lines[-1] + 1), fitted.table))
                run = model.run_chain(valid, slot, i, q, settings, changes, tables)
        else:
            assert not (folder / f"expect_capture{c}.hex").exists()

        for k in range(len(stream)):
            out_valid, _, out_i, out_q = word_fields(out[k], c)
            assert (out_valid, out_i, out_q) == (run.lines["out_valid"][k], run.lines["out_i"][k],
                                                 run.lines["out_q"][k]), (c, k)
            word = (env[k] >> (16 * c)) & 0xFFFF
            assert (word >> 12, word & 0xFFF) == (run.lines["env_valid"][k], run.lines["env_supply"][k])


def test_cases_up_to_date(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = ROOT / "tests" / "cases"
    for folder in sorted(tmp_path.iterdir()):
        names = sorted(p.name for p in folder.iterdir())
        assert names == sorted(p.name for p in (committed / folder.name).iterdir())
        for name in names:
            assert filecmp.cmp(folder / name, committed / folder.name / name, shallow=False), \
                f"{folder.name}/{name} differs from a fresh run of gen_cases.py"
