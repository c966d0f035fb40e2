#!/usr/bin/env python3
"""ECO patch with new clock gates: the changed endpoints' cones of a new synthesis, for a routed netlist.

Usage: cones.py --new SYNTH.v --old FINAL.v --def FINAL.def --lib LIB... --tcl PATCH.tcl --report REPORT.txt
       [--prefix NAME]

ECO 2's script with clock gates that only the new netlist has. Such a gate
is added like a register: its enable and test enable take their cones, its
clock input the old clock net nearest its registers, and its output a new
net. An old register that the new netlist clocks from it moves onto that
net (eco_clock_move), and the patch stage splits each gate into clones
along the clock tree's leaves.

Every net of both netlists gets a signature by random simulation, with the
registers' outputs and the macros', pads' and ports' pins as shared inputs.
An endpoint (an input pin of a register, clock gate, macro, lane or pad)
whose net differs between the two is rebuilt: its cone in the new netlist is
copied back to the first nets that the old netlist already has, and the old
cells that no longer drive anything are swept. The result is checked by
simulating the patched netlist against the new one. PATCH.tcl makes the
same edits in an OpenROAD database.
"""

import argparse
import fnmatch
import hashlib
import os
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256
MASK = np.uint64(0xFFFFFFFFFFFFFFFF)


# Liberty: pin directions, functions and sequential cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"pins": {}, "sequential": False, "bus": {}}
            if re.search(r'\b(ff|latch|ff_bank|statetable)\s*\(', body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body)
                width = None
                bits = re.search(r'bus_type\s*:\s*"?(\w+)', bus_body)
                cell["bus"][bus.group(1)] = (direction.group(1) if direction else "input", bits.group(1) if bits else None)
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                cell["pins"][pin.group(1)] = (direction.group(1) if direction else "input",
                                              function.group(1) if function else None)
            if name not in cells:
                cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty group")


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", expression.strip())
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("1", "0"):
        value = expression.strip() == "1"
        return [], (lambda pins, value=value: np.full(WORDS, MASK if value else 0, dtype=np.uint64))
    code = compile(expression, function, "eval")
    return names, (lambda pins, code=code: eval(code, {}, pins))


# Structural Verilog, flat

IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.insts = {}          # name -> (master, {pin: net})
        self.ports = {}          # bit name -> direction
        self.bus_width = {}
        self.physical = {}
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("endmodule",):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                rest = words[1] if len(words) > 1 else ""
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                if width:
                    high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                else:
                    high = low = None
                    names = rest
                for name in names.split(","):
                    name = clean(name)
                    if not name:
                        continue
                    if high is not None:
                        self.bus_width[name] = (high, low)
                    if keyword != "wire":
                        bits = ([f"{name}[{b}]" for b in range(min(high, low), max(high, low) + 1)]
                                if high is not None else [name])
                        for bit in bits:
                            self.ports[bit] = keyword
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    items = [clean(item) for item in split_concat(value[1:-1])]
                    for offset, item in enumerate(items):
                        pins[f"{pin}[{len(items) - 1 - offset}]"] = item
                elif clean(value) in self.bus_width:
                    high, low = self.bus_width[clean(value)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        pins[f"{pin}[{bit}]"] = f"{clean(value)}[{bit}]"
                else:
                    pins[pin] = clean(value)
            if master not in cells:
                # bond pads, corner and IO fill cells: physical only
                self.physical[name] = master
                continue
            self.insts[name] = (master, pins)
        self.cells = cells

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise KeyError(f"no Liberty cell {master}")
        if pin in cell["pins"]:
            return cell["pins"][pin][0]
        base = pin.split("[")[0]
        if base in cell["bus"]:
            return cell["bus"][base][0]
        if f"{base}[0]" in cell["pins"] or any(p.startswith(base + "[") for p in cell["pins"]):
            return next(d for p, (d, _) in cell["pins"].items() if p.startswith(base + "["))
        raise KeyError(f"{master} has no pin {pin}")


def split_statements(body):
    statements, current = [], []
    for line in body.splitlines():
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append(" ".join(current).strip().rstrip(";"))
            current = []
    return statements


def split_concat(text):
    items, token = [], ""
    for part in re.findall(r"\\\S+\s|[^,\s]+|,", text + ","):
        if part == ",":
            if token.strip():
                items.append(token)
            token = ""
        else:
            token += part
    return items


def register_key(name):
    return name.split("$", 1)[0]


# Simulation

class Model:
    """Signatures of every net; boundary outputs are shared random inputs."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))

    def boundary(self, master):
        cell = self.netlist.cells[master]
        return cell["sequential"] or not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad") \
            or any(f is None for d, f in cell["pins"].values() if d == "output")

    def free_key(self, inst, pin):
        if inst == "PORT":
            return "port:" + pin
        master = self.netlist.insts[inst][0]
        if self.netlist.cells[master]["sequential"] and master.startswith("sg13g2_") and "dfr" in master:
            return "reg:" + register_key(inst) + ("/QN" if pin == "Q_N" else "/Q")
        return "pin:" + inst + "/" + pin

    def simulate(self, overrides=None):
        values = {}
        order = []
        state = {}
        sys.setrecursionlimit(100000)
        nets = set(self.driver) | set(self.loads)
        for net in nets:
            self.evaluate(net, values, state, overrides or {})
        return values

    def evaluate(self, net, values, state, overrides):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in overrides:
                values[current] = overrides[current]
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                values[current] = np.zeros(WORDS, dtype=np.uint64)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "PORT" or self.boundary(self.netlist.insts[inst][0]):
                key = self.free_key(inst, pin)
                if key.endswith("/QN"):
                    values[current] = ~random_words(key[:-3] + "/Q")
                else:
                    values[current] = random_words(key)
                stack.pop()
                continue
            master, pins = self.netlist.insts[inst]
            names, function = self.functions[(master, pin)]
            pending = [pins[n] for n in names if pins.get(n) is not None and pins[n] not in values
                       and pins[n] not in overrides]
            if pending:
                if state.get(current) == "open":
                    raise ValueError(f"combinational loop through {current}")
                state[current] = "open"
                stack.extend(pending)
                continue
            arguments = {}
            for n in names:
                source = pins.get(n)
                if source is None:
                    raise ValueError(f"{inst} pin {n} unconnected")
                arguments[n] = values[source] if source in values else overrides[source]
            values[current] = function(arguments) & MASK
            state.pop(current, None)
            stack.pop()


_random_cache = {}


def random_words(key):
    """Random words for one shared input: sixteen blocks, each with its own bias,
    so that wide conjunctions (a counter at zero, an address decode) are seen."""
    if key in _random_cache:
        return _random_cache[key]
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    block = 256 // 16
    result = np.empty(WORDS, dtype=np.uint64)
    for index in range(16):
        words = generator.integers(0, 2 ** 64, size=(5, block), dtype=np.uint64)
        level = 0 if index < 4 else int(generator.integers(1, 5))
        value = words[0]
        for extra in range(level):
            value = value & words[extra + 1]
        if index >= 4 and generator.integers(0, 2):
            value = ~value
        result[index * block:(index + 1) * block] = value
    # Beyond the first 256 words (--words), blocks whose bias every input
    # shares: all inputs mostly 1, or mostly 0, at one to six levels, each
    # input against the block's direction with its own small chance, so
    # that a counter at its end (the regressor's count at 1023) meets the
    # other inputs at both values.
    for start in range(256, WORDS, block):
        rule = np.random.default_rng(start)
        level = int(rule.integers(1, 7))
        upward = bool(rule.integers(0, 2))
        words = generator.integers(0, 2 ** 64, size=(level, block), dtype=np.uint64)
        value = words[0]
        for extra in range(1, level):
            value = value & words[extra]
        flipped = generator.integers(0, 8) == 0
        if upward != bool(flipped):
            value = ~value
        result[start:start + block] = value
    # Counterexamples of earlier proofs take the first bits of every input
    if _vectors:
        first = np.uint64(0)
        for index, vector in enumerate(_vectors):
            if key in vector:
                first |= np.uint64(1) << np.uint64(index)
        mask = np.uint64((1 << len(_vectors)) - 1)
        result[0] = (result[0] & ~mask) | first
    _random_cache[key] = result
    return result


_vectors = []


def read_vectors(path):
    """Counterexamples: one line a vector, the inputs that are 1."""
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            _vectors.append(set(line.split()))
    if len(_vectors) > 64:
        raise ValueError("more than 64 counterexample vectors")


def signature(words):
    return words.tobytes()


# Placement from the DEF

def read_positions(path):
    positions = {}
    inside = False
    pending = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                pending = match.group(1).replace("\\", "")
            place = re.search(r"\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if place and pending is not None:
                positions[pending] = (int(place.group(1)), int(place.group(2)))
                pending = None
    return positions


class Patch:
    """The old netlist with the ECO's edits, as a netlist the model can simulate."""

    def __init__(self, old):
        self.insts = {name: (master, dict(pins)) for name, (master, pins) in old.insts.items()}
        self.ports = dict(old.ports)
        self.cells = old.cells
        self.direction = old.direction

    def snapshot(self):
        return {name: (master, dict(pins)) for name, (master, pins) in self.insts.items()}


def popcount(words):
    return int(np.unpackbits(words.view(np.uint8)).sum())


def centroid(points):
    points = [p for p in points if p]
    if not points:
        return None
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cut", help="folder for the cut netlists of the formal check")
    parser.add_argument("--vectors", help="counterexamples of earlier proofs, simulated first")
    parser.add_argument("--prefix", default="eco2", help="first part of new cell and net names")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="endpoints (INSTANCE/PIN, * allowed) that scan insertion rewired")
    parser.add_argument("--words", type=int, default=256,
                        help="64-bit words of random patterns a net (256, or more with blocks of shared bias)")
    parser.add_argument("--exact", help="endpoints (INSTANCE/PIN, * allowed, one a line) whose cones are copied whole, "
                        "with no net taken from the old netlist by its signature")
    arguments = parser.parse_args()
    global WORDS
    if arguments.words % 256 or arguments.words < 256:
        raise ValueError("--words takes a multiple of 256")
    WORDS = arguments.words
    if arguments.vectors:
        read_vectors(arguments.vectors)

    prefix = arguments.prefix
    cells = read_liberty(arguments.lib)
    functions = {}
    for name, cell in cells.items():
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function and name.startswith("sg13g2_") and not cell["sequential"]:
                functions[(name, pin)] = compile_function(function)

    new = Netlist(arguments.new, cells)
    old = Netlist(arguments.old, cells)
    positions = read_positions(arguments.def_file)
    new_model = Model(new, functions)
    old_model = Model(old, functions)
    new_values = new_model.simulate()
    old_values = old_model.simulate()
    total_bits = WORDS * 64

    # A signature with few ones or few zeros can belong to many functions, so
    # such a net is never taken as an old one's partner.
    def trusted(words):
        ones = popcount(words)
        return 64 <= ones <= total_bits - 64

    old_registers = {register_key(n): n for n, (m, _) in old.insts.items() if "dfr" in m}

    def old_instance(new_name):
        master = new.insts[new_name][0]
        if "dfr" in master:
            return old_registers.get(register_key(new_name))
        return new_name if new_name in old.insts else None

    # Registers that the old netlist lacks, and every net that they reach
    # through logic
    added_registers = sorted(n for n, (m, _) in new.insts.items()
                             if new_model.boundary(m) and "dfr" in m and old_instance(n) is None)
    added_outputs = {new.insts[n][1]["Q"] for n in added_registers}
    depth = {net: 0 for net in added_outputs}
    frontier = sorted(added_outputs)
    while frontier:
        following = []
        for net in frontier:
            for inst, pin in new_model.loads.get(net, []):
                if inst == "PORT":
                    continue
                master, pins = new.insts[inst]
                if new_model.boundary(master):
                    continue
                for out_pin, out_net in sorted(pins.items()):
                    if new.direction(master, out_pin) == "output" and out_net not in depth:
                        depth[out_net] = depth[net] + 1
                        following.append(out_net)
        frontier = following
    tainted = set(depth)

    # Clock gates that the old netlist lacks, and the old registers behind them
    added_gates = sorted(n for n, (m, _) in new.insts.items() if "gcp" in m and n not in old.insts)
    gate_outputs = {new.insts[n][1]["GCLK"]: n for n in added_gates}
    gate_names = {n: f"{prefix}_gclk_{index}" for index, n in enumerate(added_gates)}
    clock_moves = {}

    def gate_of(net):
        seen = set()
        while net not in gate_outputs and net not in seen:
            seen.add(net)
            driver = new_model.driver.get(net)
            if driver is None or driver[0] == "PORT" or not new.insts[driver[0]][0].startswith("sg13g2_buf_"):
                return None
            net = new.insts[driver[0]][1]["A"]
        return gate_outputs.get(net)

    # The new netlist with the added registers at their reset value of 0
    # gives the old function of each moved net, which names the old net.
    for name in added_registers:
        if "RESET_B" not in new.insts[name][1]:
            raise ValueError(f"added register {name} has no reset")
    cofactor_values = new_model.simulate(
        overrides={net: np.zeros(WORDS, dtype=np.uint64) for net in added_outputs})

    old_by_signature = defaultdict(list)
    for net, words in old_values.items():
        old_by_signature[signature(words)].append(net)

    def is_clock_net(model, net):
        return any(pin in ("CLK", "A_CLK", "clk") for _, pin in model.loads.get(net, []))

    # Endpoints: inputs of boundary cells in both netlists
    endpoints = []
    block_inputs = []
    for name, (master, pins) in sorted(new.insts.items()):
        if not new_model.boundary(master) or name in added_registers or name in added_gates:
            continue
        target = old_instance(name)
        if target is None:
            raise ValueError(f"new boundary cell {name} ({master}) has no partner in the old netlist")
        old_pins = old.insts[target][1]
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) != "input":
                continue
            if any(fnmatch.fnmatchcase(f"{target}/{pin}", pattern) for pattern in arguments.ignore):
                continue
            if pin not in old_pins and not master.startswith("sg13g2_"):
                block_inputs.append((name, target, pin, net))
                continue
            if pin not in old_pins:
                raise ValueError(f"{target} has no pin {pin}")
            if pin == "CLK" and gate_of(net) is not None:
                clock_moves[target] = gate_of(net)
                continue
            endpoints.append((name, target, pin, net))
    changed = [e for e in endpoints if e[3] in tainted
               or signature(new_values[e[3]]) != signature(old_values[old.insts[e[1]][1][e[2]]])]
    print(f"endpoints {len(endpoints)}, changed {len(changed)}, added registers {len(added_registers)}, "
          f"tainted nets {len(tainted)}, added clock gates {len(added_gates)}, registers moved {len(clock_moves)}")

    # Endpoints that a formal check found wrong: their new cones are copied
    # down to the registers, macros and ports, since a net that only
    # simulates like the new one may differ in a pattern that random words
    # seldom give (the regressor's u count at 1023 was the first).
    exact_nets = set()
    exact_endpoints = set()
    if arguments.exact:
        wanted = {line.strip() for line in open(arguments.exact) if line.strip() and not line.startswith("#")}
        found = set()
        for name, target, pin, net in endpoints:
            matches = {w for w in wanted
                       if re.fullmatch(re.escape(w).replace(r"\*", ".*"), f"{target}/{pin}")}
            if not matches:
                continue
            found |= matches
            exact_endpoints.add((target, pin))
            frontier = [net]
            while frontier:
                current = frontier.pop()
                if current in exact_nets:
                    continue
                driver = new_model.driver.get(current)
                if driver is None or driver[0] == "PORT" or new_model.boundary(new.insts[driver[0]][0]):
                    continue
                exact_nets.add(current)
                master, pins = new.insts[driver[0]]
                frontier.extend(n for p, n in pins.items() if new.direction(master, p) == "input")
        missing = wanted - found
        if missing:
            raise ValueError(f"--exact names endpoints that the patch does not have: {sorted(missing)[:5]}")
        print(f"exact cones: {len(found)} endpoints, {len(exact_nets)} nets")

    patch = Patch(old)
    state = {"mapping": {}, "copied": {}, "count": 0}

    def place_of(inst):
        return positions.get(inst)

    def nearest(candidates, place):
        if place is None or len(candidates) == 1:
            return sorted(candidates)[0]
        best, best_distance = None, None
        for candidate in sorted(candidates):
            points = []
            driver = old_model.driver.get(candidate)
            for inst, _ in ([driver] if driver else []) + old_model.loads.get(candidate, []):
                if inst != "PORT" and place_of(inst):
                    points.append(place_of(inst))
            if not points:
                continue
            distance = min(abs(x - place[0]) + abs(y - place[1]) for x, y in points)
            if best_distance is None or distance < best_distance:
                best, best_distance = candidate, distance
        return best if best is not None else sorted(candidates)[0]

    # An added register that drives a new output port gives its net the
    # port's name.
    new_ports = sorted(p for p, d in new.ports.items() if d == "output" and p not in old.ports)
    added_names = {net: f"{prefix}_q_{index}" for index, net in enumerate(sorted(added_outputs))}
    for port in new_ports:
        if port in added_outputs:
            added_names[port] = port
    pin_nets = []
    input_ports = []

    def resolve(net, place, for_clock=False):
        """The patched netlist's net for a net of the new netlist."""
        mapping = state["mapping"]
        if net in mapping and not for_clock:
            return mapping[net]
        if net in added_outputs:
            return added_names[net]
        words = new_values[net]
        if net not in tainted and net not in exact_nets and (trusted(words) or for_clock):
            candidates = old_by_signature.get(signature(words), [])
            if for_clock:
                candidates = [c for c in candidates if is_clock_net(old_model, c)] or candidates
            else:
                candidates = [c for c in candidates if not is_clock_net(old_model, c)] or candidates
            if candidates:
                choice = nearest(candidates, place)
                if not for_clock:
                    mapping[net] = choice
                return choice
        inst, pin = new_model.driver[net]
        if inst == "PORT" and pin not in old.ports:
            patch.ports[pin] = "input"
            input_ports.append(pin)
            mapping[net] = pin
            return pin
        if inst != "PORT" and new_model.boundary(new.insts[inst][0]) and old_instance(inst) is not None:
            target = old_instance(inst)
            if pin not in patch.insts[target][1]:
                name = f"{prefix}_pin_{len(pin_nets)}"
                patch.insts[target][1][pin] = name
                pin_nets.append((target, pin, name))
                mapping[net] = name
                return name
        if inst == "PORT" or new_model.boundary(new.insts[inst][0]):
            raise ValueError(f"{inst}/{pin} of the new netlist has no partner in the old one")
        master, pins = new.insts[inst]
        # The synthesis' buffers are not copied: the repair stage buffers
        # where the routed loads need it.
        if master.startswith("sg13g2_buf_"):
            choice = resolve(pins["A"], place)
            mapping[net] = choice
            return choice
        name = f"{prefix}_net_{state['count']}"
        cell = f"{prefix}_cell_{state['count']}"
        state["count"] += 1
        mapping[net] = name
        connections = {}
        for input_pin, source in sorted(pins.items()):
            if new.direction(master, input_pin) == "input":
                connections[input_pin] = resolve(source, place)
        connections[pin] = name
        patch.insts[cell] = (master, connections)
        state["copied"][cell] = place
        return name

    def loads_of(net):
        return [(inst, pin) for inst, (master, pins) in sorted(patch.insts.items())
                for pin, value in sorted(pins.items())
                if value == net and patch.direction(master, pin) != "output"]

    def patched_taint(model):
        reached = set(added_names.values())
        frontier = sorted(reached)
        while frontier:
            following = []
            for net in frontier:
                for inst, pin in model.loads.get(net, []):
                    if inst == "PORT":
                        continue
                    master, pins = patch.insts[inst]
                    if model.boundary(master):
                        continue
                    for out_pin, out_net in pins.items():
                        if patch.direction(master, out_pin) == "output" and out_net not in reached:
                            reached.add(out_net)
                            following.append(out_net)
            frontier = following
        return reached

    # An endpoint is right when its patched net simulates as the new one and,
    # where the new one depends on an added register, depends on it too: a
    # change seen only in rare cycles is not left to the simulation.
    def mismatches():
        model = Model(patch, functions)
        overrides = {added_names[net]: new_values[net] for net in added_outputs}
        try:
            values = model.simulate(overrides=overrides)
        except ValueError:
            return None
        reached = patched_taint(model)
        wrong = set()
        for name, target, pin, net in endpoints:
            other = patch.insts[target][1][pin]
            if other not in values or signature(values[other]) != signature(new_values[net]):
                wrong.add((target, pin))
            elif net in tainted and other not in reached:
                wrong.add((target, pin))
        return wrong

    # Rectification: an old net whose function the change moves is driven
    # from the new logic, so that its loads stay as they are. The nets nearest
    # the added registers are tried first, and one is taken only if it fixes
    # endpoints and breaks none.
    wrong = mismatches()
    print(f"endpoints wrong before rectification {len(wrong)}")
    candidates = []
    for net in sorted(tainted - added_outputs):
        words = cofactor_values[net]
        if not trusted(words):
            continue
        for old_net in sorted(old_by_signature.get(signature(words), [])):
            driver = old_model.driver.get(old_net)
            if driver is None or driver[0] == "PORT" or old_model.boundary(old.insts[driver[0]][0]):
                continue
            if is_clock_net(old_model, old_net) or old.ports.get(old_net) == "output":
                continue
            candidates.append((depth[net], net, old_net))
    candidates.sort()

    # A net is moved only where every endpoint that it reaches changes anyway,
    # so that an endpoint which keeps its function keeps its old logic.
    changed_pins = {(target, pin) for name, target, pin, net in changed}

    def reaches_only_changed(old_net):
        seen = {old_net}
        frontier = [old_net]
        while frontier:
            net = frontier.pop()
            for inst, pin in old_model.loads.get(net, []):
                if inst == "PORT":
                    return False
                master, pins = old.insts[inst]
                if old_model.boundary(master):
                    if (inst, pin) not in changed_pins:
                        return False
                    continue
                for out_pin, out_net in pins.items():
                    if old.direction(master, out_pin) == "output" and out_net not in seen:
                        seen.add(out_net)
                        frontier.append(out_net)
        return True

    candidates = [c for c in candidates if reaches_only_changed(c[2])]
    print(f"rectification candidates {len(candidates)}")
    substitutions = []
    taken_old = set()
    for _, net, old_net in candidates:
        if not wrong:
            break
        if old_net in taken_old:
            continue
        loads = loads_of(old_net)
        if not loads:
            continue
        saved = (patch.snapshot(), dict(state["mapping"]), dict(state["copied"]), state["count"])
        replacement = resolve(net, centroid([place_of(inst) for inst, _ in loads]))
        for inst, pin in loads:
            patch.insts[inst][1][pin] = replacement
        after = mismatches()
        if after is not None and after < wrong:
            wrong = after
            taken_old.add(old_net)
            substitutions.append((old_net, net, replacement, len(loads)))
            print(f"rectified {old_net} from {net}: {len(wrong)} endpoints wrong")
        else:
            patch.insts, state["mapping"], state["copied"], state["count"] = saved

    # An endpoint whose new function is an old net near its old driver, or
    # one two-input cell of two such nets, takes that instead of its new
    # cone. A register that loses its hold multiplexer mostly needs its data
    # net and its clear, while its copied cone would load an old adder's
    # carry nets with a second sum (the lane's accumulators first came out
    # 2.35 ns short of setup so).
    fit_cells = [m for m in ("sg13g2_nor2_1", "sg13g2_and2_1", "sg13g2_nand2_1", "sg13g2_or2_1",
                             "sg13g2_nor2b_1", "sg13g2_nand2b_1", "sg13g2_xor2_1", "sg13g2_xnor2_1") if m in cells]

    def near_nets(start, depth):
        found, frontier, seen = [], [start], {start}
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = old_model.driver.get(current)
                if driver is None or driver[0] == "PORT":
                    continue
                master, pins = old.insts[driver[0]]
                if old_model.boundary(master):
                    continue
                for input_pin, source in sorted(pins.items()):
                    if old.direction(master, input_pin) != "output" and source not in seen:
                        seen.add(source)
                        found.append(source)
                        following.append(source)
            frontier = following
        return found

    def local_fit(words, candidates):
        target_signature = signature(words)
        for candidate in candidates:
            if signature(old_values[candidate]) == target_signature:
                return candidate, None, None
        for master in fit_cells:
            output = next(p for p, (d, _) in cells[master]["pins"].items() if d == "output")
            names, function = functions[(master, output)]
            for first in candidates:
                for second in candidates:
                    if first == second:
                        continue
                    value = function({names[0]: old_values[first], names[1]: old_values[second]}) & MASK
                    if signature(value) == target_signature:
                        return None, master, {names[0]: first, names[1]: second, output: None}
        return None

    # The endpoints still wrong take their new cones, and so do the exact ones
    wrong |= exact_endpoints
    rewires = []
    fitted = 0
    for name, target, pin, net in endpoints:
        if (target, pin) in wrong:
            fit = None
            if pin not in ("CLK", "A_CLK") and net not in tainted and net not in exact_nets:
                own = {n for p, n in old.insts[target][1].items() if old.direction(old.insts[target][0], p) == "output"}
                candidates = [n for n in near_nets(old.insts[target][1][pin], 3)
                              if n not in own and not is_clock_net(old_model, n) and trusted(old_values[n])]
                fit = local_fit(new_values[net], candidates)
            if fit is not None and fit[0] is not None:
                reference = fit[0]
                fitted += 1
            elif fit is not None:
                _, master, connections = fit
                reference = f"{prefix}_net_{state['count']}"
                cell = f"{prefix}_cell_{state['count']}"
                state["count"] += 1
                output = next(p for p, v in connections.items() if v is None)
                connections[output] = reference
                patch.insts[cell] = (master, connections)
                state["copied"][cell] = place_of(target)
                fitted += 1
            else:
                reference = resolve(net, place_of(target), for_clock=pin in ("CLK", "A_CLK"))
            patch.insts[target][1][pin] = reference
            rewires.append((target, pin, reference))
    print(f"endpoints rewired {len(rewires)}, {fitted} of them on an old net or one cell of two")

    # New input pins of blocks
    block_rewires = []
    for name, target, pin, net in block_inputs:
        reference = resolve(net, place_of(target))
        patch.insts[target][1][pin] = reference
        block_rewires.append((target, pin, reference))

    # New output ports
    port_nets = []
    for port in new_ports:
        reference = resolve(port, None)
        if reference != port:
            raise ValueError(f"new output port {port} is not driven by an added register")
        port_nets.append(port)

    # Added clock gates, at the centroid of their registers
    register_places = {}
    gate_pins = {}
    for gate in added_gates:
        flops = sorted(t for t, g in clock_moves.items() if g == gate)
        if not flops:
            raise ValueError(f"added clock gate {gate} clocks no old register")
        register_places[gate] = centroid([place_of(flop) for flop in flops])
        if register_places[gate] is None:
            raise ValueError(f"no place for the added clock gate {gate}")
    for gate in added_gates:
        master, pins = new.insts[gate]
        connections = {}
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "input":
                connections[pin] = resolve(net, register_places[gate], for_clock=pin == "CLK")
        connections["GCLK"] = gate_names[gate]
        gate_pins[gate] = connections
    for target, gate in sorted(clock_moves.items()):
        patch.insts[target][1]["CLK"] = gate_names[gate]
    for gate in added_gates:
        patch.insts[gate] = (new.insts[gate][0], dict(gate_pins[gate]))

    # Added registers, near what they feed
    for name in added_registers:
        out = added_names[new.insts[name][1]["Q"]]
        register_places[name] = centroid([state["copied"].get(inst) or place_of(inst)
                                          for inst, _ in loads_of(out)])
    # A register that feeds only other added registers sits with its module's
    # registers.
    for name in added_registers:
        if register_places[name] is None:
            module = name.rsplit(".", 1)[0] + "."
            register_places[name] = centroid([place_of(inst) for key, inst in old_registers.items()
                                              if key.startswith(module)])
    # Else it sits among the registers and macros that its cone reads.
    for name in added_registers:
        if register_places[name] is not None:
            continue
        points = []
        seen = set()
        frontier = [net for pin, net in new.insts[name][1].items()
                    if new.direction(new.insts[name][0], pin) == "input" and pin != "CLK"]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new_model.driver.get(net)
            if driver is None or driver[0] == "PORT":
                continue
            inst = driver[0]
            if new_model.boundary(new.insts[inst][0]):
                partner = old_instance(inst) if inst not in added_registers else None
                if partner is not None:
                    points.append(place_of(partner))
                continue
            frontier.extend(n for p, n in new.insts[inst][1].items()
                            if new.direction(new.insts[inst][0], p) == "input")
        register_places[name] = centroid(points)
    for name in added_registers:
        if register_places[name] is None:
            raise ValueError(f"no place for the added register {name}")
    register_pins = {}
    for name in added_registers:
        master, pins = new.insts[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "input":
                connections[pin] = resolve(net, register_places[name], for_clock=pin == "CLK")
        connections["Q"] = added_names[pins["Q"]]
        register_pins[name] = connections
    for cell, place in sorted(state["copied"].items()):
        if place is None:
            outputs = [n for p, n in patch.insts[cell][1].items()
                       if patch.direction(patch.insts[cell][0], p) == "output"]
            state["copied"][cell] = centroid([register_places.get(inst) or state["copied"].get(inst)
                                              or place_of(inst) for net in outputs for inst, _ in loads_of(net)])
    for cell, place in sorted(state["copied"].items()):
        if place is None:
            master, pins = patch.insts[cell]
            points = []
            for pin, net in pins.items():
                driver = old_model.driver.get(net)
                if driver and driver[0] != "PORT":
                    points.append(place_of(driver[0]))
            state["copied"][cell] = centroid(points)
        if state["copied"][cell] is None:
            raise ValueError(f"no place for the copied cell {cell}")
    for name in added_registers:
        patch.insts[name] = ("sg13g2_sdfrbpq_1", dict(register_pins[name]))

    # Sweep: old cells whose outputs drive nothing
    load_count = defaultdict(int)
    for inst, (master, pins) in patch.insts.items():
        for pin, net in pins.items():
            if patch.direction(master, pin) != "output":
                load_count[net] += 1
    for port, direction in old.ports.items():
        if direction == "output":
            load_count[port] += 1
    for port in port_nets:
        load_count[port] += 1
    # The clock tree stays for the patch stage, which hangs the gates' clones
    # on it and takes out only the leaf buffers that it leaves without sinks.
    clock_tree = set()
    frontier = [net for name, (master, pins) in old.insts.items() for pin, net in pins.items()
                if pin in ("CLK", "A_CLK", "clk") and old.direction(master, pin) == "input"]
    seen_nets = set()
    while frontier:
        net = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = old_model.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        master, pins = old.insts[driver[0]]
        if re.match(r"sg13g2_(buf|inv|dly)", master):
            clock_tree.add(driver[0])
            frontier.extend(n for p, n in pins.items() if old.direction(master, p) == "input")
    for name, (master, pins) in old.insts.items():
        if re.match(r"sg13g2_(buf|inv)", master) and pins.get("A") in seen_nets:
            clock_tree.add(name)

    removed = []
    again = True
    while again:
        again = False
        for inst in sorted(patch.insts):
            master, pins = patch.insts[inst]
            if inst in state["copied"] or inst in added_registers or not master.startswith("sg13g2_") \
                    or inst in clock_tree or cells[master]["sequential"] \
                    or master.startswith(("sg13g2_IOPad", "sg13g2_tie", "sg13g2_antenna")):
                continue
            outputs = [net for pin, net in pins.items() if patch.direction(master, pin) == "output"]
            if outputs and all(load_count[net] == 0 for net in outputs):
                for pin, net in pins.items():
                    if patch.direction(master, pin) != "output":
                        load_count[net] -= 1
                removed.append((inst, master))
                del patch.insts[inst]
                again = True

    # Check every endpoint, the added registers' too
    model = Model(patch, functions)
    values = model.simulate()
    final_wrong = []
    reached = patched_taint(model)
    for name, target, pin, net in endpoints:
        other = patch.insts[target][1][pin]
        if signature(values[other]) != signature(new_values[net]):
            final_wrong.append(f"{target}/{pin}")
        elif net in tainted and other not in reached:
            final_wrong.append(f"{target}/{pin} (misses the added registers)")
    for name in added_registers:
        for pin, net in new.insts[name][1].items():
            if new.direction(new.insts[name][0], pin) == "input" and \
                    signature(values[register_pins[name][pin]]) != signature(new_values[net]):
                final_wrong.append(f"{name}/{pin}")
    for name, target, pin, net in block_inputs:
        if signature(values[patch.insts[target][1][pin]]) != signature(new_values[net]):
            final_wrong.append(f"{target}/{pin}")
    for gate in added_gates:
        for pin, net in new.insts[gate][1].items():
            if new.direction(new.insts[gate][0], pin) == "input" and \
                    signature(values[gate_pins[gate][pin]]) != signature(new_values[net]):
                final_wrong.append(f"{gate}/{pin}")

    created = {cell: (patch.insts[cell][0], patch.insts[cell][1], place)
               for cell, place in state["copied"].items() if cell in patch.insts}
    with open(arguments.report, "w") as report:
        report.write("# Generated by flow/eco3/cones.py\n")
        report.write(f"endpoints {len(endpoints)}\n")
        report.write(f"endpoints changed {len(changed)}\n")
        report.write(f"added registers {len(added_registers)}\n")
        report.write(f"rectified nets {len(substitutions)}\n")
        report.write(f"endpoints rewired {len(rewires)}\n")
        report.write(f"cells added {len(created) + len(added_registers)}\n")
        report.write(f"cells removed {len(removed)}\n")
        report.write(f"added clock gates {len(added_gates)}\n")
        report.write(f"registers moved behind them {len(clock_moves)}\n")
        report.write(f"endpoints wrong after the patch {len(final_wrong)}\n")
        for gate in added_gates:
            count = sum(1 for g in clock_moves.values() if g == gate)
            report.write(f"gate {gate} at {register_places[gate]} clocks {count} registers, enable "
                         f"{gate_pins[gate]['GATE']}\n")
        for port in port_nets:
            report.write(f"port {port} output\n")
        for target, pin, name in pin_nets:
            report.write(f"pin {target}/{pin} drives {name}\n")
        for port in input_ports:
            report.write(f"port {port} input\n")
        for target, pin, reference in block_rewires:
            report.write(f"pin {target}/{pin} from {reference}\n")
        for old_net, net, replacement, count in substitutions:
            report.write(f"rectify {old_net} ({count} loads) from {replacement}\n")
        for target, pin, reference in rewires:
            report.write(f"rewire {target}/{pin} {reference}\n")
        for name in added_registers:
            report.write(f"register {name} at {register_places[name]}\n")
        for cell, (master, connections, place) in sorted(created.items()):
            report.write(f"add {cell} {master} at {place}\n")
        for inst, master in removed:
            report.write(f"remove {inst} {master}\n")
        for line in final_wrong[:200]:
            report.write(f"wrong {line}\n")
    print(f"rectified {len(substitutions)}, rewired {len(rewires)}, cells added "
          f"{len(created) + len(added_registers)}, removed {len(removed)}, wrong {len(final_wrong)}")
    if final_wrong:
        sys.exit(f"cones.py: {len(final_wrong)} endpoints differ after the patch; see {arguments.report}")

    if arguments.cut:
        write_cut(arguments.cut, new, patch, new_model, Model(patch, functions),
                  endpoints + block_inputs, added_registers + added_gates, {**register_pins, **gate_pins})
    write_tcl(arguments.tcl, prefix, created, added_registers, register_pins, register_places, substitutions,
              rewires + block_rewires, removed, port_nets, pin_nets, input_ports,
              added_gates, gate_pins, gate_names, clock_moves, new)


def verilog_name(name):
    return "\\" + name + " "


def write_cut(folder, new, patch, new_model, patch_model, endpoints, added_registers, register_pins):
    """Both netlists with every boundary cell cut into shared inputs and
    compared outputs, for a combinational equivalence check."""
    os.makedirs(folder, exist_ok=True)
    outputs = []
    for name, target, pin, net in endpoints:
        outputs.append((f"{target}/{pin}", net, patch.insts[target][1][pin]))
    for name in added_registers:
        for pin, net in sorted(new.insts[name][1].items()):
            if new.direction(new.insts[name][0], pin) == "input":
                outputs.append((f"{name}/{pin}", net, register_pins[name][pin]))
    for label, netlist, model, column in (("new", new, new_model, 1), ("patched", patch, patch_model, 2)):
        inputs = {}
        lines = []
        nets = set()
        for inst, (master, pins) in sorted(netlist.insts.items()):
            if model.boundary(master):
                for pin, net in sorted(pins.items()):
                    if netlist.direction(master, pin) == "output":
                        key = model.free_key(inst, pin)
                        inputs[net] = ("not", key[:-3] + "/Q") if key.endswith("/QN") else ("free", key)
                        nets.add(net)
                continue
            nets.update(pins.values())
            connections = ", ".join(f".{pin}({verilog_name('n:' + net)})" for pin, net in sorted(pins.items()))
            lines.append(f"  {master} {verilog_name('c:' + inst)} ({connections});")
        for port, direction in netlist.ports.items():
            if direction == "input":
                inputs[port] = ("free", "port:" + port)
                nets.add(port)
        for output in outputs:
            nets.add(output[column])
        free = sorted({key for kind, key in inputs.values()})
        ports = [verilog_name("i:" + key) for key in free] + [verilog_name("o:" + o[0]) for o in outputs]
        text = [f"module cut_{label} ({', '.join(ports)});"]
        text += [f"  input {verilog_name('i:' + key)};" for key in free]
        text += [f"  output {verilog_name('o:' + o[0])};" for o in outputs]
        text += [f"  wire {verilog_name('n:' + net)};" for net in sorted(nets)]
        for net, (kind, key) in sorted(inputs.items()):
            invert = "~" if kind == "not" else ""
            text.append(f"  assign {verilog_name('n:' + net)} = {invert}{verilog_name('i:' + key)};")
        text += lines
        for output in outputs:
            text.append(f"  assign {verilog_name('o:' + output[0])} = {verilog_name('n:' + output[column])};")
        text.append("endmodule")
        with open(f"{folder}/cut_{label}.v", "w") as stream:
            stream.write("\n".join(text) + "\n")


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_tcl(path, prefix, created, added_registers, register_pins, register_places, substitutions, rewires,
              removed, port_nets, pin_nets, input_ports, added_gates, gate_pins, gate_names, clock_moves, new):
    def fresh(net):
        return net.startswith(prefix + "_") or net in port_nets or net in input_ports

    def ref(net):
        return net if fresh(net) else odb_name(net)

    lines = ["# Generated by flow/eco3/cones.py: the ECO's cell and net edits, in the",
             "# procedures of the ECO's patch stage", ""]
    new_nets = sorted({n for _, pins, _ in created.values() for n in pins.values() if fresh(n)} |
                      {n for pins in register_pins.values() for n in pins.values() if fresh(n)} |
                      {n for pins in gate_pins.values() for n in pins.values() if fresh(n)} |
                      set(port_nets) | set(input_ports) | {name for _, _, name in pin_nets})
    lines.append("# New nets")
    for net in new_nets:
        lines.append(f"eco_net_create {net}")
    lines.append("")
    lines.append("# New ports, on the nets of the same name")
    for port in input_ports:
        lines.append(f"eco_port_create {port} INPUT")
    for port in port_nets:
        lines.append(f"eco_port_create {port} OUTPUT")
    lines.append("")
    lines.append("# Block pins that the old view lacked")
    for target, pin, name in pin_nets:
        lines.append(f"eco_pin_connect {{{odb_name(target)}}} {pin} {name}")
    lines.append("")
    lines.append("# New cells")
    for cell, (master, pins, place) in sorted(created.items()):
        x, y = place if place else (0, 0)
        connections = " ".join(f"{pin} {{{ref(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_inst_create {cell} {master} {x} {y} {{{connections}}}")
    lines.append("")
    lines.append("# Added registers")
    for name in added_registers:
        x, y = register_places[name] if register_places[name] else (0, 0)
        connections = " ".join(f"{pin} {{{ref(net)}}}" for pin, net in sorted(register_pins[name].items()))
        lines.append(f"eco_register_create {{{odb_name(name)}}} sg13g2_sdfrbpq_1 {x} {y} {{{connections}}}")
    lines.append("")
    lines.append("# Added clock gates, and the registers that move behind them")
    for gate in added_gates:
        x, y = register_places[gate]
        connections = " ".join(f"{pin} {{{ref(net)}}}" for pin, net in sorted(gate_pins[gate].items()))
        lines.append(f"eco_gate_create {{{odb_name(gate)}}} {new.insts[gate][0]} {x} {y} {{{connections}}}")
    for target, gate in sorted(clock_moves.items()):
        lines.append(f"eco_clock_move {{{odb_name(target)}}} {gate_names[gate]}")
    lines.append("")
    lines.append("# Old nets driven from the new logic: their loads move")
    for old_net, net, replacement, count in substitutions:
        lines.append(f"eco_net_move {{{odb_name(old_net)}}} {{{ref(replacement)}}}")
    lines.append("")
    lines.append("# Endpoints onto their new cones")
    for target, pin, reference in rewires:
        lines.append(f"eco_pin_connect {{{odb_name(target)}}} {pin} {{{ref(reference)}}}")
    lines.append("")
    lines.append("# Cells that drive nothing now")
    for inst, master in removed:
        lines.append(f"eco_inst_remove {{{odb_name(inst)}}}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
