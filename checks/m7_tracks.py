#!/usr/bin/env python3
"""Free tracks in the routed top and the buses that use them: M7 over the middle of each bank, and M2, M4 and M6
across the middle of the die in every channel."""

import argparse
import math
import re
import sys
from collections import Counter

# Track pitch and offset in um
M7_TRACK = (0.064, 0.016)
HORIZONTAL_TRACKS = {"M2": (0.036, 0.009), "M4": (0.048, 0.012), "M6": (0.064, 0.016)}
# A strap blocks every track whose centre lies within half its width plus this
STRAP_CLEARANCE = 0.024 + 0.012
BUS_NAMES = [
    ("response", ("rsp_",)),
    ("fill", ("fill_",)),
    ("request", ("req_",)),
    ("configuration", ("cfg_", "evt_")),
    ("scan", ("scan_",)),
]
BUSES = [name for name, _ in BUS_NAMES] + ["clock", "other"]
PARTITION = re.compile(r"u_bank\d+|u_fe")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
PATCH = re.compile(r"\bRECT\b")
ROUTE = re.compile(r"(?:ROUTED|NEW) (M\d+) (.*)")
SPECIAL = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)")


def chains(text):
    """Point chains of one routing element, DEF units, with '*' resolved."""
    text = PATCH.split(text)[0]
    for part in text.split("VIRTUAL"):
        points = []
        for x, y in POINT.findall(part):
            if not points:
                if "*" in (x, y):
                    break
                points.append((int(x), int(y)))
            else:
                last = points[-1]
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if len(points) > 1:
            yield points


class Net:
    __slots__ = ("pins", "use", "wires")

    def __init__(self):
        self.pins = []
        self.use = "SIGNAL"
        self.wires = []


def read_def(path):
    """Units, die, partition placements, special wires and nets of a DEF, read line by line."""
    units = 1000
    die = None
    placements = {}
    special = []
    nets = {}
    routed = False
    section = None
    net = None
    header = ""
    for line in open(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue

        # Sections
        if stripped.startswith("END "):
            if stripped in ("END NETS", "END SPECIALNETS", "END COMPONENTS"):
                section = None
                if net is not None:
                    net.pins = re.findall(r"\( (\S+) (\S+) \)", header.split("+", 1)[0])
                    net = None
            continue
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                xs, ys = values[0::2], values[1::2]
                die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif re.match(r"(COMPONENTS|SPECIALNETS|NETS) \d+", stripped):
                section = stripped.split()[0]
            continue

        # Partition placements
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", stripped)
            if match and PARTITION.fullmatch(match.group(1)):
                name, master, x, y, orientation = match.groups()
                placements[name] = (master, int(x) / units, int(y) / units, orientation)
            continue

        # Power straps
        if section == "SPECIALNETS":
            match = SPECIAL.search(stripped)
            if match:
                layer, width, x0, y0, x1, y1 = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                special.append((layer, int(width) / units, x0 / units, y0 / units, x1 / units, y1 / units))
            continue

        # Regular nets
        if stripped.startswith("- "):
            if net is not None:
                net.pins = re.findall(r"\( (\S+) (\S+) \)", header.split("+", 1)[0])
            net = Net()
            nets[stripped.split()[1]] = net
            header = stripped
        elif net is None:
            continue
        elif "+" not in header:
            header += " " + stripped
        if "+ USE " in stripped:
            net.use = stripped.split("+ USE ")[1].split()[0]
        match = ROUTE.search(stripped)
        if match:
            routed = True
            layer = match.group(1)
            if layer in HORIZONTAL_TRACKS or layer == "M7":
                for points in chains(match.group(2)):
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        net.wires.append((layer, x0, y0, x1, y1))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return units, die, placements, special, nets, routed


def macro_size(path, macro):
    text = open(path).read()
    match = re.search(rf"^MACRO {macro}\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no SIZE for macro {macro}")
    return float(match.group(1)), float(match.group(2))


def footprint(placement, size):
    """(x0, y0, x1, y1) of a placed partition in um; E, W, FE and FW turn it by 90 degrees."""
    _master, x, y, orientation = placement
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, round(x + width, 6), round(y + height, 6)


def tracks(low, high, pitch, offset):
    first = math.ceil((low - offset) / pitch - 1e-9)
    last = math.floor((high - offset) / pitch + 1e-9)
    return [offset + pitch * k for k in range(first, last + 1)]


def crossing_line(die, bank_boxes):
    """x the channels are counted at: the middle of the gap between two columns of banks, else of the die."""
    columns = []
    for x0, _y0, x1, _y1 in sorted(bank_boxes):
        if columns and x0 < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], x1)
        else:
            columns.append([x0, x1])
    if len(columns) == 2:
        return (columns[0][1] + columns[1][0]) / 2
    return (die[0] + die[2]) / 2


def bands(die, boxes):
    """Horizontal bands that no partition covers, each as (name, low, high), south first."""
    rows = []
    for name, (_x0, y0, _x1, y1) in sorted(boxes.items(), key=lambda item: item[1][1]):
        if rows and y0 < rows[-1][1]:
            rows[-1][1] = max(rows[-1][1], y1)
            rows[-1][2].append(name)
        else:
            rows.append([y0, y1, [name]])
    found = []
    if rows[0][0] > die[1]:
        found.append(("south", die[1], rows[0][0]))
    channel = 0
    for below, above in zip(rows, rows[1:]):
        if above[0] <= below[1]:
            continue
        if "u_fe" in below[2] + above[2]:
            name = "fe_channel"
        else:
            channel += 1
            name = f"channel_{channel}"
        found.append((name, below[1], above[0]))
    if rows[-1][1] < die[3]:
        found.append(("north", rows[-1][1], die[3]))
    return found


def partition_bus(connections):
    for name, prefixes in BUS_NAMES:
        for instance, pin in connections:
            if instance.startswith(("u_bank", "u_fe")) and pin.startswith(prefixes):
                return name
    return None


def bus_of(name, nets, cell_nets, direct, depth=8):
    """The bus of a net, found through the repeaters and gates between it and a partition pin."""
    if nets[name].use == "CLOCK" or any(PARTITION.fullmatch(instance) and pin == "clk"
                                        for instance, pin in nets[name].pins):
        return "clock"
    seen = {name}
    frontier = [name]
    for _ in range(depth):
        for current in frontier:
            if current not in direct:
                direct[current] = partition_bus(nets[current].pins)
            if direct[current]:
                return direct[current]
        following = []
        for current in frontier:
            for instance, _pin in nets[current].pins:
                if instance.startswith(("u_bank", "u_fe")) or instance == "PIN":
                    continue
                for other in cell_nets.get(instance, ()):
                    if other not in seen:
                        seen.add(other)
                        following.append(other)
        frontier = following
    return "other"


def share(used, free):
    return 100.0 * used / free if free else math.inf


def rst_table(headings, rows):
    """A reStructuredText simple table; headings is a list of heading lines, one string per column."""
    widths = [max(len(cell) for cell in column) for column in zip(*headings, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in headings]
    lines.append(border)
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [border, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bank-lef", required=True, help="abstract of the bank, for its size")
    parser.add_argument("--fe-lef", required=True, help="abstract of the front end, for its size")
    parser.add_argument("--limit-pct", type=float, default=90.0,
                        help="most share of the free tracks that a bank or a channel may use")
    parser.add_argument("--rst", metavar="FILE", help="also write both tables as RST into FILE")
    args = parser.parse_args()

    units, die, placements, special, nets, routed = read_def(args.def_path)
    if not routed:
        sys.exit(f"{args.def_path}: no net has a routed wire, so the DEF holds no routing")
    banks = sorted(name for name in placements if name.startswith("u_bank"))
    if not banks:
        sys.exit(f"{args.def_path}: no bank instance")
    if "u_fe" not in placements:
        sys.exit(f"{args.def_path}: no u_fe instance")
    sizes = {"u_fe": macro_size(args.fe_lef, placements["u_fe"][0])}
    for bank in banks:
        sizes[bank] = macro_size(args.bank_lef, placements[bank][0])
    boxes = {name: footprint(placements[name], sizes[name]) for name in placements}

    cell_nets = {}
    for name, net in nets.items():
        for instance, _pin in net.pins:
            cell_nets.setdefault(instance, []).append(name)
    buses = {}
    direct = {}

    def bus(name):
        if name not in buses:
            buses[name] = bus_of(name, nets, cell_nets, direct)
        return buses[name]

    straps = [(width, x0, min(y0, y1), max(y0, y1)) for layer, width, x0, y0, x1, y1 in special
              if layer == "M7" and x0 == x1 and width > 0]
    if not straps:
        sys.exit(f"{args.def_path}: no M7 strap")
    failures = []

    # Wires the tables count
    line = crossing_line(die, [boxes[bank] for bank in banks])
    vertical = []
    across = []
    for name, net in nets.items():
        for layer, x0, y0, x1, y1 in net.wires:
            if layer == "M7" and x0 == x1 and y0 != y1:
                vertical.append((name, x0 / units, min(y0, y1) / units, max(y0, y1) / units))
            # Half-open, so that two wires that meet on the line count once
            elif layer != "M7" and y0 == y1 and min(x0, x1) <= line * units < max(x0, x1):
                across.append((name, layer, y0 / units))

    # M7 over the middle of each bank
    bank_rows = []
    for bank in banks:
        x0, y0, x1, y1 = boxes[bank]
        middle = (y0 + y1) / 2
        columns = tracks(x0, x1, *M7_TRACK)
        blocked = set()
        for strap_width, x, low, high in straps:
            if low <= middle <= high:
                blocked.update(t for t in columns if abs(t - x) < strap_width / 2 + STRAP_CLEARANCE)
        uses = Counter(bus(name) for name, x, low, high in vertical if x0 <= x <= x1 and low < middle < high)
        free = len(columns) - len(blocked)
        used_pct = share(sum(uses.values()), free)
        bank_rows.append((bank, len(columns), len(blocked), free, uses, used_pct))
        if used_pct > args.limit_pct:
            failures.append(f"{bank}: M7 wires over its middle take {used_pct:.1f}% of its {free} free tracks, "
                            f"more than the {args.limit_pct:g}% limit")

    # M2, M4 and M6 across the middle of the die in every channel
    m6_straps = [(width, min(y0, y1), min(x0, x1), max(x0, x1)) for layer, width, x0, y0, x1, y1 in special
                 if layer == "M6" and y0 == y1 and width > 0]
    band_rows = []
    for band, low, high in bands(die, boxes):
        capacity = {}
        for layer, (pitch, offset) in HORIZONTAL_TRACKS.items():
            capacity[layer] = tracks(low, high, pitch, offset)
        blocked = set()
        for strap_width, y, west, east in m6_straps:
            if west <= line <= east:
                blocked.update(t for t in capacity["M6"] if abs(t - y) < strap_width / 2 + STRAP_CLEARANCE)
        crossings = Counter()
        uses = Counter()
        for name, layer, y in across:
            if low <= y <= high:
                crossings[layer] += 1
                uses[bus(name)] += 1
        free = {layer: len(capacity[layer]) for layer in HORIZONTAL_TRACKS}
        free["M6"] -= len(blocked)
        upper_pct = share(crossings["M4"] + crossings["M6"], free["M4"] + free["M6"])
        all_pct = share(sum(crossings.values()), sum(free.values()))
        band_rows.append((band, low, high, crossings, capacity, len(blocked), uses, upper_pct, all_pct))
        if all_pct > args.limit_pct:
            failures.append(f"{band} ({low:.3f} to {high:.3f} um): M2, M4 and M6 wires across x = {line:.3f} um "
                            f"take {all_pct:.1f}% of its {sum(free.values())} free tracks, "
                            f"more than the {args.limit_pct:g}% limit")

    # Tables
    print("bank,tracks,under_straps,free," + ",".join(BUSES) + ",used_pct")
    for bank, count, blocked, free, uses, used_pct in bank_rows:
        print(f"{bank},{count},{blocked},{free}," + ",".join(str(uses[name]) for name in BUSES) + f",{used_pct:.1f}")
    print()
    print("band,y_low,y_high,line_x,m2_wires,m4_wires,m6_wires,m2_tracks,m4_tracks,m6_tracks,m6_under_straps,"
          + ",".join(BUSES) + ",m4_m6_pct,m2_m6_pct")
    for band, low, high, crossings, capacity, blocked, uses, upper_pct, all_pct in band_rows:
        print(f"{band},{low:.3f},{high:.3f},{line:.3f},"
              + ",".join(str(crossings[layer]) for layer in HORIZONTAL_TRACKS) + ","
              + ",".join(str(len(capacity[layer])) for layer in HORIZONTAL_TRACKS) + f",{blocked},"
              + ",".join(str(uses[name]) for name in BUSES) + f",{upper_pct:.1f},{all_pct:.1f}")

    if args.rst:
        lines = [f".. Generated by checks/m7_tracks.py from {args.def_path}; do not edit.", ""]
        headings = [["bank", "M7", "under", "free", "response", "fill", "request", "config.", "scan", "clock",
                     "other", "share of"],
                    ["", "tracks", "straps", "", "", "", "", "", "", "", "", "free tracks"]]
        rows = [[f"``{bank}``", str(count), str(blocked), str(free)] + [str(uses[name]) for name in BUSES]
                + [f"{used_pct:.1f}%"] for bank, count, blocked, free, uses, used_pct in bank_rows]
        lines += rst_table(headings, rows)
        titles = {"south": "south strip", "north": "north strip", "fe_channel": "channel below ``u_fe``"}
        headings = [["band", "y (um)", "M2", "M4", "M6", "response", "fill", "request", "config.", "scan",
                     "clock", "other", "share of", "share of"],
                    ["", "", "wires /", "wires /", "wires /", "", "", "", "", "", "", "", "M4 and M6", "M2 to M6"],
                    ["", "", "tracks", "tracks", "free", "", "", "", "", "", "", "", "", ""]]
        rows = []
        for band, low, high, crossings, capacity, blocked, uses, upper_pct, all_pct in band_rows:
            free = {layer: len(capacity[layer]) for layer in HORIZONTAL_TRACKS}
            free["M6"] -= blocked
            rows.append([titles.get(band, band.replace("_", " ")), f"{low:.3f} to {high:.3f}"]
                        + [f"{crossings[layer]} / {free[layer]}" for layer in HORIZONTAL_TRACKS]
                        + [str(uses[name]) for name in BUSES] + [f"{upper_pct:.1f}%", f"{all_pct:.1f}%"])
        lines += rst_table(headings, rows)
        with open(args.rst, "w") as handle:
            handle.write("\n".join(lines))

    for failure in failures:
        print(failure, file=sys.stderr)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
