#!/usr/bin/env python3
"""Functional patch of a netlist change: registers found by name, cones copied.

Both netlists are simulated on the same random values of every register,
port and macro output. A register of both whose next state differs has
changed, and one of the patched netlist alone is new. The patched netlist's
fan-in cones of those registers, cut at registers, ports and macros, are
written as the gates that the ECO adds, buffers included.
"""

import argparse
import hashlib
import importlib.util
import json
import re
import sys
from collections import Counter
from pathlib import Path

import numpy

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import netlist  # noqa: E402

spec = importlib.util.spec_from_file_location("scan_shift", HERE.parent / "scripts" / "scan_shift.py")
scan_shift = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan_shift)

# Random values. A one-bit leaf is one with a chance of 1/2, 1/8 or 7/8 in a
# third of the patterns each. A bus takes random bits in a third of the
# patterns, and otherwise a value below a random power of two or its
# complement, so that a decode of a small address or count is met too.
PATTERNS = 3 * 4096
BIASES = (0.5, 0.125, 0.875)


class Failure(Exception):
    pass


class Design:
    def __init__(self, path, top, cells, macros):
        self.path = path
        self.net = netlist.Netlist(path, top)
        if not self.net.insts:
            raise Failure(f"{path}: no module {top}")
        self.cells = cells
        self.driver = {}
        self.alias = {}
        self.registers = {}
        self.kind = {}
        for name, (cell, pins) in self.net.insts.items():
            if cell in cells:
                kind = cells[cell].kind
                outputs = cells[cell].outputs()
            elif cell in macros:
                kind = "macro"
                outputs = [pin for pin, direction in macros[cell].items() if direction == "output"]
            else:
                raise Failure(f"{path}: cell {cell} of {name} is in no Liberty or LEF")
            self.kind[name] = kind
            for pin in outputs:
                connected = pins.get(pin)
                if isinstance(connected, list):
                    for bit, bit_net in enumerate(reversed(connected)):
                        self.driver[bit_net] = (name, f"{pin}[{bit}]")
                elif connected is not None:
                    self.driver[connected] = (name, pin)
            if kind == "ff":
                self.registers[name] = (cell, pins)
        for lhs, rhs in self.net.assigns:
            for left, right in zip(lhs, rhs):
                self.alias[left] = right
        self.inputs = set(self.net.inputs)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise Failure(f"{self.path}: assign loop at {net}")
        return net


def block_pins(path):
    """Pin directions of a hardened block, from its module header."""
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+(\w+)(.*?)\);", text, re.S)
    if not match:
        raise Failure(f"{path}: no module header")
    pins = {}
    for direction, name in re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
        pins[name] = direction
    if not pins:
        raise Failure(f"{path}: no ports in the module header")
    return {match.group(1): pins}


def register_key(name):
    return name.split("$")[0]


def anonymous(name):
    return re.fullmatch(r"_\d+_", name) is not None


def keys_of(design):
    """Register keys: the name before Yosys's cell suffix, or the order of the unnamed ones."""
    keys = {}
    unnamed = sorted((n for n in design.registers if anonymous(n)), key=lambda n: int(n.strip("_")))
    for name in design.registers:
        if not anonymous(name):
            keys[name] = register_key(name)
    per_clock = Counter()
    for name in unnamed:
        clock = design.resolve(design.registers[name][1].get("CLK"))
        keys[name] = f"unnamed:{clock}:{per_clock[clock]}"
        per_clock[clock] += 1
    if len(set(keys.values())) != len(keys):
        duplicates = [k for k, count in Counter(keys.values()).items() if count > 1]
        raise Failure(f"{design.path}: register names repeat {duplicates[:5]}")
    return keys


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\](.*)", name)
    if not match:
        return name, 0
    return match.group(1) + "[]" + match.group(3), int(match.group(2))


def leaf_values(names, seed):
    """One random word a leaf bit, the same for a name in both designs."""
    buses = {}
    for name in sorted(names):
        bus, bit = bus_of(name)
        buses.setdefault(bus, {})[bit] = name
    per_bias = PATTERNS // len(BIASES)
    thresholds = numpy.repeat(numpy.array(BIASES), per_bias)
    values = {}
    for bus, bits in sorted(buses.items()):
        digest = hashlib.sha256(f"{seed}:{bus}".encode()).digest()
        generator = numpy.random.default_rng(int.from_bytes(digest[:8], "little"))
        width = max(bits) + 1
        if width == 1:
            matrix = (generator.random(PATTERNS) < thresholds)[:, None]
        else:
            matrix = generator.random((PATTERNS, width)) < 0.5
            mode = generator.integers(0, 3, PATTERNS)
            low = min(width, 62)
            power = generator.integers(0, low + 1, PATTERNS)
            small = numpy.floor(generator.random(PATTERNS) * (2.0 ** power)).astype(numpy.int64)
            small_bits = ((small[:, None] >> numpy.arange(low)) & 1).astype(bool)
            small_matrix = numpy.zeros((PATTERNS, width), dtype=bool)
            small_matrix[:, :low] = small_bits
            matrix = numpy.where((mode == 1)[:, None], small_matrix, matrix)
            matrix = numpy.where((mode == 2)[:, None], ~small_matrix, matrix)
        for bit, name in bits.items():
            column = numpy.ascontiguousarray(matrix[:, bit])
            values[name] = int.from_bytes(numpy.packbits(column, bitorder="little").tobytes(), "little")
    return values


class Simulator:
    def __init__(self, design, keys, values):
        self.design = design
        self.keys = keys
        self.values = values
        self.mask = (1 << PATTERNS) - 1
        self.memo = {}

    def leaf(self, net):
        """Key of a net that the cones stop at, or None for a gate output."""
        design = self.design
        net = design.resolve(net)
        if net in ("1'b0", "1'b1"):
            return net
        if net in design.inputs:
            return f"port:{net}"
        source = design.driver.get(net)
        if source is None:
            raise Failure(f"{design.path}: net {net} has no driver")
        name, pin = source
        kind = design.kind[name]
        if kind == "ff":
            return f"reg:{self.keys[name]}|{pin}"
        if kind in ("macro", "icg", "other"):
            return f"macro:{name}:{pin}"
        return None

    def value_of_leaf(self, key):
        if key == "1'b0":
            return 0
        if key == "1'b1":
            return self.mask
        if key.startswith("reg:"):
            register, pin = key.split("|")
            word = self.values[register]
            return (~word & self.mask) if pin == "QN" else word
        return self.values[key]

    def evaluate(self, net):
        design = self.design
        stack = [design.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.memo[current] = self.value_of_leaf(key)
                stack.pop()
                continue
            name, pin = design.driver[current]
            cell, pins = design.net.insts[name]
            function = design.cells[cell].functions[pin]
            needed = [design.resolve(pins[p]) for p in design.cells[cell].inputs() if p in pins]
            missing = [n for n in needed if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.memo[design.resolve(pins[p])] for p in design.cells[cell].inputs() if p in pins}
            self.memo[current] = self.apply(function, inputs)
            stack.pop()
        return self.memo[design.resolve(net)]

    def apply(self, node, inputs):
        kind = node[0]
        if kind == "const":
            return self.mask if node[1] else 0
        if kind == "pin":
            return inputs[node[1]]
        if kind == "not":
            return ~self.apply(node[1], inputs) & self.mask
        left, right = self.apply(node[1], inputs), self.apply(node[2], inputs)
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def all_leaves(design, keys):
    names = set()
    sim = Simulator(design, keys, {})
    for net in list(design.driver) + list(design.inputs):
        key = sim.leaf(net)
        if key is None or key.startswith("1'b"):
            continue
        names.add(key.split("|")[0])
    return names


def reaches(design, sim, net, registers):
    """Whether a fan-in cone meets one of the registers."""
    stack, seen = [net], set()
    while stack:
        current = design.resolve(stack.pop())
        if current in seen:
            continue
        seen.add(current)
        key = sim.leaf(current)
        if key is not None:
            source = design.driver.get(current)
            if source and source[0] in registers:
                return True
            continue
        name, _ = design.driver[current]
        cell, pins = design.net.insts[name]
        stack.extend(pins[p] for p in design.cells[cell].inputs() if p in pins)
    return False


def copy_cones(design, keys, targets, base_names):
    """Gates of the fan-in cones of the target nets, with references for the ECO."""
    sim = Simulator(design, keys, {})
    gates = {}
    order = []
    net_ids = {}

    def ref(net):
        net = design.resolve(net)
        key = sim.leaf(net)
        if key is not None:
            if key.startswith("1'b"):
                raise Failure(f"constant {key} in a cone: the patched netlist has no tie cell there")
            if key.startswith("port:"):
                return ["port", key[5:]]
            if key.startswith("macro:"):
                _, inst, pin = key.split(":", 2)
                return ["macro", inst, pin]
            name, pin = design.driver[net]
            register = keys[name]
            if register in base_names:
                return ["reg", base_names[register], pin]
            return ["newreg", name, pin]
        name, pin = design.driver[net]
        cell, pins = design.net.insts[name]
        if net not in net_ids:
            net_ids[net] = len(net_ids)
            entry = {"name": f"progress_eco_g{len(gates)}", "master": cell, "source": name,
                     "output": pin, "net": net_ids[net], "pins": {}}
            gates[net] = entry
            for input_pin in design.cells[cell].inputs():
                if input_pin in pins:
                    entry["pins"][input_pin] = ref(pins[input_pin])
            order.append(entry)
        return ["new", net_ids[net]]

    refs = {target: ref(net) for target, net in targets.items()}
    return refs, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist the layout was built from")
    parser.add_argument("--patched", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="RTL of a hardened block, for its pin directions")
    parser.add_argument("--scan-master", required=True, help="scan flop that a new DFFHQNx1 becomes")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--seed", default="progress")
    args = parser.parse_args()

    try:
        cells = scan_shift.read_liberty(scan_shift.KIT)
        macros = scan_shift.read_macro_pins(scan_shift.KIT, [])
        for path in args.block:
            macros.update(block_pins(path))
        base = Design(args.base, args.top, cells, macros)
        patched = Design(args.patched, args.top, cells, macros)
        base_keys = keys_of(base)
        patched_keys = keys_of(patched)
        base_names = {key: name for name, key in base_keys.items()}
        patched_names = {key: name for name, key in patched_keys.items()}

        gone = sorted(set(base_names) - set(patched_names))
        if gone:
            raise Failure(f"registers of the base netlist missing from the patched one: {gone[:10]}")
        new = sorted(set(patched_names) - set(base_names))
        for key in new:
            if key.startswith("unnamed:"):
                raise Failure(f"a new register has no name ({patched_names[key]}), so equivalence can't pair it")

        leaves = all_leaves(base, base_keys) | all_leaves(patched, patched_keys)
        values = leaf_values(leaves, args.seed)
        base_sim = Simulator(base, base_keys, values)
        patched_sim = Simulator(patched, patched_keys, values)

        changed = []
        reasons = Counter()
        new_names = {patched_names[key] for key in new}
        for key in sorted(set(base_names) & set(patched_names)):
            base_d = base.registers[base_names[key]][1].get("D")
            patched_d = patched.registers[patched_names[key]][1].get("D")
            if base_sim.evaluate(base_d) != patched_sim.evaluate(patched_d):
                changed.append(key)
                reasons["simulation"] += 1
            elif reaches(patched, patched_sim, patched_d, new_names):
                changed.append(key)
                reasons["cone"] += 1
        outputs_changed = [port for port in patched.net.outputs
                           if port in base.net.outputs and base_sim.evaluate(port) != patched_sim.evaluate(port)]
        if outputs_changed:
            raise Failure(f"outputs whose logic after their registers changed: {outputs_changed[:10]}")

        targets = {key: patched.registers[patched_names[key]][1]["D"] for key in changed + new}
        refs, gates = copy_cones(patched, patched_keys, targets, base_names)

        new_registers = []
        for key in new:
            name = patched_names[key]
            cell, pins = patched.registers[name]
            if not cell.startswith("DFFHQNx1_"):
                raise Failure(f"new register {name} is a {cell}, which has no scan flop here")
            new_registers.append({"name": name, "master": args.scan_master, "d": refs[key],
                                  "clock": patched.resolve(pins["CLK"])})
        patch = {
            "base": args.base,
            "patched": args.patched,
            "changed": [{"name": base_names[key], "d": refs[key]} for key in changed],
            "new_registers": new_registers,
            "gates": gates,
            "figures": {
                "patterns": PATTERNS,
                "registers_compared": len(set(base_names) & set(patched_names)),
                "registers_changed": len(changed),
                "changed_by_simulation": reasons["simulation"],
                "changed_by_cone": reasons["cone"],
                "registers_new": len(new),
                "gates_copied": len(gates),
                "patched_cells": len(patched.net.insts),
                "base_cells": len(base.net.insts),
            },
        }
    except (Failure, netlist.ParseError, scan_shift.Failure) as error:
        print(f"cones: FAIL {error}")
        return 1

    Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    figures = patch["figures"]
    print(f"cones: {figures['registers_compared']} registers compared on {PATTERNS} patterns, "
          f"{figures['registers_changed']} changed ({figures['changed_by_simulation']} by simulation, "
          f"{figures['changed_by_cone']} by a cone that meets a new register), {figures['registers_new']} new")
    for entry in patch["changed"]:
        print(f"cones: changed {entry['name']}")
    print(f"cones: {figures['gates_copied']} gates copied; "
          f"synthesis {figures['base_cells']} -> {figures['patched_cells']} cells")
    print("cones: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
