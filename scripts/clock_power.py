#!/usr/bin/env python3
"""Clock tree power by kind."""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ESTIMATE_HEADER = HEADER + ["wire_pf", "pins_pf", "registers", "gates", "buffers", "srams", "others"]
TOLERANCE = 0.001
CELL_PREFIX = "sky130_fd_sc_hd__"
REGISTER = re.compile(r"__(s?e?df|dlx|dlrt|dlrb)")
TRUNK = re.compile(r"^clkbuf_\d+(_\d+_\d+)?_h?clk$")

ROWS = [
    "original clock gates",
    "gate copies",
    "SRAM port gates",
    "SRAM pin buffers",
    "SRAM clock relays",
    "relay drive buffers and repeaters",
    "clock pin buffers",
    "tree root and trunk",
    "tree fan-out buffers",
    "tree leaf buffers",
    "splits of root and trunk",
    "splits of fan-out buffers",
    "splits of leaf buffers",
    "other",
]


class Fault(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Fault(f"{path}: no such file")
    return path


def short(cell):
    return cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else cell


def read_groups(path):
    groups = {}
    clocks = {}
    finished = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
                if fields[2] in groups:
                    raise Fault(f"{path}:{number}: {fields[2]} listed twice")
                groups[fields[2]] = fields[1]
            elif len(fields) == 4 and fields[0] == "CLOCK":
                clocks[fields[1]] = (float(fields[2]), int(fields[3]))
            elif fields == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise Fault(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not finished:
        raise Fault(f"{path}: the report did not finish")
    return groups, clocks


def read_instances(path):
    instances = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Fault(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Fault(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                internal, switching, leakage, total = (float(text) for text in fields[2:])
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Fault(f"{path}:{number}: a power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                raise Fault(f"{path}:{number}: {fields[0]} total is not the sum of its parts")
            if fields[0] in instances:
                raise Fault(f"{path}:{number}: {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    return instances


def read_report(path):
    with open(need(path)) as handle:
        report = json.load(handle)
    try:
        return float(report["figures"]["clock_power_mw"])
    except (KeyError, TypeError, ValueError):
        raise Fault(f"{path}: no figure clock_power_mw") from None


# Sort a clock group instance into its kind
def kind_of(name, cell, sram_scopes):
    if name in ("clk_pin_buffer", "hclk_pin_buffer"):
        return "clock pin buffers"
    if re.search(r"\.u_macro_clk\d+_buffer$", name):
        return "SRAM pin buffers"
    if re.search(r"\.u_macro_clk\d+_buffer_relay$", name):
        return "SRAM clock relays"
    if re.search(r"\.u_macro_clk\d+_buffer_relay_(drive|repeat\d+)$", name):
        return "relay drive buffers and repeaters"
    if "sdlclkp" in cell:
        if re.search(r"(_copy\d+|_split\d+(_\d+)?)$", name):
            return "gate copies"
        port = re.match(r"(.*?)(\.g_read)?\.u_gate\d+\.u_cell$", name)
        if port and port.group(1) in sram_scopes:
            return "SRAM port gates"
        return "original clock gates"
    if name.startswith("clkbuf_"):
        base, split = re.subn(r"_split\d+", "", name)
        if base.startswith("clkbuf_leaf_"):
            level = "leaf"
        elif "__f_" in base:
            level = "fan-out"
        elif TRUNK.match(base):
            level = "trunk"
        else:
            return "other"
        if split:
            return {"leaf": "splits of leaf buffers", "fan-out": "splits of fan-out buffers",
                    "trunk": "splits of root and trunk"}[level]
        return {"leaf": "tree leaf buffers", "fan-out": "tree fan-out buffers",
                "trunk": "tree root and trunk"}[level]
    return "other"


def row_name(kind, cell):
    if kind in ("original clock gates", "gate copies"):
        return f"{kind}, {short(cell)}"
    return kind


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read each net's total capacitance and its pins from a SPEF
def read_spef(path):
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("*C_UNIT"):
                fields = text.split()
                units = {"PF": 1.0, "FF": 1e-3}
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise Fault(f"{path}:{number}: unparsed line: {text}")
                scale = float(fields[1]) * units[fields[2].upper()]
                continue
            if text == "*NAME_MAP":
                section = "names"
                continue
            if text == "*PORTS":
                section = "ports"
                continue
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) != 3 or scale is None:
                    raise Fault(f"{path}:{number}: unparsed line: {text}")
                net = {"wire": float(fields[2]) * scale, "pins": [], "driver": None}
                nets[unescape(names.get(fields[1], fields[1]))] = net
                section = "net"
                continue
            if text == "*CONN":
                section = "conn"
                continue
            if text in ("*CAP", "*RES"):
                section = "values"
                continue
            if text == "*END":
                section = None
                net = None
                continue
            if section == "names":
                fields = text.split(maxsplit=1)
                if len(fields) != 2 or not re.fullmatch(r"\*\d+", fields[0]):
                    raise Fault(f"{path}:{number}: unparsed line: {text}")
                names[fields[0]] = fields[1]
            elif section == "conn":
                fields = text.split()
                if fields[0] == "*P" and len(fields) >= 3:
                    net["pins"].append((None, unescape(names.get(fields[1], fields[1])), fields[2], None))
                    if fields[2] == "I":
                        net["driver"] = (None, fields[1])
                    continue
                if fields[0] != "*I" or len(fields) < 3 or ":" not in fields[1]:
                    raise Fault(f"{path}:{number}: unparsed line: {text}")
                instance, pin = fields[1].rsplit(":", 1)
                instance = unescape(names.get(instance, instance))
                cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                net["pins"].append((instance, pin, fields[2], cell))
                if fields[2] == "O":
                    net["driver"] = (instance, pin)
    if not nets:
        raise Fault(f"{path}: no nets")
    return nets


# Read every cell pin's capacitance in pF from Liberty files
# The power analysis loads a net with the larger of a pin's rise and fall
# capacitance, so that is the one kept.
def read_liberty(paths):
    capacitance = {}
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(?<![\w])(?:rise_|fall_)?capacitance\s*:\s*([-\d.eE+]+)"
                       r"|capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*\"?(\w+)\"?\s*\)")
    for path in paths:
        scale = None
        stack = []
        count = 0
        with open(need(path)) as handle:
            for line in handle:
                for match in token.finditer(line):
                    group, name, value, unit, unit_name = match.groups()
                    if group:
                        stack.append((group, name.strip().strip('"')))
                    elif match.group(0) == "}":
                        if not stack:
                            raise Fault(f"{path}: unbalanced braces")
                        stack.pop()
                    elif unit:
                        units = {"pf": 1.0, "ff": 1e-3}
                        if unit_name.lower() not in units:
                            raise Fault(f"{path}: unknown capacitance unit {unit_name}")
                        scale = float(unit) * units[unit_name.lower()]
                    elif len(stack) >= 2 and stack[-1][0] in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
                        cells = [item[1] for item in stack if item[0] == "cell"]
                        if not cells or scale is None:
                            raise Fault(f"{path}: a pin capacitance outside a cell or before the unit")
                        key = (cells[0], stack[-1][1])
                        if key not in capacitance:
                            count += 1
                        capacitance[key] = max(capacitance.get(key, 0.0), float(value) * scale)
        if stack:
            raise Fault(f"{path}: unbalanced braces")
        if count == 0:
            raise Fault(f"{path}: no pin capacitance")
        print(f"clock power: {count} pin capacitances from {path}")
    return capacitance


def pin_capacitance(capacitance, cell, pin):
    for key in ((cell, pin), (cell, re.sub(r"\[\d+\]$", "", pin))):
        if key in capacitance:
            return capacitance[key]
    raise Fault(f"no Liberty capacitance for {cell}/{pin}")


def load_kind(cell):
    if "clkp" in cell:
        return "gate"
    if REGISTER.search(cell):
        return "register"
    if "sram" in cell:
        return "SRAM"
    if "__diode" in cell:
        return "diode"
    if re.search(r"__(clkbuf|clkdlybuf4s\d+|buf)_", cell):
        return "buffer"
    return "other"


# Take each clock group instance's power, and with a SPEF its wire, pins
# and loads, from a sign-off folder
def read_signoff(folder, spef, liberty):
    power = folder / "power"
    print(f"clock power: reading {power / 'clocks.log'}")
    groups, clocks = read_groups(power / "clocks.log")
    print(f"clock power: reading {power / 'instances.tsv'}")
    instances = read_instances(power / "instances.tsv")
    reported = read_report(folder / "report.json")
    members = sorted(name for name, group in groups.items() if group == "clock")
    missing = [name for name in members if name not in instances]
    if missing:
        raise Fault(f"{len(missing)} clock group instances without power, first {missing[:5]}")
    print(f"clock power: {len(members)} clock group instances, "
          + ", ".join(f"{clock} {1e-6 / period:.1f} MHz" for clock, (period, _) in sorted(clocks.items())))
    records = {}
    for name in members:
        cell, internal, switching, leakage, total = instances[name]
        records[name] = {"cell": cell, "power": (internal, switching, leakage, total), "wire": None, "pins": None,
                         "loads": None}
    if spef is None:
        return records, reported

    capacitance = read_liberty(liberty)
    print(f"clock power: reading {spef}")
    nets = read_spef(spef)
    for net_name, net in nets.items():
        if not net["driver"] or net["driver"][0] not in records:
            continue
        record = records[net["driver"][0]]
        if record["loads"] is not None:
            raise Fault(f"{net['driver'][0]} drives more than one net")
        record["wire"] = net["wire"]
        record["pins"] = 0.0
        record["loads"] = Counter()
        record["load_pins"] = Counter()
        for instance, pin, direction, cell in net["pins"]:
            if instance is None or direction == "O":
                continue
            if cell is None:
                raise Fault(f"{net_name}: no cell given for {instance}")
            load = pin_capacitance(capacitance, cell, pin)
            record["pins"] += load
            record["loads"][load_kind(cell)] += 1
            record["load_pins"][load_kind(cell)] += load
    # A cell whose output net has no load has no net in the SPEF
    loose = [name for name, record in records.items() if record["loads"] is None]
    if len(loose) == len(records):
        raise Fault(f"{spef}: no net driven by a clock group instance")
    for name in loose:
        records[name].update(wire=0.0, pins=0.0, loads=Counter(), load_pins=Counter())
    return records, reported


# Take each clock cell's power, wire, pins and loads from the table of the
# clock tree stage's estimate
def read_estimate(path):
    header = ESTIMATE_HEADER
    records = {}
    print(f"clock power: reading {path}")
    with open(need(path)) as handle:
        fields = handle.readline().rstrip("\n").split("\t")
        if fields != header:
            raise Fault(f"{path}: header {fields} is not {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                values = [float(text) for text in fields[2:8]]
                counts = [int(text) for text in fields[8:]]
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
            if not all(math.isfinite(value) for value in values):
                raise Fault(f"{path}:{number}: a value that is not a number")
            if fields[0] in records:
                raise Fault(f"{path}:{number}: {fields[0]} listed twice")
            records[fields[0]] = {"cell": fields[1], "power": tuple(values[:4]), "wire": values[4],
                                  "pins": values[5],
                                  "loads": Counter(dict(zip(("register", "gate", "buffer", "SRAM", "other"), counts)))}
    if not records:
        raise Fault(f"{path}: no clock cells")
    print(f"clock power: {len(records)} clock cells")
    return records


# Add up each kind
def split(records):
    sram_scopes = {re.sub(r"\.u_macro_clk\d+_buffer.*$", "", name) for name in records if ".u_macro_clk" in name}
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    kinds = {}
    for name, record in records.items():
        kind = kind_of(name, record["cell"], sram_scopes)
        kinds[name] = kind
        row = totals[row_name(kind, record["cell"])]
        row[0] += 1
        for index, value in enumerate(record["power"]):
            row[1 + index] += value
        if record["wire"] is not None:
            wire, pins = record["wire"], record["pins"]
            row[5] += wire
            row[6] += pins
            if wire + pins > 0:
                row[7] += record["power"][1] * wire / (wire + pins)
    return totals, kinds


def ordered(rows):
    order = []
    for kind in ROWS:
        order += sorted(row for row in rows if row == kind or row.startswith(kind + ","))
    return order


def print_split(totals, title, reference=None):
    order = ordered(set(totals) | set(reference or {}))
    grand = sum(row[4] for row in totals.values())
    wires = any(row[5] or row[6] for row in totals.values())
    width = max(len(row) for row in order + ["total"])
    head = (f"{'kind':{width}} {'count':>6} {'internal mW':>11} {'switching mW':>12} {'leakage uW':>10} "
            f"{'total mW':>9} {'share':>6}")
    if wires:
        head += f" {'wire pF':>8} {'pins pF':>8} {'wire mW':>8} {'wire':>5}"
    if reference is not None:
        head += f" {'sign-off mW':>11} {'ratio':>6}"
    print()
    print(title)
    print(head)
    print("-" * len(head))

    def line(label, row, known):
        text = (f"{label:{width}} {row[0]:6d} {row[1] * 1e3:11.3f} {row[2] * 1e3:12.3f} {row[3] * 1e6:10.3f} "
                f"{row[4] * 1e3:9.3f} {100 * row[4] / grand:5.1f}%")
        if wires:
            share = 100 * row[7] / row[2] if row[2] > 0 else 0.0
            text += f" {row[5]:8.3f} {row[6]:8.3f} {row[7] * 1e3:8.3f} {share:4.0f}%"
        if reference is not None:
            ratio = f"{row[4] / known[4]:6.3f}" if known and known[4] > 0 else f"{'-':>6}"
            text += f" {known[4] * 1e3 if known else 0.0:11.3f} {ratio}"
        print(text)

    empty = [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for label in order:
        line(label, totals.get(label, empty), (reference or {}).get(label, empty))
    print("-" * len(head))
    summed = [sum(row[index] for row in totals.values()) for index in range(8)]
    known = [sum(row[index] for row in reference.values()) for index in range(8)] if reference else None
    line("total", summed, known)
    print()
    return grand


# List the cells of each kind with their mean power
def print_cells(records, kinds):
    cells = defaultdict(lambda: defaultdict(list))
    for name, record in records.items():
        cells[row_name(kinds[name], record["cell"])][short(record["cell"])].append(record["power"][3])
    print("cells of each kind (count, mean uW)")
    for label in ordered(cells):
        mix = sorted(cells[label].items(), key=lambda item: -len(item[1]))
        print(f"  {label}: " + ", ".join(f"{cell} {len(powers)} ({1e6 * sum(powers) / len(powers):.1f})"
                                         for cell, powers in mix))
    print()


def spread(values):
    if not values:
        return "-"
    return f"{min(values)}, {sum(values) / len(values):.2f}, {max(values)}"


# Count the sinks of the trees
def print_sinks(records, kinds, registers_per_gate):
    tree_loads = Counter()
    tree_switching = Counter()
    sram_pins = 0
    behind = {"original clock gates": [], "gate copies": []}
    families = defaultdict(lambda: [0, 0])
    for name, record in records.items():
        kind = kinds[name]
        loads = record["loads"]
        if kind in behind:
            behind[kind].append(loads["register"])
            family = families[re.sub(r"(_copy\d+)?(_split\d+(_\d+)?)*$", "", name)]
            family[0] += 1
            family[1] += loads["register"]
        elif kind in ("SRAM port gates", "SRAM pin buffers"):
            sram_pins += loads["SRAM"]
        else:
            tree_loads.update(loads)
            load = record["wire"] + record["pins"]
            if "load_pins" in record and load > 0:
                switching = record["power"][1]
                tree_switching["wire"] += switching * record["wire"] / load
                for kind_of_load, pins in record["load_pins"].items():
                    tree_switching[kind_of_load] += switching * pins / load
    loose = [name for name, record in records.items() if sum(record["loads"].values()) == 0]
    loose_power = sum(records[name]["power"][3] for name in loose)
    needed = sum(max(1, math.ceil(registers / registers_per_gate)) for _, registers in families.values())
    cells = sum(cells for cells, _ in families.values())
    print("clock tree sinks")
    print(f"  registers directly on tree nets: {tree_loads['register']}")
    print(f"  clock gates and gate copies on tree nets: {tree_loads['gate']}")
    print(f"  SRAM clock pins behind their port gates: {sram_pins}, on tree nets: {tree_loads['SRAM']}")
    print(f"  tree cells on tree nets: {tree_loads['buffer']}, other loads: {tree_loads['other']}")
    print(f"  clock cells that drive no load: {len(loose)}, {loose_power * 1e3:.3f} mW")
    if tree_switching:
        labels = (("wire", "wire"), ("gate", "gate and copy clock pins"), ("register", "register clock pins"),
                  ("buffer", "tree cell inputs"), ("SRAM", "SRAM clock pins"), ("diode", "diodes"), ("other", "other"))
        print("  switching on tree nets by load (mW): " + ", ".join(
            f"{label} {tree_switching[key] * 1e3:.3f}" for key, label in labels
            if key in ("wire", "gate", "register", "buffer") or tree_switching[key]))
    for kind, counts in behind.items():
        print(f"  registers behind each of the {len(counts)} {kind} (min, mean, max): {spread(counts)}")
        tally = Counter(counts)
        print("    by registers behind them: " + ", ".join(f"{count}: {tally[count]}" for count in sorted(tally)))
    print(f"  gates with their copies: {len(families)} gates in {cells} cells, where {needed} cells "
          f"of {registers_per_gate} registers would do ({cells - needed} more)")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, nargs="?", help="sign-off folder of the design")
    parser.add_argument("--spef", type=Path, help="parasitics of the power corner, for the wire share and sinks")
    parser.add_argument("--liberty", type=Path, nargs="+", help="Liberty views of the cells and macros at that corner")
    parser.add_argument("--estimate", type=Path, help="table of the clock tree stage's estimate, in place of a folder")
    parser.add_argument("--reference", type=Path, help="sign-off folder to set beside the estimate")
    parser.add_argument("--registers", type=int, default=8, help="registers that one gate may drive")
    args = parser.parse_args()
    if (args.spef is None) != (args.liberty is None):
        raise Fault("--spef and --liberty go together")
    if (args.folder is None) == (args.estimate is None):
        raise Fault("give a sign-off folder or --estimate")

    if args.estimate:
        records = read_estimate(args.estimate)
        totals, kinds = split(records)
        reference = None
        if args.reference:
            signoff, reported = read_signoff(args.reference, None, None)
            reference, _ = split(signoff)
            only_here = len(set(records) - set(signoff))
            only_there = len(set(signoff) - set(records))
            print(f"clock power: {only_here} cells only in the estimate, {only_there} only in the sign-off")
        grand = print_split(totals, "ESTIMATE of the clock group's power at tt_025C_1v80 on placement wires, "
                            "tree nets at two toggles a period, gates at their enable activity",
                            reference)
        others = sorted(name for name, kind in kinds.items() if kind == "other")
        if others:
            print(f"clock power: {len(others)} cells of no known kind: {', '.join(others[:20])}")
        print_cells(records, kinds)
        print_sinks(records, kinds, args.registers)
        print(f"clock power: ESTIMATE total {grand * 1e3:.3f} mW")
        if args.reference:
            print(f"clock power: sign-off {reported:.3f} mW, estimate over sign-off {grand * 1e3 / reported:.4f}")
        return

    records, reported = read_signoff(args.folder, args.spef, args.liberty)
    totals, kinds = split(records)
    grand = print_split(totals, f"clock group's power in {args.folder}")
    others = sorted(name for name, kind in kinds.items() if kind == "other")
    if others:
        print(f"clock power: {len(others)} instances of no known kind: {', '.join(others[:20])}")
    print_cells(records, kinds)
    if args.spef:
        print_sinks(records, kinds, args.registers)
    print(f"clock power: total {grand * 1e3:.3f} mW, report clock_power_mw {reported:.3f} mW")
    if abs(grand * 1e3 - reported) > TOLERANCE * abs(reported):
        raise Fault(f"the split adds up to {grand * 1e3:.4f} mW, not {reported:.4f} mW within {TOLERANCE:.1%}")
    print("clock power: the split adds up to the report within 0.1%")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, ValueError) as error:
        print(f"clock power: FAIL, {error}")
        sys.exit(1)
