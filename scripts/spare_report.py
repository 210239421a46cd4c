#!/usr/bin/env python3
"""Spare cells used and left."""

import argparse
import csv
import sys
from pathlib import Path

from check_floorplan import SPARE_TIE, kind_of_spare, parse_used_spares, read_def, read_directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="spare cell plan of the placement stage")
    parser.add_argument("--used-spares", help="table of the spares that an ECO wired into the design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    faults = []

    # Read the plan, the layout and the table
    with open(args.spares) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0]) != ["cell", "cluster", "unit", "master", "anchor"] or any(None in r.values() for r in rows):
        sys.exit(f"spare report: FAIL, {args.spares} does not parse")
    planned = {row["cell"]: row for row in rows}
    print(f"spare report: reading {args.def_file}")
    _, components, _, nets, _, _ = read_def(args.def_file)
    missing = sorted(name for name, row in planned.items()
                     if components.get(name, {}).get("master") != row["master"])
    if missing:
        sys.exit(f"spare report: FAIL, {len(missing)} planned spares not in the layout as planned {missing[:3]}")
    used = {}
    if args.used_spares:
        table, table_faults = parse_used_spares(Path(args.used_spares), planned, components)
        if table is None:
            sys.exit(f"spare report: FAIL, {table_faults[0]}")
        faults.extend(table_faults)
        used = {cell: row["function"] for cell, row in table.items()}
        print(f"spare report: {len(table) + len(table_faults)} rows in {args.used_spares}")
    else:
        print("spare report: no table of used spares, every spare is left")

    # Used spares must drive something, and the spares left nothing
    # A tie's low output holds the spares left of its own cluster, so those
    # loads do not count for a tie.
    directions = read_directions(args.lef, {row["master"] for row in rows})
    net_of = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            net_of[(comp, pin)] = net
    for name, row in planned.items():
        outputs = [pin for pin, direction in directions.get(row["master"], {}).items() if direction == "OUTPUT"]
        if not outputs:
            sys.exit(f"spare report: FAIL, no output pin of {row['master']} in the LEF")
        reached = [comp for pin in outputs for comp, other in nets.get(net_of.get((name, pin)), [])
                   if (comp, other) != (name, pin)
                   and (row["master"] != SPARE_TIE or comp == "PIN" or comp in used
                        or planned.get(comp, {}).get("cluster") != row["cluster"])]
        if name in used and not reached:
            faults.append(f"{name} is listed as used, but its outputs reach no other cell")
        elif name not in used and reached and row["master"] != SPARE_TIE:
            faults.append(f"{name} drives {reached[0]}, but is not listed as used")

    # Counts by cluster and kind, then the used cells
    clusters = {}
    for name, row in planned.items():
        entry = clusters.setdefault(row["cluster"], {"unit": row["unit"], "left": {}, "used": {}})
        state = "used" if name in used else "left"
        kind = kind_of_spare(row["master"])
        entry[state][kind] = entry[state].get(kind, 0) + 1
    kinds = sorted({kind_of_spare(row["master"]) for row in rows})
    print("spare report: spares left (used) by cluster and kind")
    print(f"  {'cluster':12} {'unit':30} " + " ".join(f"{kind:>7}" for kind in kinds))
    for cluster, entry in clusters.items():
        cells = [f"{entry['left'].get(kind, 0)}({entry['used'][kind]})" if kind in entry["used"]
                 else str(entry["left"].get(kind, 0)) for kind in kinds]
        print(f"  {cluster:12} {entry['unit']:30} " + " ".join(f"{cell:>7}" for cell in cells))
    for name in sorted(used, key=lambda n: (planned[n]["cluster"], kind_of_spare(planned[n]["master"]), n)):
        print(f"spare report: used {name} ({kind_of_spare(planned[name]['master'])} of "
              f"{planned[name]['cluster']}): {used[name]}")
    ties = sum(1 for row in rows if row["master"] == SPARE_TIE)
    used_ties = sum(1 for name in used if planned[name]["master"] == SPARE_TIE)
    print(f"spare report: {len(rows) - ties - len(used) + used_ties} gates and {ties - used_ties} ties left, "
          f"{len(used) - used_ties} gates and {used_ties} ties used, in {len(clusters)} clusters")

    # Write one row a cell, by cluster and kind
    with open(args.out, "w") as out:
        out.write("cluster\tunit\tkind\tcell\tmaster\tstate\tfunction\n")
        for name in sorted(planned, key=lambda n: (list(clusters).index(planned[n]["cluster"]),
                                                   kind_of_spare(planned[n]["master"]), n)):
            row = planned[name]
            out.write(f"{row['cluster']}\t{row['unit']}\t{kind_of_spare(row['master'])}\t{name}\t{row['master']}\t"
                      f"{'used' if name in used else 'left'}\t{used.get(name, '')}\n")
    print(f"spare report: written to {args.out}")

    for fault in faults:
        print(f"spare report: {fault}")
    print(f"spare report: {'PASS' if not faults else 'FAIL'}, {len(faults)} rows or cells that do not match the layout")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
