#!/usr/bin/env python3
"""Copies of the top's DEF with one revision strap fault each, for the strap check to refuse."""

import re
import sys

source, folder = sys.argv[1], sys.argv[2]
with open(source) as design:
    text = design.read()

STRAP = r"u_apb_regs\.u_revision\.g_bit\\\[{bit}\\\]\.u_{side}"


def cell(bit, side):
    return STRAP.format(bit=bit, side=side)


# Bit 1 strapped to its tie-low cell: the two cells' pins swap nets
def swap(match):
    return match.group(0).replace("u_high H", "@").replace("u_low L", "u_high H").replace("@", "u_low L")
wrong_cell = re.sub(r"\( " + cell(1, "(?:high|low)") + r" [HL] \)", swap, text)

# Bit 5's tie-low cell 10 um east of its pair
def shifted(match):
    return f"{match.group(1)} ( {int(match.group(2)) + 10000} {match.group(3)} )"
split_pair = re.sub(r"(- " + cell(5, "low") + r" \S+ \+ FIXED) \( (\d+) (\d+) \)", shifted, text, count=1)

# Bit 3's tie-high cell left free to move
unfixed = re.sub(r"(- " + cell(3, "high") + r" \S+ \+) FIXED", r"\1 PLACED", text, count=1)

for name, case in (("wrong_cell", wrong_cell), ("split_pair", split_pair), ("unfixed", unfixed)):
    if case == text:
        sys.exit(f"revision strap faults: the {name} case changed nothing")
    with open(f"{folder}/strap_{name}.def", "w") as out:
        out.write(case)
