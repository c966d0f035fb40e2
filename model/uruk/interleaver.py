"""Fixed interleaver pi(q) = 127 q mod M."""

STEP = 127


def step(coded_bits):
    """a = 127 mod M by the hardware's two conditional subtractions.

    The first takes 2M off when 2M <= 127 and the second M when the rest is
    at least M, so the result is 127 mod M only for M >= 32.
    """
    remainder = STEP - 2 * coded_bits if 2 * coded_bits <= STEP else STEP
    return remainder - coded_bits if remainder >= coded_bits else remainder


def permutation(coded_bits):
    """pi(q) for q = 0 .. M-1, stepped as the hardware steps it."""
    increment = step(coded_bits)
    out = []
    pi = 0
    for _ in range(coded_bits):
        out.append(pi)
        pi = pi + increment - coded_bits if pi + increment - coded_bits >= 0 else pi + increment
    return out


def interleave(coded):
    """Channel bits: channel bit q carries coded bit pi(q)."""
    pi = permutation(len(coded))
    return [coded[pi[q]] for q in range(len(coded))]
