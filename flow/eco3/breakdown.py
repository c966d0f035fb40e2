#!/usr/bin/env python3
"""Power of a sign-off run by the check's classes and by top-level unit.

Usage: breakdown.py SIGNOFF_OUT [--lane LANE_SIGNOFF_OUT] [--window FIGURE]

Reads report.json and power/instances.tsv of the run. Each instance is put in
a class by its cell: flip-flops, latches and scan flops are sequential, cells
on the clock tree (the tree's buffers, dummy loads, trims and clock gates)
are clock network, SRAMs and lanes are macros, I/O cells are pads, and the
rest is combinational. The class sums are printed beside the check's own
figures, and a difference over 1% of the total fails.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

CLASSES = ("clock", "sequential", "combinational", "macro", "pad")
CLOCK_PINS = ("CLK", "A_CLK", "clk", "smp_clk_core")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def clock_cells(netlist):
    """Buffers, inverters, delay cells and clock gates from which a clock pin is reached"""
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(open(netlist).read()):
        cell, name, body = match.groups()
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if pin in ("X", "Y", "GCLK"):
                drivers[net] = (name, cell, pins)
        loads[name] = (cell, pins)
    seen = set()
    nets = set()
    frontier = [pins[pin] for cell, pins in loads.values() for pin in CLOCK_PINS if pin in pins]
    while frontier:
        net = frontier.pop()
        nets.add(net)
        driver = drivers.get(net)
        if driver is None or driver[0] in seen:
            continue
        name, cell, pins = driver
        if not re.match(r"sg13g2_(buf|inv|dly|slgcp|lgcp|mux2)", cell):
            continue
        seen.add(name)
        frontier += [pins[pin] for pin in ("A", "CLK", "A0", "A1") if pin in pins]

    # Dummy loads hang on the tree's nets and drive nothing
    for name, (cell, pins) in loads.items():
        if re.match(r"sg13g2_(buf|inv)", cell) and pins.get("A") in nets:
            seen.add(name)
    return seen


def classify(name, cell, clocks):
    if cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad"):
        return "pad"
    if cell.startswith("RM_IHPSG13") or cell == "uruk_lane":
        return "macro"
    if "gcp" in cell:
        return "clock"
    if re.match(r"sg13g2_(s?dfr|dll|dlh|sdf|dfr)", cell):
        return "sequential"
    if name in clocks:
        return "clock"
    return "combinational"


def unit_of(name):
    match = re.match(r"([^./]+)[./]", name)
    if not match:
        return "(top level)"
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--lane", help="the lane's sign-off run, for the lanes' rows")
    parser.add_argument("--lanes", type=int, default=2)
    arguments = parser.parse_args()

    report = json.load(open(f"{arguments.run}/report.json"))
    figures = report["figures"]
    total = figures["power_mw"]
    clocks = clock_cells(f"{arguments.run}/layout/final.v")
    by_class = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(int)
    with open(f"{arguments.run}/power/instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power = float(row["total_w"]) * 1e3
            kind = classify(row["instance"], row["cell"], clocks)
            unit = unit_of(row["instance"])
            by_class[kind] += power
            by_unit[unit][kind] += power
            cells[unit] += 1

    lanes_mw = 0.0
    if arguments.lane:
        lane = json.load(open(f"{arguments.lane}/report.json"))["figures"]["power_mw"]
        lanes_mw = lane * arguments.lanes
        by_class["macro"] += lanes_mw
        by_unit[f"lanes ({arguments.lanes}, from their run)"]["macro"] += lanes_mw

    failed = False
    print(f"run {arguments.run}: power_mw {total:.3f}")
    print(f"{'class':15s} {'instances':>10s} {'check':>8s}")
    for kind in CLASSES:
        check = figures.get(f"{kind}_power_mw")
        print(f"{kind:15s} {by_class[kind]:10.3f} {check:8.3f}")
        if check is None or abs(check - by_class[kind]) > 0.01 * total:
            print(f"FAIL class {kind}: instances sum to {by_class[kind]:.3f} mW, the check gives {check}")
            failed = True
    print()
    header = " ".join(f"{kind:>13s}" for kind in CLASSES)
    print(f"{'unit':34s} {'cells':>6s} {header} {'total':>8s}")
    for unit, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        row = " ".join(f"{parts[kind]:13.3f}" for kind in CLASSES)
        print(f"{unit:34s} {cells.get(unit, 0):6d} {row} {sum(parts.values()):8.3f}")
    summed = sum(by_class.values())
    print(f"{'sum':34s} {sum(cells.values()):6d} {' ' * 69} {summed:8.3f}")
    if abs(summed - total) > 0.01 * total:
        print(f"FAIL sum: {summed:.3f} mW against the check's {total:.3f} mW")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
