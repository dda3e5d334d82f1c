#!/usr/bin/env python3
"""Hold a level's spare cells to the spare plan: mix, ties, open outputs and reach."""

import argparse
import json
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
SPARE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib", "spares.tcl")

# Largest distance, in um and along the axes, from a register to the
# nearest unused spare of each kind (specification, section Spare cells)
REACH_UM = 60.0

SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NAME = re.compile(r"^spare_g(\d+)_tie$")


def read_plan():
    """The group's mix as the placement script gives it: kind, cell and count."""
    with open(SPARE_SCRIPT) as script:
        text = script.read()
    block = re.search(r"set spare_mix \{(.*?)\n\}", text, re.S)
    if not block:
        sys.exit("spare check: no spare_mix in " + SPARE_SCRIPT)
    mix = {}
    for line in block.group(1).strip().splitlines():
        fields = line.split()
        if len(fields) != 3:
            sys.exit("spare check: unparsed line of spare_mix: " + line)
        mix[fields[0]] = (fields[1], int(fields[2]))
    tie = re.search(r"set spare_tie_master (\S+)", text)
    if not tie:
        sys.exit("spare check: no spare_tie_master in " + SPARE_SCRIPT)
    return mix, tie.group(1)


def read_lefs(extra_lefs):
    """Size and pin directions of every cell and block."""
    cells = {}
    paths = [os.path.join(KIT_LEF, name) for name in sorted(os.listdir(KIT_LEF)) if name.endswith(".lef")]
    for path in paths + extra_lefs:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                    cells[fields[1]] = macro
                elif macro is None:
                    continue
                elif fields[0] == "CLASS" and pin is None:
                    macro["class"] = fields[1]
                elif fields[0] == "SIZE":
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin = fields[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif fields[0] == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = fields[1]
                elif fields[0] == "USE" and pin:
                    macro["pins"][pin]["use"] = fields[1].rstrip(";")
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return cells


def read_def(path):
    """Components with master and place, and the pins on each net."""
    components = {}
    nets = {}
    units = 1000.0
    section = None
    statement = ""
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS"):
                section = "components"
                continue
            elif stripped.startswith("NETS"):
                section = "nets"
                continue
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if not text.startswith("-"):
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    match_unplaced = re.match(r"- (\S+) (\S+)", text)
                    components[match_unplaced.group(1)] = (match_unplaced.group(2), None, None, None)
                    continue
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x) / units, int(y) / units, orient)
            else:
                head = text.split("+", 1)[0]
                name = head.split()[1]
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                nets[name] = pins
    return components, nets


def centre(component, cells):
    master, x, y, orient = component
    width, height = cells[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", action="append", default=[],
                        help="spare taken by a spare change; its pins may be connected")
    parser.add_argument("--mapping", help="a spare change's mapping report: each used spare and its name now")
    parser.add_argument("--json", help="figures for the documents")
    parser.add_argument("--expect-fail", help="pass only if the check fails with this text")
    args = parser.parse_args()

    mix, tie_master = read_plan()
    cells = read_lefs(args.lef)
    components, nets = read_def(args.def_path)

    # A used spare may have taken a register's name: it is checked under
    # that name and counted in its group
    now_named = {}
    if args.mapping:
        with open(args.mapping) as mapping:
            for line in mapping:
                fields = line.split()
                if len(fields) < 7:
                    sys.exit(f"spare check: unparsed line of {args.mapping}: {line.strip()}")
                args.used.append(fields[2])
                now_named[fields[2]] = fields[6]
    for spare, name in now_named.items():
        if name != spare:
            if name not in components:
                sys.exit(f"spare check: {spare} is named {name} in the mapping, and the layout has no such cell")
            components[spare] = components.pop(name)
            for net, pins in nets.items():
                nets[net] = [(spare if inst == name else inst, pin) for inst, pin in pins]
    kind_of_master = {master: kind for kind, (master, _) in mix.items()}

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    faults = []
    groups = {}
    spares = {}
    ties = {}
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            group, kind, _ = match.groups()
            if kind not in mix:
                faults.append(f"{name}: kind {kind} is not in the plan")
                continue
            if component[0] != mix[kind][0]:
                faults.append(f"{name}: cell {component[0]}, the plan gives {mix[kind][0]}")
            if component[1] is None:
                faults.append(f"{name}: not placed")
                continue
            spares[name] = (group, kind)
            groups.setdefault(group, {}).setdefault(kind, []).append(name)
            continue
        match = TIE_NAME.match(name)
        if match:
            if component[0] != tie_master:
                faults.append(f"{name}: cell {component[0]}, the plan gives {tie_master}")
            ties[match.group(1)] = name

    for used in args.used:
        if used not in spares:
            faults.append(f"{used}: listed as used but no such spare")

    # Mix of each group
    for group, kinds in sorted(groups.items()):
        for kind, (_, count) in mix.items():
            have = len(kinds.get(kind, []))
            if have != count:
                faults.append(f"group {group}: {have} {kind}, the plan gives {count}")
        if group not in ties:
            faults.append(f"group {group}: no tie cell")

    # Ties and open outputs of every unused spare
    tie_nets = {}
    for group, tie in ties.items():
        outputs = [pin for pin, info in cells[tie_master]["pins"].items() if info["direction"] == "OUTPUT"]
        for pin in outputs:
            if (tie, pin) in pin_net:
                tie_nets[pin_net[(tie, pin)]] = tie
    unused = {}
    for name, (group, kind) in spares.items():
        master = components[name][0]
        if name in args.used:
            # A used spare keeps no input open, and its output drives a net
            for pin, info in cells[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if info["direction"] == "INPUT" and net is None:
                    faults.append(f"{name}/{pin}: input of a used spare left open")
                if info["direction"] == "OUTPUT" and (net is None or len(nets.get(net, [])) < 2):
                    faults.append(f"{name}/{pin}: output of a used spare drives nothing")
            continue
        bad = False
        for pin, info in cells[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if info["direction"] == "INPUT":
                if net is None:
                    faults.append(f"{name}/{pin}: input not tied")
                    bad = True
                elif net not in tie_nets:
                    faults.append(f"{name}/{pin}: input on {net}, not on a tie net")
                    bad = True
            elif info["direction"] == "OUTPUT" and net is not None:
                others = [entry for entry in nets[net] if entry != (name, pin)]
                if others:
                    faults.append(f"{name}/{pin}: output connected to {net}")
                    bad = True
        if not bad:
            unused.setdefault(kind, []).append(centre(components[name], cells))

    # Reach from every register to the nearest unused spare of each kind
    registers = []
    for name, component in components.items():
        master = component[0]
        if name in spares or component[1] is None or master not in cells:
            continue
        if cells[master]["class"] == "BLOCK":
            continue
        if re.match(r"(SDF|DFF)", master):
            registers.append((name, centre(component, cells)))
    reach = {}
    for kind in mix:
        sites = unused.get(kind, [])
        if not sites:
            faults.append(f"no unused spare of kind {kind}")
            continue
        worst = (0.0, None)
        for name, (x, y) in registers:
            nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in sites)
            if nearest > worst[0]:
                worst = (nearest, name)
        reach[kind] = worst
        if worst[0] > REACH_UM:
            faults.append(f"register {worst[1]} is {worst[0]:.1f} um from the nearest {kind} spare "
                          f"(reach {REACH_UM:.0f} um)")

    # Area share
    cell_area = 0.0
    spare_area = 0.0
    for name, component in components.items():
        master = component[0]
        info = cells.get(master)
        if info is None or info["class"] == "BLOCK" or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area = info["size"][0] * info["size"][1]
        cell_area += area
        if name in spares or TIE_NAME.match(name):
            spare_area += area

    counts = {kind: sum(len(kinds.get(kind, [])) for kinds in groups.values()) for kind in mix}
    print(f"{args.level}: {len(groups)} spare groups, {len(spares)} spares and {len(ties)} ties, "
          f"{len(registers)} registers")
    print("  mix: " + ", ".join(f"{kind} {counts[kind]}" for kind in mix))
    print(f"  area {spare_area:.1f} um2 of {cell_area:.1f} um2 of cells ({100 * spare_area / cell_area:.2f}%)")
    print(f"  used by a spare change: {len(args.used)}")
    for kind, (distance, name) in reach.items():
        print(f"  farthest register from an unused {kind}: {distance:.1f} um ({name})")
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"level": args.level, "groups": len(groups), "spares": len(spares), "counts": counts,
                       "spare_area_um2": round(spare_area, 2), "cell_area_um2": round(cell_area, 2),
                       "used": args.used,
                       "reach_um": {kind: round(value[0], 1) for kind, value in reach.items()}}, out, indent=1)

    for fault in faults:
        print("FAULT " + fault)
    if args.expect_fail is not None:
        if any(args.expect_fail in fault for fault in faults):
            print(f"spare check refused the layout as expected: {args.expect_fail}")
            return 0
        print(f"spare check did not refuse the layout with: {args.expect_fail}")
        return 1
    if faults:
        print(f"spare check failed: {len(faults)} faults")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
