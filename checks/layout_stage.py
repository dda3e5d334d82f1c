#!/usr/bin/env python3
"""Path of a level's routed file when its stages from placement on are current, else of its placed one."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets"))
import common  # noqa: E402

ROUTED_STAGES = ("place", "cts", "grt", "route", "eco", "final")


def stale_sum(path):
    """First input whose recorded sum no longer matches, or None."""
    with open(path) as sums:
        for line in sums:
            recorded, name = line.rstrip("\n").split("  ", 1)
            if not os.path.isfile(name) or common.sha256_prefix(name, 64) != recorded:
                return name
    return None


def choose(build, level, suffix):
    folder = os.path.join(build, level)
    routed = os.path.join(folder, f"final.{suffix}")
    placed = os.path.join(folder, f"place.{suffix}")
    if not os.path.isfile(routed):
        return placed, f"no {routed}"
    for stage in ROUTED_STAGES:
        path = os.path.join(folder, f"{stage}.sum")
        if not os.path.isfile(path):
            return placed, f"no {path}"
        changed = stale_sum(path)
        if changed:
            return placed, f"{path} is stale, {changed} changed since"
        # A sum is written before its stage runs, so an output older than
        # its sum belongs to the inputs before
        output = os.path.join(folder, f"{stage}.odb")
        if not os.path.isfile(output) or os.path.getmtime(output) < os.path.getmtime(path):
            return placed, f"{output} is older than {path}"
    return routed, "its stage sums from placement on are current"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", required=True)
    parser.add_argument("--suffix", required=True, choices=("def", "v"))
    parser.add_argument("--purpose", default="checked", help="what the file is taken for, in the message")
    args = parser.parse_args()
    path, reason = choose(args.build, args.level, args.suffix)
    print(f"{args.level}: {path} {args.purpose} ({reason})", file=sys.stderr)
    print(path)


if __name__ == "__main__":
    main()
