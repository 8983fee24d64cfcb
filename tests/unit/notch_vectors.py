#!/usr/bin/env python3
"""Notch path unit vectors."""

import argparse
import math
import os
import random

SCENARIOS = ('random', 'fullscale')
THRESHOLDS = (6455, 19880, 35030, 53784)
PHASOR = [(round(16384 * math.cos(2 * math.pi * k / 64)),
           round(16384 * math.sin(2 * math.pi * k / 64))) for k in range(64)]

# Widths the RTL gives each step, signed; the checks below hold the model to them
WIDTHS = {
    'forward stage 0': 18, 'forward stage 1': 19, 'forward stage 2': 20,
    'forward stage 3': 21, 'forward stage 4': 22,
    'inverse stage 0': 22, 'inverse stage 1': 22, 'inverse stage 2': 23,
    'inverse stage 3': 23, 'inverse stage 4': 24, 'recohere': 24,
}


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def mul(b, w):
    return (rnd(b[0] * w[0] - b[1] * w[1], 14), rnd(b[0] * w[1] + b[1] * w[0], 14))


def bitrev5(q):
    return int(format(q, '05b')[::-1], 2)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def centre(x, y):
    """Notch centre of a lag-1 sum, as the interface specification states it."""
    ax, ay = abs(x), abs(y)
    if ay > ax:
        u, v, swap = ay, ax, 1
    else:
        u, v, swap = ax, ay, 0
    j = sum(1 for t in THRESHOLDS if v * 65536 > u * t)
    a = 8 - j if swap else j
    if x >= 0 and y >= 0:
        return a
    if x < 0 and y >= 0:
        return 16 - a
    if x < 0 and y < 0:
        return 16 + a
    return (32 - a) % 32


class Peaks:
    """Largest magnitude of I or Q seen at each step."""

    def __init__(self):
        self.peak = {name: 0 for name in WIDTHS}
        self.wrapped = 0

    def see(self, name, values):
        for value in values:
            self.peak[name] = max(self.peak[name], abs(value[0]), abs(value[1]))

    def check(self):
        for name, width in WIDTHS.items():
            limit = 1 << (width - 1)
            if self.peak[name] >= limit:
                raise SystemExit(f'FAIL {name}: {self.peak[name]} does not fit {width} bits')


def notch(z, c, scode, wcode, peaks):
    """Steps 1 to 5 of the notch on one series z[0..31] of (I, Q)."""
    a = [tuple(value) for value in z]

    # Forward transform
    for t in range(5):
        span = 16 >> t
        for b in range(0, 32, 2 * span):
            for i in range(span):
                k = i << t
                w = (PHASOR[2 * k][0], -PHASOR[2 * k][1])
                u, v = a[b + i], a[b + i + span]
                a[b + i] = (u[0] + v[0], u[1] + v[1])
                a[b + i + span] = mul((u[0] - v[0], u[1] - v[1]), w)
        peaks.see(f'forward stage {t}', a)

    # Keep eight bins opposite the centre
    kept = {(c + 12 + m) % 32 for m in range(8)}
    a = [a[q] if bitrev5(q) in kept else (0, 0) for q in range(32)]

    # Inverse transform
    for t in range(5):
        span = 1 << t
        for b in range(0, 32, 2 * span):
            for i in range(span):
                k = i * (16 // span)
                u = a[b + i]
                v = mul(a[b + i + span], PHASOR[2 * k])
                a[b + i] = (u[0] + v[0], u[1] + v[1])
                a[b + i + span] = (u[0] - v[0], u[1] - v[1])
        peaks.see(f'inverse stage {t}', a)

    # Recohere and truncate
    out = []
    for p in range(32):
        zr, zi = mul(a[p], PHASOR[(scode[p] - wcode[p]) % 64])
        peaks.see('recohere', [(zr, zi)])
        iw, qw = signed(zr >> 5, 16), signed(zi >> 5, 16)
        if (iw, qw) != (zr >> 5, zi >> 5):
            peaks.wrapped += 1
        out.append((iw, qw))
    return out


def full(value):
    return 32767 if value >= 0 else -32768


def pattern(kind, rng, c):
    """One gate's cohered samples z[p][s]."""
    if kind == 'noise':
        return [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
                for _ in range(32)]
    if kind == 'signs':
        return [[(full(rng.choice((-1, 1))), full(rng.choice((-1, 1)))) for _ in range(4)]
                for _ in range(32)]
    if kind == 'constant':
        value = rng.choice(((32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767)))
        return [[value] * 4 for _ in range(32)]
    if kind == 'alternate':
        return [[(full((-1) ** p), full(-((-1) ** p)))] * 4 for p in range(32)]
    if kind == 'tone':
        # Full-scale tones, some in the kept band and some beside it
        series = []
        for s in range(4):
            k = (c + 12 + rng.randint(-2, 9)) % 32
            series.append([(min(32767, round(32768 * math.cos(2 * math.pi * k * p / 32))),
                            min(32767, round(32768 * math.sin(2 * math.pi * k * p / 32))))
                           for p in range(32)])
        return [[series[s][p] for s in range(4)] for p in range(32)]
    if kind == 'band':
        # Constant-modulus pulse whose kept band adds up at one pulse
        series = []
        for s in range(4):
            p0 = rng.randint(0, 31)
            row = []
            for p in range(32):
                acc = sum(complex(math.cos(2 * math.pi * k * (p - p0) / 32),
                                  math.sin(2 * math.pi * k * (p - p0) / 32))
                          for k in ((c + 12 + m) % 32 for m in range(8)))
                row.append((full(acc.real), full(acc.imag)))
            series.append(row)
        return [[series[s][p] for s in range(4)] for p in range(32)]
    raise ValueError(kind)


def lag_one(rng, kind):
    """A lag-1 sum (x, y) for the centre unit, with edge cases mixed in."""
    limit = (1 << 21) - 1
    if kind == 'edge':
        choice = rng.randint(0, 5)
        if choice == 0:
            return 0, 0
        if choice == 1:
            return rng.choice((-(1 << 21), limit, 0)), rng.choice((-(1 << 21), limit, 0))
        if choice == 2:
            value = rng.randint(-limit, limit)
            return value, rng.choice((value, -value))
        # Sit on or next to a threshold
        u = rng.randint(1, limit)
        t = rng.choice(THRESHOLDS)
        v = min(u, (u * t) // 65536 + rng.randint(-1, 1))
        x, y = (u, max(v, 0)) if rng.random() < 0.5 else (max(v, 0), u)
        return x * rng.choice((-1, 1)), y * rng.choice((-1, 1))
    return rng.randint(-(1 << 21), limit), rng.randint(-(1 << 21), limit)


def hexline(value, width):
    return format(value & ((1 << width) - 1), f'0{(width + 3) // 4}x')


def build(scenario, seed):
    rng = random.Random(seed)
    scode = [rng.randint(0, 63) for _ in range(32)]
    wcode = [rng.randint(0, 63) for _ in range(32)]

    # Lay out slots: bubbles alone and in runs, gates alone and back to back
    layout = [0, 0, 1, 1, 1, 0, 1, 0, 0, 0, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1]
    if scenario == 'random':
        layout += [int(rng.random() < 0.7) for _ in range(28)]
        kinds = ['noise'] * 6 + ['tone', 'band', 'signs']
    else:
        layout = [1] * 30
        kinds = ['signs', 'constant', 'alternate', 'tone', 'band']
    layout += [0, 0, 0, 0]

    slots = []
    gate = 0
    half = 0
    for valid in layout:
        slot = {'valid': valid, 'gate': rng.randint(0, 31), 'half': rng.randint(0, 1)}
        if valid:
            x, y = lag_one(rng, 'edge' if rng.random() < 0.4 else 'any')
            c = centre(x, y)
            slot.update(gate=gate, half=half, x=x, y=y, centre=c,
                        offset=rng.choice((0, 33, rng.randint(0, 33))),
                        r0=rng.randint(0, (1 << 22) - 1), sat=rng.randint(0, 1),
                        info=rng.randint(0, 255),
                        z=pattern(rng.choice(kinds), rng, c))
            gate += 1
            if gate == 32:
                gate = 0
                half ^= 1
        else:
            slot['z'] = pattern('noise', rng, 0)
        slots.append(slot)
    return scode, wcode, slots


def write(folder, scode, wcode, slots):
    os.makedirs(folder, exist_ok=True)
    peaks = Peaks()
    gates = 0
    with open(os.path.join(folder, 'config.hex'), 'w') as config:
        config.write(hexline(sum(code << (6 * p) for p, code in enumerate(scode)), 192) + '\n')
        config.write(hexline(sum(code << (6 * p) for p, code in enumerate(wcode)), 192) + '\n')
    with open(os.path.join(folder, 'slots.hex'), 'w') as slot_file, \
            open(os.path.join(folder, 'reads.hex'), 'w') as read_file, \
            open(os.path.join(folder, 'expect.hex'), 'w') as expect_file:
        for slot in slots:
            word = slot['valid'] | slot['gate'] << 1 | slot['half'] << 6
            if slot['valid']:
                word |= (slot['offset'] << 7 | slot['centre'] << 13 | slot['sat'] << 18
                         | slot['r0'] << 19 | (slot['x'] & 0x3FFFFF) << 41
                         | (slot['y'] & 0x3FFFFF) << 63 | slot['info'] << 85)
            slot_file.write(hexline(word, 128) + '\n')

            # Four bank words per read, two pulses of four sub-gates
            z = slot['z']
            for f in range(16):
                read = 0
                for bank in range(4):
                    p = 2 * f + (bank >> 1)
                    for half in range(2):
                        i, q = z[p][2 * (bank & 1) + half]
                        sample = (i & 0xFFFF) | (q & 0xFFFF) << 16
                        read |= sample << (64 * bank + 32 * half)
                read_file.write(hexline(read, 256) + '\n')

            if slot['valid']:
                gates += 1
                weak = [notch([z[p][s] for p in range(32)], slot['centre'], scode, wcode, peaks)
                        for s in range(4)]
                for p in range(32):
                    for pair in range(2):
                        word = 0
                        for half in range(2):
                            i, q = weak[2 * pair + half][p]
                            word |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * half)
                        expect_file.write(hexline(word, 64) + '\n')
    with open(os.path.join(folder, 'count.hex'), 'w') as count:
        count.write(f'{len(slots):x}\n{gates:x}\n')
    peaks.check()
    return gates, peaks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', help='output folder, outside the repository')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    for number, scenario in enumerate(SCENARIOS):
        folder = os.path.join(args.folder, scenario)
        gates, peaks = write(folder, *build(scenario, args.seed * 10 + number))
        print(f'{scenario}: {gates} gates written to {folder}')
        for name, width in WIDTHS.items():
            print(f'  {name:16s} peak {peaks.peak[name]:9d}  fits {width} bits')
        print(f'  outputs wrapped at truncation: {peaks.wrapped}')


if __name__ == '__main__':
    main()
