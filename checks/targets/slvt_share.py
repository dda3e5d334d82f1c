#!/usr/bin/env python3
"""SLVT cells as a share of the standard cells, at each level and over the unit."""

import argparse
import sys

import common


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=PATH",
                        help="routed netlist of one level, once for each level")
    parser.add_argument("--top", help="level that instantiates the others; its netlist gives their copies")
    parser.add_argument("--copies", action="append", default=[], metavar="LEVEL=N",
                        help="copies of a level when the top is not given")
    parser.add_argument("--max-share", type=float, default=28.0, help="limit in percent of cells")
    parser.add_argument("--table", help="results table to update")
    parser.add_argument("--run", default="", help="name of the run, for the table")
    args = parser.parse_args()

    netlists = dict(item.split("=", 1) for item in args.netlist)
    copies = {level: 1 for level in netlists}
    copies.update({level: int(count) for level, count in (item.split("=", 1) for item in args.copies)})

    counts = {}
    try:
        for level, path in netlists.items():
            cells = common.level_cells(path, level)
            masters = [master for _, master in cells if common.is_standard_cell(master)]
            if not masters:
                common.stop(f"no standard cells in {path}")
            counts[level] = (len(masters), sum(1 for master in masters if master.endswith("_ASAP7_75t_SL")))
            if level == args.top:
                for part in netlists:
                    if part != level:
                        copies[part] = sum(1 for _, master in cells if master == part)
    except common.CheckError as error:
        common.stop(error)
    for level, count in copies.items():
        if count < 1:
            common.stop(f"{level} is never placed")

    rows = []
    for level, (total, slvt) in sorted(counts.items()):
        share = 100.0 * slvt / total
        print(f"{level}: {slvt} SLVT of {total} cells, {copies[level]} placed")
        rows.append(common.row("slvt", level, "SLVT cells %", f"{share:.2f}", f"<= {args.max_share:g}",
                               share <= args.max_share, args.run))
    total = sum(copies[level] * counts[level][0] for level in counts)
    slvt = sum(copies[level] * counts[level][1] for level in counts)
    share = 100.0 * slvt / total
    print(f"unit: {slvt} SLVT of {total} cells")
    rows.append(common.row("slvt", "unit", "SLVT cells %", f"{share:.2f}", f"<= {args.max_share:g}",
                           share <= args.max_share, args.run))
    common.write_rows(args.table, rows)
    sys.exit(common.report(rows))


if __name__ == "__main__":
    main()
