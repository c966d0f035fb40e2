#!/usr/bin/env python3
"""Traces for the four-lane lane testbench from the model's lane arithmetic.

python3 x4/unit/lane_vectors.py OUTDIR [--seed N]

The receiver's own cases seldom saturate anything, so these frames drive the lanes with
full-scale x, large P_INIT, extreme r and errors instead of a channel, with r and e new in
every symbol. Every value comes from the functions in model/uruk/lane.py with lanes = 4, and
the files have the format of the model's trace, so the testbench reads both alike. Each
folder also gets p_large.hex, the range flag of the four lanes after every update pass, and
restart.hex, the symbols that restart P.

python3 x4/unit/lane_vectors.py OUTDIR --trace CASE ... writes the model's traces of the
named cases below OUTDIR instead, at four lanes and with P restarts.
"""

import argparse
import math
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
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

# The datapath vectors are imported from beside this file, which must stay free of caches.
sys.dont_write_bytecode = True

from datapath_vectors import RANGE_CASES, check_range_case, range_input  # noqa: E402
from datapath_vectors import restart_run, write_restarts  # noqa: E402
from model.trace import write_trace  # noqa: E402
from model.uruk import cases, lane  # noqa: E402
from model.uruk.fixed import hex_field, rnd  # noqa: E402
from model.uruk.reciprocal import lambda_q, recip  # noqa: E402

TAPS = lane.TAPS
LANES = 4

# name: symbols, P_INIT, LAMBDA, largest |x|, how r is chosen
FRAMES = {
    "stress_sat": (40, 4, 16, 2047, "extreme"),
    "stress_mix": (40, 3, 1, 1200, "mixed"),
}


def random_x(rng, limit):
    """x with its extremes, -2048 included, on some entries."""
    x = []
    for _ in range(TAPS):
        pick = rng.random()
        if pick < 0.1:
            part = (-2048, 2047)
        elif pick < 0.2:
            part = (rng.choice((-2048, 2047)), rng.choice((-2048, 2047)))
        else:
            part = (rng.randint(-limit, limit), rng.randint(-limit, limit))
        x.append(part)
    return x


def choose_r(rng, mode, dn):
    if mode == "extreme":
        return rng.choice((65535, 65535, 65000, 40000, 1, 0, rng.randint(0, 65535)))
    if rng.random() < 0.5:
        return recip(dn, restart=True)
    return rng.randint(0, 65535)


def choose_e(rng):
    if rng.random() < 0.2:
        return (rng.choice((-8191, 8191)), rng.choice((-8191, 8191)))
    return (rng.randint(-8191, 8191), rng.randint(-8191, 8191))


def generate(name, directory, seed):
    symbols, p_init, lambda_setting, x_limit, r_mode = FRAMES[name]
    rng = random.Random(seed)
    units = [lane.Lane(k, LANES) for k in range(LANES)]
    for unit in units:
        unit.initialize(p_init)
    w = [(0, 0)] * TAPS
    inv_lambda = recip(lambda_q(lambda_setting))
    if r_mode == "extreme":
        inv_lambda = 65535

    files = {key: [] for key in ("x", "u", "y_part", "xhu_part", "r", "inv_lambda", "e", "g",
                                 "w", "P", "p_large", "restart")}
    r_before = None
    e_before = None
    for _ in range(symbols):
        x = random_x(rng, x_limit)
        x_re = [part[0] for part in x]
        x_im = [part[1] for part in x]

        # u pass and partials
        u = []
        for unit in units:
            u += unit.u_pass(x_re, x_im)
        parts = [lane.partials(unit.rows, w, x, u) for unit in units]
        dn = lambda_q(lambda_setting) + sum(part[1] for part in parts)
        # r and e differ from the symbol before in both parts, so that a gain or weight
        # formed with the old ones cannot match
        r = choose_r(rng, r_mode, dn)
        while r == r_before:
            r = choose_r(rng, r_mode, dn)
        e = choose_e(rng)
        while e_before is not None and (e[0] == e_before[0] or e[1] == e_before[1]):
            e = choose_e(rng)
        r_before = r
        e_before = e

        # update pass
        flags = [unit.update_pass(u, r, inv_lambda) for unit in units]
        g = [lane.gain(r, u[i]) for i in range(TAPS)]
        w = [lane.weight_update(w[i], g[i], e) for i in range(TAPS)]

        files["x"] += [hex_field(a, 12) + hex_field(b, 12) for a, b in x]
        files["u"] += [hex_field(a, 16) + hex_field(b, 16) for a, b in u]
        files["y_part"] += [hex_field(part[0][0], 33) + hex_field(part[0][1], 33)
                            for part in parts]
        files["xhu_part"] += [hex_field(part[1], 34) for part in parts]
        files["r"].append(hex_field(r, 16))
        files["inv_lambda"].append(hex_field(inv_lambda, 16))
        files["e"].append(hex_field(e[0], 14) + hex_field(e[1], 14))
        files["g"] += [hex_field(a, 18) + hex_field(b, 18) for a, b in g]
        files["w"] += [hex_field(a, 16) + hex_field(b, 16) for a, b in w]
        add_p(files, units)
        files["p_large"] += ["%d" % flag for flag in flags]
        files["restart"].append("0")

    write_frame(directory, files, symbols, lambda_setting, p_init)


def add_p(files, units):
    for unit in units:
        for local in range(len(unit.rows)):
            for j in range(TAPS):
                files["P"].append(hex_field(unit.p_re[local][j], 20)
                                  + hex_field(unit.p_im[local][j], 20))


def write_frame(directory, files, symbols, lambda_setting, p_init):
    os.makedirs(directory, exist_ok=True)
    for key, lines in files.items():
        with open(os.path.join(directory, key + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    meta = (("frame_len", symbols), ("passes", 1), ("lambda", lambda_setting),
            ("p_init", p_init), ("lanes", LANES))
    with open(os.path.join(directory, "meta.txt"), "w") as handle:
        handle.write("".join("%s %d\n" % item for item in meta))


# Hand-made frame at the bound of the range flag. A symbol drives x only on rows i and
# j = 16 + i, x_i = (a, b) and x_j = (a, b + d) turned by a multiple of 90 degrees, while P
# is still 2^16 I there. With r = 1 and 1 / lambda = 1, word (i, j) then reads -t or +t in
# one part and its mirror the same or the negated value, the other part staying small. Rows
# 0 to 7 lie in lane 0 with their partners in lane 2, rows 8 to 11 in lane 1 with theirs in
# lane 3, so every lane's flag is set and left clear. The flags in the table are those of
# rows 0 to 15 and 16 to 31, which the model's lanes 0 or 1 and 2 or 3 must give, and they
# and the bounds are checked against the model. A symbol
# that starts P afresh does so as the first of a frame ("init", w = 0) or as a restart (w
# kept). Symbols 5 and 9 do not, because the testbench cuts their u passes with the core
# reset and rst_n, which must then find the flags set.
BOUND = lane.P_LARGE
ONE = 1 << 15
TURNS = {
    "same": lambda re, im: (re, im),
    "opposite": lambda re, im: (-re, -im),
    "turn": lambda re, im: (im, -re),
    "turn_back": lambda re, im: (-im, re),
}
# start of P, i, x_j against x_i, t, 1 / lambda, flags after the update pass
BOUND_SYMBOLS = (
    ("init", 0, "same", BOUND, ONE, (0, 0)),
    ("init", 1, "same", BOUND + 1, ONE, (1, 1)),
    (None, 2, "opposite", BOUND - 1, ONE, (1, 1)),
    ("restart", 3, "opposite", BOUND - 1, ONE, (0, 0)),
    ("restart", 4, "opposite", BOUND, ONE, (1, 1)),
    (None, 5, "opposite", BOUND - 1, ONE, (1, 1)),
    ("init", 6, "turn_back", BOUND, ONE, (1, 0)),
    ("restart", 7, "turn", BOUND + 1, ONE, (1, 1)),
    (None, 8, "turn_back", BOUND - 1, ONE, (1, 1)),
    (None, 9, "same", BOUND + 1, ONE, (1, 1)),
    (None, 10, "opposite", BOUND - 1, ONE, (1, 1)),
    (None, None, None, 0, ONE // 2, (0, 0)),
    ("restart", 1, "same", BOUND + 1, ONE, (1, 1)),
    ("restart", 11, "turn", BOUND + 1, ONE, (1, 1)),
    ("init", 5, "turn", BOUND, ONE, (0, 1)),
    ("restart", 8, "turn_back", BOUND - 1, ONE, (0, 0)),
    ("init", 9, "same", BOUND + 1, ONE, (1, 1)),
)
BOUND_P_INIT = 2


def bound_entry(t):
    """x_i = (a, b) and d with rnd(64 (a^2 + b (b + d)), 10) = t."""
    for a in range(2047, 0, -1):
        for d in range(0, 21):
            rest = 16 * t - a * a
            if rest < 0:
                continue
            middle = int((-d + math.sqrt(d * d + 4 * rest)) / 2)
            for b in range(max(middle - 2, 0), min(middle + 3, 2048 - d)):
                if rnd(64 * (a * a + b * (b + d)), 10) == t:
                    return a, b, d
    raise SystemExit("no x for t = %d" % t)


def words_expected(kind, t):
    """Parts of words (i, j) and (j, i) that the pair should leave."""
    if kind == "same":
        return ("re", -t, -t)
    if kind == "opposite":
        return ("re", t, t)
    if kind == "turn":
        return ("im", -t, t)
    return ("im", t, -t)


def bound_frame(directory, seed):
    rng = random.Random(seed)
    units = [lane.Lane(k, LANES) for k in range(LANES)]
    w = [(0, 0)] * TAPS
    r = 1 << 15
    seen = [set() for _ in range(LANES)]
    files = {key: [] for key in ("x", "u", "y_part", "xhu_part", "r", "inv_lambda", "e", "g",
                                 "w", "P", "p_large", "init", "restart")}
    for index, (start, i, kind, t, inv_lambda, flags_expected) in enumerate(BOUND_SYMBOLS):
        if start is not None:
            for unit in units:
                unit.initialize(BOUND_P_INIT)
        if start == "init":
            w = [(0, 0)] * TAPS
        x = [(0, 0)] * TAPS
        if kind is not None:
            a, b, d = bound_entry(t)
            x[i] = (a, b)
            x[16 + i] = TURNS[kind](a, b + d)
        x_re = [part[0] for part in x]
        x_im = [part[1] for part in x]

        u = []
        for unit in units:
            u += unit.u_pass(x_re, x_im)
        parts = [lane.partials(unit.rows, w, x, u) for unit in units]
        e = choose_e(rng)
        flags = [unit.update_pass(u, r, inv_lambda) for unit in units]
        g = [lane.gain(r, u[k]) for k in range(TAPS)]
        w = [lane.weight_update(w[k], g[k], e) for k in range(TAPS)]

        # the frame must do what the table says, for each half of the rows and at the bound
        halves = (int(flags[0] or flags[1]), int(flags[2] or flags[3]))
        if halves != flags_expected:
            raise SystemExit("bound symbol %d: flags %s, table %s" % (index, flags, flags_expected))
        for unit_index, flag in enumerate(flags):
            seen[unit_index].add(int(flag))
        if kind is not None:
            part, forward, mirror = words_expected(kind, t)
            row_unit = units[i // 8]
            mirror_unit = units[(16 + i) // 8]
            values = row_unit.p_re if part == "re" else row_unit.p_im
            mirrors = mirror_unit.p_re if part == "re" else mirror_unit.p_im
            if (values[i % 8][16 + i], mirrors[(16 + i) % 8][i]) != (forward, mirror):
                raise SystemExit("bound symbol %d: words %d %d, expected %d %d" % (
                    index, values[i % 8][16 + i], mirrors[(16 + i) % 8][i], forward, mirror))

        files["x"] += [hex_field(a, 12) + hex_field(b, 12) for a, b in x]
        files["u"] += [hex_field(a, 16) + hex_field(b, 16) for a, b in u]
        files["y_part"] += [hex_field(part[0][0], 33) + hex_field(part[0][1], 33)
                            for part in parts]
        files["xhu_part"] += [hex_field(part[1], 34) for part in parts]
        files["r"].append(hex_field(r, 16))
        files["inv_lambda"].append(hex_field(inv_lambda, 16))
        files["e"].append(hex_field(e[0], 14) + hex_field(e[1], 14))
        files["g"] += [hex_field(a, 18) + hex_field(b, 18) for a, b in g]
        files["w"] += [hex_field(a, 16) + hex_field(b, 16) for a, b in w]
        add_p(files, units)
        files["p_large"] += ["%d" % flag for flag in flags]
        files["init"].append("%d" % (start == "init"))
        files["restart"].append("%d" % (start == "restart"))

    if any(values != {0, 1} for values in seen):
        raise SystemExit("bound frame: a lane's flag is never set or never clear: %s" % seen)
    write_frame(directory, files, len(BOUND_SYMBOLS), 4, BOUND_P_INIT)


def range_frame(name, directory):
    """Model trace of an operating-range case, which restarts P."""
    config, samples = range_input(name)
    result, flags, restarted, decisions = restart_run(samples, config, LANES, keep_p=True)
    check_range_case(name, result, restarted)
    write_trace(result, config, LANES, directory)
    write_restarts(directory, flags, restarted, decisions)


def case_trace(name, directory):
    """Model trace of a case under tests/cases, as python3 -m model.trace CASE --p --lanes 4
    writes it, but with P restarts."""
    folder = cases.resolve(name)
    config, samples = cases.load(folder)
    result, flags, restarted, decisions = restart_run(samples, config, LANES, keep_p=True)
    write_trace(result, config, LANES, directory, cases.writes_training(folder))
    write_restarts(directory, flags, restarted, decisions)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("outdir", help="one folder per frame is written below it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", nargs="+", metavar="CASE",
                        help="only write the model's traces OUTDIR/CASE")
    args = parser.parse_args()
    if args.trace:
        for name in args.trace:
            case_trace(name, os.path.join(args.outdir, name))
        return
    for index, name in enumerate(sorted(FRAMES)):
        generate(name, os.path.join(args.outdir, name), args.seed * 100 + index)
    bound_frame(os.path.join(args.outdir, "stress_bound"), args.seed * 100 + len(FRAMES))
    for name in sorted(RANGE_CASES):
        range_frame(name, os.path.join(args.outdir, name))


if __name__ == "__main__":
    main()
