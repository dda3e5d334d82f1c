#!/usr/bin/env python3
"""Timing models of the levels against the routed levels they stand for, port by port."""

import argparse
import csv
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets"))
import common  # noqa: E402
import doc_blocks  # noqa: E402
from doc_blocks import DocumentError, table  # noqa: E402

TIMING_HEADER = ["port", "direction", "side", "edge", "launch_clock", "capture_clock", "kind", "inside_cell",
                 "arrival_ps", "required_ps", "slack_ps"]
REFERENCE_HEADER = ["variable", "clock", "reference_pin", "early_ps", "late_ps"]
RECORD_HEADER = ["variable", "clock", "reference_pin", "arrival_SS_ps", "arrival_FF_ps"]
ROW_HEADER = ["mode", "corner", "port", "direction", "side", "edge", "launch_clock", "capture_clock", "kind",
              "inside_cell", "delivered_ps", "clock_port_ps", "model_ps", "credit_ps", "difference_ps", "result"]
SUMMARY_HEADER = ["level", "mode", "corner", "ports", "compared", "largest_ps", "largest_at", "largest_mean_ps",
                  "largest_mean_group", "input_credit_ps", "output_credit_ps", "verdict"]
CORNERS = ("SS", "FF")
SIDES = {"max": "setup", "min": "hold"}
GROUPS = [("in", "max"), ("in", "min"), ("out", "max"), ("out", "min")]
GROUP_NAMES = {("in", "max"): "input setup", ("in", "min"): "input hold",
               ("out", "max"): "output setup", ("out", "min"): "output hold"}
SRAM_CELL = re.compile(r"^fake(ram|regfile)")

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")
LIBERTY_PIN = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')

EXCEPTION = re.compile(r"^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\b(.*)$")
OBJECTS = re.compile(r"-(from|to|through)\s+\[(get_clocks|get_ports)\s+(\{[^}]*\}|\S+?)\]")
CLOCK_PORT = re.compile(r"^\s*create_clock\b.*\[get_ports\s+(\{[^}]*\}|\S+?)\]")
CASE_ANALYSIS = re.compile(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]")


# Wrapper netlist

def netlist_ports(path, module):
    """[(direction, msb, lsb, name)] of a module's header, in order, msb and lsb None for a single bit."""
    if not os.path.isfile(path):
        raise common.CheckError(f"missing netlist {path}")
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                inside = True
            elif inside and re.match(r"^\s*(wire|assign|endmodule)\b", line):
                break
            elif inside:
                declaration = PORT_DECLARATION.match(line)
                if declaration:
                    direction, msb, lsb, name = declaration.groups()
                    ports.append((direction, None if msb is None else int(msb),
                                  None if lsb is None else int(lsb), name))
    if not ports:
        raise common.CheckError(f"{path} has no module {module} with ports")
    return ports


def port_bits(ports):
    """{bit name: direction} of the declared ports."""
    bits = {}
    for direction, msb, lsb, name in ports:
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def liberty_pins(path):
    """Cell name and {bit name: direction} of the one cell in a timing model."""
    if not os.path.isfile(path):
        raise common.CheckError(f"missing timing model {path}")
    cells = []
    pins = {}
    pending = None
    with open(path) as liberty:
        for line in liberty:
            cell = LIBERTY_CELL.match(line)
            if cell:
                cells.append(cell.group(1))
                continue
            group = LIBERTY_PIN.match(line)
            if group:
                pending = group.groups()
                continue
            direction = LIBERTY_DIRECTION.match(line)
            if direction and pending:
                kind, name = pending
                if kind == "pin":
                    pins[name] = direction.group(1)
                pending = None
    if len(cells) != 1:
        raise common.CheckError(f"{path} holds {len(cells)} cells, not one")
    if not pins:
        raise common.CheckError(f"{path} has no pins")
    return cells[0], pins


def write_wrapper(args):
    ports = netlist_ports(args.netlist, args.level)
    cell, pins = liberty_pins(args.model)
    if cell != args.level:
        raise common.CheckError(f"{args.model} models {cell}, not {args.level}")
    bits = port_bits(ports)
    missing = sorted(set(bits) - set(pins))
    extra = sorted(set(pins) - set(bits))
    turned = sorted(name for name in set(bits) & set(pins) if bits[name] != pins[name])
    problems = []
    if missing:
        problems.append(f"the model has no pin {', '.join(missing[:5])}" + (" and more" if len(missing) > 5 else ""))
    if extra:
        problems.append(f"the model has pins that {args.level} lacks: {', '.join(extra[:5])}")
    if turned:
        problems.append(f"pins of the other direction in the model: {', '.join(turned[:5])}")
    if problems:
        raise common.CheckError(f"{args.model}: " + "; ".join(problems))

    names = [name for _, _, _, name in ports]
    lines = [f"// {args.level}'s timing model alone, generated by checks/model_check.py from "
             f"{os.path.basename(args.netlist)} and {os.path.basename(args.model)}",
             f"module {args.level}_model ({', '.join(names)});"]
    for direction, msb, lsb, name in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += ["", f"  {args.level} u_model (\n    {connections});", "endmodule", ""]
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(args.out + ".tmp", args.out)
    print(f"{args.out}: {len(bits)} pins of {args.level}")


# Model with the clock port's driver in every arc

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


def number(text, path):
    try:
        value = float(text)
    except ValueError:
        raise common.CheckError(f"{path} holds '{text}' where a time belongs") from None
    if not math.isfinite(value):
        raise common.CheckError(f"{path} holds '{text}' where a time belongs")
    return value


def read_references(path):
    """{clock: (variable, pin, early, late)} of a reference record written by the layout tool. Two variables
    may name the same register of a clock (the top's L2 link copies the core's), never two registers."""
    references = {}
    for variable, clock, pin, early, late in read_table(path, REFERENCE_HEADER):
        entry = (variable, pin, number(early, path), number(late, path))
        if clock in references:
            if references[clock][1:] != entry[1:]:
                raise common.CheckError(f"{path} names two references of {clock}")
            continue
        references[clock] = entry
    if not references:
        raise common.CheckError(f"{path} names no reference")
    return references


def driver_delays(driven_path, undriven_path, clock):
    """Early and late delay that the clock port's driver adds at the reference register."""
    driven = read_references(driven_path)
    undriven = read_references(undriven_path)
    if clock not in driven or clock not in undriven:
        raise common.CheckError(f"{driven_path} and {undriven_path} do not both time a reference of {clock}")
    if driven[clock][1] != undriven[clock][1]:
        raise common.CheckError(f"the two records name other reference pins of {clock}")
    early = driven[clock][2] - undriven[clock][2]
    late = driven[clock][3] - undriven[clock][3]
    if early <= 0 or late <= 0:
        raise common.CheckError(f"the driver of {clock} adds {early:.2f} and {late:.2f} ps, not a delay")
    return early, late


def shift_values(line, shift):
    """A values line with every quoted number moved by shift."""
    def moved(match):
        return ",".join(f"{float(value) + shift:.2f}" for value in match.group(1).split(","))
    return re.sub(r'"([^"]*)"', lambda match: f'"{moved(match)}"', line)


def write_driven_model(args):
    """Every arc of the clock moved as if its insertion began at the driver's input.

    Late arcs and hold constraints take the late delay, early arcs and setup
    constraints the early one, with the sign that a later capture clock gives.
    """
    early, late = driver_delays(args.driven, args.undriven, args.clock)
    if not os.path.isfile(args.model):
        raise common.CheckError(f"missing timing model {args.model}")
    with open(args.model) as handle:
        lines = handle.read().split("\n")
    out = []
    group = None
    shift = None
    values = False
    moved = 0
    for line in lines:
        stripped = line.strip()
        if re.match(r"^timing\s*\(\s*\)\s*\{", stripped):
            group = {"related": None, "type": None, "early": False}
        elif group is not None and stripped.startswith("related_pin"):
            group["related"] = stripped.split(":", 1)[1].strip(' ";')
        elif group is not None and stripped.startswith("timing_type"):
            group["type"] = stripped.split(":", 1)[1].strip(" ;")
        elif group is not None and stripped.startswith("sdf_cond"):
            group["early"] = True
        table_start = re.match(r"^(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(", stripped)
        if group is not None and table_start:
            kind = group["type"]
            clocked = group["related"] == args.clock or kind in ("min_clock_tree_path", "max_clock_tree_path")
            if not clocked:
                shift = None
            elif kind == "rising_edge":
                shift = early if group["early"] else late
            elif kind == "setup_rising":
                shift = -early
            elif kind == "hold_rising":
                shift = late
            elif kind == "min_clock_tree_path":
                shift = early
            elif kind == "max_clock_tree_path":
                shift = late
            elif kind in ("min_pulse_width", "minimum_period"):
                shift = None
            else:
                raise common.CheckError(f"{args.model}: no rule for a {kind} arc of {args.clock}")
        if shift is not None and "values(" in stripped:
            values = True
        if values:
            line = shift_values(line, shift)
            moved += 1
            if stripped.endswith(");"):
                values = False
        if stripped == "}" and not values:
            shift = None
        out.append(line)
    if not moved:
        raise common.CheckError(f"{args.model} has no arc of {args.clock}")
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(out))
    os.replace(args.out + ".tmp", args.out)
    print(f"{args.out}: arcs of {args.clock} moved by {early:.2f} ps (early) and {late:.2f} ps (late)")


# Comparison

def read_timing(path):
    """{(port, side, edge, launch, capture): row} and {port: direction} of one timing run."""
    rows = {}
    directions = {}
    for fields in read_table(path, TIMING_HEADER):
        row = dict(zip(TIMING_HEADER, fields))
        port = row["port"]
        if row["direction"] not in ("in", "out") or row["side"] not in SIDES or row["edge"] not in ("rise", "fall"):
            raise common.CheckError(f"{path}: row of {port} has an unknown direction, side or edge")
        if directions.setdefault(port, row["direction"]) != row["direction"]:
            raise common.CheckError(f"{path} gives {port} two directions")
        key = (port, row["side"], row["edge"], row["launch_clock"], row["capture_clock"])
        if key in rows:
            raise common.CheckError(f"{path} lists {' '.join(key)} twice")
        if row["kind"] == "none":
            if any(row[name] != "none" for name in ("arrival_ps", "required_ps", "slack_ps")):
                raise common.CheckError(f"{path}: {port} has times without a path")
            row["slack"] = None
        else:
            row["slack"] = number(row["slack_ps"], path)
        rows[key] = row
    if not any(row["slack"] is not None for row in rows.values()):
        raise common.CheckError(f"{path} holds no timed port")
    return rows, directions


def names_in(text):
    return text.strip("{}").split()


def read_constraints(path):
    """Clock ports, ports under case analysis and the path exceptions of a delivered SDC."""
    if not os.path.isfile(path):
        raise common.CheckError(f"missing {path}")
    clock_ports = set()
    held = {}
    exceptions = []
    with open(path) as sdc:
        for line_number, line in enumerate(sdc, start=1):
            clock = CLOCK_PORT.match(line)
            case = CASE_ANALYSIS.match(line)
            exception = EXCEPTION.match(line)
            if clock:
                clock_ports.update(names_in(clock.group(1)))
            elif case:
                for port in names_in(case.group(2)):
                    held[port] = case.group(1)
            elif exception:
                arguments = exception.group(2)
                objects = {"from": [], "to": [], "through": []}
                for place, kind, names in OBJECTS.findall(arguments):
                    objects[place].append((kind, names_in(names)))
                if len(re.findall(r"-(from|to|through)\b", arguments)) != sum(len(value) for value in objects.values()):
                    raise common.CheckError(f"line {line_number} of {path}: can't tell which port arcs it touches")
                exceptions.append({"line": line.strip(), "objects": objects,
                                   "hold": "-hold" in arguments.split(), "setup": "-setup" in arguments.split()})
    return clock_ports, held, exceptions


def exception_arcs(exception, rows, directions):
    """Keys of the rows that an exception's -from and -to lists match."""
    objects = exception["objects"]
    if objects["through"]:
        raise common.CheckError(f"no rule for the port arcs of '{exception['line']}'")
    touched = []
    for key in rows:
        port, side, _, launch, capture = key
        if exception["hold"] and side != "min" or exception["setup"] and side != "max":
            continue
        matched = True
        for place, clock in (("from", launch), ("to", capture)):
            for kind, names in objects[place]:
                if kind == "get_clocks" and clock not in names:
                    matched = False
                elif kind == "get_ports" and (port not in names
                                              or directions[port] != ("in" if place == "from" else "out")):
                    matched = False
        if matched:
            touched.append(key)
    return touched


def unconstrained_reason(port, clock_ports, held, sides):
    if port in clock_ports:
        return "clock port"
    if port in held:
        return f"held at {held[port]} by case analysis"
    if sides == {"min"}:
        return "bounded by a set_max_delay alone, so it has no hold check"
    return "no timed path"


def compare_case(level, mode, corner, folder, record_path, sdc_path, bound, bias_bound):
    """Result of one level, mode and corner: rows, listed arcs, failures and summary figures."""
    suffix = corner.lower()
    base = os.path.join(folder, level, f"{mode}_{suffix}")
    delivered, directions = read_timing(base + "_delivered.csv")
    clock_port, _ = read_timing(base + "_clock_port.csv")
    model, model_directions = read_timing(base + "_model.csv")
    references = read_references(base + "_reference.csv")
    clock_ports, held, exceptions = read_constraints(sdc_path)
    failures = []
    listed = []

    # The references must be those of the hand-off record
    record = {clock: (pin, number(arrivals[CORNERS.index(corner)], record_path))
              for _, clock, pin, *arrivals in read_table(record_path, RECORD_HEADER)}
    for clock, (variable, pin, early, late) in references.items():
        if clock not in record or record[clock][0] != pin:
            failures.append(f"the reference of {clock} is {pin}, not the hand-off record's")
        elif abs((early + late) / 2 - record[clock][1]) > 0.002:
            failures.append(f"{pin} arrives at {(early + late) / 2:.3f} ps, the hand-off record says "
                            f"{record[clock][1]:.3f} ps")
    if set(record) != set(references):
        failures.append(f"the hand-off record names references of {', '.join(sorted(record))}")

    if set(model_directions) != set(directions) or any(model_directions[port] != directions[port]
                                                        for port in directions):
        failures.append("the model's ports differ from the routed level's")
    for key in sorted(set(delivered) ^ set(clock_port)):
        failures.append(f"{' '.join(key)} is timed under only one of the delivered and the clock-port constraints")

    # Exceptions
    exception_notes = []
    touched_by = {}
    every_key = set(clock_port) | set(model)
    for exception in exceptions:
        keys = exception_arcs(exception, every_key, directions)
        left_out = bool(exception["objects"]["to"] or exception["objects"]["through"])
        ports = sorted({key[0] for key in keys})
        exception_notes.append((exception["line"], left_out, ports))
        for key in keys:
            touched_by.setdefault(key, []).append(exception["line"])

    # Port by port
    rows = []
    differences = {group: [] for group in GROUPS}
    credits = {"in": [], "out": []}
    unconstrained = {}
    largest = (0.0, "-")
    for key in sorted(set(clock_port) | set(model)):
        port, side, edge, launch, capture = key
        direction = directions.get(port) or model_directions.get(port)
        routed = clock_port.get(key)
        modelled = model.get(key)
        given = delivered.get(key)
        result = "compared"
        credit = difference = None
        kind = (routed or modelled)["kind"]
        if routed is None or modelled is None:
            side_name = "the model alone" if routed is None else "the routed level alone"
            left_out_by = [line for line, left_out, _ in exception_notes if left_out and line in touched_by.get(key, [])]
            if left_out_by:
                result = "left out"
                listed.append({"port": port, "arc": f"{SIDES[side]} {edge} {launch} to {capture}",
                               "reason": f"timed in {side_name}, under {'; '.join(left_out_by)}", "difference": None})
            else:
                result = "differs"
                failures.append(f"{port} {SIDES[side]} {edge} {launch} to {capture} is timed in {side_name}")
        elif kind == "none":
            result = "unconstrained"
            unconstrained.setdefault(port, set()).add(side)
        elif routed["kind"] != modelled["kind"]:
            result = "differs"
            failures.append(f"{port} {SIDES[side]} {edge}: a {routed['kind']} path in the routed level, "
                            f"{modelled['kind']} in the model")
        else:
            difference = modelled["slack"] - routed["slack"]
            if given is not None and given["slack"] is not None:
                credit = given["slack"] - routed["slack"]
            if key in touched_by or kind == "path_delay" or launch != capture:
                result = "listed"
                reason = "; ".join(touched_by.get(key, [])) or f"a path from {launch} to {capture}"
                listed.append({"port": port, "arc": f"{SIDES[side]} {edge}", "reason": f"under {reason}",
                               "difference": round(difference, 4)})
            else:
                differences[(direction, side)].append(difference)
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{port} {SIDES[side]} {edge}")
                if abs(difference) > bound:
                    result = "over"
                    failures.append(f"{port} {SIDES[side]} {edge}: model {modelled['slack']:.2f} ps against "
                                    f"{routed['slack']:.2f} ps, {difference:+.2f} ps")
                if credit is not None:
                    credits[direction].append(credit)
                    spread = 0.0
                    clock = launch if direction == "in" else capture
                    if clock in references and direction == "out":
                        spread = references[clock][3] - references[clock][2]
                    if credit < -0.01 or credit > spread + 0.01:
                        failures.append(f"{port} {SIDES[side]} {edge}: the delivered constraints give "
                                        f"{credit:+.2f} ps against those counted from the clock port, "
                                        f"outside 0 to {spread:.2f} ps")
        rows.append([mode, corner, port, direction, side, edge, launch, capture, kind,
                     (routed or modelled)["inside_cell"], slack_text(given), slack_text(routed), slack_text(modelled),
                     "" if credit is None else f"{credit:.4f}",
                     "" if difference is None else f"{difference:.4f}", result])

    for port, sides in sorted(unconstrained.items()):
        listed.append({"port": port, "arc": "hold" if sides == {"min"} else "setup and hold",
                       "reason": f"unconstrained in both, {unconstrained_reason(port, clock_ports, held, sides)}",
                       "difference": None})

    means = {}
    for group, values in differences.items():
        if values:
            means[group] = sum(values) / len(values)
            if abs(means[group]) > bias_bound:
                failures.insert(0, f"{GROUP_NAMES[group]}: the model is {means[group]:+.2f} ps off on average "
                                   f"over {len(values)} arcs")
    if not means:
        raise common.CheckError(f"no arc of {level} was compared in {mode} mode at {corner}")
    worst_mean = max(means.items(), key=lambda item: abs(item[1]))
    srams = sorted({row[9] for row in rows if SRAM_CELL.match(row[9])})
    summary = {
        "level": level, "mode": mode, "corner": corner, "ports": len(directions),
        "compared": sum(len(values) for values in differences.values()),
        "largest_ps": round(largest[0], 4), "largest_at": largest[1],
        "largest_mean_ps": round(worst_mean[1], 4), "largest_mean_group": GROUP_NAMES[worst_mean[0]],
        "means": {GROUP_NAMES[group]: round(value, 4) for group, value in means.items()},
        "input_credit_ps": span(credits["in"]), "output_credit_ps": span(credits["out"]),
        "listed": listed, "verdict": "FAIL" if failures else "PASS",
        "references": {clock: {"pin": pin, "early_ps": early, "late_ps": late}
                       for clock, (_, pin, early, late) in references.items()},
        "exceptions": [{"line": line, "left_out": left_out, "ports": ports}
                       for line, left_out, ports in exception_notes],
        "sram_ends": srams,
    }
    return rows, listed, failures, summary


def slack_text(row):
    if row is None or row["slack"] is None:
        return ""
    return f"{row['slack']:.4f}"


def span(values):
    if not values:
        return "-"
    low, high = (round(value, 2) + 0.0 for value in (min(values), max(values)))
    return f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"


def run_inputs(level, modes, corners, models, handoff, build):
    """Sums of the files that a level's comparison read."""
    paths = [os.path.join(models, level, f"{level}_{corner.lower()}.lib") for corner in corners]
    paths += [os.path.join(handoff, level, f"{level}_{mode}.sdc") for mode in modes]
    paths += [os.path.join(build, level, name) for name in ("final.odb", "final.spef")]
    sums = {}
    for path in paths:
        if not os.path.isfile(path):
            raise common.CheckError(f"missing {path}")
        sums[os.path.basename(path) if path.endswith((".lib", ".sdc")) else f"{level}/{os.path.basename(path)}"] = \
            common.sha256_prefix(path)
    return sums


def compare(args):
    lines = [f"Timing models against the routed levels, port by port: at most {args.bound} ps on any arc and "
             f"{args.bias} ps on average over each group", ""]
    summaries = []
    failed = []
    sums = {}
    for level in args.levels:
        level_rows = []
        for mode in args.modes:
            sdc_path = os.path.join(args.handoff, level, f"{level}_{mode}.sdc")
            record_path = os.path.join(args.references, level, f"{mode}_reference.csv")
            for corner in args.corners:
                rows, listed, failures, summary = compare_case(level, mode, corner, args.dir, record_path, sdc_path,
                                                               args.bound, args.bias)
                level_rows += rows
                summaries.append(summary)
                lines.append(f"{level} {mode} {corner}: {summary['verdict']}, {summary['compared']} arcs of "
                             f"{summary['ports']} ports, largest difference {summary['largest_ps']:+.2f} ps "
                             f"({summary['largest_at']})")
                for clock, reference in sorted(summary["references"].items()):
                    lines.append(f"  {clock} counted from {reference['pin']}, early {reference['early_ps']:.2f} "
                                 f"and late {reference['late_ps']:.2f} ps")
                lines.append("  mean model minus routed: " + ", ".join(
                    f"{group} {value:+.2f} ps" for group, value in summary["means"].items()))
                lines.append(f"  delivered minus clock-port constraints: inputs {summary['input_credit_ps']} ps, "
                             f"outputs {summary['output_credit_ps']} ps")
                lines.append("  SRAM pins at the inside end of a port's path: "
                             + (", ".join(summary["sram_ends"]) or "none"))
                for exception in summary["exceptions"]:
                    writer = "left out of the model" if exception["left_out"] else "kept in the model"
                    ports = exception["ports"]
                    lines.append(f"  exception, {writer}: {exception['line']}: "
                                 + (f"port arcs of {', '.join(ports)}" if ports else "no port arc"))
                for item in listed:
                    difference = "" if item["difference"] is None else f"{item['difference']:+.2f} ps, "
                    lines.append(f"  listed {item['port']} ({item['arc']}): {difference}{item['reason']}")
                for failure in failures[:20]:
                    lines.append(f"  FAIL {failure}")
                if len(failures) > 20:
                    lines.append(f"  and {len(failures) - 20} more failures")
                if failures:
                    failed.append(f"{level} {mode} {corner}")
        sums[level] = run_inputs(level, args.modes, args.corners, args.models, args.handoff, args.build)
        with open(os.path.join(args.dir, f"{level}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(ROW_HEADER)
            writer.writerows(level_rows)

    lines.append("")
    header = ["level", "mode", "corner", "arcs", "largest (ps)", "largest mean (ps)", "verdict"]
    lines.append(table(header, [[item["level"], item["mode"], item["corner"], f"{item['compared']:,}",
                                 f"{item['largest_ps']:+.2f}", f"{item['largest_mean_ps']:+.2f}", item["verdict"]]
                                for item in summaries]))
    lines.append("")
    lines.append(f"failed: {', '.join(failed)}" if failed else "every model agrees with its routed level")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.dir, "summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(SUMMARY_HEADER)
        for item in summaries:
            writer.writerow([item[name] for name in SUMMARY_HEADER])
    state = common.tree_state()
    with open(os.path.join(args.dir, "run.json"), "w") as handle:
        json.dump({"commit": state["describe"], "bound_ps": args.bound, "bias_ps": args.bias,
                   "modes": args.modes, "corners": args.corners, "sums": sums, "cases": summaries}, handle, indent=1)
    print("\n".join(lines))
    return bool(failed)


# Tables of the integration guide

def open_levels(path, key="model-check"):
    """Levels that an open item of the check names, from a pending list (key, then its text)."""
    if not path:
        return set()
    if not os.path.isfile(path):
        raise DocumentError(f"missing {path}")
    named = set()
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2 and words[0] == key:
                named.update(re.findall(r"\bdfu_\w+", words[1]))
    return named


def figures(args):
    path = os.path.join(args.dir, "run.json")
    if not os.path.isfile(path):
        raise DocumentError(f"missing {path}: run make model-check first")
    with open(path) as handle:
        run = json.load(handle)
    failed = [f"{case['level']} {case['mode']} {case['corner']}" for case in run["cases"] if case["verdict"] != "PASS"]
    opened = open_levels(args.pending)
    unopened = [case for case in failed if case.split()[0] not in opened]
    if unopened:
        raise DocumentError(f"the model check failed in {', '.join(unopened)}, which no open item names")
    levels = list(run["sums"])
    current = {level: run_inputs(level, run["modes"], run["corners"], args.models, args.handoff, args.build)
               for level in levels}
    for level in levels:
        for name, value in run["sums"][level].items():
            if current[level].get(name) != value:
                raise DocumentError(f"{name} is no longer the file that the model check read "
                                    f"({current[level].get(name)} against {value})")

    rows = []
    for case in run["cases"]:
        rows.append([f"``{case['level']}``", case["mode"], case["corner"], f"{case['compared']:,}",
                     f"{case['largest_ps']:+.2f}", "``{}``, {}".format(*case["largest_at"].split(" ", 1)),
                     f"{case['largest_mean_ps']:+.2f}", case["output_credit_ps"],
                     case["verdict"] if case["verdict"] == "PASS" else f"{case['verdict']} (open)"])
    results = table(["level", "mode", "corner", "arcs", "largest (ps)", "at", "largest mean (ps)",
                     "reference credit (ps)", "verdict"], rows)
    layouts = ", ".join(f"``{level}`` {run['sums'][level][f'{level}/final.odb']}" for level in levels)
    results += (f"\n\nRun at commit {run['commit']} on the routed layouts {layouts} (``final.odb`` sums), "
                f"bound {run['bound_ps']} ps on any arc and {run['bias_ps']} ps on a group's mean.")
    if failed:
        results += (f" The check failed in {', '.join(failed)}, which stands as an open item in "
                    f"``{args.pending}``.")

    listed = {}
    for case in run["cases"]:
        for item in case["listed"]:
            side = " ".join(word for word in item["arc"].split() if word not in ("rise", "fall"))
            entry = listed.setdefault((case["level"], item["port"], side, item["reason"]),
                                      {"cases": set(), "differences": []})
            entry["cases"].add((case["mode"], case["corner"]))
            if item["difference"] is not None:
                entry["differences"].append(item["difference"])
    rows = []
    for (level, port, side, reason), entry in sorted(listed.items()):
        values = entry["differences"]
        difference = f"{min(values):+.1f} to {max(values):+.1f}" if values else "-"
        modes = ", ".join(mode for mode in run["modes"] if any(case[0] == mode for case in entry["cases"]))
        rows.append([f"``{level}``", f"``{port}``", modes, side, reason, difference])
    left_out = table(["level", "port", "modes", "side", "reason", "model minus routed (ps)"], rows)

    notes = {}
    for case in run["cases"]:
        for exception in case["exceptions"]:
            key = (case["level"], exception["line"])
            entry = notes.setdefault(key, {"left_out": exception["left_out"], "ports": set(), "modes": set()})
            entry["ports"].update(exception["ports"])
            entry["modes"].add(case["mode"])
    rows = [[f"``{level}``", ", ".join(sorted(entry["modes"])), f"``{line}``",
             "left out" if entry["left_out"] else "kept",
             ", ".join(f"``{port}``" for port in sorted(entry["ports"])) or "none"]
            for (level, line), entry in sorted(notes.items())]
    if not rows:
        rows = [["every level", ", ".join(run["modes"]), "none", "-", "-"]]
    exceptions = table(["level", "modes", "exception", "in the model", "port arcs"], rows)
    return {"model-check": results, "model-check-listed": left_out, "model-check-exceptions": exceptions}


def write_figures(args):
    blocks = figures(args)
    written = doc_blocks.replace_blocks(args.doc, blocks, only=True)
    print(f"{args.doc}: {', '.join(written)} from {args.dir}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="netlist that holds one instance of the model cell")
    wrapper.add_argument("--level", required=True)
    wrapper.add_argument("--netlist", required=True, help="routed netlist, for the ports")
    wrapper.add_argument("--model", required=True, help="Liberty model")
    wrapper.add_argument("--out", required=True)

    driven = commands.add_parser("driven", help="model whose clock arcs carry the clock port's driver")
    driven.add_argument("--model", required=True)
    driven.add_argument("--clock", default="clk")
    driven.add_argument("--driven", required=True, help="reference record timed with the input drivers")
    driven.add_argument("--undriven", required=True, help="reference record timed without them")
    driven.add_argument("--out", required=True)

    check = commands.add_parser("compare", help="port by port comparison of every level, mode and corner")
    check.add_argument("--dir", required=True, help="folder with LEVEL/MODE_CORNER_{delivered,clock_port,model}.csv")
    check.add_argument("--models", required=True, help="folder with LEVEL/LEVEL_CORNER.lib")
    check.add_argument("--handoff", required=True, help="folder with LEVEL/LEVEL_MODE.sdc")
    check.add_argument("--references", required=True, help="folder with LEVEL/MODE_reference.csv")
    check.add_argument("--build", required=True)
    check.add_argument("--modes", nargs="+", default=["func", "scan"])
    check.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    check.add_argument("--bound", type=float, default=10.0, help="ps on any arc")
    check.add_argument("--bias", type=float, default=3.0, help="ps on the mean of a group of arcs")
    check.add_argument("--report", required=True)
    check.add_argument("levels", nargs="+")

    doc = commands.add_parser("figures", help="tables of the integration guide from the last comparison")
    doc.add_argument("--dir", required=True)
    doc.add_argument("--models", required=True)
    doc.add_argument("--handoff", required=True)
    doc.add_argument("--build", required=True)
    doc.add_argument("--doc", required=True)
    doc.add_argument("--pending", help="open items, whose model-check rows let a failed level's figures be written")
    args = parser.parse_args()

    try:
        if args.command == "wrapper":
            write_wrapper(args)
        elif args.command == "driven":
            write_driven_model(args)
        elif args.command == "compare":
            sys.exit(common.MISSED if compare(args) else 0)
        else:
            write_figures(args)
    except (common.CheckError, DocumentError, OSError) as error:
        common.stop(error)


if __name__ == "__main__":
    main()
