#!/usr/bin/env python3
"""Copy a layout netlist without the scan outputs, which the RTL ties low."""

import re
import sys


def main():
    source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as handle:
        text = handle.read()
    text = re.sub(rf"^\s*{port},\n", "", text, flags=re.M)
    text = re.sub(rf",\n\s*{port}\);", ");", text, count=1)
    text = re.sub(rf"^\s*output (\[\d+:\d+\] )?{port};\n", "", text, flags=re.M)
    text = re.sub(rf"^\s*assign {port}(\[\d+\])? = [^;]*;\n", "", text, flags=re.M)
    # A port buffer that drove the output now drives a net of its own
    loose = sorted(set(re.findall(rf"\(\s*{port}(?:\[(\d+)\])?\s*\)", text)))
    text = re.sub(rf"\(\s*{port}(?:\[(\d+)\])?\s*\)", lambda m: f"({port}_removed_{m.group(1) or 0})", text)
    if loose:
        wires = "".join(f" wire {port}_removed_{bit or 0};\n" for bit in loose)
        text = re.sub(r"(\bmodule\b[^;]*;\n)", lambda m: m.group(1) + wires, text, count=1)
    # A partition's pin of the same name, as in .scan_out(net), is not the port
    if re.search(rf"(?<![.\w]){port}\b(?!_removed)", text):
        sys.exit(f"{port} is still named in the netlist")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
