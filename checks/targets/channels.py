#!/usr/bin/env python3
"""Channel widths between the partitions in the top's floorplan."""

import argparse
import sys

import common

TURNED = {"W", "E", "FW", "FE"}


def boxes(components, sizes):
    found = {}
    for name, (master, x, y, orient) in components.items():
        if master in sizes:
            width, height = sizes[master]
            if orient in TURNED:
                width, height = height, width
            found[name] = (x, y, x + width, y + height)
    return found


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(found):
    """(first, second, axis, width) for every pair of partitions that face each other with nothing between."""
    result = []
    names = sorted(found)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a = found[first]
            b = found[second]
            for axis, across in ((1, 0), (0, 1)):
                # Facing along this axis: their extents overlap across it
                if overlap(a[across], a[across + 2], b[across], b[across + 2]) <= 0:
                    continue
                low, high = (a, b) if a[axis] <= b[axis] else (b, a)
                width = high[axis] - low[axis + 2]
                shared = (max(a[across], b[across]), min(a[across + 2], b[across + 2]))
                between = [
                    name for name, box in found.items() if name not in (first, second)
                    and overlap(box[across], box[across + 2], *shared) > 0
                    and box[axis] >= low[axis + 2] and box[axis + 2] <= high[axis]
                ]
                if not between:
                    result.append((first, second, "north-south" if axis == 1 else "east-west", width))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan or placed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="abstract of a partition")
    parser.add_argument("--max-channel", type=float, default=12.0, help="um")
    parser.add_argument("--level", default="dfu_top")
    parser.add_argument("--table", help="results table to update")
    parser.add_argument("--run", default="", help="name of the run, for the table")
    args = parser.parse_args()

    try:
        sizes = common.read_lef_sizes(args.lef)
        _, components = common.read_def_components(args.def_path)
    except common.CheckError as error:
        common.stop(error)

    found = boxes(components, sizes)
    if len(found) < 2:
        common.stop(f"{args.def_path} places {len(found)} partitions of {', '.join(sorted(sizes))}")
    for name, box in sorted(found.items()):
        print(f"{name}: ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")

    pairs = channels(found)
    if not pairs:
        common.stop("no two partitions face each other")
    for first, second, direction, width in pairs:
        print(f"channel {first} to {second}, {direction}: {width:.3f} um")
    overlapping = [pair for pair in pairs if pair[3] < 0]
    widest = max(pairs, key=lambda pair: pair[3])
    rows = [common.row("channels", args.level, "widest channel um", f"{widest[3]:.3f}",
                       f"<= {args.max_channel:g}", widest[3] <= args.max_channel and not overlapping, args.run)]
    for first, second, _, width in overlapping:
        print(f"{first} and {second} overlap by {-width:.3f} um")
    common.write_rows(args.table, rows)
    sys.exit(common.report(rows))


if __name__ == "__main__":
    main()
