"""Writes tb/cases/full_scale: a frame whose first symbol is at full scale.

Run from the repository root: python3 tb/full_scale_case.py
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.uruk import cases, frame
from model.uruk.reciprocal import lambda_q
from model.uruk.receiver import run_frame

NAME = "full_scale"
SETTINGS = dict(
    writes=(24, 1, 4, 4, 8, 16, 2), seed=2430,
    paths=cases.TWO_PATHS, level=0.6, snr_db=12.0, offset=0.0,
)

# Half-symbols 0 to 3 are the only samples in x(0). At 2047 in every part,
# P = 4 I makes x^H u = 8 * 32 * 2047^2, and lambda + x^H u of symbol 0 lies
# between 128 and 256, the reciprocal's exponent 15, which no channel case
# reaches.
FULL_SCALE_HALF_SYMBOLS = 4
PEAK = 2047


def full_scale(value):
    return PEAK if value >= 0 else -PEAK


def main():
    directory = os.path.join("tb", "cases", NAME)
    config, info, samples = cases.transmitted(SETTINGS)
    for row in samples:
        for t in range(FULL_SCALE_HALF_SYMBOLS):
            row[t] = (full_scale(row[t][0]), full_scale(row[t][1]))

    words = cases.stream(samples)
    buffered = cases.frame_from_stream(words, config.frame_len)
    result = run_frame(buffered, config, trace=True)

    denominator = result["symbols"][0]["dn"]
    if not (1 << 30) <= denominator < (1 << 31):
        raise SystemExit("lambda + x^H u of symbol 0 is %d, outside [2^30, 2^31)" % denominator)
    if denominator - lambda_q(config.lambda_setting) != 8 * 32 * PEAK ** 2:
        raise SystemExit("x^H u of symbol 0 is not that of P = 4 I")

    os.makedirs(directory, exist_ok=True)
    cases.write_lines(os.path.join(directory, "config.hex"),
                      ["%02x%02x" % (a, d & 0xFF) for a, d in cases.config_writes(SETTINGS)])
    cases.write_lines(os.path.join(directory, "samples.hex"),
                      ["%04x" % cases.stream_word(tag, data) for tag, data in words])
    for file_name, lines in cases.expected_files(config, result, info).items():
        cases.write_lines(os.path.join(directory, file_name), lines)

    errors = sum(a != b for a, b in zip(result["bits"], info))
    print("%s: L=%d passes=%d, lambda + x^H u of symbol 0 = %d, r = %d, bit errors %d of %d" % (
        NAME, config.frame_len, config.passes, denominator, result["symbols"][0]["r"],
        errors, len(info)))
    print("decoded bytes", " ".join("%02x" % b for b in result["bytes"][:(len(info) + 7) // 8]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
