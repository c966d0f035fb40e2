#!/usr/bin/env python3
"""Top-level unit of every cell of the chip and lane netlists, for the flat power report."""

import os
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"power_units: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as handle:
        return handle.read()


# Liberty pin directions

def liberty_outputs(path, outputs):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    token = re.compile(r'(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{|direction\s*:\s*"?(\w+)"?|[{}]')
    stack = []
    cell = None
    for match in token.finditer(text):
        group, name, direction = match.group(1), match.group(2), match.group(3)
        if group:
            stack.append((group, name))
            if group == "cell":
                cell = name
                outputs.setdefault(cell, set())
        elif direction:
            if cell and stack and stack[-1][0] in ("pin", "bus") and direction in ("output", "inout"):
                port = stack[-1][1]
                # A bus pin's direction names the bus.
                if len(stack) >= 2 and stack[-2][0] == "bus":
                    port = stack[-2][1]
                outputs[cell].add(port)
        elif match.group(0) == "{":
            stack.append(("group", None))
        else:
            if not stack:
                fail(f"unbalanced braces in {path}")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
    if stack:
        fail(f"unbalanced braces in {path}")


# Netlist

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, module):
    text = read_text(path)
    start = re.search(r"^module\s+" + module + r"\b.*?;", text, re.S | re.M)
    if not start:
        fail(f"no module {module} in {path}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        fail(f"module {module} in {path} has no end")
    body = text[start.end():end]
    cells = []
    for match in INSTANCE.finditer(body):
        kind, name, connections = clean(match.group(1)), clean(match.group(2)), match.group(3)
        if kind in ("wire", "input", "output", "inout", "assign", "module"):
            continue
        pins = []
        for connection in CONNECTION.finditer(connections.strip()):
            nets = [clean(net) for net in NET.findall(connection.group(2))]
            nets = [re.sub(r"\s+", "", net) for net in nets if "'" not in net]
            pins.append((clean(connection.group(1)), nets))
        cells.append((kind, name, pins))
    declared = len(re.findall(r"^\s*" + IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\(", body, re.M))
    if declared != len(cells):
        fail(f"{path}: read {len(cells)} of {declared} instances")
    return cells


# Units

UNIT = re.compile(r"(?:^|_)(u_[a-z0-9_]+?)\.")


def unit_of(name):
    match = UNIT.search(name)
    return match.group(1) if match else None


def assign_units(cells, outputs, blocks):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    units = {}
    rules = defaultdict(int)
    for kind, name, pins in cells:
        if kind in blocks:
            units[name] = None
            for _, nets in pins:
                for net in nets:
                    loads[net].append(name)
            continue
        if kind not in outputs:
            fail(f"cell {kind} of {name} is in no Liberty")
        for port, nets in pins:
            for net in nets:
                (drivers if port in outputs[kind] else loads)[net].append(name)

    # Seeds: the instance's own name, else a named output net
    output_nets = defaultdict(list)
    input_nets = defaultdict(list)
    for kind, name, pins in cells:
        if kind in blocks:
            continue
        for port, nets in pins:
            (output_nets if port in outputs[kind] else input_nets)[name].extend(nets)
        unit = unit_of(name)
        rule = "name"
        if not unit:
            named = {unit_of(net) for net in output_nets[name]} - {None}
            if len(named) == 1:
                unit = named.pop()
                rule = "output net"
        if unit:
            units[name] = unit
            rules[rule] += 1

    # Other cells join the unit of all their loads, or the level's top when
    # the loads belong to different units, a lane or a port.
    def load_units(name):
        found = set()
        for net in output_nets[name]:
            if not loads[net]:
                found.add("top")
            for load in loads[net]:
                if load == name:
                    continue
                if load not in units:
                    return None
                found.add(units[load] or "top")
        return found

    pending = [name for kind, name, pins in cells if name not in units and output_nets[name]]
    while pending:
        waiting = []
        for name in pending:
            found = load_units(name)
            if found is None:
                waiting.append(name)
            else:
                units[name] = found.pop() if len(found) == 1 else "top"
                rules["loads"] += 1
        if len(waiting) == len(pending):
            # Loops through unassigned cells: the most common known load unit
            for name in waiting:
                counts = defaultdict(int)
                for net in output_nets[name]:
                    for load in loads[net]:
                        if load in units:
                            counts[units[load] or "top"] += 1
                if counts:
                    units[name] = max(sorted(counts), key=counts.get)
                    rules["most loads"] += 1
            waiting = [name for name in waiting if name not in units]
            if len(waiting) == len(pending):
                units[waiting.pop(0)] = "top"
                rules["top"] += 1
        pending = waiting

    # Cells without outputs (diodes, fill, decap) join the driver of their net.
    for kind, name, pins in cells:
        if name in units:
            continue
        driven = {units.get(driver) or "top" for net in input_nets[name] for driver in drivers[net]}
        units[name] = driven.pop() if len(driven) == 1 else "top"
        rules["driver"] += 1
    return {name: unit for name, unit in units.items() if unit is not None}, rules


def main():
    if len(sys.argv) != 4:
        fail("usage: power_units.py CHIP_NETLIST LANE_NETLIST OUTPUT")
    chip_path, lane_path, out_path = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    outputs = {}
    for path in [f"{platform}/sg13g2_stdcell_typ_1p20V_25C.lib",
                 f"{kit}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
                 f"{platform}/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
                 f"{platform}/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
                 f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib"]:
        liberty_outputs(path, outputs)
    # Physical cells without Liberty
    for kind in ["bondpad_70x70", "sg13g2_Corner", "sg13g2_Filler400", "sg13g2_Filler1000",
                 "sg13g2_Filler4000", "sg13g2_Filler10000"]:
        outputs.setdefault(kind, set())

    lane = assign_units(read_netlist(lane_path, "uruk_lane"), outputs, set())
    chip = assign_units(read_netlist(chip_path, "uruk_chip"), outputs, {"uruk_lane"})
    with open(out_path, "w") as out:
        for level, (units, rules) in (("uruk_chip", chip), ("uruk_lane", lane)):
            print(f"{level}: assigned by " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))
            for name in sorted(units):
                out.write(f"{level}\t{name}\t{units[name]}\n")
            totals = defaultdict(int)
            for unit in units.values():
                totals[unit] += 1
            print(f"{level}: {len(units)} cells, " + ", ".join(f"{unit} {count}" for unit, count in sorted(totals.items())))


main()
