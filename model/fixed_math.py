"""Fixed-point functions for the case generator"""

import math
import random

# A real number x is held as the integer round(x * 2^FRACTION). Every step uses integer
# arithmetic alone, so the results do not depend on the floating-point library.
FRACTION = 96
ONE = 1 << FRACTION
UNIT_BITS = 53


def fixed(numerator, denominator=1):
    """Nearest fixed-point value of a fraction."""
    return (2 * numerator * ONE + denominator) // (2 * denominator)


def multiply(a, b):
    return (a * b) >> FRACTION


def divide(a, b):
    return (a * ONE) // b


# Series of constants

def _atan_inverse(n):
    """atan(1 / n) for an integer n > 1."""
    total = 0
    power = ONE // n
    k = 0
    while power:
        term = power // (2 * k + 1)
        total += -term if k % 2 else term
        power //= n * n
        k += 1
    return total


def _atanh_inverse(n):
    """atanh(1 / n) for an integer n > 1."""
    total = 0
    power = ONE // n
    k = 0
    while power:
        total += power // (2 * k + 1)
        power //= n * n
        k += 1
    return total


PI = 16 * _atan_inverse(5) - 4 * _atan_inverse(239)
HALF_PI = PI // 2
TWO_PI = 2 * PI
LN2 = 2 * _atanh_inverse(3)


# Elementary functions

def cos_sin(angle):
    """Cosine and sine of an angle in radians."""
    quadrant = (angle + HALF_PI // 2) // HALF_PI
    r = angle - quadrant * HALF_PI
    r2 = multiply(r, r)

    # sum the Taylor series on [-pi/4, pi/4]
    sine = 0
    term = r
    i = 1
    while term:
        sine += term
        term = -multiply(term, r2) // ((i + 1) * (i + 2))
        i += 2
    cosine = 0
    term = ONE
    i = 0
    while term:
        cosine += term
        term = -multiply(term, r2) // ((i + 1) * (i + 2))
        i += 2

    # turn by the quadrant
    return ((cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine))[quadrant % 4]


def exp(x):
    k = (x + LN2 // 2) // LN2
    r = x - k * LN2
    total = 0
    term = ONE
    i = 1
    while term:
        total += term
        term = multiply(term, r) // i
        i += 1
    return total << k if k >= 0 else total >> -k


def log(x):
    assert x > 0
    exponent = x.bit_length() - 1 - FRACTION
    mantissa = x >> exponent if exponent >= 0 else x << -exponent

    # log of the mantissa in [1, 2) as 2 atanh((m - 1) / (m + 1))
    t = divide(mantissa - ONE, mantissa + ONE)
    t2 = multiply(t, t)
    total = 0
    power = t
    k = 0
    while power:
        total += power // (2 * k + 1)
        power = multiply(power, t2)
        k += 1
    return exponent * LN2 + 2 * total


def sqrt(x):
    return math.isqrt(x * ONE)


def atan(x):
    """Arctangent of 0 <= x <= 1."""
    if x > ONE // 2:
        return 2 * atan(divide(x, ONE + sqrt(ONE + multiply(x, x))))
    x2 = multiply(x, x)
    total = 0
    power = x
    k = 0
    while power:
        term = power // (2 * k + 1)
        total += -term if k % 2 else term
        power = multiply(power, x2)
        k += 1
    return total


def round_half_even(x):
    """Nearest integer, ties to even as Python's round does."""
    whole, part = divmod(x, ONE)
    if 2 * part > ONE or (2 * part == ONE and whole % 2):
        whole += 1
    return whole


# Complex values as (real, imaginary) pairs

def rect(magnitude, angle):
    cosine, sine = cos_sin(angle)
    return (multiply(magnitude, cosine), multiply(magnitude, sine))


def complex_add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def complex_multiply(a, b):
    return (multiply(a[0], b[0]) - multiply(a[1], b[1]), multiply(a[0], b[1]) + multiply(a[1], b[0]))


def complex_scale(a, factor):
    return (multiply(a[0], factor), multiply(a[1], factor))


class Source:
    """Random numbers drawn from Python's Mersenne Twister as integers.

    Each call takes the same words from the generator as the method of random.Random that it
    replaces (random, uniform, gauss, randrange and sample over a short range), so a seed
    gives the same draws.
    """

    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.gauss_next = None

    def unit(self):
        """The 53-bit integer k of random() = k / 2^53."""
        high = self.generator.getrandbits(32) >> 5
        low = self.generator.getrandbits(32) >> 6
        return (high << 26) | low

    def uniform(self, low, high):
        return low + (((high - low) * self.unit()) >> UNIT_BITS)

    def gauss(self, sigma):
        z = self.gauss_next
        self.gauss_next = None
        if z is None:
            angle = (TWO_PI * self.unit()) >> UNIT_BITS
            radius = sqrt(-2 * log(ONE - (self.unit() << (FRACTION - UNIT_BITS))))
            cosine, sine = cos_sin(angle)
            z = multiply(cosine, radius)
            self.gauss_next = multiply(sine, radius)
        return multiply(z, sigma)

    def below(self, n):
        bits = n.bit_length()
        value = self.generator.getrandbits(bits)
        while value >= n:
            value = self.generator.getrandbits(bits)
        return value

    def randrange(self, start, stop):
        return start + self.below(stop - start)

    def sample(self, population, count):
        pool = list(population)
        assert len(pool) <= 21
        chosen = []
        for i in range(count):
            j = self.below(len(pool) - i)
            chosen.append(pool[j])
            pool[j] = pool[len(pool) - i - 1]
        return chosen
