#!/usr/bin/env python3
"""Verdict of a timed scan shift: annotation, shift of every chain and timing checks."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PARTITIONS = ("u_fe", "u_bank0", "u_bank1", "u_bank2", "u_bank3")
DUT = "scan_shift_tb.u_dut"

ANNOTATION = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<values>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<cells_matched>\d+)/(?P<cells>\d+) matched \((?P<not_found>\d+) not found, "
    r"(?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty>\d+); negative delays clamped (?P<clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<errors>\d+);")
SHIFT_ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(-?\d+)\s+(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(pass|FAIL)$")
CHECKS_LINE = re.compile(r"^\[tchk\] timing checks \((?P<mode>.*)\): (?P<count>\d+) violation\(s\)")
NEGATIVE_LIMITS = re.compile(r"NTC \([^)]*\) \d+ delayed nets shifted on \d+ instances \(max \d+ ticks\), "
                             r"\d+ check offsets \((?P<looser>\d+) looser than their own limit from sharing\), "
                             r"(?P<infeasible>\d+) infeasible;")
REPORT_HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"


class Unjudged(Exception):
    pass


def annotations(log_lines, expected, values):
    """Every SDF file must be read on its scope, with every entry applied."""
    seen = {}
    for line in log_lines:
        if "entries were not applied" in line:
            raise Unjudged(line.strip())
        if not line.startswith("[sdf]"):
            continue
        match = ANNOTATION.match(line)
        if not match:
            raise Unjudged(f"unparsed annotation line: {line[:160]}")
        fields = match.groupdict()
        counts = {key: int(value) for key, value in fields.items() if value.isdigit()}
        key = (fields["scope"], Path(fields["file"]).name)
        faults = []
        if fields["values"].lower() != values:
            faults.append(f"{fields['values']} values, not {values}")
        if counts["cells_matched"] != counts["cells"] or counts["not_found"] or counts["mismatch"]:
            faults.append(f"{counts['cells'] - counts['cells_matched']} cells unmatched")
        for total, applied in (("iopath", "iopath_applied"), ("wires", "wires_applied"),
                               ("checks", "checks_applied")):
            if counts[applied] != counts[total]:
                faults.append(f"{counts[total] - counts[applied]} {total} entries not applied")
        for name in ("unresolved", "clamped", "skipped", "errors"):
            if counts[name]:
                faults.append(f"{counts[name]} {name}")
        # The SDF copies hold no negative limit, so no check may come out
        # looser than its own limit
        negative = NEGATIVE_LIMITS.search(line)
        if "NTC" in line and not negative:
            raise Unjudged(f"unparsed negative-limit summary: {line[:160]}")
        if negative and (int(negative.group("looser")) or int(negative.group("infeasible"))):
            faults.append(f"{negative.group('looser')} checks looser than their limits, "
                          f"{negative.group('infeasible')} infeasible")
        if faults:
            raise Unjudged(f"{fields['file']} on {fields['scope']}: {', '.join(faults)}")
        seen[key] = counts
    missing = [f"{file} on {scope}" for scope, file in expected if (scope, file) not in seen]
    if missing:
        raise Unjudged(f"not annotated: {', '.join(missing)}")
    return seen


def shift_rows(log_lines, chains):
    rows = {}
    header = next((number for number, line in enumerate(log_lines) if line.startswith("chain  length  measured")),
                  None)
    if header is None:
        raise Unjudged("the testbench printed no shift table")
    for line in log_lines[header + 1:header + 1 + chains]:
        match = SHIFT_ROW.match(line)
        if not match:
            raise Unjudged(f"unparsed shift row: {line.strip()}")
        rows[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(9) == "pass",
                                     int(match.group(7)), int(match.group(8)))
    return rows


def normalize(name):
    return name.replace("\\", "").replace(" ", "")


def chain_of(instance, flops):
    """Chain of a reported instance, or None for cells on no chain."""
    name = normalize(instance)
    if not name.startswith(DUT + "."):
        return None
    name = name[len(DUT) + 1:]
    candidates = [name]
    for partition in PARTITIONS:
        if name.startswith(partition + "."):
            candidates.append(partition + "/" + name[len(partition) + 1:])
    return next((flops[candidate] for candidate in candidates if candidate in flops), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--values", required=True, choices=("min", "typ", "max"), help="SDF values read")
    parser.add_argument("--log", required=True, help="the simulator's log")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--checks", required=True, help="the simulator's timing-check report")
    parser.add_argument("--sdf-args", required=True, help="the -sdf arguments given to the simulator")
    parser.add_argument("--flops", required=True, help="chain of every flop, from the chain trace")
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    flops = {}
    for line in Path(arguments.flops).read_text().splitlines():
        chain, name = line.split("\t")
        flops[normalize(name)] = int(chain)
    chains = len(set(flops.values()))
    lengths = Counter(flops.values())

    expected = []
    for line in Path(arguments.sdf_args).read_text().split():
        if line == "-sdf":
            continue
        scope, _, path = line.split(":", 1)[-1].partition("=")
        expected.append((scope, Path(path).name))
    if not expected:
        raise Unjudged(f"{arguments.sdf_args} names no SDF file")

    log_lines = Path(arguments.log).read_text(errors="replace").splitlines()
    seen = annotations(log_lines, expected, arguments.values)
    rows = shift_rows(log_lines, chains)
    passed = any(line.startswith("SCAN SHIFT PASS") for line in log_lines)
    failed = any("SCAN SHIFT FAIL" in line for line in log_lines)
    if passed == failed:
        raise Unjudged("the testbench gave no single verdict")
    if passed and arguments.status != 0:
        raise Unjudged(f"the simulator ended with status {arguments.status} after a passing shift")

    # Timing checks: the report must hold as many rows as the summary counts
    summary = [CHECKS_LINE.match(line) for line in log_lines if line.startswith("[tchk]")]
    if len(summary) != 1 or not summary[0]:
        raise Unjudged("no timing-check summary in the log")
    if "x-injection ON" not in summary[0].group("mode"):
        raise Unjudged(f"timing checks ran without x-injection: {summary[0].group('mode')}")
    report_lines = Path(arguments.checks).read_text().splitlines()
    if not report_lines or report_lines[0] != REPORT_HEADER:
        raise Unjudged(f"{arguments.checks} has no header")
    rows_read = []
    for line in report_lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            raise Unjudged(f"unparsed timing-check row: {line}")
        rows_read.append(tuple(fields))
    if len(rows_read) != int(summary[0].group("count")):
        raise Unjudged(f"{len(rows_read)} rows in {arguments.checks}, {summary[0].group('count')} in the log")

    # The cell models check a pin once plainly and again under each
    # condition, so one late edge can give identical rows
    violations = list(dict.fromkeys(rows_read))

    per_chain = Counter()
    elsewhere = []
    for fields in violations:
        chain = chain_of(fields[1], flops)
        if chain is None:
            elsewhere.append(fields)
        else:
            per_chain[chain] += 1

    # Report
    entries = sum(counts[name] for counts in seen.values() for name in ("iopath", "wires", "checks"))
    lines = [f"corner {arguments.corner}, SDF {arguments.values} values, "
             f"{len(seen)} files on {len({scope for scope, _ in seen})} scopes, {entries:,} entries applied",
             "chain  length  measured  shift  mismatches  unknown  violations"]
    for chain in range(chains):
        if chain not in rows:
            raise Unjudged(f"chain {chain} is missing from the shift table")
        length, measured, chain_passed, mismatches, unknowns = rows[chain]
        if length != lengths[chain]:
            raise Unjudged(f"chain {chain} is {length} long in the testbench and {lengths[chain]} in the trace")
        shift = "pass" if chain_passed else "FAIL"
        lines.append(f"{chain:>5}  {length:>6}  {measured:>8}  {shift:>5}  {mismatches:>10}  {unknowns:>7}  "
                     f"{per_chain[chain]:>10}")
    lines.append(f"violations on no chain: {len(elsewhere)}")
    for fields in violations[:10]:
        chain = chain_of(fields[1], flops)
        where = f"chain {chain}" if chain is not None else "no chain"
        lines.append(f"VIOLATION {fields[3]} at {fields[0]} fs on {fields[1]} ({fields[2]}, {where}): "
                     f"clock at {fields[4]}, data at {fields[5]}, limit {fields[6]}, short by {fields[7]} fs")
    if len(violations) > 10:
        lines.append(f"VIOLATION {len(violations) - 10} more")
    lines.append(f"run time: {arguments.seconds} s")
    verdict = passed and not violations
    lines.append(f"SCAN SHIFT TIMED {'PASS' if verdict else 'FAIL'} at {arguments.corner}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    try:
        main()
    except (Unjudged, OSError, ValueError) as error:
        print(f"SCAN SHIFT TIMED UNJUDGED: {error}")
        sys.exit(2)
