#!/usr/bin/env python3
"""Port slacks of the delivered files in OpenSTA against those of the flow's timer, each difference put to its cause."""

import argparse
import csv
import filecmp
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets"))
import common  # noqa: E402
from handoff_sdc_check import CORNERS, SLACK_HEADER, layout_lines, read_slacks, read_table, slack  # noqa: E402

PATH_HEADER = ["port", "direction", "corner", "side", "slack_ps", "startpoint", "endpoint", "clock", "reference_pin",
               "reference_early_ps", "reference_late_ps", "common_pin", "common_early_ps", "common_late_ps",
               "unannotated", "tied_gates", "tied_delay_ps", "edgeless_reached"]

SUMMARY_HEADER = ["level", "mode", "kind", "corner", "cause", "port_sides", "largest_ps", "port", "side"]

# Kinds of delivered file: the one with reference pins, and the one written for each corner
KINDS = {"reference": "{mode}_{corner}", "corner": "{mode}_{lower}_{corner}"}
FLOW_FILES = {"reference": "{mode}_delivered.csv", "corner": "{mode}_{lower}_delivered.csv"}

CAUSES = {
    "capture": "output capture edge at the reference register",
    "tied": "gate inputs tied to one net",
    "calculation": "delay calculation",
    "reference_edge": "reference register without a rising edge",
    "gated_edge": "registers behind held clock gates without a rising edge",
    "unexplained": "unexplained",
}

SUMMARY_LINES = {
    "unannotated": re.compile(r"^unannotated loaded drivers (\d+)$"),
    "reference": re.compile(r"^reference (\S+) clock (\S+) (arrival [-0-9.]+:[-0-9.]+|without a rising edge)$"),
    "edgeless": re.compile(r"^registers without a rising clock edge (\d+) of (\d+)$"),
}


def number(text, path, what):
    try:
        return float(text)
    except ValueError:
        raise common.CheckError(f"{path} holds '{text}' where {what} belongs") from None


def read_session(path, corner):
    """{(port, direction, corner): (setup, hold)} of one OpenSTA session, which times one corner."""
    slacks = {}
    for port, direction, row_corner, setup, hold in read_table(path, SLACK_HEADER):
        if direction not in ("in", "out") or row_corner != corner:
            raise common.CheckError(f"{path}: the row of {port} is not an input or output at {corner}")
        if (port, direction, corner) in slacks:
            raise common.CheckError(f"{path} lists {port} twice")
        slacks[(port, direction, corner)] = (slack(setup, path), slack(hold, path))
    if not slacks:
        raise common.CheckError(f"{path} lists no port")
    return slacks


def read_summary(path):
    """Unannotated loaded drivers, reference pins without a rising edge, and registers without one."""
    if not os.path.isfile(path):
        raise common.CheckError(f"missing {path}")
    found = {"references": {}}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            for name, pattern in SUMMARY_LINES.items():
                match = pattern.match(line)
                if not match:
                    continue
                if name == "reference":
                    found["references"][match.group(1)] = match.group(3) != "without a rising edge"
                elif name == "edgeless":
                    found["edgeless"] = int(match.group(1))
                    found["registers"] = int(match.group(2))
                else:
                    found[name] = int(match.group(1))
                break
            else:
                raise common.CheckError(f"{path}: line not understood: {line}")
    for name in ("unannotated", "edgeless"):
        if name not in found:
            raise common.CheckError(f"{path} lacks its {name} line")
    if not found["registers"]:
        raise common.CheckError(f"{path} counts no register")
    return found


def read_paths(path):
    """{(port, side): row} of the worst path of each port and side."""
    paths = {}
    for row in read_table(path, PATH_HEADER):
        entry = dict(zip(PATH_HEADER, row))
        if entry["side"] not in ("setup", "hold"):
            raise common.CheckError(f"{path}: unknown side in the row of {entry['port']}")
        for name in ("slack_ps", "tied_delay_ps"):
            entry[name] = number(entry[name], path, name)
        for name in ("unannotated", "tied_gates", "edgeless_reached"):
            entry[name] = int(number(entry[name], path, name))
        if entry["reference_pin"]:
            for name in ("reference_early_ps", "reference_late_ps"):
                entry[name] = number(entry[name], path, name)
        if entry["common_pin"]:
            for name in ("common_early_ps", "common_late_ps"):
                entry[name] = number(entry[name], path, name)
        key = (entry["port"], entry["side"])
        if key in paths:
            raise common.CheckError(f"{path} lists the {entry['side']} path of {entry['port']} twice")
        paths[key] = entry
    return paths


def capture_shift(entry):
    """What OpenSTA gains at an output over the flow's timer by its reference register's capture edge, or None."""
    if entry is None or entry["direction"] != "out" or not entry["reference_pin"]:
        return None
    spread = entry["reference_late_ps"] - entry["reference_early_ps"]
    common_spread = entry["common_late_ps"] - entry["common_early_ps"] if entry["common_pin"] else 0.0
    return spread - common_spread


def classify(flow, sta, entry, summary, tolerance, calculation):
    """(cause, difference, expected) of one port side, or None where both timers agree."""
    if flow is None and sta is None:
        return None
    if sta is None:
        if not all(summary["references"].values()):
            return "reference_edge", None, None
        if summary["edgeless"]:
            return "gated_edge", None, None
        return "unexplained", None, None
    if flow is None or entry is None:
        return "unexplained", None, None
    if entry["unannotated"]:
        return "unexplained", sta - flow, None
    difference = sta - flow
    shift = capture_shift(entry)
    expected = shift or 0.0
    residual = difference - expected
    if shift is None and abs(difference) <= tolerance:
        return None
    if abs(residual) <= calculation:
        return ("capture" if shift is not None else "calculation"), difference, expected
    if entry["tied_gates"] and abs(residual) <= entry["tied_delay_ps"] + calculation:
        return "tied", difference, expected
    # Timed on other paths, while the worst one ends or starts at an unclocked register
    if entry["edgeless_reached"] and residual > 0:
        return "gated_edge", difference, expected
    return "unexplained", difference, expected


def compare(level, mode, kind, corner, sta_dir, flow_dir, tolerance, calculation):
    lower = corner.lower()
    stem = KINDS[kind].format(mode=mode, corner=corner, lower=lower)
    base = os.path.join(sta_dir, level, stem)
    sta = read_session(base + ".csv", corner)
    paths = read_paths(base + "_paths.csv")
    summary = read_summary(base + "_summary.txt")
    if summary["unannotated"]:
        raise common.CheckError(f"{base}_summary.txt: {summary['unannotated']} loaded drivers have no parasitics")
    flow_rows = read_slacks(os.path.join(flow_dir, level, FLOW_FILES[kind].format(mode=mode, lower=lower)))
    flow = {key: value for key, value in flow_rows.items() if key[2] == corner}
    if {key for key in sta if key[2] == corner} != set(flow):
        missing = sorted({key[0] for key in set(flow) ^ {key for key in sta if key[2] == corner}})
        raise common.CheckError(f"{level} {mode} {kind} {corner}: the timers list other ports ({', '.join(missing[:5])})")
    rows = []
    for key in sorted(flow):
        port, direction, _ = key
        for side, name in enumerate(("setup", "hold")):
            entry = paths.get((port, name))
            if sta[key][side] is not None and entry is None:
                raise common.CheckError(f"{base}_paths.csv has no {name} path of {port}")
            found = classify(flow[key][side], sta[key][side], entry, summary, tolerance, calculation)
            if found:
                cause, difference, expected = found
                rows.append({"level": level, "mode": mode, "kind": kind, "corner": corner, "port": port,
                             "direction": direction, "side": name, "flow_ps": flow[key][side],
                             "opensta_ps": sta[key][side], "difference_ps": difference, "expected_ps": expected,
                             "cause": cause})
    return rows, summary, len(flow)


def text(value):
    return "none" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sta-dir", required=True, help="folder of the OpenSTA sessions' slacks, paths and summaries")
    parser.add_argument("--flow-dir", required=True, help="folder of the flow's timer's slacks of the delivered files")
    parser.add_argument("--build", required=True, help="build folder whose routed levels were delivered")
    parser.add_argument("--modes", nargs="+", default=["func", "scan"])
    parser.add_argument("--kinds", nargs="+", default=list(KINDS), choices=list(KINDS))
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps within which the timers agree")
    parser.add_argument("--calculation", type=float, default=1.0,
                        help="ps that delay calculation may move a path between the timers")
    parser.add_argument("--report", required=True)
    parser.add_argument("--differences", required=True, help="CSV of every differing port side with its cause")
    parser.add_argument("--summary", required=True, help="CSV of the differences by cause")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    lines = [f"Port slacks of the delivered files in OpenSTA against the flow's timer; agreement within "
             f"{args.tolerance} ps, delay calculation up to {args.calculation} ps a path"]
    differences = []
    summary_rows = []
    failed = []
    try:
        lines += layout_lines(args.build, args.levels) + [""]
        for level in args.levels:
            for mode in args.modes:
                for kind in args.kinds:
                    for corner in CORNERS:
                        rows, session, ports = compare(level, mode, kind, corner, args.sta_dir, args.flow_dir,
                                                       args.tolerance, args.calculation)
                        differences += rows
                        edgeless = f", {session['edgeless']} of {session['registers']} registers without a rising edge"
                        unexplained = [row for row in rows if row["cause"] == "unexplained"]
                        verdict = "FAIL" if unexplained else "PASS"
                        lines.append(f"{level} {mode} {kind} {corner}: {verdict}, {ports} ports, "
                                     f"{len(rows)} port sides differ{edgeless if session['edgeless'] else ''}")
                        for cause in CAUSES:
                            picked = [row for row in rows if row["cause"] == cause]
                            if not picked:
                                continue
                            timed = [row for row in picked if row["difference_ps"] is not None]
                            largest = max(timed, key=lambda row: abs(row["difference_ps"])) if timed else picked[0]
                            size = largest["difference_ps"]
                            summary_rows.append({"level": level, "mode": mode, "kind": kind, "corner": corner,
                                                 "cause": cause, "port_sides": len(picked),
                                                 "largest_ps": "untimed" if size is None else f"{size:.4f}",
                                                 "port": largest["port"], "side": largest["side"]})
                            lines.append(f"  {CAUSES[cause]}: {len(picked)} port sides, largest "
                                         f"{'untimed in OpenSTA' if size is None else f'{size:+.4f} ps'} "
                                         f"({largest['port']} {largest['side']})")
                        for row in unexplained[:10]:
                            lines.append(f"  unexplained: {row['port']} {row['side']}: flow {text(row['flow_ps'])}, "
                                         f"OpenSTA {text(row['opensta_ps'])} ps")
                        if unexplained:
                            failed.append(f"{level} {mode} {kind} {corner}")
    except common.CheckError as error:
        common.stop(error)

    lines.append("")
    lines.append(f"unexplained differences in {', '.join(failed)}" if failed else "every difference has its cause")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    fields = ["level", "mode", "kind", "corner", "port", "direction", "side", "flow_ps", "opensta_ps", "difference_ps",
              "expected_ps", "cause"]
    with open(args.differences, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        for row in differences:
            writer.writerow({name: text(value) if name.endswith("_ps") else value for name, value in row.items()})
    # The summary keeps its date while its content stays, since the path reports follow it
    with open(args.summary + ".tmp", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=SUMMARY_HEADER, lineterminator="\n")
        writer.writeheader()
        writer.writerows(summary_rows)
    if os.path.isfile(args.summary) and filecmp.cmp(args.summary + ".tmp", args.summary, shallow=False):
        os.remove(args.summary + ".tmp")
    else:
        os.replace(args.summary + ".tmp", args.summary)
    print("\n".join(lines))
    sys.exit(common.MISSED if failed else 0)


if __name__ == "__main__":
    main()
