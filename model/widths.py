#!/usr/bin/env python3
# Fixed-point width study

import sys

import numpy as np

import gen_cases
import pcd_model as model

SEGMENTS = 16
SEED = 7
STEPS = ['cohere', 'strong whitening', 'strong sums', 'centre', 'forward', 'inverse',
         'recohere', 'cut to 16 bits', 'weak whitening', 'weak sums', 'leakage']


def db(ratio):
    return 10 * np.log10(np.maximum(ratio, 1e-30))


def complex_of(pair):
    return pair[0] + 1j * pair[1]


# Run each step in fixed or floating point

def chain(i, q, config, exact, fixed, table=model.PHASOR, white_fraction=model.WHITE_FRACTION,
          round_b=0, cube_fraction=None):
    """Run every step in `fixed` as the fixed-point model does and the rest as its floating twin.

    Steps must be fixed in the order of STEPS, so a fixed step always has integer inputs.
    """
    out = {}

    # Cohere
    if 'cohere' in fixed:
        ic, qc, _ = model.cohere(i, q, config.scode, table)
        zc = ic + 1j * qc
    else:
        zc = model.cohere_float(i + 1j * q, config.scode)
        if cube_fraction is not None:
            step = 2.0 ** -cube_fraction
            zc = np.floor(zc.real / step + 0.5) * step + 1j * np.floor(zc.imag / step + 0.5) * step
    out['cohered'] = zc

    # Whiten and sum the strong trip
    swhite = np.floor(exact['swhite'] * (1 << white_fraction) + 0.5).astype(np.int64)
    if 'strong whitening' in fixed:
        yi, yq, _ = model.whiten(ic, qc, swhite, white_fraction)
        ys = yi + 1j * yq
    else:
        ys = model.whiten_float(zc, exact['swhite'])
    if 'strong sums' in fixed:
        strong = model.lag_fields(*model.lag_sums(yi, yq))
        strong_r0, strong_r1 = strong[0], strong[1] + 1j * strong[2]
    else:
        strong_r0, strong_r1 = model.lag_float(ys)
    out['strong_y'] = ys

    # Find the centre
    if 'centre' in fixed:
        centres = model.centre(strong[1], strong[2])
    else:
        centres = model.centre_float(strong_r1)
    keep = model.mask_keep(centres)[:, None, :]

    # Transform, mask and transform back
    if 'forward' in fixed:
        ar, ai = model.forward(np.transpose(ic, (1, 2, 0)), np.transpose(qc, (1, 2, 0)), table)
        spectrum = ar + 1j * ai
    else:
        spectrum = model.forward_float(np.transpose(zc, (1, 2, 0)))
    out['spectrum'] = spectrum
    out['keep'] = keep
    spectrum = np.where(keep, spectrum, 0)
    if 'inverse' in fixed:
        br, bi = model.inverse(ar * keep, ai * keep, table)
        series = br + 1j * bi
    else:
        series = model.inverse_float(spectrum)
    out['series'] = series

    # Recohere and cut
    if 'recohere' in fixed:
        zr, zi = model.recohere(br, bi, config.scode, config.wcode, table)
        recohered = zr + 1j * zi
    else:
        recohered = model.recohere_float(series, config.scode, config.wcode)
    out['recohered'] = recohered
    if 'cut to 16 bits' in fixed:
        wi, wq, _ = model.truncate(zr, zi, round_b)
        wi = np.transpose(wi, (2, 0, 1))
        wq = np.transpose(wq, (2, 0, 1))
        weak_samples = wi + 1j * wq
    else:
        weak_samples = np.transpose(model.truncate_float(recohered), (2, 0, 1))
    out['weak_samples'] = weak_samples

    # Whiten and sum the weak trip
    wwhite = np.floor(exact['wwhite'] * (1 << white_fraction) + 0.5).astype(np.int64)
    if 'weak whitening' in fixed:
        vi, vq, _ = model.whiten(wi, wq, wwhite, white_fraction)
        yw = vi + 1j * vq
    else:
        yw = model.whiten_float(weak_samples, exact['wwhite'])
    if 'weak sums' in fixed:
        weak = model.lag_fields(*model.lag_sums(vi, vq))
        weak_r0, weak_r1 = weak[0], weak[1] + 1j * weak[2]
    else:
        weak_r0, weak_r1 = model.lag_float(yw)
    out['weak_y'] = yw

    # Subtract the leakage
    if 'leakage' in fixed:
        result, _, _ = model.leakage(strong, weak, config.a0, config.a1)
        r0, r1 = result[0], result[1] + 1j * result[2]
    else:
        r0, r1 = model.leakage_float(strong_r0, strong_r1, weak_r0, weak_r1, config.a0, config.a1)
    out.update(strong_r0=strong_r0, strong_r1=strong_r1, weak_r0=weak_r0, weak_r1=weak_r1,
               r0=r0, r1=r1, centres=centres)
    return out


# Make the signals

def make_signals():
    rng = np.random.default_rng(SEED)
    config = gen_cases.weather_config(rng)
    exact = {'swhite': gen_cases.whitening_matrix(gen_cases.range_correlation(4)),
             'wwhite': gen_cases.whitening_matrix(gen_cases.range_correlation(4))}
    signals = [gen_cases.weather_segment(rng, config.scode, config.wcode, 4) for _ in range(SEGMENTS)]
    return config, exact, signals


def run_all(signals, config, exact, fixed, **options):
    runs = [chain(s['i'], s['q'], config, exact, fixed, **options) for s in signals]
    merged = {}
    for key in runs[0]:
        merged[key] = np.concatenate([np.atleast_1d(r[key]) for r in runs], axis=0) \
            if np.ndim(runs[0][key]) <= 1 else np.stack([r[key] for r in runs])
    return merged


def final_errors(run, reference):
    # Per-gate errors relative to the weak (or strong) trip's own lag-0 sum, in dB
    scale_w = np.maximum(reference['weak_r0'], 1e-9)
    scale_s = np.maximum(reference['strong_r0'], 1e-9)
    weak_r0 = db((run['r0'] - reference['r0']) ** 2 / scale_w ** 2)
    weak_r1 = db(np.abs(run['r1'] - reference['r1']) ** 2 / scale_w ** 2)
    strong_r1 = db(np.abs(run['strong_r1'] - reference['strong_r1']) ** 2 / scale_s ** 2)
    centres = int(np.count_nonzero(run['centres'] != reference['centres']))
    return weak_r0, weak_r1, strong_r1, centres


SAMPLE_STEPS = set(STEPS[:STEPS.index('weak whitening') + 1])


def sample_errors(run, reference):
    # Weak trip error before the lag-sum shift, relative to its own lag-0 sum, in dB
    scale = np.maximum(reference['weak_r0'], 1e-9)
    weak_r0 = db((run['weak_r0'] - reference['weak_r0']) ** 2 / scale ** 2)
    weak_r1 = db(np.abs(run['weak_r1'] - reference['weak_r1']) ** 2 / scale ** 2)
    return weak_r0, weak_r1


def summary(values):
    return '%7.1f %7.1f' % (np.median(values), np.percentile(values, 90))


def main():
    print('generating %d weather segments (%d gates)' % (SEGMENTS, SEGMENTS * model.GATES))
    config, exact, signals = make_signals()
    all_fixed = set(STEPS)
    floating = run_all(signals, config, exact, set())
    fixed = run_all(signals, config, exact, all_fixed)

    # Print reference levels
    received = np.stack([s['received'] for s in signals])
    strong = np.stack([s['strong'] for s in signals])
    weak = np.stack([s['weak'] for s in signals])
    noise = np.stack([s['noise'] for s in signals])
    adc_i = np.stack([s['i'] for s in signals])
    adc_q = np.stack([s['q'] for s in signals])
    adc_error = adc_i + 1j * adc_q - received
    print()
    print('Signal levels (per complex sample, LSB^2 in dB)')
    print('  strong trip %6.1f   weak trip %6.1f   receiver noise %6.1f   converter quantization %6.1f' % (
        db(np.mean(np.abs(strong) ** 2)), db(np.mean(np.abs(weak) ** 2)),
        db(np.mean(np.abs(noise) ** 2)), db(np.mean(np.abs(adc_error) ** 2))))
    print('  weak trip below strong per gate: median %.1f dB; leakage fractions a0 = %d, a1 = %d (2^-16)' % (
        np.median(db(np.mean(np.abs(weak) ** 2, axis=(1, 3)) / np.mean(np.abs(strong) ** 2, axis=(1, 3)))),
        config.a0, config.a1))

    # Measure each step alone, both sides fed the same fixed-point input
    print()
    print('Error added by each step alone (same fixed-point input to both sides)')
    print('  (LSB of the 16-bit samples; forward in LSB of the bins; inverse and recohere divided by 32)')
    print('  %-30s %12s %14s %16s' % ('step', 'rms LSB', 'bias LSB', 'below signal dB'))

    def step_line(name, fixed_out, float_out, signal, mask=None, scale=1.0):
        error = (fixed_out - float_out) / scale
        signal = signal / scale
        if mask is not None:
            error = error[np.broadcast_to(mask, error.shape)]
            signal = signal[np.broadcast_to(mask, signal.shape)]
        rms = np.sqrt(np.mean(np.abs(error) ** 2) / 2)
        bias = np.mean(error)
        print('  %-30s %12.3f %7.3f%+7.3fj %16.1f' % (
            name, rms, bias.real, bias.imag, -db(np.mean(np.abs(error) ** 2) / np.mean(np.abs(signal) ** 2))))

    per_segment = []
    for s in signals:
        i, q = s['i'], s['q']
        ic, qc, _ = model.cohere(i, q, config.scode)
        swhite = gen_cases.quantize_matrix(exact['swhite'])
        yi, yq, _ = model.whiten(ic, qc, swhite)
        r0, r1re, r1im = model.lag_sums(yi, yq)
        fields = model.lag_fields(r0, r1re, r1im)
        centres = model.centre(fields[1], fields[2])
        ar, ai = model.forward(np.transpose(ic, (1, 2, 0)), np.transpose(qc, (1, 2, 0)))
        keep = model.mask_keep(centres)[:, None, :]
        br, bi = model.inverse(ar * keep, ai * keep)
        zr, zi = model.recohere(br, bi, config.scode, config.wcode)
        wi_a, wq_a, _ = model.truncate(zr, zi, 0)
        wi_b, wq_b, _ = model.truncate(zr, zi, 1)
        vi, vq, _ = model.whiten(np.transpose(wi_a, (2, 0, 1)), np.transpose(wq_a, (2, 0, 1)), swhite)
        weak_sums = model.lag_sums(vi, vq)
        per_segment.append({
            'cohere': (ic + 1j * qc, model.cohere_float(i + 1j * q, config.scode)),
            'whiten': (yi + 1j * yq, model.whiten_float(ic + 1j * qc, exact['swhite'])),
            'whiten_coef': (model.whiten_float(ic + 1j * qc, swhite / 1024.0),
                            model.whiten_float(ic + 1j * qc, exact['swhite'])),
            'fields': (fields[0], r0 / 2.0 ** 17),
            'weak_fields': (model.lag_fields(*weak_sums)[0], weak_sums[0] / 2.0 ** 17),
            'forward': (ar + 1j * ai, model.forward_float(np.transpose(ic + 1j * qc, (1, 2, 0))), keep),
            'inverse': (br + 1j * bi, model.inverse_float((ar + 1j * ai) * keep)),
            'recohere': (zr + 1j * zi, model.recohere_float(br + 1j * bi, config.scode, config.wcode)),
            'cut_a': (wi_a + 1j * wq_a, (zr + 1j * zi) / 32.0),
            'cut_b': (wi_b + 1j * wq_b, (zr + 1j * zi) / 32.0),
            'centre': (centres, model.centre_float((r1re + 1j * r1im).astype(complex))),
        })

    def gather(key, index):
        return np.concatenate([np.ravel(p[key][index]) for p in per_segment])

    step_line('converter (reference)', adc_i + 1j * adc_q, received, received)
    step_line('cohere, phasor 2^-14, round', gather('cohere', 0), gather('cohere', 1), gather('cohere', 1))
    step_line('whitening, coefficients only', gather('whiten_coef', 0), gather('whiten_coef', 1),
              gather('whiten_coef', 1))
    step_line('whitening, 12-bit coef, round', gather('whiten', 0), gather('whiten', 1), gather('whiten', 1))
    keep_all = np.concatenate([np.ravel(np.broadcast_to(p['forward'][2], p['forward'][0].shape))
                               for p in per_segment])
    step_line('forward, kept bins', gather('forward', 0)[keep_all], gather('forward', 1)[keep_all],
              gather('forward', 1)[keep_all])
    step_line('inverse', gather('inverse', 0), gather('inverse', 1), gather('inverse', 1), scale=32.0)
    step_line('recohere', gather('recohere', 0), gather('recohere', 1), gather('recohere', 1), scale=32.0)
    step_line('cut, truncation (revision A)', gather('cut_a', 0), gather('cut_a', 1), gather('cut_a', 1))
    step_line('cut, round half even (rev. B)', gather('cut_b', 0), gather('cut_b', 1), gather('cut_b', 1))
    for name, key in (('strong r0 = R0 >> 17', 'fields'), ('weak r0 = R0 >> 17', 'weak_fields')):
        r0_fixed, r0_exact = gather(key, 0), gather(key, 1)
        print('  %-30s %12.3f %7.3f %23s' % (name, np.sqrt(np.mean((r0_fixed - r0_exact) ** 2)),
                                             np.mean(r0_fixed - r0_exact), 'field LSB'))
    mismatch = np.count_nonzero(gather('centre', 0) != gather('centre', 1))
    print('  %-30s %d of %d gates differ from round(angle * 32 / 2 pi)' % (
        'centre from the fields', mismatch, len(gather('centre', 0))))

    # Fix steps one at a time, in order, for each one's share of the final error
    print()
    print('Final error, steps fixed cumulatively (dB relative to the trip\'s own r0; median and 90th percentile')
    print('over gates; centres: gates whose centre differs from the floating chain)')
    print('  %-22s %15s %15s %15s %8s' % ('fixed up to', 'weak r0', 'weak r1', 'strong r1', 'centres'))
    for n in range(1, len(STEPS) + 1):
        run = run_all(signals, config, exact, set(STEPS[:n]))
        weak_r0, weak_r1, strong_r1, centres = final_errors(run, floating)
        print('  %-22s %15s %15s %15s %8d' % (STEPS[n - 1], summary(weak_r0), summary(weak_r1),
                                              summary(strong_r1), centres))

    # Compare with the physical floors
    weak_ref = np.maximum(floating['weak_r0'], 1e-9)
    leak_floor = db((config.a0 / 65536 * floating['strong_r0']) / weak_ref)
    whitened_noise = np.sum(np.abs(model.whiten_float(noise, exact['swhite'])) ** 2, axis=(1, 3)).ravel() / 2 ** 17
    noise_floor = db(whitened_noise / weak_ref)
    field_step = db(1.0 / weak_ref ** 2)
    print('  %-22s %15s' % ('leakage a0 r0s', summary(leak_floor)))
    print('  %-22s %15s' % ('whitened noise', summary(noise_floor)))
    print('  %-22s %15s' % ('one field LSB', summary(field_step)))
    print('  weak r0 field: %d%% of gates below 16, %d%% below 4, median %.1f' % (
        100 * np.mean(floating['weak_r0'] < 16), 100 * np.mean(floating['weak_r0'] < 4),
        np.median(floating['weak_r0'])))

    # Sweep the phasor and twiddle fraction
    print()
    print('Phasor and twiddle fraction bits (signed width = fraction + 2, since the table holds 2^fraction)')
    print('  %-9s %6s %12s %12s %12s %17s %17s' % ('fraction', 'width', 'cohere rms', 'cohere max',
                                                    'notch rms', 'notch below dB', 'weak r1 dB'))
    rng = np.random.default_rng(SEED + 1)
    full_i = rng.integers(-32768, 32768, (model.PULSES, model.GATES, model.SUBGATES))
    full_q = rng.integers(-32768, 32768, (model.PULSES, model.GATES, model.SUBGATES))
    random_code = rng.integers(0, 64, model.PULSES)
    strong_part = {'cohere', 'strong whitening', 'strong sums', 'centre'}
    for fraction in (10, 12, 13, 14, 15):
        table = model.phasor_table(fraction)

        # Cohere of full-scale samples under all 64 code phases
        ic, qc, flags = model.cohere(full_i, full_q, random_code, table)
        exact_cohere = model.cohere_float(full_i + 1j * full_q, random_code)
        error = (ic + 1j * qc - exact_cohere)[~flags]

        # Notch arithmetic alone on the weather segments, same centres on both sides
        notch = run_all(signals, config, exact, strong_part | {'forward', 'inverse', 'recohere'}, table=table)
        reference = run_all(signals, config, exact, strong_part, table=table)
        notch_error = (notch['recohered'] - reference['recohered']) / 32
        below = -db(np.mean(np.abs(notch_error) ** 2) / np.mean(np.abs(reference['recohered'] / 32) ** 2))
        run = run_all(signals, config, exact, SAMPLE_STEPS, table=table)
        _, weak_r1 = sample_errors(run, floating)
        print('  %-9d %6d %12.3f %12.3f %12.3f %17.1f %17s' % (
            fraction, fraction + 2, np.sqrt(np.mean(np.abs(error) ** 2) / 2), np.abs(error).max(),
            np.sqrt(np.mean(np.abs(notch_error) ** 2) / 2), below, summary(weak_r1)))
    print('  cohere: full-scale samples, all 64 code phases, LSB; notch: forward to recohere on weather,')
    print('  LSB of the weak samples; weak r1 dB: every step to weak whitening fixed, sums unshifted')

    # Sweep the whitening coefficient fraction
    print()
    print('Whitening coefficient fraction (12-bit signed holds |W| < 2^(11 - fraction))')
    largest = max(np.abs(exact['swhite']).max(), np.abs(exact['wwhite']).max())
    print('  largest coefficient of the inverse Cholesky factor: %.4f' % largest)
    print('  %-10s %8s %8s %16s %17s' % ('fraction', 'fits', 'width', 'whiten below dB', 'weak r1 dB'))
    for fraction in (6, 8, 9, 10, 11):
        limit = 2.0 ** (11 - fraction)
        fits = largest < limit
        run = run_all(signals, config, exact, SAMPLE_STEPS, white_fraction=fraction)
        error = run['strong_y'] - floating['strong_y']
        below = -db(np.mean(np.abs(error) ** 2) / np.mean(np.abs(floating['strong_y']) ** 2))
        _, weak_r1 = sample_errors(run, floating)
        width = int(np.ceil(np.log2(largest))) + 1 + fraction
        print('  %-10d %8s %8d %16.1f %17s' % (fraction, 'yes' if fits else 'no', width, below, summary(weak_r1)))

    # Sweep the cube sample width
    print()
    print('Cube sample width (cohered samples; extra fraction bits emulated in floating point)')
    print('  %-14s %15s %15s' % ('fraction bits', 'weak r0 dB', 'weak r1 dB'))
    for fraction in (0, 1, 2, 4):
        run = run_all(signals, config, exact, set(), cube_fraction=fraction)
        weak_r0, weak_r1, _, _ = final_errors(run, floating)
        print('  %-14s %15s %15s' % ('16 + %d' % fraction, summary(weak_r0), summary(weak_r1)))
    print('  rounding to 16 bits adds %.1f dB to the converter quantization and %.2f dB to the receiver noise' % (
        db(1 + 1.0 / 12 * 2 / np.mean(np.abs(adc_error) ** 2)),
        db(1 + 1.0 / 12 * 2 / np.mean(np.abs(noise) ** 2))))

    # Check the transform widths
    print()
    print('Transform widths (magnitudes of any I or Q value)')
    forward_bound = 32 * 32768 * np.sqrt(2)
    inverse_bound = np.sqrt(8) * forward_bound
    peaks = {}
    for s in signals:
        _, _, stats = model.process_segment(s['i'], s['q'], config, 0)
        for key, value in stats['peaks'].items():
            peaks[key] = max(peaks.get(key, 0), value)
    print('  forward: bound 32 x 32768 x sqrt 2 = %d < 2^21 = %d, so 22 bits signed; weather peak %d (%.1f bits)' % (
        forward_bound, 1 << 21, peaks['forward'], np.log2(peaks['forward']) + 1))
    print('  forward products before rounding: weather peak %d (%.1f bits signed)' % (
        peaks['forward_product'], np.log2(peaks['forward_product']) + 1))
    print('  inverse: Parseval bound sqrt 8 x forward = %d < 2^22, so 23 bits plus rounding; 25 bits specified;'
          ' weather peak %d (%.1f bits)' % (inverse_bound, peaks['inverse'], np.log2(peaks['inverse']) + 1))
    print('  recohere: weather peak %d, so %.1f%% of the 16-bit range after the cut' % (
        peaks['recohere'], 100.0 * peaks['recohere'] / 32 / 32768))

    # Sweep the lag-sum shift
    print()
    print('Lag-sum shift (22-bit fields; full scale gives R0 = 128 x 2 x 2^30 = 2^38)')
    weak_sums = []
    for s in signals:
        _, _, stats = model.process_segment(s['i'], s['q'], config, 0)
        weak_sums.append(np.asarray(stats['weak_sums'][0]))
    weak_sums = np.concatenate(weak_sums).astype(float)
    for shift in (15, 16, 17, 18):
        largest_field = (1 << 38) >> shift
        error = np.floor(weak_sums / 2.0 ** shift) * 2.0 ** shift - weak_sums
        relative = db(error ** 2 / np.maximum(weak_sums, 1) ** 2)
        print('  >> %d: full-scale r0 %8d (%s 22 bits unsigned), weak r0 flooring error median %.1f dB,'
              ' 90th percentile %.1f dB' % (shift, largest_field,
                                            'fits' if largest_field < 1 << 22 else 'exceeds',
                                            np.median(relative), np.percentile(relative, 90)))

    # Compare truncation with rounding
    print()
    print('Cut to 16 bits: revision A truncation against revision B round half to even')
    print('  %-11s %22s %9s %17s %17s %17s' % ('', 'sample bias LSB', 'rms LSB', 'weak r0 dB',
                                                'weak r1 dB', 'weak r1 in fields'))
    for round_b in (0, 1):
        run = run_all(signals, config, exact, SAMPLE_STEPS, round_b=round_b)
        weak_r0, weak_r1 = sample_errors(run, floating)
        whole = run_all(signals, config, exact, all_fixed, round_b=round_b)
        _, weak_r1_fields, _, _ = final_errors(whole, floating)
        error = run['weak_samples'] - floating['weak_samples']
        print('  %-11s %+10.3f%+10.3fj %9.3f %17s %17s %17s' % (
            'revision ' + 'AB'[round_b], np.mean(error).real, np.mean(error).imag,
            np.sqrt(np.mean(np.abs(error) ** 2) / 2), summary(weak_r0), summary(weak_r1), summary(weak_r1_fields)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
