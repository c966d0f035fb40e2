#!/usr/bin/env python3
"""Vectors of the derivative's datapath unit benches, taken from the reference model with four lanes."""

import argparse
import os
import random
import sys


# The benches lie two folders below the repository root, which holds the
# model. The build folder may be a link, so the shell's working folder is
# searched as well.
def repository_root():
    for start in (os.path.abspath(__file__), os.environ.get("PWD", os.getcwd())):
        folder = start
        while os.path.dirname(folder) != folder:
            if os.path.isdir(os.path.join(folder, "model")):
                return folder
            folder = os.path.dirname(folder)
    raise SystemExit("no model folder above %s" % __file__)


ROOT = repository_root()
sys.path.insert(0, ROOT)

from model.trace import write_trace  # noqa: E402
from model.uruk import cases, frame, lane, operating_range, phase_loop, reciprocal  # noqa: E402
from model.uruk import soft_mapper  # noqa: E402
from model.uruk.fixed import hex_field, to_word  # noqa: E402
from model.uruk.receiver import run_frame  # noqa: E402
from model.uruk.sample_buffer import pack  # noqa: E402

LANES = 4

# A lane's partial over eight rows stays below 2^30 in magnitude.
PART_LIMIT = (1 << 30) - 1

# Settings beyond the model's own cases, as in release 1.3's datapath vectors
OWN_CASES = {
    "loop0": dict(
        writes=(24, 2, 4, 0, 0, 16, 3), seed=2410,
        paths=((0, 1.0), (3, 0.4)), level=0.3, snr_db=12.0, offset=0.01,
    ),
    "hot": dict(
        writes=(24, 3, 16, 2, 5, 255, 0), seed=2411,
        paths=((0, 1.0), (1, 0.7)), level=0.9, snr_db=6.0, offset=0.002,
    ),
}

# Frames of the operating range that restart P, as (point, frame index of seed 1). "high_snr"
# restarts after its range flag, "range_low" also after a denominator below the clamp, and
# "range_pass" at the first symbol of its third pass. Each must do so, or its vectors fail.
RANGE_CASES = {
    "high_snr": (operating_range.Point("two", 40.0, 64, 8, 4), 0),
    "range_low": (operating_range.Point("two", 40.0, 48, 8, 4, lambda_setting=16), 0),
    "range_pass": (operating_range.Point("two", 30.0, 32, 8, 4, lambda_setting=8), 1),
}

DEFAULT_CASES = ("w24", "s32b", "cfo", "loop0", "hot", "t16_l32", "t16_l24", "t16_cfo",
                 "high_snr", "range_low", "range_pass")


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def restart_run(samples, config, lanes=LANES, keep_p=False):
    """The model's run of release 1.3 with each lane's range flag after every update
    pass, the restart of every symbol and the decision that its denominator registers."""
    flags = []
    restarted = []
    update_pass = lane.Lane.update_pass

    def recorded(unit, u, r, inv_lambda):
        flag = update_pass(unit, u, r, inv_lambda)
        flags.append(int(flag))
        return flag

    lane.Lane.update_pass = recorded
    try:
        result = run_frame(samples, config, lanes=lanes, trace=True, keep_p=keep_p,
                           range_restart=True,
                           observe=lambda pass_index, n, p, restart: restarted.append(int(restart)))
    finally:
        lane.Lane.update_pass = update_pass
    symbols = result["symbols"]
    if len(flags) != lanes * len(symbols) or len(restarted) != len(symbols):
        raise SystemExit("%d flags and %d restarts for %d symbols" % (len(flags), len(restarted),
                                                                        len(symbols)))

    # The reciprocal sees the flags of the update pass before, which a restart or the frame
    # start has cleared, and the model's next symbol must restart exactly on this decision.
    decisions = []
    for n, entry in enumerate(symbols):
        flagged = n > 0 and not restarted[n] and any(flags[lanes * (n - 1):lanes * n])
        decisions.append(int(flagged or entry["dn"] < reciprocal.CLAMP))
    if decisions[:-1] != restarted[1:]:
        raise SystemExit("restart decisions differ from the model's restarts")
    return result, flags, restarted, decisions


def write_restarts(directory, flags, restarted, decisions):
    write_lines(os.path.join(directory, "p_large.hex"), ["%d" % flag for flag in flags])
    write_lines(os.path.join(directory, "restart.hex"), ["%d" % flag for flag in restarted])
    write_lines(os.path.join(directory, "decision.hex"), ["%d" % flag for flag in decisions])


def range_input(name):
    """Config and samples of an operating-range case."""
    point, index = RANGE_CASES[name]
    samples, _ = operating_range.frame_input(point, 1, index)
    return point.config(), samples


def check_range_case(name, result, restarted):
    length = result["shape"][0]
    low = sum(1 for entry in result["symbols"] if entry["dn"] < reciprocal.CLAMP)
    at_pass = sum(restarted[n] for n in range(length, len(restarted), length))
    wanted = {"high_snr": sum(restarted) >= 2, "range_low": low > 0, "range_pass": at_pass > 0}
    if not wanted[name]:
        raise SystemExit("%s: %d restarts, %d at a pass start, %d denominators below the clamp"
                         % (name, sum(restarted), at_pass, low))


def frame_case(name, directory):
    if name in RANGE_CASES:
        config, buffered = range_input(name)
    else:
        case = OWN_CASES.get(name) or cases.CASES.get(name) or cases.TRAINING_CASES[name]
        config, _, samples = cases.transmitted(case)
        buffered = cases.frame_from_stream(cases.stream(samples), config.frame_len,
                                           config.train_len)
    length = frame.latched_length(config.frame_len, config.train_len)
    result, flags, restarted, decisions = restart_run(buffered, config)
    if name in RANGE_CASES:
        check_range_case(name, result, restarted)
    for entry in result["symbols"]:
        for part in entry["y_part"] + [(value, 0) for value in entry["xhu_part"]]:
            if abs(part[0]) > PART_LIMIT or abs(part[1]) > PART_LIMIT:
                raise SystemExit("%s: a partial of %d or %d is not below 2^30" % (name, *part))
    write_trace(result, config, LANES, directory)
    write_restarts(directory, flags, restarted, decisions)

    # buffer image as the sample buffer holds it, unwritten words as zero
    words = pack(buffered, length)
    write_lines(os.path.join(directory, "buffer.hex"),
                ["%012x" % (word or 0) for word in words])

    # settings, one per line: the latched L, the registers and the latched T
    settings = (length, config.passes, config.lambda_setting,
                config.pll_k1, config.pll_k2, config.llr_scale, config.p_init,
                config.train_len)
    write_lines(os.path.join(directory, "settings.hex"),
                ["%x" % value for value in settings])


# Four partials whose sum sits at an edge of y = sat14(rnd(sum, 13)): the halfway points of
# the rounding on both sides of zero, the saturation at +-8191 and the largest partials.
EDGE_SUMS = (4096, -4096, 4095, -4095, 12288, -12288, (8191 << 13) + 4095,
             (8191 << 13) + 4096, -(8191 << 13) - 4096, -(8191 << 13) - 4095, 0)


def sum_at_edge(rng, index):
    """Four partials, two of them near +-2^30, whose sum is EDGE_SUMS[index]."""
    big = PART_LIMIT - rng.randint(0, 3)
    third = rng.randint(-PART_LIMIT // 2, PART_LIMIT // 2)
    return (big, -big, third, EDGE_SUMS[index] - third)


def largest(rng, index):
    """The largest partials of both signs, alone and together."""
    sign = rng.choice((1, -1))
    choices = (
        (PART_LIMIT,) * 4,
        (-PART_LIMIT,) * 4,
        (PART_LIMIT, PART_LIMIT, -PART_LIMIT, -PART_LIMIT),
        (PART_LIMIT, -PART_LIMIT, PART_LIMIT, -PART_LIMIT + 1),
        (sign * PART_LIMIT, 0, 0, 0),
        (0, 0, 0, sign * PART_LIMIT),
    )
    return choices[index % len(choices)]


def edge_partials(rng, index):
    """(re, im) of the four lanes for one of the first 2 len(EDGE_SUMS) symbols, else None."""
    count = len(EDGE_SUMS)
    if index < count:
        return list(zip(sum_at_edge(rng, index), largest(rng, index)))
    if index < 2 * count:
        return list(zip(largest(rng, index), sum_at_edge(rng, index - count)))
    return None


def stress_case(directory, seed=2412, length=24, passes=3):
    """Phase loop and mapper trace on four random partial sums up to 2^30 in magnitude.

    No channel reaches the saturation of y, z, e and pd, so this case feeds the phase loop
    partials of every size, edge sums of the four-way sum and decoder LLRs of every value, in
    the trace's file format.
    """
    rng = random.Random(seed)
    k1, k2, scale = rng.randint(0, 6), rng.randint(0, 9), rng.randint(1, 255)
    files = {key: [] for key in ("y_part", "y", "z", "d", "e", "pd", "theta", "freq",
                                 "cos", "sin", "llr", "fb_llr")}
    freq = 0
    symbol = 0
    for p in range(passes):
        theta = 0
        for n in range(length):
            cos, sin = phase_loop.cos_sin(theta)
            parts = edge_partials(rng, symbol)
            if parts is None:
                bits = rng.choice((20, 26, 29, 30))
                limit = min((1 << bits) - 1, PART_LIMIT)
                parts = [(rng.randint(-limit, limit), rng.randint(-limit, limit))
                         for _ in range(LANES)]
            symbol += 1
            y = phase_loop.filter_output(parts)
            z = phase_loop.derotate(y, cos, sin)
            fb_llr = None
            llr = None
            if n < frame.TRAINING_SYMBOLS:
                d = frame.training_symbol(n)
            else:
                if p == 0:
                    d = phase_loop.slicer(z)
                else:
                    fb_llr = tuple(rng.choice((0, 127, -127, rng.randint(-127, 127)))
                                   for _ in range(2))
                    d = soft_mapper.soft_symbol(fb_llr)
                llr = (soft_mapper.llr(z[0], scale), soft_mapper.llr(z[1], scale))
            e = phase_loop.error(d, z, cos, sin)
            pd = phase_loop.phase_detector(z, d)
            theta_next, freq = phase_loop.loop_filter(theta, freq, pd, k1, k2)
            values = {"y_part": parts, "y": y, "z": z, "d": d, "e": e, "pd": pd,
                      "theta": theta, "freq": freq, "cos": cos, "sin": sin,
                      "llr": llr, "fb_llr": fb_llr}
            widths = {"y_part": 33, "y": 14, "z": 14, "d": 12, "e": 14, "pd": 16,
                      "theta": 16, "freq": 16, "cos": 12, "sin": 12, "llr": 8, "fb_llr": 8}
            for key, value in values.items():
                entries = value if isinstance(value, list) else [value]
                for entry in entries:
                    bits_of = widths[key]
                    if entry is None:
                        files[key].append("x" * (2 * ((bits_of + 3) // 4)))
                    elif isinstance(entry, tuple):
                        files[key].append(hex_field(entry[0], bits_of) + hex_field(entry[1], bits_of))
                    else:
                        files[key].append(hex_field(entry, bits_of))
            theta = theta_next
    os.makedirs(directory, exist_ok=True)
    for key, lines in files.items():
        write_lines(os.path.join(directory, key + ".hex"), lines)
    write_lines(os.path.join(directory, "settings.hex"),
                ["%x" % value for value in (length, passes, 4, k1, k2, scale, 3)])


def split(rng, total, jitter):
    """Four partials of the given sum, each at most PART_LIMIT in magnitude."""
    base = [total // 4] * 4
    base[3] += total - sum(base)
    for k in range(3):
        step = rng.randint(-jitter, jitter)
        if abs(base[k] + step) <= PART_LIMIT and abs(base[3] - step) <= PART_LIMIT:
            base[k] += step
            base[3] -= step
    if any(abs(value) > PART_LIMIT for value in base):
        raise SystemExit("no split of %d into four partials below 2^30" % total)
    return base


def reciprocal_vectors(directory):
    """Four partial sums, LAMBDA and r over the range of the denominator."""
    rng = random.Random(7)
    rows = []

    # the first digit says whether the denominator is below the clamp
    def add(parts, setting):
        dn = reciprocal.lambda_q(setting) + sum(parts)
        rows.append("%x" % (dn < reciprocal.CLAMP)
                    + "".join("%09x" % to_word(value, 36) for value in parts)
                    + "%02x%04x" % (setting, reciprocal.recip(dn, restart=True)))

    # around the clamp at 2^22, including negative sums, with the sum in one partial or spread
    for setting in (1, 4, 16):
        lam = reciprocal.lambda_q(setting)
        for dn in (-(1 << 30), -1, 0, 1, (1 << 22) - 128, (1 << 22) - 1, 1 << 22,
                   (1 << 22) + 1, (1 << 22) + 127):
            add([dn - lam, 0, 0, 0], setting)
            add(split(rng, dn - lam, 1 << 29), setting)

    # the clamp reached from partials near +-2^30
    for setting in (1, 4, 16):
        lam = reciprocal.lambda_q(setting)
        for dn in ((1 << 22) - 1, 1 << 22):
            big = PART_LIMIT - rng.randint(0, 7)
            add([big, -big, PART_LIMIT, dn - lam - PART_LIMIT], setting)
            add([-big, PART_LIMIT, dn - lam - PART_LIMIT, big], setting)

    # the largest partials of both signs, alone and together
    for setting in (1, 8, 16):
        for parts in ([PART_LIMIT] * 4, [-PART_LIMIT] * 4, [PART_LIMIT, 0, 0, 0],
                      [0, 0, 0, PART_LIMIT], [-PART_LIMIT, 0, 0, 0], [0, -PART_LIMIT, 0, 0],
                      [PART_LIMIT, PART_LIMIT, PART_LIMIT, -PART_LIMIT],
                      [PART_LIMIT, -PART_LIMIT, PART_LIMIT, -PART_LIMIT]):
            add(parts, setting)

    # both sides of every exponent and of every seed interval, up to the largest sum
    for bits in range(23, 33):
        for offset in (0, 1, 511, 512, 513):
            for dn in ((1 << (bits - 1)) + offset, (1 << bits) - 1 - offset):
                setting = rng.randint(1, 16)
                add(split(rng, dn - reciprocal.lambda_q(setting), 1000), setting)
    for index in range(64):
        for low in (0, 255, 256, 511):
            mantissa = (1 << 15) + 512 * index + low
            for exponent in (7, 8, 12, 16):
                dn = mantissa << exponent
                add(split(rng, dn - reciprocal.lambda_q(1), 1 << 20), 1)

    # every mantissa once, at the smallest exponent
    for mantissa in range(1 << 15, 1 << 16):
        add(split(rng, (mantissa << 7) - reciprocal.lambda_q(4), 1 << 16), 4)

    # random partial sums of both signs
    for _ in range(600):
        parts = []
        for _ in range(LANES):
            bits = rng.randint(10, 30)
            limit = min((1 << bits) - 1, PART_LIMIT)
            parts.append(rng.randint(-limit, limit))
        add(parts, rng.randint(1, 16))

    write_lines(os.path.join(directory, "recip.hex"), rows)

    # 1 / lambda at frame start for LAMBDA 0 to 16
    write_lines(os.path.join(directory, "inverse.hex"),
                ["%04x" % reciprocal.recip(reciprocal.lambda_q(setting)) for setting in range(17)])
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="*", default=DEFAULT_CASES)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    count = reciprocal_vectors(args.out)
    print("recip.hex: %d denominators" % count)
    stress_case(os.path.join(args.out, "stress"))
    for name in args.cases:
        directory = os.path.join(args.out, name)
        frame_case(name, directory)
        print("%s: %s" % (name, directory))


if __name__ == "__main__":
    main()
