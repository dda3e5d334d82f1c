#!/usr/bin/env python3
"""A copy of the top's netlist with revision bit 1 strapped to its tie-low cell, for equivalence to refuse."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()

high = re.search(r"(\\u_apb_regs\.u_revision\.g_bit\[1\]\.u_high\s+\(\s*\.H\()([^()]*)\)", text)
low = re.search(r"(\\u_apb_regs\.u_revision\.g_bit\[1\]\.u_low\s+\(\s*\.L\()([^()]*)\)", text)
if not high or not low:
    sys.exit("strap swap: no pair of tie cells for revision bit 1 in " + source)
spans = sorted([(high.span(2), low.group(2)), (low.span(2), high.group(2))], reverse=True)
for (start, end), net in spans:
    text = text[:start] + net + text[end:]
with open(target, "w") as out:
    out.write(text)
