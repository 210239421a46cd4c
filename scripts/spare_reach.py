#!/usr/bin/env python3
"""Reach of the free spare cells."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

from check_floorplan import SPARE_TIE, parse_used_spares

REACH_UM = 150.0
READ_DATA = re.compile(r"^u_control\.u_slave\.ahb_hrdata\[(\d+)\]")
READ_DATA_BITS = 32
READ_DATA_NEEDS = {"mux2": 15, "nand2": 10, "nor2": 10, "inv": 10, "strong buffer": 3}
UNIT_SHARE_PERCENT = 1
# REVISION patch ties, each within reach of its bit's read data register
PATCH_TIE = re.compile(r"^u_control\.u_slave\.g_patch\[(\d+)\]\.u_tie$")
PATCH_BITS = 8
TIE_REACH_UM = 50.0
TIE_OUTPUTS = {"HI": "high", "LO": "low"}
REVISION_DEFINE = re.compile(r"^[ \t]*`define[ \t]+HENC_REVISION_VALUE\b(.*)$", re.M)
REVISION_LITERAL = re.compile(r"(?:(\d+)[ \t]*)?'([hdbo])[ \t]*([0-9a-f_]+)|(\d[\d_]*)", re.I)
LITERAL_BASES = {"h": 16, "d": 10, "b": 2, "o": 8}
CELL_PREFIX = "sky130_fd_sc_hd__"
STRONG_BUFFERS = ("buf_8", "buf_12", "buf_16")
NOT_UNIT_CELLS = ("fill_", "decap_", "tapvpwrvgnd_", "diode_")
NOT_UNIT_CLASSES = {"BLOCK", "SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}
HORIZONTAL = ("N", "S", "FN", "FS")
PLAN_COLUMNS = ["cell", "cluster", "unit", "master"]


def stop(message):
    print(f"spare-reach: FAIL ({message})")
    sys.exit(1)


def say(message):
    print(f"spare-reach: {message}", flush=True)


def kind_of(master):
    base = master.removeprefix(CELL_PREFIX)
    if base in STRONG_BUFFERS:
        return "strong buffer"
    return re.sub(r"_\d+$", "", base)


def is_register(master):
    # Clock gates (sdlclkp, dlclkp) and delay cells (dlygate) are not registers
    base = master.removeprefix(CELL_PREFIX)
    return bool(re.search(r"df|^dl[xr]", base))


def read_lef(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            stop(f"LEF {path} is missing")
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            cell_class = re.search(r"^\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body, re.M)
            if not size or not cell_class:
                stop(f"macro {name} of {path} has no SIZE or CLASS")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin_body)
                use = use.group(1) if use else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else None, use)
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))),
                            "class": cell_class.group(1).split(), "pins": pins}
    return macros


def read_layout(path):
    if not Path(path).is_file():
        stop(f"DEF {path} is missing")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        stop(f"no UNITS line in {path}")
    units = int(units.group(1))

    def section(name):
        head = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
        end = text.find(f"\nEND {name}\n", head.end()) if head else -1
        if end < 0:
            stop(f"no {name} section in {path}")
        entries = [entry.strip() for entry in text[head.end():end].split(";") if entry.strip()]
        unparsed = [entry for entry in entries if not entry.startswith("- ")]
        if unparsed:
            stop(f"{name} of {path} has an entry that does not parse: {unparsed[0][:80]}")
        if len(entries) != int(head.group(1)):
            stop(f"{name} of {path} holds {len(entries)} entries, its head says {head.group(1)}")
        return entries

    # Names lose their escapes, so that they read as in the netlist
    components = {}
    for entry in section("COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place and re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\b", entry):
            stop(f"placement of {words[1]} does not parse: {entry[:120]}")
        components[words[1].replace("\\", "")] = {
            "master": words[2],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    ports = {}
    for entry in section("PINS"):
        name = entry.split()[1].replace("\\", "")
        net = re.search(r"\+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        ports[name] = {"net": net.group(1).replace("\\", "") if net else None,
                       "direction": direction.group(1) if direction else None}
    nets = {}
    terminal = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for entry in section("NETS"):
        # Connections come before the first option; a routed net's wires follow
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        words = head.split(maxsplit=2)
        if len(words) < 2:
            stop(f"net entry does not parse: {entry[:80]}")
        rest = words[2] if len(words) > 2 else ""
        if terminal.sub("", rest).strip():
            stop(f"connections of net {words[1]} do not parse: {rest[:120]}")
        nets[words[1].replace("\\", "")] = [(comp.replace("\\", ""), pin) for comp, pin in terminal.findall(rest)]
    return components, ports, nets


def centre(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] not in HORIZONTAL:
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def as_um(length):
    if isinstance(length, str):
        return length
    return "none" if length == math.inf else f"{length:.1f}"


def with_unit(length):
    return "none" if length == math.inf else f"{length:.1f} um"


def percent(part, whole):
    # Round down, so that a share just under the target never reads as 1.00
    return f"{math.floor(10000 * part / whole) / 100:.2f}"


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest(point, spares):
    """Distance to the nearest spare of a list, that spare, and the count within reach."""
    best = (math.inf, "")
    count = 0
    for spare in spares:
        length = distance(point, spare["point"])
        count += length <= REACH_UM
        best = min(best, (length, spare["cell"]))
    return best[0], best[1], count


def read_revision(path):
    """Expected REVISION value of a bench's define file."""
    if not Path(path).is_file():
        stop(f"REVISION file {path} is missing")
    defines = REVISION_DEFINE.findall(Path(path).read_text())
    if len(defines) != 1:
        stop(f"{path} defines HENC_REVISION_VALUE {len(defines)} times, not once")
    text = re.sub(r"//.*$", "", defines[0]).strip()
    literal = REVISION_LITERAL.fullmatch(text)
    if not literal:
        stop(f"HENC_REVISION_VALUE of {path} does not parse: '{text}'")
    size, base, digits, plain = literal.groups()
    try:
        value = int(digits.replace("_", ""), LITERAL_BASES[base.lower()]) if base else int(plain.replace("_", ""))
    except ValueError:
        stop(f"HENC_REVISION_VALUE of {path} does not parse: '{text}'")
    width = int(size) if size else 32
    if width > 32 or value >= 1 << width:
        stop(f"HENC_REVISION_VALUE of {path} is wider than its size or 32 bits: '{text}'")
    return value


def read_units(place_script):
    if not Path(place_script).is_file():
        stop(f"{place_script} is missing")
    text = Path(place_script).read_text()
    call = re.search(r"^place_spare_clusters\s+(\{.*?\}|\$\w+)", text, re.S | re.M)
    if not call:
        stop(f"no call of place_spare_clusters in {place_script}")

    # Take a list given by name from the last setting before the call
    units = call.group(1)
    if units.startswith("$"):
        settings = re.findall(rf"^set\s+{units[1:]}\s+(\{{.*?\}})", text[:call.start()], re.S | re.M)
        if not settings:
            stop(f"{units} of the call of place_spare_clusters is not set in {place_script}")
        units = settings[-1]
    units = units[1:-1].replace("\\\n", " ").split()
    if not units:
        stop(f"the call of place_spare_clusters in {place_script} names no unit")
    return units


def fan_in_registers(start, port, components, ports, nets, net_of, macros):
    """Registers in the fan-in of a net through combinational cells, and the other sources that end it."""
    found, sources, queue, seen = set(), set(), [start], set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        drivers = []
        from_port = False
        for comp, pin in nets[net]:
            if comp == "PIN":
                if ports.get(pin, {}).get("direction") == "INPUT":
                    sources.add(f"port {pin}")
                    from_port = True
                continue
            if comp not in components:
                stop(f"net {net} names {comp}, which is not a component")
            master = components[comp]["master"]
            if pin not in macros[master]["pins"]:
                stop(f"net {net} names pin {pin} of {master}, which its LEF lacks")
            direction, _ = macros[master]["pins"][pin]
            if direction not in ("INPUT", "OUTPUT"):
                stop(f"pin {pin} of {master} has direction {direction}")
            if direction == "OUTPUT":
                drivers.append(comp)
        if not drivers and not from_port:
            stop(f"net {net} in the fan-in of {port} has no driver")
        for comp in drivers:
            master = components[comp]["master"]
            if "BLOCK" in macros[master]["class"]:
                sources.add(f"memory {comp}")
            elif is_register(master):
                found.add(comp)
            else:
                # Follow every input but the clock pins
                for pin, (direction, use) in macros[master]["pins"].items():
                    if direction == "INPUT" and use != "CLOCK" and pin in net_of.get(comp, {}):
                        queue.append(net_of[comp][pin])
    return found, sources


def assign(gates, spares):
    """Give as many gates as can a distinct spare within reach, at the least total distance."""
    reach = {gate["gate"]: {spare["cell"]: distance(gate["point"], spare["point"]) for spare in spares
                            if distance(gate["point"], spare["point"]) <= REACH_UM} for gate in gates}
    holder = {}

    # Find the shortest path from each gate in turn to a free spare, moving
    # the gates that hold the spares on the way
    for gate in gates:
        cost = {cell: (length, None) for cell, length in reach[gate["gate"]].items()}
        changed = True
        while changed:
            changed = False
            for cell, (length, _) in list(cost.items()):
                if cell not in holder:
                    continue
                other = holder[cell]
                for next_cell, next_length in reach[other].items():
                    total = length - reach[other][cell] + next_length
                    if total < cost.get(next_cell, (math.inf, None))[0] - 1e-9:
                        cost[next_cell] = (total, cell)
                        changed = True
        free = [(length, cell) for cell, (length, _) in cost.items() if cell not in holder]
        if not free:
            continue
        # Shift each gate on the path one spare along, then seat the new gate
        cell = min(free)[1]
        while cell is not None:
            previous = cost[cell][1]
            holder[cell] = holder[previous] if previous is not None else gate["gate"]
            cell = previous
    return {gate: (cell, reach[gate][cell]) for cell, gate in holder.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="spare cell plan of the placement stage")
    parser.add_argument("--used-spares", help="table of the spares that an ECO wired into the design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--place-script", default="flow/place.tcl")
    parser.add_argument("--replay", default="flow/patch_replay_1_2_1.tsv")
    parser.add_argument("--revision", required=True, help="define file of the expected REVISION value")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rows = []
    misses = []

    # Read the expected REVISION value
    revision = read_revision(args.revision)
    patch = revision & (1 << PATCH_BITS) - 1
    say(f"expected REVISION 0x{revision:08X} from {args.revision}, patch field 0x{patch:02X}")

    # Read the views and the layout
    say(f"reading {' '.join(args.lef)}")
    macros = read_lef(args.lef)
    say(f"reading {args.def_file}")
    components, ports, nets = read_layout(args.def_file)
    say(f"{len(components)} components, {len(ports)} ports, {len(nets)} nets; "
        f"distances are Manhattan, between cell centres, in um")
    unknown = sorted({part["master"] for part in components.values() if part["master"] not in macros})
    if unknown:
        stop(f"{len(unknown)} masters not in the LEF, {unknown[:3]}")
    net_of = {}
    for net, terminals in nets.items():
        for comp, pin in terminals:
            net_of.setdefault(comp, {})[pin] = net

    # Read the plan and check it against the layout
    if not Path(args.spares).is_file():
        stop(f"spare plan {args.spares} is missing")
    # Columns after the first four (such as a cluster's anchor) are not read
    with open(args.spares) as handle:
        plan = list(csv.DictReader(handle, delimiter="\t"))
    if not plan or list(plan[0])[:4] != PLAN_COLUMNS \
            or any(None in row or None in row.values() or not all(row[column] for column in PLAN_COLUMNS)
                   for row in plan):
        stop(f"spare plan {args.spares} does not parse")
    planned = {row["cell"]: row for row in plan}
    if len(planned) != len(plan):
        stop(f"spare plan {args.spares} lists a cell twice")
    absent = sorted(name for name in planned if name not in components)
    if absent:
        stop(f"{len(absent)} planned spares not in the layout, {absent[:3]}")
    changed = sorted(name for name, row in planned.items() if components[name]["master"] != row["master"])
    if changed:
        stop(f"{len(changed)} planned spares with another master in the layout, {changed[:3]}")
    unplaced = sorted(name for name in planned if components[name]["x"] is None)
    if unplaced:
        stop(f"{len(unplaced)} planned spares not placed, {unplaced[:3]}")
    unplanned = sorted(name for name in components if name.startswith("spare_") and name not in planned)
    if unplanned:
        stop(f"{len(unplanned)} spare cells of the layout not in the plan, {unplanned[:3]}")
    say(f"{len(plan)} spares in {args.spares}" + "".join(f", column {column} not read" for column in list(plan[0])[4:]))

    # Take the used spares out
    used = {}
    if args.used_spares:
        used, faults = parse_used_spares(Path(args.used_spares), planned, components)
        if used is None or faults:
            stop(f"table of used spares: {faults[0]}")
        say(f"{len(used)} used spares in {args.used_spares}")
    else:
        say("no table of used spares, every spare is free unless it drives a net")
    used_spares = []
    for name in sorted(used, key=lambda cell: (used[cell]["cluster"], kind_of(used[cell]["master"]), cell)):
        spare = {"cell": name, "kind": kind_of(used[name]["master"]), "cluster": used[name]["cluster"],
                 "unit": planned[name]["unit"], "function": used[name]["function"],
                 "point": centre(components[name], macros)}
        used_spares.append(spare)
        say(f"used {name} ({spare['kind']} of {spare['cluster']}): {spare['function']}")
    free = []
    for name, row in planned.items():
        master = components[name]["master"]
        if name in used or master == SPARE_TIE:
            continue
        outputs = [pin for pin, (direction, _) in macros[master]["pins"].items() if direction == "OUTPUT"]
        loads = [comp for pin in outputs for comp, _ in nets.get(net_of.get(name, {}).get(pin), []) if comp != name]
        if loads:
            stop(f"{name} drives {loads[0]}, but is not in the table of used spares")
        free.append({"cell": name, "kind": kind_of(master), "cluster": row["cluster"], "unit": row["unit"],
                     "point": centre(components[name], macros)})
    by_kind = {}
    for spare in free:
        by_kind.setdefault(spare["kind"], []).append(spare)
    say(f"{len(free)} free spare gates: " + ", ".join(f"{len(cells)} {kind}" for kind, cells in sorted(by_kind.items())))
    used_by_kind = {}
    for spare in used_spares:
        used_by_kind.setdefault(spare["kind"], []).append(spare)

    # Find the read data registers
    registers = {}
    for name, part in components.items():
        match = READ_DATA.match(name)
        if match and is_register(part["master"]):
            if part["x"] is None:
                stop(f"read data register {name} is not placed")
            registers.setdefault(int(match.group(1)), []).append(name)
    if sorted(registers) != list(range(READ_DATA_BITS)) or any(len(names) != 1 for names in registers.values()):
        stop(f"{sum(len(names) for names in registers.values())} read data registers found on bits "
             f"{sorted(registers)}, not one on each of bits 0 to {READ_DATA_BITS - 1}")
    registers = {bit: names[0] for bit, names in registers.items()}
    say(f"{len(registers)} read data registers, {registers[0]} to {registers[READ_DATA_BITS - 1]}")

    # Spares of each kind left and used near each read data register
    read_worst = {}
    for _, register in sorted(registers.items()):
        point = centre(components[register], macros)
        for kind, need in READ_DATA_NEEDS.items():
            length, cell, count = nearest(point, by_kind.get(kind, []))
            used_count = nearest(point, used_by_kind.get(kind, []))[2]
            ok = count >= need
            rows.append(["read data", register, "", kind, cell, length, count, used_count, need, ok])
            worst = read_worst.setdefault(kind, {"distance": (-1, ""), "count": (math.inf, "", 0), "short": 0})
            worst["distance"] = max(worst["distance"], (length, register))
            worst["count"] = min(worst["count"], (count, register, used_count))
            worst["short"] += not ok
    for kind, worst in read_worst.items():
        say(f"read data {kind}: nearest at most {with_unit(worst['distance'][0])} ({worst['distance'][1]}), "
            f"at least {worst['count'][0]} left and {worst['count'][2]} used within {REACH_UM:.0f} um "
            f"({worst['count'][1]}), need {READ_DATA_NEEDS[kind]} left, {worst['short']} registers short")
        if worst["short"]:
            misses.append(f"{worst['short']} read data registers short of {kind}")

    # Trace the registers behind each output port
    say("tracing the output ports back to their registers")
    cones = {}
    for port, info in sorted(ports.items()):
        if info["direction"] != "OUTPUT":
            continue
        if info["net"] not in nets:
            stop(f"output port {port} has no net in NETS")
        found, sources = fan_in_registers(info["net"], port, components, ports, nets, net_of, macros)
        cones[port] = found
        if not found:
            say(f"output port {port} has no register in its fan-in ({', '.join(sorted(sources)) or 'a tie'})")
    port_registers = {}
    for port, found in cones.items():
        for register in found:
            port_registers.setdefault(register, set()).add(port)
    if not port_registers:
        stop("no register found behind the output ports")
    reach_of = {}
    for register, served in sorted(port_registers.items()):
        if components[register]["x"] is None:
            stop(f"register {register} is not placed")
        length, cell, count = nearest(centre(components[register], macros), free)
        reach_of[register] = (length, cell)
        groups = sorted({re.sub(r"\[\d+\]$", "", port) for port in served})
        rows.append(["port", register, " ".join(groups), "gate", cell, length, count, "", 1, length <= REACH_UM])
    say(f"{len(port_registers)} registers drive the {len(cones)} output ports")
    port_groups = {}
    for port, found in cones.items():
        group = port_groups.setdefault(re.sub(r"\[\d+\]$", "", port), {"ports": 0, "registers": set()})
        group["ports"] += 1
        group["registers"] |= found
    for group, entry in sorted(port_groups.items()):
        if not entry["registers"]:
            say(f"ports {group}: no register")
            continue
        worst = max(entry["registers"], key=lambda register: reach_of[register][0])
        out = sum(reach_of[register][0] > REACH_UM for register in entry["registers"])
        entry["worst"] = (worst, *reach_of[worst], out)
        say(f"ports {group}: {entry['ports']} ports, {len(entry['registers'])} registers, worst {worst} "
            f"{with_unit(reach_of[worst][0])} to {reach_of[worst][1]}, {out} beyond {REACH_UM:.0f} um")
    far = sum(reach_of[register][0] > REACH_UM for register in port_registers)
    if far:
        misses.append(f"{far} port registers beyond {REACH_UM:.0f} um")

    # Share of free spare gates in each unit
    units = read_units(args.place_script)
    say(f"units of {args.place_script}: {' '.join(units)}")
    strays = sorted({row["unit"] for row in plan} - set(units))
    if strays:
        stop(f"plan units {strays} are not in the call of place_spare_clusters")
    cells = dict.fromkeys(units, 0)
    for name, part in components.items():
        master = part["master"]
        if name in planned or NOT_UNIT_CLASSES & set(macros[master]["class"]) \
                or master.removeprefix(CELL_PREFIX).startswith(NOT_UNIT_CELLS):
            continue
        # A cell counts with the first unit whose prefix matches, as in the placement
        for unit in units:
            if name.startswith(unit + "."):
                cells[unit] += 1
                break

    # Count a used spare as a cell of its cluster's unit, since it now
    # carries that unit's logic
    spare_gates = dict.fromkeys(units, 0)
    used_gates = dict.fromkeys(units, 0)
    for spare in free:
        spare_gates[spare["unit"]] += 1
    for spare in used_spares:
        cells[spare["unit"]] += 1
        used_gates[spare["unit"]] += spare["kind"] != kind_of(SPARE_TIE)
    short_units = 0
    for unit in units:
        if not cells[unit]:
            stop(f"unit {unit} has no cells in the layout")
        ok = spare_gates[unit] * 100 >= UNIT_SHARE_PERCENT * cells[unit]
        short_units += not ok
        share = f"{percent(spare_gates[unit], cells[unit])} % of {cells[unit]} cells"
        rows.append(["unit", unit, share, "gate", "", "", spare_gates[unit], used_gates[unit],
                     math.ceil(UNIT_SHARE_PERCENT * cells[unit] / 100), ok])
        say(f"unit {unit}: {spare_gates[unit]} free spare gates, {share}"
            + (f", {used_gates[unit]} spare gates used" if used_gates[unit] else "") + ("" if ok else ", SHORT"))
    if short_units:
        misses.append(f"{short_units} units under {UNIT_SHARE_PERCENT} %")

    # Replay release 1.2.1's patch on this layout
    if not Path(args.replay).is_file():
        stop(f"replay table {args.replay} is missing")
    lines = [line for line in Path(args.replay).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["gate", "kind", "register"]:
        stop(f"replay table {args.replay} lacks its header gate, kind, register")
    replay = []
    for line in lines[1:]:
        fields = line.split("\t")
        bit = re.fullmatch(r"u_control\.u_slave\.ahb_hrdata\[(\d+)\]", fields[-1])
        if len(fields) != 3 or not bit or int(bit.group(1)) not in registers:
            stop(f"replay table line does not name a gate, kind and read data register: {line}")
        register = registers[int(bit.group(1))]
        replay.append({"gate": fields[0], "kind": fields[1], "register": register,
                       "point": centre(components[register], macros)})
    if len({gate["gate"] for gate in replay}) != len(replay):
        stop(f"replay table {args.replay} names a gate twice")
    say(f"replaying {len(replay)} gates of {args.replay}, each on a distinct free spare of its kind "
        f"within {REACH_UM:.0f} um (least total distance)")
    taken = {}
    for kind in sorted({gate["kind"] for gate in replay}):
        taken.update(assign([gate for gate in replay if gate["kind"] == kind], by_kind.get(kind, [])))
    cluster_of = {spare["cell"]: spare["cluster"] for spare in free}
    for gate in replay:
        cell, length = taken.get(gate["gate"], ("", ""))
        rows.append(["replay", gate["gate"], gate["register"], gate["kind"], cell, length, "", "", "", bool(cell)])
        where = f"{cell} ({cluster_of[cell]}) at {length:.1f} um" if cell else f"no free {gate['kind']} within reach"
        say(f"replay {gate['gate']:24} {gate['kind']:6} at {gate['register']:34} {where}")
    unplaced_gates = [gate for gate in replay if gate["gate"] not in taken]
    if unplaced_gates:
        lacking = {}
        for gate in unplaced_gates:
            lacking[gate["kind"]] = lacking.get(gate["kind"], 0) + 1
        say("replay lacks " + ", ".join(f"{count} {kind}" for kind, count in sorted(lacking.items())))
        misses.append(f"{len(unplaced_gates)} replay gates without a spare")

    # REVISION patch ties, each beside the read data register of its bit,
    # with the output of the expected bit value in use and the other free
    ties = {}
    for name in components:
        match = PATCH_TIE.match(name)
        if match:
            ties[int(match.group(1))] = name
    tie_lengths = []
    tie_misses = {"place": 0, "output": 0}
    for bit in range(PATCH_BITS):
        value = patch >> bit & 1
        in_use, spare_pin = ("HI", "LO") if value else ("LO", "HI")
        expects = f"{registers[bit]}, bit {value} from the {TIE_OUTPUTS[in_use]} output"
        name = ties.get(bit)
        if name is None:
            rows.append(["patch tie", f"bit {bit}", expects, "", "", "", "", "", "", False])
            misses.append(f"no patch tie of bit {bit}")
            tie_misses["place"] += 1
            tie_misses["output"] += 1
            continue
        part = components[name]
        place_faults = []
        if part["master"] != SPARE_TIE or part["x"] is None:
            place_faults.append(f"{part['master']}, placed {part['x'] is not None}")
            length = ""
        else:
            length = distance(centre(part, macros), centre(components[registers[bit]], macros))
            tie_lengths.append(length)
            if length > TIE_REACH_UM:
                place_faults.append(f"{length:.1f} um from its register")
        loads = {pin: [comp for comp, _ in nets.get(net_of.get(name, {}).get(pin), []) if comp != name]
                 for pin in TIE_OUTPUTS}
        output_faults = []
        for pin, label in TIE_OUTPUTS.items():
            if pin == spare_pin and loads[pin]:
                output_faults.append(f"{label} output drives {loads[pin][0]}")
            elif pin == in_use and not loads[pin]:
                output_faults.append(f"{label} output drives nothing")
        faults = place_faults + output_faults
        tie_misses["place"] += bool(place_faults)
        tie_misses["output"] += bool(output_faults)
        rows.append(["patch tie", name, expects, "conb", "", length, len(loads[in_use]), "", "", not faults])
        say(f"patch tie {name} at {with_unit(length) if length != '' else 'no place'} from {registers[bit]}, "
            f"bit {value}: {TIE_OUTPUTS[in_use]} output in use to {len(loads[in_use])} pins, "
            f"{TIE_OUTPUTS[spare_pin]} output free to {len(loads[spare_pin])}"
            + (f": {', '.join(faults)}" if faults else ""))
        if faults:
            misses.append(f"patch tie of bit {bit}: {', '.join(faults)}")
    extra_ties = sorted(bit for bit in ties if bit >= PATCH_BITS)
    if extra_ties:
        misses.append(f"patch ties on bits {extra_ties} beyond the patch field")

    # Add the used spares
    for spare in used_spares:
        rows.append(["used spare", spare["cell"], spare["function"], spare["kind"], "", "", "", "", "", "used"])

    # Write the report
    with open(args.out, "w") as out:
        out.write("check\tsubject\tdetail\tkind\tspare\tdistance_um\tcount\tused\tneed\tresult\n")
        for check, subject, detail, kind, cell, length, count, used_count, need, ok in rows:
            result = ok if isinstance(ok, str) else "pass" if ok else "MISS"
            out.write(f"{check}\t{subject}\t{detail}\t{kind}\t{cell}\t{as_um(length)}\t{count}\t{used_count}\t"
                      f"{need}\t{result}\n")
    say(f"report written to {args.out}")

    # Print the summary
    summary = []
    for kind, worst in read_worst.items():
        count, register, used_count = worst["count"]
        summary.append((f"read data, {kind} within {REACH_UM:.0f} um",
                        f"{count} left, {used_count} used (need {READ_DATA_NEEDS[kind]})", register, worst["short"]))
        summary.append((f"read data, nearest {kind}", with_unit(worst["distance"][0]), worst["distance"][1], ""))
    for group, entry in sorted(port_groups.items()):
        if "worst" in entry:
            register, length, _, out = entry["worst"]
            summary.append((f"ports {group}, nearest gate", with_unit(length), register, out))
    for unit in units:
        summary.append((f"unit {unit}, free gates", f"{percent(spare_gates[unit], cells[unit])} %",
                        f"{spare_gates[unit]} of {cells[unit]} cells"
                        + (f", {used_gates[unit]} gates used" if used_gates[unit] else ""),
                        int(spare_gates[unit] * 100 < UNIT_SHARE_PERCENT * cells[unit])))
    lengths = [length for _, length in taken.values()]
    summary.append(("replay of release 1.2.1, gates placed", f"{len(taken)} of {len(replay)}",
                    f"longest {with_unit(max(lengths))}" if lengths else "", len(replay) - len(taken)))
    summary.append(("REVISION patch ties beside their registers", f"{PATCH_BITS - tie_misses['place']} of {PATCH_BITS}",
                    f"farthest {with_unit(max(tie_lengths))}" if tie_lengths else "", tie_misses["place"]))
    outputs = {label: [str(bit) for bit in range(PATCH_BITS) if (patch >> bit & 1) == (pin == "HI")]
               for pin, label in TIE_OUTPUTS.items()}
    summary.append((f"REVISION patch 0x{patch:02X} on the ties", f"{PATCH_BITS - tie_misses['output']} of {PATCH_BITS}",
                    ", ".join(f"{label} output on bits {' '.join(bits)}" for label, bits in outputs.items() if bits),
                    tie_misses["output"]))
    used_ties = sum(spare["kind"] == kind_of(SPARE_TIE) for spare in used_spares)
    summary.append(("spares used", f"{len(used_spares) - used_ties} gates, {used_ties} ties",
                    args.used_spares or "no table", ""))
    for spare in used_spares:
        summary.append((f"  {spare['cell']}", spare["kind"], spare["function"], ""))
    widths = [max(len(str(line[column])) for line in summary) for column in range(3)]
    print()
    print(f"  {'target':{widths[0]}}  {'worst':>{widths[1]}}  {'at':{widths[2]}}  misses")
    for target, worst, where, count in summary:
        print(f"  {target:{widths[0]}}  {worst:>{widths[1]}}  {where:{widths[2]}}  {count}")
    print()

    if misses:
        stop(", ".join(misses))
    print("spare-reach: PASS")


if __name__ == "__main__":
    main()
