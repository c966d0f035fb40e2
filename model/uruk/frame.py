"""Frame sizes, the convolutional code and the symbol mapping."""

TRAINING_SYMBOLS = 8
TRAINING_LENGTHS = (8, 16)
TAIL_BITS = 4
STATES = 16
AMPLITUDE = 1448

GENERATOR_0 = 0b10011
GENERATOR_1 = 0b11101

# shortest frame for each training length
MIN_LENGTH = {8: 24, 16: 32}
MAX_LENGTH = 128

# (in-phase bit, quadrature bit) of training symbols 0 to 15
TRAINING_BITS = (
    (0, 0), (1, 1), (0, 1), (1, 0), (1, 1), (0, 0), (1, 0), (0, 1),
    (1, 1), (0, 1), (0, 0), (1, 0), (0, 0), (0, 1), (1, 0), (1, 1),
)


def latched_length(frame_len, training=TRAINING_SYMBOLS):
    """Length L that a buffer latches from FRAME_LEN and the training length T.

    At T = 16 a FRAME_LEN below 32 is taken as 32, because the interleaver's
    step is right only for M >= 32.
    """
    return max(frame_len, MIN_LENGTH[training])


def sizes(length, training=TRAINING_SYMBOLS):
    """Data symbols D, coded bits M and information bits K of a frame."""
    data = length - training
    return data, 2 * data, data - TAIL_BITS


def parity(value):
    return bin(value).count("1") & 1


def transition(state, bit):
    """Coded bits and next state for input `bit` in `state`."""
    v = 16 * bit + state
    return parity(v & GENERATOR_0), parity(v & GENERATOR_1), v >> 1


# (state, bit, c0, c1, next state) for every branch of the trellis
TRELLIS = tuple(
    (state, bit) + transition(state, bit)
    for state in range(STATES)
    for bit in (0, 1)
)


def encode(info_bits):
    """Coded bits c_0 .. c_{2D-1} of the information bits and the zero tail."""
    state = 0
    coded = []
    for bit in list(info_bits) + [0] * TAIL_BITS:
        c0, c1, state = transition(state, bit)
        coded += [c0, c1]
    return coded


def bit_symbol(bit):
    return -AMPLITUDE if bit else AMPLITUDE


def training_symbol(n):
    in_phase, quadrature = TRAINING_BITS[n]
    return (bit_symbol(in_phase), bit_symbol(quadrature))


def pack_bytes(bits):
    """Decoded bit k to bit (k mod 8) of byte k / 8, unused bits zero."""
    out = [0] * ((len(bits) + 7) // 8)
    for k, bit in enumerate(bits):
        out[k // 8] |= (bit & 1) << (k % 8)
    return out
