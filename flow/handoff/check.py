#!/usr/bin/env python3
"""Checks of the hand-off views by use: python3 flow/handoff/check.py HANDOFF_DIRECTORY WORK_DIRECTORY"""

import csv
import hashlib
import os
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

ALL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# The lanes' Liberty lumps each path between a lane port and its first or
# last register into one arc. The chip neither derates that arc for OCV nor
# scales it for the corner's capacitance, since the views were written on
# the nominal extraction. On the routed chip of commit efe1ac0 the reset
# into each lane crosses 2.2 ns of reset buffers at slow, and there the view
# came out 0.40 ns optimistic. Hold paths at the lanes' edges are short,
# and they agreed within 0.06 ns.
MARGIN_NS = {"setup": 0.45, "hold": 0.10}

# The chip and the sign-off runs of this hand-off, the 1.0 release's by default
CHIP = Path(os.environ.get("HANDOFF_CHIP", "build/chip"))
LANE = Path(os.environ.get("HANDOFF_LANE", "build/lane"))
CHIP_CONFIG = os.environ.get("HANDOFF_CHIP_CONFIG", "signoff/uruk_chip.toml")
SIGNOFF_RUNS = {"uruk_lane": os.environ.get("HANDOFF_LANE_SIGNOFF", "build/signoff/uruk_lane_full"),
                "uruk_chip": os.environ.get("HANDOFF_CHIP_SIGNOFF", "build/signoff/uruk_chip_full")}

failures = 0


def verdict(passed, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def identical_to_signoff(handoff):
    with open(CHIP_CONFIG, "rb") as stream:
        configuration = tomllib.load(stream)
    lanes = [macro for macro in configuration.get("macro", []) if macro.get("name") == "uruk_lane"]
    if len(lanes) != 1:
        verdict(False, f"handoff_lane_views: {CHIP_CONFIG} has no single [[macro]] uruk_lane")
        return
    for key, ours in (("lef", handoff / "lef/uruk_lane.lef"), ("gds", handoff / "gds/uruk_lane.gds")):
        theirs = Path(lanes[0].get(key, ""))
        if not theirs.is_file() or not ours.is_file():
            verdict(False, f"handoff_lane_{key}: could not run, {theirs} or {ours} does not exist")
            continue
        ours_hash = sha256(ours)
        theirs_hash = sha256(theirs)
        verdict(ours_hash == theirs_hash,
                f"handoff_lane_{key}: {ours} sha256 {ours_hash}, the chip's sign-off read {theirs} sha256 {theirs_hash}")


def without_date(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE "):
                total.update(line)
    return total.hexdigest()


def spef_as_signed_off(handoff):
    for level, run_folder in SIGNOFF_RUNS.items():
        for corner, corner_name in ALL_CORNERS.items():
            ours = handoff / f"spef/{level}_{corner}.spef"
            theirs = Path(run_folder) / "parasitics" / f"{corner_name}.spef"
            if not theirs.is_file() or not ours.is_file():
                verdict(False, f"handoff_spef {level} {corner_name}: could not run, {theirs} or {ours} does not exist")
                continue
            same = without_date(ours) == without_date(theirs)
            verdict(same, f"handoff_spef {level} {corner_name}: {ours} {'equals' if same else 'differs from'} "
                          f"the sign-off run's {theirs}, but for the date")


# Flat timing reads the same sign-off runs and both levels' databases.
def run(command, log, extra):
    environment = dict(os.environ, OWN_LANE_SIGNOFF=SIGNOFF_RUNS["uruk_lane"],
                       OWN_CHIP_SIGNOFF=SIGNOFF_RUNS["uruk_chip"], OWN_CHIP_DB=str(CHIP / "final.odb"),
                       OWN_LANE_DB=str(LANE / "final.odb"), **extra)
    with open(log, "w") as stream:
        status = subprocess.run(["timeout", "1800"] + command, stdout=stream, stderr=subprocess.STDOUT,
                                env=environment).returncode
    return status


def read_table(path):
    with open(path) as stream:
        return {row["paths"]: row for row in csv.DictReader(stream, delimiter="\t")}


def agrees_with_flat(handoff, work):
    sta = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "4"]
    flat_out = work / "flat_timing"
    for corner, corner_name in CORNERS.items():
        (flat_out / f"uruk_chip_func_{corner_name}.tsv").unlink(missing_ok=True)
    # Flat timing judges its own slack; here only its figures count.
    run(["scripts/own/flat_timing.sh", "uruk_chip"], work / "flat_timing.log", {"OWN_OUT": str(flat_out)})

    for corner, corner_name in CORNERS.items():
        flat_table = flat_out / f"uruk_chip_func_{corner_name}.tsv"
        boundary_table = work / f"flat_{corner}.tsv"
        hierarchical_table = work / f"hierarchical_{corner}.tsv"
        boundary_table.unlink(missing_ok=True)
        hierarchical_table.unlink(missing_ok=True)
        run(sta + ["flow/handoff/flat_timing.tcl"], work / f"flat_{corner}.log",
            {"OWN_CORNER": corner, "HANDOFF_OUT": str(boundary_table)})
        run(sta + ["flow/handoff/hierarchical_timing.tcl"], work / f"hierarchical_{corner}.log",
            {"HANDOFF_CORNER": corner,
             "HANDOFF_LANE_LIB": str(handoff / f"lib/uruk_lane_{corner}.lib"),
             "HANDOFF_NETLIST": str(handoff / "verilog/uruk_chip.v"),
             "HANDOFF_SPEF": str(handoff / f"spef/uruk_chip_{corner}.spef"),
             "HANDOFF_SDC": str(handoff / "sdc/uruk_chip_func.sdc"),
             "HANDOFF_OUT": str(hierarchical_table)})
        missing = [str(path) for path in (flat_table, boundary_table, hierarchical_table) if not path.is_file()]
        if missing:
            verdict(False, f"handoff_timing func {corner_name}: could not run, no {' '.join(missing)} (logs in {work})")
            continue

        with open(flat_table) as stream:
            flat_all = next(csv.DictReader(stream, delimiter="\t"))
        flat = read_table(boundary_table)
        flat["all"] = {"setup_ns": flat_all["setup_wns_ns"], "hold_ns": flat_all["hold_wns_ns"]}
        hierarchical = read_table(hierarchical_table)
        for paths in ("all", "into_lanes", "out_of_lanes"):
            for kind, margin in MARGIN_NS.items():
                if paths not in flat or paths not in hierarchical:
                    verdict(False, f"handoff_timing func {corner_name} {paths} {kind}: could not run, no figure")
                    continue
                flat_slack = float(flat[paths][f"{kind}_ns"])
                view_slack = float(hierarchical[paths][f"{kind}_ns"])
                difference = view_slack - flat_slack
                verdict(abs(difference) <= margin + 1e-9,
                        f"handoff_timing func {corner_name} {paths} {kind}: flat {flat_slack:+.3f} ns, "
                        f"hand-off views {view_slack:+.3f} ns, differ by {difference:+.3f} ns, at most {margin:.2f} ns")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    handoff = Path(sys.argv[1])
    work = Path(sys.argv[2])
    work.mkdir(parents=True, exist_ok=True)
    identical_to_signoff(handoff)
    spef_as_signed_off(handoff)
    agrees_with_flat(handoff, work)
    print(f"handoff checks: {failures} failed" if failures else "handoff checks: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
