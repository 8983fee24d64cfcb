# Phase-code overlay separator model

import numpy as np

PULSES = 32
GATES = 32
SUBGATES = 4
SEGMENT_SAMPLES = PULSES * GATES * SUBGATES

PHASOR_FRACTION = 14
WHITE_FRACTION = 10
LEAK_FRACTION = 16
FIELD_SHIFT = 17
FIELD_BITS = 22
SAMPLE_BITS = 16
FORWARD_BITS = 22
INVERSE_BITS = 25
CENTRE_THRESHOLDS = (6455, 19880, 35030, 53784)
MASK_OFFSET = 12
MASK_BINS = 8

REG_CTRL = 0x000
REG_LEAK = 0x014
REG_SCODE = 0x100
REG_WCODE = 0x180
REG_SWHITE = 0x200
REG_WWHITE = 0x240


# Define the interface's integer operators

def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    clamped = np.clip(x, low, high)
    return clamped, clamped != x


def wrap(x, width):
    half = 1 << (width - 1)
    return ((x + half) & ((1 << width) - 1)) - half


def fits(x, width):
    x = np.asarray(x)
    if x.size == 0:
        return True
    return bool(x.min() >= -(1 << (width - 1)) and x.max() < (1 << (width - 1)))


def magnitude(x):
    x = np.asarray(x)
    return int(np.abs(x).max()) if x.size else 0


def bitrev5(q):
    q = np.asarray(q)
    result = np.zeros_like(q)
    for bit in range(5):
        result |= ((q >> bit) & 1) << (4 - bit)
    return result


def phasor_table(fraction=PHASOR_FRACTION):
    k = np.arange(64)
    scale = float(1 << fraction)
    cos = np.floor(scale * np.cos(2 * np.pi * k / 64) + 0.5).astype(np.int64)
    sin = np.floor(scale * np.sin(2 * np.pi * k / 64) + 0.5).astype(np.int64)
    return cos, sin, fraction


PHASOR = phasor_table()


def mul(br, bi, wr, wi, fraction=PHASOR_FRACTION):
    return rnd(br * wr - bi * wi, fraction), rnd(br * wi + bi * wr, fraction)


# Hold the configuration

class Config:
    def __init__(self, scode, wcode, swhite, wwhite, a0, a1, round_b=0):
        self.scode = np.asarray(scode, dtype=np.int64) % 64
        self.wcode = np.asarray(wcode, dtype=np.int64) % 64
        self.swhite = np.asarray(swhite, dtype=np.int64).reshape(4, 4)
        self.wwhite = np.asarray(wwhite, dtype=np.int64).reshape(4, 4)
        self.a0 = int(a0)
        self.a1 = int(a1)
        self.round_b = int(round_b)
        assert self.scode.shape == (PULSES,) and self.wcode.shape == (PULSES,)
        assert fits(self.swhite, 12) and fits(self.wwhite, 12)
        assert 0 <= self.a0 < 1 << 16 and 0 <= self.a1 < 1 << 16

    def revision_b(self):
        return Config(self.scode, self.wcode, self.swhite, self.wwhite, self.a0, self.a1, 1)

    def register_writes(self):
        writes = [(REG_CTRL, 0)]
        for p in range(PULSES):
            writes.append((REG_SCODE + 4 * p, int(self.scode[p])))
        for p in range(PULSES):
            writes.append((REG_WCODE + 4 * p, int(self.wcode[p])))
        for r in range(4):
            for c in range(4):
                writes.append((REG_SWHITE + 4 * (4 * r + c), int(self.swhite[r, c]) & 0xFFF))
        for r in range(4):
            for c in range(4):
                writes.append((REG_WWHITE + 4 * (4 * r + c), int(self.wwhite[r, c]) & 0xFFF))
        writes.append((REG_LEAK, (self.a1 << 16) | self.a0))
        writes.append((REG_CTRL, 1 | (self.round_b << 1)))
        return writes


# Cohere to the strong code

def cohere(i, q, scode, table=PHASOR):
    cos, sin, fraction = table
    c = cos[scode][:, None, None]
    s = sin[scode][:, None, None]
    ic, ic_sat = sat(rnd(i * c + q * s, fraction), SAMPLE_BITS)
    qc, qc_sat = sat(rnd(q * c - i * s, fraction), SAMPLE_BITS)
    return ic, qc, ic_sat | qc_sat


def cohere_float(z, scode):
    return z * np.exp(-2j * np.pi * np.asarray(scode) / 64)[:, None, None]


# Whiten across sub-gates

def whiten(xi, xq, coef, fraction=WHITE_FRACTION):
    yi, yi_sat = sat(rnd(xi @ coef.T, fraction), SAMPLE_BITS)
    yq, yq_sat = sat(rnd(xq @ coef.T, fraction), SAMPLE_BITS)
    return yi, yq, np.any(yi_sat | yq_sat, axis=(0, 2))


def whiten_float(x, matrix):
    return x @ np.asarray(matrix, dtype=float).T


# Sum lags per gate

def lag_sums(yi, yq):
    r0 = np.sum(yi * yi + yq * yq, axis=(0, 2))
    r1_re = np.sum(yi[1:] * yi[:-1] + yq[1:] * yq[:-1], axis=(0, 2))
    r1_im = np.sum(yq[1:] * yi[:-1] - yi[1:] * yq[:-1], axis=(0, 2))
    return r0, r1_re, r1_im


def lag_fields(r0, r1_re, r1_im, shift=FIELD_SHIFT):
    return r0 >> shift, r1_re >> shift, r1_im >> shift


def lag_float(y):
    r0 = np.sum(np.abs(y) ** 2, axis=(0, 2))
    r1 = np.sum(y[1:] * np.conj(y[:-1]), axis=(0, 2))
    return r0 / 2.0 ** FIELD_SHIFT, r1 / 2.0 ** FIELD_SHIFT


# Find the notch centre

def centre(x, y):
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    ax = np.abs(x)
    ay = np.abs(y)
    swap = ay > ax
    u = np.where(swap, ay, ax)
    v = np.where(swap, ax, ay)
    j = np.zeros_like(x)
    for threshold in CENTRE_THRESHOLDS:
        j += (v * 65536 > u * threshold).astype(np.int64)
    a = np.where(swap, 8 - j, j)
    return np.where(x >= 0, np.where(y >= 0, a, (32 - a) % 32), np.where(y >= 0, 16 - a, 16 + a))


def centre_float(r1):
    return np.round(np.angle(r1) * 32 / (2 * np.pi)).astype(np.int64) % 32


# Transform forward, decimation in frequency

def forward(ar, ai, table=PHASOR, peaks=None):
    cos, sin, fraction = table
    ar = ar.copy()
    ai = ai.copy()
    for t in range(5):
        span = 16 >> t
        for b in range(0, 32, 2 * span):
            for i in range(span):
                k = i << t
                wr = cos[2 * k]
                wi = -sin[2 * k]
                top = b + i
                bottom = b + i + span
                sum_r = ar[..., top] + ar[..., bottom]
                sum_i = ai[..., top] + ai[..., bottom]
                diff_r = ar[..., top] - ar[..., bottom]
                diff_i = ai[..., top] - ai[..., bottom]
                prod_r, prod_i = mul(diff_r, diff_i, wr, wi, fraction)
                ar[..., top] = sum_r
                ai[..., top] = sum_i
                ar[..., bottom] = prod_r
                ai[..., bottom] = prod_i
                if peaks is not None:
                    peaks['forward'] = max(peaks.get('forward', 0), magnitude(sum_r), magnitude(sum_i),
                                           magnitude(diff_r), magnitude(diff_i),
                                           magnitude(prod_r), magnitude(prod_i))
                    peaks['forward_product'] = max(peaks.get('forward_product', 0),
                                                   magnitude(diff_r * wr - diff_i * wi),
                                                   magnitude(diff_r * wi + diff_i * wr))
    return ar, ai


def forward_float(a):
    a = np.array(a, dtype=complex)
    for t in range(5):
        span = 16 >> t
        for b in range(0, 32, 2 * span):
            for i in range(span):
                w = np.exp(-2j * np.pi * (i << t) / 32)
                u = a[..., b + i].copy()
                v = a[..., b + i + span].copy()
                a[..., b + i] = u + v
                a[..., b + i + span] = (u - v) * w
    return a


# Mask bins in bit-reversed order

def mask_keep(centres):
    bins = bitrev5(np.arange(32))
    return (bins[None, :] - np.asarray(centres)[:, None] - MASK_OFFSET) % 32 < MASK_BINS


# Transform back, decimation in time

def inverse(ar, ai, table=PHASOR, peaks=None):
    cos, sin, fraction = table
    ar = ar.copy()
    ai = ai.copy()
    for t in range(5):
        span = 1 << t
        for b in range(0, 32, 2 * span):
            for i in range(span):
                k = i * (16 // span)
                wr = cos[2 * k]
                wi = sin[2 * k]
                top = b + i
                bottom = b + i + span
                vr, vi = mul(ar[..., bottom], ai[..., bottom], wr, wi, fraction)
                sum_r = ar[..., top] + vr
                sum_i = ai[..., top] + vi
                diff_r = ar[..., top] - vr
                diff_i = ai[..., top] - vi
                ar[..., top] = sum_r
                ai[..., top] = sum_i
                ar[..., bottom] = diff_r
                ai[..., bottom] = diff_i
                if peaks is not None:
                    peaks['inverse'] = max(peaks.get('inverse', 0), magnitude(vr), magnitude(vi),
                                           magnitude(sum_r), magnitude(sum_i),
                                           magnitude(diff_r), magnitude(diff_i))
    return ar, ai


def inverse_float(a):
    a = np.array(a, dtype=complex)
    for t in range(5):
        span = 1 << t
        for b in range(0, 32, 2 * span):
            for i in range(span):
                w = np.exp(2j * np.pi * i * (16 // span) / 32)
                u = a[..., b + i].copy()
                v = a[..., b + i + span] * w
                a[..., b + i] = u + v
                a[..., b + i + span] = u - v
    return a


# Recohere to the weak code

def recohere_codes(scode, wcode):
    return (np.asarray(scode) - np.asarray(wcode)) % 64


def recohere(ar, ai, scode, wcode, table=PHASOR):
    cos, sin, fraction = table
    d = recohere_codes(scode, wcode)
    return mul(ar, ai, cos[d], sin[d], fraction)


def recohere_float(a, scode, wcode):
    return a * np.exp(2j * np.pi * recohere_codes(scode, wcode) / 64)


# Cut to 16-bit weak samples

def truncate(zr, zi, round_b=0):
    if round_b:
        outputs = []
        flags = []
        for z in (zr, zi):
            whole = z >> 5
            rest = z & 31
            up = (rest > 16) | ((rest == 16) & ((whole & 1) == 1))
            value, clamped = sat(whole + up.astype(np.int64), SAMPLE_BITS)
            outputs.append(value)
            flags.append(clamped)
        return outputs[0], outputs[1], flags[0] | flags[1]
    wr = zr >> 5
    wi = zi >> 5
    wrapped = (wr < -32768) | (wr > 32767) | (wi < -32768) | (wi > 32767)
    return wrap(wr, SAMPLE_BITS), wrap(wi, SAMPLE_BITS), wrapped


def truncate_float(z):
    return z / 32.0


# Subtract the leakage

def leakage(strong, weak, a0, a1):
    r0s, r1s_re, r1s_im = strong
    r0w, r1w_re, r1w_im = weak
    e0 = r0w - ((a0 * r0s) >> LEAK_FRACTION)
    r0 = np.maximum(e0, 0)
    r0_clip = e0 < 0
    r1_re, re_sat = sat(r1w_re - ((a1 * r1s_re) >> LEAK_FRACTION), FIELD_BITS)
    r1_im, im_sat = sat(r1w_im - ((a1 * r1s_im) >> LEAK_FRACTION), FIELD_BITS)
    return (r0, r1_re, r1_im), r0_clip, re_sat | im_sat


def leakage_float(strong_r0, strong_r1, weak_r0, weak_r1, a0, a1):
    scale = float(1 << LEAK_FRACTION)
    return weak_r0 - a0 / scale * strong_r0, weak_r1 - a1 / scale * strong_r1


# Pack records

def pack_record(tag, gate, trip, centre_bin, r1_sat, r0_clip, white_sat, r0, r1_re, r1_im):
    mask22 = (1 << FIELD_BITS) - 1
    assert 0 <= tag < 1 << 16 and 0 <= gate < 32 and trip in (0, 1) and 0 <= centre_bin < 32
    assert 0 <= r0 < 1 << FIELD_BITS
    assert -(1 << 21) <= r1_re < 1 << 21 and -(1 << 21) <= r1_im < 1 << 21
    return ((tag << 80) | (gate << 75) | (trip << 74) | (centre_bin << 69) | (int(r1_sat) << 68)
            | (int(r0_clip) << 67) | (int(white_sat) << 66) | (r0 << 44)
            | ((r1_re & mask22) << 22) | (r1_im & mask22))


def unpack_record(record):
    def signed(value):
        return value - (1 << FIELD_BITS) if value >> 21 else value
    mask22 = (1 << FIELD_BITS) - 1
    return {
        'tag': record >> 80,
        'gate': (record >> 75) & 31,
        'trip': (record >> 74) & 1,
        'centre': (record >> 69) & 31,
        'r1_sat': (record >> 68) & 1,
        'r0_clip': (record >> 67) & 1,
        'white_sat': (record >> 66) & 1,
        'r0': (record >> 44) & mask22,
        'r1_re': signed((record >> 22) & mask22),
        'r1_im': signed(record & mask22),
    }


# Process one segment

def notch(ic, qc, centres, config, peaks=None, table=PHASOR):
    # Order as gate, sub-gate, pulse
    ar = np.transpose(ic, (1, 2, 0))
    ai = np.transpose(qc, (1, 2, 0))

    # Transform forward
    ar, ai = forward(ar, ai, table, peaks)

    # Keep eight bins opposite the centre
    keep = mask_keep(centres)[:, None, :]
    ar = np.where(keep, ar, 0)
    ai = np.where(keep, ai, 0)

    # Transform back
    ar, ai = inverse(ar, ai, table, peaks)

    # Recohere and cut to 16 bits
    zr, zi = recohere(ar, ai, config.scode, config.wcode, table)
    if peaks is not None:
        peaks['recohere'] = max(peaks.get('recohere', 0), magnitude(zr), magnitude(zi))
    iw, qw, cut = truncate(zr, zi, config.round_b)
    return np.transpose(iw, (2, 0, 1)), np.transpose(qw, (2, 0, 1)), np.transpose(cut, (2, 0, 1))


def process_segment(i, q, config, tag):
    i = np.asarray(i, dtype=np.int64).reshape(PULSES, GATES, SUBGATES)
    q = np.asarray(q, dtype=np.int64).reshape(PULSES, GATES, SUBGATES)
    assert fits(i, SAMPLE_BITS) and fits(q, SAMPLE_BITS)
    peaks = {}

    # Estimate the strong trip
    ic, qc, cohere_sat = cohere(i, q, config.scode)
    yi, yq, strong_white_sat = whiten(ic, qc, config.swhite)
    strong_sums = lag_sums(yi, yq)
    strong = lag_fields(*strong_sums)
    centres = centre(strong[1], strong[2])

    # Estimate the weak trip
    iw, qw, cut = notch(ic, qc, centres, config, peaks)
    wi, wq, weak_white_sat = whiten(iw, qw, config.wwhite)
    weak_sums = lag_sums(wi, wq)
    weak = lag_fields(*weak_sums)
    result, r0_clip, r1_sat = leakage(strong, weak, config.a0, config.a1)

    # Check the stated bounds
    assert peaks['forward'] < 1 << (FORWARD_BITS - 1), peaks
    assert peaks['inverse'] < 1 << (INVERSE_BITS - 1), peaks
    for fields in (strong, result):
        assert fields[0].min() >= 0 and fields[0].max() < 1 << FIELD_BITS
        assert fits(fields[1], FIELD_BITS) and fits(fields[2], FIELD_BITS)

    # Pack both records of each gate
    strong_records = []
    weak_records = []
    for g in range(GATES):
        c = int(centres[g])
        strong_records.append(pack_record(tag, g, 0, c, 0, 0, strong_white_sat[g],
                                          int(strong[0][g]), int(strong[1][g]), int(strong[2][g])))
        weak_records.append(pack_record(tag, g, 1, c, r1_sat[g], r0_clip[g], weak_white_sat[g],
                                        int(result[0][g]), int(result[1][g]), int(result[2][g])))
    stats = {
        'cohere_sat': int(np.count_nonzero(cohere_sat)),
        'strong_white_sat': int(np.count_nonzero(strong_white_sat)),
        'weak_white_sat': int(np.count_nonzero(weak_white_sat)),
        'cut': int(np.count_nonzero(cut)),
        'r0_clip': int(np.count_nonzero(r0_clip)),
        'r1_sat': int(np.count_nonzero(r1_sat)),
        'peaks': peaks,
        'centres': centres,
        'strong': strong,
        'weak': weak,
        'strong_sums': strong_sums,
        'weak_sums': weak_sums,
    }
    return strong_records, weak_records, stats


# Frame the input stream

def frame_stream(lines, tags, lanes=2, resets=()):
    """Split input lines ((flags, I, Q) per sample) into complete segments as the ingress does.

    A core reset lands before each beat whose index is in resets: the partial segment is dropped,
    the framing fault count restarts at 0 and the ingress waits for in_first again. Segments
    completed before a reset stay in the list, though their records may be lost.
    """
    assert lanes in (1, 2) and len(lines) % lanes == 0
    beats_per_segment = SEGMENT_SAMPLES // lanes
    segments = []
    frame_errors = 0
    tag_index = 0
    current = None
    for start in range(0, len(lines), lanes):
        if start // lanes in resets:
            current = None
            frame_errors = 0
        beat = lines[start:start + lanes]
        assert all(flags == 0 for flags, _, _ in beat[1:]), 'in_first on a second lane'
        first = beat[0][0] & 1
        if first:
            if current is not None:
                frame_errors += 1
            current = {'tag': tags[tag_index], 'samples': []}
            tag_index += 1
        elif current is None:
            frame_errors += 1
            continue
        current['samples'].extend((i, q) for _, i, q in beat)
        if len(current['samples']) == SEGMENT_SAMPLES:
            segments.append(current)
            current = None
    assert tag_index == len(tags), 'a tag without its segment'
    return segments, frame_errors, current


def run_stream(lines, tags, config, lanes=2):
    segments, frame_errors, partial = frame_stream(lines, tags, lanes)
    strong_records = []
    weak_records = []
    totals = {'segments': len(segments), 'frame_errors': frame_errors, 'satcnt': 0,
              'cohere_sat': 0, 'strong_white_sat': 0, 'weak_white_sat': 0, 'cut': 0,
              'r0_clip': 0, 'r1_sat': 0, 'forward': 0, 'inverse': 0, 'partial': partial is not None}
    for segment in segments:
        samples = np.array(segment['samples'], dtype=np.int64)
        strong, weak, stats = process_segment(samples[:, 0], samples[:, 1], config, segment['tag'])
        strong_records += strong
        weak_records += weak
        for key in ('cohere_sat', 'strong_white_sat', 'weak_white_sat', 'cut', 'r0_clip', 'r1_sat'):
            totals[key] += stats[key]
        totals['forward'] = max(totals['forward'], stats['peaks']['forward'])
        totals['inverse'] = max(totals['inverse'], stats['peaks']['inverse'])
    totals['satcnt'] = min(totals['cohere_sat'], 0xFFFF)
    totals['frame_errors'] = min(frame_errors, 0xFFFF)
    return strong_records, weak_records, totals


# Run the floating-point chain

def process_segment_float(z, config_float):
    """Whole separator in floating point; config_float holds exact matrices and fractions."""
    z = np.asarray(z, dtype=complex).reshape(PULSES, GATES, SUBGATES)
    zc = cohere_float(z, config_float['scode'])
    strong_r0, strong_r1 = lag_float(whiten_float(zc, config_float['swhite']))
    centres = centre_float(strong_r1)
    spectrum = forward_float(np.transpose(zc, (1, 2, 0)))
    spectrum = np.where(mask_keep(centres)[:, None, :], spectrum, 0)
    series = recohere_float(inverse_float(spectrum), config_float['scode'], config_float['wcode'])
    weak_samples = np.transpose(truncate_float(series), (2, 0, 1))
    weak_r0, weak_r1 = lag_float(whiten_float(weak_samples, config_float['wwhite']))
    r0, r1 = leakage_float(strong_r0, strong_r1, weak_r0, weak_r1, config_float['a0'], config_float['a1'])
    return {'strong_r0': strong_r0, 'strong_r1': strong_r1, 'centres': centres,
            'weak_r0': weak_r0, 'weak_r1': weak_r1, 'r0': r0, 'r1': r1,
            'cohered': zc, 'weak_samples': weak_samples}
