"""Command line of the model: python3 -m model {cases,run,check,range,sweep,summary,diagnose} ..."""

import argparse
import multiprocessing
import os
import sys

from .uruk import cases, frame, operating_range
from .uruk.registers import Config
from .uruk.receiver import run_frame


def command_cases(args):
    if args.training and args.range:
        raise SystemExit("--training and --range name different sets")
    if args.range:
        table, folder = cases.RANGE_CASES, ("eco", "eco2", "cases")
    elif args.training:
        table, folder = cases.TRAINING_CASES, ("eco", "cases")
    else:
        table, folder = cases.CASES, ("tests", "cases")
    out = args.out or os.path.join(*folder)
    names = args.names or sorted(table)
    for name in names:
        if name not in table:
            raise SystemExit("no case %s in this set" % name)
        config, info, result = cases.generate(name, os.path.join(out, name))
        errors = sum(a != b for a, b in zip(result["bits"], info))
        length, training = result["shape"]
        print("%-9s L=%d T=%d passes=%d bit errors %d of %d" % (
            name, length, training, config.passes, errors, len(info)))
        if args.range:
            print_restart(name, training)


def print_restart(name, training):
    """Bits wrong per pass in both releases, and where P restarts."""
    wrong_1_1, wrong_1_2, restarts, decisions = cases.restart_record(name)
    print("  bits wrong per pass: release 1.1 %s, release 1.2 %s" % (
        " ".join(map(str, wrong_1_1)), " ".join(map(str, wrong_1_2))))
    for label, symbols in (("decision set at", decisions), ("restarted", restarts)):
        print("  %s %d symbols: %s" % (label, len(symbols), ", ".join(
            "pass %d n %d%s" % (p + 1, n, " (training)" if n < training else "")
            for p, n in symbols) or "none"))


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
    range_restart = os.path.basename(os.path.normpath(directory)) in cases.RANGE_CASES
    result = run_frame(samples, config, lanes=args.lanes, range_restart=range_restart)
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


def restart_of(args):
    return args.release == "1.2"


def command_range(args):
    """Frames lost per pass at each point of the given settings."""
    points = [operating_range.Point(args.channel, snr, args.length, training,
                                    args.passes, args.lambda_setting, args.p_init,
                                    restart_of(args))
              for snr in args.snr for training in args.training]
    with multiprocessing.Pool(args.jobs) as pool:
        lost = operating_range.frames_lost(pool, points, args.seed, args.frames)
    print("release %s arithmetic, frames %d to %d of seed %d, LLR_SCALE 16, PLL_K1 4, PLL_K2 8" % (
        args.release, 0, args.frames - 1, args.seed))
    for point, row in zip(points, lost):
        print("%s  lost per pass %s" % (point.label(), " ".join("%2d" % v for v in row)))


def command_sweep(args):
    """The recorded sweep, one line per point."""
    points = operating_range.sweep_points(restart_of(args))
    with multiprocessing.Pool(args.jobs) as pool:
        lost = operating_range.frames_lost(pool, points, args.seed, args.frames)
    print("# release %s arithmetic, %d frames a point (frames 0 to %d of seed %d), "
          "level 0.6, LLR_SCALE 16, PLL_K1 4, PLL_K2 8" % (
              args.release, args.frames, args.frames - 1, args.seed))
    print("# channel snr_db L T passes LAMBDA P_INIT: frames lost in each pass")
    for point, row in zip(points, lost):
        print("%s %g %d %d %d %d %d: %s" % (
            point.channel_name, point.snr_db, point.length, point.training,
            point.passes, point.lambda_setting, point.p_init,
            " ".join(str(v) for v in row)))


def command_diagnose(args):
    """P and the saturations of one frame, symbol by symbol."""
    point = operating_range.Point(args.channel, args.snr[0], args.length,
                                  args.training[0], args.passes, args.lambda_setting,
                                  args.p_init, restart_of(args))
    watch, result, wrong = operating_range.diagnose(point, args.seed, args.frame)
    print("release %s arithmetic, frame %d of seed %d: %s" % (
        args.release, args.frame, args.seed, point.label()))
    print("bits wrong per pass %s of %d" % (" ".join(map(str, wrong)), result["sizes"][2]))
    print("symbol pass   n  largest diagonal (row)  smallest eigenvalue  largest eigenvalue  "
          "largest word  restart")
    for row in watch.rows:
        if row["symbol"] % args.every and row["symbol"] not in watch.first.values():
            continue
        print("%6d %4d %3d  %16.3f (%2d)  %19.5f  %18.3f  %12d  %7s" % (
            row["symbol"], row["pass_index"] + 1, row["n"], row["diagonal"],
            row["diagonal_row"], row["eigen_min"], row["eigen_max"], row["largest"],
            "yes" if row["restarted"] else ""))
    print("first saturation, as symbols since P was set:")
    for kind, symbol in sorted(watch.first.items(), key=lambda item: item[1]):
        print("  %-20s symbol %d (pass %d, n %d)" % (
            kind, symbol, symbol // point.length + 1, symbol % point.length))
    print("saturations per pass:")
    kinds = sorted({kind for _, kind in watch.saturations})
    for pass_index in range(point.passes):
        print("  pass %d: %s" % (pass_index + 1, ", ".join(
            "%s %d" % (kind, watch.saturations.get((pass_index, kind), 0)) for kind in kinds)
            or "none"))


def command_summary(args):
    """Tables and targets of a recorded sweep."""
    points = operating_range.read_sweep(args.record)
    print("\n".join(operating_range.summary(points, args.frames)))


def add_point_arguments(p, many):
    p.add_argument("--release", choices=("1.1", "1.2"), default="1.2",
                   help="1.1: P is never restarted")
    p.add_argument("--channel", choices=sorted(operating_range.CHANNELS), default="two")
    p.add_argument("--snr", type=float, nargs="+" if many else 1, default=[12.0])
    p.add_argument("--length", type=int, default=64)
    p.add_argument("--training", type=int, nargs="+" if many else 1,
                   default=list(frame.TRAINING_LENGTHS) if many else [8],
                   choices=frame.TRAINING_LENGTHS)
    p.add_argument("--passes", type=int, default=4)
    p.add_argument("--lambda", dest="lambda_setting", type=int, default=4)
    p.add_argument("--p-init", type=int, default=2)
    p.add_argument("--seed", type=int, default=1)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    sub = parser.add_subparsers(dest="command", required=True)

    p = sub.add_parser("cases", help="generate the test cases")
    p.add_argument("names", nargs="*")
    p.add_argument("--training", action="store_true",
                   help="the T = 16 cases, written to eco/cases")
    p.add_argument("--range", action="store_true",
                   help="the P restart cases of release 1.2, written to eco/eco2/cases")
    p.add_argument("--out")
    p.set_defaults(run=command_cases)

    p = sub.add_parser("range", help="frames lost per pass at each SNR and training length")
    add_point_arguments(p, True)
    p.add_argument("--frames", type=int, default=40)
    p.add_argument("--jobs", type=int, default=1)
    p.set_defaults(run=command_range)

    p = sub.add_parser("sweep", help="the operating-range sweep, one line per point")
    p.add_argument("--release", choices=("1.1", "1.2"), default="1.2")
    p.add_argument("--frames", type=int, default=20)
    p.add_argument("--seed", type=int, default=1)
    p.add_argument("--jobs", type=int, default=1)
    p.set_defaults(run=command_sweep)

    p = sub.add_parser("summary", help="tables and targets of a recorded sweep")
    p.add_argument("record")
    p.add_argument("--frames", type=int, default=20)
    p.set_defaults(run=command_summary)

    p = sub.add_parser("diagnose", help="P and the saturations of one frame, per symbol")
    add_point_arguments(p, False)
    p.add_argument("--frame", type=int, default=0)
    p.add_argument("--every", type=int, default=8, help="print every n-th symbol")
    p.set_defaults(run=command_diagnose)

    for name, handler in (("run", command_run), ("check", command_check)):
        p = sub.add_parser(name)
        p.add_argument("case")
        p.add_argument("--lanes", type=int, default=2, choices=(2, 3, 4))
        p.set_defaults(run=handler)

    args = parser.parse_args(argv)
    return args.run(args) or 0


if __name__ == "__main__":
    sys.exit(main())
