"""Transmitter: information bits, encoder, interleaver, training and QPSK."""

from . import frame
from .interleaver import interleave


def information_bits(rng, count):
    return [rng.getrandbits(1) for _ in range(count)]


def symbols(info_bits, length, training=frame.TRAINING_SYMBOLS):
    """The frame's L symbols as (I, Q) integers in the 12-bit sample format."""
    data, coded_bits, info_count = frame.sizes(length, training)
    assert len(info_bits) == info_count
    channel_bits = interleave(frame.encode(info_bits))
    out = [frame.training_symbol(n) for n in range(training)]
    for m in range(data):
        out.append((
            frame.bit_symbol(channel_bits[2 * m]),
            frame.bit_symbol(channel_bits[2 * m + 1]),
        ))
    return out
