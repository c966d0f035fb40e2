"""Operating range: frames lost per pass over SNR and settings, and the
per-symbol view of P that shows where the update leaves its range."""

import random

from . import cases, channel, frame, lane, transmitter
from .registers import Config
from .receiver import run_frame

CHANNELS = {
    "two": (cases.TWO_PATHS, 0.6),
    "three": (((0, 1.0), (2, 0.5), (5, 0.3)), 0.6),
}

# the grid of the recorded sweep
SWEEP_SNR = (6, 9, 12, 15, 18, 21, 24, 27, 30, 33, 36, 39, 40)
SWEEP_SETTINGS_SNR = (30, 40)
SWEEP_LAMBDA = (2, 4, 8, 16)
SWEEP_P_INIT = (0, 2)


class Point:
    """One operating point: channel, SNR, frame shape and the settings."""

    def __init__(self, channel_name="two", snr_db=12.0, length=64, training=8,
                 passes=4, lambda_setting=4, p_init=2, range_restart=True):
        self.channel_name = channel_name
        self.snr_db = snr_db
        self.length = length
        self.training = training
        self.passes = passes
        self.lambda_setting = lambda_setting
        self.p_init = p_init
        self.range_restart = range_restart

    def config(self):
        return Config(frame_len=self.length, passes=self.passes,
                      lambda_setting=self.lambda_setting, pll_k1=4, pll_k2=8,
                      llr_scale=16, p_init=self.p_init, train_len=self.training)

    def label(self):
        return "%-5s %4.0f dB L=%-3d T=%-2d passes=%d LAMBDA=%-2d P_INIT=%d" % (
            self.channel_name, self.snr_db, self.length, self.training,
            self.passes, self.lambda_setting, self.p_init)


def frame_input(point, seed, index):
    """Samples and information bits of frame `index`.

    The channel and its noise come from one generator and the data from
    another, both seeded by frame, so every point sees the same channels and
    data, with the noise scaled to its SNR.
    """
    channel_rng = random.Random("channel %d %d" % (seed, index))
    data_rng = random.Random("data %d %d" % (seed, index))
    info = transmitter.information_bits(
        data_rng, frame.sizes(point.length, point.training)[2])
    symbols = transmitter.symbols(info, point.length, point.training)
    paths, level = CHANNELS[point.channel_name]
    responses = channel.impulse_responses(channel_rng, paths, level)
    samples = channel.receive(channel_rng, symbols, responses, point.snr_db)
    return samples, info


def bits_wrong(job):
    """Bits wrong in each pass of one frame."""
    point, seed, index = job
    samples, info = frame_input(point, seed, index)
    result = run_frame(samples, point.config(), range_restart=point.range_restart)
    return [sum(a != b for a, b in zip(run["bits"], info)) for run in result["runs"]]


def frames_lost(pool, points, seed, frames):
    """For each point, the number of frames with a bit wrong in each pass."""
    jobs = [(point, seed, index) for point in points for index in range(frames)]
    errors = pool.map(bits_wrong, jobs, chunksize=1)
    lost = []
    for k, point in enumerate(points):
        rows = errors[k * frames:(k + 1) * frames]
        lost.append([sum(1 for row in rows if row[p]) for p in range(point.passes)])
    return lost


def sweep_points(range_restart):
    """The recorded sweep: SNR over both channels, lengths, training lengths
    and pass counts at the reset settings, then the LAMBDA and P_INIT range at
    high SNR."""
    points = []
    for channel_name in CHANNELS:
        for length in (64, 128):
            for training in frame.TRAINING_LENGTHS:
                for passes in (4, 8):
                    for snr in SWEEP_SNR:
                        points.append(Point(channel_name, snr, length, training,
                                            passes, 4, 2, range_restart))
    for channel_name in CHANNELS:
        for length in (64, 128):
            for training in frame.TRAINING_LENGTHS:
                for snr in SWEEP_SETTINGS_SNR:
                    for lambda_setting in SWEEP_LAMBDA:
                        for p_init in SWEEP_P_INIT:
                            points.append(Point(channel_name, snr, length, training,
                                                8, lambda_setting, p_init, range_restart))
    return points


class Watch:
    """Per-symbol record of P and of every saturation in the lanes."""

    def __init__(self, length):
        self.length = length
        self.rows = []
        self.saturations = {}
        self.first = {}
        self.symbol = 0

    def count(self, kind, symbol=None):
        symbol = self.symbol if symbol is None else symbol
        key = (symbol // self.length, kind)
        self.saturations[key] = self.saturations.get(key, 0) + 1
        self.first.setdefault(kind, symbol)

    def __call__(self, pass_index, n, p, restarted):
        import numpy

        re, im = p
        matrix = (numpy.array(re, float) + 1j * numpy.array(im, float)) / (1 << lane.P_FRACTION)
        diagonal = numpy.real(numpy.diag(matrix))
        eigen = numpy.linalg.eigvalsh((matrix + matrix.conj().T) / 2)
        largest = max(abs(value) for row in re + im for value in row)
        self.rows.append(dict(pass_index=pass_index, n=n, symbol=self.symbol,
                              diagonal=float(diagonal.max()),
                              diagonal_row=int(diagonal.argmax()),
                              eigen_min=float(eigen.min()),
                              eigen_max=float(eigen.max()),
                              largest=largest, restarted=restarted))
        self.symbol += 1


def diagnose(point, seed, index):
    """Run one frame with every saturation of the lanes counted.

    Returns the watch, the per-symbol trace and the bits wrong per pass.
    """
    watch = Watch(point.length)
    plain = lane.sat
    kinds = {("u_row", 16): "u", ("update_row", 21): "product",
             ("update_row", 20): "P", ("gain", 18): "gain",
             ("weight_update", 16): "weight"}

    def counted(value, bits):
        import sys

        result = plain(value, bits)
        if result != value:
            caller = sys._getframe(1).f_code.co_name
            watch.count(kinds.get((caller, bits), "%s %d" % (caller, bits)))
        return result

    samples, info = frame_input(point, seed, index)
    lane.sat = counted
    try:
        result = run_frame(samples, point.config(), trace=True,
                           range_restart=point.range_restart, observe=watch)
    finally:
        lane.sat = plain
    for symbol, entry in enumerate(result["symbols"]):
        if entry["dn"] < 0:
            watch.count("denominator below 0", symbol)
    wrong = [sum(a != b for a, b in zip(run["bits"], info)) for run in result["runs"]]
    return watch, result, wrong


def read_sweep(path):
    """Points of a sweep record: (channel, snr, L, T, passes, LAMBDA, P_INIT) -> lost per pass."""
    points = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        head, lost = line.split(":")
        channel, snr, length, training, passes, lambda_setting, p_init = head.split()
        key = (channel, float(snr), int(length), int(training), int(passes), int(lambda_setting), int(p_init))
        points[key] = [int(v) for v in lost.split()]
    if not points:
        raise ValueError(f"{path}: no sweep points")
    return points


def summary(points, frames):
    """The sweep's tables and the release 1.2 targets, as lines of text."""
    lines = []
    shapes = sorted({(k[0], k[2], k[3], k[4]) for k in points if (k[5], k[6]) == (4, 2)})
    snrs = sorted({k[1] for k in points if (k[5], k[6]) == (4, 2)})
    lines.append("Reset settings (LAMBDA 4, P_INIT 2): frames lost of %d in the first and the last pass" % frames)
    lines.append("channel L   T  passes " + " ".join("%7g" % snr for snr in snrs))
    for channel, length, training, passes in shapes:
        cells = []
        for snr in snrs:
            lost = points.get((channel, snr, length, training, passes, 4, 2))
            cells.append("%3d/%-3d" % (lost[0], lost[-1]) if lost else "    -  ")
        lines.append("%-7s %-3d %-2d %-6d %s" % (channel, length, training, passes, " ".join(cells)))

    high = [(k, v) for k, v in points.items() if (k[5], k[6]) == (4, 2) and k[1] >= 20 and any(v)]
    worse = [(k, v) for k, v in points.items() if v[-1] > v[0]]
    settings = [(k, v) for k, v in points.items() if (k[5], k[6]) != (4, 2) and any(v)]
    lines.append("")
    lines.append("Target: no frame lost in any pass at 20 dB and above (reset settings): %s" % (
        "met" if not high else "missed at %d points" % len(high)))
    for key, lost in sorted(high):
        lines.append("  %s: %s" % (key, " ".join(map(str, lost))))
    lines.append("Target: the last pass loses no more frames than the first, at every point: %s" % (
        "met" if not worse else "missed at %d points" % len(worse)))
    for key, lost in sorted(worse):
        lines.append("  %s: %s" % (key, " ".join(map(str, lost))))
    lines.append("Target: at 30 and 40 dB, LAMBDA 2, 4, 8, 16 and P_INIT 0, 2 lose no frame in any pass: %s" % (
        "met" if not settings else "missed at %d points" % len(settings)))
    for key, lost in sorted(settings):
        lines.append("  %s: %s" % (key, " ".join(map(str, lost))))
    return lines
