#!/usr/bin/env python3
"""Break a chain in a copy of a layout netlist or of its SDF, as a case file describes."""

import argparse
import re
import sys
from pathlib import Path

from scan_chains import Design, cell_outputs


def chain_flops(design, module_name, port):
    """Flops of one chain of a module, from its scan_in on."""
    end, _, flops, _ = design.walk(module_name, port.replace("scan_in", "scan_out"), {"flop", "buffer", "inverter"})
    if end != ("port", port):
        raise ValueError(f"{module_name} {port} is already broken at {end}")
    return [instance for context, instance in reversed(flops) if not context]


def chained_flop(design, module_name, text):
    """The chained flop of a module whose name holds the text, and the flop after it."""
    for port in design.modules[module_name].port_bits("input"):
        if not port.startswith("scan_in"):
            continue
        flops = chain_flops(design, module_name, port)
        for position, flop in enumerate(flops):
            if text in flop.name:
                if position + 1 == len(flops):
                    sys.exit(f"{flop.name} ends its chain, so no flop can take its place")
                return flop, flops[position + 1]
    sys.exit(f"no chained flop of {module_name} holds '{text}' in its name")


def sdf_name(name):
    """An instance name as the SDF writes it, with special characters escaped."""
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.lstrip("\\").strip())


def late_clock(sdf_text, flop, picoseconds):
    """The wire into one flop's CLK pin made longer by a fixed delay."""
    pin = f"{sdf_name(flop.name)}/CLK"
    wire = re.compile(rf"^(\s*\(INTERCONNECT \S+ {re.escape(pin)} )(.*)\)$", re.M)
    matches = list(wire.finditer(sdf_text))
    if len(matches) != 1:
        sys.exit(f"{len(matches)} wires into {pin} in the SDF")
    match = matches[0]
    values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + picoseconds:.4f}", match.group(2))
    print(f"{pin}: {match.group(2)} now {values}")
    return sdf_text[:match.start()] + match.group(1) + values + ")" + sdf_text[match.end():]


def hold_limit(sdf_text, flop, picoseconds):
    """Every hold limit of one flop's SI pin set to a fixed value."""
    start = sdf_text.find(f"(INSTANCE {sdf_name(flop.name)})")
    end = sdf_text.find("\n (CELL", start)
    if start < 0:
        sys.exit(f"no cell {sdf_name(flop.name)} in the SDF")
    block = sdf_text[start:end]
    limit = re.compile(r"^(\s*\(HOLD (?:\(COND \S+ )?\(\w+ SI\)\)? .*)\([-\d.]*:[-\d.]*:[-\d.]*\)\)$", re.M)
    block, count = limit.subn(rf"\1({picoseconds:.4f}::{picoseconds:.4f}))", block)
    if count == 0:
        sys.exit(f"no hold limit on {sdf_name(flop.name)}/SI in the SDF")
    print(f"{sdf_name(flop.name)}/SI: {count} hold limits now {picoseconds:.4f}")
    return sdf_text[:start] + block + sdf_text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--folder", required=True, help="netlist copies, one file a module")
    parser.add_argument("--sdf", help="SDF copy of the case's module, for late_clock and hold_limit")
    parser.add_argument("case")
    arguments = parser.parse_args()

    steps = [line.split() for line in Path(arguments.case).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    module_name = next(words[1] for words in steps if words[0] == "module")
    path = Path(arguments.folder) / f"{module_name}.v"
    design = Design(sorted(Path(arguments.folder).glob("dfu_*.v")), cell_outputs(arguments.kit_models),
                    module_name)

    # New scan inputs of the flops that the case names
    text = path.read_text()
    edits = {}
    sdf_edits = 0
    for words in steps:
        if words[0] == "cut":
            flop = chain_flops(design, module_name, words[1])[int(words[2]) - 1]
            edits[flop] = ""
        elif words[0] == "swap":
            first = chain_flops(design, module_name, words[1])[int(words[2]) - 1]
            second = chain_flops(design, module_name, words[3])[int(words[4]) - 1]
            edits[first] = re.search(r"\.SI\(([^()]*)\)", text[second.start:second.end]).group(1)
            edits[second] = re.search(r"\.SI\(([^()]*)\)", text[first.start:first.end]).group(1)
        elif words[0] == "drop":
            flop, following = chained_flop(design, module_name, words[1])
            edits[following] = re.search(r"\.SI\(([^()]*)\)", text[flop.start:flop.end]).group(1)
            edits[flop] = ""
        elif words[0] in ("late_clock", "hold_limit"):
            if not arguments.sdf:
                sys.exit(f"{arguments.case}: {words[0]} needs --sdf")
            flop = chain_flops(design, module_name, words[1])[int(words[2]) - 1]
            edit = late_clock if words[0] == "late_clock" else hold_limit
            sdf_path = Path(arguments.sdf)
            sdf_path.write_text(edit(sdf_path.read_text(), flop, float(words[3])))
            sdf_edits += 1
        elif words[0] not in ("module", "expect"):
            sys.exit(f"{arguments.case}: unknown step {words[0]}")
    if not edits and not sdf_edits:
        sys.exit(f"{arguments.case}: no edit")
    if not edits:
        return

    # From the end of the file back, so that earlier offsets hold
    for flop in sorted(edits, key=lambda item: item.start, reverse=True):
        block = text[flop.start:flop.end]
        changed, count = re.subn(r"\.SI\([^()]*\)", f".SI({edits[flop]})", block)
        if count != 1:
            sys.exit(f"{flop.name}: {count} SI pins")
        text = text[:flop.start] + changed + text[flop.end:]
        print(f"{module_name}/{flop.name}: SI now {edits[flop] or 'open'}")
    path.write_text(text)


if __name__ == "__main__":
    main()
