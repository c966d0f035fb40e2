"""Command line of the model: python3 -m model {cases,run,check,range} ..."""

import argparse
import multiprocessing
import os
import random
import sys

from .uruk import cases, channel, frame, transmitter
from .uruk.registers import Config
from .uruk.receiver import run_frame


def command_cases(args):
    table = cases.TRAINING_CASES if args.training else cases.CASES
    out = args.out or os.path.join(*(("eco", "cases") if args.training else ("tests", "cases")))
    names = args.names or sorted(table)
    for name in names:
        if name not in table:
            raise SystemExit("no case %s in this set" % name)
        config, info, result = cases.generate(name, os.path.join(out, name))
        errors = sum(a != b for a, b in zip(result["bits"], info))
        length, training = result["shape"]
        print("%-9s L=%d T=%d passes=%d bit errors %d of %d" % (
            name, length, training, config.passes, errors, len(info)))


def command_run(args):
    config, samples = cases.load(cases.resolve(args.case))
    result = run_frame(samples, config, lanes=args.lanes)
    print("bytes", " ".join("%02x" % b for b in result["bytes"]))
    for run in result["runs"]:
        print("pass %d bits %s" % (run["pass"], "".join(map(str, run["bits"]))))
    print("error energy per symbol and pass",
          " ".join("%.0f" % e for e in result["error_energy"]))


def command_check(args):
    """Run a case and compare with its expect_*.hex files."""
    directory = cases.resolve(args.case)
    config, samples = cases.load(directory)
    result = run_frame(samples, config, lanes=args.lanes)
    failed = 0
    training_field = cases.writes_training(directory)
    for name, lines in cases.expected_files(config, result, training_field=training_field).items():
        stored = cases.read_lines(os.path.join(directory, name))
        if stored != lines:
            print("%s differs" % name)
            failed += 1
    info = cases.read_lines(os.path.join(directory, "info.hex"))
    count = (result["sizes"][2] + 7) // 8
    if info[:count] != ["%02x" % b for b in result["bytes"][:count]]:
        print("decoded bytes differ from the transmitted ones")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def range_frame(job):
    """Bits per pass of one random frame against the bits sent.

    The channel and its noise come from their own generator, so every
    training length sees the same channel, and the data from another.
    """
    seed, index, length, training = job
    channel_rng = random.Random("channel %d %d" % (seed, index))
    data_rng = random.Random("data %d %d" % (seed, index))
    config = Config(frame_len=length, passes=4, lambda_setting=4, pll_k1=4,
                    pll_k2=8, llr_scale=16, p_init=2, train_len=training)
    info = transmitter.information_bits(data_rng, frame.sizes(length, training)[2])
    symbols = transmitter.symbols(info, length, training)
    responses = channel.impulse_responses(channel_rng, cases.TWO_PATHS, 0.6)
    samples = channel.receive(channel_rng, symbols, responses, 12.0)
    result = run_frame(samples, config)
    return [sum(a != b for a, b in zip(run["bits"], info)) for run in result["runs"]]


def command_range(args):
    """Frames lost per pass at each training length, on the two-path channel at 12 dB."""
    jobs = [(args.seed, index, args.length, training)
            for training in args.training for index in range(args.frames)]
    with multiprocessing.Pool(args.jobs) as pool:
        errors = pool.map(range_frame, jobs)
    print("L=%d frames=%d seed=%d, register reset values, two paths, level 0.6, 12 dB" % (
        args.length, args.frames, args.seed))
    for training in args.training:
        rows = [errors[k] for k, job in enumerate(jobs) if job[3] == training]
        lost = [sum(1 for row in rows if row[p]) for p in range(len(rows[0]))]
        frames_lost = [k for k, row in enumerate(rows) if row[-1]]
        print("T=%-2d K=%d lost per pass %s, lost after the last pass: %s" % (
            training, frame.sizes(args.length, training)[2],
            " ".join(str(v) for v in lost),
            " ".join(str(k) for k in frames_lost) or "none"))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    sub = parser.add_subparsers(dest="command", required=True)

    p = sub.add_parser("cases", help="generate the test cases")
    p.add_argument("names", nargs="*")
    p.add_argument("--training", action="store_true",
                   help="the T = 16 cases, written to eco/cases")
    p.add_argument("--out")
    p.set_defaults(run=command_cases)

    p = sub.add_parser("range", help="frames lost per pass at each training length")
    p.add_argument("--frames", type=int, default=40)
    p.add_argument("--length", type=int, default=64)
    p.add_argument("--seed", type=int, default=1)
    p.add_argument("--training", type=int, nargs="+", default=[8, 16],
                   choices=frame.TRAINING_LENGTHS)
    p.add_argument("--jobs", type=int, default=1)
    p.set_defaults(run=command_range)

    for name, handler in (("run", command_run), ("check", command_check)):
        p = sub.add_parser(name)
        p.add_argument("case")
        p.add_argument("--lanes", type=int, default=2, choices=(2, 3, 4))
        p.set_defaults(run=handler)

    args = parser.parse_args(argv)
    return args.run(args) or 0


if __name__ == "__main__":
    sys.exit(main())
