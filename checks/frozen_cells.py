#!/usr/bin/env python3
"""Sign-off's count of cells added and removed by a metal-only change, each counted cell put to its cause."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets"))
import common  # noqa: E402

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)


def read_places(path):
    """{instance: (master, place)} from the inst rows of a frozen list."""
    if not os.path.isfile(path):
        raise common.CheckError(f"missing {path}")
    places = {}
    with open(path) as rows:
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                if len(fields) != 4:
                    raise common.CheckError(f"{path}: unparsed row {line.strip()}")
                places[fields[1]] = (fields[2], fields[3])
    if not places:
        raise common.CheckError(f"{path} has no inst rows")
    return places


def read_pins(path):
    """{instance: (master, whether its line connects a pin, the line)} of a netlist's top module."""
    if not os.path.isfile(path):
        raise common.CheckError(f"missing {path}")
    cells = {}
    statement = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("module ")
                header = inside
                continue
            if header:
                header = not stripped.endswith(";")
                continue
            if not stripped or stripped.startswith("//"):
                continue
            if stripped.startswith("endmodule"):
                break
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if words[0] in common.VERILOG_KEYWORDS:
                continue
            match = INSTANCE.match(text)
            if not match:
                raise common.CheckError(f"{path}: unparsed statement {text[:80]}")
            name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
            cells[name] = (match.group(1), "." in match.group(3), text)
    if not cells:
        raise common.CheckError(f"{path} holds no instance")
    return cells


def figure(report, name):
    figures = report.get("checks", {}).get("frozen", {}).get("figures", {})
    if name not in figures:
        raise common.CheckError(f"the report's frozen check gives no {name}")
    return figures[name]["value"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--frozen", required=True, help="the report's frozen folder, with start.txt, final.txt and start.v")
    parser.add_argument("--final-netlist", required=True, help="the netlist that sign-off read as the final layout's")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        counted = {"added": figure(report, "cells_added"), "removed": figure(report, "cells_removed")}
        was = read_places(os.path.join(args.frozen, "start.txt"))
        now = read_places(os.path.join(args.frozen, "final.txt"))
        before = read_pins(os.path.join(args.frozen, "start.v"))
        after = read_pins(args.final_netlist)
    except (common.CheckError, OSError, ValueError) as error:
        common.stop(error)

    lines = [f"{args.report}: frozen check counts {counted['added']} cells added and {counted['removed']} removed"]
    failures = []

    # The place lists alone: names that came or went, and what changed in place
    added = sorted(now.keys() - was.keys())
    removed = sorted(was.keys() - now.keys())
    lines.append(f"place lists: {len(was):,} and {len(now):,} instances, {len(added)} names new, "
                 f"{len(removed)} names gone")
    spots = {}
    for name in removed:
        spots.setdefault(was[name], []).append(name)
    renamed = {}
    for name in added:
        gone = spots.get(now[name], [])
        if len(gone) == 1:
            renamed[name] = gone.pop()
            lines.append(f"  renamed: {renamed[name]} is now {name}, {now[name][0]} at {now[name][1]}")
        else:
            failures.append(f"{name} ({now[name][0]} at {now[name][1]}) is a cell the start layout did not have")
    for name in removed:
        if name not in renamed.values():
            failures.append(f"{name} ({was[name][0]} at {was[name][1]}) is gone from the layout")
    for name in sorted(was.keys() & now.keys()):
        if was[name] != now[name]:
            failures.append(f"{name} changed from {' at '.join(was[name])} to {' at '.join(now[name])}")

    # The netlists, where a cell counts only with a pin connected
    with_pin = {name for name, (_, connected, _) in before.items() if connected}
    with_pin_now = {name for name, (_, connected, _) in after.items() if connected}
    gained = sorted(name for name in with_pin_now - with_pin if name in was and name not in renamed)
    lost = sorted(name for name in with_pin - with_pin_now if name in now)
    for name in gained:
        lines.append(f"  first pin: {name}, {was[name][0]} at {was[name][1]} in both layouts, "
                     "counted as added because its start line connects no pin")
        lines.append(f"    start netlist: {before[name][2]}")
        lines.append(f"    final netlist: {after[name][2]}")
    for name in lost:
        lines.append(f"  last pin: {name}, {now[name][0]} at {now[name][1]} in both layouts, "
                     "counted as removed because its final line connects no pin")

    explained = {"added": len(renamed) + len(gained), "removed": len(renamed) + len(lost)}
    recount = {"added": len(with_pin_now - with_pin), "removed": len(with_pin - with_pin_now)}
    for side in ("added", "removed"):
        if recount[side] != counted[side]:
            failures.append(f"the netlists give {recount[side]} cells {side}, the report {counted[side]}")
        if explained[side] != counted[side]:
            failures.append(f"{explained[side]} of the {counted[side]} cells counted {side} are explained")
    lines.append(f"cells added: {len(renamed)} renamed and {len(gained)} given a first pin; "
                 f"removed: {len(renamed)} renamed and {len(lost)} left without pins")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FROZEN COUNT " + ("FAIL" if failures else "PASS, no cell added, removed, moved or resized"))
    print("\n".join(lines))
    sys.exit(common.MISSED if failures else 0)


if __name__ == "__main__":
    main()
