# Reference model self-test

import os
import sys
import random
from fractions import Fraction
from math import floor

# Run numpy on one thread, which is faster for these sizes and leaves the
# cores to other jobs.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import seille_model as sm
from channel import Channel, constellation_points, to_samples


# Independent references

def centres():
    """Two-term centres in units of 2^-14."""
    values = {0}
    for n in range(1, 11):
        values.add(1 << (14 - n))
        for m in range(1, 11):
            if m != n:
                values.add((1 << (14 - n)) + (1 << (14 - m)))
    return np.array(sorted(values))


def nearest_centre(value, table):
    """Brute-force nearest centre of a Q2.14 part, halves to the larger one."""
    magnitude = abs(value)
    distance = np.abs(table - magnitude)
    best = table[distance == distance.min()].max()
    return int(-best if value < 0 else best) // 16


def round_half_up(value):
    return floor(Fraction(value) + Fraction(1, 2))


def reference_product(xa, xb, xc):
    first = [round_half_up(Fraction(v) / 512) for v in
             (xa[0] * xb[0] - xa[1] * xb[1], xa[0] * xb[1] + xa[1] * xb[0])]
    first = [sm.saturate(v, 16) for v in first]
    real = first[0] * xc[0] + first[1] * xc[1]
    imag = first[1] * xc[0] - first[0] * xc[1]
    return tuple(sm.saturate(round_half_up(Fraction(v) / 2048), 16) for v in (real, imag))


def allowed_points(code, shift):
    return constellation_points(code, shift) * 8192


# Checkers shared with the negative tests

def check_two_term(rounding):
    """Count parts where a rounding function differs from the brute force."""
    table = centres()
    mismatches = 0
    for value in range(-32768, 32768):
        if rounding(value) != nearest_centre(value, table):
            mismatches += 1
    return mismatches


def axis_samples(shift, levels):
    half = levels // 2
    values = {-8192, -8191, 8191, 0, 1, -1}
    for k in range(-half, half + 1):
        boundary = k << (shift + 1)
        values.update({boundary - 1, boundary, boundary + 1})
        centre = (2 * k + 1) << shift
        values.update({centre - 1, centre, centre + 1})
    return sorted(v for v in values if -8192 <= v <= 8191)


def check_slicer(slicer, code, shift, rng):
    """Count decisions that are not a nearest allowed point."""
    constellation = sm.CONSTELLATIONS[code]
    points = allowed_points(code, shift)
    axis = axis_samples(shift, constellation.levels)
    samples = [(i, q) for i in axis for q in axis]
    samples += [(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192)) for _ in range(2000)]

    # Add points in and around the removed corners
    if constellation.corner:
        low = (constellation.levels // 2 - constellation.corner - 1) << (shift + 1)
        for _ in range(2000):
            i, q = (rng.randrange(low, 8192) * rng.choice((1, -1)) for _ in range(2))
            samples.append((i, q))
    y = np.array([complex(i, q) for i, q in samples])
    offset = y[:, None] - points[None, :]
    distance = offset.real ** 2 + offset.imag ** 2
    best = distance.min(axis=1)
    unique = (distance == best[:, None]).sum(axis=1) == 1
    nearest = points[distance.argmin(axis=1)]
    failures = 0
    for index, sample in enumerate(samples):
        d = slicer(sample, code, shift)
        decision = complex(*d)
        if not np.any(points == decision):
            failures += 1
        elif (y[index].real - d[0]) ** 2 + (y[index].imag - d[1]) ** 2 != best[index]:
            failures += 1
        elif unique[index] and decision != nearest[index]:
            failures += 1
    return failures


def slicer_without_corner_move(y, code, shift):
    half = sm.CONSTELLATIONS[code].levels // 2
    return tuple(sm.level(sm.clamp(v >> (shift + 1), -half, half - 1), shift) for v in y)


# Tests

def test_two_term_rounding():
    assert check_two_term(sm.two_term_round) == 0
    assert sm.two_term_round(7) == 0 and sm.two_term_round(8) == 1
    assert sm.two_term_round(-32768) == -768


def test_two_term_check_fails_on_bad_rounding():
    broken = lambda value: 0 if abs(value) < 16 else sm.two_term_round(value)
    mismatches = check_two_term(broken)
    print(f"    broken rounding: {mismatches} mismatches found")
    assert mismatches > 0


def test_slicer_nearest_point():
    rng = random.Random(7)
    for code, constellation in enumerate(sm.CONSTELLATIONS):
        for shift in (constellation.reset_shift - 2, constellation.reset_shift,
                      min(constellation.reset_shift + 1, 13)):
            failures = check_slicer(sm.slice_point, code, shift, rng)
            assert failures == 0, (code, shift, failures)
        print(f"    code {code} ({constellation.name}) checked")


def test_slicer_ties():
    # Boundaries go to the upper level
    for code, constellation in enumerate(sm.CONSTELLATIONS):
        shift = constellation.reset_shift
        half = constellation.levels // 2
        for k in range(-half + 1, half):
            boundary = k << (shift + 1)
            d = sm.slice_point((boundary, 0), code, shift)
            assert d[0] == boundary + (1 << shift), (code, k)

    # A corner tie moves the I axis
    for code, constellation in enumerate(sm.CONSTELLATIONS):
        if not constellation.corner:
            continue
        shift = constellation.reset_shift
        half = constellation.levels // 2
        inner = half - constellation.corner
        corner = sm.level(inner, shift)
        edge = sm.level(inner - 1, shift)
        for sign_i in (1, -1):
            for sign_q in (1, -1):
                d = sm.slice_point((sign_i * corner, sign_q * corner), code, shift)
                assert d == (sign_i * edge, sign_q * corner), (code, d)


def test_slicer_check_fails_without_corner_move():
    failures = check_slicer(slicer_without_corner_move, 2, 10, random.Random(3))
    print(f"    slicer without corner move: {failures} bad decisions found")
    assert failures > 0


def test_error_saturation():
    d, e = sm.slice_error((-8192, 0), 0, 13)
    assert d == (-8192, 8192) and e == (0, 8192)
    d, e = sm.slice_error((-8192, 8191), 0, 15)
    assert d == (-32768, 32768) and e == (-16384, 16383)


def test_merge_rounding():
    for total in range(-70000, 70001):
        expected = sm.clamp(round_half_up(Fraction(total, 8)), -8192, 8191)
        assert sm.merge([(total, -total)]) == (expected, sm.clamp(round_half_up(Fraction(-total, 8)), -8192, 8191)), total
    assert sm.merge([(65531, 0)])[0] == 8191
    assert sm.merge([(-65540, 0)])[0] == -8192


def test_partial_sums():
    rng = random.Random(11)
    for _ in range(20000):
        x = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(2)]
        h = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(2)]
        total = complex(*x[0]) * complex(*h[0]) + complex(*x[1]) * complex(*h[1])
        expected = tuple(sm.saturate(floor(Fraction(int(v)) / 512), 24) for v in (total.real, total.imag))
        assert sm.linear_partial(x[0], h[0], x[1], h[1]) == expected
    for _ in range(20000):
        z = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(2)]
        g = [(rng.randrange(-768, 769), rng.randrange(-768, 769)) for _ in range(2)]
        total = complex(*z[0]) * complex(*g[0]) + complex(*z[1]) * complex(*g[1])
        expected = tuple(sm.saturate(floor(Fraction(int(v)) / 128), 24) for v in (total.real, total.imag))
        assert sm.nonlinear_partial(z[0], g[0], z[1], g[1]) == expected


def test_products():
    rng = random.Random(5)
    corners = [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048), (0, 0)]
    cases = [(a, b, c) for a in corners for b in corners for c in corners]
    for _ in range(20000):
        cases.append(tuple((rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(3)))
    for a, b, c in cases:
        assert sm.product(a, b, c) == reference_product(a, b, c), (a, b, c)


def test_registers():
    for taps in (5, 7, 8):
        model = sm.SeilleEq(taps)
        assert model.read_reg(sm.REG_ID) == 0x5E1E0100 | taps
    model = sm.SeilleEq()
    assert model.read_reg(sm.REG_ID) == 0x5E1E0100 | sm.LINEAR_TAPS
    assert model.read_reg(sm.REG_CTRL) == 0x00000001
    assert model.read_reg(sm.REG_STEP) == 0x00000F0F
    assert model.read_reg(sm.REG_STATUS) == 0
    assert model.read_reg(sm.REG_SYMBOLS) == 0
    shifts = (12, 11, 10, 10, 9, 9, 8, 8)
    for p in range(16):
        assert model.read_reg(sm.REG_PROFILE0 + 4 * p) == (p % 8) | (shifts[p % 8] << 8)

    # Check reserved bits and read-only registers
    model.write_reg(sm.REG_CTRL, 0xFFFFFFFF)
    assert model.read_reg(sm.REG_CTRL) == 0xF1
    model.write_reg(sm.REG_STEP, 0xFFFFFFFF)
    assert model.read_reg(sm.REG_STEP) == 0xF0F
    model.write_reg(sm.REG_PROFILE0 + 12, 0xFFFFFFFF)
    assert model.read_reg(sm.REG_PROFILE0 + 12) == 0xF07
    model.write_reg(sm.REG_ID, 0)
    model.write_reg(sm.REG_SYMBOLS, 5)
    assert model.read_reg(sm.REG_ID) == 0x5E1E0100 | sm.LINEAR_TAPS and model.read_reg(sm.REG_SYMBOLS) == 0

    # Check the decode
    for address in (0x0014, 0x003C, 0x0080, 0x00FC, 0x0100, 0x0FFC, 0x2000, 0xFFFC, 0x0002, 0x1001):
        assert model.access(address) == (False, 0), hex(address)
        assert model.access(address, True, 1)[0] is False

    # Check the reset of the registers
    model.core_reset()
    assert model.read_reg(sm.REG_CTRL) == 1 and model.read_reg(sm.REG_STEP) == 0xF0F
    assert model.read_reg(sm.REG_PROFILE0 + 12) == 0xA03


def test_kernel_window():
    for taps in (5, 7, 8):
        model = sm.SeilleEq(taps)
        for profile in (0, 9, 15):
            for slot in range(64):
                address = sm.KERNEL_BASE + 0x100 * profile + 4 * slot
                value = (0x1234 * (slot + 1) + profile) & 0xFFFFFFFF
                model.write_reg(address, value)
                present = slot // 4 >= 8 or slot // 4 < taps
                assert model.read_reg(address) == (value if present else 0)
                assert model.read_kernel(profile, slot) == (value if present else 0)


def test_identity_and_zero():
    model = sm.SeilleEq()
    rng = random.Random(2)
    for _ in range(10):
        x = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(2)]
        assert model.symbol(*x) == ((0, 0), (0, 0))

    # Route each stream to its own output at unity
    model.write_kernel(0, 0, sm.pack(16384, 0))
    model.write_kernel(0, 3, sm.pack(16384, 0))
    for _ in range(10):
        x = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(2)]
        y = model.symbol(*x)
        assert y == ((4 * x[0][0], 4 * x[0][1]), (4 * x[1][0], 4 * x[1][1]))


def test_float_equalizer():
    rng = np.random.default_rng(12)
    model = sm.SeilleEq()
    table = centres()
    h = {}
    for k in range(sm.LINEAR_TAPS):
        for phase in range(4):
            value = rng.uniform(-0.12, 0.12, 2)
            h[k, phase] = [int(round(v * 16384)) for v in value]
            model.write_kernel(0, 4 * k + phase, sm.pack(*h[k, phase]))
    g = {}
    for k in range(8):
        for phase in range(4):
            parts = [int(rng.choice(table[table <= 4096])) * int(rng.choice((1, -1)))
                     for _ in range(2)]
            g[k, phase] = parts
            model.write_kernel(0, 4 * (8 + k) + phase, sm.pack(*parts))

    # Compare with y_o = sum h_o0 x0 + h_o1 x1 + sum g_o[t] z_t in floating point
    codes = rng.integers(-1024, 1024, size=(200, 2, 2))
    x = (codes[:, :, 0] + 1j * codes[:, :, 1]) / 2048.0
    worst = 0
    for n in range(200):
        y = model.symbol(*(tuple(int(v) for v in codes[n, s]) for s in range(2)))
        if n < 8:
            continue
        for output in range(2):
            value = 0
            for k in range(sm.LINEAR_TAPS):
                for stream in range(2):
                    part = h[k, 2 * output + stream]
                    value += complex(*part) / 16384 * x[n - k, stream]
            for j, entry in enumerate(sm.PRODUCTS):
                for later in range(2):
                    (sa, da), (sb, db), (sc, dc) = entry
                    m = n - later
                    z = x[m - da, sa] * x[m - db, sb] * np.conj(x[m - dc, sc])
                    part = g[j, 2 * output + later]
                    value += complex(*part) / 16384 * z
            error = max(abs(value.real * 8192 - y[output][0]), abs(value.imag * 8192 - y[output][1]))
            worst = max(worst, error)
    print(f"    largest difference {worst:.2f} output LSB")
    assert worst < 4


def random_samples(count, seed):
    rng = random.Random(seed)
    return [tuple((rng.randrange(-1500, 1500), rng.randrange(-1500, 1500)) for _ in range(2))
            for _ in range(count)]


def preload(model, seed, profile=0):
    rng = random.Random(seed)
    for slot in range(64):
        model.write_kernel(profile, slot, sm.pack(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)))


def map_unit(unit):
    """Kernel SRAM {u[3], u[1:0]} and half u[2] of a unit, in bits of u."""
    return ((unit >> 3) & 1) << 2 | (unit & 3), (unit >> 2) & 1


def test_kernel_map():
    for taps in (5, 6, 7, 8):
        model = sm.SeilleEq(taps)
        seen = set()
        for unit in range(16):
            assert sm.kernel_sram(unit) == map_unit(unit), unit
            seen.add(sm.kernel_sram(unit))
        assert seen == {(sram, half) for sram in range(8) for half in range(2)}

        # Every kernel SRAM holds at least one present unit
        for sram in range(8):
            present = [u for u in sm.sram_units(sram) if model.slot_present(4 * u)]
            assert present, (taps, sram)
    assert [sm.sram_units(sram) for sram in range(8)] == [
        [0, 4], [1, 5], [2, 6], [3, 7], [8, 12], [9, 13], [10, 14], [11, 15]]


def test_hold_off_and_schedule():
    model = sm.SeilleEq()
    preload(model, 1, 0)
    preload(model, 2, 1)
    model.write_reg(sm.REG_STEP, 0x0000)
    model.write_reg(sm.REG_CTRL, 0x00)
    samples = random_samples(120, 3)
    updated_srams = set()
    for n, x in enumerate(samples):
        if n == 50:
            model.write_reg(sm.REG_CTRL, 0x10)
        if n == 80:
            model.write_reg(sm.REG_CTRL, 0x00)
        if n == 110:
            model.write_reg(sm.REG_CTRL, 0x01)
        before = [list(p) for p in model.kernels]
        model.symbol(*x)
        if n < 16:
            expected = False
        elif n < 50:
            expected = True
        elif n < 66:
            expected = False
        elif n < 80:
            expected = True
        elif n < 96:
            expected = False
        else:
            expected = n < 110
        assert model.trace.adapted == expected, n
        assert model.read_reg(sm.REG_STATUS) >> 1 == int(expected)
        changed = {(p, s) for p in range(16) for s in range(64) if model.kernels[p][s] != before[p][s]}
        profile = model.trace.profile
        units = {u for u in range(16) if map_unit(u)[0] == n % 8 and model.slot_present(4 * u)}
        allowed = {(profile, s) for s in range(64) if s // 4 in units}
        assert changed <= allowed, (n, changed)

        # Every present unit of the symbol's kernel SRAM moves
        if expected:
            assert {s // 4 for _, s in changed} == units, (n, sorted(changed))
            updated_srams.add(n % 8)
    assert updated_srams == set(range(8))
    assert model.read_reg(sm.REG_SYMBOLS) == 120


def test_update_arithmetic():
    model = sm.SeilleEq()
    preload(model, 4, 0)
    model.write_reg(sm.REG_STEP, 0x0201)
    model.write_reg(sm.REG_CTRL, 0x00)
    samples = random_samples(25, 5)
    traces = []
    power = 0
    powers = []
    kernels = []
    for x in samples:
        powers.append(power)
        kernels.append(list(model.kernels[0]))
        model.symbol(*x)
        traces.append(model.trace)
        w = sum((v >> 4) ** 2 for sample in x for v in sample)
        power += floor(Fraction(w - power, 16))

    def expect(n, unit, phase, regressor, mu):
        nu = powers[n].bit_length() - 1 if powers[n] else 0
        e = traces[n - 8].errors[phase // 2]
        c = (regressor[0] * e[0] + regressor[1] * e[1], regressor[0] * e[1] - regressor[1] * e[0])
        h = sm.unpack(kernels[n][4 * unit + phase])
        new = [h[k] + round_half_up(Fraction(c[k], 1 << (mu + nu))) for k in range(2)]
        if unit < 8:
            new = [sm.saturate(v, 16) for v in new]
        else:
            new = [sm.clamp(v, -14335, 14335) for v in new]
        return sm.pack(*new)

    # Check both halves of K0, K1, K4 and K7 in their symbols
    checked = 0
    for symbol, units in ((16, (0, 4)), (17, (1,)), (20, (8, 12)), (23, (11, 15))):
        after = kernels[symbol + 1]
        for unit in range(16):
            if unit not in units:
                for phase in range(4):
                    assert after[4 * unit + phase] == kernels[symbol][4 * unit + phase], (symbol, unit)
                continue
            for phase in range(4):
                if unit < 8:
                    x = samples[symbol - 8 - unit][phase % 2]
                    regressor = (x[0] >> 4, x[1] >> 4)
                    mu = 1
                else:
                    entry = sm.PRODUCTS[unit - 8]
                    n = symbol - 8 - phase % 2
                    z = reference_product(*(samples[n - d][s] for s, d in entry))
                    regressor = (sm.saturate(z[0] >> 6, 8), sm.saturate(z[1] >> 6, 8))
                    mu = 2
                assert after[4 * unit + phase] == expect(symbol, unit, phase, regressor, mu), (symbol, unit, phase)
                checked += 1
    assert checked == 28


def test_core_reset():
    reference = sm.SeilleEq()
    model = sm.SeilleEq()
    for target in (reference, model):
        preload(target, 6, 0)
    samples = random_samples(40, 7)
    for n, x in enumerate(samples):
        if n == 15:
            model.write_reg(sm.REG_STEP, 0x0303)
            model.core_reset()
            assert model.read_reg(sm.REG_SYMBOLS) == 0
        assert model.symbol(*x) == reference.symbol(*x), n
        settle = max(sm.LINEAR_TAPS, 4) - 1
        assert model.trace.defined == (n >= settle)

    # A reset that cuts a symbol short leaves the next outputs undefined
    model.core_reset(symbol_in_flight=True)
    flags = [model.symbol(*x) and model.trace.defined for x in samples[:8]]
    assert flags == [False] * settle + [True] * (8 - settle)


def test_dropped_samples():
    reference = sm.SeilleEq()
    model = sm.SeilleEq()
    for target in (reference, model):
        preload(target, 8, 0)
    samples = random_samples(6, 9)
    cycles = [0, 3, 4, 5, 7, 8]
    outcomes = []
    for cycle, x in zip(cycles, samples):
        y = model.in_valid(cycle, *x)
        outcomes.append(y is not None)
        if y is not None:
            assert y == reference.symbol(*x)
    assert outcomes == [True, False, True, False, False, True]
    assert model.read_reg(sm.REG_STATUS) & 1
    model.write_reg(sm.REG_STATUS, 0)
    assert model.read_reg(sm.REG_STATUS) & 1
    model.write_reg(sm.REG_STATUS, 1)
    assert model.read_reg(sm.REG_STATUS) & 1 == 0

    # The spacing starts afresh after a core reset
    model.core_reset()
    assert model.in_valid(9, *samples[0]) is not None


def test_adaptation():
    code = 1
    count = 10000
    channel = Channel(code=code, seed=5)
    sent, received = channel.run(count)
    model = sm.SeilleEq()
    main_tap = round(16384 / channel.gain)
    model.write_kernel(code, 4, sm.pack(main_tap, 0))
    model.write_kernel(code, 7, sm.pack(main_tap, 0))
    model.write_reg(sm.REG_STEP, 0x0000)
    model.write_reg(sm.REG_CTRL, code << 4)

    squared = []
    wrong = []
    for n, x in enumerate(to_samples(received)):
        model.symbol(*x)
        squared.append(sum(v * v for e in model.trace.errors for v in e) / 2 / 8192 ** 2)
        if n:
            wrong.append(sum(complex(*model.trace.decisions[o]) / 8192 != sent[o][n - 1]
                             for o in range(2)) / 2)
    squared = np.array(squared)
    wrong = np.array(wrong)
    print(f"    {'symbols':>13} {'MSE dB':>8} {'SER':>7}")
    for first in range(0, count, 2000):
        block = slice(first, first + 2000)
        print(f"    {first:6d}..{first + 1999:<6d} {10 * np.log10(squared[block].mean()):8.2f} "
              f"{wrong[block].mean():7.4f}")
    start_db = 10 * np.log10(squared[:1000].mean())
    end_db = 10 * np.log10(squared[-1000:].mean())
    assert end_db < start_db - 5.0, (start_db, end_db)
    assert wrong[-1000:].mean() < 0.01


TESTS = [
    test_two_term_rounding,
    test_two_term_check_fails_on_bad_rounding,
    test_slicer_nearest_point,
    test_slicer_ties,
    test_slicer_check_fails_without_corner_move,
    test_error_saturation,
    test_merge_rounding,
    test_partial_sums,
    test_products,
    test_registers,
    test_kernel_window,
    test_identity_and_zero,
    test_float_equalizer,
    test_kernel_map,
    test_hold_off_and_schedule,
    test_update_arithmetic,
    test_core_reset,
    test_dropped_samples,
    test_adaptation,
]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        print(f"{test.__name__} ...", flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"  FAIL {type(error).__name__}: {error}", flush=True)
        else:
            passed += 1
            print("  pass", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
