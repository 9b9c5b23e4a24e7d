#!/usr/bin/env python3
"""Final streams and expected candidates for the peak and refine unit benches."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import homer_acq_model as model  # noqa: E402

OFFSETS = model.WINDOW_SAMPLES


def random_sums(rng, re_bits, r_bits):
    s_re = [rng.randint(-(1 << (re_bits - 1)), (1 << (re_bits - 1)) - 1) for _ in range(OFFSETS)]
    s_im = [rng.randint(-(1 << (re_bits - 1)), (1 << (re_bits - 1)) - 1) for _ in range(OFFSETS)]
    s_r = [rng.randint(1, (1 << r_bits) - 1) for _ in range(OFFSETS)]
    return s_re, s_im, s_r


def put_peak(sums, d, re, im, r):
    s_re, s_im, s_r = sums
    s_re[d], s_im[d], s_r[d] = re, im, r


def build_cases():
    rng = random.Random(7)
    cases = []

    # Random sums of several magnitudes
    for re_bits, r_bits in ((22, 20), (22, 12), (14, 20), (6, 4), (3, 2)):
        cases.append(("random_%d_%d" % (re_bits, r_bits), random_sums(rng, re_bits, r_bits)))

    # Strong peaks in every lane position and both ends
    for d in (1, 2, 3, 4, 7, 1000, 1003, 2012, 2015):
        sums = random_sums(rng, 16, 20)
        put_peak(sums, d, -(1 << 21), (1 << 21) - 1, 1)
        cases.append(("peak_%d" % d, sums))

    # A peak just outside the searched range
    sums = random_sums(rng, 16, 20)
    put_peak(sums, 0, (1 << 21) - 1, 0, 1)
    put_peak(sums, 2016, (1 << 21) - 1, 0, 1)
    cases.append(("outside", sums))

    # Equal maxima, lowest offset wins
    sums = random_sums(rng, 16, 20)
    for d in (1403, 501, 902):
        put_peak(sums, d, 123456, -654321, 77)
    cases.append(("ties", sums))

    # Degenerate neighbourhoods
    cases.append(("zero", ([0] * OFFSETS, [0] * OFFSETS, [0] * OFFSETS)))
    full = (1 << 21) - 1
    cases.append(("full_scale", ([-(1 << 21)] * OFFSETS, [-(1 << 21)] * OFFSETS, [(1 << 20) - 1] * OFFSETS)))
    cases.append(("flat", ([full] * OFFSETS, [0] * OFFSETS, [5] * OFFSETS)))
    cases.append(("ramp_up", ([d * 1000 for d in range(OFFSETS)], [0] * OFFSETS, [1 << 19] * OFFSETS)))
    cases.append(("ramp_down", ([(OFFSETS - d) * 1000 for d in range(OFFSETS)], [0] * OFFSETS, [1 << 19] * OFFSETS)))

    # Axis directions for the angle
    for re, im in ((5, 0), (0, 5), (-5, 0), (0, -5), (-1, -1), (-300000, 1), (1, -1)):
        sums = random_sums(rng, 4, 20)
        put_peak(sums, 1500, re, im, 1)
        cases.append(("angle_%d_%d" % (re, im), sums))
    return cases


def expected(sums):
    s_re, s_im, s_r = sums
    metrics = [model.metric(s_re[d], s_im[d], s_r[d]) for d in range(OFFSETS)]
    peak = model.find_peak(metrics)
    a, b, c = metrics[peak - 1], metrics[peak], metrics[peak + 1]
    timing = 64 * peak + model.interpolate(a, b, c)
    freq = model.cordic_angle(s_re[peak], s_im[peak])
    return peak, a, b, c, timing, freq


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    cases = build_cases()
    with open(out / "peak_stream.hex", "w") as stream, open(out / "peak_expect.hex", "w") as expect:
        for name, sums in cases:
            s_re, s_im, s_r = sums
            for d in range(OFFSETS):
                entry = (s_re[d] & 0x3FFFFF) | (s_im[d] & 0x3FFFFF) << 22 | (s_r[d] & 0xFFFFF) << 44
                stream.write("%016x\n" % entry)
            peak, a, b, c, timing, freq = expected(sums)
            expect.write("%03x %04x %04x %04x %05x %04x\n" % (peak, a & 0xFFFF, b & 0xFFFF, c & 0xFFFF, timing, freq & 0xFFFF))
            print("case %-16s peak %4d metric %6d timing %6d freq %6d" % (name, peak, b, timing, freq))
    (out / "peak_count.txt").write_text("%d\n" % len(cases))


if __name__ == "__main__":
    main()
