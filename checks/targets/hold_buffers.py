#!/usr/bin/env python3
"""Hold buffers as a share of a level's standard-cell area."""

import argparse
import re
import sys

import common

# The layout tool's hold repair names every cell it inserts hold<N>, with a
# number and nothing else, and no other step of the flow uses that prefix.
# Register and gate names from synthesis never take that form.
HOLD_NAME = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--max-share", type=float, default=10.0, help="limit in percent of cell area")
    parser.add_argument("--table", help="results table to update")
    parser.add_argument("--run", default="", help="name of the run, for the table")
    args = parser.parse_args()

    try:
        cells = common.level_cells(args.netlist, args.level)
        sizes = common.read_lef_sizes(common.kit_lefs())
    except common.CheckError as error:
        common.stop(error)

    area = 0.0
    hold_area = 0.0
    hold_count = 0
    for instance, master in cells:
        if not common.is_standard_cell(master):
            continue
        if master not in sizes:
            common.stop(f"no LEF size for {master} ({instance})")
        width, height = sizes[master]
        area += width * height
        if HOLD_NAME.match(instance):
            hold_count += 1
            hold_area += width * height
    if area == 0.0:
        common.stop(f"no standard cells in {args.netlist}")

    share = 100.0 * hold_area / area
    print(f"{args.level}: {hold_count} hold buffers, {hold_area:.1f} of {area:.1f} um2 of cell area")
    rows = [common.row("hold_buffers", args.level, "hold buffer area %", f"{share:.2f}",
                       f"< {args.max_share:g}", share < args.max_share, args.run)]
    common.write_rows(args.table, rows)
    sys.exit(common.report(rows))


if __name__ == "__main__":
    main()
