"""Bit-exact reference model of the FUYUE-ETDFE chains and least-squares engine."""

from dataclasses import dataclass, field, replace
from fractions import Fraction

import numpy as np

LATENCY = 45
KERNEL = (1, 8, 28, 56, 70, 56, 28, 8, 1)
CORDIC_CORRECTION = 39797
UNITY = 32768
ROWS = 16
COLUMNS = 64
PAIRS = 256
SUM_BITS = 40
COEF_BITS = 28
COEF_FRACTION = 20

# History kept before line 0 and after the last line, longer than any tap or output delay
PAD = 64


def _array(x):
    return np.asarray(x, dtype=np.int64)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat12(x):
    return np.clip(x, -2048, 2047)


# Chain datapath, on int64 arrays indexed by sample

def cordic_envelope(i, q):
    x = 4 * np.abs(_array(i))
    y = 4 * _array(q)
    for k in range(12):
        x_shift = x >> k
        y_shift = y >> k
        up = y >= 0
        x, y = np.where(up, x + y_shift, x - y_shift), np.where(up, y - x_shift, y + x_shift)
    return np.minimum(4095, (x * CORDIC_CORRECTION + (1 << 17)) >> 18)


def _taps(v, offset):
    # v(n + offset), holding the end values beyond either end
    n = len(v)
    index = np.clip(np.arange(n) + offset, 0, n - 1)
    return v[index]


def shaper_passes(r, floor):
    r = _array(r)
    v = np.maximum(r, _array(floor))
    passes = [v]
    for _ in range(3):
        total = np.zeros_like(v)
        for k, h in zip(range(-4, 5), KERNEL):
            total = total + h * _taps(v, k)
        v = np.maximum((total + 128) >> 8, r)
        passes.append(v)
    return passes


def supply_map(v3, floor, scale, supply_offset):
    t = np.maximum(_array(v3), _array(floor))
    return np.clip(((t * _array(scale) + 2048) >> 12) + _array(supply_offset), 0, 4095)


def supply_index(sup, mu):
    sup = _array(sup)
    previous = _taps(sup, -1)
    return sup + ((_array(mu) * (previous - sup) + 128) >> 8)


def farrow(x, mu):
    x = _array(x)
    mu = _array(mu)
    p_ahead = _taps(x, 1)
    p0 = x
    p1 = _taps(x, -1)
    p2 = _taps(x, -2)
    c1 = p1 - p_ahead
    c2 = 2 * p_ahead - 5 * p0 + 4 * p1 - p2
    c3 = 3 * (p0 - p1) + p2 - p_ahead
    t2 = c2 + ((mu * c3) >> 8)
    t1 = c1 + ((mu * t2) >> 8)
    return (2 * p0 + ((mu * t1) >> 8) + 1) >> 1


def table_corners(sidx6, eidx):
    sidx6 = _array(sidx6)
    eidx = _array(eidx)
    s0 = sidx6 >> 2
    e0 = eidx >> 4
    s1 = np.minimum(s0 + 1, ROWS - 1)
    e1 = np.minimum(e0 + 1, COLUMNS - 1)
    return s0, s1, e0, e1, sidx6 & 3, eidx & 15


def bilinear(g00, g01, g10, g11, fs, fe):
    a0 = g00 + ((fe * (g01 - g00)) >> 4)
    a1 = g10 + ((fe * (g11 - g10)) >> 4)
    return a0 + ((fs * (a1 - a0)) >> 2)


def table_gain(table, sidx6, eidx):
    """Interpolated (gI, gQ) for each sample; table is None for unity gain."""
    sidx6 = _array(sidx6)
    if table is None:
        return np.full(sidx6.shape, UNITY, dtype=np.int64), np.zeros(sidx6.shape, dtype=np.int64)
    table = _array(table)
    s0, s1, e0, e1, fs, fe = table_corners(sidx6, eidx)
    gains = []
    for part in range(2):
        g = table[:, :, part]
        gains.append(bilinear(g[s0, e0], g[s0, e1], g[s1, e0], g[s1, e1], fs, fe))
    return gains[0], gains[1]


def complex_gain(i, q, gain_i, gain_q):
    i = _array(i)
    q = _array(q)
    out_i = sat12((i * gain_i - q * gain_q + (1 << 14)) >> 15)
    out_q = sat12((i * gain_q + q * gain_i + (1 << 14)) >> 15)
    return out_i, out_q


# Stream level

@dataclass
class ChainSettings:
    offset: int = 0
    floor: int = 0
    scale: int = 0x1000
    supply_offset: int = 0
    fraction: int = 0
    loop_delay: int = 0
    decimation: int = 16


@dataclass
class ChainRun:
    """Per-sample values (index n = stream line of the input) and per-line outputs."""
    samples: dict = field(default_factory=dict)
    lines: dict = field(default_factory=dict)


def settings_by_line(settings, changes, first, count):
    """One ChainSettings per line from first to first + count - 1; changes are (line, name, value)."""
    current = replace(settings)
    ordered = sorted(changes, key=lambda change: change[0])
    result = []
    position = 0
    for line in range(first, first + count):
        while position < len(ordered) and ordered[position][0] <= line:
            setattr(current, ordered[position][1], ordered[position][2])
            position += 1
        result.append(replace(current))
    return result


def run_chain(valid, slot, i, q, settings, changes=(), tables=()):
    """Model one chain over a stream.

    tables lists (commit_line, table) in commit order; the sample of commit_line and every
    later one use that table with the gain enable set. Before the first commit the gain is unity.
    """
    count = len(valid)
    total = count + 2 * PAD
    if np.abs(np.concatenate([_array(i), _array(q)]) + 0.5).max() > 2048:
        raise ValueError("input sample outside 12 bits")
    for _, table in tables:
        if np.abs(_array(table) + 0.5).max() > 1 << 16:
            raise ValueError("table gain outside 17 bits")
    pad = np.zeros(PAD, dtype=np.int64)
    valid_ext = np.concatenate([pad, _array(valid) & 1, pad])
    slot_ext = np.concatenate([pad, _array(slot) & 1, pad]) & valid_ext
    i_ext = np.concatenate([pad, _array(i), pad]) * valid_ext
    q_ext = np.concatenate([pad, _array(q), pad]) * valid_ext

    per_line = settings_by_line(settings, changes, -PAD, total)
    floor = _array([s.floor for s in per_line])
    scale = _array([s.scale for s in per_line])
    supply_offset = _array([s.supply_offset for s in per_line])
    mu = _array([s.fraction for s in per_line])
    offset = _array([s.offset for s in per_line])

    # Envelope, shaper and supply
    r = cordic_envelope(i_ext, q_ext)
    passes = shaper_passes(r, floor)
    sup = supply_map(passes[3], floor, scale, supply_offset)
    sidx = supply_index(sup, mu)

    # Fractional delay and table position
    delayed_i = sat12(farrow(i_ext, mu))
    delayed_q = sat12(farrow(q_ext, mu))
    delayed_r = np.clip(farrow(r, mu), 0, 4095)
    eidx = delayed_r >> 2
    sidx6 = sidx >> 6

    # Gain and predistortion
    gain_i, gain_q = table_gain(None, sidx6, eidx)
    gain_enable = np.zeros(total, dtype=np.int64)
    for commit_line, table in tables:
        start = commit_line + PAD
        table_i, table_q = table_gain(table, sidx6[start:], eidx[start:])
        gain_i[start:] = table_i
        gain_q[start:] = table_q
        gain_enable[start:] = 1
    u_i, u_q = complex_gain(delayed_i, delayed_q, gain_i, gain_q)
    u_i = u_i * valid_ext
    u_q = u_q * valid_ext

    run = ChainRun()
    inner = slice(PAD, PAD + count)
    run.samples = {
        "valid": valid_ext[inner], "slot": slot_ext[inner], "i": i_ext[inner], "q": q_ext[inner],
        "r": r[inner], "v0": passes[0][inner], "v1": passes[1][inner], "v2": passes[2][inner],
        "v3": passes[3][inner], "sup": sup[inner], "sidx": sidx[inner], "sidx6": sidx6[inner],
        "eidx": eidx[inner], "delayed_i": delayed_i[inner], "delayed_q": delayed_q[inner],
        "delayed_r": delayed_r[inner], "gain_i": gain_i[inner], "gain_q": gain_q[inner],
        "gain_enable": gain_enable[inner], "u_i": u_i[inner], "u_q": u_q[inner],
    }

    # Output alignment: the offset in force at the output line picks the sample
    line = np.arange(count)
    line_offset = offset[inner]
    iq_sample = line - LATENCY - np.maximum(-line_offset, 0) + PAD
    env_sample = line - LATENCY - np.maximum(line_offset, 0) + PAD
    run.lines = {
        "out_valid": valid_ext[iq_sample], "out_i": u_i[iq_sample], "out_q": u_q[iq_sample],
        "env_valid": valid_ext[env_sample], "env_supply": sup[env_sample],
        "slot": slot_ext[iq_sample], "sidx": sidx[iq_sample], "sidx6": sidx6[iq_sample],
        "eidx": eidx[iq_sample], "sample": iq_sample - PAD,
    }
    return run


def first_commit(valid, slot, from_line):
    """Line of the first valid slot-marked sample at or after from_line, or None."""
    hits = np.nonzero((_array(valid) & _array(slot))[from_line:])[0]
    return int(hits[0]) + from_line if len(hits) else None


# Capture

def pack_pair(u_i, u_q, y_i, y_q, sidx6, eidx):
    return ((u_i & 0xFFF) << 52) | ((u_q & 0xFFF) << 40) | ((y_i & 0xFFF) << 28) \
        | ((y_q & 0xFFF) << 16) | ((sidx6 & 0x3F) << 10) | (eidx & 0x3FF)


def unpack_pair(word):
    return (wrap(word >> 52, 12), wrap(word >> 40, 12), wrap(word >> 28, 12), wrap(word >> 16, 12),
            (word >> 10) & 0x3F, word & 0x3FF)


@dataclass
class Capture:
    words: list
    lines: list
    start_line: int


def capture(lines, obs_valid, obs_i, obs_q, loop_delay, decimation, armed_line=0):
    """Pairs recorded from the output lines of run_chain and the observation per line.

    The observation of line t is driven while output line t - 1 is on the ports, so at
    LOOP_DELAY 0 it pairs with that output, and with one older output for each unit of
    LOOP_DELAY. Returns None if the capture never starts; words may hold fewer than 256
    pairs if the stream ends first.
    """
    decimation = max(16, decimation)
    start = None
    candidate = 0
    words = []
    recorded = []
    for t in range(armed_line, len(obs_valid)):
        reference = t - 1 - loop_delay
        if reference < 0:
            continue
        reference_valid = int(lines["out_valid"][reference])
        if start is None:
            if reference_valid and lines["slot"][reference]:
                start = t
            else:
                continue
        if not (reference_valid and obs_valid[t]):
            continue
        if candidate % decimation == 0:
            words.append(pack_pair(int(lines["out_i"][reference]), int(lines["out_q"][reference]),
                                   int(obs_i[t]), int(obs_q[t]), int(lines["sidx6"][reference]),
                                   int(lines["eidx"][reference])))
            recorded.append(t)
            if len(words) == PAIRS:
                break
        candidate += 1
    if start is None:
        return None
    return Capture(words, recorded, start)


# Engine accumulation

@dataclass
class Sums:
    """M_pq at index 3p + q, B_kj at index 2k + j as (real, imaginary)."""
    moments: list = field(default_factory=lambda: [0] * 21)
    rhs: list = field(default_factory=lambda: [(0, 0)] * 8)


def forget(sums, shift):
    return Sums([wrap(x - (x >> shift), SUM_BITS) if shift else 0 for x in sums.moments],
                [tuple(wrap(x - (x >> shift), SUM_BITS) if shift else 0 for x in pair)
                 for pair in sums.rhs])


def pair_terms(word, gain_inv):
    """Terms t_pq (index 3p + q) and r_kj (index 2k + j, complex) of one recorded pair."""
    u_i, u_q, y_i, y_q, sidx6, eidx = unpack_pair(word)
    e = eidx - 512
    s = sidx6 - 32
    z_i = (y_i * gain_inv) >> 14
    z_q = (y_q * gain_inv) >> 14
    w = (z_i * z_i + z_q * z_q) >> 4
    v = ((z_i * u_i + z_q * u_q) >> 2, (z_i * u_q - z_q * u_i) >> 2)

    t = [0] * 21
    row = w
    for p in range(7):
        if p:
            row = (row * e) >> 10
        t[3 * p] = row
        t[3 * p + 1] = (row * s) >> 6
        t[3 * p + 2] = (t[3 * p + 1] * s) >> 6

    r = []
    for k in range(4):
        if k:
            v = tuple((x * e) >> 10 for x in v)
        r.append(v)
        r.append(tuple((x * s) >> 6 for x in v))
    return t, r


def accumulate(sums, words, gain_inv):
    moments = list(sums.moments)
    rhs = list(sums.rhs)
    for word in words:
        t, r = pair_terms(word, gain_inv)
        moments = [wrap(m + x, SUM_BITS) for m, x in zip(moments, t)]
        rhs = [(wrap(b[0] + x[0], SUM_BITS), wrap(b[1] + x[1], SUM_BITS)) for b, x in zip(rhs, r)]
    return Sums(moments, rhs)


# 32-bit float of the solver: bit patterns as Python ints

FP_MAX = 0x7FFFFFFF


def fp_fields(a):
    """(sign, exponent, 24-bit significand); zero has significand 0."""
    sign = (a >> 31) & 1
    exponent = (a >> 23) & 0xFF
    if exponent == 0:
        return 0, 0, 0
    return sign, exponent, (1 << 23) | (a & 0x7FFFFF)


def fp_pack(sign, exponent, significand):
    if significand == 0 or exponent < 1:
        return 0
    if exponent > 255:
        return (sign << 31) | FP_MAX
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


def fp_is_zero(a):
    return (a >> 23) & 0xFF == 0


def fp_neg(a):
    return 0 if fp_is_zero(a) else a ^ (1 << 31)


def fp_mul(a, b):
    sign_a, exp_a, sig_a = fp_fields(a)
    sign_b, exp_b, sig_b = fp_fields(b)
    if sig_a == 0 or sig_b == 0:
        return 0
    product = sig_a * sig_b
    if product >> 47:
        return fp_pack(sign_a ^ sign_b, exp_a + exp_b - 126, product >> 24)
    return fp_pack(sign_a ^ sign_b, exp_a + exp_b - 127, product >> 23)


def fp_add(a, b):
    large = fp_fields(a)
    small = fp_fields(b)
    if (large[1], large[2]) < (small[1], small[2]):
        large, small = small, large
    sign, exponent, significand = large
    wide = significand << 3
    aligned = (small[2] << 3) >> (exponent - small[1])
    total = wide + aligned if small[0] == sign else wide - aligned
    if total == 0:
        return 0
    width = total.bit_length()
    if width > 24:
        result = total >> (width - 24)
    else:
        result = total << (24 - width)
    return fp_pack(sign, exponent + width - 27, result)


def fp_sub(a, b):
    return fp_add(a, fp_neg(b))


def fp_recip(a):
    sign, exponent, significand = fp_fields(a)
    if significand == 0:
        return FP_MAX
    if significand == 1 << 23:
        return fp_pack(sign, 254 - exponent, 1 << 23)
    return fp_pack(sign, 253 - exponent, (1 << 47) // significand)


def fp_from_int(x):
    if x == 0:
        return 0
    magnitude = abs(x)
    width = magnitude.bit_length()
    if width > 24:
        significand = magnitude >> (width - 24)
    else:
        significand = magnitude << (24 - width)
    return fp_pack(int(x < 0), 126 + width, significand)


def fp_scale2(a, power):
    sign, exponent, significand = fp_fields(a)
    return fp_pack(sign, exponent + power, significand) if significand else 0


def fp_key(a):
    """Integer that orders floats by value."""
    sign, exponent, significand = fp_fields(a)
    if significand == 0:
        return 0
    magnitude = (exponent << 23) | (significand & 0x7FFFFF)
    return -magnitude if sign else magnitude


def fp_to_fixed(a, fraction=COEF_FRACTION, bits=COEF_BITS):
    """trunc(a 2^fraction), clamped to a signed bits-wide integer."""
    sign, exponent, significand = fp_fields(a)
    shift = exponent - 150 + fraction
    magnitude = significand << shift if shift >= 0 else significand >> -shift
    value = -magnitude if sign else magnitude
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def fp_value(a):
    """Exact value as a Fraction."""
    sign, exponent, significand = fp_fields(a)
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def fp_from_float(x):
    """Pattern of a Python number truncated toward zero, for settings such as RIDGE."""
    value = Fraction(x)
    if value == 0:
        return 0
    sign = int(value < 0)
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    significand = int(value / Fraction(2) ** (exponent - 23))
    return fp_pack(sign, exponent + 127, significand)


# Solve

def basis(m):
    return m >> 1, m & 1


@dataclass
class Solution:
    matrix: list
    b: list
    steps: list
    reciprocals: list
    low_pivot_step: int = None
    c: list = None
    coef: list = None


def build_system(sums, ridge):
    matrix = [[0] * 8 for _ in range(8)]
    for m in range(8):
        k_m, j_m = basis(m)
        for n in range(8):
            k_n, j_n = basis(n)
            matrix[m][n] = fp_from_int(sums.moments[3 * (k_m + k_n) + j_m + j_n])
        matrix[m][m] = fp_add(matrix[m][m], ridge)
    b = [tuple(fp_scale2(fp_from_int(x), -2) for x in sums.rhs[m]) for m in range(8)]
    return matrix, b


def solve(sums, ridge, pivot_min):
    """Elimination and back substitution; steps[k] holds (matrix, b) after step k."""
    matrix, b = build_system(sums, ridge)
    solution = Solution([row[:] for row in matrix], list(b), [], [])
    a = [row[:] for row in matrix]
    b = [list(x) for x in b]

    for k in range(8):
        pivot = a[k][k]
        if fp_key(pivot) <= 0 or fp_key(pivot) < fp_key(pivot_min):
            solution.low_pivot_step = k
            return solution
        reciprocal = fp_recip(pivot)
        solution.reciprocals.append(reciprocal)
        for i in range(k + 1, 8):
            factor = fp_mul(a[k][i], reciprocal)
            for j in range(i, 8):
                a[i][j] = fp_sub(a[i][j], fp_mul(factor, a[k][j]))
            for part in range(2):
                b[i][part] = fp_sub(b[i][part], fp_mul(factor, b[k][part]))
        solution.steps.append(([row[:] for row in a], [tuple(x) for x in b]))

    c = [[0, 0] for _ in range(8)]
    for i in range(7, -1, -1):
        for part in range(2):
            x = b[i][part]
            for j in range(i + 1, 8):
                x = fp_sub(x, fp_mul(a[i][j], c[j][part]))
            c[i][part] = fp_mul(x, solution.reciprocals[i])
    solution.c = [tuple(x) for x in c]
    solution.coef = [tuple(fp_to_fixed(x) for x in pair) for pair in c]
    return solution


# Point pass

def point_gain(coef, s, e):
    """Gain (G_I, G_Q) of point (s, e) from the 28-bit coefficients (real, imaginary)."""
    gains = []
    for part in range(2):
        total = 0
        for m, pair in enumerate(coef):
            k, j = basis(m)
            total += pair[part] * (e - 32) ** k * (s - 8) ** j * (1 << (22 - 6 * k - 4 * j))
        gains.append(clamp((total + (1 << 26)) >> 27, -(1 << 16), (1 << 16) - 1))
    return tuple(gains)


def point_pass(coef):
    table = np.zeros((ROWS, COLUMNS, 2), dtype=np.int64)
    for s in range(ROWS):
        for e in range(COLUMNS):
            table[s, e] = point_gain(coef, s, e)
    return table


def point_order(lanes):
    """(cycle, lane, s, e) of every point write of one pass."""
    writes = []
    for t in range(1024 // lanes):
        for lane in range(lanes):
            if lanes == 1:
                s, e = t >> 6, t & 63
            else:
                s, e = 2 * (t >> 6) + lane, t & 63
            writes.append((t, lane, s, e))
    return writes


def bank_address(s, e):
    return 2 * (s & 1) + (e & 1), 32 * (s >> 1) + (e >> 1)


def pack_entry(gain_i, gain_q):
    return ((int(gain_i) & 0x1FFFF) << 17) | (int(gain_q) & 0x1FFFF)


def unpack_entry(entry):
    return wrap(entry >> 17, 17), wrap(entry, 17)


def table_entries(table):
    return [pack_entry(table[s, e, 0], table[s, e, 1]) for s in range(ROWS) for e in range(COLUMNS)]


def table_from_entries(entries):
    table = np.zeros((ROWS, COLUMNS, 2), dtype=np.int64)
    for point, entry in enumerate(entries):
        table[point >> 6, point & 63] = unpack_entry(entry)
    return table


# Whole fit of one chain

@dataclass
class EngineSettings:
    gain_inv: int = 0x4000
    forget: int = 0
    ridge: int = 0
    pivot_min: int = 0


@dataclass
class Fit:
    sums: Sums
    solution: Solution
    table: np.ndarray = None


def fit(words, engine, previous=None):
    """Forgetting at the capture command, accumulation of the pairs, solve and point pass."""
    sums = forget(previous or Sums(), engine.forget)
    sums = accumulate(sums, words, engine.gain_inv)
    solution = solve(sums, engine.ridge, engine.pivot_min)
    table = None if solution.low_pivot_step is not None else point_pass(solution.coef)
    return Fit(sums, solution, table)
