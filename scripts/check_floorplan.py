#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design."""

import argparse
import csv
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

ORIENT = {"R0": "N", "MX": "FS", "MY": "FN"}
SIDE_PORTS = {
    "west": ["clk", "rst_n", "lit_*"],
    "east": ["out_*"],
    "south": ["hclk", "hresetn", "ahb_*", "scan_*", "test_mode"],
}
BUFFERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__bufbuf_",
           "sky130_fd_sc_hd__dlygate", "sky130_fd_sc_hd__dlymetal", "sky130_fd_sc_hd__dlybuf")
INVERTERS = ("sky130_fd_sc_hd__inv_", "sky130_fd_sc_hd__clkinv_", "sky130_fd_sc_hd__bufinv_")


class Checks:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"check: {'pass' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"check: no {name} section in {path}")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    components = {}
    for entry in section("COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for entry in section("PINS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[words[1]] = {
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "layers": layers, "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    for entry in section("NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return die, components, pins, nets


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow-scripts", nargs="+", required=True)
    parser.add_argument("--pdn", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    settings = tomllib.loads(Path(args.settings).read_text())
    limits = tomllib.loads(Path(args.limits).read_text())
    print(f"check: reading {args.def_file}")
    die, components, pins, nets = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    checks = Checks()

    # Outline from the scan netlist's area at the starting utilization
    outline = settings["outline"]
    width, height = die[2] - die[0], die[3] - die[1]
    target = plan["macro_area_um2"] + plan["cell_area_um2"] / outline["utilization"]
    checks.item(abs(width * height / target - 1) < 0.01, "outline area",
                f"{width * height:.0f} um2 against {target:.0f} um2 at {outline['utilization']:.0%} of the scan netlist")
    if "frozen_die_um" in outline:
        frozen = outline["frozen_die_um"]
        checks.item(abs(width - frozen[0]) < 0.005 and abs(height - frozen[1]) < 0.005, "frozen outline",
                    f"{width:.2f} x {height:.2f} um against {frozen[0]:.2f} x {frozen[1]:.2f} um")
    checks.item(abs(width / height / outline["aspect"] - 1) < 0.01, "aspect",
                f"{width / height:.3f} against {outline['aspect']}")
    start = (plan["cell_area_um2"] + plan["macro_area_um2"]) / (width * height)
    print(f"check: utilization at the floorplan {start:.1%} with the macros, "
          f"{plan['cell_area_um2'] / (width * height - plan['macro_area_um2']):.1%} of the free area")

    # Macros where the plan puts them, turned only by R0, MX or MY
    macros = {name: c for name, c in components.items() if c["master"] in sizes and sizes[c["master"]][0] > 100}
    checks.item(len(macros) == len(plan["macros"]), "macro count", f"{len(macros)} placed, {len(plan['macros'])} planned")
    for entry in plan["macros"]:
        placed = macros.get(entry["instance"])
        if placed is None:
            checks.item(False, f"macro {entry['instance']}", "missing")
            continue
        ok = (placed["status"] == "FIXED" and placed["orient"] == ORIENT[entry["orient"]]
              and abs(placed["x"] - entry["x"]) < 1.0 and abs(placed["y"] - entry["y"]) < 1.0)
        checks.item(ok, f"macro {entry['instance']}",
                    f"{placed['status']} {placed['orient']} at ({placed['x']:.2f}, {placed['y']:.2f}), "
                    f"planned {ORIENT[entry['orient']]} at ({entry['x']:.2f}, {entry['y']:.2f})")
    boxes = {name: box_of(c, sizes) for name, c in macros.items()}
    inside = all(b[0] >= die[0] and b[1] >= die[1] and b[2] <= die[2] and b[3] <= die[3] for b in boxes.values())
    checks.item(inside, "macros inside the die", f"{len(boxes)} macros")

    # Keep-outs: the halo round each macro and the empty north strip
    halo = plan["halo_um"]
    north_top = max(b[3] for b in boxes.values())
    in_halo = []
    in_strip = []
    for name, c in components.items():
        if name in macros or c["x"] is None or c["master"] not in sizes:
            continue
        x1, y1, x2, y2 = box_of(c, sizes)
        for box in boxes.values():
            if x1 < box[2] + halo - 0.01 and box[0] - halo + 0.01 < x2 and y1 < box[3] + halo - 0.01 and box[1] - halo + 0.01 < y2:
                in_halo.append(name)
                break
        if y2 > north_top + 0.01:
            in_strip.append(name)
    checks.item(not in_halo, "macro halos", f"{len(in_halo)} cells within {halo} um of a macro {in_halo[:3]}")
    checks.item(not in_strip, "north strip", f"{len(in_strip)} cells above the north row {in_strip[:3]}")
    for entry in plan["blockages"]:
        if entry["kind"] != "soft":
            continue
        x1, y1, x2, y2 = entry["box"]
        found = [n for n, c in components.items() if n not in macros and c["x"] is not None
                 and x1 <= c["x"] < x2 and y1 <= c["y"] < y2]
        logic = [n for n in found if not components[n]["master"].startswith(BUFFERS + ("sky130_fd_sc_hd__tap",))]
        print(f"check: soft blockage {entry['reason']}: {len(found)} cells, {len(logic)} of them not buffers")

    # Pin sides
    edge_of = {"west": lambda p: abs(p["x"] - die[0]) < 1.0, "east": lambda p: abs(p["x"] - die[2]) < 1.0,
               "south": lambda p: abs(p["y"] - die[1]) < 1.0, "north": lambda p: abs(p["y"] - die[3]) < 1.0}
    signal_pins = {name: p for name, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    placed_on = {}
    for side, patterns in SIDE_PORTS.items():
        for name, pin in signal_pins.items():
            base = name.split("[")[0]
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                placed_on[name] = side
    unplanned = sorted(set(signal_pins) - set(placed_on))
    checks.item(not unplanned, "pins with a side", f"{len(unplanned)} without {unplanned[:3]}")
    wrong = [name for name, side in placed_on.items() if pins[name]["x"] is None or not edge_of[side](pins[name])]
    checks.item(not wrong, "pin sides", f"{len(placed_on)} pins, {len(wrong)} off their edge {wrong[:3]}")

    # Routing layers: signals on met1 to met4, supply straps on met4 and met5
    top = limits["routing"]["top_layer"]
    supply_top = limits["routing"]["top_supply_layer"]
    high = [name for name, p in signal_pins.items() if any(layer not in ("met1", "met2", "met3", "met4") for layer in p["layers"])]
    checks.item(not high, "pin layers", f"{len(high)} signal pins above {top}")
    for script in args.flow_scripts:
        text = Path(script).read_text()
        for low, high_layer in re.findall(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", text):
            checks.item(high_layer == top, f"signal layers in {script}", f"{low} to {high_layer}, limit {top}")
    grid = Path(args.pdn).read_text()
    straps = sorted(set(re.findall(r"add_pdn_stripe\b[^\n]*-layer\s+(\w+)", grid)))
    supply = [name for name, p in pins.items() if p["use"] in ("POWER", "GROUND")]
    supply_layers = sorted({layer for name in supply for layer in pins[name]["layers"]})
    checks.item(straps == ["met1", "met4", "met5"], "supply layers", f"rails and straps on {', '.join(straps)}")
    checks.item(supply_layers == [supply_top], "supply pins", f"on {', '.join(supply_layers)}, limit {supply_top}")

    # Scan chains: trace each from scan_in to scan_out through the nets
    drivers = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            if comp == "PIN" and pin.startswith("scan_in") or comp != "PIN" and pin in ("Q", "X", "Y", "GCLK"):
                drivers[net] = (comp, pin)
    net_of = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            net_of[(comp, pin)] = net

    def source_of(net):
        # Walk back from a scan input through buffers and inverter pairs to a
        # flop or a port; an odd count of inverters breaks the chain.
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            comp, pin = driver
            if comp == "PIN" or pin == "Q":
                return None if inverted else driver
            master = components.get(comp, {}).get("master", "")
            if master.startswith(INVERTERS):
                inverted = not inverted
            elif not master.startswith(BUFFERS):
                return None
            net = net_of.get((comp, "A"))
        return None

    successor = {}
    for flop in (n for n, c in components.items() if re.match(r"sky130_fd_sc_hd__s(e)?df", c["master"])):
        source = source_of(net_of.get((flop, "SCD")))
        if source is not None:
            successor.setdefault(source[0] if source[0] != "PIN" else source[1], []).append(flop)
    ends = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            if comp == "PIN" and pin.startswith("scan_out"):
                source = source_of(net)
                if source is not None:
                    ends[source[0]] = pin

    def clock_of(flop):
        # Walk back from a clock pin through buffers and clock gates to a port.
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for comp, pin in nets.get(net, []) if comp == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if driver is None:
                return None
            comp, pin = driver
            master = components.get(comp, {}).get("master", "")
            if pin == "GCLK":
                net = net_of.get((comp, "CLK"))
            elif master.startswith(BUFFERS):
                net = net_of.get((comp, "A"))
            else:
                return None
        return None

    with open(args.chains) as handle:
        planned = list(csv.DictReader(handle, delimiter="\t"))
    scan_flops = {name for name, c in components.items() if re.match(r"sky130_fd_sc_hd__s(e)?df", c["master"])}
    visited = set()
    lengths = {}
    mixed = []
    first_stage = settings.get("scan", {}).get("first_stages", "*stage1*")
    for row in planned:
        chain = int(row["chain"])
        current = f"scan_in[{chain}]"
        length = 0
        last = None
        ended = False
        while length <= len(scan_flops):
            following = successor.get(current, [])
            if not following:
                ended = ends.get(current) == f"scan_out[{chain}]"
                break
            if len(following) != 1 or following[0] in visited:
                break
            current = following[0]
            visited.add(current)
            if clock_of(current) != row["clock"]:
                mixed.append((chain, current))
            last = current
            length += 1
        lengths[chain] = (row["clock"], length)
        ok = ended and length == int(row["length"])
        checks.item(ok, f"chain {chain}", f"{length} flops on {row['clock']} traced from scan_in to "
                    f"{'scan_out' if ended else 'a break'}, {row['length']} stitched")
        if last is not None:
            clean = last.replace("\\", "")
            checks.item(not fnmatch.fnmatchcase(clean, first_stage), f"chain {chain} end", f"{clean}")
    checks.item(not mixed, "one clock a chain", f"{len(mixed)} flops on another clock than their chain's {mixed[:2]}")
    counts = {}
    for chain, (clock, length) in lengths.items():
        counts.setdefault(clock, []).append(length)
    checks.item(sorted(counts) == ["clk", "hclk"] and len(counts.get("clk", [])) == 8 and len(counts.get("hclk", [])) == 1,
                "chain clocks", f"{ {clock: len(v) for clock, v in counts.items()} }")
    if counts.get("clk"):
        checks.item(max(counts["clk"]) - min(counts["clk"]) <= 1, "chain balance",
                    f"clk chains of {min(counts['clk'])} to {max(counts['clk'])} flops")
    checks.item(visited == scan_flops, "every scan flop on a chain",
                f"{len(visited)} of {len(scan_flops)}")

    print(f"check: {'PASS' if not checks.failed else 'FAIL'}, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
