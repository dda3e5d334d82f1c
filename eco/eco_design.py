#!/usr/bin/env python3
"""Write the design JSON of a patched copy of the sources."""

import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/", "model/")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/, tb/ and model/")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a bench run to add")
    parser.add_argument("--runs", help="a file of bench runs to add, one plusargs entry a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.runs:
        arguments.run += [line.strip() for line in Path(arguments.runs).read_text().splitlines() if line.strip()]
    design = json.loads(Path(arguments.design).read_text())
    copy = Path(arguments.copy)

    def moved(name):
        return str(copy / name) if name.startswith(COPIED) else name

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    bench["plusargs"] = bench["plusargs"] + [run for run in arguments.run if run not in bench["plusargs"]]

    missing = [name for name in design["files"] + bench["files"] if not Path(name).is_file()]
    if missing:
        sys.exit(f"not in the copy: {' '.join(missing)}")
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
