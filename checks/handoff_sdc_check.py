#!/usr/bin/env python3
"""Port slacks of each routed level under its source and its delivered constraints, which must agree."""

import argparse
import csv
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets"))
import common  # noqa: E402

SLACK_HEADER = ["port", "direction", "corner", "setup_ps", "hold_ps"]
REFERENCE_HEADER = ["variable", "clock", "reference_pin", "arrival_SS_ps", "arrival_FF_ps"]
CORNERS = ("SS", "FF")
LAYOUT_FILES = ("final.def", "final.spef")


def read_table(path, header):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != header:
        raise common.CheckError(f"{path} does not begin with {','.join(header)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise common.CheckError(f"line {number} of {path} has {len(row)} fields, not {len(header)}")
    return rows[1:]


def slack(text, path):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise common.CheckError(f"{path} holds '{text}' where a slack belongs") from None
    if not math.isfinite(value):
        raise common.CheckError(f"{path} holds '{text}' where a slack belongs")
    return value


def read_slacks(path):
    """{(port, direction, corner): (setup, hold)}, each None where no path was found."""
    slacks = {}
    for port, direction, corner, setup, hold in read_table(path, SLACK_HEADER):
        if direction not in ("in", "out") or corner not in CORNERS:
            raise common.CheckError(f"{path}: unknown direction or corner in the row of {port}")
        key = (port, direction, corner)
        if key in slacks:
            raise common.CheckError(f"{path} lists {port} at {corner} twice")
        slacks[key] = (slack(setup, path), slack(hold, path))
    timed = [value for pair in slacks.values() for value in pair if value is not None]
    if not timed:
        raise common.CheckError(f"{path} holds no timed port")
    for corner in CORNERS:
        if not any(key[2] == corner for key in slacks):
            raise common.CheckError(f"{path} has no row at {corner}")
    return slacks


def compare(source, delivered, tolerance):
    """Differences as text, and the largest difference of setup and of hold in ps."""
    differences = []
    largest = [0.0, 0.0]
    for key in sorted(set(source) | set(delivered)):
        port, direction, corner = key
        if key not in delivered or key not in source:
            differences.append(f"{port} ({direction}) at {corner} is timed under one file only")
            continue
        for side, (before, after) in enumerate(zip(source[key], delivered[key])):
            name = ("setup", "hold")[side]
            if (before is None) != (after is None):
                differences.append(f"{port} {name} at {corner}: {before} against {after}")
                continue
            if before is None:
                continue
            gap = abs(after - before)
            largest[side] = max(largest[side], gap)
            if gap > tolerance:
                differences.append(f"{port} {name} at {corner}: {before:.4f} against {after:.4f} ps")
    return differences, largest


def worst(slacks, corner, side):
    values = [(pair[side], key[0]) for key, pair in slacks.items() if key[2] == corner and pair[side] is not None]
    if not values:
        return "none"
    value, port = min(values)
    return f"{value:.2f} ps ({port})"


def layout_lines(build, levels):
    """The commit and each level's routed layout, by the first digits of their SHA-256 sums."""
    lines = [f"commit {common.tree_state()['describe']}"]
    for level in levels:
        sums = []
        for name in LAYOUT_FILES:
            path = os.path.join(build, level, name)
            if not os.path.isfile(path):
                raise common.CheckError(f"missing {path}")
            sums.append(f"{name} {common.sha256_prefix(path)}")
        lines.append(f"layout {level} {' '.join(sums)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with LEVEL/MODE_source.csv, _delivered.csv, _reference.csv")
    parser.add_argument("--build", required=True, help="build folder whose routed levels were timed")
    parser.add_argument("--modes", nargs="+", default=["func", "scan"])
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    lines = [f"Port slacks under the source and the delivered constraints, within {args.tolerance} ps", ""]
    failed = []
    try:
        lines[1:1] = layout_lines(args.build, args.levels)
        for level in args.levels:
            for mode in args.modes:
                base = os.path.join(args.dir, level, mode)
                references = read_table(base + "_reference.csv", REFERENCE_HEADER)
                source = read_slacks(base + "_source.csv")
                delivered = read_slacks(base + "_delivered.csv")
                differences, largest = compare(source, delivered, args.tolerance)
                ports = len({key[0] for key in source})
                verdict = "FAIL" if differences else "PASS"
                lines.append(f"{level} {mode}: {verdict}, {ports} ports at {' and '.join(CORNERS)}, "
                             f"largest difference setup {largest[0]:.4f} ps, hold {largest[1]:.4f} ps")
                for variable, clock, pin, *arrivals in references:
                    lines.append(f"  {variable} = -clock {clock} -reference_pin {pin} "
                                 f"(arrival {arrivals[0]} ps at SS, {arrivals[1]} ps at FF)")
                for corner in CORNERS:
                    lines.append(f"  worst port slack at {corner}: setup {worst(delivered, corner, 0)}, "
                                 f"hold {worst(delivered, corner, 1)}")
                for difference in differences[:20]:
                    lines.append(f"  differs: {difference}")
                if len(differences) > 20:
                    lines.append(f"  and {len(differences) - 20} more differences")
                if differences:
                    failed.append(f"{level} {mode}")
    except common.CheckError as error:
        common.stop(error)

    lines.append("")
    lines.append(f"differences in {', '.join(failed)}" if failed else "every port agrees")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(common.MISSED if failed else 0)


if __name__ == "__main__":
    main()
