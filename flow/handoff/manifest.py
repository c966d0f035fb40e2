#!/usr/bin/env python3
"""Manifest of the hand-off views: python3 flow/handoff/manifest.py HANDOFF_DIRECTORY"""

import hashlib
import os
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SCALES = {"slow": "1.12", "typ": "1", "fast": "0.88"}
RELEASES = {"uruk_lane": os.environ.get("HANDOFF_LANE_RELEASE", "1.0"),
            "uruk_chip": os.environ.get("HANDOFF_CHIP_RELEASE", "1.0")}

NOTES = {
    ("uruk_chip", "gds"): "sealed and filled, with the lane and kit layouts merged",
    ("uruk_lane", "gds"): "the lane's GDS that the chip's GDS and sign-off read",
    ("uruk_chip", "lef"): "outline, the bond-pad pins on TopMetal2, every layer obstructed (write_abstract_lef)",
    ("uruk_lane", "lef"): "the routed lane's abstract that the chip read",
    ("uruk_lane", "liberty"): "the routed lane's view, written with this corner alone loaded, on the lane's one extraction",
    ("uruk_chip", "liberty"): "write_timing_model with this corner alone loaded: function, no driving cell on the clock ports, "
                              "the chip's SPEF of this corner, the lanes by their Liberty of this corner",
    ("uruk_lane", "verilog"): "final netlist without supply pins and without cells that carry no signal",
    ("uruk_chip", "verilog"): "final netlist without supply pins and without cells that carry no signal",
    ("uruk_lane", "verilog_supply"): "final netlist with supply pins, without fill",
    ("uruk_chip", "verilog_supply"): "final netlist with supply pins, without fill, I/O fillers and corners",
    ("uruk_lane", "sdc"): "the flow SDC read on the final netlist in this mode and written by write_sdc, "
                          "the slow corner loaded; port delays take their reference pin there",
    ("uruk_chip", "sdc"): "the flow SDC read on the final netlist in this mode and written by write_sdc, the slow corner loaded",
    ("uruk_chip", "clocks"): "flat at slow and fast in both modes, from the hand-off netlists and SPEF",
}


def kind_of(path):
    name = path.name
    level = "uruk_lane" if name.startswith("uruk_lane") else "uruk_chip"
    stem = name.split(".")[0]
    suffix = stem[len(level) + 1:]
    folder = path.parent.name
    if folder == "verilog":
        kind = "verilog_supply" if name.endswith(".pg.v") else "verilog"
        return level, kind, "-"
    if folder == "lib":
        return level, "liberty", CORNERS[suffix]
    if folder == "spef":
        return level, "spef", CORNERS[suffix]
    if folder == "sdc":
        return level, "sdc", suffix
    if folder == "clocks":
        return level, "clocks", "func, scan; slow, fast"
    return level, folder, "-"


def note_of(level, kind, corner):
    if kind == "spef":
        short = next(key for key, value in CORNERS.items() if value == corner)
        return ("one extraction of the final database with the kit's rules (one nominal set), the same for every corner; "
                f"capacitance unit {SCALES[short]} pF, as sign-off times this corner")
    return NOTES[(level, kind)]


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    root = Path(sys.argv[1])
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    clean = "clean" if not changes.strip() else f"not clean ({len(changes.splitlines())} paths changed)"

    files = sorted(path for path in root.rglob("*") if path.is_file() and not path.name.startswith("MANIFEST"))
    expected = {"gds": 2, "lef": 2, "lib": 6, "verilog": 4, "spef": 6, "sdc": 4, "clocks": 1}
    found = {}
    for path in files:
        found[path.parent.name] = found.get(path.parent.name, 0) + 1
    if found != expected:
        sys.exit(f"manifest: {root} holds {found}, expected {expected}")

    lines = ["path\tlevel\trelease\tkind\tcorner_or_mode\tbytes\tsha256\tcommit\ttree\tnote"]
    for path in files:
        level, kind, corner = kind_of(path)
        lines.append("\t".join([str(path.relative_to(root)), level, RELEASES[level], kind, corner,
                                str(path.stat().st_size), sha256(path), commit, clean, note_of(level, kind, corner)]))
    output = root / "MANIFEST.tsv"
    scratch = root / "MANIFEST.tsv.part"
    scratch.write_text("\n".join(lines) + "\n")
    scratch.replace(output)
    print(f"manifest: {len(files)} files in {output}, commit {commit[:7]}, tree {clean}")


if __name__ == "__main__":
    main()
