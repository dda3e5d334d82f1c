#!/usr/bin/env python3
"""Build the top-level testbench in Verilator and run every entry of the bench's plusargs."""

import argparse
import concurrent.futures
import json
import subprocess
import sys
import time
from pathlib import Path

# The RTL instantiates these kit cells. Sign-off models kit cells from Liberty, and these
# stand-ins behave the same for simulation: the clock gate latches its enable while the
# clock is low, and the revision straps' tie cells drive constants.
CELL_MODELS = """\
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module TIEHIx1_ASAP7_75t_L (output logic H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (output logic L);
  assign L = 1'b0;
endmodule
"""


def bench_files(design, bench, folder, root, extra):
    rtl = design["files"]
    if bench["files"][:len(rtl)] != rtl:
        sys.exit("the bench's files must start with the design's files in the same order")
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "cells.sv"
    cells.write_text(CELL_MODELS)
    files = [str(Path(root) / name) for name in rtl] + bench["files"][len(rtl):] + extra + [str(cells)]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    return files


def build(bench, files, folder, jobs):
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "--MAKEFLAGS", "OPT_FAST=-O1",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench", "-j", str(jobs),
               *files]
    log = folder / "build.log"
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if done.returncode:
        sys.exit(f"bench build failed, see {log}")
    return folder / "obj" / "bench"


def verdict(text, code, expected):
    if expected:
        failures = [line for line in text.splitlines() if "BENCH FAIL" in line]
        if not failures or expected not in failures[0]:
            return f"did not fail with '{expected}'"
        return None
    if "BENCH FAIL" in text:
        return next(line for line in text.splitlines() if "BENCH FAIL" in line)
    for line in text.splitlines():
        if line.startswith("%Error") or line.startswith("%Fatal"):
            return line
    lines = [line.strip() for line in text.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("FIGURE ")]
    if code:
        return f"exit code {code}"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS as the last line"
    return None


def run_one(program, plusargs, period, folder, limit, expected):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = folder / f"run.{name}.log"
    start = time.time()
    try:
        done = subprocess.run([str(program), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"],
                              capture_output=True, text=True, timeout=limit)
        text, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        text, code = f"timed out after {limit} s\n", 1
    log.write_text(text)
    return name, verdict(text, code, expected), time.time() - start, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/tb")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", help="run only entries that contain this text")
    parser.add_argument("--root", default=".", help="folder that holds the design's files, for a changed copy")
    parser.add_argument("--extra", action="append", default=[], help="a bench file that sign-off's bench leaves out")
    parser.add_argument("--expect-failure", help="each run must fail, with a first failure that contains this text")
    parser.add_argument("--files-only", action="store_true", help="write files.f and the cell models, and build nothing")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    folder = Path(arguments.out)
    files = bench_files(design, bench, folder, arguments.root, arguments.extra)
    if arguments.files_only:
        return
    program = build(bench, files, folder, arguments.jobs)

    runs = [entry for entry in bench["plusargs"] if not arguments.only or arguments.only in entry]
    failed = 0
    total = 0.0
    good = "caught" if arguments.expect_failure else "pass"
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for name, problem, seconds, text in pool.map(lambda entry: run_one(program, entry, period, folder, 300, arguments.expect_failure), runs):
            total += seconds
            figures = [line for line in text.splitlines() if line.startswith("FIGURE ")]
            print(f"{'FAIL' if problem else good}  {name:40s} {seconds:6.1f} s  {problem or ''}")
            for line in figures:
                print(f"      {line}")
            failed += bool(problem)
    print(f"{len(runs) - failed} of {len(runs)} runs {'caught the fault' if arguments.expect_failure else 'passed'}, "
          f"{total:.1f} s of run time")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
