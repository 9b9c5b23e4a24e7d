"""Homer-ACQ reference model"""

from functools import lru_cache

WINDOW_SAMPLES = 2048
BEATS = 256
SAMPLES_PER_BEAT = 8
LAG = 16
SPAN = 16
CAPTURES = 4
PEAK_FIRST = 1
PEAK_LAST = 2015
METRIC_ZERO = -32768
FRACTION_BITS = 9
KEPT = 4

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate_signed(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


# Windows and frames

def window_from_beats(beats):
    """Samples (X I, X Q, Y I, Y Q) of a window from its 256 beats as integers."""
    samples = []
    for beat in beats:
        for k in range(SAMPLES_PER_BEAT):
            word = beat >> (32 * k)
            samples.append(tuple(signed(word >> (8 * part), 8) for part in range(4)))
    return tuple(samples)


def beats_from_window(window):
    beats = []
    for b in range(BEATS):
        beat = 0
        for k in range(SAMPLES_PER_BEAT):
            xi, xq, yi, yq = window[SAMPLES_PER_BEAT * b + k]
            word = (xi & 255) | (xq & 255) << 8 | (yi & 255) << 16 | (yq & 255) << 24
            beat |= word << (32 * k)
        beats.append(beat)
    return beats


def frame_window(window, frame):
    """Window as carried by frame j of a hypothesis when frames rotate."""
    turns = frame % 4
    samples = []
    for xi, xq, yi, yq in window:
        for _ in range(turns):
            xi, xq = -xq, xi
            yi, yq = -yq, yi
        if frame % 2:
            xi, xq, yi, yq = yi, yq, xi, xq
        samples.append((xi, xq, yi, yq))
    return tuple(samples)


# Products and sliding sums

@lru_cache(maxsize=64)
def correlate(window):
    """P_re, P_im and R of one capture for offsets 0 to 2047."""
    assert len(window) == WINDOW_SAMPLES
    padded = window + ((0, 0, 0, 0),) * (LAG + SPAN)

    # form products, zero beyond the window
    count = WINDOW_SAMPLES + SPAN - 1
    c_re = [0] * count
    c_im = [0] * count
    energy = [0] * count
    for n in range(count):
        xi, xq, yi, yq = padded[n]
        xi16, xq16, yi16, yq16 = padded[n + LAG]
        c_re[n] = xi * xi16 + xq * xq16 + yi * yi16 + yq * yq16
        c_im[n] = xi * xq16 - xq * xi16 + yi * yq16 - yq * yi16
        energy[n] = xi16 * xi16 + xq16 * xq16 + yi16 * yi16 + yq16 * yq16

    # run the sliding sums
    p_re = [0] * WINDOW_SAMPLES
    p_im = [0] * WINDOW_SAMPLES
    r = [0] * WINDOW_SAMPLES
    sum_re = sum(c_re[:SPAN])
    sum_im = sum(c_im[:SPAN])
    sum_r = sum(energy[:SPAN])
    for d in range(WINDOW_SAMPLES):
        if d:
            sum_re += c_re[d + SPAN - 1] - c_re[d - 1]
            sum_im += c_im[d + SPAN - 1] - c_im[d - 1]
            sum_r += energy[d + SPAN - 1] - energy[d - 1]
        p_re[d] = sum_re
        p_im[d] = sum_im
        r[d] = sum_r

    # check widths
    assert all(-(1 << 17) <= v < (1 << 17) for v in c_re + c_im)
    assert all(0 <= v < (1 << 17) for v in energy)
    assert all(-(1 << 21) <= v < (1 << 21) for v in p_re + p_im)
    assert all(0 <= v < (1 << 21) for v in r)
    return tuple(p_re), tuple(p_im), tuple(r)


# Accumulation over captures

def accumulate(captures):
    """Saturated sums S_re, S_im and S_r over the captures of one hypothesis."""
    s_re = [0] * WINDOW_SAMPLES
    s_im = [0] * WINDOW_SAMPLES
    s_r = [0] * WINDOW_SAMPLES
    for window in captures:
        p_re, p_im, r = correlate(window)
        for d in range(WINDOW_SAMPLES):
            s_re[d] = saturate_signed(s_re[d] + (p_re[d] >> 1), 22)
            s_im[d] = saturate_signed(s_im[d] + (p_im[d] >> 1), 22)
            s_r[d] = saturate_unsigned(s_r[d] + (r[d] >> 2), 20)
    return s_re, s_im, s_r


def metric_word(s_re, s_im, s_r, address):
    """128-bit metric store word holding offsets 2*address and 2*address + 1."""
    word = 0
    for half in range(2):
        d = 2 * address + half
        entry = (s_re[d] & 0x3FFFFF) | (s_im[d] & 0x3FFFFF) << 22 | (s_r[d] & 0xFFFFF) << 44
        word |= entry << (64 * half)
    return word


def unpack_metric_word(word):
    """(S_re, S_im, S_r) of the even and the odd offset of a metric store word."""
    entries = []
    for half in range(2):
        entry = word >> (64 * half)
        entries.append((signed(entry, 22), signed(entry >> 22, 22), (entry >> 44) & 0xFFFFF))
    return entries


# Metric

def log2_fixed(value):
    assert value > 0
    exponent = value.bit_length() - 1
    fraction = ((value << FRACTION_BITS) >> exponent) & ((1 << FRACTION_BITS) - 1)
    return (exponent << FRACTION_BITS) + fraction


def metric(s_re, s_im, s_r):
    power = s_re * s_re + s_im * s_im
    if power == 0 or s_r == 0:
        return METRIC_ZERO
    value = log2_fixed(power) - 2 * log2_fixed(s_r)
    assert -32768 <= value < 32768
    return value


# Peak and interpolation

def find_peak(metrics):
    peak = PEAK_FIRST
    for d in range(PEAK_FIRST + 1, PEAK_LAST + 1):
        if metrics[d] > metrics[peak]:
            peak = d
    return peak


def interpolate(a, b, c):
    """Fraction of a sample in 1/64 from the metrics around the peak."""
    num = a - c
    den = a - 2 * b + c
    if den >= 0:
        return 0
    q = min(32 * abs(num) // abs(den), 32)
    return -q if num > 0 else q


# Angle

def cordic_angle(s_re, s_im):
    if s_re == 0 and s_im == 0:
        return 0

    # turn into the right half plane
    x, y, z = s_re, s_im, 0
    if x < 0 and y >= 0:
        x, y, z = y, -x, 16384
    elif x < 0 and y < 0:
        x, y, z = -y, x, -16384

    # rotate towards y = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        assert -(1 << 25) <= x < (1 << 25) and -(1 << 25) <= y < (1 << 25)
    return signed(z, 16)


# Hypotheses and candidates

def dispersion(disp_start, disp_step, h):
    return signed(disp_start + h * disp_step, 16)


@lru_cache(maxsize=1024)
def run_hypothesis(captures):
    """Candidate fields and peak details of one hypothesis from its four captured windows."""
    assert len(captures) == CAPTURES
    s_re, s_im, s_r = accumulate(captures)
    metrics = [metric(s_re[d], s_im[d], s_r[d]) for d in range(WINDOW_SAMPLES)]
    peak = find_peak(metrics)
    a, b, c = metrics[peak - 1], metrics[peak], metrics[peak + 1]
    timing = 64 * peak + interpolate(a, b, c)
    assert 0 <= timing < (1 << 17)
    return {
        "timing": timing,
        "freq": cordic_angle(s_re[peak], s_im[peak]),
        "metric": b,
        "peak": peak,
        "num": a - c,
        "den": a - 2 * b + c,
        "s_re": s_re[peak],
        "s_im": s_im[peak],
        "s_r": s_r[peak],
    }


def keep_best(best, candidate):
    """Insert a candidate behind every kept one with an equal or higher metric."""
    position = len(best)
    for k, kept in enumerate(best):
        if candidate["metric"] > kept["metric"]:
            position = k
            break
    return (best[:position] + [candidate] + best[position:])[:KEPT]


def run(windows, hyp_last, disp_start, disp_step, rotate):
    """Candidates of every hypothesis and the best four of one run."""
    candidates = []
    best = []
    for h in range(hyp_last + 1):
        window = windows[h % len(windows)]
        if rotate:
            captures = tuple(frame_window(window, j) for j in range(CAPTURES))
        else:
            captures = (window,) * CAPTURES
        candidate = dict(run_hypothesis(captures))
        candidate["hypothesis"] = h
        candidate["disp"] = dispersion(disp_start, disp_step, h)
        candidates.append(candidate)
        best = keep_best(best, candidate)
    return candidates, best
