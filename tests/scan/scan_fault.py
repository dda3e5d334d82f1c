#!/usr/bin/env python3
"""Break a chain in a copy of a layout netlist, as a case file describes."""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--folder", required=True, help="netlist copies, one file a module")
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
    for words in steps:
        if words[0] == "cut":
            flop = chain_flops(design, module_name, words[1])[int(words[2]) - 1]
            edits[flop] = ""
        elif words[0] == "swap":
            first = chain_flops(design, module_name, words[1])[int(words[2]) - 1]
            second = chain_flops(design, module_name, words[3])[int(words[4]) - 1]
            edits[first] = re.search(r"\.SI\(([^()]*)\)", text[second.start:second.end]).group(1)
            edits[second] = re.search(r"\.SI\(([^()]*)\)", text[first.start:first.end]).group(1)
        elif words[0] != "module":
            sys.exit(f"{arguments.case}: unknown step {words[0]}")
    if not edits:
        sys.exit(f"{arguments.case}: no edit")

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
