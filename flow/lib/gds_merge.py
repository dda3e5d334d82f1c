"""Routed DEF and the layouts of its cells, merged into one GDS."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--macro", action="append", default=[], help="kit macro used in the design")
    parser.add_argument("--block-gds", action="append", default=[], help="GDS of a hardened block")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths are given in full, because the technology file counts its own
    # from the DEF's folder and a DEF read from elsewhere loses its vias.
    lef_dir = os.path.join(platform, "lef")
    config.lef_files = (
        [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")]
        + [os.path.join(lef_dir, f"{macro}.lef") for macro in args.macro]
        + args.lef
    )
    # Every cell is first drawn from its LEF, then the kit's and the blocks'
    # layouts replace those that have one.
    config.macro_resolution_mode = 1
    config.produce_obstructions = True
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    gds_files = [
        os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL")
    ] + args.block_gds
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in gds_files:
        layout.read(gds, merge)
        print(f"layouts from {gds}")

    # Cells of the libraries that the design doesn't use
    used = {top.cell_index()} | set(top.called_cells())
    for index in list(layout.each_top_cell()):
        if index not in used:
            layout.prune_cell(index, -1)

    # The kit ships no layout of its SRAMs, so they stay empty cells, black
    # boxes as in the stock flow. Drawn from their LEF, their own pins stand
    # 24 nm from their own M4 rails, which no layout of theirs would have.
    names = {layout.cell(index).name for index in top.called_cells()}
    for name in sorted(names & set(args.macro)):
        layout.cell(name).clear()
        print(f"{name}: no layout in the kit, left as an empty cell")

    if top.bbox().empty():
        sys.exit("empty layout")
    # No timestamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"{args.out}: top cell {top.name}, {len(names)} cells below it, {top.dbbox()}")


if __name__ == "__main__":
    main()
