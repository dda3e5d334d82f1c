#!/usr/bin/env python3
"""Buffers, gates, levels, wire rules and layers of a routed clock tree, from the level's DEF."""

import argparse
import json
import os
import re
import sys

import common

# Cells that carry the clock on: buffers and inverters from their A pin, and
# clock gates from their CLK pin. Any other cell that a clock net reaches is a
# sink, and a sink that is not a register, an SRAM or a partition clock pin is
# reported as a stray load.
PASSING = {"BUF": "A", "HB": "A", "INV": "A", "ICG": "CLK"}
OUTPUT = {"BUF": "Y", "HB": "Y", "INV": "Y", "ICG": "GCLK"}


SPARE_FLOP = re.compile(r"^spare_g\d+_flop_\d+$")
SPARE_TIE = re.compile(r"^spare_g\d+_tie0$")

def cell_kind(master):
    found = re.match(r"^(BUF|HB|INV|ICG)", master)
    return found.group(1) if found else None


def threshold(master):
    found = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
    return {"L": "LVT", "SL": "SLVT", "R": "RVT"}[found.group(1)] if found else "other"


def walk(root, components, nets, lef_pins, partitions):
    """Follow one clock from its port. Returns the tree cells, the sinks with their levels, and the nets."""
    loads = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            loads.setdefault((instance, pin), name)
    driven = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            master = components.get(instance)
            if master and lef_pins.get(master, {}).get(pin, ("INPUT",))[0] == "OUTPUT":
                driven[(instance, pin)] = name

    start = loads.get(("PIN", root))
    if start is None:
        raise common.CheckError(f"no net connects the port {root}")
    tree = {}
    sinks = []
    strays = []
    tree_nets = []
    queue = [(start, 0)]
    seen = set()
    while queue:
        name, level = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        tree_nets.append(name)
        for instance, pin in nets[name]["pins"]:
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master is None:
                raise common.CheckError(f"net {name} names an unknown instance {instance}")
            if lef_pins.get(master, {}).get(pin, ("INPUT",))[0] == "OUTPUT":
                continue
            kind = cell_kind(master)
            if kind and pin == PASSING[kind]:
                tree[instance] = master
                out = driven.get((instance, OUTPUT[kind]))
                if out is None:
                    raise common.CheckError(f"tree cell {instance} drives nothing")
                queue.append((out, level + 1))
            elif master in partitions:
                sinks.append((instance, pin, "partition", level))
            elif master.startswith("fake"):
                sinks.append((instance, pin, "sram", level))
            elif lef_pins.get(master, {}).get(pin, ("", ""))[1] == "CLOCK":
                sinks.append((instance, pin, "register", level))
            elif pin == "CLK":
                sinks.append((instance, pin, "register", level))
            else:
                strays.append((instance, pin, master))
    return tree, sinks, strays, tree_nets


def summarize(root, components, nets, lef_pins, partitions, offsets):
    tree, sinks, strays, tree_nets = walk(root, components, nets, lef_pins, partitions)
    masters = {}
    for master in tree.values():
        masters[master] = masters.get(master, 0) + 1
    kinds = {"buffers": 0, "inverters": 0, "gates": 0}
    thresholds = {}
    for master, count in masters.items():
        kind = cell_kind(master)
        kinds["gates" if kind == "ICG" else "inverters" if kind == "INV" else "buffers"] += count
        thresholds[threshold(master)] = thresholds.get(threshold(master), 0) + count
    levels = {}
    for instance, pin, kind, level in sinks:
        if kind == "register" and any(re.fullmatch(pattern.replace("$", r"\$").replace("*", ".*"), instance)
                                      for pattern in offsets):
            kind = "offset"
        entry = levels.setdefault(kind, {"count": 0, "least": level, "most": level})
        entry["count"] += 1
        entry["least"] = min(entry["least"], level)
        entry["most"] = max(entry["most"], level)
    partition_pins = {f"{instance}/{pin}": level for instance, pin, kind, level in sinks if kind == "partition"}
    layers = {}
    rules = {}
    for name in tree_nets:
        for layer, length in nets[name]["wires"].items():
            layers[layer] = layers.get(layer, 0.0) + length
        rule = nets[name]["rule"]
        if rule:
            rules[rule] = rules.get(rule, 0) + 1
    return {
        "nets": len(tree_nets),
        "cells": kinds,
        "masters": dict(sorted(masters.items())),
        "thresholds": thresholds,
        "levels": levels,
        "partition_pins": partition_pins,
        "rules": rules,
        "wire_um": {layer: round(length, 1) for layer, length in sorted(layers.items())},
        "strays": [f"{instance}/{pin} ({master})" for instance, pin, master in strays],
    }, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="partition LEF, once for each partition")
    parser.add_argument("--clock", action="append", default=[], help="clock port, once for each (default clk)")
    parser.add_argument("--offset", action="append", default=[],
                        help="register clocked apart on purpose, by instance name (glob)")
    parser.add_argument("--summary", help="JSON file for the figures")
    parser.add_argument("--table", help="results table to update")
    parser.add_argument("--run", default="", help="name of the run, for the table")
    args = parser.parse_args()
    clocks = args.clock or ["clk"]

    try:
        lef_paths = common.kit_lefs() + args.lef
        lef_pins = common.read_lef_pins(lef_paths)
        partitions = set(common.read_lef_sizes(args.lef))
        _, components, _, nets = common.read_def_nets(args.def_path)
        # Every clock pin of a register or SRAM in the layout must hang on the
        # tree, but for those of unused spare flops, which the spare plan ties
        tied = {(instance, pin) for name, net in nets.items() if SPARE_TIE.match(name)
                for instance, pin in net["pins"]}
        expected = set()
        spare_clocks = 0
        for instance, master in components.items():
            for pin, (direction, use) in lef_pins.get(master, {}).items():
                if use == "CLOCK" and direction == "INPUT" and cell_kind(master) != "ICG":
                    if (instance, pin) in tied and SPARE_FLOP.match(instance):
                        spare_clocks += 1
                        continue
                    expected.add((instance, pin))
        summary = {"level": args.level, "def": args.def_path, "def_sha256": common.sha256_prefix(args.def_path),
                   "rules_defined": sorted({net["rule"] for net in nets.values() if net["rule"]}), "clocks": {}}
        reached = set()
        for clock in clocks:
            figures, sinks = summarize(clock, components, nets, lef_pins, partitions, args.offset)
            summary["clocks"][clock] = figures
            reached.update((instance, pin) for instance, pin, _, _ in sinks)
    except common.CheckError as error:
        common.stop(error)

    rows = []
    for clock, figures in summary["clocks"].items():
        cells = figures["cells"]
        print(f"{args.level} {clock}: {cells['buffers']} buffers, {cells['inverters']} inverters, "
              f"{cells['gates']} gates on {figures['nets']} nets")
        for kind, entry in sorted(figures["levels"].items()):
            print(f"{args.level} {clock}: {entry['count']} {kind} pins at {entry['least']} to {entry['most']} levels")
        for stray in figures["strays"][:10]:
            print(f"{args.level} {clock}: stray load {stray}")
    print(f"{args.level}: {spare_clocks} clock pins of unused spare flops on their tie nets")
    unreached = sorted(expected - reached)
    for instance, pin in unreached[:10]:
        print(f"{args.level}: clock pin {instance}/{pin} hangs on no tree")
    summary["unreached"] = [f"{instance}/{pin}" for instance, pin in unreached]
    rows.append(common.row("clock_tree", args.level, "clock pins off the tree", str(len(unreached)), "0",
                           not unreached, args.run))
    strays = sum(len(figures["strays"]) for figures in summary["clocks"].values())
    rows.append(common.row("clock_tree", args.level, "stray clock loads", str(strays), "0", strays == 0, args.run))

    if args.summary:
        os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1, sort_keys=True)
            handle.write("\n")
    common.write_rows(args.table, rows)
    sys.exit(common.report(rows))


if __name__ == "__main__":
    main()
