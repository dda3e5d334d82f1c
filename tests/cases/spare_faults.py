#!/usr/bin/env python3
"""Copies of a placed DEF with one spare fault each, for the spare check to refuse."""

import re
import sys

source, folder = sys.argv[1], sys.argv[2]
with open(source) as design:
    text = design.read()

# A spare output joined to the tie net of its group
connected = text.replace("( spare_g00_nand2_1 A )", "( spare_g00_nand2_1 A ) ( spare_g00_nor2_1 Y )", 1)

# A spare input taken off its tie net
untied = text.replace(" ( spare_g00_xor2_1 B )", "", 1)

# Every spare moved to the die's south-west corner
def corner(match):
    return f"{match.group(1)} + PLACED ( 0 0 ) N ;"
moved = re.sub(r"(- spare_g\d+_[a-z0-9]+_\d+ \S+) \+ PLACED \( -?\d+ -?\d+ \) \S+ ;", corner, text)

for name, case in (("connected", connected), ("untied", untied), ("moved", moved)):
    if case == text:
        sys.exit(f"spare faults: the {name} case changed nothing")
    with open(f"{folder}/spare_{name}.def", "w") as out:
        out.write(case)
