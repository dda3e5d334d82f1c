#!/usr/bin/env python3
"""Wires and vias of a changed layout against its base, layer by layer."""

import argparse
import json
import re
import sys
from collections import defaultdict


def read_wiring(path):
    """Routing of every regular net as a set of (layer, shape) entries, and the cells' places."""
    nets = {}
    cells = {}
    section = None
    statement = []
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                section = "components"
                continue
            if stripped.startswith("NETS"):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    cells[match.group(1)] = (match.group(2), match.group(4), match.group(5), match.group(6))
                continue
            name = text.split()[1]
            shapes = set()
            for routed in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text)[1:]:
                tokens = routed.replace(";", " ").split("+")[0].split()
                if not tokens:
                    continue
                layer = tokens[0]
                body = " ".join(tokens[1:])
                points = re.findall(r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)", body)
                via = re.search(r"\bVIA(\d)(\d)", body)
                if via:
                    shapes.add((f"V{via.group(1)}", body))
                if len(points) >= 2 or "RECT" in body:
                    shapes.add((layer, body))
            nets[name] = shapes
    return nets, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--nets", help="nets that the change routed again, one a line")
    parser.add_argument("--json")
    args = parser.parse_args()

    base_nets, base_cells = read_wiring(args.base)
    new_nets, new_cells = read_wiring(args.changed)
    planned = set()
    if args.nets:
        with open(args.nets) as listing:
            planned = {line.strip() for line in listing if line.strip()}

    metal = defaultdict(set)
    for name in set(base_nets) | set(new_nets):
        before = base_nets.get(name, set())
        after = new_nets.get(name, set())
        for layer, _ in before ^ after:
            metal[layer].add(name)

    moved = [name for name in base_cells if name in new_cells and base_cells[name] != new_cells[name]]
    removed = [name for name in base_cells if name not in new_cells]
    added = [name for name in new_cells if name not in base_cells]

    # A cell that only took a new name stands where it stood, as it was
    by_place = {place: name for name, place in new_cells.items() if name in added}
    renamed = {name: by_place[base_cells[name]] for name in removed if base_cells[name] in by_place}
    removed = [name for name in removed if name not in renamed]
    added = [name for name in added if name not in renamed.values()]
    changed = set().union(*metal.values()) if metal else set()
    neighbours = sorted(changed - planned) if args.nets else []

    print(f"nets with changed wiring: {len(changed)}, of them routed again by the change: {len(changed & planned)}")
    if args.nets:
        print(f"nets changed that the change did not route: {len(neighbours)}")
        for name in neighbours[:20]:
            print(f"  {name}")
    for label in sorted(metal):
        print(f"  {label}: {len(metal[label])} nets")
    print(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, renamed {len(renamed)}")
    for old_name, new_name in sorted(renamed.items()):
        print(f"  {old_name} is now {new_name}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"layers": {label: len(names) for label, names in sorted(metal.items())},
                       "nets_changed": len(changed), "neighbours": neighbours,
                       "cells_added": len(added), "cells_removed": len(removed), "cells_moved": len(moved),
                       "renamed": renamed},
                      out, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
