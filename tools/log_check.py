#!/usr/bin/env python3
"""Fail on layout-tool messages that mean a constraint or endpoint is lost."""

import re
import sys

# Messages of the layout tool (OpenSTA codes) for an SDC object that matched
# nothing, or a command that did nothing because its list came out empty
UNMATCHED = re.compile(r"\[WARNING STA-(0363|0364|0365|0366|0367|0368|0369|0471|0472|0473|0474)\]")
UNCONSTRAINED = re.compile(r"There (is|are) (\d+) unconstrained endpoints?")


def main():
    log_path = sys.argv[1]
    setup_path = sys.argv[2] if len(sys.argv) > 2 else None
    failures = []

    with open(log_path) as log:
        for line in log:
            if UNMATCHED.search(line):
                failures.append(f"{log_path}: {line.strip()}")

    if setup_path:
        with open(setup_path) as report:
            text = report.read()
        for match in UNCONSTRAINED.finditer(text):
            failures.append(f"{setup_path}: {match.group(2)} unconstrained endpoints")

    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    print(f"constraints: every object matched{', no unconstrained endpoint' if setup_path else ''} ({log_path})")


if __name__ == "__main__":
    main()
