#!/usr/bin/env python3
"""SRAM power on a sign-off run's workload: access counts times the kit's Liberty energies, against the power check."""

import json
import os
import re
import sys


def fail(message):
    sys.exit(f"sram_power: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, position):
    """Read the body of a group after its '{' and return it with the next position."""
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            group["attributes"][name] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following != "(":
            fail(f"Liberty syntax near '{name} {following}'")
        end = tokens.index(")", position)
        arguments = [item.strip('"') for item in "".join(tokens[position + 2:end]).split(",")]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = parse_group(tokens, position + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["attributes"][name] = arguments
    fail("Liberty ends inside a group")


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def expand_pins(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f"{base}[{bit}]" for bit in range(low, high + step, step)]


def scalar(group, kind):
    tables = children(group, kind)
    if not tables:
        return 0.0
    values = tables[0]["attributes"].get("values")
    if not values or len(values) != 1 or "," in values[0]:
        fail(f"{kind} is not a scalar table")
    return float(values[0])


def read_liberty(path, cell_name):
    tokens = tokenize(read_text(path))
    if len(tokens) < 4 or tokens[0] != "library":
        fail(f"{path} is not a Liberty library")
    library, _ = parse_group(tokens, tokens.index("{") + 1)
    attributes = library["attributes"]

    # Units
    load_unit = attributes.get("capacitive_load_unit")
    voltage_unit = attributes.get("voltage_unit", "")
    leakage_unit = attributes.get("leakage_power_unit", "")
    if not load_unit or not voltage_unit or not leakage_unit:
        fail(f"{path} lacks its units")
    farad = {"ff": 1e-15, "pf": 1e-12}[load_unit[1].lower()] * float(load_unit[0])
    volt = {"1v": 1.0, "1mv": 1e-3}[voltage_unit.lower()]
    energy_unit = farad * volt * volt
    watt = {"1nw": 1e-9, "1uw": 1e-6, "1mw": 1e-3, "1pw": 1e-12}[leakage_unit.lower()]

    cells = [cell for cell in children(library, "cell") if cell["arguments"] == [cell_name]]
    if not cells:
        fail(f"{path} has no cell {cell_name}")
    cell = cells[0]
    if "cell_leakage_power" not in cell["attributes"]:
        fail(f"{cell_name} has no cell_leakage_power")

    # Internal power arcs per pin, in joules per transition
    arcs = {}
    pin_groups = children(cell, "pin")
    for bus in children(cell, "bus"):
        pin_groups += children(bus, "pin")
    for pin in pin_groups:
        for power in children(pin, "internal_power"):
            rise = scalar(power, "rise_power") * energy_unit
            fall = scalar(power, "fall_power") * energy_unit
            if rise == 0.0 and fall == 0.0:
                continue
            when = power["attributes"].get("when", "1")
            for name in pin["arguments"]:
                for bit in expand_pins(name):
                    arcs.setdefault(bit, []).append((when, rise, fall))
    if "A_CLK" not in arcs:
        fail(f"{cell_name} has no internal power on A_CLK")
    return {"leakage": float(cell["attributes"]["cell_leakage_power"]) * watt, "arcs": arcs}


# Boolean conditions

def evaluate(when, values):
    """Evaluate a Liberty condition on pin values, exact for 0/1 and as independent signals for duties."""
    tokens = re.findall(r"[()!&|*+]|\w+(?:\[\d+\])?", when)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            position += 1
            return value
        if token in ("0", "1"):
            return float(token)
        if token not in values:
            fail(f"condition {when} names {token}, which has no activity")
        return values[token]

    def both():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("&", "*"):
            position += 1
            value *= primary()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in ("|", "+"):
            position += 1
            value = 1.0 - (1.0 - value) * (1.0 - both())
        return value

    return either()


def clock_energy(arcs, state):
    """Energy of one clock cycle (a rise and a fall on A_CLK) with the control pins held at state."""
    return sum((rise + fall) * evaluate(when, state) for when, rise, fall in arcs["A_CLK"])


# Sign-off run

def read_run(folder):
    report = json.loads(read_text(os.path.join(folder, "report.json")))
    power = report.get("checks", {}).get("power")
    if not power:
        fail(f"{folder}/report.json has no power check")
    window_ns = report.get("figures", {}).get("workload_ns")
    if not window_ns:
        fail(f"{folder}/report.json has no workload_ns")
    totals = [item["text"] for item in power["items"] if item["name"] == "total"]
    match = re.search(r"mode (\w+), corner (\w+)", totals[0]) if totals else None
    if not match:
        fail(f"{folder}/report.json gives no mode and corner for the power")

    activity = {}
    for line in read_text(os.path.join(folder, "activity", "activity.tcl")).splitlines():
        found = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{folder}/activity/activity.tcl holds no activity")

    instances = []
    lines = read_text(os.path.join(folder, "power", "instances.tsv")).splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        fail(f"{folder}/power/instances.tsv has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[1].startswith("RM_IHPSG13_"):
            instances.append((fields[0], fields[1], [float(value) for value in fields[2:6]]))
    if not instances:
        fail(f"{folder}/power/instances.tsv lists no SRAM")
    return window_ns * 1e-9, match.group(1), match.group(2), activity, instances


def examine(folder, library_folder):
    window, mode, corner, activity, instances = read_run(folder)
    print(f"run {folder}: mode {mode}, corner {corner}, window {window * 1e9:.2f} ns")
    libraries = {}
    rows = []
    for instance, cell, reported in instances:
        if cell not in libraries:
            libraries[cell] = read_liberty(os.path.join(library_folder, f"{cell}_{corner}.lib"), cell)
        library = libraries[cell]
        pins = {}
        for name in ["A_CLK", "A_MEN", "A_WEN", "A_REN"]:
            if f"{instance}.{name}" not in activity:
                fail(f"no activity for {instance}.{name}")
        for pin in library["arcs"]:
            pins[pin] = activity.get(f"{instance}.{pin}", (0.0, 0.0))
        for pin in ["A_MEN", "A_WEN", "A_REN"]:
            pins.setdefault(pin, activity[f"{instance}.{pin}"])
        duty = {pin: value[1] for pin, value in pins.items()}

        # Accesses from high time, since the enables change only at clock edges
        cycles = pins["A_CLK"][0] * window / 2
        writes = duty["A_WEN"] * cycles
        reads = duty["A_REN"] * cycles
        if abs(duty["A_MEN"] * cycles - reads - writes) > 0.5:
            fail(f"{instance}: A_MEN is not A_WEN or A_REN, so accesses cannot be counted from duty")

        # Energies from the clock arcs
        write_energy = clock_energy(library["arcs"], {"A_MEN": 1.0, "A_WEN": 1.0, "A_REN": 0.0})
        read_energy = clock_energy(library["arcs"], {"A_MEN": 1.0, "A_WEN": 0.0, "A_REN": 1.0})
        idle_energy = clock_energy(library["arcs"], {"A_MEN": 0.0, "A_WEN": 0.0, "A_REN": 0.0})
        access_power = (writes * write_energy + reads * read_energy
                        + (cycles - reads - writes) * idle_energy) / window
        expected = access_power + library["leakage"]

        # The power check's reading: average arc energy times toggle rate times condition duty
        clock_model = pins["A_CLK"][0] * clock_energy(library["arcs"], duty) / 2
        other_pins = sum(pins[pin][0] * (rise + fall) / 2 * evaluate(when, duty)
                         for pin, arcs in library["arcs"].items() if pin != "A_CLK"
                         for when, rise, fall in arcs)

        corrected = access_power + other_pins + library["leakage"] + reported[1]
        rows.append({"instance": instance, "cycles": cycles, "reads": reads, "writes": writes,
                     "read_energy": read_energy, "write_energy": write_energy,
                     "access": access_power, "expected": expected, "clock_model": clock_model,
                     "other_pins": other_pins, "reported": reported, "corrected": corrected})

    columns = [("instance", "", 34, lambda row: row["instance"]),
               ("cycles", "", 7, lambda row: f"{row['cycles']:.0f}"),
               ("reads", "", 7, lambda row: f"{row['reads']:.0f}"),
               ("writes", "", 7, lambda row: f"{row['writes']:.0f}"),
               ("E read", "pJ", 7, lambda row: f"{row['read_energy'] * 1e12:.2f}"),
               ("E write", "pJ", 7, lambda row: f"{row['write_energy'] * 1e12:.2f}"),
               ("access", "uW", 9, lambda row: f"{row['access'] * 1e6:.3f}"),
               ("expected", "uW", 9, lambda row: f"{row['expected'] * 1e6:.3f}"),
               ("clk check", "uW", 9, lambda row: f"{row['clock_model'] * 1e6:.3f}"),
               ("pins", "uW", 9, lambda row: f"{row['other_pins'] * 1e6:.3f}"),
               ("internal", "uW", 9, lambda row: f"{row['reported'][0] * 1e6:.3f}"),
               ("reported", "uW", 9, lambda row: f"{row['reported'][3] * 1e6:.3f}"),
               ("corrected", "uW", 9, lambda row: f"{row['corrected'] * 1e6:.3f}")]
    for index in range(2):
        print(" ".join(f"{column[index]:{'<' if width == 34 else '>'}{width}}"
                       for column in columns for width in [column[2]]))
    for row in rows:
        print(" ".join(f"{column[3](row):{'<' if column[2] == 34 else '>'}{column[2]}}" for column in columns))
    for key, label in [("expected", "expected"), ("reported", "reported"), ("corrected", "corrected")]:
        total = sum(row[key][3] if key == "reported" else row[key] for row in rows)
        print(f"sum {label}: {total * 1e6:.3f} uW")
    print()


def main():
    if len(sys.argv) < 2:
        fail("usage: scripts/own/sram_power.py SIGNOFF_RUN [SIGNOFF_RUN ...]")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    library_folder = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    for folder in sys.argv[1:]:
        examine(folder, library_folder)


if __name__ == "__main__":
    main()
