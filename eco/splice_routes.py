#!/usr/bin/env python3
"""Splice routed nets into an edited layout."""

import argparse
import re
import sys
from pathlib import Path

SECTIONS = ("PINS", "COMPONENTS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS")


def split_def(text, path):
    """Head, the sections by name and the text between them."""
    parts = {}
    rest = text
    order = []
    for match in re.finditer(r"^(PINS|COMPONENTS|SPECIALNETS|NETS|BLOCKAGES|REGIONS|GROUPS) \d+ ;\n(.*?)^END \1\n",
                             text, re.S | re.M):
        parts[match.group(1)] = match.group(0)
        order.append(match.group(1))
    if "NETS" not in parts or "COMPONENTS" not in parts:
        sys.exit(f"splice: {path} has no NETS or COMPONENTS section")
    for name in order:
        rest = rest.replace(parts[name], f"@{name}@\n", 1)
    return rest, parts


def net_entries(section, path):
    """Net entries by name, each as its text with the closing semicolon."""
    body = section.split("\n", 1)[1].rsplit("END NETS", 1)[0]
    entries = {}
    names = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and not line.strip():
            continue
        if not current and not line.lstrip().startswith("- "):
            sys.exit(f"splice: unexpected line in the nets of {path}: {line.strip()[:80]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(current)
            name = text.split()[1]
            if name in entries:
                sys.exit(f"splice: net {name} twice in {path}")
            entries[name] = text
            names.append(name)
            current = []
    if current:
        sys.exit(f"splice: unfinished net entry in {path}")
    return names, entries


def connections(entry):
    head = re.split(r"\n\s*\+ ", entry, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="layout before the ECO")
    parser.add_argument("--edited", required=True, help="edited layout, changed nets without wires")
    parser.add_argument("--routed", required=True, help="layout in which only the changed nets are routed")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--removed", required=True, help="list of the nets that the ECO removed")
    parser.add_argument("--rewired", required=True, help="list of the open nets that moved between pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_rest, base = split_def(Path(args.base).read_text(), args.base)
    edited_rest, edited = split_def(Path(args.edited).read_text(), args.edited)
    _, routed = split_def(Path(args.routed).read_text(), args.routed)
    route_nets = read_list(args.nets)
    removed = read_list(args.removed)
    rewired = read_list(args.rewired)
    failed = 0

    def check(ok, message):
        nonlocal failed
        print(f"splice: {'pass' if ok else 'FAIL'} {message}")
        if not ok:
            failed += 1

    # Sections other than the nets must be those of the base layout
    check(base_rest == edited_rest, "header, rows, tracks and vias unchanged")
    for name in SECTIONS:
        if name == "NETS":
            continue
        check(base.get(name) == edited.get(name), f"{name} unchanged")

    # Put the routed wires of the changed nets in
    base_names, base_nets = net_entries(base["NETS"], args.base)
    edited_names, edited_nets = net_entries(edited["NETS"], args.edited)
    _, routed_nets = net_entries(routed["NETS"], args.routed)
    spliced = dict(edited_nets)
    for name in route_nets:
        if name not in edited_nets or name not in routed_nets:
            check(False, f"net {name} in both layouts")
            continue
        check(connections(edited_nets[name]) == connections(routed_nets[name]), f"pins of {name} unchanged by routing")
        check("ROUTED" in routed_nets[name], f"{name} routed")
        spliced[name] = routed_nets[name]

    # Every other net keeps its pins and wires
    added = [name for name in edited_names if name not in base_nets]
    gone = [name for name in base_names if name not in edited_nets]
    for name in rewired:
        check(name in base_nets and name in edited_nets and "ROUTED" not in base_nets[name]
              and "ROUTED" not in edited_nets[name], f"open net {name} moved without wires")
    changed = [name for name in edited_names if name in base_nets and name not in route_nets
               and name not in rewired and edited_nets[name] != base_nets[name]]
    check(sorted(gone) == sorted(removed), f"nets removed: {len(gone)} ({', '.join(gone)})")
    check(all(name in route_nets for name in added), f"nets added: {len(added)} ({', '.join(added)})")
    check(not changed, f"nets changed outside the list: {len(changed)} {changed[:5]}")
    rerouted = [name for name in route_nets if name in base_nets]
    print(f"splice: {len(route_nets)} nets routed, {len(rerouted)} of them rerouted, {len(gone)} removed, "
          f"{len(edited_names) - len(route_nets)} unchanged")
    if failed:
        sys.exit(f"splice: {failed} checks failed")

    # Write the spliced layout
    nets = f"NETS {len(edited_names)} ;\n" + "".join(spliced[name] for name in edited_names) + "END NETS\n"
    text = edited_rest
    for name, section in edited.items():
        text = text.replace(f"@{name}@\n", nets if name == "NETS" else section, 1)
    Path(args.out).write_text(text)
    print(f"splice: wrote {args.out}")


if __name__ == "__main__":
    main()
