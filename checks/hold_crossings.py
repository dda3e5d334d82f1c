#!/usr/bin/env python3
"""The top's hold buffers by the crossing they pad, checked against the stage's cells report."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets"))
import common  # noqa: E402
from doc_blocks import table  # noqa: E402

MISSED = 1

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
PASSING = re.compile(r"^(BUF|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUS_BIT = re.compile(r"\[\d+\]$")
CONE_LIMIT = 20000

FILL_PORT = re.compile(r"^l2_fill_")
SCAN_PORT = re.compile(r"^scan_(in|out|en)")
RESET_PORT = {"rst_n", "preset_n"}
RESET_MODULE = "u_reset_ctrl"
FILL_MODULE = "u_fill_buffer"
RESPONSE_MODULE = "u_rsp_station"
REQUEST_MODULE = "u_req_station"
BANK = re.compile(r"^u_bank\d+$")
FRONT_END = "u_fe"

CROSSINGS = [
    "L2 fill data into the fill buffer entries",
    "banks into the response station",
    "front end into the request station or banks",
    "other port inputs",
    "port outputs",
    "scan links at the ports and partitions",
    "scan links of the top's own chains",
    "reset",
]


class Unclassified(Exception):
    """Raised when a chain's start or end points cannot be found."""


def bus(pin):
    return BUS_BIT.sub("", pin)


def module(instance):
    return instance.split(".")[0]


def read_cells_report(path):
    if not os.path.isfile(path):
        common.stop(f"missing cells report {path}")
    text = open(path).read()
    cells = re.search(r"^standard cells (\d+), area ([\d.]+) um2$", text, re.M)
    hold = re.search(r"^hold buffers (\d+), area ([\d.]+) um2, ([\d.]+)% of cell area$", text, re.M)
    if not cells or not hold:
        common.stop(f"{path} has no standard-cell or hold-buffer line")
    return {"cells": int(cells.group(1)), "area": cells.group(2),
            "hold": int(hold.group(1)), "hold area": hold.group(2), "share": hold.group(3)}


class Design:
    def __init__(self, components, ports, nets, lef_pins, partitions):
        self.components = components
        self.ports = ports
        self.lef_pins = lef_pins
        self.partitions = partitions
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        for name, net in nets.items():
            for instance, pin in net["pins"]:
                self.net_of[(instance, pin)] = name
                if self.drives(instance, pin):
                    self.driver[name] = (instance, pin)
                else:
                    self.loads.setdefault(name, []).append((instance, pin))

    def pins(self, instance, direction):
        master = self.components[instance]
        if master not in self.lef_pins:
            raise Unclassified(f"no LEF pins for {master} ({instance})")
        return [pin for pin, (way, _) in self.lef_pins[master].items() if way == direction]

    def drives(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin, ("", 0, 0, "INPUT"))[3] == "INPUT"
        master = self.components.get(instance)
        if master is None:
            raise Unclassified(f"net pin on {instance}, which is no component")
        return self.lef_pins.get(master, {}).get(pin, ("INPUT",))[0] == "OUTPUT"

    def is_partition(self, instance):
        return self.components.get(instance) in self.partitions

    def boundary(self, instance):
        """True where a timing path starts or ends: ports, partition pins and sequential cells."""
        return instance == "PIN" or self.is_partition(instance) or SEQUENTIAL.match(self.components[instance])

    def starts(self, net):
        """(kind, name) of every launch point in the fan-in of a net."""
        found = set()
        queue = [net]
        seen = set()
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            if len(seen) > CONE_LIMIT:
                raise Unclassified(f"fan-in of {net} passes {CONE_LIMIT} nets")
            if name not in self.driver:
                raise Unclassified(f"net {name} has no driver")
            instance, pin = self.driver[name]
            if self.boundary(instance):
                found.add(self.start_point(instance, pin))
                continue
            inputs = self.pins(instance, "INPUT")
            if not inputs:
                found.add(("constant", self.components[instance]))
            for input_pin in inputs:
                if (instance, input_pin) in self.net_of:
                    queue.append(self.net_of[(instance, input_pin)])
        return found

    def ends(self, net):
        """(kind, name, through logic) of every capture point in the fan-out of a net."""
        found = set()
        queue = [(net, False)]
        seen = set()
        while queue:
            name, through_logic = queue.pop()
            if (name, through_logic) in seen:
                continue
            seen.add((name, through_logic))
            if len(seen) > CONE_LIMIT:
                raise Unclassified(f"fan-out of {net} passes {CONE_LIMIT} nets")
            for instance, pin in self.loads.get(name, []):
                if self.boundary(instance):
                    found.add(self.end_point(instance, pin) + (through_logic,))
                    continue
                logic = through_logic or not PASSING.match(self.components[instance])
                for output_pin in self.pins(instance, "OUTPUT"):
                    if (instance, output_pin) in self.net_of:
                        queue.append((self.net_of[(instance, output_pin)], logic))
        return found

    def start_point(self, instance, pin):
        if instance == "PIN":
            if SCAN_PORT.match(pin):
                return ("scan port", bus(pin))
            if pin in RESET_PORT:
                return ("reset port", pin)
            if FILL_PORT.match(pin):
                return ("fill port", bus(pin))
            return ("port", bus(pin))
        if self.is_partition(instance):
            if pin.startswith("scan_"):
                return ("partition scan", f"{instance}/{bus(pin)}")
            return ("partition", f"{instance}/{bus(pin)}")
        return ("register", module(instance))

    def end_point(self, instance, pin):
        if instance == "PIN":
            if SCAN_PORT.match(pin):
                return ("scan port", bus(pin))
            return ("port", bus(pin))
        if self.is_partition(instance):
            if pin.startswith("scan_"):
                return ("partition scan", f"{instance}/{bus(pin)}")
            return ("partition", f"{instance}/{bus(pin)}")
        if pin == "SI":
            return ("scan input", module(instance))
        return ("register", module(instance))


def chain_ends(design, name):
    """Input net of the chain's first hold buffer and output net of its last, for one member."""
    first = name
    seen = {first}
    while True:
        inputs = design.pins(first, "INPUT")
        if len(inputs) != 1 or (first, inputs[0]) not in design.net_of:
            raise Unclassified(f"{first} has no single connected input")
        net = design.net_of[(first, inputs[0])]
        driver = design.driver.get(net, ("", ""))[0]
        if not driver.startswith("hold") or driver in seen:
            break
        first = driver
        seen.add(first)
    outputs = design.pins(name, "OUTPUT")
    if len(outputs) != 1 or (name, outputs[0]) not in design.net_of:
        raise Unclassified(f"{name} has no single connected output")
    return net, design.driver.get(net, ("", ""))[0], design.net_of[(name, outputs[0])]


def partition_group(name):
    instance = name.split("/")[0]
    return "u_bank*" if BANK.match(instance) else instance


def classify(starts, ends):
    start_kinds = {kind for kind, _ in starts} - {"constant"}
    if not start_kinds:
        raise Unclassified("no launch point")
    if not ends:
        raise Unclassified("no capture point")
    start_partitions = {name.split("/")[0] for kind, name in starts if kind == "partition"}
    end_modules = {name for kind, name, _ in ends if kind == "register"}
    end_partitions = {name.split("/")[0] for kind, name, _ in ends if kind == "partition"}
    end_kinds = {kind for kind, _, _ in ends}

    if "scan port" in start_kinds | end_kinds or "partition scan" in start_kinds | end_kinds:
        return CROSSINGS[5]
    direct_scan = any(kind == "scan input" and not logic for kind, _, logic in ends)
    if direct_scan and start_kinds == {"register"}:
        return CROSSINGS[6]
    outside = start_kinds & {"fill port", "port", "reset port", "partition"}
    if end_kinds == {"register"} and outside == {"fill port"} and end_modules == {FILL_MODULE}:
        return CROSSINGS[0]
    if outside == {"partition"} and end_kinds == {"register"} and end_modules == {RESPONSE_MODULE} \
            and all(BANK.match(instance) for instance in start_partitions):
        return CROSSINGS[1]
    if outside == {"partition"} and start_partitions == {FRONT_END} and end_kinds <= {"register", "partition"} \
            and end_modules <= {REQUEST_MODULE} and all(BANK.match(instance) for instance in end_partitions):
        return CROSSINGS[2]
    if "port" in end_kinds:
        return CROSSINGS[4]
    if outside == {"port"}:
        return CROSSINGS[3]
    if outside <= {"reset port"} and {name for kind, name in starts if kind == "register"} <= {RESET_MODULE}:
        return CROSSINGS[7]

    # Anything else is named by its sources and destinations. A port or
    # partition pin among the sources names the crossing on its own, since
    # the top's own register paths need no padding of their own.
    if outside:
        sources = sorted({"l2_fill_*" if kind == "fill port" else name if kind in ("port", "reset port")
                          else partition_group(name) for kind, name in starts if kind in outside})
    else:
        sources = sorted({name for kind, name in starts if kind == "register"})
    destinations = sorted(end_modules | {partition_group(name) for kind, name, _ in ends if kind == "partition"}
                          | {name for kind, name, _ in ends if kind == "scan input"})
    return f"other: {' and '.join(sources)} into {' and '.join(destinations)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--lef", action="append", default=[], help="partition LEF, once for each partition")
    parser.add_argument("--cells", required=True, help="the stage's cells report")
    parser.add_argument("--layout", help="layout named in the first line of the table (the DEF by default)")
    parser.add_argument("--out", help="RST file for the table")
    parser.add_argument("--detail", help="CSV file with one line a hold buffer")
    args = parser.parse_args()

    try:
        lef_pins = common.read_lef_pins(common.kit_lefs() + args.lef)
        sizes = common.read_lef_sizes(common.kit_lefs() + args.lef)
        partitions = set(common.read_lef_sizes(args.lef))
        _, components, ports, nets = common.read_def_nets(args.def_path)
        netlist = dict(common.level_cells(args.netlist, "dfu_top"))
    except common.CheckError as error:
        common.stop(error)
    if not partitions:
        common.stop("no partition LEF given")
    report = read_cells_report(args.cells)

    # Cell area as the stage reports it
    area = 0.0
    cells = 0
    holds = {}
    for name, master in components.items():
        if master in partitions or PHYSICAL.match(master):
            continue
        if master not in sizes:
            common.stop(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        cells += 1
        area += width * height
        if name.startswith("hold"):
            holds[name] = (master, width * height)
    if not holds:
        common.stop(f"{args.def_path} holds no hold buffer")
    netlist_holds = {name: master for name, master in netlist.items() if name.startswith("hold")}
    if netlist_holds != {name: master for name, (master, _) in holds.items()}:
        differing = sorted(set(netlist_holds.items()) ^ {(name, master) for name, (master, _) in holds.items()})
        common.stop(f"{args.netlist} and {args.def_path} differ in their hold buffers, such as {differing[0][0]}")

    # Crossing of every buffer
    design = Design(components, ports, nets, lef_pins, partitions)
    crossing = {}
    unclassified = []
    detail = []
    for name in sorted(holds, key=lambda item: (len(item), item)):
        try:
            input_net, driver, output_net = chain_ends(design, name)
            starts = design.starts(input_net)
            ends = design.ends(output_net)
            crossing[name] = classify(starts, ends)
        except Unclassified as error:
            unclassified.append(f"{name}: {error}")
            continue
        detail.append([name, holds[name][0], f"{holds[name][1]:.5f}", crossing[name], driver or "port",
                       " ".join(sorted(f"{kind}:{point}" for kind, point in starts)),
                       " ".join(sorted(f"{kind}:{point}" for kind, point, _ in ends))])

    if args.detail:
        os.makedirs(os.path.dirname(os.path.abspath(args.detail)), exist_ok=True)
        with open(args.detail, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["instance", "cell", "area_um2", "crossing", "driver", "starts", "ends"])
            writer.writerows(detail)

    # Table
    totals = {name: [0, 0.0] for name in CROSSINGS}
    for name, place in crossing.items():
        totals.setdefault(place, [0, 0.0])
        totals[place][0] += 1
        totals[place][1] += holds[name][1]
    others = sorted((place for place in totals if place not in CROSSINGS), key=lambda place: -totals[place][0])
    hold_area = sum(cell_area for _, cell_area in holds.values())
    rows = [[place, f"{totals[place][0]:,}", f"{totals[place][1]:.1f}", f"{100.0 * totals[place][1] / area:.2f}%"]
            for place in CROSSINGS + others]
    rows.append(["total", f"{len(holds):,}", f"{hold_area:.1f}", f"{100.0 * hold_area / area:.2f}%"])
    layout = args.layout or f"{args.def_path} (SHA-256 {common.sha256_prefix(args.def_path)})"
    text = "\n".join([f".. Generated by checks/hold_crossings.py from {layout}; do not edit.", "",
                      table(["crossing", "buffers", "area (um2)", "share of cell area"], rows), ""])
    print(text)

    failures = []
    ours = {"cells": cells, "area": f"{area:.1f}", "hold": len(holds), "hold area": f"{hold_area:.1f}",
            "share": f"{100.0 * hold_area / area:.2f}"}
    for key, value in ours.items():
        if str(value) != str(report[key]):
            failures.append(f"{key} {value} disagrees with {report[key]} in {args.cells}")
    if unclassified:
        failures.append(f"{len(unclassified)} of the hold buffers cannot be classified, such as {unclassified[0]}")
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(MISSED)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(f"{len(holds)} hold buffers classified, totals agree with {args.cells}")


if __name__ == "__main__":
    main()
