#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

SPARE_FLOP = re.compile(r"^spare_g\d+_flop_\d+$")

# Edge of every signal port, by level
PIN_SIDES = {
    "dfu_bank": [
        ("req_*", "N"), ("rsp_*", "N"), ("clk", "N"), ("rst_n", "N"),
        ("fill_*", "S"), ("scan_*", "E"),
    ],
    "dfu_fe": [
        ("query_*", "N"), ("result_*", "N"),
        ("req_*", "S"), ("rsp_*", "S"), ("fetch_*", "S"), ("filled_*", "S"), ("clk", "S"), ("rst_n", "S"),
        ("cfg_*", "E"), ("evt_*", "E"), ("scan_*", "E"),
    ],
    "dfu_top": [
        ("query_*", "N"), ("result_*", "N"),
        ("l2_*", "S"), ("clk", "S"), ("rst_n", "S"),
        ("apb_*", "E"), ("pclk", "E"), ("preset_n", "E"), ("scan_*", "E"),
    ],
}

# Ports that must sit near the middle of their edge (fraction of the edge)
CENTRED = {"dfu_top": [("clk", 0.1), ("rst_n", 0.1)]}

# Layers that signals may use
SIGNAL_LAYERS = {"dfu_bank": "M2-M6", "dfu_fe": "M2-M6", "dfu_top": "M2-M7"}
PIN_LAYERS = {"dfu_bank": {"M4", "M5"}, "dfu_fe": {"M4", "M5"}, "dfu_top": {"M4", "M5", "M6", "M7"}}
SUPPLY_PIN_LAYER = {"dfu_bank": "M6", "dfu_fe": "M6"}

# Utilization of cells, taps and macros over the core after placement. The
# outline is sized for 52% at synthesis, and scan flops, repair buffers and
# taps add to that.
UTILIZATION = (0.45, 0.68)

# Levels whose macros are partitions; their own rows are only held to the upper bound
TOP_LEVELS = {"dfu_top"}

# Free width in front of a macro's pin edge, in um
PIN_EDGE_CLEARANCE = 8.0

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_sizes(extra_lefs):
    """Cell and macro sizes, and the pin edge of each macro, from the kit's LEF and the abstracts."""
    sizes = {}
    pin_edges = {}
    paths = [os.path.join(KIT_LEF, name) for name in os.listdir(KIT_LEF) if name.endswith(".lef")]
    for path in paths + extra_lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["RECT"] and macro.startswith("fake"):
                    pin_edges.setdefault(macro, set()).add(float(words[1]))
    # fakeram signal pins all start at x = 0, the west edge in R0
    west_pinned = {macro for macro, xs in pin_edges.items() if min(xs) == 0.0}
    return sizes, west_pinned


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section in ("COMPONENTS", "PINS", "NETS"):
                pending += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(design, section, pending.strip())
                    pending = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("-"):
        return
    words = text.split()
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        placed = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        design["components"][name] = {"master": words[2], "placement": placed}
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        where = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        box = None
        if layer and where:
            x, y = int(where.group(2)), int(where.group(3))
            box = (x + int(layer.group(2)), y + int(layer.group(3)), x + int(layer.group(4)), y + int(layer.group(5)))
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "box": box,
            "special": "+ SPECIAL" in text,
            "net": re.search(r"\+ NET (\S+)", text).group(1).replace("\\", ""),
        }
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", text)
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]


def read_settings(flow, level):
    """Tcl 'set name value' lines of the level's settings file."""
    settings = {}
    path = os.path.join(flow, level, "setup.tcl")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) ([^\[\s]+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_range(text):
    low, high = text.split("-")
    return int(low[1:]), int(high[1:])


def macro_box(component, sizes, units):
    status, x, y, orient = component["placement"]
    width, height = sizes[component["master"]]
    if ORIENT_NAMES[orient] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(level, def_path, flow, extra_lefs):
    failures = []
    sizes, west_pinned = read_sizes(extra_lefs)
    design = read_def(def_path)
    settings = read_settings(flow, level)
    units = design["units"]
    die = design["die"]

    # Routing layers of the flow
    wanted = layer_range(SIGNAL_LAYERS[level])
    used = layer_range(settings.get("signal_layers", "M1-M9"))
    if used[0] < wanted[0] or used[1] > wanted[1]:
        failures.append(f"signal layers {settings.get('signal_layers')} exceed {SIGNAL_LAYERS[level]}")

    # Macros: placed, fixed, inside the die, on the grid, apart, pins facing logic
    macros = {name: comp for name, comp in design["components"].items()
              if comp["master"] in sizes and comp["master"].startswith(("fake", "dfu_"))}
    boxes = {}
    for name, comp in macros.items():
        if comp["placement"] is None or comp["placement"][0] not in ("FIXED", "FIRM"):
            failures.append(f"macro {name} is not fixed in place")
            continue
        box = macro_box(comp, sizes, units)
        boxes[name] = box
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append(f"macro {name} lies outside the die")
        if (box[0] * 1000) % units or (box[1] * 1000) % units:
            failures.append(f"macro {name} is off the manufacturing grid")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                failures.append(f"macros {first} and {second} overlap")

    clearance = round(PIN_EDGE_CLEARANCE * units)
    for name, box in boxes.items():
        comp = macros[name]
        if comp["master"] not in west_pinned:
            continue
        orient = ORIENT_NAMES[comp["placement"][3]]
        if orient in ("R0", "MX"):
            front = (box[0] - clearance, box[1], box[0], box[3])
        elif orient in ("MY", "R180"):
            front = (box[2], box[1], box[2] + clearance, box[3])
        else:
            failures.append(f"macro {name} is turned {orient}, its pins leave the M4 direction")
            continue
        if front[0] < die[0] or front[2] > die[2]:
            failures.append(f"macro {name} ({orient}) has its pin edge against the die edge")
        for other, other_box in boxes.items():
            if other != name and overlaps(front, other_box):
                failures.append(f"macro {name} ({orient}) has its pin edge against {other}")

    # Keep-outs: no cell within the halo of a macro
    halo_x = round(float(settings.get("sram_halo_x", 0)) * units)
    halo_y = round(float(settings.get("sram_halo_y", 0)) * units)
    intruders = 0
    cell_area = 0.0
    for name, comp in design["components"].items():
        if name in macros or comp["placement"] is None:
            continue
        width, height = sizes.get(comp["master"], (0.0, 0.0))
        cell_area += width * height
        x, y = comp["placement"][1], comp["placement"][2]
        cell = (x, y, x + round(width * units), y + round(height * units))
        for box in boxes.values():
            if overlaps(cell, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)):
                intruders += 1
                break
    if intruders:
        failures.append(f"{intruders} cells stand inside a macro keep-out")

    # Utilization; at the top, of the rows around the partitions
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values()) / units ** 2
    core_area = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2
    if level in TOP_LEVELS:
        utilization = cell_area / (core_area - macro_area)
    else:
        utilization = (cell_area + macro_area) / core_area
    lowest = 0.0 if level in TOP_LEVELS else UTILIZATION[0]
    if not lowest <= utilization <= UTILIZATION[1]:
        failures.append(f"utilization {utilization:.1%} outside {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%}")

    # Pins: sides, layers, supply pins
    width, height = die[2] - die[0], die[3] - die[1]
    sides = PIN_SIDES[level]
    for name, pin in design["pins"].items():
        if pin["special"]:
            if level in SUPPLY_PIN_LAYER and pin["layer"] != SUPPLY_PIN_LAYER[level]:
                failures.append(f"supply pin {name} on {pin['layer']}, not {SUPPLY_PIN_LAYER[level]}")
            continue
        base = name.split("[")[0]
        side = next((edge for pattern, edge in sides if fnmatch.fnmatchcase(base, pattern)), None)
        if side is None:
            failures.append(f"pin has no side in the floorplan: {name}")
            continue
        if pin["box"] is None:
            failures.append(f"pin is not placed: {name}")
            continue
        box = pin["box"]
        x = (box[0] + box[2]) / 2
        actual = {"N": box[3] == die[3], "S": box[1] == die[1], "E": box[2] == die[2], "W": box[0] == die[0]}
        if not actual[side]:
            failures.append(f"pin is not on the {side} edge: {name}")
        if pin["layer"] not in PIN_LAYERS[level]:
            failures.append(f"pin on a layer outside the plan: {name} ({pin['layer']})")
        for pattern, share in CENTRED.get(level, []):
            if name == pattern and abs(x - (die[0] + width / 2)) > share * width:
                failures.append(f"pin {name} is not at the middle of its edge")

    # Scan chains: scan_in[k] through every scan flop to scan_out[k]
    # Spare flops stand outside the chains by the spare plan, and the spare
    # check holds every pin of theirs on a tie net
    flops = {name for name, comp in design["components"].items()
             if comp["master"].startswith("SDFH") and not SPARE_FLOP.match(name)}
    plain = [name for name, comp in design["components"].items() if comp["master"].startswith("DFF")]
    if plain:
        failures.append(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    net_of_term = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of_term[(inst, pin)] = net
    masters = {name: comp["master"] for name, comp in design["components"].items()}

    def scan_loads(net):
        # SI pins, or a partition's scan_in, fed by the net through the
        # buffers and inverters that repair added
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in design["nets"].get(current, []):
                if pin == "SI" or (pin.startswith("scan_in") and inst in macros):
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(inst, "")):
                    driven = net_of_term.get((inst, "Y"))
                    if driven:
                        pending.append(driven)
        return found

    def reaches_port(net, port_net):
        pending = [net]
        while pending:
            current = pending.pop()
            if current == port_net:
                return True
            for inst, pin in design["nets"].get(current, []):
                if pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(inst, "")):
                    driven = net_of_term.get((inst, "Y"))
                    if driven:
                        pending.append(driven)
        return False
    chained = set()
    chain_ports = sorted(name for name, pin in design["pins"].items() if name.startswith("scan_in"))
    for port in chain_ports:
        out_port = port.replace("scan_in", "scan_out")
        net = design["pins"][port]["net"]
        length = 0
        while True:
            followers = scan_loads(net)
            if len(followers) != 1:
                break
            flop, pin = followers[0]
            if flop in chained and flop not in macros:
                failures.append(f"chain from {port} loops at {flop}")
                break
            chained.add(flop)
            length += 1
            if flop in macros:
                net = net_of_term.get((flop, pin.replace("scan_in", "scan_out")))
            else:
                net = net_of_term.get((flop, "QN"))
            if net is None:
                break
        if out_port not in design["pins"] or not reaches_port(net, design["pins"][out_port]["net"]):
            failures.append(f"chain from {port} does not reach {out_port} ({length} flops)")
        else:
            print(f"chain {port} -> {out_port}: {length} flops")
    if flops - chained - set(macros):
        failures.append(f"{len(flops - chained)} scan flops are on no chain")

    print(f"{level}: utilization {utilization:.1%}, {len(boxes)} macros, {len(design['pins'])} pins, "
          f"{len(flops)} scan flops")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a partition")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if the layout is rejected with a failure that contains TEXT")
    args = parser.parse_args()

    failures = check(args.level, args.def_path, args.flow, args.lef)
    groups = {}
    for failure in failures:
        groups.setdefault(failure.split(":")[0], []).append(failure)
    for group in groups.values():
        for failure in group[:5]:
            print("FAIL", failure)
        if len(group) > 5:
            print(f"FAIL ... and {len(group) - 5} more of the same kind")
    if args.expect_fail:
        if not any(args.expect_fail in failure for failure in failures):
            print(f"{args.def_path} must be rejected for: {args.expect_fail}")
            sys.exit(1)
        print(f"{args.def_path} rejected as expected")
        sys.exit(0)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
