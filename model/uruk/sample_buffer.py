"""Sample buffer: word packing, frame fill and release."""

from .fixed import to_word, from_word
from .frame import TRAINING_SYMBOLS, latched_length
from .ingress import WORDS_PER_HALF_SYMBOL

BUFFER_WORDS = 512


def pack(samples, length):
    """Buffer image: word 4n + 2h + p holds hydrophones 2p and 2p + 1 of half-symbol 2n + h.

    Each hydrophone takes 24 bits, Q in the upper and I in the lower 12, and
    bits 63:48 are not written (None marks words the frame does not reach).
    """
    words = [None] * BUFFER_WORDS
    for n in range(length):
        for h in range(2):
            for p in range(2):
                word = 0
                for side in range(2):
                    i, q = samples[2 * p + side][2 * n + h]
                    word |= ((to_word(q, 12) << 12) | to_word(i, 12)) << (24 * side)
                words[4 * n + 2 * h + p] = word
    return words


def unpack(words, length):
    """samples[h][t] of a frame from its buffer image."""
    samples = [[None] * (2 * length) for _ in range(4)]
    for n in range(length):
        for h in range(2):
            for p in range(2):
                word = words[4 * n + 2 * h + p]
                for side in range(2):
                    part = word >> (24 * side)
                    samples[2 * p + side][2 * n + h] = (
                        from_word(part, 12),
                        from_word(part >> 12, 12),
                    )
    return samples


def samples_from_words(words):
    """samples[h][t] from the in-order words (tag, data) of one frame."""
    half_symbols = len(words) // WORDS_PER_HALF_SYMBOL
    samples = [[None] * half_symbols for _ in range(4)]
    for t in range(half_symbols):
        block = words[WORDS_PER_HALF_SYMBOL * t:WORDS_PER_HALF_SYMBOL * (t + 1)]
        for h in range(4):
            samples[h][t] = (block[2 * h][1], block[2 * h + 1][1])
    return samples


class SampleBuffer:
    """Frame fill of the two buffers, as seen from the ingress words.

    A frame is taken into a free buffer at its first word, which latches L
    and T, and is complete after 16L words in tag order. `completed` lists
    (buffer, L, words, T). `release` frees a processed buffer.
    """

    def __init__(self):
        self.full = [False, False]
        self.filling = None
        self.expected_tag = 0
        self.words = []
        self.length = 0
        self.training = TRAINING_SYMBOLS
        self.completed = []
        self.status = {"OVERRUN": 0, "TAG_ERROR": 0, "SHORT_FRAME": 0}

    def word(self, first, tag, data, frame_len, train_len=TRAINING_SYMBOLS):
        """Take one word from the ingress; returns 'tag_error' when it ends a frame.

        `frame_len` and `train_len` are the FRAME_LEN and TRAIN_LEN registers
        in the cycle of the word.
        """
        if first:
            if self.filling is not None:
                self.status["SHORT_FRAME"] = 1
                self.filling = None
            free = [k for k in range(2) if not self.full[k]]
            if not free:
                self.status["OVERRUN"] = 1
                return None
            self.filling = free[0]
            self.full[self.filling] = True
            self.length = latched_length(frame_len, train_len)
            self.training = train_len
            self.expected_tag = 0
            self.words = []

        if self.filling is None:
            return None

        if tag != self.expected_tag:
            self.status["TAG_ERROR"] = 1
            self.full[self.filling] = False
            self.filling = None
            return "tag_error"

        self.words.append((tag, data))
        self.expected_tag = (tag + 1) % WORDS_PER_HALF_SYMBOL
        if len(self.words) == 16 * self.length:
            self.completed.append((self.filling, self.length, self.words, self.training))
            self.filling = None
        return None

    def release(self, buffer):
        self.full[buffer] = False

    def core_reset(self):
        """Both buffers freed and a filling frame dropped."""
        self.full = [False, False]
        self.filling = None
