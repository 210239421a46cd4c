#!/usr/bin/env python3
"""Spacing to nets with a non-default rule."""

import argparse
import math
import re
import sys
import time
from pathlib import Path

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}
GRID_UM = 5.0

# Via orientations as a map of a via's own coordinates
TURN = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def turn_rect(rect, orient):
    x1, y1 = TURN[orient](rect[0], rect[1])
    x2, y2 = TURN[orient](rect[2], rect[3])
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def read_tech(path, units):
    """Routing layers with their default widths, and the fixed vias, in DEF units."""
    text = Path(path).read_text()
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if not width:
                raise Unreadable(f"routing layer {name} has no width in {path}")
            widths[name] = round(float(width.group(1)) * units)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", text, re.S | re.M):
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer in widths:
                rects.append((layer, *(round(float(v) * units) for v in words[1:5])))
        vias[name] = rects
    if not widths or not vias:
        raise Unreadable(f"no routing layers or vias in {path}")
    return widths, vias


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def_vias(text, widths):
    """Vias of the DEF's own VIAS section, as rectangles on routing layers."""
    vias = {}
    body = section(text, "VIAS")
    if body is None:
        return vias
    for entry in body.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"via entry {' '.join(words[:4])}")
        name = words[1]
        options = " ".join(words[2:])
        rects = []
        if "VIARULE" in options:
            def numbers(key, count):
                match = re.search(rf"\+ {key}" + r"\s+(-?\d+)" * count, options)
                return [int(v) for v in match.groups()] if match else None
            cut = numbers("CUTSIZE", 2)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", options)
            spacing = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            if not (cut and layers and spacing and enclosure):
                raise Unreadable(f"via {name} lacks a cut size, layers, spacing or enclosure")
            rows, columns = numbers("ROWCOL", 2) or [1, 1]
            origin = numbers("ORIGIN", 2) or [0, 0]
            offset = numbers("OFFSET", 4) or [0, 0, 0, 0]
            array_x = columns * cut[0] + (columns - 1) * spacing[0]
            array_y = rows * cut[1] + (rows - 1) * spacing[1]
            bottom, _, top = layers.groups()
            for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                cx, cy = origin[0] + ox, origin[1] + oy
                rects.append((layer, cx - array_x // 2 - ex, cy - array_y // 2 - ey,
                              cx + array_x - array_x // 2 + ex, cy + array_y - array_y // 2 + ey))
            if array_x % 2 or array_y % 2:
                raise Unreadable(f"via {name} has a cut array of odd size")
        else:
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", options):
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            if "POLYGON" in options or not rects:
                raise Unreadable(f"via {name} is not made of rectangles")
        vias[name] = [rect for rect in rects if rect[0] in widths]
    return vias


def read_rules(text):
    """Width and spacing of each non-default rule by layer."""
    rules = {}
    body = section(text, "NONDEFAULTRULES")
    if body is None:
        return rules
    for entry in body.split(";"):
        parts = entry.split("+")
        head = parts[0].split()
        if not head:
            continue
        if head[0] != "-" or len(head) != 2:
            raise Unreadable(f"rule entry {' '.join(head[:4])}")
        layers = {}
        for part in parts[1:]:
            words = part.split()
            if words[0] in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                continue
            pairs = dict(zip(words[2::2], words[3::2]))
            if words[0] != "LAYER" or set(pairs) - {"WIDTH", "SPACING", "DIAGWIDTH"} or "WIDTH" not in pairs:
                raise Unreadable(f"rule {head[1]}: {' '.join(words)}")
            layers[words[1]] = (int(pairs["WIDTH"]), int(pairs.get("SPACING", 0)))
        rules[head[1]] = layers
    return rules


def read_net(entry):
    """A net's name, rule and wiring tokens."""
    words = entry.split()
    if words[0] != "-":
        raise Unreadable(f"net entry {' '.join(words[:4])}")
    name = words[1]
    rule = None
    wiring = []
    at = 2
    depth = 0
    while at < len(words) and (depth or words[at] != "+"):
        depth += {"(": 1, ")": -1}.get(words[at], 0)
        at += 1
    while at < len(words):
        if words[at] != "+":
            raise Unreadable(f"net {name}: {' '.join(words[at:at + 6])}")
        keyword = words[at + 1]
        end = at + 2
        while end < len(words) and words[end] != "+":
            end += 1
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            # No path option begins with +, so the wiring runs to the next option
            wiring.append(words[at + 2:end])
        elif keyword == "NONDEFAULTRULE":
            rule = words[at + 2]
        elif keyword in ("SUBNET", "SHIELDNET", "VPIN"):
            raise Unreadable(f"net {name} has a {keyword}, which this check does not read")
        at = end
    return name, rule, wiring


def net_shapes(name, rule, wiring, widths, vias, rules):
    """Wire and via rectangles of a net, each marked when its rule's spacing applies."""
    shapes = []
    own = rules.get(rule, {}) if rule else {}
    for tokens in wiring:
        at = 0
        layer = None
        last = None
        width = ext_default = 0
        ruled = False
        while at < len(tokens):
            token = tokens[at]
            if token == "NEW" or at == 0:
                if token == "NEW":
                    at += 1
                layer = tokens[at]
                if layer not in widths:
                    raise Unreadable(f"net {name}: layer {layer}")
                at += 1
                last = None
                width = own[layer][0] if layer in own else widths[layer]
                ruled = layer in own
                while at < len(tokens) and tokens[at] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                    if tokens[at] == "TAPER":
                        width, ruled = widths[layer], False
                        at += 1
                    elif tokens[at] == "TAPERRULE":
                        taper = rules.get(tokens[at + 1], {})
                        width, ruled = (taper[layer][0], False) if layer in taper else (widths[layer], False)
                        at += 2
                    elif tokens[at] == "MASK":
                        at += 2
                    else:
                        raise Unreadable(f"net {name}: wire style {tokens[at + 1]}")
                ext_default = width // 2
                if width % 2:
                    raise Unreadable(f"net {name}: odd width {width} on {layer}")
                continue
            if token == "(":
                close = tokens.index(")", at)
                values = tokens[at + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else ext_default
                if last is not None:
                    (x0, y0, ext0) = last
                    if x0 != x and y0 != y:
                        raise Unreadable(f"net {name}: diagonal wire on {layer}")
                    half = width // 2
                    if y0 == y:
                        low, high = sorted(((x0, ext0), (x, ext)))
                        rect = (low[0] - low[1], y - half, high[0] + high[1], y + half)
                    else:
                        low, high = sorted(((y0, ext0), (y, ext)))
                        rect = (x - half, low[0] - low[1], x + half, high[0] + high[1])
                    shapes.append((layer, *rect, "wire", ruled))
                last = (x, y, ext)
                at = close + 1
            elif token == "MASK":
                at += 2
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[at + 2:at + 6])
                x, y = last[0], last[1]
                shapes.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2),
                               "patch", False))
                at += 7
            elif token == "VIRTUAL":
                last = (int(tokens[at + 2]), int(tokens[at + 3]), ext_default)
                at += 5
            elif token in vias:
                orient = "N"
                if at + 1 < len(tokens) and tokens[at + 1] in ORIENTS:
                    orient = tokens[at + 1]
                    at += 1
                rects = vias[token]
                for via_layer, *rect in rects:
                    x1, y1, x2, y2 = turn_rect(rect, orient)
                    shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, token, False))
                others = [r[0] for r in rects if r[0] != layer]
                if others:
                    layer = others[0]
                    ruled = ruled and layer in own
                    width = own[layer][0] if ruled else widths[layer]
                    ext_default = width // 2
                at += 1
            else:
                raise Unreadable(f"net {name}: {' '.join(tokens[at:at + 6])}")
    return shapes


def gap_of(a, b):
    dx = max(b[1] - a[3], a[1] - b[3], 0)
    dy = max(b[2] - a[4], a[2] - b[4], 0)
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", help="table of every pair under the rule's spacing")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    started = time.monotonic()

    # Read the layout
    print(f"rule spacing: reading {args.def_file}")
    try:
        text = Path(args.def_file).read_text()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        widths, vias = read_tech(args.tech_lef, units)
        vias.update(read_def_vias(text, widths))
        rules = read_rules(text)
        body = section(text, "NETS")
        if body is None:
            raise Unreadable("no NETS section")
        entries = [entry for entry in body.split(";") if entry.strip()]
        special = section(text, "SPECIALNETS") or ""
        ruled_nets = [net for net in (read_net(entry) for entry in entries if "NONDEFAULTRULE" in entry) if net[1]]
    except (Unreadable, AttributeError, OSError, ValueError, IndexError) as error:
        sys.exit(f"rule spacing: FAIL, cannot read the layout: {error}")
    del text, body

    # Supply wiring is left out; any other special net stops the check
    specials = [(entry.split()[1], re.search(r"\+ USE (\S+)", entry))
                for entry in special.split(";") if entry.split()[:1] == ["-"]]
    others = [name for name, use in specials if not use or use.group(1) not in SUPPLY_USES]
    if others:
        sys.exit(f"rule spacing: FAIL, special nets other than supply are not measured: {others[:5]}")
    print(f"rule spacing: {len(specials)} supply nets left out ({', '.join(n for n, _ in specials)})")

    unknown = sorted({rule for _, rule, _ in ruled_nets if rule not in rules})
    if unknown:
        sys.exit(f"rule spacing: FAIL, nets carry rules that the DEF does not define: {unknown}")
    if not ruled_nets:
        sys.exit("rule spacing: FAIL, no net carries a non-default rule")
    for rule, layers in rules.items():
        users = sum(1 for _, r, _ in ruled_nets if r == rule)
        spacing = ", ".join(f"{layer} {s / units:g}" for layer, (_, s) in layers.items())
        print(f"rule spacing: rule {rule} on {users} nets, spacing {spacing} um")

    # Index the rule nets' wires, each grown by twice its rule's spacing so
    # that the nearest shape on each layer can be shown
    grid = round(GRID_UM * units)
    index = {}
    measured = []
    tapered = 0
    try:
        ruled_shapes = {name: net_shapes(name, rule, wiring, widths, vias, rules) for name, rule, wiring in ruled_nets}
    except (Unreadable, ValueError, IndexError, TypeError) as error:
        sys.exit(f"rule spacing: FAIL, cannot read a rule net's wiring: {error}")
    for name, rule, _ in ruled_nets:
        for shape in ruled_shapes[name]:
            if shape[5] != "wire":
                continue
            if not shape[6]:
                tapered += 1
                continue
            spacing = rules[rule][shape[0]][1]
            number = len(measured)
            measured.append((name, spacing, shape))
            layer, x1, y1, x2, y2 = shape[:5]
            reach = 2 * spacing
            for gx in range((x1 - reach) // grid, (x2 + reach) // grid + 1):
                for gy in range((y1 - reach) // grid, (y2 + reach) // grid + 1):
                    index.setdefault((layer, gx, gy), []).append(number)
    by_layer = {}
    for _, spacing, shape in measured:
        entry = by_layer.setdefault(shape[0], [0, set()])
        entry[0] += 1
        entry[1].add(spacing)
    print(f"rule spacing: {len(ruled_nets)} rule nets, {len(measured)} rule wires measured "
          f"({', '.join(f'{n} on {layer}' for layer, (n, _) in sorted(by_layer.items()))}), "
          f"{tapered} tapered wires at the layer's own width left out")
    if not measured:
        sys.exit("rule spacing: FAIL, the rule nets have no wire to measure")

    # Measure every shape of every net against the rule wires near it
    # A pair of two rule wires is met from both sides, so it is kept once.
    pairs = {}
    nearest = {}
    shapes_seen = 0
    for count, entry in enumerate(entries, 1):
        try:
            name, rule, wiring = read_net(entry)
            shapes = ruled_shapes[name] if rule else net_shapes(name, rule, wiring, widths, vias, rules)
        except (Unreadable, ValueError, IndexError, TypeError) as error:
            sys.exit(f"rule spacing: FAIL, cannot read the wiring of net {entry.split()[1]}: {error}")
        if count % 10000 == 0:
            print(f"rule spacing: {count} of {len(entries)} nets")
        for number_shape, shape in enumerate(shapes):
            layer, x1, y1, x2, y2 = shape[:5]
            shapes_seen += 1
            near = set()
            for gx in range(x1 // grid, x2 // grid + 1):
                for gy in range(y1 // grid, y2 // grid + 1):
                    near.update(index.get((layer, gx, gy), ()))
            for number in near:
                rule_net, spacing, rule_shape = measured[number]
                if rule_net == name:
                    continue
                key = (number, name, number_shape)
                if rule and shape[5] == "wire" and shape[6]:
                    spacing = max(spacing, rules[rule][layer][1])
                    twin = next((n for n in near if measured[n][2] is shape), None)
                    if twin is not None:
                        key = (min(number, twin), max(number, twin))
                gap = gap_of(rule_shape, shape)
                if gap < nearest.get(layer, (math.inf,))[0]:
                    nearest[layer] = (gap, rule_net, name, shape[5])
                if gap < spacing:
                    pairs[key] = (spacing - gap, rule_net, layer, spacing, gap, name, shape[5], rule_shape, shape)

    # Report by layer and the worst pairs
    found = sorted(pairs.values(), key=lambda p: -p[0])
    print(f"rule spacing: {shapes_seen} wire and via shapes of {len(entries)} nets measured "
          f"in {time.monotonic() - started:.0f} s")
    for layer, (count, spacings) in sorted(by_layer.items()):
        spacing = " or ".join(f"{s / units:g}" for s in sorted(spacings))
        on_layer = sum(1 for p in found if p[2] == layer)
        closest = ""
        if layer in nearest:
            gap, rule_net, other, kind = nearest[layer]
            closest = f", nearest {gap / units:.3f} um ({rule_net} to {other} {kind})"
        print(f"rule spacing: {layer}: {on_layer} pairs under {spacing} um{closest}")

    def where(shape):
        return f"({shape[1] / units:.3f}, {shape[2] / units:.3f})-({shape[3] / units:.3f}, {shape[4] / units:.3f})"

    for shortfall, rule_net, layer, spacing, gap, other, kind, rule_shape, shape in found[:args.worst]:
        print(f"  {rule_net} {layer} wire {where(rule_shape)} to {other} {kind} {where(shape)}: "
              f"{gap / units:.3f} um against {spacing / units:g} um")
    if args.out:
        with open(args.out, "w") as out:
            out.write("rule_net\tlayer\tspacing_um\tgap_um\tother_net\tother_shape\trule_wire_um\tother_shape_um\n")
            for shortfall, rule_net, layer, spacing, gap, other, kind, rule_shape, shape in found:
                out.write(f"{rule_net}\t{layer}\t{spacing / units:g}\t{gap / units:.3f}\t{other}\t{kind}\t"
                          f"{where(rule_shape)}\t{where(shape)}\n")
        print(f"rule spacing: {len(found)} pairs written to {args.out}")
    offenders = sorted({p[5] for p in found})
    print(f"rule spacing: {'PASS' if not found else 'FAIL'}, {len(found)} pairs under the rule's spacing"
          + (f", {len(offenders)} nets beside {len({p[1] for p in found})} rule nets" if found else ""))
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
