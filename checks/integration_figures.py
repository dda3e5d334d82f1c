#!/usr/bin/env python3
"""Tables of the integration guide, from the levels' abstracts, routed DEF, constraints and sign-off figures."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets"))
import common  # noqa: E402
import doc_blocks  # noqa: E402
from doc_blocks import DocumentError, fixed, table  # noqa: E402
from handoff_sta_check import CAUSES  # noqa: E402

EDGES = ("north", "east", "south", "west")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
COPIES = {"dfu_top": 1, "dfu_fe": 1, "dfu_bank": 4}


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise DocumentError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def read_lef(path, macro):
    """Size and {pin: {"direction", "use", "shapes": [(layer, x1, y1, x2, y2)]}} of one macro."""
    if not os.path.isfile(path):
        raise DocumentError(f"missing LEF {path}")
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
            elif pin and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, *(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None or not pins:
        raise DocumentError(f"{path} holds no macro {macro} with pins")
    return size, pins


def edge_of(shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    near = 0.001
    if y2 >= height - near:
        return "north", (x1 + x2) / 2
    if x2 >= width - near:
        return "east", (y1 + y2) / 2
    if y1 <= near:
        return "south", (x1 + x2) / 2
    if x1 <= near:
        return "west", (y1 + y2) / 2
    return None, None


def bus_name(pin):
    found = BUS_BIT.match(pin)
    return (found.group(1), int(found.group(2))) if found else (pin, None)


def pin_groups(size, pins):
    """Signal pins grouped by bus, direction, edge and layer, in the order of the edges."""
    groups = {}
    for pin, entry in pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        if not entry["shapes"]:
            raise DocumentError(f"pin {pin} has no shape")
        shape = entry["shapes"][0]
        edge, place = edge_of(shape, size)
        if edge is None:
            raise DocumentError(f"pin {pin} lies on no edge of the outline")
        name, bit = bus_name(pin)
        key = (name, entry["direction"].lower(), edge, shape[0])
        groups.setdefault(key, []).append((place, bit))
    rows = []
    for (name, direction, edge, layer), members in groups.items():
        places = [place for place, _ in members]
        bits = [bit for _, bit in members if bit is not None]
        label = f"``{name}[{min(bits)}:{max(bits)}]``" if len(bits) > 1 and len(bits) == len(members) else \
            f"``{name}``" if len(members) == 1 else f"``{name}`` ({len(members)} bits)"
        if len(bits) > 1 and len(bits) == len(members) and max(bits) - min(bits) + 1 != len(bits):
            label = f"``{name}`` ({len(members)} bits)"
        span = fixed(min(places), 2) if len(places) == 1 else f"{fixed(min(places), 2)} to {fixed(max(places), 2)}"
        rows.append((EDGES.index(edge), min(places), [label, direction, len(members), edge, layer, span]))
    return [row for _, _, row in sorted(rows, key=lambda item: (item[0], item[1]))]


def pins_block(levels, abstracts):
    rows = []
    for level in levels:
        size, pins = abstracts[level]
        for row in pin_groups(size, pins):
            rows.append([f"``{level}``"] + row)
    return table(["level", "ports", "direction", "bits", "edge", "layer", "place along the edge (um)"], rows)


def outline_block(levels, abstracts, figures):
    rows = []
    for level in levels:
        (width, height), pins = abstracts[level]
        signals = sum(1 for entry in pins.values() if entry["use"] not in ("POWER", "GROUND"))
        rows.append([f"``{level}``", COPIES[level], f"{width:.3f} x {height:.3f}", f"{width * height:,.1f}",
                     f"{figures[level]['cell_area_um2']:,.1f}", f"{signals:,}"])
    return table(["level", "placed", "outline (um)", "area (um2)", "standard cells (um2)", "signal pins"], rows)


def entry_block(abstracts):
    (width, height), pins = abstracts["dfu_top"]
    rows = []
    for port in ("clk", "rst_n", "query_ready", "pclk", "preset_n"):
        if port not in pins:
            raise DocumentError(f"the top has no port {port}")
        shape = pins[port]["shapes"][0]
        edge, place = edge_of(shape, (width, height))
        middle = width / 2 if edge in ("north", "south") else height / 2
        rows.append([f"``{port}``", edge, shape[0], fixed(place, 3), f"{place - middle:+.3f}"])
    return table(["port", "edge", "layer", "place along the edge (um)", "from the edge's middle (um)"], rows)


def straps(shapes, size, layer):
    """Straps of one layer that run across most of the outline: count, width, pitch and direction."""
    width, height = size
    found = []
    for name, x1, y1, x2, y2 in shapes:
        if name != layer:
            continue
        if y2 - y1 >= 0.5 * height and x2 - x1 < y2 - y1:
            found.append(("north and south", x2 - x1, (x1 + x2) / 2))
        elif x2 - x1 >= 0.5 * width:
            found.append(("east and west", y2 - y1, (y1 + y2) / 2))
    if not found:
        return None
    centres = sorted({round(centre, 3) for _, _, centre in found})
    pitches = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
    pitch = max(set(pitches), key=pitches.count) if pitches else None
    return {"direction": found[0][0], "count": len(centres), "width": found[0][1], "pitch": pitch}


def supply_block(levels, abstracts):
    rows = []
    for level in levels:
        size, pins = abstracts[level]
        for net in ("VDD", "VSS"):
            if net not in pins:
                raise DocumentError(f"{level} has no supply pin {net}")
            shapes = pins[net]["shapes"]
            layers = sorted({shape[0] for shape in shapes}, key=lambda name: int(name[1:]) if name[1:].isdigit() else 0)
            found = [(layer, straps(shapes, size, layer)) for layer in layers]
            found = [(layer, entry) for layer, entry in found if entry]
            if not found:
                raise DocumentError(f"{level} {net} has no strap across its outline")
            top_layer, entry = found[-1]
            others = sorted({layer for layer in layers if layer != top_layer},
                            key=lambda name: int(name[1:]) if name[1:].isdigit() else 0)
            pitch = f"{entry['pitch']:g}" if entry["pitch"] else ""
            rows.append([f"``{level}``", net, top_layer, entry["count"], f"{entry['width']:g}", pitch,
                         entry["direction"], ", ".join(others) or "none"])
    return table(["level", "net", "pin layer", "straps", "width (um)", "pitch (um)", "running",
                  "edge shapes also on"], rows)


def read_signoff_table(path, levels):
    if not os.path.isfile(path):
        raise DocumentError(f"missing {path}")
    figures = {level: {} for level in levels}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            level = row.get("name", row.get("level"))
            if level in figures:
                value = row["value"]
                try:
                    value = float(value)
                except ValueError:
                    pass
                figures[level][row["figure"]] = value
    return figures


def report_sources(report, build):
    """Commit from which the sign-off run's tracked inputs are unchanged, after checking them against the tree."""
    tracked = []
    for path, recorded in report["inputs"].items():
        # Sign-off reads the build as build/, which may stand elsewhere here
        built = path.startswith("build/")
        local = os.path.join(build, path[len("build/"):]) if built else path
        if not os.path.isfile(local):
            raise DocumentError(f"the sign-off report names {local}, which is missing")
        if common.sha256_prefix(local, 64) != recorded:
            raise DocumentError(f"{local} has changed since the sign-off run of {report['name']}; run sign-off again")
        if not built and git("ls-files", path):
            tracked.append(path)
    if not tracked:
        raise DocumentError(f"the sign-off report of {report['name']} names no tracked input")
    return git("log", "-1", "--format=%h", "--", *tracked)


def note_of(report, check, pattern):
    for note in report["checks"].get(check, {}).get("notes", []):
        found = re.search(pattern, note)
        if found:
            return found
    raise DocumentError(f"the sign-off report of {report['name']} says nothing of {pattern!r} under {check}")


def reports_line(reports, sources):
    """Which sign-off runs a table comes from, by their layouts and commits."""
    named = ", ".join(f"``{reports[name]['name']}`` {report_layout(reports[name], name)} (sources of {sources[name]})"
                      for name in sorted(reports, key=lambda name: list(COPIES).index(name)))
    return f"From the sign-off reports of the routed layouts {named}."


def power_block(levels, figures, reports, limits):
    rows = []
    for level in levels:
        entry = figures[level]
        rows.append([f"``{level}``", COPIES[level], fixed(entry["power_mw"]), f"{entry['ir_drop_pct']:.2f}%",
                     fixed(entry["ir_drop_mv"], 2), f"{limits[level]:g}%", entry["verdict"]])
    top = reports["dfu_top"]["figures"]
    own = top["power_mw"] - top["macro_power_mw"]
    parts = sum(COPIES[level] * figures[level]["power_mw"] for level in levels if level != "dfu_top")
    if abs(parts - top["macro_power_mw"]) > 0.001 * top["macro_power_mw"]:
        raise DocumentError(f"the partitions' power in the table ({parts:.2f} mW) is not what the top's sign-off "
                            f"counted ({top['macro_power_mw']:.2f} mW)")
    if abs(figures["dfu_top"]["power_mw"] - top["power_mw"]) > 0.001 * top["power_mw"]:
        raise DocumentError("the top's power in the table is not that of its sign-off report")
    rows.append(["top logic alone", "", fixed(own), "", "", "", ""])
    return table(["level", "placed", "power (mW)", "static drop", "drop (mV)", "share", "sign-off"], rows)


def drop_block(reports):
    rows = []
    for name, report in sorted(reports.items()):
        for item in report["checks"]["ir"]["items"]:
            found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)",
                             item["text"])
            if not found:
                raise DocumentError(f"unparsed drop item {item['name']} of {name}")
            rows.append([f"``{report['name']}``", item["name"].split("/")[-1], f"{float(found.group(1)):.2f}%",
                         found.group(3), f"``{found.group(4)}``", f"{found.group(5)}, {found.group(6)}"])
    return table(["level", "net", "drop", "mV", "worst in", "at (um)"], rows)


def scope_block(reports, figures, levels):
    rows = []
    for level in levels:
        for name in ("drc_violations", "router_violations"):
            if name not in figures[level]:
                raise DocumentError(f"the sign-off table has no {name} of {level}")
        rows.append([f"``{reports[level]['name']}``", "DRC and routing",
                     "sign-off's judged markers and the router's violations",
                     f"{figures[level]['drc_violations']:.0f} and {figures[level]['router_violations']:.0f}"])
    for name, report in sorted(reports.items()):
        windows = note_of(report, "drc", r"ran on (\d+) of the die's (\d+) windows")
        stock = note_of(report, "drc", r"(\d+) markers lie in (\d+) rules that stock blocks break too")
        rows.append([f"``{report['name']}``", "DRC", f"{int(windows.group(1)):,} of {int(windows.group(2)):,} windows",
                     f"{int(stock.group(1)):,} markers in {stock.group(2)} rules that stock blocks also break"])
        note_of(report, "lvs", r"no LVS deck")
        rows.append([f"``{report['name']}``", "LVS", "metal and vias traced to the cells' pins", "no devices extracted"])
        workload = re.search(r"on the run test=(\S+), mode (\S+), corner (\S+)",
                             " ".join(item["text"] for item in report["checks"]["power"]["items"]))
        if not workload:
            raise DocumentError(f"the sign-off report of {name} names no workload for power")
        rows.append([f"``{report['name']}``", "power", f"run ``{workload.group(1)}``, {workload.group(2)} mode, "
                                             f"{workload.group(3)}", "activity without cell delays"])
    return table(["level", "check", "what ran", "note"], rows)


def report_layout(report, name):
    """First digits of the SHA-256 of the routed DEF that a sign-off report judged."""
    if "judged_def" not in report:
        raise DocumentError(f"the sign-off report of {name} was not matched to a layout")
    return report["judged_def"][:12]


def judged_def(report, build, level):
    """The level's routed DEF in the build, which must be one that the sign-off report read.

    A revision's report reads its own layout and the base's as well, so the
    DEF is found by its sum rather than by its path.
    """
    path = os.path.join(build, level, "final.def")
    if not os.path.isfile(path):
        raise DocumentError(f"missing {path}")
    built = common.sha256_prefix(path, 64)
    if built not in [value for key, value in report["inputs"].items() if key.endswith("/final.def")]:
        raise DocumentError(f"the sign-off report of {report['name']} did not judge {path} ({built[:12]})")
    return built


def table_state(path):
    """The commit of a recorded file, or that it has changes not yet committed."""
    if git("status", "--porcelain", "--", path):
        return f"with changes not yet committed on commit {git('rev-parse', '--short', 'HEAD')}"
    return f"recorded at commit {git('log', '-1', '--format=%h', '--', path)}"


def sources_block(levels, signoff_table, reports, sources, from_table, abstracts_sums, def_sum, netlist_sums,
                  document):
    rows = [["outline, pins, supply pins", ", ".join(f"``{level}.lef`` {abstracts_sums[level]}" for level in levels)],
            ["scan ports", f"the top's routed DEF {def_sum}"],
            ["scan chains", "the chain trace of the routed netlists, "
                            + ", ".join(f"``{level}`` {netlist_sums[level]}" for level in levels)]]
    for name, report in sorted(reports.items()):
        rows.append([f"cell area, power, drop, verdict and sign-off scope of ``{report['name']}``",
                     f"its sign-off report (version {report['version']}) of the routed DEF "
                     f"{report_layout(report, name)}, from the sources of commit {sources[name]}"])
    for level, names in sorted(from_table.items()):
        rows.append([f"{', '.join(names)} of ``{level}``, which its report lacks",
                     f"``{signoff_table}``, {table_state(signoff_table)}"])
    rows.append(["delivered constraints and their slacks", "the hand-off runs named above each table"])
    state = common.tree_state(outputs=[document])
    rows.append(["this page's tables", f"written at commit {state['describe']}"])
    return table(["figures", "from"], rows)


# Port budgets, read from the constraints as written

SET_PORTS = re.compile(r"^set (\w+) (\[get_ports .*\])$")
DELAY = re.compile(r"^set_(input|output)_delay (.*) -max (\S+) (.+)$")


def inline(level, mode):
    path = os.path.join("constraints", level, f"{mode}.sdc")
    common_path = os.path.join("constraints", level, "common.sdc")
    for name in (path, common_path):
        if not os.path.isfile(name):
            raise DocumentError(f"missing {name}")
    lines = []
    for line in open(path):
        if re.match(r"^source .*common\.sdc", line):
            lines += open(common_path).read().splitlines()
        else:
            lines.append(line.rstrip("\n"))
    return lines


def port_list(text):
    """Port names of a get_ports call, braced or bare, or None."""
    found = re.match(r"^\[get_ports \{([^}]*)\}\]$", text) or re.match(r"^\[get_ports ([^\s\[\]]+)\]$", text)
    return found.group(1).split() if found else None


def compress(names):
    buses = {}
    singles = []
    for name in names:
        bus, bit = bus_name(name)
        if bit is None:
            singles.append(name)
        else:
            buses.setdefault(bus, []).append(bit)
    text = [f"``{name}``" for name in singles]
    for bus, bits in buses.items():
        text.append(f"``{bus}[{min(bits)}:{max(bits)}]``" if len(bits) > 1 else f"``{bus}[{bits[0]}]``")
    return ", ".join(text)


def budgets(level, mode):
    """{(ports, direction, reference): ps} of one mode's maximum port delays."""
    variables = {}
    found = {}
    for line in inline(level, mode):
        line = line.strip()
        assigned = SET_PORTS.match(line)
        if assigned:
            ports = port_list(assigned.group(2))
            if ports is None:
                raise DocumentError(f"{level} {mode}: unparsed port list {assigned.group(2)}")
            variables[assigned.group(1)] = ports
            continue
        delay = DELAY.match(line)
        if not delay:
            continue
        direction, options, value, target = delay.groups()
        target = target.strip()
        if target.startswith("$"):
            if target[1:] not in variables:
                raise DocumentError(f"{level} {mode}: unknown port list {target}")
            ports = variables[target[1:]]
        else:
            ports = port_list(target)
            if ports is None:
                raise DocumentError(f"{level} {mode}: unparsed port list {target}")
        clock = re.search(r"\{\*\}\$(\w+)", options)
        named = re.search(r"-clock (\w+)", options)
        if clock:
            reference = {"core_clock": "mean arrival of ``clk``", "l2_clock": "mean arrival of ``clk``",
                         "apb_clock": "mean arrival of ``pclk``"}.get(
                clock.group(1))
            if reference is None:
                raise DocumentError(f"{level} {mode}: unknown clock reference {clock.group(1)}")
        elif named:
            reference = f"``{named.group(1)}`` pin"
        else:
            raise DocumentError(f"{level} {mode}: a port delay with no clock: {line}")
        found[(compress(ports), "in" if direction == "input" else "out", reference)] = float(value)
    if not found:
        raise DocumentError(f"{level} {mode} sets no port delay")
    return found


def budget_block(levels, modes):
    rows = []
    for level in levels:
        by_mode = {mode: budgets(level, mode) for mode in modes}
        keys = []
        for mode in modes:
            keys += [key for key in by_mode[mode] if key not in keys]
        for ports, direction, reference in keys:
            rows.append([f"``{level}``", ports, direction, reference] +
                        [f"{by_mode[mode][(ports, direction, reference)]:g}"
                         if (ports, direction, reference) in by_mode[mode] else "" for mode in modes])
    return table(["level", "ports", "direction", "counted from"] + [f"{mode} (ps)" for mode in modes], rows)


def scan_block(trace_path, def_path, abstracts):
    if not os.path.isfile(trace_path):
        raise DocumentError(f"missing scan trace {trace_path}")
    chains = []
    with open(trace_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 6 and words[0].isdigit():
                chains.append((int(words[0]), int(words[1]), words[5], words[3]))
            if line.startswith("SCAN TRACE") and "PASS" not in line:
                raise DocumentError(f"{trace_path}: the scan trace did not pass")
    if not chains:
        raise DocumentError(f"{trace_path} lists no chain")
    _, components, _, nets = common.read_def_nets(def_path)
    net_of = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            net_of[(instance, pin)] = name
    owner = {}
    for port in (f"scan_in[{chain}]" for chain, _, _, _ in chains):
        # Follow the port through its input buffers and inverter pairs to the first flop or partition pin
        net = net_of.get(("PIN", port))
        inner = set()
        seen = set()
        while net and net not in seen:
            seen.add(net)
            following = None
            for instance, pin in nets[net]["pins"]:
                master = components.get(instance, "")
                if master in COPIES:
                    inner.add(instance)
                elif re.match(r"^(BUF|HB|INV)", master) and pin == "A":
                    following = net_of.get((instance, "Y"))
            net = following
        owner[port] = ", ".join(f"``{name}``" for name in sorted(inner)) if inner else "top"
    size, pins = abstracts["dfu_top"]
    rows = []
    for chain, length, clock, parity in sorted(chains):
        port_in = f"scan_in[{chain}]"
        if port_in not in owner or port_in not in pins:
            raise DocumentError(f"no top port {port_in}")
        edges = []
        for port in (port_in, f"scan_out[{chain}]"):
            edge, place = edge_of(pins[port]["shapes"][0], size)
            edges.append(f"{edge} {pins[port]['shapes'][0][0]} at {place:.3f}")
        polarity = {"even": "true", "odd": "complemented"}.get(parity)
        if polarity is None:
            raise DocumentError(f"{trace_path}: chain {chain} has no parity")
        rows.append([chain, owner[port_in], f"``{clock}``", f"{length:,}", polarity] + edges)
    return table(["chain", "flops in", "clock", "length", "``scan_out``", "``scan_in`` (um)", "``scan_out`` (um)"],
                 rows)


# Hand-off runs: the delivered files' slacks in the flow's timer and in OpenSTA

STAMP_COMMIT = re.compile(r"^commit (\S+)$")
STAMP_LAYOUT = re.compile(r"^layout (\S+) final\.def (\w+) final\.spef (\w+)$")


def read_run(path, build, levels, inputs=()):
    """Lines, commit and routed DEF sums of a hand-off report, which must still match the build.

    Every file in inputs must be older than the report, so that the report
    has checked what the tables show.
    """
    if not os.path.isfile(path):
        raise DocumentError(f"missing {path}; run make handoff and make handoff-sta first")
    with open(path) as handle:
        lines = handle.read().splitlines()
    commit = None
    layouts = {}
    for line in lines:
        found = STAMP_COMMIT.match(line)
        if found:
            commit = found.group(1)
        found = STAMP_LAYOUT.match(line)
        if found:
            layouts[found.group(1)] = {"final.def": found.group(2), "final.spef": found.group(3)}
    if commit is None:
        raise DocumentError(f"{path} names no commit")
    for level in levels:
        if level not in layouts:
            raise DocumentError(f"{path} names no layout of {level}")
        for name, recorded in layouts[level].items():
            built = os.path.join(build, level, name)
            if not os.path.isfile(built):
                raise DocumentError(f"missing {built}")
            if common.sha256_prefix(built) != recorded:
                raise DocumentError(f"{path} was written on another layout of {level} ({name} {recorded}, "
                                    f"now {common.sha256_prefix(built)}); run make handoff and make handoff-sta again")
    written = os.path.getmtime(path)
    for item in inputs:
        if not os.path.isfile(item):
            raise DocumentError(f"missing {item}")
        if os.path.getmtime(item) > written:
            raise DocumentError(f"{item} is newer than {path}, which has not checked it")
    return lines, commit, {level: layouts[level]["final.def"] for level in levels}


def run_line(commit, layouts):
    named = ", ".join(f"``{level}`` {layouts[level]}" for level in layouts)
    return f"From the run at commit {commit}, on the routed layouts {named} (first digits of the DEF's SHA-256)."


def read_csv_rows(path, header):
    if not os.path.isfile(path):
        raise DocumentError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != header:
        raise DocumentError(f"{path} does not begin with {','.join(header)}")
    return [dict(zip(header, row)) for row in rows[1:]]


def reference_block(folder, levels, modes, run):
    rows = []
    for level in levels:
        found = {}
        for mode in modes:
            means = read_csv_rows(os.path.join(folder, level, f"{mode}_reference.csv"),
                                  ["variable", "clock", "reference_pin", "arrival_SS_ps", "arrival_FF_ps"])
            edges = read_csv_rows(os.path.join(folder, level, f"{mode}_corner_reference.csv"),
                                  ["variable", "clock", "reference_pin", "corner", "early_ps", "late_ps",
                                   "source_latency_ps"])
            entries = []
            for entry in means:
                spread = {}
                for corner in ("SS", "FF"):
                    matched = [edge for edge in edges if edge["variable"] == entry["variable"]
                               and edge["corner"] == corner and edge["reference_pin"] == entry["reference_pin"]]
                    if len(matched) != 1:
                        raise DocumentError(f"{level} {mode}: the corner files give {entry['reference_pin']} "
                                            f"{len(matched)} arrivals at {corner}")
                    spread[corner] = f"{float(matched[0]['early_ps']):.1f} to {float(matched[0]['late_ps']):.1f}"
                entries.append((entry["clock"], entry["reference_pin"], fixed(float(entry["arrival_SS_ps"])),
                                spread["SS"], fixed(float(entry["arrival_FF_ps"])), spread["FF"]))
            if not entries:
                raise DocumentError(f"{level} {mode} has no reference register")
            found[mode] = entries
        first = found[modes[0]]
        for mode in modes[1:]:
            if found[mode] != first:
                raise DocumentError(f"{level}: the reference registers of {modes[0]} and {mode} differ")
        rows += [[f"``{level}``", f"``{clock}``", f"``{pin}``", *figures] for clock, pin, *figures in first]
    return run + "\n\n" + table(["level", "clock", "reference pin", "SS (ps)", "SS early to late",
                                 "FF (ps)", "FF early to late"], rows)


SLACK_LINE = re.compile(r"^(\S+) (\S+): (PASS|FAIL), (\d+) ports at SS and FF, largest difference "
                        r"setup ([\d.]+) ps, hold ([\d.]+) ps$")
CORNER_LINE = re.compile(r"^(\S+) (\S+): (PASS|FAIL), (\d+) ports, largest difference where exact ([\d.]+) ps, "
                         r"(\d+) outputs counted from a reference register$")
WORST_LINE = re.compile(r"^  worst port slack at (SS|FF): setup (-?[\d.]+) ps \(\S+\), hold (-?[\d.]+) ps \(\S+\)$")
OUTPUTS_LINE = re.compile(r"^  at (SS|FF): outputs up to ([\d.]+) ps worse(?: \(\S+ \S+, bound ([\d.]+) ps\))?$")


def sections(lines, pattern):
    """{(level, mode): (match, [indented lines])} of a hand-off report."""
    found = {}
    current = None
    for line in lines:
        match = pattern.match(line)
        if match:
            current = (match.group(1), match.group(2))
            found[current] = (match, [])
        elif line.startswith("  ") and current:
            found[current][1].append(line)
        else:
            current = None
    return found


def worst_slacks(path, key, lines):
    worst = {}
    for line in lines:
        match = WORST_LINE.match(line)
        if match:
            worst[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(worst) != {"SS", "FF"}:
        raise DocumentError(f"{path} gives no worst port slack of {' '.join(key)} at SS and FF")
    return worst


def slack_block(path, lines, levels, modes, run):
    found = sections(lines, SLACK_LINE)
    rows = []
    for level in levels:
        for mode in modes:
            if (level, mode) not in found:
                raise DocumentError(f"{path} has no result of {level} {mode}")
            match, details = found[(level, mode)]
            if match.group(3) != "PASS":
                raise DocumentError(f"{path}: the delivered {level} {mode} file does not time as its source")
            worst = worst_slacks(path, (level, mode), details)
            rows.append([f"``{level}``", mode, f"{int(match.group(4)):,}",
                         f"{fixed(worst['SS'][0], 2)} / {fixed(worst['FF'][0], 2)}",
                         f"{fixed(worst['SS'][1], 2)} / {fixed(worst['FF'][1], 2)}",
                         f"{max(float(match.group(5)), float(match.group(6))):.4f}"])
    return run + "\n\n" + table(["level", "mode", "ports", "worst setup, SS and FF (ps)",
                                 "worst hold, SS and FF (ps)", "largest difference (ps)"], rows)


def corner_block(path, lines, levels, modes, run):
    found = sections(lines, CORNER_LINE)
    rows = []
    for level in levels:
        for mode in modes:
            if (level, mode) not in found:
                raise DocumentError(f"{path} has no result of {level} {mode}")
            match, details = found[(level, mode)]
            if match.group(3) != "PASS":
                raise DocumentError(f"{path}: a corner file of {level} {mode} is outside its bound")
            worst = worst_slacks(path, (level, mode), details)
            worse = {}
            for line in details:
                found_line = OUTPUTS_LINE.match(line)
                if found_line:
                    worse[found_line.group(1)] = (float(found_line.group(2)), found_line.group(3))
            if set(worse) != {"SS", "FF"}:
                raise DocumentError(f"{path} gives no output figures of {level} {mode} at SS and FF")
            rows.append([f"``{level}``", mode,
                         f"{fixed(worst['SS'][0], 2)} / {fixed(worst['FF'][0], 2)}",
                         f"{fixed(worst['SS'][1], 2)} / {fixed(worst['FF'][1], 2)}",
                         f"{float(match.group(5)):.4f}",
                         " / ".join(f"{worse[corner][0]:.1f} of {float(worse[corner][1]):.1f}"
                                    if worse[corner][1] else "0.0" for corner in ("SS", "FF"))])
    return run + "\n\n" + table(["level", "mode", "worst setup, SS and FF (ps)", "worst hold, SS and FF (ps)",
                                 "largest difference, exact ports (ps)", "outputs worse by, SS and FF (ps of bound)"],
                                rows)


STA_SUMMARY = ["level", "mode", "kind", "corner", "cause", "port_sides", "largest_ps", "port", "side"]
STA_FILES = {"reference": "reference pins", "corner": "one a corner"}


def opensta_block(path, lines, summary_path, levels, modes, run):
    if lines[-1:] != ["every difference has its cause"]:
        raise DocumentError(f"{path} leaves differences unexplained")
    rows = read_csv_rows(summary_path, STA_SUMMARY)
    by_key = {}
    for row in rows:
        if row["cause"] not in CAUSES:
            raise DocumentError(f"{summary_path}: unknown cause {row['cause']}")
        by_key.setdefault((row["level"], row["mode"], row["kind"], row["cause"]), {})[row["corner"]] = row
    table_rows = []
    for level in levels:
        for mode in modes:
            for kind in STA_FILES:
                causes = [cause for cause in CAUSES if (level, mode, kind, cause) in by_key]
                if not causes:
                    table_rows.append([f"``{level}``", mode, STA_FILES[kind], "none", "", ""])
                for cause in causes:
                    cells = []
                    for corner in ("SS", "FF"):
                        entry = by_key[(level, mode, kind, cause)].get(corner)
                        if entry is None:
                            cells.append("")
                        elif entry["largest_ps"] == "untimed":
                            cells.append(f"{int(entry['port_sides']):,}, untimed")
                        else:
                            cells.append(f"{int(entry['port_sides']):,}, {float(entry['largest_ps']):+.2f} "
                                         f"(``{entry['port']}`` {entry['side']})")
                    table_rows.append([f"``{level}``", mode, STA_FILES[kind], CAUSES[cause], *cells])
    return run + "\n\n" + table(["level", "mode", "files", "cause", "SS: port sides, largest (ps)",
                                 "FF: port sides, largest (ps)"], table_rows)


def handoff_blocks(names, build, sdc_folder, sta_folder, levels, modes):
    """The hand-off tables among names, each from the run that checked its inputs on the current layouts."""
    blocks = {}
    if names & {"reference", "handoff-slacks"}:
        inputs = [os.path.join(sdc_folder, level, f"{mode}_{kind}.csv") for level in levels for mode in modes
                  for kind in ("reference", "source", "delivered")]
        lines, commit, layouts = read_run(os.path.join(sdc_folder, "report.txt"), build, levels, inputs)
        run = run_line(commit, layouts)
        if "handoff-slacks" in names:
            blocks["handoff-slacks"] = slack_block(os.path.join(sdc_folder, "report.txt"), lines, levels, modes, run)
        if "reference" in names:
            corner_inputs = [os.path.join(sdc_folder, level, f"{mode}_corner_reference.csv")
                             for level in levels for mode in modes]
            read_run(os.path.join(sdc_folder, "corner_report.txt"), build, levels, corner_inputs)
            blocks["reference"] = reference_block(sdc_folder, levels, modes, run)
    if "corner-slacks" in names:
        path = os.path.join(sdc_folder, "corner_report.txt")
        inputs = [os.path.join(sdc_folder, level, f"{mode}_{corner}_delivered.csv") for level in levels
                  for mode in modes for corner in ("ss", "ff")]
        lines, commit, layouts = read_run(path, build, levels, inputs)
        blocks["corner-slacks"] = corner_block(path, lines, levels, modes, run_line(commit, layouts))
    if "opensta" in names:
        path = os.path.join(sta_folder, "report.txt")
        summary = os.path.join(sta_folder, "summary.csv")
        lines, commit, layouts = read_run(path, build, levels, [summary])
        blocks["opensta"] = opensta_block(path, lines, summary, levels, modes, run_line(commit, layouts))
    return blocks


SIGNOFF_BLOCKS = {"sources", "outline", "power", "drop", "scope"}
LAYOUT_BLOCKS = {"pins-top", "pins-partitions", "entry", "supply", "budgets", "scan"}
HANDOFF_BLOCKS = {"reference", "handoff-slacks", "corner-slacks", "opensta"}
NEEDED_FIGURES = ("power_mw", "ir_drop_pct", "ir_drop_mv", "cell_area_um2", "die_area_um2", "drc_violations",
                  "router_violations")


def read_reports(items, build, signoff_build, signoff_table, levels):
    """Figures of each level, the reports, their sources' commits and the figures that only the table gives.

    A level's report may be that of a variant of its configuration, such as
    a revision (dfu_top-rev2 for dfu_top). Sign-off names its inputs under
    build/, which stands for signoff_build here.
    """
    table_figures = read_signoff_table(signoff_table, levels)
    figures = {level: {} for level in levels}
    reports = {}
    sources = {}
    for item in items:
        name, path = item.split("=", 1)
        if not os.path.isfile(path):
            raise DocumentError(f"missing sign-off report {path}")
        with open(path) as handle:
            reports[name] = json.load(handle)
        configuration = reports[name].get("name", "")
        if configuration != name and not configuration.startswith(f"{name}-"):
            raise DocumentError(f"{path} is the report of {configuration}, not of {name}")
        sources[name] = report_sources(reports[name], signoff_build)
        reports[name]["judged_def"] = judged_def(reports[name], build, name)
        figures[name].update(reports[name].get("figures", {}))
        figures[name]["verdict"] = reports[name]["verdict"]
    missing = [level for level in levels if level not in reports]
    if missing:
        raise DocumentError(f"no sign-off report of {', '.join(missing)}")
    from_table = {}
    for level in levels:
        for figure in NEEDED_FIGURES:
            if figure in figures[level]:
                continue
            if figure not in table_figures[level]:
                raise DocumentError(f"neither the sign-off report nor {signoff_table} gives {figure} of {level}")
            figures[level][figure] = table_figures[level][figure]
            from_table.setdefault(level, []).append(figure)
    return figures, reports, sources, from_table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff-build", help="folder that sign-off's build/ stands for (default: --build)")
    parser.add_argument("--signoff-table", required=True,
                        help="recorded sign-off figures, for any figure that a level's report lacks")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off report of a level, for power, drop, verdict and the checks' scope")
    parser.add_argument("--scan-trace", required=True, help="report of the scan chain trace on the routed netlists")
    parser.add_argument("--handoff-sdc", required=True, help="folder of the delivered files' slacks in the flow's timer")
    parser.add_argument("--handoff-sta", required=True, help="folder of the delivered files' slacks in OpenSTA")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "scan"])
    parser.add_argument("--blocks", nargs="+", help="write these tables alone and keep the others as they stand")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    levels = [level for level in ("dfu_top", "dfu_fe", "dfu_bank") if level in args.levels]
    if len(levels) != len(args.levels):
        doc_blocks.stop(f"the guide covers {', '.join(COPIES)} only")
    known = SIGNOFF_BLOCKS | LAYOUT_BLOCKS | HANDOFF_BLOCKS
    names = set(args.blocks) if args.blocks else known
    if names - known:
        doc_blocks.stop(f"no generator for {', '.join(sorted(names - known))}")

    reports = {}
    try:
        abstracts = {level: read_lef(os.path.join(args.build, level, f"{level}.lef"), level) for level in levels}
        sums = {level: common.sha256_prefix(os.path.join(args.build, level, f"{level}.lef")) for level in levels}
        def_path = os.path.join(args.build, "dfu_top", "final.def")
        if not os.path.isfile(def_path):
            raise DocumentError(f"missing {def_path}")
        blocks = {}
        if names & SIGNOFF_BLOCKS:
            figures, reports, sources, from_table = read_reports(args.report, args.build,
                                                                 args.signoff_build or args.build,
                                                                 args.signoff_table, levels)
            limits = {}
            for level in levels:
                with open(os.path.join("signoff", f"{level}.limits.toml"), "rb") as handle:
                    limits[level] = tomllib.load(handle)["limits"]["ir_drop_pct"]
            blocks.update({
                "sources": sources_block(levels, args.signoff_table, reports, sources, from_table, sums,
                                         common.sha256_prefix(def_path),
                                         {level: common.sha256_prefix(os.path.join(args.build, level, "final.v"))
                                          for level in levels}, args.doc),
                "outline": outline_block(levels, abstracts, figures),
                "power": reports_line(reports, sources) + "\n\n" + power_block(levels, figures, reports, limits),
                "drop": reports_line(reports, sources) + "\n\n" + drop_block(reports),
                "scope": reports_line(reports, sources) + "\n\n" + scope_block(reports, figures, levels),
            })
        if names & LAYOUT_BLOCKS:
            blocks.update({
                "pins-top": pins_block(["dfu_top"], abstracts),
                "pins-partitions": pins_block([level for level in levels if level != "dfu_top"], abstracts),
                "entry": entry_block(abstracts),
                "supply": supply_block(levels, abstracts),
                "budgets": budget_block(levels, args.modes),
                "scan": scan_block(args.scan_trace, def_path, abstracts),
            })
        blocks.update(handoff_blocks(names, args.build, args.handoff_sdc, args.handoff_sta, levels, args.modes))
        blocks = {name: block for name, block in blocks.items() if name in names}
        written = doc_blocks.replace_blocks(args.doc, blocks, kept=known - names)
    except (DocumentError, common.CheckError, OSError) as error:
        doc_blocks.stop(error)
    except KeyError as error:
        doc_blocks.stop(f"an input lacks the figure {error}")
    print(f"{args.doc}: {len(written)} tables from {', '.join(f'{level}.lef' for level in levels)}, the hand-off runs"
          + (f" and the sign-off reports of {', '.join(sorted(reports))}" if reports else ", no sign-off report read"))


if __name__ == "__main__":
    main()
