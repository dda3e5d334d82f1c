#!/usr/bin/env python3
"""Simulation models for the cells and SRAM macros that the layout netlists use."""

import argparse
import re
import sys
from pathlib import Path

from netlist import read_netlist

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive", re.M | re.S)

# Flop outputs get 100 ps, clock buffers and gates none. Without it a flop
# behind a deeper branch of the tree would sample its neighbour's new value in
# the same time step, and the chain would lose a bit.
CLOCK_TO_OUTPUT = "0.1"


def kit_texts(folder):
    modules = {}
    primitives = {}
    for path in sorted(Path(folder).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group())
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group())
    return modules, primitives


def macro_stub(name, liberty):
    """Ports of a macro from its Liberty view, with nothing behind them."""
    text = liberty.read_text()
    widths = {match.group(1): int(match.group(2)) for match in
              re.finditer(r"type\s*\((\w+)\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text)}
    lines = []
    for match in re.finditer(r"\b(pin|bus)\s*\((\w+)\)\s*\{(.*?)direction\s*:\s*(\w+)", text, re.S):
        kind, port, body, direction = match.groups()
        bounds = ""
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*(\w+)", body).group(1)
            bounds = f" [{widths[bus_type] - 1}:0]"
        lines.append(f"  {direction} wire{bounds} {port}")
    if not lines:
        raise ValueError(f"{liberty} lists no pins")
    return f"module {name} (\n" + ",\n".join(lines) + "\n);\nendmodule\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macro-liberty", required=True, help="folder of the macros' Liberty views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timed", action="store_true",
                        help="keep the specify blocks for SDF, with no fixed clock-to-output")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    defined = set()
    masters = set()
    for path in arguments.netlists:
        for module in read_netlist(path).values():
            defined.add(module.name)
            masters.update(instance.master for instance in module.instances)
    masters -= defined

    modules, primitives = kit_texts(arguments.kit_models)
    if not modules:
        sys.exit(f"no cell models in {arguments.kit_models}")
    # SDF delays come in fractions of a picosecond, and hold margins of a few
    # picoseconds would be lost in the kit's 10 ps precision.
    output = ["`timescale 1ns/1fs" if arguments.timed else "`timescale 1ns/10ps", ""]
    output += primitives.values()
    missing = []
    for master in sorted(masters):
        cell = KIT_CELL.match(master)
        if cell:
            model = modules.get(f"{cell.group(1)}_ASAP7_75t_R")
            if model is None:
                missing.append(master)
                continue
            model = re.sub(r"^module\s+\w+", f"module {master}", model)
            if "altos_dff" in model and not arguments.timed:
                model = re.sub(r"\bbuf\s*\((QN?),", rf"buf #({CLOCK_TO_OUTPUT}) (\1,", model)
            output.append(model)
            continue
        liberty = Path(arguments.macro_liberty) / f"{master}.lib"
        if not liberty.exists():
            missing.append(master)
            continue
        output.append(macro_stub(master, liberty))
    if missing:
        sys.exit("no model for: " + " ".join(missing))

    Path(arguments.out).write_text("\n\n".join(output) + "\n")
    cells = sum(1 for master in masters if KIT_CELL.match(master))
    print(f"{arguments.out}: {cells} cells, {len(masters) - cells} macro stubs")


if __name__ == "__main__":
    main()
