Outline at the starting utilization
===================================

The die is 210.006 x 489.24 um (102,743 um2, 2.33 to 1). The banks are
144.612 um wide under a 199.962 um front end, so a 55 um column beside them
holds nothing. The top's limits ask for at most 85,000 um2 with every
partition at the same width. At the front end's width and 52%, a bank is
6,495 / 0.52 / 199.962 = 62.5 um tall, which the 84 um data SRAMs only fit
turned on their side. These runs tried that bank at commit a6ab011 with the
files kept in ``outline_study/`` (copied over the bank's own settings; the
stub procedure is sourced ahead of ``detailed_route`` in the third run).

Turned bank
-----------

The outline was 199.962 x 63.18 um (234 rows, 51.9% at synthesis). The four
data SRAMs stood turned in two rows of two (south row MYR90, pins north;
north row R90, pins south) with a 27.6 um logic band between them, and the
tag SRAM stood upright at the east edge with its pins facing west.
``fill_data`` pins sat on the south edge and ``rsp_record`` on the north
edge over the SRAMs of their half.

.. figure:: dfu_bank_turned_place.png
   :width: 80%

   The turned bank after placement.

Placement and the clock tree went through: utilization 54.3%, setup slack
+181 ps after placement, all 1,740 flops on the chain. The supply
connection held too. The turned SRAMs' M4 rails run north and south, along
the M5 straps, and a macro grid joined them to the M6 straps with stacked
vias, 327 for VDD and 330 to 440 for VSS under each data SRAM.

Pin access failed. Every fakeram signal pin is a 24 nm square of M4 on the
pin edge, under an M4 obstruction that covers the whole macro. Upright, the
router enters each pin along an M4 track, which is how the kit's M4 is
meant to be used. Turned, the pin edge runs along M4, and the kit's M4
takes only rectangles in its own direction on its own tracks.

=====  ============================================  ==================================================
run    pin placement                                 result of detailed routing
=====  ============================================  ==================================================
1      pin centres on M5 tracks (x = 0.216 um)       DRT-0073, 1,068 pins without an access point
2      as 1, and on M4 tracks (y = 1.064, 45.36 um)  2,699 violations: 1,085 shorts with the SRAM
                                                     obstruction, 934 spacing, 268 corner spacing and
                                                     268 end-of-line to the SRAM's own M4 rails
3      as 2, with an M4 stub and a via to M5 just    2,215 violations: 1,068 RightWayOnGridOnly and
       outside the macro for each pin                1,068 RectOnly, one of each a stub
=====  ============================================  ==================================================

In run 2 the router put a via on each pin. The via's M4 enclosure is 46 nm
wide along the edge, against a 24 nm pin, so it overlaps the obstruction and
comes within 27 nm of the corners of the SRAM's rails (the corner rule asks
for 40 nm). Cutting the obstruction back in a copy of the abstract would
still leave the rails. In run 3 the stub is the only shape that reaches the
pin without touching the obstruction, and M4 does not allow it. The kit
has one signal via from M4 to M5, so there is no narrower enclosure to try.
Run 3's log ends:

::

   [WARNING DRT-9910] 2215 violations are left after 4 rounds; this layout does not close.

Other outlines
--------------

With the data SRAMs upright, a bank is at least 86.4 um tall. The outlines
that follow keep it at that height and 144.6 um wide, and none of them meets
both the 2 to 1 shape of the specification and the area goal:

=========================================  ================  =======  =========================================
outline                                    die (um)          ratio    what rules it out
=========================================  ================  =======  =========================================
column at the front end's width (now)      210 x 489         2.33     102,743 um2, the blocked column
column with the front end at 144.6 um      about 155 x 519   3.35     not 2 to 1
banks at 200 um, upright                   about 210 x 482   2.30     banks at 38% (101,300 um2)
banks two by two under a 300 um front end  about 310 x 274   0.88     not 2 to 1
=========================================  ================  =======  =========================================

Side-by-side banks would also send the 512-bit response and fill buses
across partitions, where the top has only M7 and M7 runs north and south.

These outlines were not the only ones with upright SRAMs. A bank can take
any shape that holds its four data SRAMs in one row and is at least 86.4 um
tall, and two such banks of 94.554 x 132.3 um side by side under the front
end give 210 x 391.5 um, 1.86 to 1 and 82,217 um2, with the crossings kept
to the channels. That arrangement was built later (run record "Outline in
two bank columns"), so the statement above holds only for banks of the
release 1.0 shape.

Result
------

With the banks of this study the goal ``die_area_um2`` stayed open at
102,743 um2, the nearest of these outlines to the specification's shape. What
limits it is the SRAM abstract: a 256x128 macro with M4 pins on one long
edge can stand only upright in this kit, and upright it sets the bank's
height at 86.4 um. A bank at the front end's width needs an SRAM view with
pins that can be reached when turned (for example on M5), or SRAMs half as
tall. The bank's and the top's layouts were left as they were.
