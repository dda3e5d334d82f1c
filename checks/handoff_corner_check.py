#!/usr/bin/env python3
"""Port slacks of each routed level under its source constraints and under the delivered file of each corner."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets"))
import common  # noqa: E402
from handoff_sdc_check import CORNERS, layout_lines, read_slacks, read_table, worst  # noqa: E402

ARRIVAL_HEADER = ["variable", "clock", "reference_pin", "corner", "early_ps", "late_ps", "source_latency_ps"]
PORT_HEADER = ["port", "direction", "variable"]
CLOCK_HEADER = ["variable", "clock", "corner", "source_latency_ps"]


def read_arrivals(path):
    """{(variable, corner): (reference pin, early, late)}."""
    arrivals = {}
    for variable, clock, pin, corner, early, late, latency in read_table(path, ARRIVAL_HEADER):
        if corner not in CORNERS:
            raise common.CheckError(f"{path}: unknown corner {corner} for {variable}")
        try:
            early, late = float(early), float(late)
        except ValueError:
            raise common.CheckError(f"{path}: unparsed arrival of {variable} at {corner}") from None
        if late < early:
            raise common.CheckError(f"{path}: {pin} arrives late before it arrives early at {corner}")
        arrivals[(variable, corner)] = (pin, early, late)
    if not arrivals:
        raise common.CheckError(f"{path} lists no reference")
    return arrivals


def read_clocks(path):
    """{(variable, corner): source latency} of the references that the corner files give a virtual clock."""
    latencies = {}
    if not os.path.isfile(path):
        raise common.CheckError(f"missing {path}")
    for variable, clock, corner, latency in read_table(path, CLOCK_HEADER):
        if corner not in CORNERS:
            raise common.CheckError(f"{path}: unknown corner {corner} for {variable}")
        try:
            latencies[(variable, corner)] = float(latency)
        except ValueError:
            raise common.CheckError(f"{path}: unparsed latency of {clock} at {corner}") from None
    for variable in {variable for variable, _ in latencies}:
        if any((variable, corner) not in latencies for corner in CORNERS):
            raise common.CheckError(f"{path} lacks a corner of {variable}")
    return latencies


def read_ports(path, arrivals, virtual=()):
    """{output port: {variable}} of the outputs counted from a reference register, and {port: variable} of
    the ports that the corner files count from a virtual clock."""
    outputs = {}
    clocked = {}
    variables = {variable for variable, _ in arrivals}
    for port, direction, variable in read_table(path, PORT_HEADER):
        if variable not in variables:
            raise common.CheckError(f"{path}: {port} counts from {variable}, which has no arrival")
        if direction not in ("input", "output"):
            raise common.CheckError(f"{path}: unknown direction {direction} of {port}")
        if variable in virtual:
            if port in clocked and clocked[port] != variable:
                raise common.CheckError(f"{path}: {port} counts from both {clocked[port]} and {variable}")
            clocked[port] = variable
        elif direction == "output":
            outputs.setdefault(port, set()).add(variable)
    both = sorted(set(clocked) & set(outputs))
    if both:
        raise common.CheckError(f"{path}: {both[0]} counts from a virtual clock and from a reference register")
    return outputs, clocked


def offsets(direction, pin_early, pin_late, mean):
    """What the reference register costs a port against the mean, setup and hold. An input launches at the
    register's late arrival for setup and its early one for hold, and an output is captured the other way round."""
    if direction == "in":
        return pin_late - mean, mean - pin_early
    return mean - pin_early, pin_late - mean


def compare_virtual(source, flow, corner_files, clocked, arrivals, latencies, tolerance):
    """Ports counted from a virtual clock: the corner file exact against the flow's own form, and the
    file of both corners worse by the reference register's offset from the mean. At an output the timer
    also credits the clock path that the launching register shares with the reference register, which is
    at most that register's early to late spread, so there the cost may fall short of the offset by that much."""
    differences = []
    exact = 0.0
    costs = {corner: (0.0, None) for corner in CORNERS}
    gains = {corner: (0.0, None) for corner in CORNERS}
    for key in sorted(flow):
        port, direction, corner = key
        if port not in clocked:
            continue
        variable = clocked[port]
        _, early, late = arrivals[(variable, corner)]
        mean = latencies[(variable, corner)]
        if key not in corner_files[corner] or key not in source:
            differences.append(f"{port} ({direction}) at {corner} is not timed under every file")
            continue
        expected = offsets(direction, early, late, mean)
        for side, name in enumerate(("setup", "hold")):
            own, delivered, both = flow[key][side], corner_files[corner][key][side], source[key][side]
            if None in (own, delivered, both):
                if {own, delivered, both} != {None}:
                    differences.append(f"{port} {name} at {corner}: {own}, {delivered} and {both}")
                continue
            exact = max(exact, abs(own - delivered))
            if abs(own - delivered) > tolerance:
                differences.append(f"{port} {name} at {corner}: the flow's {own:.4f} against the corner "
                                   f"file's {delivered:.4f} ps")
            cost = own - both
            credit = late - early if direction == "out" else 0.0
            if cost > expected[side] + tolerance or cost < expected[side] - credit - tolerance:
                differences.append(f"{port} {name} at {corner}: both corners' file {cost:.4f} ps worse than the "
                                   f"flow, outside {expected[side] - credit:.4f} to {expected[side]:.4f}")
            if cost > costs[corner][0]:
                costs[corner] = (cost, f"{port} {name}")
            if -cost > gains[corner][0]:
                gains[corner] = (-cost, f"{port} {name}")
    return differences, exact, costs, gains


def compare(source, corner_files, outputs, clocked, arrivals, tolerance):
    """Differences beyond the bounds as text, the largest gap at exact ports and the largest pessimism at outputs."""
    differences = []
    exact = 0.0
    pessimism = {corner: (0.0, None, 0.0) for corner in CORNERS}
    for key in sorted(source):
        port, direction, corner = key
        delivered = corner_files[corner]
        if key not in delivered:
            differences.append(f"{port} ({direction}) at {corner} is not timed under the {corner} file")
            continue
        if port in clocked:
            continue
        counted = outputs.get(port) if direction == "out" else None
        spread = max(arrivals[(variable, corner)][2] - arrivals[(variable, corner)][1]
                     for variable in counted) if counted else 0.0
        for side, (before, after) in enumerate(zip(source[key], delivered[key])):
            name = ("setup", "hold")[side]
            if (before is None) != (after is None):
                differences.append(f"{port} {name} at {corner}: {before} against {after}")
                continue
            if before is None:
                continue
            gap = before - after
            if counted:
                if gap < -tolerance or gap > spread + tolerance:
                    differences.append(f"{port} {name} at {corner}: {before:.4f} against {after:.4f} ps, "
                                       f"outside 0 to {spread:.4f} ps worse")
                if gap > pessimism[corner][0]:
                    pessimism[corner] = (gap, f"{port} {name}", spread)
            else:
                exact = max(exact, abs(gap))
                if abs(gap) > tolerance:
                    differences.append(f"{port} {name} at {corner}: {before:.4f} against {after:.4f} ps")
    for key in sorted(set().union(*corner_files.values()) - set(source)):
        if key[0] in clocked:
            continue
        if key[2] in CORNERS:
            differences.append(f"{key[0]} ({key[1]}) at {key[2]} is timed under the {key[2]} file alone")
    return differences, exact, pessimism


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with LEVEL/MODE_source.csv and the corner files' slacks")
    parser.add_argument("--build", required=True, help="build folder whose routed levels were timed")
    parser.add_argument("--modes", nargs="+", default=["func", "scan"])
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    lines = [f"Port slacks under the source constraints and the delivered file of each corner, within "
             f"{args.tolerance} ps, and at outputs counted from a reference register up to its early to late "
             f"spread worse"]
    failed = []
    try:
        lines += layout_lines(args.build, args.levels) + [""]
        for level in args.levels:
            for mode in args.modes:
                base = os.path.join(args.dir, level, mode)
                arrivals = read_arrivals(base + "_corner_reference.csv")
                latencies = read_clocks(base + "_corner_clocks.csv")
                virtual = {variable for variable, _ in latencies}
                outputs, clocked = read_ports(base + "_corner_ports.csv", arrivals, virtual)
                source = read_slacks(base + "_source.csv")
                flow = read_slacks(base + "_flow.csv")
                corner_files = {}
                for corner in CORNERS:
                    rows = read_slacks(f"{base}_{corner.lower()}_delivered.csv")
                    corner_files[corner] = {key: value for key, value in rows.items() if key[2] == corner}
                differences, exact, pessimism = compare(source, corner_files, outputs, clocked, arrivals,
                                                        args.tolerance)
                missing = sorted(variable for variable in virtual if variable not in clocked.values())
                if missing:
                    differences.append(f"no port counts from {missing[0]}, which the corner files clock")
                found, clocked_exact, costs, gains = compare_virtual(source, flow, corner_files, clocked, arrivals,
                                                              latencies, args.tolerance)
                differences += found
                ports = len({key[0] for key in source})
                verdict = "FAIL" if differences else "PASS"
                lines.append(f"{level} {mode}: {verdict}, {ports} ports, largest difference where exact "
                             f"{exact:.4f} ps, {len(outputs)} outputs counted from a reference register")
                for (variable, corner), (pin, early, late) in sorted(arrivals.items()):
                    lines.append(f"  {variable} at {corner}: {pin} {early:.3f} ps early, {late:.3f} ps late")
                if clocked:
                    lines.append(f"  {len(clocked)} ports count from a virtual clock, largest difference from "
                                 f"the flow {clocked_exact:.4f} ps")
                for (variable, corner), latency in sorted(latencies.items()):
                    lines.append(f"  {variable} at {corner}: source latency {latency:.3f} ps")
                for corner in CORNERS:
                    cost, where = costs[corner]
                    if where:
                        lines.append(f"  at {corner}: the file of both corners up to {cost:.4f} ps worse "
                                     f"on those ports ({where})")
                    gain, where = gains[corner]
                    if where:
                        lines.append(f"  at {corner}: the file of both corners up to {gain:.4f} ps better "
                                     f"on those ports ({where}), by the shared clock path")
                    slacks = {key: value for key, value in flow.items() if key[0] in clocked}
                    if slacks:
                        lines.append(f"  those ports' worst slack at {corner} in the flow: "
                                     f"setup {worst(slacks, corner, 0)}, hold {worst(slacks, corner, 1)}; "
                                     f"in the file of both corners: setup "
                                     f"{worst({k: source[k] for k in slacks if k in source}, corner, 0)}, hold "
                                     f"{worst({k: source[k] for k in slacks if k in source}, corner, 1)}")
                for corner in CORNERS:
                    gap, where, spread = pessimism[corner]
                    lines.append(f"  at {corner}: outputs up to {gap:.4f} ps worse"
                                 + (f" ({where}, bound {spread:.4f} ps)" if where else ""))
                    lines.append(f"  worst port slack at {corner}: setup {worst(corner_files[corner], corner, 0)}, "
                                 f"hold {worst(corner_files[corner], corner, 1)}")
                for difference in differences[:20]:
                    lines.append(f"  differs: {difference}")
                if len(differences) > 20:
                    lines.append(f"  and {len(differences) - 20} more differences")
                if differences:
                    failed.append(f"{level} {mode}")
    except common.CheckError as error:
        common.stop(error)

    lines.append("")
    lines.append(f"differences in {', '.join(failed)}" if failed else "every port within its bound")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(common.MISSED if failed else 0)


if __name__ == "__main__":
    main()
