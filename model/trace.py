"""Write the per-symbol trace of a case: python3 -m model.trace CASE OUTDIR."""

import argparse
import os

from .uruk import cases, decoder, lane
from .uruk.fixed import hex_field
from .uruk.receiver import run_frame

# per-symbol keys: bits of each part, and whether the value is complex
SYMBOL_FIELDS = (
    ("x", 12, True),
    ("u", 16, True),
    ("y_part", 33, True),
    ("xhu_part", 34, False),
    ("dn", 36, False),
    ("r", 16, False),
    ("inv_lambda", 16, False),
    ("y", 14, True),
    ("z", 14, True),
    ("cos", 12, False),
    ("sin", 12, False),
    ("theta", 16, False),
    ("freq", 16, False),
    ("d", 12, True),
    ("fb", 12, True),
    ("fb_llr", 8, True),
    ("e", 14, True),
    ("pd", 16, False),
    ("llr", 8, True),
    ("g", 18, True),
    ("w", 16, True),
)


def values_of(value):
    """A trace value as a list of entries (one entry per line)."""
    if value is None or not isinstance(value, list):
        return [value]
    return value


def hex_line(entry, bits, complex_value):
    if entry is None:
        digits = (bits + 3) // 4
        return "x" * (digits * (2 if complex_value else 1))
    if complex_value:
        return hex_field(entry[0], bits) + hex_field(entry[1], bits)
    return hex_field(entry, bits)


def text_value(value):
    if value is None:
        return "-"
    if isinstance(value, tuple):
        return " ".join(str(part) for part in value)
    if isinstance(value, list):
        return " ".join(text_value(part) for part in value)
    return str(value)


def p_entries(p):
    re, im = p
    return [(re[i][j], im[i][j]) for i in range(lane.TAPS) for j in range(lane.TAPS)]


def write_trace(result, config, lanes, directory, training_field=False):
    os.makedirs(directory, exist_ok=True)
    symbols = result["symbols"]
    data, coded_bits, info_bits = result["sizes"]

    # per-symbol hex files
    keep_p = bool(symbols) and "P" in symbols[0]
    fields = SYMBOL_FIELDS + ((("P", 20, True),) if keep_p else ())
    for key, bits, complex_value in fields:
        lines = []
        for entry in symbols:
            value = p_entries(entry[key]) if key == "P" else entry[key]
            lines += [hex_line(v, bits, complex_value) for v in values_of(value)]
        cases.write_lines(os.path.join(directory, key + ".hex"), lines)

    # readable trace
    lines = []
    for entry in symbols:
        for key, _, _ in SYMBOL_FIELDS:
            lines.append("%d %d %s %s" % (entry["pass"], entry["n"], key,
                                         text_value(entry[key])))
    cases.write_lines(os.path.join(directory, "trace.txt"), lines)

    # decoder runs, one block per pass
    dec_in, dec_out, alpha, beta, bits = [], [], [], [], []
    for run in result["runs"]:
        dec_in += [hex_field(l1, 8) + hex_field(l0, 8) for l0, l1 in run["steps"]]
        dec_out += [hex_field(e1, 8) + hex_field(e0, 8) for e0, e1 in run["extrinsic"]]
        alpha += ["%032x" % decoder.metric_word(a) for a in run["alpha"]]
        beta += ["%032x" % decoder.metric_word(b) for b in run["beta"]]
        bits += ["%x" % b for b in run["bits"]]
    for name, lines in (("dec_in", dec_in), ("dec_out", dec_out),
                        ("alpha", alpha), ("beta", beta), ("bits", bits)):
        cases.write_lines(os.path.join(directory, name + ".hex"), lines)

    # end of frame
    for name, lines in cases.expected_files(config, result, training_field=training_field).items():
        cases.write_lines(os.path.join(directory, name.replace("expect_", "")), lines)

    meta = (
        ("frame_len", result["shape"][0]), ("train_len", result["shape"][1]),
        ("passes", config.passes),
        ("lambda", config.lambda_setting), ("pll_k1", config.pll_k1),
        ("pll_k2", config.pll_k2), ("llr_scale", config.llr_scale),
        ("p_init", config.p_init), ("lanes", lanes), ("data_symbols", data),
        ("coded_bits", coded_bits), ("info_bits", info_bits),
        ("inv_lambda", result["inv_lambda"]),
    )
    cases.write_lines(os.path.join(directory, "meta.txt"),
                      ["%s %d" % item for item in meta])


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.trace",
                                     description="Per-symbol trace of a case.")
    parser.add_argument("case", help="case directory or name under tests/cases")
    parser.add_argument("outdir")
    parser.add_argument("--lanes", type=int, default=2, choices=(2, 3, 4))
    parser.add_argument("--p", action="store_true",
                        help="also write P after every symbol (P.hex)")
    args = parser.parse_args(argv)

    directory = cases.resolve(args.case)
    config, samples = cases.load(directory)
    result = run_frame(samples, config, lanes=args.lanes, trace=True,
                       keep_p=args.p)
    write_trace(result, config, args.lanes, args.outdir,
                cases.writes_training(directory))


if __name__ == "__main__":
    main()
