"""Test cases for the top-level testbench: definitions, generation and files."""

import os
import random

from . import channel, frame, transmitter
from .fixed import to_word
from .ingress import Ingress, stream_word, split_word, GAP_CYCLES
from .registers import Config, TRAINING_ORDER, TRAIN_LEN
from .sample_buffer import SampleBuffer, pack, unpack, samples_from_words
from .receiver import run_frame

# register writes in the bench's order: FRAME_LEN, PASSES, LAMBDA, PLL_K1,
# PLL_K2, LLR_SCALE, P_INIT and, in the training cases only, TRAIN_LEN (the
# clamp cases write values out of range)
TWO_PATHS = ((0, 1.0), (3, 0.4))

CASES = {
    "w24": dict(
        writes=(24, 4, 4, 4, 8, 16, 2), seed=2401,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.0,
    ),
    "f128": dict(
        writes=(128, 4, 3, 3, 7, 12, 2), seed=12802,
        paths=((0, 1.0), (2, 0.5), (5, 0.3)), level=0.6, snr_db=10.0,
        offset=0.0,
    ),
    "cfo": dict(
        writes=(64, 4, 6, 2, 5, 20, 2), seed=6402,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.004,
    ),
    "s32a": dict(
        writes=(32, 2, 8, 4, 8, 16, 1), seed=3201,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.0,
    ),
    "s32b": dict(
        writes=(32, 2, 2, 5, 9, 24, 0), seed=3202,
        paths=((1, 1.0), (2, 0.3)), level=0.5, snr_db=14.0, offset=0.0,
    ),
    "lam16": dict(
        writes=(128, 4, 16, 4, 8, 16, 2), seed=12816,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.0,
    ),
    "clamp": dict(
        writes=(20, 9, 0, 16, 255, 10, 7), seed=2002,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.0,
    ),
    # the smallest initial P
    "pinit0": dict(
        writes=(24, 2, 4, 4, 8, 16, 0), seed=2404,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.0,
    ),
    # At 6 dB most extrinsic LLRs stay below saturation, while the large
    # LLR_SCALE drives many branch metrics to the clamp, so the decoder's
    # clamps and minima decide its output. With 26 symbols the last decoded
    # byte holds only tail bits.
    "noisy": dict(
        writes=(26, 2, 4, 4, 8, 32, 2), seed=2624,
        paths=TWO_PATHS, level=0.6, snr_db=6.0, offset=0.0,
    ),
}

# frames at T = 16, written to eco/cases
TRAINING_CASES = {
    "t16_l32": dict(
        writes=(32, 4, 4, 4, 8, 16, 2, 16), seed=3216,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.0,
    ),
    # FRAME_LEN below 32 at T = 16: the buffer latches 32
    "t16_l24": dict(
        writes=(24, 4, 4, 4, 8, 16, 2, 16), seed=2416,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.0,
    ),
    "t16_l28": dict(
        writes=(28, 2, 4, 4, 8, 16, 2, 16), seed=2816,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.0,
    ),
    "t16_l31": dict(
        writes=(31, 2, 8, 4, 8, 16, 1, 16), seed=3116,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.0,
    ),
    "t16_f128": dict(
        writes=(128, 4, 3, 3, 7, 12, 2, 16), seed=12817,
        paths=((0, 1.0), (2, 0.5), (5, 0.3)), level=0.6, snr_db=10.0,
        offset=0.0,
    ),
    "t16_cfo": dict(
        writes=(64, 4, 6, 2, 5, 20, 2, 16), seed=6416,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.004,
    ),
    # every write out of range, TRAIN_LEN = 255 stored as 16
    "t16_clamp": dict(
        writes=(20, 9, 0, 16, 255, 10, 7, 255), seed=2016,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.0,
    ),
    # the settings and seed of w24 with TRAIN_LEN = 12, stored as 8
    "t8_w24": dict(
        writes=(24, 4, 4, 4, 8, 16, 2, 12), seed=2401,
        paths=TWO_PATHS, level=0.6, snr_db=12.0, offset=0.0,
    ),
    # 6 dB and the LLR_SCALE of noisy: the decoder's metrics stay close
    # together, so the smallest metric of each state class often changes
    # members and sets the normalization
    "t16_noisy": dict(
        writes=(32, 2, 4, 4, 8, 32, 2, 16), seed=3224,
        paths=TWO_PATHS, level=0.6, snr_db=6.0, offset=0.0,
    ),
}

# frames at high SNR that the release 1.1 update loses and the P restart
# decodes, written to eco/eco2/cases; TRAIN_LEN is written in every one
RANGE_CASES = {
    "r40_t8": dict(
        writes=(64, 4, 4, 4, 8, 16, 2, 8), seed=4008,
        paths=TWO_PATHS, level=0.6, snr_db=40.0, offset=0.0,
    ),
    "r40_t16": dict(
        writes=(64, 4, 4, 4, 8, 16, 2, 16), seed=4016,
        paths=TWO_PATHS, level=0.6, snr_db=40.0, offset=0.0,
    ),
    "r25_t8": dict(
        writes=(64, 8, 4, 4, 8, 16, 2, 8), seed=2508,
        paths=TWO_PATHS, level=0.6, snr_db=25.0, offset=0.0,
    ),
    "r25_t16": dict(
        writes=(64, 8, 4, 4, 8, 16, 2, 16), seed=2516,
        paths=TWO_PATHS, level=0.6, snr_db=25.0, offset=0.0,
    ),
    # At LAMBDA = 16 the decision is set in the last symbol of every pass,
    # so P restarts in the first symbol of passes 2 and 3 and the frame ends
    # with the decision set. The bench runs w24 after it and places its
    # resets in the stretch between the first pass's last denominator and
    # the second pass's first.
    "r30_l32": dict(
        writes=(32, 3, 16, 4, 8, 16, 2, 8), seed=3001,
        paths=TWO_PATHS, level=0.6, snr_db=30.0, offset=0.0,
    ),
}

RANGE_HEADER = ("// generated by the reference model, python3 -m model cases --range, "
                "from RANGE_CASES in model/uruk/cases.py; do not edit")


def config_writes(case):
    return list(zip(TRAINING_ORDER, case["writes"]))


def transmitted(case):
    """Information bits and samples[h][t] of a case, from its seed."""
    config = Config.from_writes(config_writes(case))
    rng = random.Random(case["seed"])
    training = config.train_len
    length = frame.latched_length(config.frame_len, training)
    data, coded_bits, info_count = frame.sizes(length, training)
    info = transmitter.information_bits(rng, info_count)
    symbols = transmitter.symbols(info, length, training)
    responses = channel.impulse_responses(rng, case["paths"], case["level"])
    samples = channel.receive(rng, symbols, responses, case["snr_db"],
                              case["offset"])
    return config, info, samples


def stream(samples):
    """Sample port words (tag, data) of a frame in stream order."""
    words = []
    for t in range(len(samples[0])):
        for h in range(4):
            words.append((2 * h, samples[h][t][0]))
            words.append((2 * h + 1, samples[h][t][1]))
    return words


def frame_from_stream(words, frame_len, train_len=frame.TRAINING_SYMBOLS):
    """samples[h][t] as the ingress and the sample buffer store them."""
    ingress = Ingress()
    buffer = SampleBuffer()
    for k, (tag, data) in enumerate(words):
        taken = ingress.word(GAP_CYCLES if k == 0 else 0, tag, data)
        if taken is not None:
            if buffer.word(*taken, frame_len, train_len) == "tag_error":
                ingress.tag_error()
    assert buffer.completed, "the stream does not hold a whole frame"
    _, length, frame_words, _ = buffer.completed[0]
    return unpack(pack(samples_from_words(frame_words), length), length)


def write_lines(path, lines, header=None):
    with open(path, "w") as handle:
        if header is not None:
            handle.write(header + "\n")
        handle.write("".join(line + "\n" for line in lines))


def read_lines(path):
    with open(path) as handle:
        return [line.split("//")[0].strip() for line in handle
                if line.split("//")[0].strip()]


def expected_files(config, result, info=None, training_field=False):
    """File name to lines of the expected results of one frame.

    With `training_field` meta.hex has T as a sixth line, which only the
    cases that write TRAIN_LEN carry.
    """
    data, coded_bits, info_count = result["sizes"]
    length, training = result["shape"]
    files = {
        "expect_bytes.hex": ["%02x" % b for b in result["bytes"]],
        "expect_taps.hex": [
            "%04x%04x" % (to_word(re, 16), to_word(im, 16))
            for re, im in result["taps"]
        ],
        "expect_llr0.hex": [
            "%02x" % to_word(v, 8) if q < coded_bits else "00"
            for q, v in enumerate(result["llr0"])
        ],
        "expect_llr1.hex": [
            "%02x" % to_word(v, 8) if q < coded_bits else "00"
            for q, v in enumerate(result["llr1"])
        ],
        "meta.hex": ["%x" % v for v in (
            length, config.passes, coded_bits, info_count,
            (info_count + 7) // 8,
        )],
    }
    if training_field:
        files["meta.hex"].append("%x" % training)
    if info is not None:
        info_bytes = frame.pack_bytes(info)
        files["info.hex"] = ["%02x" % b for b in info_bytes + [0] * (15 - len(info_bytes))]
    return files


def case_table(name):
    for table in (CASES, TRAINING_CASES, RANGE_CASES):
        if name in table:
            return table
    raise KeyError(name)


def generate(name, directory):
    table = case_table(name)
    case = table[name]
    config, info, samples = transmitted(case)
    words = stream(samples)
    buffered = frame_from_stream(words, config.frame_len, config.train_len)
    result = run_frame(buffered, config, range_restart=table is RANGE_CASES)

    # only the range cases carry a header line, which keeps the older files as they were
    header = RANGE_HEADER if table is RANGE_CASES else None
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "config.hex"),
                ["%02x%02x" % (a, d & 0xFF) for a, d in config_writes(case)], header)
    write_lines(os.path.join(directory, "samples.hex"),
                ["%04x" % stream_word(tag, data) for tag, data in words], header)
    training_field = len(case["writes"]) == len(TRAINING_ORDER)
    for file_name, lines in expected_files(config, result, info, training_field).items():
        write_lines(os.path.join(directory, file_name), lines, header)
    return config, info, result


def restart_record(name):
    """Bits wrong per pass in release 1.1 and 1.2 arithmetic, the (pass, n)
    of every restarted symbol and of every symbol whose denominator sets
    the decision. A decision in the frame's last symbol shows as a restart
    in the first symbol of one more pass."""
    config, info, samples = transmitted(RANGE_CASES[name])
    samples = frame_from_stream(stream(samples), config.frame_len, config.train_len)
    wrong = {}
    for range_restart in (False, True):
        result = run_frame(samples, config, range_restart=range_restart)
        wrong[range_restart] = [sum(a != b for a, b in zip(run["bits"], info))
                                for run in result["runs"]]
    longer = Config(**{**vars(config), "passes": config.passes + 1})
    symbols = []
    run_frame(samples, longer, range_restart=True,
              observe=lambda p, n, matrix, restarted: symbols.append((p, n, restarted)))
    restarts = [(p, n) for p, n, restarted in symbols if restarted and p < config.passes]
    decisions = [symbols[i][:2] for i in range(len(symbols) - 1)
                 if symbols[i + 1][2] and symbols[i][0] < config.passes]
    return wrong[False], wrong[True], restarts, decisions


def read_writes(directory):
    writes = []
    for line in read_lines(os.path.join(directory, "config.hex")):
        value = int(line, 16)
        writes.append((value >> 8, value & 0xFF))
    return writes


def writes_training(directory):
    """True for a case that writes TRAIN_LEN, whose meta.hex then holds T."""
    return any(address == TRAIN_LEN for address, _ in read_writes(directory))


def load(directory):
    """Settings and samples of a case directory."""
    config = Config.from_writes(read_writes(directory))
    words = [split_word(int(line, 16))
             for line in read_lines(os.path.join(directory, "samples.hex"))]
    return config, frame_from_stream(words, config.frame_len, config.train_len)


def resolve(case):
    """A case directory from a path or a case name under tests/cases,
    eco/cases or eco/eco2/cases."""
    if os.path.isdir(case):
        return case
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    for folder in (("tests", "cases"), ("eco", "cases"), ("eco", "eco2", "cases")):
        directory = os.path.join(root, *folder, case)
        if os.path.isdir(directory):
            return directory
    raise SystemExit("no case directory %s" % case)
