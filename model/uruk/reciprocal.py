"""Shared reciprocal unit: r = 1 / D in 2^-15 for D in 2^-23."""

R_MAX = 65535
# denominators below 0.5 are taken as 0.5
CLAMP = 1 << 22


def lambda_q(lambda_setting):
    """Forgetting factor 1 - LAMBDA / 256 in 2^-23."""
    return (1 << 23) - (lambda_setting << 15)


def seed(index):
    c = (1 << 15) + 512 * index + 256
    return ((1 << 31) + c // 2) // c


# first estimate of 2^31 / m for each of the 64 intervals of the mantissa
SEEDS = tuple(seed(i) for i in range(64))


# release 1.2 takes a denominator below the clamp as this, so that r = 16
LOW_AS = 1 << 34


def recip(denominator, restart=False):
    """r = recip(Dn) exactly as the hardware computes it.

    With `restart` (release 1.2) a denominator below the clamp is taken as
    2^34; release 1.1 takes it as the clamp itself.
    """
    if restart and denominator < CLAMP:
        clamped = LOW_AS
    else:
        clamped = max(denominator, CLAMP)
    exponent = max(clamped.bit_length() - 16, 7)
    mantissa = clamped >> exponent
    y0 = SEEDS[(mantissa >> 9) % 64]

    # one Newton step, floor division by 2^31
    d = (1 << 31) - mantissa * y0
    y1 = y0 + ((y0 * d) >> 31)

    if exponent == 7:
        return min(R_MAX, y1)
    return min(R_MAX, (y1 + (1 << (exponent - 8))) >> (exponent - 7))
