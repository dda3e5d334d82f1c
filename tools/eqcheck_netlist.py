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
    if re.search(rf"\b{port}\b", text):
        sys.exit(f"{port} is still named in the netlist")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
