#!/usr/bin/env python3
"""Print the output files of every stage of both levels in build order, with their SHA-256; usage: stage_outputs.py [--eco1 | --eco2 | --eco3] BUILD_DIR > table

--eco1 adds the stages of ECO 1 (build/eco1) after the chip's; --eco2 adds
those of ECO 1 and then those of ECO 2's lane and chip (build/eco2); --eco3
adds those of ECO 3's lane and chip (build/eco3) after ECO 2's."""

import hashlib
import sys
from pathlib import Path

STAGES = [
    ("lane", "synth", ["synth.v"]),
    ("lane", "floorplan", ["floorplan.odb"]),
    ("lane", "scan", ["scan.odb"]),
    ("lane", "grid", ["grid.odb"]),
    ("lane", "global_place", ["global_place.odb"]),
    ("lane", "resize", ["resize.odb"]),
    ("lane", "detail_place", ["placed.odb"]),
    ("lane", "clock_tree", ["clock_tree.odb"]),
    ("lane", "cts_setup", ["cts_setup.odb"]),
    ("lane", "cts_hold", ["cts.odb"]),
    ("lane", "global_route", ["global_route.odb"]),
    ("lane", "detail_route", ["routed.odb"]),
    ("lane", "final", ["final.odb", "final.def", "final/uruk_lane.v", "final/uruk_lane.spef"]),
    ("lane", "stream", ["final.gds"]),
    ("lane", "final_abstract", ["final/uruk_lane.lef"]),
    ("lane", "final_view_slow", ["final/uruk_lane_slow.lib"]),
    ("lane", "final_view_typ", ["final/uruk_lane_typ.lib"]),
    ("lane", "final_view_fast", ["final/uruk_lane_fast.lib"]),
    ("chip", "synth", ["synth.v"]),
    ("chip", "floorplan", ["floorplan.odb"]),
    ("chip", "scan", ["scan.odb"]),
    ("chip", "grid", ["grid.odb"]),
    ("chip", "global_place", ["global_place.odb"]),
    ("chip", "resize", ["resize.odb"]),
    ("chip", "detail_place", ["placed.odb", "placed.def"]),
    ("chip", "clock_tree", ["clock_tree.odb"]),
    ("chip", "cts_setup", ["cts_setup.odb"]),
    ("chip", "cts_hold_func", ["cts_hold_func.odb"]),
    ("chip", "cts_hold_scan", ["cts.odb"]),
    ("chip", "global_route", ["global_route.odb"]),
    ("chip", "detail_route", ["routed.odb"]),
    ("chip", "eco_func", ["eco_func.odb"]),
    ("chip", "eco_scan", ["eco.odb"]),
    ("chip", "eco_polish", ["eco_polish.odb"]),
    ("chip", "final", ["final.odb", "final.def", "final/uruk_chip.v", "final/uruk_chip.spef"]),
    ("chip", "stream", ["final.gds"]),
]

ECO1_STAGES = [
    ("eco1", "synth", ["synth.v"]),
    ("eco1", "cones", ["edits.tcl"]),
    ("eco1", "patch", ["patch.odb"]),
    ("eco1", "repair_func", ["repair_func.odb"]),
    ("eco1", "repair_scan", ["repair.odb"]),
    ("eco1", "final", ["final.odb", "final.def", "final/uruk_chip.v", "final/uruk_chip.spef"]),
    ("eco1", "stream", ["final.gds"]),
]

ECO2_STAGES = [
    ("eco2/lane", "synth", ["synth.v"]),
    ("eco2/lane", "cones", ["edits.tcl"]),
    ("eco2/lane", "patch", ["patch.odb"]),
    ("eco2/lane", "final", ["final.odb", "final.def", "final/uruk_lane.v", "final/uruk_lane.spef"]),
    ("eco2/lane", "stream", ["final.gds"]),
    ("eco2/lane", "abstract", ["final/uruk_lane.lef"]),
    ("eco2/lane", "view_slow", ["final/uruk_lane_slow.lib"]),
    ("eco2/lane", "view_typ", ["final/uruk_lane_typ.lib"]),
    ("eco2/lane", "view_fast", ["final/uruk_lane_fast.lib"]),
    ("eco2/chip", "synth", ["synth.v"]),
    ("eco2/chip", "cones", ["edits.tcl"]),
    ("eco2/chip", "patch", ["patch.odb"]),
    ("eco2/chip", "repair_func", ["repair_func.odb"]),
    ("eco2/chip", "repair_scan", ["repair.odb"]),
    ("eco2/chip", "final", ["final.odb", "final.def", "final/uruk_chip.v", "final/uruk_chip.spef"]),
    ("eco2/chip", "stream", ["final.gds"]),
]

ECO3_STAGES = [
    ("eco3/lane", "synth", ["synth.v"]),
    ("eco3/lane", "cones", ["edits.tcl"]),
    ("eco3/lane", "patch", ["patch.odb"]),
    ("eco3/lane", "final", ["final.odb", "final.def", "final/uruk_lane.v", "final/uruk_lane.spef"]),
    ("eco3/lane", "stream", ["final.gds"]),
    ("eco3/lane", "abstract", ["final/uruk_lane.lef"]),
    ("eco3/lane", "view_slow", ["final/uruk_lane_slow.lib"]),
    ("eco3/lane", "view_typ", ["final/uruk_lane_typ.lib"]),
    ("eco3/lane", "view_fast", ["final/uruk_lane_fast.lib"]),
    ("eco3/chip", "synth", ["synth.v"]),
    ("eco3/chip", "cones", ["edits.tcl"]),
    ("eco3/chip", "patch", ["patch.odb"]),
    ("eco3/chip", "repair_func", ["repair_func.odb"]),
    ("eco3/chip", "repair_scan", ["repair.odb"]),
    ("eco3/chip", "timing1", ["timing1.odb"]),
    ("eco3/chip", "timing2", ["timing.odb"]),
    ("eco3/chip", "unchain", ["unchain.odb"]),
    ("eco3/chip", "slew", ["slew.odb"]),
    ("eco3/chip", "split", ["split.odb"]),
    ("eco3/chip", "payback", ["payback.odb"]),
    ("eco3/chip", "final", ["final.odb", "final.def", "final/uruk_chip.v", "final/uruk_chip.spef"]),
    ("eco3/chip", "stream", ["final.gds"]),
]


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def main():
    arguments = sys.argv[1:]
    stages = STAGES
    if arguments[:1] == ["--eco1"]:
        arguments = arguments[1:]
        stages = STAGES + ECO1_STAGES
    elif arguments[:1] == ["--eco2"]:
        arguments = arguments[1:]
        stages = STAGES + ECO1_STAGES + ECO2_STAGES
    elif arguments[:1] == ["--eco3"]:
        arguments = arguments[1:]
        stages = STAGES + ECO1_STAGES + ECO2_STAGES + ECO3_STAGES
    if len(arguments) != 1:
        sys.exit("usage: stage_outputs.py [--eco1 | --eco2 | --eco3] BUILD_DIR > table")
    build = Path(arguments[0])
    print(f"# Generated by scripts/stage_outputs.py {' '.join(sys.argv[1:])}")
    print("level\tstage\tfile\tsha256")
    missing = []
    for level, stage, files in stages:
        for name in files:
            path = build / level / name
            if not path.is_file():
                missing.append(f"{level}/{name}")
                print(f"{level}\t{stage}\t{level}/{name}\tmissing")
                continue
            print(f"{level}\t{stage}\t{level}/{name}\t{sha256(path)}")
    if missing:
        sys.exit(f"stage_outputs.py: missing {' '.join(missing)}")


if __name__ == "__main__":
    main()
