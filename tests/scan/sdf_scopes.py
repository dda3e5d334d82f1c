#!/usr/bin/env python3
"""SDF copies for simulation, with each partition annotated from its own level's SDF."""

import argparse
import re
import sys
from pathlib import Path

CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]*)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*([^)\s]*)\)")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM) ")
NEGATIVE = re.compile(r"(?<=[(:])-\d+(\.\d+)?(?=[:)])")


def zero_negative_checks(lines):
    """Negative setup and hold limits raised to zero, with the count of lines changed.

    The simulator meets negative limits with delayed copies of the clock that
    all checks of a cell share, which left thousands of checks looser than
    their own limits. A zero limit can only add margin.
    """
    changed = 0
    for number, line in enumerate(lines):
        if CHECK.match(line) and "-" in line:
            lines[number], count = NEGATIVE.subn("0.0000", line)
            changed += bool(count)
    return changed


def cells(lines):
    """Start, end, cell type and instance of every CELL block, in OpenSTA's layout."""
    blocks = []
    start = None
    for number, line in enumerate(lines):
        if line == " (CELL":
            if start is not None:
                raise ValueError(f"line {number + 1}: CELL inside a CELL")
            start = number
        elif line == " )" and start is not None:
            celltype = CELLTYPE.match(lines[start + 1])
            instance = INSTANCE.match(lines[start + 2])
            if not celltype or not instance:
                raise ValueError(f"line {start + 1}: CELL without CELLTYPE and INSTANCE")
            blocks.append((start, number, celltype.group(1), instance.group(1)))
            start = None
    if start is not None or not blocks:
        raise ValueError("no complete CELL block")
    return blocks


def port_loads(lines, path):
    """Loads of each port of a partition, from its own SDF's top cell."""
    blocks = cells(lines)
    start, end, celltype, instance = blocks[0]
    if instance:
        raise ValueError(f"{path}: the first cell is {instance}, not the design")
    loads = {}
    for line in lines[start:end]:
        wire = INTERCONNECT.match(line)
        if wire and "/" not in wire.group(1):
            loads.setdefault(wire.group(1), []).append(wire.group(2))
    return celltype, loads


def increments(celltype, wires):
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', f' (DESIGN "{celltype}")', " (DIVIDER /)",
             " (TIMESCALE 1ps)", " (CELL", f'  (CELLTYPE "{celltype}")', "  (INSTANCE)",
             "  (DELAY", "   (INCREMENT"]
    lines += [f"    (INTERCONNECT {source} {load} {values})" for source, load, values in wires]
    lines += ["   )", "  )", " )", ")"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="SDF of the top level")
    parser.add_argument("--partition", action="append", required=True, metavar="INSTANCE=SDF")
    parser.add_argument("--out", required=True, help="folder for the split files")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    partitions = {}
    for entry in arguments.partition:
        instance, _, path = entry.partition("=")
        lines = Path(path).read_text().splitlines()
        partitions[instance] = port_loads(lines, path)
        copy = out / Path(path).name
        if not copy.exists():
            changed = zero_negative_checks(lines)
            copy.write_text("\n".join(lines) + "\n")
            print(f"{copy.name}: {changed} negative check limits raised to zero")

    lines = Path(arguments.top).read_text().splitlines()
    blocks = cells(lines)

    # Partition cells go, because their Liberty arcs would time the
    # partitions' pins over the inside's own delays
    dropped = set()
    keep = [True] * len(lines)
    for start, end, celltype, instance in blocks:
        if instance in partitions:
            if celltype != partitions[instance][0]:
                sys.exit(f"{instance} is a {celltype} in the top's SDF, not a {partitions[instance][0]}")
            keep[start:end + 1] = [False] * (end + 1 - start)
            dropped.add(instance)
    missing = set(partitions) - dropped
    if missing:
        sys.exit(f"no cell for {' '.join(sorted(missing))} in {arguments.top}")

    # Wires into a partition's pin are added to the wires behind that pin
    # inside it. The simulator cannot annotate a wire that ends on a
    # module's port.
    wires = {instance: [] for instance in partitions}
    moved = 0
    unloaded = []
    for number, line in enumerate(lines):
        wire = INTERCONNECT.match(line) if keep[number] else None
        if not wire:
            continue
        instance, _, pin = wire.group(2).partition("/")
        if instance not in partitions or "/" in pin:
            continue
        keep[number] = False
        moved += 1
        loads = partitions[instance][1].get(pin, [])
        if not loads:
            unloaded.append(wire.group(2))
        wires[instance] += [(pin, load, wire.group(3)) for load in loads]

    lines = [line for line, kept in zip(lines, keep) if kept]
    changed = zero_negative_checks(lines)
    (out / "top.sdf").write_text("\n".join(lines) + "\n")
    print(f"top.sdf: {changed} negative check limits raised to zero")
    for instance, celltype_loads in partitions.items():
        (out / f"{instance}_ports.sdf").write_text(increments(celltype_loads[0], wires[instance]))
    print(f"top: {len(dropped)} partition cells left out, {moved} wires into partition pins moved inside")
    for instance in partitions:
        print(f"{instance}: {len(wires[instance])} inner wires lengthened")
    if unloaded:
        print(f"{len(unloaded)} partition pins have no load inside, such as {unloaded[0]}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"sdf_scopes: {error}")
