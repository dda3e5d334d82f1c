#!/usr/bin/env python3
"""Manifest of the hand-off folder: every view of every level, with its sum and the commit that built it."""

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets"))
import common  # noqa: E402
import revision_straps  # noqa: E402

CORNERS = ("SS", "TT", "FF")
SDC_CORNERS = ("SS", "FF")
GDS_HEADER = b"\x00\x06\x00\x02"

# A delivered SDC reads without the sign-off installation
SIGNOFF_PROCEDURES = r"/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built"


def rc_models(rules):
    """Model numbers of the extraction rules, one a corner of wire RC."""
    if not os.path.isfile(rules):
        raise common.CheckError(f"missing extraction rules {rules}")
    with open(rules) as handle:
        models = [int(found.group(1)) for found in (re.match(r"^DensityModel\s+(\d+)\s*$", line) for line in handle)
                  if found]
    if not models:
        raise common.CheckError(f"{rules} holds no DensityModel")
    return models


def expected_views(level, modes, models, top):
    """{file name: (kind, corner, mode)} that the hand-off must hold for one level."""
    views = {f"{level}.gds": ("gds", "", ""), f"{level}.lef": ("lef", "", ""), f"{level}.v": ("netlist", "", "")}
    if level == top:
        views[f"{level}_scan_chains.txt"] = ("scan chains", "", "scan")
    for corner in CORNERS:
        views[f"{level}_{corner.lower()}.lib"] = ("liberty", corner, "func")
    for model in models:
        views[f"{level}_rc{model}.spef"] = ("spef", f"rc{model}", "")
    for mode in modes:
        views[f"{level}_{mode}.sdc"] = ("sdc", "", mode)
        for corner in SDC_CORNERS:
            views[f"{level}_{mode}_{corner.lower()}.sdc"] = ("sdc", corner, mode)
    return views


def head(path, size=1 << 16):
    with open(path, "rb") as handle:
        return handle.read(size)


def contains(path, pattern):
    expression = re.compile(pattern)
    with open(path, errors="replace") as handle:
        return any(expression.search(line) for line in handle)


def fault(path, level, kind, corner):
    """What is wrong with one view, or None."""
    if os.path.getsize(path) == 0:
        return "is empty"
    if kind == "gds" and not head(path, 4) == GDS_HEADER:
        return "does not begin with a GDS header"
    if kind == "lef" and not contains(path, rf"^MACRO {re.escape(level)}\s*$"):
        return f"has no MACRO {level}"
    if kind == "liberty" and not contains(path, rf"^\s*library\s*\(\s*\"?{re.escape(level)}_{corner.lower()}\"?\s*\)"):
        return f"has no library {level}_{corner.lower()}"
    if kind == "netlist" and not contains(path, rf"^\s*module\s+{re.escape(level)}\b"):
        return f"has no module {level}"
    if kind == "spef" and not head(path, 5) == b"*SPEF":
        return "does not begin with *SPEF"
    if kind == "scan chains":
        return chain_fault(path)
    if kind == "sdc":
        if not contains(path, r"^\s*create_clock\b"):
            return "creates no clock"
        if contains(path, r"^\s*source\b.*common\.sdc"):
            return "still sources common.sdc"
        if contains(path, SIGNOFF_PROCEDURES):
            return "still refers to sign-off's procedures"
        if corner and contains(path, r"-reference_pin"):
            return f"is the {corner} file but still counts from a reference pin"
    return None


def chain_fault(path):
    """A chain file must give every chain in shift order from position 1, one flop a line."""
    positions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[3] not in ("true", "complemented"):
                return f"line {number} is no chain, position, flop and state"
            chain, position = int(fields[0]), int(fields[1])
            if position != positions.get(chain, 0) + 1:
                return f"line {number} gives position {position} of chain {chain} after {positions.get(chain, 0)}"
            positions[chain] = position
    if not positions:
        return "lists no chain"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder, one subfolder a level")
    parser.add_argument("--build", required=True, help="build folder with the levels' stage sums")
    parser.add_argument("--rules", required=True, help="extraction rules that the flow reads")
    parser.add_argument("--modes", nargs="+", default=["func", "scan"])
    parser.add_argument("--top", default="dfu_top", help="level whose folder holds the scan chains in shift order")
    parser.add_argument("--out", required=True, help="manifest file (JSON)")
    parser.add_argument("--straps", required=True, help="the delivered top's DEF, whose revision straps give ID bits 7:0")
    parser.add_argument("--revision", type=int, required=True,
                        help="revision that the straps must give: the RTL's for a base build, the change's own for a "
                             "spare change")
    parser.add_argument("--model-check", help="report of the model check, whose verdicts the manifest carries")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    try:
        if not os.path.isdir(args.dir):
            raise common.CheckError(f"no hand-off folder {args.dir}")
        models = rc_models(args.rules)
        state = common.tree_state()
        stale = {level: common.stale_stages(args.build, level) for level in args.levels}
    except common.CheckError as error:
        common.stop(error)

    files = []
    problems = []
    verdicts = {}
    try:
        revision = revision_straps.strapped_revision(args.straps)
        if revision != args.revision:
            problems.append(f"the straps in {args.straps} give revision {revision}, expected {args.revision}")
    except (OSError, ValueError) as error:
        revision = None
        problems.append(str(error))
    if args.model_check:
        if not os.path.isfile(args.model_check):
            problems.append(f"{args.model_check}: no model check report")
        else:
            with open(args.model_check) as report:
                for line in report:
                    found = re.match(r"^(\S+) (\S+) (\S+): (PASS|FAIL), (.*)$", line.rstrip("\n"))
                    if found:
                        verdicts[" ".join(found.group(1, 2, 3))] = f"{found.group(4)}, {found.group(5)}"
            missing = [f"{level} {mode} {corner}" for level in args.levels for mode in args.modes
                       for corner in SDC_CORNERS if f"{level} {mode} {corner}" not in verdicts]
            if missing:
                problems.append(f"{args.model_check} has no verdict for {', '.join(missing)}")
    known = {os.path.abspath(args.out)}
    for level in args.levels:
        for name, (kind, corner, mode) in sorted(expected_views(level, args.modes, models, args.top).items()):
            path = os.path.join(args.dir, level, name)
            known.add(os.path.abspath(path))
            if not os.path.isfile(path):
                problems.append(f"{path} was not built")
                continue
            wrong = fault(path, level, kind, corner)
            if wrong:
                problems.append(f"{path} {wrong}")
                continue
            files.append({"path": os.path.relpath(path, args.dir), "level": level, "kind": kind, "corner": corner,
                          "mode": mode, "bytes": os.path.getsize(path), "sha256": sha256(path),
                          "commit": state["commit"], "layout_matches_commit": not stale[level]})
    for folder, _, names in os.walk(args.dir):
        for name in names:
            path = os.path.join(folder, name)
            if os.path.abspath(path) not in known:
                problems.append(f"{path} is no view of the hand-off")

    for problem in problems:
        print(f"FAIL  {problem}")
    for level, entries in stale.items():
        for entry in entries:
            print(f"note  {level}: layout older than the tree ({entry})")
    if problems:
        print(f"{len(problems)} problems, no manifest written")
        sys.exit(common.MISSED)

    manifest = {
        "generated_by": "checks/handoff_manifest.py, run by make handoff",
        "revision": revision,
        "model_check": verdicts,
        "commit": state["commit"],
        "describe": state["describe"],
        "dirty": state["dirty"],
        "changes": state["changes"],
        "extraction": {
            "rules": args.rules,
            "models": [f"rc{model}" for model in models],
            "note": ("the rules hold one RC model, so each level's one SPEF serves SS, TT and FF"
                     if len(models) == 1 else f"the rules hold {len(models)} RC models, one SPEF each"),
        },
        "levels": {level: {"layout_matches_commit": not stale[level], "stale_stages": stale[level]}
                   for level in args.levels},
        "files": files,
    }
    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    os.replace(temporary, args.out)
    state_word = "dirty" if state["dirty"] else "clean"
    print(f"{args.out}: {len(files)} views of revision {revision}, {', '.join(args.levels)} at {state['describe']} "
          f"({state_word} tree), "
          f"RC models {', '.join(manifest['extraction']['models'])}")


if __name__ == "__main__":
    main()
