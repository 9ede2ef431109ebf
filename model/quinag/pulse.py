"""Raised-cosine interpolator coefficients."""

import math

ROLL_OFF = 0.22
HALF_SPAN = 8
COEFFICIENT_BITS = 9


def raised_cosine(time_chips, roll_off=ROLL_OFF):
    t = time_chips
    if t == 0:
        return 1.0
    edge = 2.0 * roll_off * t
    if abs(abs(edge) - 1.0) < 1e-12:
        return (math.pi / 4.0) * math.sin(math.pi * t) / (math.pi * t)
    sinc = math.sin(math.pi * t) / (math.pi * t)
    return sinc * math.cos(math.pi * roll_off * t) / (1.0 - edge * edge)


def coefficients():
    """Integer taps for offsets -HALF_SPAN..HALF_SPAN in half-chips, scaled by 2^COEFFICIENT_BITS."""
    scale = 1 << COEFFICIENT_BITS
    taps = []
    for offset in range(-HALF_SPAN, HALF_SPAN + 1):
        value = raised_cosine(offset / 2.0) * scale
        taps.append(int(math.floor(value + 0.5)))
    return taps


FIR_TAPS = coefficients()
