#!/usr/bin/env python3
"""Fail on layout-tool messages that mean a constraint or endpoint is lost."""

import re
import sys

# Messages of the layout tool (OpenSTA codes) for an SDC object that matched
# nothing, or a command that did nothing because its list came out empty
UNMATCHED = re.compile(r"\[WARNING STA-(0363|0364|0365|0366|0367|0368|0369|0471|0472|0473|0474)\]")
UNCONSTRAINED = re.compile(r"^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$")
UNCLOCKED = re.compile(r"^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$")
# Unused spare flops have their clock pins tied by the spare plan
SPARE_CLOCK = re.compile(r"^spare_g\d+_flop_\d+/CLK$")
LISTED = re.compile(r"^\s+(\S+)$")
BOUNDED = re.compile(r"^bounded (\S+) (\S+) (-?[0-9.]+)$")
UNBOUNDED = re.compile(r"^unbounded (\S+)(?: (\S+))?$")


def unconstrained_endpoints(setup_path, header_pattern=UNCONSTRAINED):
    """Endpoints under check_setup's unconstrained header, with a count check."""
    endpoints = []
    expected = 0
    listing = False
    with open(setup_path) as report:
        for line in report:
            line = line.rstrip("\n")
            header = header_pattern.match(line)
            listed = LISTED.match(line)
            if header:
                expected += int(header.group(1))
                listing = True
            elif listing and listed:
                endpoints.append(listed.group(1))
            else:
                listing = False
    return endpoints, expected


def read_bounds(bounds_path, failures):
    """Bounded endpoints of the stage's bounds report, and the untimed starts of the others."""
    bounds = {}
    open_starts = {}
    try:
        lines = open(bounds_path).read().splitlines()
    except OSError as error:
        failures.append(f"{bounds_path}: {error.strerror}")
        return bounds, open_starts, None
    if not lines or not re.fullmatch(r"endpoints \d+", lines[0]):
        failures.append(f"{bounds_path}: no endpoint count on its first line")
        return bounds, open_starts, None
    for line in lines[1:]:
        bounded = BOUNDED.match(line)
        unbounded = UNBOUNDED.match(line)
        if bounded:
            bounds[bounded.group(1)] = (bounded.group(2), bounded.group(3))
        elif unbounded:
            open_starts[unbounded.group(1)] = unbounded.group(2)
        else:
            failures.append(f"{bounds_path}: line not understood: {line}")
    return bounds, open_starts, int(lines[0].split()[1])


def main():
    log_path = sys.argv[1]
    setup_path = sys.argv[2] if len(sys.argv) > 2 else None
    bounds_path = sys.argv[3] if len(sys.argv) > 3 else None
    failures = []
    subtracted = []

    with open(log_path) as log:
        for line in log:
            if UNMATCHED.search(line):
                failures.append(f"{log_path}: {line.strip()}")

    if setup_path:
        endpoints, expected = unconstrained_endpoints(setup_path)
        if len(endpoints) != expected:
            failures.append(f"{setup_path}: {expected} unconstrained endpoints announced, {len(endpoints)} listed")

        # A register without a clock fails, unless it is an unused spare flop
        unclocked, announced = unconstrained_endpoints(setup_path, UNCLOCKED)
        if len(unclocked) != announced:
            failures.append(f"{setup_path}: {announced} unclocked register pins announced, {len(unclocked)} listed")
        spares = [pin for pin in unclocked if SPARE_CLOCK.match(pin)]
        for pin in unclocked:
            if not SPARE_CLOCK.match(pin):
                failures.append(f"{setup_path}: unclocked register pin {pin}")

        # An endpoint that the stage found bounded by a max delay is taken off
        bounds = {}
        open_starts = {}
        if endpoints and bounds_path:
            bounds, open_starts, count = read_bounds(bounds_path, failures)
            if count is not None and count != len(endpoints):
                failures.append(f"{bounds_path}: {count} endpoints looked up, {setup_path} lists {len(endpoints)}")
        for endpoint in endpoints:
            if endpoint in bounds:
                start, slack = bounds[endpoint]
                subtracted.append(f"bounded by set_max_delay: {endpoint} from {start}, slack {slack}")
            elif open_starts.get(endpoint) == "not-found":
                failures.append(f"{setup_path}: unconstrained endpoint {endpoint} (not found in the design)")
            elif open_starts.get(endpoint):
                failures.append(f"{setup_path}: unconstrained endpoint {endpoint} (untimed from {open_starts[endpoint]})")
            else:
                failures.append(f"{setup_path}: unconstrained endpoint {endpoint}")

    for line in subtracted:
        print(line)
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    endpoints_note = ""
    if setup_path:
        endpoints_note = ", no unconstrained endpoint"
        if subtracted:
            endpoints_note += f" ({len(subtracted)} bounded by set_max_delay, from {bounds_path})"
        endpoints_note += f", no clock missing but on {len(spares)} unused spare flops"
    print(f"constraints: every object matched{endpoints_note} ({log_path})")


if __name__ == "__main__":
    main()
