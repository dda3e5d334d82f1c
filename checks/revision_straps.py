#!/usr/bin/env python3
"""Hold the top's revision straps to the RTL: every tie pair present, fixed, side by side, strapped as REVISION says."""

import argparse
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
APB_REGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "top", "dfu_apb_regs.sv")

BITS = 8
STRAP_NAME = re.compile(r"^u_apb_regs\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$")
MASTER = {"high": re.compile(r"^TIEHIx1_ASAP7_75t_"), "low": re.compile(r"^TIELOx1_ASAP7_75t_")}
OUTPUT_PIN = {"high": "H", "low": "L"}


def read_revision(path):
    """The revision byte that the APB registers give the straps."""
    with open(path) as source:
        match = re.search(r"localparam\s+logic\s*\[7:0\]\s*REVISION\s*=\s*8'h([0-9a-fA-F]{2})\s*;", source.read())
    if not match:
        sys.exit(f"revision straps: no REVISION = 8'hNN in {path}")
    return int(match.group(1), 16)


def read_widths():
    """Width in um of every kit cell."""
    widths = {}
    for name in sorted(os.listdir(KIT_LEF)):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(KIT_LEF, name)) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    widths[macro] = float(fields[1])
    return widths


def read_def(path):
    """Strap components, and every net with its pins and the layers of its wires and vias."""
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
            elif re.match(r"^(COMPONENTS|NETS) \d+", stripped):
                section = stripped.split()[0].lower()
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
                fields = text.split()
                if not STRAP_NAME.match(fields[1]):
                    continue
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                components[fields[1]] = {
                    "master": fields[2],
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) / units if place else None,
                    "y": int(place.group(3)) / units if place else None,
                }
            else:
                head, _, wiring = text.partition("+")
                name = head.split()[1]
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                nets[name] = {"pins": pins, "wiring": wiring}
    return components, nets, units


def strapped_revision(path):
    """The revision byte that a layout's straps give, from the cell of each pair whose net has loads."""
    components, nets, _ = read_def(path)
    sides = {}
    for net in nets.values():
        straps = [pin for pin in net["pins"] if pin[0] in components and STRAP_NAME.match(pin[0])]
        if len(straps) == 1 and len(net["pins"]) > 1:
            index, side = STRAP_NAME.match(straps[0][0]).groups()
            sides.setdefault(int(index), []).append(side)
    revision = 0
    for index in range(BITS):
        if len(sides.get(index, [])) != 1:
            raise ValueError(f"bit {index} of the straps in {path} reaches {len(sides.get(index, []))} cells, "
                             f"expected 1")
        revision |= (sides[index][0] == "high") << index
    return revision


def pin_layers(wiring, box, units):
    """Layers of the wires, patches and via cuts that reach into a cell's box. A via is
    listed by its cut. Its lower pad is not listed, and a VIA12's M1 pad lies on the tie
    cell's M1 pin where the cut lands on the pin's straight bar."""
    layers = set()
    for segment in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER", wiring):
        match = re.match(r"\s*(M\d+)\s+\( (-?\d+) (-?\d+)", segment)
        if not match:
            continue
        layer, x, y = match.group(1), int(match.group(2)) / units, int(match.group(3)) / units
        points = [(x, y)]
        second = re.search(r"\) \( (\S+) (\S+) \)", segment)
        if second:
            points.append((x if second.group(1) == "*" else int(second.group(1)) / units,
                           y if second.group(2) == "*" else int(second.group(2)) / units))
        inside = [point for point in points
                  if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]
        if not inside:
            continue
        via = re.search(r"\)\s+(\S*VIA\S*|via\S*)", segment)
        if via:
            number = re.search(r"(?i)via(\d)", via.group(1))
            layers.add(f"V{number.group(1)}" if number else via.group(1))
        if not via or second:
            layers.add(layer)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rtl", default=APB_REGS, help="the APB registers, whose REVISION the straps give")
    parser.add_argument("--reference", help="an earlier DEF of the same top, where every strap must stand as here")
    parser.add_argument("--expect-fail", help="pass only if the check fails with this text")
    args = parser.parse_args()

    revision = read_revision(args.rtl)
    widths = read_widths()
    components, nets, units = read_def(args.def_path)
    faults = []

    # Cells of every pair
    pairs = {}
    for name, component in components.items():
        index, side = STRAP_NAME.match(name).groups()
        pairs.setdefault(int(index), {})[side] = (name, component)
    for index in range(BITS):
        for side in ("high", "low"):
            if side not in pairs.get(index, {}):
                faults.append(f"bit {index}: no {side} tie cell")
    for index in sorted(pairs):
        if index >= BITS:
            faults.append(f"bit {index}: a strap beyond the revision byte")

    # Place, status and cell of each, and the pair side by side in one row
    for index in sorted(pairs):
        pair = pairs[index]
        for side, (name, component) in pair.items():
            if not MASTER[side].match(component["master"]):
                faults.append(f"{name}: cell {component['master']}, not a tie-{side} cell")
            if component["status"] != "FIXED":
                faults.append(f"{name}: {component['status'].lower()}, not fixed")
        if len(pair) != 2 or any(component["x"] is None for _, component in pair.values()):
            continue
        (high_name, high), (low_name, low) = pair["high"], pair["low"]
        left, right = sorted([high, low], key=lambda component: component["x"])
        gap = right["x"] - left["x"] - widths.get(left["master"], 0.0)
        if abs(high["y"] - low["y"]) > 1e-6 or abs(gap) > 1e-6:
            faults.append(f"bit {index}: {high_name} at ({high['x']:.3f}, {high['y']:.3f}) and {low_name} at "
                          f"({low['x']:.3f}, {low['y']:.3f}) are not side by side")

    # One group: the pairs abut in one row
    placed = sorted((component for pair in pairs.values() for _, component in pair.values()
                     if component["x"] is not None), key=lambda component: component["x"])
    if placed:
        rows = {round(component["y"], 3) for component in placed}
        span = placed[-1]["x"] + widths.get(placed[-1]["master"], 0.0) - placed[0]["x"]
        width = sum(widths.get(component["master"], 0.0) for component in placed)
        if len(rows) > 1 or span - width > 1e-6:
            faults.append(f"the straps are not one group: {len(rows)} rows, {span:.3f} um wide for "
                          f"{width:.3f} um of cells")

    # Unmoved since the reference layout
    if args.reference:
        reference, _, _ = read_def(args.reference)
        for name, component in components.items():
            before = reference.get(name)
            if before is None:
                faults.append(f"{name}: not in {args.reference}")
            elif (before["x"], before["y"]) != (component["x"], component["y"]):
                faults.append(f"{name}: moved from ({before['x']:.3f}, {before['y']:.3f}) to "
                              f"({component['x']:.3f}, {component['y']:.3f})")

    # Each bit's net reaches exactly one cell of its pair, the one that gives REVISION's bit
    strap_pins = {(name, OUTPUT_PIN[side]): (index, side) for index, pair in pairs.items()
                  for side, (name, _) in pair.items()}
    driven = {}
    for net_name, net in nets.items():
        straps = [strap_pins[pin] for pin in net["pins"] if pin in strap_pins]
        if not straps:
            continue
        loads = [pin for pin in net["pins"] if pin not in strap_pins]
        bits = sorted({index for index, _ in straps})
        if len(straps) > 1:
            faults.append(f"net {net_name} reaches {len(straps)} strap cells, of bits {bits}")
        if loads:
            for index, side in straps:
                driven.setdefault(index, []).append((side, net_name, net))
    lines = []
    for index in range(BITS):
        value = (revision >> index) & 1
        want = "high" if value else "low"
        found = driven.get(index, [])
        if len(found) != 1:
            faults.append(f"bit {index}: its net reaches {len(found)} cells of its pair, expected 1")
            continue
        side, net_name, net = found[0]
        if side != want:
            faults.append(f"bit {index}: strapped to the tie-{side} cell, REVISION gives {value}")
            continue
        name, component = pairs[index][side]
        layers = "unrouted"
        if component["x"] is not None and net["wiring"].count("ROUTED"):
            box = (component["x"], component["y"], component["x"] + widths.get(component["master"], 0.0),
                   component["y"] + 0.27)
            found = pin_layers(net["wiring"], box, units)
            layers = " ".join(sorted(found, key=lambda layer: 2 * int(layer[1:]) + (layer[0] == "V"))) or "none over the cell"
        lines.append(f"  bit {index} = {value}: net {net_name} on {name}, layers over the cell: {layers}")

    print(f"revision straps: REVISION 0x{revision:02x} from {os.path.relpath(args.rtl)}, {len(components)} tie cells "
          f"in {args.def_path}")
    print("\n".join(lines))
    print("  the tie outputs are on M1 alone, so a flip moves at least the bit's V1 cut and its M2")
    print("  dont_touch is not written to DEF; fixed and unmoved stand for it here")
    for fault in faults:
        print(f"FAIL {fault}")

    if args.expect_fail:
        if any(args.expect_fail in fault for fault in faults):
            print(f"rejected as expected: {args.expect_fail}")
            sys.exit(0)
        print(f"expected a failure with '{args.expect_fail}'")
        sys.exit(1)
    if faults:
        sys.exit(1)
    print("revision straps passed")


if __name__ == "__main__":
    main()
