#!/usr/bin/env python3
"""Scan chains of the flat design as the netlists wire them, for the shift testbench."""

import argparse
import re
import sys
from pathlib import Path

from netlist import kit_outputs, read_netlist

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")

# Spare flops stand outside the chains with SE on their group's tie cell,
# used or not. A spare change renames the spare flops it uses, and only its
# mapping report lets such a flop stand outside; every other flop of the
# design must be on a chain.
SPARE_FLOP = re.compile(r"^spare_g\d+_flop_\d+$")
SPARE_TIE = re.compile(r"^spare_g\d+_tie$")


def cell_kind(master):
    match = KIT_CELL.match(master)
    if not match:
        return None
    base = match.group(1)
    for prefix, kind in (("SDFH", "flop"), ("ICG", "gate"), ("BUF", "buffer"), ("HB", "buffer"),
                         ("INV", "inverter"), ("CKINV", "inverter")):
        if base.startswith(prefix):
            return kind
    return "logic"


def cell_outputs(folder):
    """Output pins of every threshold flavour of each kit cell."""
    outputs = kit_outputs(sorted(Path(folder).glob("asap7sc7p5t_*_RVT_*.v")))
    if not outputs:
        raise ValueError(f"no cell models in {folder}")
    return {f"{KIT_CELL.match(name).group(1)}_ASAP7_75t_{vt}": pins
            for name, pins in outputs.items() if KIT_CELL.match(name) for vt in ("L", "SL", "R")}


class Design:
    def __init__(self, netlists, outputs, top):
        self.modules = {}
        for path in netlists:
            self.modules.update(read_netlist(path))
        if top not in self.modules:
            raise ValueError(f"no module {top} in the netlists")
        self.top = top
        self.drivers = {name: self.index(module, outputs) for name, module in self.modules.items()}

    def index(self, module, outputs):
        """Driver of every net bit of one module."""
        drivers = {}
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drivers[target] = ("alias", source)
        for instance in module.instances:
            child = self.modules.get(instance.master)
            if child is not None:
                for pin, bits in instance.pins.items():
                    if child.directions.get(pin) == "output":
                        for bit, child_bit in zip(bits, child.bits(pin)):
                            drivers[bit] = ("block", instance, child_bit)
                continue
            for pin in outputs.get(instance.master, ()):
                for bit in instance.pins.get(pin, []):
                    drivers[bit] = ("cell", instance, pin)
        return drivers

    def walk(self, module_name, bit, through, stack=()):
        """Follow a net bit back to its source, passing the cell kinds in `through`.

        Returns the end (a port, a cell or a fault), the inversions, the
        flops passed (with their context) and the gates passed.
        """
        stack = list(stack)
        module = self.modules[module_name]
        inversions = 0
        self.marks = []
        flops = []
        gates = []
        for _ in range(10_000_000):
            if bit.startswith("1'b"):
                return ("constant", bit), inversions, flops, gates
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                return ("undriven", self.where(stack, bit)), inversions, flops, gates
            kind = driver[0]
            if kind == "alias":
                bit = driver[1]
            elif kind == "port":
                if not stack:
                    return ("port", bit), inversions, flops, gates
                module, instance = stack.pop()
                port = re.sub(r"\[\d+\]$", "", bit)
                child = self.modules[instance.master]
                bits = instance.pins.get(port, [])
                position = child.bits(port).index(bit)
                if position >= len(bits):
                    return ("undriven", f"{instance.name}/{bit}"), inversions, flops, gates
                bit = bits[position]
            elif kind == "block":
                _, instance, child_bit = driver
                stack.append((module, instance))
                module = self.modules[instance.master]
                bit = child_bit
            else:
                _, instance, pin = driver
                cell = cell_kind(instance.master)
                if cell not in through:
                    return ("cell", self.where(stack, instance.name), instance.master), inversions, flops, gates
                if cell == "flop":
                    flops.append((tuple(stack), instance))
                    inversions += 1
                    self.marks.append(inversions)
                    input_pin = "SI"
                elif cell == "gate":
                    gates.append(self.where(stack, instance.name))
                    input_pin = "CLK"
                else:
                    inversions += cell == "inverter"
                    input_pin = "A"
                bits = instance.pins.get(input_pin, [])
                if not bits:
                    return ("undriven", self.where(stack, f"{instance.name}/{input_pin}")), inversions, flops, gates
                bit = bits[0]
        return ("loop", bit), inversions, flops, gates

    @staticmethod
    def where(stack, name):
        return "/".join([instance.name for _, instance in stack] + [name])

    def cells(self, module_name, kind, prefix=""):
        """Hierarchical names and contexts of every cell of one kind."""
        module = self.modules[module_name]
        for instance in module.instances:
            if instance.master in self.modules:
                yield from self.cells(instance.master, kind, f"{prefix}{instance.name}/")
            elif cell_kind(instance.master) == kind:
                yield module, instance, prefix + instance.name


def spare_tied(design, module, instance):
    """A spare flop, used or not, has SE on its group's tie cell."""
    bit = instance.pins.get("SE", [""])[0]
    if not bit:
        return False
    end = design.walk(module.name, bit, {"buffer", "inverter"})[0]
    return end[0] == "cell" and SPARE_TIE.match(end[1]) is not None and end[2].startswith("TIELO")


def used_spares(path):
    """Names that a spare change's mapping report gives the spare flops it used."""
    names = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 7:
            raise ValueError(f"unparsed line of {path}: {line.strip()}")
        if fields[1] == "flop":
            names.add(fields[-1])
    return names


def check_enables(design, failures, spares, renamed):
    """Every scan flop and clock gate takes SE from scan_en, through buffers or inverter pairs."""
    counts = {"flop": 0, "gate": 0, "spare": 0}
    for module in design.modules.values():
        for instance in module.instances:
            if instance.master in design.modules:
                pins = [("scan_en", instance.pins.get("scan_en", [""])[0])]
            elif cell_kind(instance.master) == "flop" and (SPARE_FLOP.match(instance.name)
                                                           or instance.name.lstrip("\\").strip() in renamed):
                if not spare_tied(design, module, instance):
                    failures.append(f"{module.name}/{instance.name} is a spare flop with SE off its tie cell")
                spares.add(instance.name)
                counts["spare"] += 1
                continue
            elif cell_kind(instance.master) in counts:
                counts[cell_kind(instance.master)] += 1
                pins = [("SE", instance.pins.get("SE", [""])[0])]
            else:
                continue
            for pin, bit in pins:
                end, inversions = ("undriven",), 0
                if bit:
                    end, inversions, _, _ = design.walk(module.name, bit, {"buffer", "inverter"})
                if end != ("port", "scan_en") or inversions % 2:
                    failures.append(f"{module.name}/{instance.name} {pin} comes from {end}, not scan_en")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="dfu_top")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog include for the testbench")
    parser.add_argument("--report", required=True)
    parser.add_argument("--flops", help="chain and name of every chained flop, one a line")
    parser.add_argument("--order", help="every chain in shift order, with the state of each flop")
    parser.add_argument("--mapping", help="a spare change's mapping report, whose used spare flops stand outside")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    design = Design(arguments.netlists, cell_outputs(arguments.kit_models), arguments.top)
    failures = []

    # Chains, from each scan_out back to its scan_in
    lengths = []
    inversions = []
    lines = []
    chained = {}
    gated = set()
    order = []
    for chain in range(arguments.chains):
        end, inverted, flops, _ = design.walk(design.top, f"scan_out[{chain}]", {"flop", "buffer", "inverter"})

        # The walk runs from scan_out, so a flop's own count of inversions
        # leaves the rest of the total between scan_in and its SI pin
        marks = design.marks
        for position, ((context, instance), mark) in enumerate(zip(reversed(flops), reversed(marks)), 1):
            state = "true" if (inverted - mark) % 2 == 0 else "complemented"
            order.append(f"{chain} {position} {design.where(context, instance.name)} {state}")
        if end != ("port", f"scan_in[{chain}]"):
            failures.append(f"scan_out[{chain}] traces back to {end}, not scan_in[{chain}]")
        for context, instance in flops:
            name = design.where(context, instance.name)
            if name in chained:
                failures.append(f"{name} is on chains {chained[name]} and {chain}")
            chained[name] = chain

        # Clock of each flop, through the tree and any clock gates
        clocks = set()
        gated_flops = 0
        for context, instance in flops:
            module_name = context[-1][1].master if context else design.top
            clock_end, _, _, gates = design.walk(module_name, instance.pins["CLK"][0],
                                                 {"buffer", "inverter", "gate"}, context)
            clocks.add(clock_end[1] if clock_end[0] == "port" else str(clock_end))
            gated_flops += bool(gates)
            gated.update(gates)
        lengths.append(len(flops))
        inversions.append(inverted)
        lines.append(f"{chain:>5}  {len(flops):>6}  {inverted:>10}  {'even' if inverted % 2 == 0 else 'odd':>6}"
                     f"  {gated_flops:>12}  {','.join(sorted(clocks))}")
        if len(clocks) != 1 or not all(clock in ("clk", "pclk") for clock in clocks):
            failures.append(f"chain {chain} flops are clocked from {sorted(clocks)}")

    every_flop = [name for _, _, name in design.cells(design.top, "flop")]
    every_gate = [name for _, _, name in design.cells(design.top, "gate")]
    spares = set()
    renamed = used_spares(arguments.mapping) if arguments.mapping else set()
    counts = check_enables(design, failures, spares, renamed)
    unchained = [name for name in every_flop if name not in chained and name.split("/")[-1] not in spares]
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")

    Path(arguments.header).write_text(
        f"localparam int CHAIN_LENGTH [{arguments.chains}] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam int CHAIN_INVERSIONS [{arguments.chains}] = '{{{', '.join(map(str, inversions))}}};\n")

    if arguments.order:
        Path(arguments.order).write_text(
            "# Scan chains of the routed netlists in shift order, written by tests/scan/scan_chains.py.\n"
            "# chain, position (1 next to scan_in), flop, and whether the flop holds the bit\n"
            "# shifted in at scan_in true or complemented\n" + "\n".join(order) + "\n")

    if arguments.flops:
        Path(arguments.flops).write_text("".join(f"{chain}\t{name}\n" for name, chain in chained.items()))

    report = ["chain  length  inversions  parity  gated flops  clock"] + lines
    report.append(f"scan flops: {len(every_flop)}, on chains: {len(chained)}")
    report.append(f"clock gates: {len(every_gate)}, with chained flops behind them: {len(gated)}")
    report.append(f"SE pins traced to scan_en: {counts['flop']} flops and {counts['gate']} clock gates, "
                  "each module once")
    report.append(f"spare flops outside the chains with SE tied low: {counts['spare']}, each module once")
    report += [f"FAULT: {failure}" for failure in failures[:20]]
    if len(failures) > 20:
        report.append(f"FAULT: {len(failures) - 20} more")
    report.append("SCAN TRACE " + ("FAIL" if failures else "PASS"))
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
