"""Receiver: passes over one frame, with an optional per-symbol trace."""

from . import decoder, frame, lane, phase_loop, soft_mapper
from .interleaver import permutation
from .reciprocal import CLAMP, lambda_q, recip
from .regressor import build_x

LLR_POSITIONS = 256
LANES = 2


def run_frame(samples, config, lanes=LANES, trace=False, keep_p=False,
              check_hermitian=None, range_restart=False, observe=None):
    """Process one frame of samples[h][t] with the settings in `config`.

    Returns the decoded bytes, the final taps, both LLR memories and, with
    `trace`, one dict per pass and symbol plus the decoder run of each pass.
    `check_hermitian` is called with P (re, im rows) after every symbol.
    `range_restart` gives release 1.2's P restart. The default is release
    1.1, which never restarts P, since the unit benches of releases 1.0 and
    1.1 call the model with its defaults.
    `observe` is called with (pass, n, P, restarted) after every symbol.
    The frame has the L and T that a buffer latches from `config`.
    """
    training = config.train_len
    length = frame.latched_length(config.frame_len, training)
    data, coded_bits, info_bits = frame.sizes(length, training)
    lam = lambda_q(config.lambda_setting)
    inv_lambda = recip(lam)
    pi = permutation(coded_bits)

    # frame start: P = 2^P_INIT I, w = 0, freq = 0
    units = [lane.Lane(k, lanes) for k in range(lanes)]
    for unit in units:
        unit.initialize(config.p_init)
    w = [(0, 0)] * lane.TAPS
    freq = 0
    flagged = False
    restart = False

    llr0 = [0] * LLR_POSITIONS
    llr1 = [0] * LLR_POSITIONS
    symbols = []
    runs = []
    errors = []

    for pass_index in range(config.passes):
        theta = 0
        feedback = []
        error_energy = 0

        for n in range(length):
            cos, sin = phase_loop.cos_sin(theta)
            x = build_x(samples, n, feedback, cos, sin)
            x_re = [value[0] for value in x]
            x_im = [value[1] for value in x]

            # a restart sets P = 2^P_INIT I again and keeps w; it clears the
            # lanes' range flags, as the frame start does
            restarted = restart
            if restart:
                for unit in units:
                    unit.initialize(config.p_init)
                flagged = False

            # u pass and partial sums
            u = []
            for unit in units:
                u += unit.u_pass(x_re, x_im)
            parts = [lane.partials(unit.rows, w, x, u) for unit in units]
            y_parts = [part[0] for part in parts]
            xhu_parts = [part[1] for part in parts]

            # gain, and the restart decision for the next symbol: a range
            # flag from the last update pass, or a denominator below the
            # reciprocal's clamp, which only an indefinite P gives
            dn = lam + sum(xhu_parts)
            r = recip(dn, range_restart)
            restart = range_restart and (flagged or dn < CLAMP)

            # derotation and decision
            y = phase_loop.filter_output(y_parts)
            z = phase_loop.derotate(y, cos, sin)
            fb_llr = None
            llr = None
            if n < training:
                d = frame.training_symbol(n)
            else:
                m = n - training
                if pass_index == 0:
                    d = phase_loop.slicer(z)
                else:
                    fb_llr = (llr1[pi[2 * m]], llr1[pi[2 * m + 1]])
                    d = soft_mapper.soft_symbol(fb_llr)
                llr = (
                    soft_mapper.llr(z[0], config.llr_scale),
                    soft_mapper.llr(z[1], config.llr_scale),
                )
                llr0[pi[2 * m]] = llr[0]
                llr0[pi[2 * m + 1]] = llr[1]
            feedback.append(d)

            # error and loop filter
            e = phase_loop.error(d, z, cos, sin)
            pd = phase_loop.phase_detector(z, d)
            theta_next, freq = phase_loop.loop_filter(
                theta, freq, pd, config.pll_k1, config.pll_k2
            )
            error_energy += (d[0] - z[0]) ** 2 + (d[1] - z[1]) ** 2

            # update pass
            flags = [unit.update_pass(u, r, inv_lambda) for unit in units]
            flagged = any(flags)
            g = [lane.gain(r, u[i]) for i in range(lane.TAPS)]
            w = [lane.weight_update(w[i], g[i], e) for i in range(lane.TAPS)]

            if check_hermitian is not None:
                check_hermitian(full_p(units), pass_index, n)
            if observe is not None:
                observe(pass_index, n, full_p(units), restarted)

            if trace:
                entry = {
                    "pass": pass_index, "n": n, "x": x, "u": u,
                    "y_part": y_parts, "xhu_part": xhu_parts, "dn": dn,
                    "r": r, "inv_lambda": inv_lambda, "y": y, "z": z,
                    "cos": cos, "sin": sin, "theta": theta, "freq": freq,
                    "d": d, "fb": d, "fb_llr": fb_llr, "e": e, "pd": pd,
                    "llr": llr, "g": g, "w": w,
                }
                if keep_p:
                    entry["P"] = full_p(units)
                symbols.append(entry)

            theta = theta_next

        errors.append(error_energy / length)

        # decoder run over the D trellis steps
        steps = [(llr0[2 * k], llr0[2 * k + 1]) for k in range(data)]
        run = decoder.decode(steps, info_bits)
        for k, (e0, e1) in enumerate(run["extrinsic"]):
            llr1[2 * k] = e0
            llr1[2 * k + 1] = e1
        run["pass"] = pass_index
        run["steps"] = steps
        runs.append(run)

    decoded = frame.pack_bytes(runs[-1]["bits"])
    return {
        "bytes": decoded + [0] * (15 - len(decoded)),
        "bits": runs[-1]["bits"],
        "taps": w,
        "llr0": llr0,
        "llr1": llr1,
        "symbols": symbols,
        "runs": runs,
        "error_energy": errors,
        "inv_lambda": inv_lambda,
        "sizes": (data, coded_bits, info_bits),
        "shape": (length, training),
    }


def full_p(units):
    """P as 32 rows of (re, im) lists, gathered from the lanes."""
    re = []
    im = []
    for unit in units:
        re += [list(row) for row in unit.p_re]
        im += [list(row) for row in unit.p_im]
    return re, im
