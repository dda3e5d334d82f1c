#!/usr/bin/env python3
"""Starting utilization of a partition: synthesized cells and macros against the core."""

import argparse
import sys

import common


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level")
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF of the level")
    parser.add_argument("--target", type=float, default=52.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points either way")
    parser.add_argument("--table", help="results table to update")
    parser.add_argument("--run", default="", help="name of the run, for the table")
    args = parser.parse_args()

    try:
        cells = common.level_cells(args.synth, args.level)
        macros = sorted({master for _, master in cells if master.startswith("fake")})
        areas = common.read_liberty_areas(common.kit_liberty("SS", macros))
        sizes = common.read_lef_sizes(common.kit_lefs())
        die, _ = common.read_def_components(args.def_path)
    except common.CheckError as error:
        common.stop(error)

    # Synthesis areas come from Liberty. The SRAMs' Liberty areas are about 2%
    # under their LEF outlines, so the outlines are given beside them.
    cell_area = 0.0
    macro_area = 0.0
    macro_outline = 0.0
    for instance, master in cells:
        if master not in areas:
            common.stop(f"no Liberty area for {master} ({instance})")
        if master.startswith("fake"):
            macro_area += areas[master]
            macro_outline += sizes[master][0] * sizes[master][1]
        else:
            cell_area += areas[master]
    if cell_area == 0.0:
        common.stop(f"no cells in {args.synth}")

    # The partitions' core is their whole die, with no margin for a ring
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    share = 100.0 * (cell_area + macro_area) / core_area
    outline_share = 100.0 * (cell_area + macro_outline) / core_area
    print(f"{args.level}: cells {cell_area:.1f} and macros {macro_area:.1f} um2 "
          f"on a core of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"{args.level}: {outline_share:.2f}% with the macros' LEF outlines ({macro_outline:.1f} um2)")
    passed = abs(share - args.target) <= args.tolerance
    rows = [common.row("utilization", args.level, "starting utilization %", f"{share:.2f}",
                       f"{args.target:g} +- {args.tolerance:g}", passed, args.run)]
    common.write_rows(args.table, rows)
    sys.exit(common.report(rows))


if __name__ == "__main__":
    main()
