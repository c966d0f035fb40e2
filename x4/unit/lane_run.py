#!/usr/bin/env python3
"""Build and run the four-lane lane unit testbench on the model's traces:
python3 x4/unit/lane_run.py [--build-only | --no-build] --hold N [--faults]"""

import argparse
import os
import re
import subprocess
import sys

UNIT = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(UNIT))
OUT = os.environ.get("X4_UNIT_OUT", os.path.join(ROOT, "build", "x4", "unit"))
RTL_DIR = os.environ.get("X4_RTL", os.path.join(ROOT, "build", "x4", "rtl"))
BUILD = os.path.join(OUT, "lane")
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
SRAM = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

RTL = [os.path.join(RTL_DIR, name) for name in (
    "uruk_lane_x4.sv",
    "lane_cmac.sv",
    "lane_scaler.sv",
    "lane_row_file.sv",
    "lane_booth_rows.sv",
    "sram_256x64.sv",
    "clock_gate.sv",
)]
KIT = [
    os.path.join(STDCELL, "sg13g2_udp.v"),
    os.path.join(STDCELL, "sg13g2_stdcell.v"),
    os.path.join(SRAM, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]
# Each run takes two frames, the second starting on the banks the first one left. The
# receiver's cases come from the model's trace, the others from lane_vectors.py. Every
# trace is the model's at four lanes, with P restarts.
RUNS = (("w24", "s32a"), ("pinit0", "s32b"), ("clamp", "cfo"), ("stress_sat", "stress_mix"),
        ("stress_bound", "high_snr"), ("range_low", "range_pass"))
GENERATED = ("stress_sat", "stress_mix", "stress_bound", "high_snr", "range_low", "range_pass")
# A fault run takes the pair with range flags in every lane and restarts. Each fault must end
# in the bench's FAIL verdict with at least one error of its check.
FAULT_RUN = ("stress_bound", "high_snr")
FAULTS = (
    ("expect_u", "ERROR cycle [0-9]* symbol 2: lane 3 u_29 = "),
    ("short_hold", "ERROR cycle [0-9]* symbol [0-9]*: X1 lane [0-9]: update write of word"),
    ("short_hold1", "ERROR cycle [0-9]* symbol [0-9]*: X1 lane [0-9]: the u pass reads word"),
    ("early_update", "ERROR cycle [0-9]* symbol [0-9]*: X2 lane [0-9]: p_large = 0 at part_valid"),
    ("update_at_part", "ERROR cycle [0-9]* symbol [0-9]*: X2 lane [0-9]: p_large changed"),
    ("late_r", "ERROR cycle [0-9]* symbol [0-9]*: X3 lane [0-9] gain product"),
    ("late_e", "ERROR cycle [0-9]* symbol [0-9]*: X3 lane [0-9] weight product"),
)
# The pairs with range flags and restarts must show them, or their runs fail: the flag set
# in every lane and cleared in each of the five ways, the sampled flag set, and restarted
# symbols. Every run must check the update pass against fresh r and e.
WANTED_ALWAYS = ("lane_flag_checks", "lane_order_checks", "lane_x2_checks", "lane_x3_checks",
                 "lane_x3_order_checks", "lane_init_symbols")
WANTED = {
    ("stress_sat", "stress_mix"): ("lane_x3_new_r", "lane_x3_new_e"),
    ("stress_bound", "high_snr"): ("lane_flag_passes_set", "lane_flag_clears_update",
                                   "lane_flag_clears_init", "lane_flag_clears_restart",
                                   "lane_flag_clears_core", "lane_flag_clears_reset",
                                   "lane_restart_symbols", "lane_x2_set", "lane_x3_new_r",
                                   "lane_x3_new_e"),
    ("range_low", "range_pass"): ("lane_flag_passes_set", "lane_flag_clears_restart",
                                  "lane_restart_symbols", "lane_x2_set"),
}
LANES_SET = {("stress_bound", "high_snr"): 4}


def run(command, **options):
    print(" ".join(command), flush=True)
    environment = dict(os.environ, PYTHONPATH=ROOT)
    return subprocess.run(command, cwd=ROOT, env=environment, **options)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold", type=int,
                        help="cycles from seq_update to the next seq_start, as the sequencer has them")
    parser.add_argument("--faults", action="store_true",
                        help="the fault runs, each of which must fail on its own check")
    parser.add_argument("--build-only", action="store_true", help="traces and build, no run")
    parser.add_argument("--no-build", action="store_true", help="rerun the last build")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    if not args.build_only and not args.hold:
        parser.error("--hold is needed for a run")

    missing = [path for path in RTL + KIT if not os.path.exists(path)]
    if missing:
        print("FAIL: missing %s (make x4-rtl builds the RTL)" % ", ".join(missing))
        return 1

    binary = os.path.join(BUILD, "obj", "lane_tb")
    if not args.no_build:
        os.makedirs(BUILD, exist_ok=True)

        # Traces with P after every symbol
        result = run([sys.executable, os.path.join(UNIT, "lane_vectors.py"), BUILD])
        if result.returncode:
            return result.returncode
        traced = sorted({case for pair in RUNS for case in pair} - set(GENERATED))
        result = run([sys.executable, os.path.join(UNIT, "lane_vectors.py"), BUILD, "--trace"]
                     + traced)
        if result.returncode:
            return result.returncode

        with open(os.path.join(BUILD, "build.log"), "w") as log:
            result = run(["verilator", "--binary", "--timing", "-j", str(args.jobs),
                          "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                          "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "--top-module", "lane_tb",
                          "--Mdir", os.path.join(BUILD, "obj"), "-o", "lane_tb"]
                         + RTL + KIT + [os.path.join(UNIT, "lane_tb.sv")],
                         stdout=log, stderr=subprocess.STDOUT)
        if result.returncode or not os.path.exists(binary):
            print("FAIL: lane_tb does not build (%s)" % os.path.join(BUILD, "build.log"))
            return 1

    if args.build_only:
        print("lane bench: built")
        return 0
    if not os.path.exists(binary):
        print("FAIL: no lane_tb build at %s" % binary)
        return 1
    if args.faults:
        return fault_runs(binary, args.hold)

    # The first pair once more from a random start of every register
    runs = list(RUNS) + [RUNS[0] + (["+verilator+rand+reset+2", "+verilator+seed+7"],)]
    failed = 0
    for first, second, *extra in runs:
        result = run([binary, "+trace=" + os.path.join(BUILD, first),
                      "+trace2=" + os.path.join(BUILD, second), "+hold=%d" % args.hold]
                     + (extra[0] if extra else []),
                     capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        sys.stderr.write(result.stderr)
        # The simulators' own reports follow the bench's last line.
        lines = [line for line in result.stdout.splitlines()
                 if line.strip() and not line.startswith("- ") and "$finish called" not in line]
        figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE "))
        wanted = WANTED_ALWAYS + WANTED.get((first, second), ())
        unmet = [name for name in wanted if int(figures.get(name, "0")) <= 0]
        lanes_set = LANES_SET.get((first, second))
        if lanes_set and int(figures.get("lane_flag_lanes_set", "0")) < lanes_set:
            unmet.append("lane_flag_lanes_set")
        for name in unmet:
            print("FAIL: %s is %s" % (name, figures.get(name, "missing")))
        verdict = lines[-1] if lines else "no verdict"
        if result.returncode or verdict != "BENCH PASS" or unmet:
            failed += 1
            print("lane run %s %s: FAIL (%s)" % (first, second, verdict))
        else:
            print("lane run %s %s: PASS" % (first, second))
    print("lane bench: %d of %d runs passed" % (len(runs) - failed, len(runs)))
    return 1 if failed else 0


def fault_runs(binary, hold):
    """Each fault run must end in BENCH FAIL and show an error of its own check."""
    failed = 0
    first, second = FAULT_RUN
    for name, wanted in FAULTS:
        result = run([binary, "+trace=" + os.path.join(BUILD, first),
                      "+trace2=" + os.path.join(BUILD, second), "+hold=%d" % hold,
                      "+fault=" + name], capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines()
                 if line.strip() and not line.startswith("- ") and "$finish called" not in line]
        verdict = lines[-1] if lines else "no verdict"
        hits = [line for line in lines if re.match(wanted, line)]
        if verdict.startswith("BENCH FAIL:") and "watchdog" not in verdict and hits:
            print("lane fault %s: fails as required (%s): %s" % (name, verdict, hits[0]))
        else:
            failed += 1
            print("lane fault %s: FAIL, the run ends in '%s' with %d errors of its check"
                  % (name, verdict, len(hits)))
            sys.stdout.write(result.stdout[-3000:])
    print("lane faults: %d of %d fail as required" % (len(FAULTS) - failed, len(FAULTS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
