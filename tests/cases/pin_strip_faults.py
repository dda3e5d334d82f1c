#!/usr/bin/env python3
"""Copies of a placed bank DEF with one port buffer or spare fault each, for the pin strip check to refuse."""

import re
import sys

source, folder = sys.argv[1], sys.argv[2]
with open(source) as design:
    text = design.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))


def port_buffer(port):
    match = re.search(r"\n\s*- " + re.escape(port) + r" \( PIN " + re.escape(port) + r" \) \( (\S+) [AY] \)", text)
    if not match:
        sys.exit(f"pin strip faults: no port buffer on {port}")
    return match.group(1)


# The buffer of fill_data[0] moved 20 um north, into the channel
buffer = port_buffer("fill_data[0]")
moved = re.sub(r"(\n\s*- " + buffer + r" \S+ .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)",
               lambda match: match.group(1) + str(int(match.group(2)) + 20 * units), text, count=1)

# The output rsp_valid joined to the driver of its buffer's input, as a
# repair that takes the buffer's place would leave it
buffer = port_buffer("rsp_valid")
input_net = re.search(r"\n\s*- (\S+) ((?:\( \S+ \S+ \) )*)\( " + buffer + r" A \)", text)
driver = re.search(r"\( (\S+) (\S+) \)", input_net.group(2) or "")
if not driver:
    sys.exit(f"pin strip faults: no driver ahead of {buffer}")
bypassed = text.replace(f"( PIN rsp_valid ) ( {buffer} Y )",
                        f"( PIN rsp_valid ) ( {buffer} Y ) ( {driver.group(1)} {driver.group(2)} )", 1)

# The buffer of fill_data[3] put on the buffer of fill_data[2], as a sized
# buffer kept in place would stand over its neighbour
under = re.search(r"\n\s*- " + port_buffer("fill_data[2]") + r" \S+ .*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \w+)", text)
overlap = re.sub(r"(\n\s*- " + port_buffer("fill_data[3]") + r" \S+ .*?\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \) \w+",
                 lambda match: match.group(1) + under.group(1), text, count=1)

# Spare group 0 moved to four rows under the north edge
in_strip = re.sub(r"(\n\s*- spare_g00_\S+ \S+ .*?\+ PLACED \( -?\d+ )-?\d+",
                  lambda match: match.group(1) + str(die_top - round(1.08 * units)), text)

for name, case in (("port_buffer_moved", moved), ("port_buffer_bypassed", bypassed), ("spare_in_strip", in_strip),
                   ("port_buffer_overlap", overlap)):
    if case == text:
        sys.exit(f"pin strip faults: the {name} case changed nothing")
    with open(f"{folder}/{name}.def", "w") as out:
        out.write(case)
