First synthesis of each level
=============================

Each level was synthesized alone at the slow corner with its own
constraints, the partitions as black boxes at the top, registers kept by
name and polarity, and the instantiated clock gates kept. The counts below
set the outlines.

=========  =======  ===========  ==========  ===========  ================
level      planned  first count  registers   area (um2)   with macros
=========  =======  ===========  ==========  ===========  ================
dfu_bank   20,000   3,591        1,740       626          6,495
dfu_fe     22,000   22,401       6,872       3,596        6,463
dfu_fe     22,000   28,885       7,983       4,483        7,349
dfu_top    11,000   10,325       4,463       1,812        (partitions apart)
=========  =======  ===========  ==========  ===========  ================

The second front-end line is the RTL with 48 tracker entries, which the
outline now follows. Synthesis reported every step proved against the
design as read (PROOF-001). Its own estimate of the layout met 1.0 GHz on
each level, by 64 ps on the bank, 1 ps on the front end and 14 ps on the
top.

Cause and fix
-------------

The bank is a fifth of its planned size, because its logic is almost only
the 1,740 registers of the record path (fill, read data and response) with
an AND gate or inverter each. We kept its height, set by its 84 um SRAMs in
one row, and shrank its width to 144.612 um, which gives 52.0% at synthesis.
The front end at 48 entries is 30% over its plan. We kept its width and
grew it to 262 rows (70.74 um), 52.0% at synthesis. The top is near its
plan and keeps the planned strips and channels.

===============  ===================  ===================
level            planned outline      outline now
===============  ===================  ===================
dfu_bank         200 x 86.4           144.612 x 86.4
dfu_fe           200 x 60.48          199.962 x 70.74
dfu_top          210 x 455            210.006 x 464.94
===============  ===================  ===================

The whole unit now counts 3,591 x 4 + 28,885 + 10,348 = 53,597 cells at
synthesis, against the 113,000 of the plan. With the narrower banks the
die keeps a 55 um wide region west of the banks, which the top's logic
uses, and its aspect ratio is 2.2 to 1.
