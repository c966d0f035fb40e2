"""Smallest low part of the reciprocal's Newton sum over every mantissa.

The estimate is bits 37:22 of base - low * y0^2 (mod 2^38), from the tables in
rtl/reciprocal.sv. A stray 1 at bit B of the carry-save rows takes 2^B off
that sum, and leaves every estimate alone when the low 22 bits of the sum are
at least 2^B for all 32,768 mantissas.

    python3 tb/newton_margin.py [B]     (B = 5 by default)
"""

import re
import sys

WIDTH = 38
ESTIMATE_LSB = 22


def tables(path):
    text = open(path).read()
    rows = {}
    for match in re.finditer(r"(6'd(\d+)|default): return \{38'h([0-9a-f]+), 23'h([0-9a-f]+)\}", text):
        index = 63 if match.group(1) == "default" else int(match.group(2))
        rows[index] = (int(match.group(3), 16), int(match.group(4), 16))
    if sorted(rows) != list(range(64)):
        raise SystemExit("rtl/reciprocal.sv: %d of 64 table rows read" % len(rows))
    return rows


def main():
    bit = int(sys.argv[1]) if len(sys.argv) > 1 else 5
    rows = tables("rtl/reciprocal.sv")
    margin, mantissa = min(
        (((base - low * square) % (1 << WIDTH)) % (1 << ESTIMATE_LSB), (1 << 15) + 512 * index + low)
        for index, (base, square) in rows.items()
        for low in range(512)
    )
    verdict = "PASS" if margin >= 1 << bit else "FAIL"
    print("smallest low part %d at mantissa %d, against 2^%d = %d: %s" % (margin, mantissa, bit, 1 << bit, verdict))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
