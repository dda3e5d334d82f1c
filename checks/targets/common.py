"""Netlist, LEF and DEF readers and the results table shared by the target checks."""

import csv
import glob
import gzip
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
KIT_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

# Exit codes: a missed target, and a check that could not run
MISSED = 1
BROKEN = 2

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class CheckError(Exception):
    """Raised when an input is missing or cannot be read."""


def stop(message):
    print(f"ERROR {message}")
    sys.exit(BROKEN)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def kit_lefs():
    paths = sorted(glob.glob(os.path.join(KIT_LEF, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += sorted(glob.glob(os.path.join(KIT_LEF, "fake*.lef")))
    if not paths:
        raise CheckError(f"no kit LEF under {KIT_LEF}")
    return paths


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing Liberty {path}")
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def kit_liberty(corner, macros):
    """The slow or fast Liberty that synthesis and timing read: LVT, SLVT, RVT buffers and the SRAMs."""
    paths = []
    for vt in ("LVT", "SLVT"):
        paths.append(f"{KIT_LIB}/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
        paths.append(f"{KIT_LIB}/asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz")
        paths += [f"{KIT_LIB}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_211120.lib.gz" for group in ("SIMPLE", "AO", "OA")]
    paths.append(f"{KIT_LIB}/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz")
    return paths + [f"{KIT_LIB}/{macro}.lib" for macro in macros]


def read_modules(path):
    """{module: [(instance, master)]} of a structural netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    modules = {}
    current = None
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            words = stripped.split()
            if current is None:
                if words[0] == "module":
                    current = words[1].split("(")[0]
                    modules[current] = []
                    statement = stripped
                continue
            if words[0] == "endmodule":
                current = None
                statement = ""
                continue
            # Statements end with a semicolon and may span lines
            statement = stripped if statement == "" else statement + " " + stripped
            if not statement.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] in VERILOG_KEYWORDS or words[0].startswith("module"):
                continue
            if len(words) < 2:
                raise CheckError(f"unparsed statement in {path}: {words[0]}")
            master = words[0]
            instance = words[1][1:] if words[1].startswith("\\") else words[1].split("(")[0]
            modules[current].append((instance, master))
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def level_cells(path, level):
    modules = read_modules(path)
    if level not in modules:
        raise CheckError(f"{path} holds no module {level}")
    return modules[level]


def is_standard_cell(master):
    return bool(STANDARD_CELL.search(master)) and not PHYSICAL_CELL.match(master)


def read_def_components(path):
    """Die box in um and {instance: (master, x, y, orientation)} of the placed components."""
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    units = None
    die = None
    components = {}
    in_components = False
    pending = ""
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                if len(numbers) != 4:
                    raise CheckError(f"die area of {path} is not a rectangle")
                die = numbers
            elif stripped.startswith("COMPONENTS"):
                in_components = True
            elif stripped.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending = pending + " " + stripped if pending else stripped
                if not pending.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if words[0] != "-":
                    continue
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                if place:
                    components[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    if units is None or die is None:
        raise CheckError(f"{path} has no units or die area")
    die = [value / units for value in die]
    components = {name: (master, x / units, y / units, orient) for name, (master, x, y, orient) in components.items()}
    return die, components


def write_rows(table, rows):
    """Replace this check's rows in the results table, keyed by target, level and figure."""
    if not table:
        return
    header = ["target", "level", "figure", "value", "limit", "result", "run"]
    kept = []
    if os.path.isfile(table):
        with open(table, newline="") as handle:
            kept = list(csv.DictReader(handle))
    keys = {(row["target"], row["level"], row["figure"]) for row in rows}
    kept = [row for row in kept if (row["target"], row["level"], row["figure"]) not in keys]
    merged = sorted(kept + rows, key=lambda row: (row["target"], row["level"], row["figure"]))
    os.makedirs(os.path.dirname(os.path.abspath(table)), exist_ok=True)
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=header, lineterminator="\n")
        writer.writeheader()
        writer.writerows(merged)


def row(target, level, figure, value, limit, passed, run):
    return {"target": target, "level": level, "figure": figure, "value": value, "limit": limit,
            "result": "pass" if passed else "FAIL", "run": run}


def report(rows):
    """Print the rows and return the exit code."""
    for entry in rows:
        print(f"{entry['result']:4}  {entry['target']:12} {entry['level']:9} {entry['figure']:32} "
              f"{entry['value']:>10}  limit {entry['limit']}")
    return 0 if all(entry["result"] == "pass" for entry in rows) else MISSED
