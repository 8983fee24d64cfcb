#!/usr/bin/env python3
# Model self-test

import os
import sys

import numpy as np

import pcd_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
IDENTITY = 1024 * np.eye(4, dtype=np.int64)


def random_samples(rng, low=-32768, high=32768):
    shape = (model.PULSES, model.GATES, model.SUBGATES)
    return rng.integers(low, high, shape), rng.integers(low, high, shape)


def check_phasor_table():
    cos, sin, _ = model.PHASOR
    assert (cos[1], sin[1]) == (16305, 1606)
    assert (cos[8], sin[8]) == (11585, 11585)
    assert (cos[0], sin[0], cos[16], sin[16], cos[32], sin[48]) == (16384, 0, 0, 16384, -16384, -16384)
    assert np.abs(cos).max() == 16384 and np.abs(sin).max() == 16384


def check_lag_sums_identity():
    # Zero codes and identity whitening leave the samples untouched
    rng = np.random.default_rng(1)
    zero = np.zeros(model.PULSES, dtype=np.int64)
    config = model.Config(zero, zero, IDENTITY, IDENTITY, 0, 0)
    for low, high in ((-32768, 32768), (-32768, -32760), (-300, 300)):
        i, q = random_samples(rng, low, high)
        ic, qc, flags = model.cohere(i, q, config.scode)
        assert not flags.any() and (ic == i).all() and (qc == q).all()
        yi, yq, white_sat = model.whiten(ic, qc, config.swhite)
        assert not white_sat.any() and (yi == i).all() and (yq == q).all()
        r0, r1_re, r1_im = model.lag_fields(*model.lag_sums(yi, yq))

        # Direct sums over python integers
        for g in range(model.GATES):
            z = [[complex(int(i[p, g, s]), int(q[p, g, s])) for s in range(4)] for p in range(32)]
            power = sum(int(i[p, g, s]) ** 2 + int(q[p, g, s]) ** 2 for p in range(32) for s in range(4))
            lag_re = sum(int(i[p, g, s]) * int(i[p - 1, g, s]) + int(q[p, g, s]) * int(q[p - 1, g, s])
                         for p in range(1, 32) for s in range(4))
            lag_im = sum(int(q[p, g, s]) * int(i[p - 1, g, s]) - int(i[p, g, s]) * int(q[p - 1, g, s])
                         for p in range(1, 32) for s in range(4))
            lag = sum(z[p][s] * np.conj(z[p - 1][s]) for p in range(1, 32) for s in range(4))
            assert abs(lag - complex(lag_re, lag_im)) <= 1e-6 * (abs(lag) + 1)
            assert (r0[g], r1_re[g], r1_im[g]) == (power >> 17, lag_re >> 17, lag_im >> 17)


def round_trip_bound(z):
    # Error bound of the fixed-point forward and inverse, carried beside exact values
    cos, sin, fraction = model.PHASOR
    scale = float(1 << fraction)
    twiddle_error = np.abs((cos + 1j * sin) / scale - np.exp(2j * np.pi * np.arange(64) / 64))
    rounding = np.sqrt(0.5)
    a = np.array(z, dtype=complex)
    bound = np.zeros(a.shape)
    for t in range(5):
        span = 16 >> t
        for b in range(0, 32, 2 * span):
            for i in range(span):
                k = 2 * (i << t)
                u, v = a[..., b + i].copy(), a[..., b + i + span].copy()
                eu, ev = bound[..., b + i].copy(), bound[..., b + i + span].copy()
                a[..., b + i] = u + v
                a[..., b + i + span] = (u - v) * np.exp(-2j * np.pi * k / 64)
                bound[..., b + i] = eu + ev
                bound[..., b + i + span] = eu + ev + (np.abs(u - v) + eu + ev) * twiddle_error[k] + rounding
    spectrum, spectrum_bound = a.copy(), bound.copy()
    for t in range(5):
        span = 1 << t
        for b in range(0, 32, 2 * span):
            for i in range(span):
                k = 2 * i * (16 // span)
                u = a[..., b + i].copy()
                v = a[..., b + i + span] * np.exp(2j * np.pi * k / 64)
                ev = bound[..., b + i + span] + (np.abs(v) + bound[..., b + i + span]) * twiddle_error[k] + rounding
                eu = bound[..., b + i].copy()
                a[..., b + i] = u + v
                a[..., b + i + span] = u - v
                bound[..., b + i] = eu + ev
                bound[..., b + i + span] = eu + ev
    return spectrum, spectrum_bound, a, bound


def check_transform_round_trip():
    # All bins kept: the inverse returns 32 z within the rounding bound
    rng = np.random.default_rng(2)
    for amplitude in (40, 2000, 32768):
        zr = rng.integers(-amplitude, amplitude, (64, 32))
        zi = rng.integers(-amplitude, amplitude, (64, 32))
        fr, fi = model.forward(zr, zi)
        br, bi = model.inverse(fr, fi)
        spectrum, spectrum_bound, exact, bound = round_trip_bound(zr + 1j * zi)

        # Bins in bit-reversed order, then the series times 32
        reference = np.fft.fft(zr + 1j * zi, axis=1)[:, model.bitrev5(np.arange(32))]
        assert np.allclose(spectrum, reference) and np.allclose(exact, 32 * (zr + 1j * zi))
        spectrum_error = np.abs(fr + 1j * fi - reference)
        error = np.abs(br + 1j * bi - 32 * (zr + 1j * zi))
        assert (spectrum_error <= spectrum_bound + 1e-6).all(), (spectrum_error.max(), spectrum_bound.max())
        assert (error <= bound + 1e-6).all(), (error.max(), bound.max())
        print('    amplitude %5d: forward error %.2f (bound %.2f), round trip error %.2f (bound %.2f)' % (
            amplitude, spectrum_error.max(), spectrum_bound.max(), error.max(), bound.max()))


def check_centre():
    # Nearest of 32 bins, away from the bin boundaries
    rng = np.random.default_rng(3)
    x = rng.integers(-(1 << 21), 1 << 21, 200000)
    y = rng.integers(-(1 << 21), 1 << 21, 200000)
    x[:1000] //= 1 << 18
    y[:1000] //= 1 << 18
    position = np.angle(x + 1j * y) * 32 / (2 * np.pi)
    away = np.abs(position - np.floor(position) - 0.5) > 1e-4
    expected = np.round(position).astype(np.int64) % 32
    got = model.centre(x, y)
    assert (got[away] == expected[away]).all()
    assert (got == model.centre_float(x + 1j * y))[away].all()
    axes = model.centre([0, 5, 0, -5, 0, 7, -7, -7, 7], [0, 0, 5, 0, -5, 7, 7, -7, -7])
    assert list(axes) == [0, 0, 8, 16, 24, 4, 12, 20, 28]
    print('    %d of %d points away from boundaries' % (np.count_nonzero(away), len(x)))


def check_mask():
    keep = model.mask_keep(np.arange(32))
    bins = model.bitrev5(np.arange(32))
    for c in range(32):
        kept = sorted(bins[keep[c]])
        assert kept == sorted((c + 12 + m) % 32 for m in range(8))


def check_truncation():
    z = np.array([0, 31, 32, 48, 80, -16, -48, -80, 16, 32767 * 32 + 16, 32767 * 32 + 17,
                  -32768 * 32, -32768 * 32 - 1, -32768 * 32 - 16, -32768 * 32 - 17, 40000 * 32, -40000 * 32])
    truncated, _, wrapped = model.truncate(z, z * 0)
    rounded, _, clamped = model.truncate(z, z * 0, round_b=1)
    assert list(truncated) == [0, 0, 1, 1, 2, -1, -2, -3, 0, 32767, 32767,
                               -32768, 32767, 32767, 32767, 40000 - 65536, 65536 - 40000]
    assert list(wrapped) == [False] * 12 + [True] * 5
    assert list(rounded) == [0, 1, 1, 2, 2, 0, -2, -2, 0, 32767, 32767,
                             -32768, -32768, -32768, -32768, 32767, -32768]
    assert list(clamped) == [False] * 9 + [True, True, False, False, False, True, True, True]

    # Just below and above a tie, from even and odd whole parts, on I and on Q
    near = np.array([15, 17, 47, 49, -15, -17, -47, -49])
    for part in (0, 1):
        pair = (near, near * 0) if part == 0 else (near * 0, near)
        truncated = model.truncate(*pair)[part]
        rounded = model.truncate(*pair, round_b=1)[part]
        assert list(truncated) == [0, 0, 1, 1, -1, -1, -2, -2]
        assert list(rounded) == [0, 1, 1, 2, 0, -1, -1, -2]


def check_leakage():
    strong = (np.array([1000, 0, 65536]), np.array([-(1 << 21), 100, 0]), np.array([0, -(1 << 21), 5]))
    weak = (np.array([5, 0, 65535]), np.array([(1 << 21) - 1, 0, 0]), np.array([0, (1 << 21) - 1, 5]))
    (r0, r1_re, r1_im), r0_clip, r1_sat = model.leakage(strong, weak, 655, 0xFFFF)
    assert list(r0) == [0, 0, 65535 - 655] and list(r0_clip) == [True, False, False]
    assert list(r1_re) == [(1 << 21) - 1, -99, 0] and list(r1_im) == [0, (1 << 21) - 1, 1]
    assert list(r1_sat) == [True, True, False]


def check_record():
    record = model.pack_record(0xBEEF, 31, 1, 17, 1, 0, 1, (1 << 22) - 1, -(1 << 21), (1 << 21) - 1)
    assert '%024X' % record == 'BEEFFE37FFFFF800001FFFFF'
    fields = model.unpack_record(record)
    assert fields == {'tag': 0xBEEF, 'gate': 31, 'trip': 1, 'centre': 17, 'r1_sat': 1, 'r0_clip': 0,
                      'white_sat': 1, 'r0': (1 << 22) - 1, 'r1_re': -(1 << 21), 'r1_im': (1 << 21) - 1}
    assert record >> 80 == 0xBEEF and (record >> 75) & 31 == 31 and (record >> 66) & 7 == 5


def check_framing():
    # Junk beat, early in_first, complete segment, junk, complete segment
    def beats(count, first):
        lines = []
        for n in range(count):
            lines += [(1 if first and n == 0 else 0, 0, 0), (0, 0, 0)]
        return lines
    full = model.SEGMENT_SAMPLES // 2
    lines = beats(1, False) + beats(5, True) + beats(full, True) + beats(2, False) + beats(full, True)
    segments, errors, partial = model.frame_stream(lines, [1, 2, 3], lanes=2)
    assert [s['tag'] for s in segments] == [2, 3] and errors == 4 and partial is None
    segments, errors, partial = model.frame_stream(lines, [1, 2, 3], lanes=1)
    assert [s['tag'] for s in segments] == [2, 3] and errors == 7 and partial is None
    segments, errors, partial = model.frame_stream(beats(full - 1, True), [9], lanes=2)
    assert segments == [] and errors == 0 and partial is not None

    # A core reset after beat 1,000: the rest of that segment is dropped and counted
    lines = beats(3, False) + beats(full, True) + beats(full, True)
    segments, errors, partial = model.frame_stream(lines, [4, 5], lanes=2, resets=(3 + full + 1001,))
    assert [s['tag'] for s in segments] == [4] and errors == full - 1001 and partial is None
    lines += beats(full, True)
    for lanes in (1, 2):
        reset = 3 + full + 1001 if lanes == 2 else 2 * (3 + full + 1001)
        segments, errors, partial = model.frame_stream(lines, [4, 5, 6], lanes=lanes, resets=(reset,))
        assert [s['tag'] for s in segments] == [4, 6] and partial is None
        assert errors == (full - 1001) * (2 if lanes == 1 else 1)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith('//')]


def check_cases():
    # Committed cases agree with the model
    import gen_cases
    names = sorted(name for name in os.listdir(CASES) if os.path.exists(os.path.join(CASES, name, "input.hex")))
    assert names, 'no cases'
    for name in names:
        folder = os.path.join(CASES, name)
        writes = read_hex(os.path.join(folder, 'regs.hex'))
        registers = {entry >> 32: entry & 0xFFFFFFFF for entry in writes}
        assert writes[-1] >> 32 == 0xFFF and writes[-2] >> 32 == 0 and writes[-2] & 1
        signed = [((registers[0x200 + 4 * n] ^ 0x800) - 0x800) for n in range(16)]
        signed_weak = [((registers[0x240 + 4 * n] ^ 0x800) - 0x800) for n in range(16)]
        config = model.Config([registers[0x100 + 4 * p] for p in range(32)],
                              [registers[0x180 + 4 * p] for p in range(32)], signed, signed_weak,
                              registers[0x014] & 0xFFFF, registers[0x014] >> 16)
        lines = [(entry >> 32, entry & 0xFFFFFFFF) for entry in read_hex(os.path.join(folder, 'input.hex'))]
        tags = read_hex(os.path.join(folder, 'tags.hex'))
        strong, weak, totals = model.run_stream(gen_cases.lines_to_samples(lines), tags, config)
        _, _, one_lane = model.run_stream(gen_cases.lines_to_samples(lines), tags, config, lanes=1)
        assert strong == read_hex(os.path.join(folder, 'expect_strong.hex'))
        assert weak == read_hex(os.path.join(folder, 'expect_weak.hex'))
        counts = read_hex(os.path.join(folder, 'counts.hex'))
        assert counts == [totals['segments'], totals['satcnt'], totals['frame_errors'],
                          one_lane['frame_errors']]
        if os.path.exists(os.path.join(folder, 'expect_weak_revb.hex')):
            revision_b = config.revision_b()
            strong_b, weak_b, _ = model.run_stream(gen_cases.lines_to_samples(lines), tags, revision_b)
            assert strong_b == read_hex(os.path.join(folder, 'expect_strong_revb.hex'))
            assert weak_b == read_hex(os.path.join(folder, 'expect_weak_revb.hex'))
            writes_b = read_hex(os.path.join(folder, 'regs_revb.hex'))
            assert writes_b == [(a << 32) | d for a, d in revision_b.register_writes() + [(0xFFF, 0)]]
        print('    %s: %d records per trip' % (name, len(strong)))


CHECKS = [
    check_phasor_table,
    check_lag_sums_identity,
    check_transform_round_trip,
    check_centre,
    check_mask,
    check_truncation,
    check_leakage,
    check_record,
    check_framing,
    check_cases,
]


def main():
    passed = failed = 0
    for check in CHECKS:
        print('running %s' % check.__name__)
        try:
            check()
        except AssertionError as error:
            failed += 1
            print('FAIL %s %s' % (check.__name__, error))
        else:
            passed += 1
            print('PASS %s' % check.__name__)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
