#!/usr/bin/env python3
"""Flops outside the scan chains, the chain bits and ports that their state reaches in a capture, and the shift runs' chains against the delivered chain file."""

import argparse
import sys
from pathlib import Path

from netlist import read_netlist
from scan_chains import cell_kind, cell_outputs

PASSED_THROUGH = ("logic", "buffer", "inverter")


class Stop(Exception):
    pass


def read_order(path):
    """{flop: (chain, position)} of a chain file."""
    if not Path(path).is_file():
        raise Stop(f"missing {path}")
    places = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise Stop(f"{path}:{number}: not a chain line: {line}")
        places[words[2]] = (int(words[0]), int(words[1]))
    if not places:
        raise Stop(f"{path} lists no flop")
    return places


def first_difference(delivered, traced):
    """First line where two chain files differ, or None."""
    left = Path(delivered).read_text().splitlines()
    right = Path(traced).read_text().splitlines()
    for number, (one, other) in enumerate(zip(left, right), 1):
        if one != other:
            return f"line {number}: delivered '{one}', shifted '{other}'"
    if len(left) != len(right):
        return f"{len(left)} lines delivered, {len(right)} shifted"
    return None


def fanout(module, outputs):
    """Sinks of every net bit of one module, with assigns followed."""
    sinks = {}
    for instance in module.instances:
        driven = outputs.get(instance.master, set())
        for pin, bits in instance.pins.items():
            if pin not in driven:
                for bit in bits:
                    sinks.setdefault(bit, []).append((instance, pin))
    aliases = {}
    for left, right in module.assigns:
        for target, source in zip(left, right):
            aliases.setdefault(source, []).append(target)
    return sinks, aliases


def reach(module, outputs, starts, chained):
    """Ends that the state of the start flops reaches through logic, over any number of captures.

    A flop on no chain passes its state on at the next capture, so the
    search goes on through it. Returns {end: path}, where an end is
    ("flop", name, pin), ("port", bit) or ("other", name, pin).
    """
    sinks, aliases = fanout(module, outputs)
    ports = set(module.port_bits("output"))
    cells = {instance.name: instance for instance in module.instances}
    queue = [(name, [name]) for name in starts]
    visited = set(starts)
    ends = {}
    while queue:
        name, path = queue.pop(0)
        instance = cells[name]
        bits = [bit for pin in sorted(outputs.get(instance.master, ())) for bit in instance.pins.get(pin, [])]
        seen = set()
        while bits:
            bit = bits.pop()
            if bit in seen:
                continue
            seen.add(bit)
            bits += aliases.get(bit, [])
            if bit in ports:
                ends.setdefault(("port", bit), path)
            for sink, pin in sinks.get(bit, []):
                kind = cell_kind(sink.master)
                if kind in PASSED_THROUGH or (kind == "flop" and pin == "D" and sink.name not in chained):
                    if sink.name not in visited:
                        visited.add(sink.name)
                        queue.append((sink.name, path + [sink.name]))
                elif kind == "flop":
                    ends.setdefault(("flop", sink.name, pin), path)
                else:
                    ends.setdefault(("other", sink.name, pin), path)
    return ends, visited


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's delivered netlist")
    parser.add_argument("--top", default="dfu_top")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--order", required=True, help="the delivered chain file")
    parser.add_argument("--shifted", action="append", default=[], help="chain file of a shift run, which must equal it")
    parser.add_argument("--outside", action="append", required=True, help="a flop that stands outside the chains")
    parser.add_argument("--mask", action="append", default=[],
                        help="a chained flop or output port that the outside flops reach, as the guide states it")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        places = read_order(args.order)
        for path in args.shifted:
            if not Path(path).is_file():
                raise Stop(f"missing {path}")
            difference = first_difference(args.order, path)
            if difference:
                failures.append(f"{path} differs from the delivered chains at {difference}")
            else:
                lines.append(f"shifted in delivered order: {path}")
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise Stop(f"no module {args.top} in {args.netlist}")
        module = modules[args.top]
        outputs = cell_outputs(args.kit_models)
    except (Stop, OSError, ValueError) as error:
        print(f"ERROR {error}")
        sys.exit(2)

    masters = {instance.name: instance.master for instance in module.instances}
    for name in args.outside:
        if cell_kind(masters.get(name, "")) != "flop":
            failures.append(f"{name} is no flop of {args.top}")
        elif name in places:
            failures.append(f"{name} is on chain {places[name][0]} at position {places[name][1]} of {args.order}")
    chained = set(places)
    starts = [name for name in args.outside if name in masters]
    ends, visited = reach(module, outputs, starts, chained)
    lines.append(f"outside the chains: {', '.join(args.outside)}")
    passed = sorted(name for name in visited if cell_kind(masters[name]) == "flop" and name not in starts)
    if passed:
        lines.append(f"other flops off the chains that their state passes through: {', '.join(passed)}")

    found = set()
    for end, path in sorted(ends.items()):
        route = " > ".join(path)
        if end[0] == "port":
            found.add(end[1])
            lines.append(f"mask: port {end[1]}, from {route}")
        elif end[0] == "flop" and end[2] == "D":
            chain, position = places[end[1]]
            found.add(end[1])
            lines.append(f"mask: {end[1]}, chain {chain} position {position}, from {route}")
        else:
            failures.append(f"the state of {path[0]} reaches {end[1]}/{end[2]} (from {route}), which a mask of "
                            "chain bits cannot cover")
    for name in sorted(found - set(args.mask)):
        failures.append(f"{name} needs a mask that the stated mask leaves out")
    for name in sorted(set(args.mask) - found):
        failures.append(f"{name} is in the stated mask, but nothing outside the chains reaches it")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("SCAN MASK " + ("FAIL" if failures else "PASS"))
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
