#!/usr/bin/env python3
# The placed lane's abstract against the routed lane's: size and pins

import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            self.tokens += [(token, number) for token in line.split("#", 1)[0].split()]
        self.position = 0

    def error(self, text):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path} line {line}: {text}")

    def next(self):
        if self.position >= len(self.tokens):
            self.error("ends inside a statement")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.tokens)

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def block_end(self, name):
        if self.next() != name:
            self.error(f"END of {name} expected")


def number(reader, text):
    try:
        return Decimal(text)
    except InvalidOperation:
        reader.error(f"'{text}' is not a number")


def read_port(reader):
    shapes = []
    layer = None
    while (keyword := reader.next()) != "END":
        words = reader.statement()
        if keyword == "LAYER":
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                reader.error(f"{keyword} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            points = [number(reader, word) for word in words]
            if keyword == "RECT":
                if len(points) != 4:
                    reader.error("RECT without four coordinates")
                x1, y1, x2, y2 = points
                points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            shapes.append((layer, keyword, tuple(points)))
        elif keyword != "CLASS":
            reader.error(f"{keyword} in a PORT is not read by this check")
    return tuple(sorted(shapes))


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while (keyword := reader.next()) != "END":
        if keyword == "PORT":
            pin["ports"].append(read_port(reader))
        elif keyword in ("DIRECTION", "USE", "SHAPE"):
            pin[keyword] = " ".join(reader.statement())
        else:
            reader.error(f"{keyword} in pin {name} is not read by this check")
    reader.block_end(name)
    pin["ports"].sort()
    return pin


def read_macro(reader, name):
    macro = {"name": name, "SIZE": None, "pins": {}}
    while (keyword := reader.next()) != "END":
        if keyword == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                reader.error(f"pin {pin_name} twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif keyword == "OBS":
            while reader.next() != "END":
                reader.statement()
        elif keyword == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.error("SIZE is not 'x BY y'")
            macro["SIZE"] = (number(reader, words[0]), number(reader, words[2]))
        else:
            reader.statement()
    reader.block_end(name)
    return macro


def read_lef(path):
    if not Path(path).is_file():
        raise LefError(f"{path} does not exist")
    reader = Reader(path)
    macros = []
    while not reader.done():
        keyword = reader.next()
        if keyword == "MACRO":
            name = reader.next()
            macros.append(read_macro(reader, name))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            while reader.next() != "END":
                reader.statement()
            reader.block_end(keyword)
        elif keyword == "END":
            reader.block_end("LIBRARY")
        else:
            reader.statement()
    if len(macros) != 1:
        raise LefError(f"{path} has {len(macros)} macros, not one")
    macro = macros[0]
    if macro["SIZE"] is None:
        raise LefError(f"{path} gives no SIZE for {macro['name']}")
    if not macro["pins"]:
        raise LefError(f"{path} has no pins")
    return macro


def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} {' '.join(format(point.normalize(), 'f') for point in points)}"


def compare(placed, routed, placed_path, routed_path):
    faults = []
    if placed["name"] != routed["name"]:
        faults.append(f"macro {placed['name']} in {placed_path}, {routed['name']} in {routed_path}")
    if placed["SIZE"] != routed["SIZE"]:
        faults.append("SIZE {} BY {} in {}, {} BY {} in {}".format(*placed["SIZE"], placed_path,
                                                                  *routed["SIZE"], routed_path))
    for name in sorted(placed["pins"].keys() - routed["pins"].keys()):
        faults.append(f"pin {name} only in {placed_path}")
    for name in sorted(routed["pins"].keys() - placed["pins"].keys()):
        faults.append(f"pin {name} only in {routed_path}")

    for name in sorted(placed["pins"].keys() & routed["pins"].keys()):
        before = placed["pins"][name]
        after = routed["pins"][name]
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            if before[keyword] != after[keyword]:
                faults.append(f"pin {name} {keyword} {before[keyword]} in {placed_path}, "
                              f"{after[keyword]} in {routed_path}")
        if before["ports"] == after["ports"]:
            continue
        shapes_before = Counter(shape for port in before["ports"] for shape in port)
        shapes_after = Counter(shape for port in after["ports"] for shape in port)
        for shape in sorted((shapes_before - shapes_after).elements()):
            faults.append(f"pin {name} {shape_text(shape)} only in {placed_path}")
        for shape in sorted((shapes_after - shapes_before).elements()):
            faults.append(f"pin {name} {shape_text(shape)} only in {routed_path}")
        if shapes_before == shapes_after:
            faults.append(f"pin {name} has its shapes in {len(before['ports'])} ports in {placed_path}, "
                          f"{len(after['ports'])} in {routed_path}")
    return faults


def main():
    if len(sys.argv) != 3:
        print("FAIL lane_pins: give the placed lane's LEF and the routed lane's LEF")
        return 1
    placed_path, routed_path = sys.argv[1:]
    try:
        placed = read_lef(placed_path)
        routed = read_lef(routed_path)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL lane_pins: {error}")
        return 1

    faults = compare(placed, routed, placed_path, routed_path)
    for fault in faults:
        print(f"FAIL lane_pins: {fault}")
    if faults:
        return 1
    print(f"PASS lane_pins: {len(placed['pins'])} pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
