#!/usr/bin/env python3
"""Registers and outputs whose logic differs between two synthesized netlists."""

import argparse
import random
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}


def read_functions(liberty):
    """Boolean function of each output pin of each cell, as Liberty gives it."""
    functions = {}
    cell = None
    pin = None
    for line in Path(liberty).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions[cell][pin] = match.group(1)
    return functions


def read_netlist(path):
    """Cells of the top module: name, kind and pin connections."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (kind, pins)
    if not cells:
        sys.exit(f"changed registers: no cells in {path}")
    return cells


def is_register(kind):
    return "__df" in kind or "__sdf" in kind or "__edf" in kind or "__dl" in kind


class Netlist:
    def __init__(self, path, functions):
        self.path = path
        self.cells = read_netlist(path)
        self.functions = functions
        self.driver = {}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.values = {}

    def leaf(self, net):
        """Name of what drives a net that is not evaluated: a port, a register or a macro."""
        if net not in self.driver:
            return net.lstrip("\\")
        name, pin = self.driver[net]
        return f"{name}/{pin}"

    def value(self, net, leaves):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return leaves.mask
        source = self.driver.get(net)
        kind = self.cells[source[0]][0] if source else None
        if source is None or is_register(kind) or kind not in self.functions:
            result = leaves.get(self.leaf(net))
        else:
            name, pin = source
            pins = self.cells[name][1]
            expression = self.functions[kind].get(pin)
            if expression is None:
                sys.exit(f"changed registers: no function for {kind}/{pin} in the Liberty file")
            inputs = {p: self.value(n, leaves) for p, n in pins.items() if p not in OUTPUT_PINS and p not in SUPPLY_PINS}
            result = evaluate(expression, inputs, leaves.mask)
        self.values[net] = result
        return result


def evaluate(expression, inputs, mask):
    """Value of a Liberty function over bit-parallel inputs."""
    # A tie cell's constant holds in every vector
    if expression.strip() in ("0", "1"):
        return mask if expression.strip() == "1" else 0
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    text = text.replace("!", "~").replace("+", "|").replace("*", "&")
    try:
        return eval(text, {}, {"v": inputs}) & mask
    except (KeyError, SyntaxError) as fault:
        sys.exit(f"changed registers: cannot evaluate '{expression}': {fault}")


class Leaves:
    """Random values of the leaves, the same for a name in both netlists."""

    def __init__(self, count, seed, biases):
        self.count = count
        self.mask = (1 << count) - 1
        self.seed = seed
        self.biases = biases
        self.values = {}

    def get(self, name):
        if name not in self.values:
            chance = 0.5
            for pattern, bias in self.biases:
                if re.fullmatch(pattern, name):
                    chance = bias
                    break
            generator = random.Random(f"{self.seed}:{name}")
            value = 0
            for bit in range(self.count):
                if generator.random() < chance:
                    value |= 1 << bit
            self.values[name] = value
        return self.values[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist before the change")
    parser.add_argument("--new", required=True, help="synthesized netlist after the change")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--scope", required=True, help="prefix of the registers to compare")
    parser.add_argument("--outputs", nargs="*", default=[], help="output ports to compare")
    parser.add_argument("--bias", nargs="*", default=[], help="PATTERN=CHANCE of a leaf being 1")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    biases = []
    for entry in args.bias:
        pattern, chance = entry.rsplit("=", 1)
        biases.append((pattern, float(chance)))
    old = Netlist(args.old, functions)
    new = Netlist(args.new, functions)
    leaves = Leaves(args.vectors, args.seed, biases)

    # Registers of the scope in each netlist, matched by name
    def registers(netlist):
        return {name: pins for name, (kind, pins) in netlist.cells.items()
                if name.startswith(args.scope) and is_register(kind)}

    old_registers = registers(old)
    new_registers = registers(new)
    if not old_registers or not new_registers:
        sys.exit(f"changed registers: no register under {args.scope} in one of the netlists")
    only_old = sorted(set(old_registers) - set(new_registers))
    only_new = sorted(set(new_registers) - set(old_registers))
    print(f"changed registers: {len(old_registers)} registers under {args.scope} before, {len(new_registers)} after")
    for name in only_old:
        print(f"changed registers: removed {name}")
    for name in only_new:
        print(f"changed registers: added {name}")

    # Compare each register's next state and each output on the same leaves
    changed = 0
    points = [(name, old_registers[name]["D"], new_registers[name]["D"]) for name in sorted(old_registers)
              if name in new_registers]
    points += [(port, port, port) for port in args.outputs]
    for name, old_net, new_net in points:
        before = old.value(old_net, leaves)
        after = new.value(new_net, leaves)
        differ = bin(before ^ after).count("1")
        if differ:
            changed += 1
            print(f"changed registers: {name} differs in {differ} of {args.vectors} vectors")
    print(f"changed registers: {changed} of {len(points)} registers and outputs differ, "
          f"{len(points) - changed} are alike on {args.vectors} vectors")
    if changed == 0 and not only_old and not only_new:
        print("changed registers: no difference was seen")


if __name__ == "__main__":
    main()
