#!/usr/bin/env python3
"""Hold a level's port buffers to their pins and its spare cells out of the pin strips."""

import argparse
import json
import re
import sys

import floorplan_check

# Largest distance, along the axes, from a port buffer's centre to the row
# site nearest its pin (specification, section Spare cells)
PORT_BUFFER_REACH_UM = 9.0

# Height and site width of the kit's rows
ROW_HEIGHT_UM = 0.27
SITE_UM = 0.054

# Free sites that port_buffers.tcl leaves on each buffer's right for sizing
PADDING_SITES = 2

SPARE_NAME = re.compile(r"^spare_g(\d+)_")
BUFFER_CELL = re.compile(r"^(BUF|HB)")


def nearest_site(point, rows, width, units):
    """Centre of the cell site nearest a point, in DEF units, and its distance."""
    best = None
    half_height = ROW_HEIGHT_UM * units / 2
    for x, y, count, step in rows:
        low = x + width / 2
        high = x + count * step - width / 2
        if high < low:
            continue
        site = (min(max(point[0], low), high), y + half_height)
        distance = abs(point[0] - site[0]) + abs(point[1] - site[1])
        if best is None or distance < best[1]:
            best = (site, distance)
    return best


def pin_edges(design):
    die = design["die"]
    edges = set()
    for pin in design["pins"].values():
        if pin["special"] or pin["box"] is None:
            continue
        box = pin["box"]
        edges.update(edge for edge, touches in (("S", box[1] <= die[1]), ("N", box[3] >= die[3]),
                                                ("W", box[0] <= die[0]), ("E", box[2] >= die[2])) if touches)
    return edges


def check(args):
    faults = []
    sizes, _ = floorplan_check.read_sizes(args.lef)
    design = floorplan_check.read_def(args.def_path)
    settings = floorplan_check.read_settings(args.flow, args.level)
    units = design["units"]
    die = design["die"]
    if "pin_strip" not in settings:
        faults.append(f"no pin_strip in {args.flow}/{args.level}/setup.tcl")
        return faults, {}
    strip = float(settings["pin_strip"])
    if not design["rows"]:
        faults.append(f"no rows in {args.def_path}")
        return faults, {}

    def box_of(name):
        master, placement = design["components"][name]["master"], design["components"][name]["placement"]
        width, height = sizes[master]
        if placement[3] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (placement[1], placement[2], placement[1] + width * units, placement[2] + height * units)

    # Cells by row, for overlaps
    by_row = {}
    for name, component in design["components"].items():
        if component["placement"] is None or component["master"] not in sizes:
            continue
        box = box_of(name)
        row = round(box[1] / (ROW_HEIGHT_UM * units))
        while row * ROW_HEIGHT_UM * units < box[3] - 1:
            by_row.setdefault(row, []).append((name, box))
            row += 1

    # Port buffers
    for name in args.unbuffered:
        if name not in design["pins"]:
            faults.append(f"port {name} is listed without a buffer, but the level has no such port")
    buffers = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or name in args.unbuffered:
            continue
        if pin["box"] is None:
            faults.append(f"port {name} is not placed")
            continue
        cells = [inst for inst, _ in design["nets"].get(pin["net"], []) if inst in design["components"]]
        component = design["components"].get(cells[0]) if len(cells) == 1 else None
        if component is None or not BUFFER_CELL.match(component["master"]) or component["placement"] is None:
            faults.append(f"port {name} has no buffer of its own: {', '.join(cells[:3]) or 'no cell'} on its net")
            continue
        box = box_of(cells[0])
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        point = ((pin["box"][0] + pin["box"][2]) / 2, (pin["box"][1] + pin["box"][3]) / 2)
        site, to_site = nearest_site(point, design["rows"], box[2] - box[0], units)
        from_site = (abs(centre[0] - site[0]) + abs(centre[1] - site[1])) / units
        from_pin = (abs(centre[0] - point[0]) + abs(centre[1] - point[1])) / units
        buffers.append((name, cells[0], from_pin, from_site, to_site / units))
        if from_site > PORT_BUFFER_REACH_UM:
            faults.append(f"port buffer {cells[0]} of {name} stands {from_site:.1f} um from the row site nearest "
                          f"its pin (bound {PORT_BUFFER_REACH_UM:.0f} um)")
        row = round(box[1] / (ROW_HEIGHT_UM * units))
        for other, other_box in by_row.get(row, []):
            if other != cells[0] and floorplan_check.overlaps(box, other_box):
                faults.append(f"port buffer {cells[0]} of {name} overlaps {other}, as {component['master']}")
                break

    # Spares against the strips of the edges with pins
    edges = pin_edges(design)
    spares = 0
    closest = None
    for name in sorted(design["components"]):
        if not SPARE_NAME.match(name) or design["components"][name]["placement"] is None:
            continue
        spares += 1
        box = box_of(name)
        gaps = {"S": box[1] - die[1], "N": die[3] - box[3], "W": box[0] - die[0], "E": die[2] - box[2]}
        for edge in sorted(edges):
            gap = gaps[edge] / units
            if closest is None or gap < closest[0]:
                closest = (gap, name, edge)
            if gap < strip - 1e-6:
                faults.append(f"spare {name} stands {gap:.2f} um from the {edge} edge, inside its pin strip "
                              f"of {strip:.2f} um")

    # Moves and sizes since placement. The buffers are released after
    # placement, so the legaliser may move one that outgrew its padding.
    moves = []
    unplaced = []
    if args.placed:
        placed = floorplan_check.read_def(args.placed)["components"]
        for name, instance, *_ in buffers:
            before, after = placed.get(instance), design["components"][instance]
            if before is None or before["placement"] is None:
                unplaced.append(instance)
                continue
            move = (abs(after["placement"][1] - before["placement"][1])
                    + abs(after["placement"][2] - before["placement"][2])) / units
            growth = round((sizes[after["master"]][0] - sizes[before["master"]][0]) / SITE_UM)
            moves.append((move, instance, name, before["master"], after["master"], growth))

    figures = {"level": args.level, "pin_strip_um": strip, "pin_edges": sorted(edges),
               "port_buffers": len(buffers), "unbuffered": sorted(args.unbuffered), "spares": spares}
    print(f"{args.level}: {len(buffers)} port buffers, ports without one: {', '.join(args.unbuffered) or 'none'}")
    if buffers:
        worst_pin = max(buffers, key=lambda entry: entry[2])
        worst_site = max(buffers, key=lambda entry: entry[3])
        print(f"  farthest from its pin: {worst_pin[1]} of {worst_pin[0]}, {worst_pin[2]:.1f} um "
              f"(the nearest row site lies {worst_pin[4]:.1f} um from that pin)")
        print(f"  farthest from the row site nearest its pin: {worst_site[1]} of {worst_site[0]}, "
              f"{worst_site[3]:.1f} um (bound {PORT_BUFFER_REACH_UM:.0f} um)")
        figures.update({"farthest_from_pin_um": round(worst_pin[2], 2), "farthest_from_pin": worst_pin[0],
                        "farthest_from_site_um": round(worst_site[3], 2), "farthest_from_site": worst_site[0]})
    if moves:
        largest = max(moves)
        grown = [entry for entry in moves if entry[5] > PADDING_SITES]
        print(f"  since {args.placed}: {sum(1 for entry in moves if entry[0] > 0)} of {len(moves)} port buffers "
              f"moved, largest {largest[1]} of {largest[2]}, {largest[0]:.3f} um")
        for move, instance, name, before, after, growth in sorted(grown, reverse=True)[:5]:
            print(f"  {instance} of {name}: {before} to {after}, {growth} sites wider, moved {move:.3f} um")
        print(f"  port buffers grown past their padding of {PADDING_SITES} sites: {len(grown)}")
        if unplaced:
            print(f"  port buffers not placed in {args.placed}: {len(unplaced)}, {', '.join(unplaced[:3])}")
        figures.update({"largest_move_um": round(largest[0], 3), "largest_move": largest[2],
                        "grown_past_padding": len(grown)})
    if closest:
        print(f"  pin strips of {strip:.2f} um on edges {', '.join(sorted(edges))}; nearest spare {closest[1]}, "
              f"{closest[0]:.2f} um from the {closest[2]} edge")
        figures.update({"nearest_spare_gap_um": round(closest[0], 2), "nearest_spare": closest[1]})
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a partition")
    parser.add_argument("--unbuffered", action="append", default=[],
                        help="port that has no buffer of its own: a clock, or an input held by case analysis")
    parser.add_argument("--placed", help="the level's placed DEF, to report each port buffer's move and sizing since")
    parser.add_argument("--json", help="figures for the documents")
    parser.add_argument("--expect-fail", help="pass only if the check fails with this text")
    args = parser.parse_args()

    faults, figures = check(args)
    for fault in faults[:20]:
        print("FAULT " + fault)
    if len(faults) > 20:
        print(f"FAULT ... and {len(faults) - 20} more")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(dict(figures, faults=len(faults)), out, indent=1)
    if args.expect_fail is not None:
        if any(args.expect_fail in fault for fault in faults):
            print(f"pin strip check refused the layout as expected: {args.expect_fail}")
            return 0
        print(f"pin strip check did not refuse the layout with: {args.expect_fail}")
        return 1
    if faults:
        print(f"pin strip check failed: {len(faults)} faults")
        return 1
    print("pin strip check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
