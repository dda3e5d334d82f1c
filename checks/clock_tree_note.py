#!/usr/bin/env python3
"""Tables of the clock-tree note, from the target checks' outputs on the routed levels."""

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets"))
import common  # noqa: E402
import doc_blocks  # noqa: E402
from doc_blocks import fixed, table  # noqa: E402

# Which run's stamp file times which level: the partitions alone, and the top with every partition read
# flat. A table names the run that its stamp gives, which may be another build's run of the same checks.
RUN_OF = {"dfu_bank": "targets_partitions", "dfu_fe": "targets_partitions", "dfu_top": "targets_flat"}
COPIES = ("final.v", "final.spef", "final.def")
PLACES = ("SRAM inputs", "partition inputs", "partition outputs", "input ports", "scan links", "register paths")


def load_json(path):
    if not os.path.isfile(path):
        raise doc_blocks.DocumentError(f"missing {path}; run make targets-partitions and targets-flat first")
    with open(path) as handle:
        return json.load(handle)


def read_rows(path):
    if not os.path.isfile(path):
        raise doc_blocks.DocumentError(f"missing {path}; run make targets-partitions and targets-flat first")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def port_slacks(folder, port):
    """{(mode, corner): {"max": ps, "min": ps}} from the timer summaries."""
    found = {}
    pattern = re.compile(rf"^port {re.escape(port)} slack (max|min) (\S+)$")
    for mode in ("func", "scan"):
        for corner in ("SS", "FF"):
            path = os.path.join(folder, f"sta_{mode}_{corner}.rpt")
            if not os.path.isfile(path):
                raise doc_blocks.DocumentError(f"missing {path}")
            with open(path) as handle:
                for line in handle:
                    match = pattern.match(line.strip())
                    if match:
                        found.setdefault((mode, corner), {})[match.group(1)] = float(match.group(2))
            if len(found.get((mode, corner), {})) != 2:
                raise doc_blocks.DocumentError(f"{path} reports no setup and hold slack of {port}")
    return found


def check_run(build, stamp, level, outputs):
    """The outputs must come from this run and the copies it read must still be the layout in the build."""
    entry = stamp["levels"].get(level)
    if entry is None:
        raise doc_blocks.DocumentError(f"run {stamp['run']} did not read {level}")
    for name in COPIES:
        recorded = entry["copies"].get(name)
        if recorded is None:
            raise doc_blocks.DocumentError(f"run {stamp['run']} read no {name} of {level}")
        built = os.path.join(build, level, name)
        if not os.path.isfile(built):
            raise doc_blocks.DocumentError(f"missing {built}")
        if common.sha256_prefix(built) != recorded:
            raise doc_blocks.DocumentError(f"{built} has changed since run {stamp['run']}; run the target checks again")
    started = os.path.getmtime(stamp["file"])
    for path in outputs:
        if not os.path.isfile(path):
            raise doc_blocks.DocumentError(f"missing {path}")
        if os.path.getmtime(path) < started:
            raise doc_blocks.DocumentError(f"{path} is older than run {stamp['run']}")


def spread_text(low, high):
    return f"{fixed(low)} to {fixed(high)}"


def insertion_block(clocks, corner, names):
    rows = []

    def add(name, run, entry, kind):
        figures = entry[kind]
        rows.append([name, run, f"{figures['count']:,}", fixed(figures["least"]), fixed(figures["mean"]),
                     fixed(figures["most"]), fixed(figures["latest"]),
                     fixed(figures["spread"]) if "spread" in figures else ""])

    for level in ("dfu_bank", "dfu_fe"):
        groups = clocks[level]["corners"][corner]["groups"]
        add(f"``{level}`` alone, registers", names[level], groups[level], "registers")
        add(f"``{level}`` alone, SRAM pins", names[level], groups[level], "srams")
    groups = clocks["dfu_top"]["corners"][corner]["groups"]
    add("top registers", names["dfu_top"], groups["dfu_top"], "registers")
    for group in sorted(name for name in groups if name.startswith("u_")):
        add(f"``{group}`` registers", names["dfu_top"], groups[group], "registers")
    add("every register, flat", names["dfu_top"], groups["flat"], "registers")
    add("every SRAM pin, flat", names["dfu_top"], groups["flat"], "srams")
    return table(["clock pins", "run", "pins", "least", "mean", "most", "latest late", "spread"], rows)


def lead_block(clocks, names):
    rows = []
    for level in ("dfu_bank", "dfu_fe"):
        leads = [clocks[level]["corners"][corner]["groups"][level]["sram_lead"] for corner in ("SS", "FF")]
        count = clocks[level]["corners"]["SS"]["groups"][level]["srams"]["count"]
        rows.append([f"``{level}`` alone", names[level], count] +
                    [spread_text(lead["least"], lead["most"]) for lead in leads])
    groups = clocks["dfu_top"]["corners"]
    for group in sorted(name for name in groups["SS"]["groups"] if name.startswith("u_")):
        leads = [groups[corner]["groups"][group]["sram_lead"] for corner in ("SS", "FF")]
        rows.append([f"``{group}``, flat", names["dfu_top"], groups["SS"]["groups"][group]["srams"]["count"]] +
                    [spread_text(lead["least"], lead["most"]) for lead in leads])
    return table(["partition", "run", "SRAM pins", "lead at SS", "lead at FF"], rows)


def balance_block(clocks, structures):
    corners = clocks["dfu_top"]["corners"]
    top_levels = structures["dfu_top"]["clocks"]["clk"]["partition_pins"]
    rows = []
    for pin in sorted(corners["SS"]["partition_pins"]):
        instance = pin.split("/", 1)[0]
        row = [f"``{pin}``", top_levels[pin]]
        for corner in ("SS", "FF"):
            arrival = corners[corner]["partition_pins"][pin]["mid"]
            mean = corners[corner]["groups"][instance]["registers"]["mean"]
            row += [fixed(arrival), fixed(mean - arrival), fixed(mean)]
        rows.append(row)
    for corner in ("SS", "FF"):
        if not corners[corner]["partition_pins"]:
            raise doc_blocks.DocumentError(f"the flat run at {corner} records no partition clock pin")
    own = [f"top registers", ""]
    for corner in ("SS", "FF"):
        own += ["", "", fixed(corners[corner]["groups"]["dfu_top"]["registers"]["mean"])]
    rows.append(own)
    return table(["clock pin", "top levels", "pin at SS", "below pin", "registers", "pin at FF", "below pin",
                  "registers"], rows)


def ready_block(clocks, slacks, window):
    rows = []
    for corner in ("SS", "FF"):
        offsets = clocks["dfu_top"]["corners"][corner]["offsets"]
        if len(offsets) != 1:
            raise doc_blocks.DocumentError(f"the flat run at {corner} has {len(offsets)} offset registers, not one")
        arrival = next(iter(offsets.values()))
        budget = window if corner == "SS" else "none"
        rows.append([corner, fixed(arrival["early"]), fixed(arrival["late"]), fixed(arrival["mid"]), budget,
                     fixed(slacks[("func", corner)]["max"], 2), fixed(slacks[("func", corner)]["min"], 2),
                     fixed(slacks[("scan", corner)]["max"], 2), fixed(slacks[("scan", corner)]["min"], 2)])
    return table(["corner", "early", "late", "midpoint", "branch budget", "setup (func)", "hold (func)",
                  "setup (scan)", "hold (scan)"], rows)


def cells_text(masters, kind):
    picked = {master: count for master, count in masters.items() if master.startswith(kind)}
    names = sorted(picked, key=lambda master: (-picked[master], master))
    return ", ".join(f"{picked[master]} {master.split('_ASAP7')[0]}" for master in names)


def levels_text(levels, kind):
    entry = levels.get(kind)
    if not entry:
        return ""
    return str(entry["least"]) if entry["least"] == entry["most"] else f"{entry['least']} to {entry['most']}"


def structure_block(structures):
    rows = []
    for level, clock in (("dfu_bank", "clk"), ("dfu_fe", "clk"), ("dfu_top", "clk"), ("dfu_top", "pclk")):
        clocks = structures[level]["clocks"]
        if clock not in clocks:
            raise doc_blocks.DocumentError(f"the clock structure of {level} has no {clock} tree")
        figures = clocks[clock]
        thresholds = ", ".join(f"{count} {name}" for name, count in sorted(figures["thresholds"].items()))
        rows.append([f"``{level}`` ``{clock}``", figures["nets"], cells_text(figures["masters"], "BUF") or "none",
                     cells_text(figures["masters"], "ICG") or "none", thresholds,
                     levels_text(figures["levels"], "register"), levels_text(figures["levels"], "sram") or "none",
                     levels_text(figures["levels"], "partition") or "none"])
    return table(["tree", "nets", "buffers", "gates", "threshold", "levels to registers", "to SRAMs",
                  "to partitions"], rows)


def flat_levels_block(structures):
    top = structures["dfu_top"]["clocks"]["clk"]
    rows = []
    for pin, above in sorted(top["partition_pins"].items()):
        part = "dfu_fe" if pin.startswith("u_fe") else "dfu_bank"
        levels = structures[part]["clocks"]["clk"]["levels"]
        register = levels["register"]
        rows.append([f"``{pin.split('/')[0]}``", above, levels_text(levels, "register"),
                     f"{above + register['least']} to {above + register['most']}"])
    offsets = top["levels"].get("offset", {})
    if offsets:
        rows.append(["``query_ready`` register", "", "", levels_text(top["levels"], "offset")])
    rows.append(["top registers", "", "", levels_text(top["levels"], "register")])
    return table(["registers", "top levels to the pin", "levels inside", "levels from ``clk``"], rows)


def wires_block(structures):
    layers = sorted({layer for level in structures.values() for figures in level["clocks"].values()
                     for layer in figures["wire_um"]}, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    rows = []
    for level, clock in (("dfu_bank", "clk"), ("dfu_fe", "clk"), ("dfu_top", "clk"), ("dfu_top", "pclk")):
        figures = structures[level]["clocks"][clock]
        rules = ", ".join(f"{name} on {count} nets" for name, count in sorted(figures["rules"].items())) or "none"
        rows.append([f"``{level}`` ``{clock}``"] +
                    [f"{figures['wire_um'][layer]:,.0f}" if layer in figures["wire_um"] else "" for layer in layers] +
                    [rules])
    return table(["tree"] + [f"{layer} (um)" for layer in layers] + ["non-default rule"], rows)


def hold_blocks(holds, names):
    summary = []
    places = []
    for level in ("dfu_bank", "dfu_fe", "dfu_top"):
        rows = holds[level]
        area = float(rows[0]["level_area_um2"]) if rows else 0.0
        hold_area = sum(float(row["area_um2"]) for row in rows)
        summary.append([f"``{level}``", names[level], f"{len(rows):,}", fixed(hold_area), fixed(area),
                        f"{100.0 * hold_area / area:.2f}%" if area else "no cells"])
        by_place = {}
        for row in rows:
            if row["where"] not in PLACES:
                raise doc_blocks.DocumentError(f"hold buffer {row['instance']} of {level} sits at {row['where']!r}")
            entry = by_place.setdefault(row["where"], [0, 0.0, {}])
            entry[0] += 1
            entry[1] += float(row["area_um2"])
            for pin in row["pins"].split():
                entry[2][pin] = entry[2].get(pin, 0) + 1
        for place in PLACES:
            if place not in by_place:
                continue
            count, place_area, pins = by_place[place]
            named = sorted(pins, key=lambda pin: (-pins[pin], pin))
            detail = ", ".join(f"``{pin}`` {pins[pin]}" for pin in named[:4])
            if len(named) > 4:
                detail += f", {len(named) - 4} more"
            places.append([f"``{level}``", place, f"{count:,}", fixed(place_area), detail])
    return (table(["level", "run", "hold buffers", "area (um2)", "cell area (um2)", "share"], summary),
            table(["level", "where", "buffers", "area (um2)", "pins"], places))


def runs_block(stamps):
    rows = []
    for run in ("targets_partitions", "targets_flat"):
        stamp = stamps[run]
        state = "dirty" if stamp["dirty"] else "clean"
        for level, entry in sorted(stamp["levels"].items()):
            layout = "older than the commit" if entry["stale_stages"] else "matches the commit"
            rows.append([stamp["run"], stamp["commit"][:7], state, f"``{level}``", layout] +
                        [entry["copies"][name] for name in COPIES])
    return table(["run", "commit", "tree", "level", "layout"] + [f"``{name}``" for name in COPIES], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--targets", required=True, help="folder of the target checks' outputs")
    parser.add_argument("--build", default="build", help="build folder whose routed levels the checks read")
    parser.add_argument("--doc", required=True, help="document whose marked blocks are written")
    parser.add_argument("--port", default="query_ready", help="port of the early branch")
    parser.add_argument("--window", default="120 to 170", help="the branch budget at SS, as the check holds it")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    if sorted(args.levels) != sorted(RUN_OF):
        doc_blocks.stop(f"the note covers exactly {', '.join(sorted(RUN_OF))}")

    try:
        stamps = {}
        for run in set(RUN_OF.values()):
            stamps[run] = load_json(os.path.join(args.targets, f"{run}.json"))
            stamps[run]["file"] = os.path.join(args.targets, f"{run}.json")
        clocks = {}
        structures = {}
        holds = {}
        for level in args.levels:
            folder = os.path.join(args.targets, level)
            outputs = [os.path.join(folder, name) for name in ("clock_summary.json", "clock_structure.json",
                                                                "hold_buffers.csv")]
            check_run(args.build, stamps[RUN_OF[level]], level, outputs)
            clocks[level] = load_json(outputs[0])
            structures[level] = load_json(outputs[1])
            holds[level] = read_rows(outputs[2])
            if structures[level]["def_sha256"] != stamps[RUN_OF[level]]["levels"][level]["copies"]["final.def"]:
                raise doc_blocks.DocumentError(f"{outputs[1]} was read from another DEF than run "
                                               f"{stamps[RUN_OF[level]]['run']}'s")
        # The partitions' own trees also enter the flat levels
        for part in ("dfu_bank", "dfu_fe"):
            check_run(args.build, stamps["targets_partitions"], part,
                      [os.path.join(args.targets, part, "clock_structure.json")])
        slacks = port_slacks(os.path.join(args.targets, "dfu_top"), args.port)
        names = {level: stamps[RUN_OF[level]]["run"] for level in args.levels}
        hold_summary, hold_places = hold_blocks(holds, names)
        blocks = {
            "runs": runs_block(stamps),
            "insertion-ss": insertion_block(clocks, "SS", names),
            "insertion-ff": insertion_block(clocks, "FF", names),
            "sram-lead": lead_block(clocks, names),
            "balance": balance_block(clocks, structures),
            "ready": ready_block(clocks, slacks, args.window),
            "structure": structure_block(structures),
            "flat-levels": flat_levels_block(structures),
            "wires": wires_block(structures),
            "hold-summary": hold_summary,
            "hold-places": hold_places,
        }
        written = doc_blocks.replace_blocks(args.doc, blocks)
    except (doc_blocks.DocumentError, common.CheckError) as error:
        doc_blocks.stop(error)
    except KeyError as error:
        doc_blocks.stop(f"a target output lacks the figure {error}")
    commits = sorted({stamp["describe"] for stamp in stamps.values()})
    print(f"{args.doc}: {len(written)} tables from runs {', '.join(sorted(stamp['run'] for stamp in stamps.values()))} "
          f"at {', '.join(commits)}")


if __name__ == "__main__":
    main()
