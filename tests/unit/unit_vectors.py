#!/usr/bin/env python3
"""Vectors for the whitening and lag-sum unit testbenches.

Writes stimulus and expected results, computed from the formulas of the
interface specification (sections Whitening and Lag sums), into a folder
outside the repository. The testbenches read them with +vectors=FOLDER.
"""

import argparse
import os
import random

INFO_W = 8


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def to_bits(value, width):
    return value & ((1 << width) - 1)


def whiten_pulse(matrix, samples):
    """Whiten four sub-gate samples (I, Q); return samples and clamp flags."""
    result = []
    for row in range(4):
        pair = []
        clamped = []
        for part in range(2):
            total = sum(matrix[row][c] * samples[c][part] for c in range(4))
            scaled = rnd(total, 10)
            pair.append(sat(scaled, 16))
            clamped.append(sat(scaled, 16) != scaled)
        result.append((pair[0], pair[1], clamped[0] or clamped[1]))
    return result


def lag_sums(gate):
    """R0, R1 of one gate; gate[p][s] = (I, Q)."""
    r0 = 0
    r1_re = 0
    r1_im = 0
    for p in range(32):
        for s in range(4):
            yi, yq = gate[p][s]
            r0 += yi * yi + yq * yq
            if p >= 1:
                pi, pq = gate[p - 1][s]
                r1_re += yi * pi + yq * pq
                r1_im += yq * pi - yi * pq
    return r0 >> 17, r1_re >> 17, r1_im >> 17


def random_sample(rng, style):
    if style == "full":
        return rng.choice([-32768, 32767, -32767, 0, -1])
    if style == "small":
        return rng.randint(-300, 300)
    if style == "min":
        return -32768
    return rng.randint(-32768, 32767)


def random_matrix(rng, style):
    if style == "identity":
        return [[1024 if r == c else 0 for c in range(4)] for r in range(4)]
    if style == "full":
        return [[rng.choice([-2048, 2047, -2047]) for _ in range(4)] for _ in range(4)]
    if style == "min":
        return [[-2048] * 4 for _ in range(4)]
    return [[rng.randint(-2048, 2047) for _ in range(4)] for _ in range(4)]


def pack_coef(matrix):
    word = 0
    for r in range(4):
        for c in range(4):
            word |= to_bits(matrix[r][c], 12) << (12 * (4 * r + c))
    return word


def pack_sample(i_value, q_value):
    return to_bits(i_value, 16) | (to_bits(q_value, 16) << 16)


def make_whiten(rng, lanes, folder):
    frame = 8 // lanes
    stimulus = []
    expected = []
    lag_gates = []
    # Gate groups: (matrix style, sample style, gates, gap between reads)
    groups = [
        ("identity", "random", 2, 0),
        ("random", "random", 4, 0),
        ("random", "full", 3, 0),
        ("min", "min", 2, 0),
        ("full", "full", 3, 0),
        ("random", "small", 2, 0),
        ("random", "random", 3, 3),
        ("full", "random", 3, 1),
    ]
    for matrix_style, sample_style, gates, gap in groups:
        matrix = random_matrix(rng, matrix_style)
        coef = pack_coef(matrix)
        idle_line = f"0 0 0 00 {coef:048x} {0:064x}"
        for _ in range(4):
            stimulus.append(idle_line)
        for _ in range(gates):
            info = rng.randrange(1 << INFO_W)
            gate = [[(random_sample(rng, sample_style), random_sample(rng, sample_style))
                     for _ in range(4)] for _ in range(32)]
            whitened = []
            flags = {}
            for read in range(16):
                words = 0
                for half in range(2):
                    for s in range(4):
                        i_value, q_value = gate[2 * read + half][s]
                        words |= pack_sample(i_value, q_value) << (128 * half + 32 * s)
                first = int(read == 0)
                last = int(read == 15)
                stimulus.append(f"1 {first} {last} {info:02x} {coef:048x} {words:064x}")
                extra = gap if gap == 0 else rng.randint(0, gap)
                for _ in range(frame - 1 + extra):
                    stimulus.append(idle_line)
            for p in range(32):
                rows = whiten_pulse(matrix, gate[p])
                whitened.append([(rows[s][0], rows[s][1]) for s in range(4)])
                for base in range(0, 4, lanes):
                    samples = 0
                    clamped = False
                    for lane in range(lanes):
                        i_value, q_value, flag = rows[base + lane]
                        samples |= pack_sample(i_value, q_value) << (32 * lane)
                        clamped = clamped or flag
                    first = int(p == 0 and base == 0)
                    last = int(p == 31 and base == 4 - lanes)
                    expected.append(f"{first} {last} {p:02x} {base} {int(clamped)} {info:02x} "
                                    f"{samples:0{8 * lanes}x}")
                    if clamped:
                        flags[(p, base)] = 1
            lag_gates.append((whitened, info, flags))
        # Let the group drain before the matrix changes
        for _ in range(16 + rng.randint(0, 5)):
            stimulus.append(idle_line)
    for _ in range(40):
        stimulus.append(idle_line)
    write_lines(os.path.join(folder, "whiten_stimulus.txt"), stimulus)
    write_lines(os.path.join(folder, "whiten_expected.txt"), expected)
    return lag_gates


def make_lag(rng, lanes, folder, whitened_gates):
    stimulus = []
    expected = []
    idle = f"0 0 0 00 0 0 00 {0:0{8 * lanes}x}"

    def add_gate(gate, info, sat_flags, gap_chance, gap_max):
        for p in range(32):
            for base in range(0, 4, lanes):
                samples = 0
                for lane in range(lanes):
                    i_value, q_value = gate[p][base + lane]
                    samples |= pack_sample(i_value, q_value) << (32 * lane)
                first = int(p == 0 and base == 0)
                last = int(p == 31 and base == 4 - lanes)
                flag = sat_flags.get((p, base), 0)
                stimulus.append(f"1 {first} {last} {p:02x} {base} {flag} {info:02x} "
                                f"{samples:0{8 * lanes}x}")
                if gap_chance and rng.random() < gap_chance:
                    for _ in range(rng.randint(1, gap_max)):
                        stimulus.append(idle)
        r0, r1_re, r1_im = lag_sums(gate)
        expected.append(f"{to_bits(r0, 22):06x} {to_bits(r1_re, 22):06x} {to_bits(r1_im, 22):06x} "
                        f"{int(any(sat_flags.values()))} {info:02x}")

    for _ in range(4):
        stimulus.append(idle)

    # Whitening output as the whitening unit delivers it, back to back
    for whitened, info, flags in whitened_gates:
        add_gate(whitened, info, flags, 0, 0)

    # Full scale, worst cases of each sum
    patterns = [
        [[(-32768, -32768)] * 4 for _ in range(32)],
        [[(32767, 32767)] * 4 for _ in range(32)],
        [[((-32768, 32767)[p % 2], (32767, -32768)[p % 2])] * 4 for p in range(32)],
        [[((-32768, -32768), (32767, -32768))[p % 2]] * 4 for p in range(32)],
        [[(32767, -32768) if p % 2 else (-32768, -32768)] * 4 for p in range(32)],
        [[(-32768, 0)] * 4 for p in range(32)],
        [[(0, 0)] * 4 for p in range(32)],
    ]
    for gate in patterns:
        add_gate(gate, rng.randrange(1 << INFO_W), {}, 0, 0)
    # A single clamp flag anywhere in a gate
    for position in [(0, 0), (31, 4 - lanes), (17, 0)]:
        gate = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
                for _ in range(32)]
        add_gate(gate, rng.randrange(1 << INFO_W), {position: 1}, 0, 0)
    # Random gates with gaps inside and between them
    for _ in range(12):
        style = rng.choice(["random", "full", "small"])
        gate = [[(random_sample(rng, style), random_sample(rng, style)) for _ in range(4)]
                for _ in range(32)]
        add_gate(gate, rng.randrange(1 << INFO_W), {}, 0.2, 4)
        for _ in range(rng.choice([0, 0, 1, 2, 7])):
            stimulus.append(idle)
    for _ in range(20):
        stimulus.append(idle)
    write_lines(os.path.join(folder, "lag_stimulus.txt"), stimulus)
    write_lines(os.path.join(folder, "lag_expected.txt"), expected)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {path}: {len(lines)} lines")


def corrupt(path, rng):
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = rng.randrange(len(lines))
    fields = lines[index].split()
    column = rng.randrange(len(fields))
    value = fields[column]
    fields[column] = f"{int(value, 16) ^ 1:0{len(value)}x}"
    lines[index] = " ".join(fields)
    write_lines(path, lines)
    print(f"corrupted line {index + 1} of {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vectors")
    parser.add_argument("--lanes", type=int, choices=[1, 2], required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit of each unit, to see the benches fail")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    gates = make_whiten(rng, args.lanes, args.out)
    make_lag(rng, args.lanes, args.out, gates)
    if args.corrupt:
        corrupt(os.path.join(args.out, "whiten_expected.txt"), rng)
        corrupt(os.path.join(args.out, "lag_expected.txt"), rng)


if __name__ == "__main__":
    main()
