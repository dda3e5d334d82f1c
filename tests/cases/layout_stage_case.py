#!/usr/bin/env python3
"""A small build folder whose placement ran again after its route: the routed file must be passed over."""

import hashlib
import os
import subprocess
import sys
import time

folder = sys.argv[1]
level = os.path.join(folder, "dfu_top")
os.makedirs(level, exist_ok=True)


def write(path, text):
    with open(path, "w") as out:
        out.write(text)


def stage(name, source):
    digest = hashlib.sha256(open(source, "rb").read()).hexdigest()
    write(os.path.join(level, f"{name}.sum"), f"{digest}  {source}\n")
    time.sleep(0.01)
    write(os.path.join(level, f"{name}.odb"), f"{name} of {digest[:12]}\n")
    return os.path.join(level, f"{name}.odb")


def taken():
    result = subprocess.run([sys.executable, "checks/layout_stage.py", "--build", folder, "--level", "dfu_top",
                             "--suffix", "def"], capture_output=True, text=True, check=True)
    print(result.stderr.strip())
    return os.path.basename(result.stdout.strip())


write(os.path.join(level, "floorplan.odb"), "floorplan\n")
source = os.path.join(level, "floorplan.odb")
for name in ("place", "cts", "grt", "route", "eco", "final"):
    source = stage(name, source)
for name in ("place", "final"):
    write(os.path.join(level, f"{name}.def"), f"{name}\n")
if taken() != "final.def":
    sys.exit("a current route was passed over")

# Placement again, with a new floorplan, after the route
write(os.path.join(level, "floorplan.odb"), "floorplan, moved\n")
stage("place", os.path.join(level, "floorplan.odb"))
if taken() != "place.def":
    sys.exit("a route older than its placement was taken")
print("placed layout taken as expected")
