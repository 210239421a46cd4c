#!/usr/bin/env python3
"""Wiring demand against tracks at the crowded places"""

import argparse
import collections
import json
import math
import sys

# sky130hd routing layers: pitch in um and direction
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
HORIZONTAL = {"met1": True, "met2": False, "met3": True, "met4": False}
GCELL_UM = 6.9
DBU = 1000.0
MOUTH_UM = 60.0
SRAM_UM = {"R0": (479.78, 397.5), "MX": (479.78, 397.5), "MY": (479.78, 397.5),
           "R180": (479.78, 397.5), "R90": (397.5, 479.78), "R270": (397.5, 479.78),
           "MXR90": (397.5, 479.78), "MYR90": (397.5, 479.78)}


def overlap(low_a, high_a, low_b, high_b):
    return max(0.0, min(high_a, high_b) - max(low_a, low_b))


def unit_of(name):
    """Name the unit of a hierarchical instance, two levels deep, three in the builder"""
    parts = name.replace("\\", "").split(".")
    depth = 3 if parts[:2] == ["u_engine", "u_builder"] else 2
    return ".".join(parts[:depth]) if len(parts) > depth else ".".join(parts[:-1]) or "top"


def kind_of(net, sig_type, driver, driver_cell):
    if sig_type == "CLOCK" or net.startswith("clknet") or "dlclkp" in driver_cell:
        return "clock"
    if driver.startswith("port:"):
        return "data"
    if "." not in driver and not driver.startswith("remap"):
        return "repair buffers"
    return "data"


def read_guides(path):
    nets = []
    supply = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "N" and len(fields) == 9:
            guides = []
            for text in fields[8].split(" "):
                layer, *corners = text.split(",")
                guides.append((layer, *[int(value) / DBU for value in corners]))
            nets.append({"name": fields[1], "sig": fields[2], "driver": fields[3],
                         "cell": fields[4], "sink": fields[7], "guides": guides})
        elif fields[0] == "P" and len(fields) == 6:
            supply.append((fields[1], *[int(value) / DBU for value in fields[2:]]))
        else:
            sys.exit(f"demand account: line {number} of {path} not understood")
    if not nets:
        sys.exit(f"demand account: no global routes in {path}")
    return nets, supply


def macro_boxes(plan):
    boxes = []
    for macro in plan["macros"]:
        width, height = SRAM_UM[macro["orient"]]
        boxes.append((macro["x"], macro["y"], macro["x"] + width, macro["y"] + height))
    return boxes


def places_of_plan(plan):
    """The centre strip between the rows, the mouth of every gap, the die"""
    north = min(m["y"] for m in plan["macros"] if m["row"] == "north")
    south = max(m["y"] + SRAM_UM[m["orient"]][1] for m in plan["macros"] if m["row"] == "south")
    width = plan["die"][2]
    places = {"centre strip": [0.0, south, width, north]}
    for entry in plan["rowless"]:
        reason = entry["reason"]
        if ", gap " not in reason or "margin" in reason:
            continue
        x0, _, x1, _ = entry["box"]
        edge = north if reason.startswith("north") else south
        places[f"mouth of {reason}"] = [x0, edge - MOUTH_UM, x1, edge + MOUTH_UM]
    places["die"] = list(plan["die"])
    return places


def account(name, box, nets, supply, macros, adjust):
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    covered = sum(overlap(x0, x1, m[0], m[2]) * overlap(y0, y1, m[1], m[3]) for m in macros)
    demand = collections.Counter()
    by_unit = collections.Counter()
    by_kind = collections.Counter()
    crossing = 0

    # Add up each net's wire inside the box, layer by layer
    # A guide spans the gcells at both ends of its wire, so one gcell is taken
    # off its length. Guides of one gcell are pin and via access.
    for net in nets:
        used = 0.0
        for layer, gx0, gy0, gx1, gy1 in net["guides"]:
            if layer not in PITCH:
                continue
            inside_x, inside_y = overlap(x0, x1, gx0, gx1), overlap(y0, y1, gy0, gy1)
            if inside_x <= 0 or inside_y <= 0:
                continue
            extent = (gx1 - gx0) if HORIZONTAL[layer] else (gy1 - gy0)
            if extent <= GCELL_UM + 0.01:
                continue
            length = (inside_x if HORIZONTAL[layer] else inside_y) * (extent - GCELL_UM) / extent
            demand[layer] += length
            used += length
        if used:
            crossing += 1
            owner = net["driver"] if "." in net["driver"] else net["sink"]
            by_unit["ports" if owner.startswith("port:") else unit_of(owner) if owner != "-" else "top"] += used
            by_kind[kind_of(net["name"], net["sig"], net["driver"], net["cell"])] += used

    # Offer the tracks clear of macros and supply straps, less the router's reserve
    rows = []
    total_supply = total_demand = 0.0
    for layer, pitch in PITCH.items():
        across, along = (height, width) if HORIZONTAL[layer] else (width, height)
        offered = across / pitch * along - covered / pitch
        for strap_layer, sx0, sy0, sx1, sy1 in supply:
            if strap_layer != layer:
                continue
            inside_x, inside_y = overlap(x0, x1, sx0, sx1), overlap(y0, y1, sy0, sy1)
            if inside_x > 0 and inside_y > 0:
                strap_across, strap_along = (inside_y, inside_x) if HORIZONTAL[layer] else (inside_x, inside_y)
                offered -= math.ceil((strap_across + pitch) / pitch) * strap_along
        offered = max(0.0, offered * (1 - adjust[layer]))
        rows.append((layer, offered, demand[layer]))
        total_supply += offered
        total_demand += demand[layer]
    return {"name": name, "box": box, "clear_um2": width * height - covered, "nets": crossing,
            "layers": rows, "supply": total_supply, "demand": total_demand,
            "units": by_unit, "kinds": by_kind}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides", help="global routes written by flow/guides.tcl")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan")
    parser.add_argument("--places", default="plan",
                        help="JSON of named boxes in um, or 'plan' for the strip, the gap mouths and the die")
    parser.add_argument("--adjust", default="met1=0.5,met2=0.2,met3=0.2,met4=0.2",
                        help="share of each layer's tracks that global routing holds back")
    parser.add_argument("--out", help="JSON summary")
    args = parser.parse_args()

    adjust = {}
    for item in args.adjust.split(","):
        layer, value = item.split("=")
        adjust[layer] = float(value)
    nets, supply = read_guides(args.guides)
    plan = json.load(open(args.plan))
    macros = macro_boxes(plan)
    places = places_of_plan(plan) if args.places == "plan" else json.load(open(args.places))
    print(f"demand account: {len(nets)} routed nets, {len(supply)} supply wires, {len(places)} places")

    results = []
    for name, box in places.items():
        result = account(name, box, nets, supply, macros, adjust)
        results.append(result)
        print(f"\n{name}: ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um, "
              f"{result['clear_um2']:,.0f} um2 clear of macros, {result['nets']} nets")
        print("  layer   tracks offered (mm)   wire (mm)   share")
        for layer, offered, used in result["layers"]:
            share = f"{used / offered:6.0%}" if offered else "   n/a"
            print(f"  {layer}   {offered / 1e3:18.1f}   {used / 1e3:9.1f}   {share}")
        print(f"  all    {result['supply'] / 1e3:18.1f}   {result['demand'] / 1e3:9.1f}   "
              f"{result['demand'] / result['supply']:6.0%}")
        print("  by unit: " + ", ".join(f"{unit} {value / result['demand']:.0%}"
                                      for unit, value in result["units"].most_common(6)))
        print("  by kind: " + ", ".join(f"{kind} {value / result['demand']:.0%}"
                                      for kind, value in result["kinds"].most_common()))
    if args.out:
        json.dump([{**r, "units": dict(r["units"]), "kinds": dict(r["kinds"])} for r in results],
                  open(args.out, "w"), indent=1)


if __name__ == "__main__":
    main()
