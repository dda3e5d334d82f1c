Floorplan
=========

The unit is built as one column of hardened partitions on the path from the
query and result ports on the north edge to the L2 link on the south edge.
The front end sits at the top of the column, the four banks below it, and
the top's own logic fills the strips and channels around them. Over the
partitions the top routes only on M7, which runs vertically, so every wide
bus (responses, fills, requests) travels north and south through the
column. The partitions route M1 to M6, the top routes M2 to M7, and M8 and
M9 carry power only.

Every row is on the 0.27 um grid of the ASAP7 site (0.054 x 0.27 um), and
every height below is a whole number of rows. Tap cells stand 25 um apart
in every row, which keeps each cell within the kit's distance of a tap.

.. figure:: ../runs/dfu_top_place.png
   :width: 40%

   The placed top with its five partitions. The pictures of the placed bank
   and front end lie beside it in the runs folder.

Sizes
-----

Each partition outline is sized for 52% utilization at synthesis, counting
the synthesized cells and the macros against the core. The planned sizes
assumed 0.15 um2 a cell; the first synthesis of each level replaced them.

=========  ============  ============  ==============  ================  ==================
level      planned       synthesized   area at         outline (um)      utilization
           cells         cells         synthesis                         (synthesis, placed)
=========  ============  ============  ==============  ================  ==================
dfu_bank   20,000        3,591         6,495 um2       144.612 x 86.4    52.0%, 54.6%
dfu_fe     22,000        28,885        7,349 um2       199.962 x 70.74   52.0%, 58.3%
dfu_top    11,000        10,348        1,813 um2       210.006 x 464.94  5.4%, 11.6% of its rows
=========  ============  ============  ==============  ================  ==================

The bank came out at a fifth of its planned cells, because its logic is
mostly the 1,740 registers of the record path. Its height stays at 86.4 um
(320 rows), since its 84 um SRAMs stand in one row, so only its width
shrinks: 6,495 / 0.52 / 86.4 = 144.6 um. The front end with 48 tracker
entries holds 30% more than planned. It keeps the planned width and grows
from 224 to 262 rows: 7,349 / 0.52 / 199.962 = 70.7 um. The area at
synthesis includes the macros (5,869 um2 in a bank, 2,867 um2 in the front
end).

Top
---

The top's outline follows from the column, north to south:

=========================  =========  ==================
region                     height     y range (um)
=========================  =========  ==================
north strip                5.4        459.54 to 464.94
``u_fe``                   70.74      388.80 to 459.54
channel                    10.8       378.00 to 388.80
``u_bank0``                86.4       291.60 to 378.00
channel                    5.4
``u_bank1``                86.4       199.80 to 286.20
channel                    5.4
``u_bank2``                86.4       108.00 to 194.40
channel                    5.4
``u_bank3``                86.4       16.20 to 102.60
south strip                16.2       0 to 16.20
=========================  =========  ==================

That is 1,722 rows, 464.94 um, against a width of 210.006 um (about 2.2 to
1). The front end stands at x = 2.052 um and is 199.962 um wide, leaving a
6 um strip on its east side for APB and scan wiring and 2 um margins. The
banks, now narrower than the front end, stand flush with its east side
(x = 57.402 um). Their response pins then fall under the front end's
reorder buffer, and the 55 um space west of the banks takes the top's
logic, such as the fill buffer and the L2 request queue, next to the
channels that their buses use. Rows of the top stop 1.08 um beside and
0.54 um above and below each partition.

Bank
----

The bank holds four ``fakeram_256x128`` (16.72 x 84 um) and one
``fakeram7_256x34`` (8.93 x 42 um). Every signal pin of a fakeram lies on
its west edge on M4. Two data SRAMs side by side at a partition edge would
leave the outer one's pins against the inner one's obstruction, so the data
SRAMs form two facing pairs. In each pair the west macro is mirrored (MY)
and the east one is not (R0), and their pins face a 23.976 um logic column
between them. The record is split over the SRAMs in bit order
(``g_data_ram[0]`` holds bits 127:0), so the west column holds the fill,
read data and response registers of bits 255:0, and the east column those
of bits 511:256. All SRAMs stand about 1.1 um above the south edge, which keeps
that edge free for ``fill_data`` pins.

The tag SRAM stands in the middle region against the back of the east pair,
in the upper half, with its pins facing west into the middle logic and the
request pins above it. The tag compare, sweep counter and control sit in
that middle region. Rows stop 2.0 um from the sides and 1.0 um from the
ends of every SRAM, so its pin edge stays reachable. Each logic column
still has room for the five hold buffers that every SRAM input is expected
to need.

Front end
---------

The front end holds one ``fakeram_256x64`` (16.72 x 42 um), one
``fakeram7_256x32`` (8.36 x 42 um) and eight ``fakeregfile_64x64``
(8.36 x 28 um). The descriptor data and tag SRAMs form a facing pair with a
13.986 um column at the north-west corner, under the query pins, since the
descriptor is read in the second cycle after a query arrives.

The reorder buffer's register files stand in one row along the middle of
the partition (y = 21.6 um), between the response pins on the south edge and
the result pins on the north edge, as four facing pairs with 16.2 um
columns. ``g_record[w]`` holds record bits 64w+63:64w, so pair k serves
bits 128k+127:128k from ``rsp_record`` below to ``result_data`` above. The
pairs fill the east 132 um of the partition. The tracker, scheduler and
fetch logic take the open rows between the descriptor pair and the reorder
buffer, above the request, fetch and completion pins.

Pins
----

Pins are placed after a first global placement, inside fixed regions of
their edge, on M5 on the north and south edges and on M4 on the east edge.
Each pin takes every second track.

==========  ==============================================  ====================================
level       edge                                            ports
==========  ==============================================  ====================================
dfu_top     north                                           ``query_*``, ``result_*``
dfu_top     south, within 4 um of the middle                ``clk``, ``rst_n``
dfu_top     south                                           ``l2_*``
dfu_top     east                                            ``apb_*``, ``pclk``, ``preset_n``, ``scan_*``
dfu_fe      north, over the descriptor pair                 ``query_*``
dfu_fe      north, over each register-file pair             ``result_data`` bits of that pair
dfu_fe      north, over the tracker                         ``result_data[543:512]``, ``result_valid``, ``result_ready``
dfu_fe      south, under each register-file pair            ``rsp_record`` bits of that pair
dfu_fe      south, west of the reorder buffer               ``req_*``, ``fetch_*``, ``filled_*``, other ``rsp_*``, ``clk``, ``rst_n``
dfu_fe      east                                            ``cfg_*``, ``evt_*``, ``scan_*``
dfu_bank    north, over each logic column (8 um margin)     ``rsp_record`` bits of that column
dfu_bank    north, over the middle                          ``req_*``, other ``rsp_*``, ``clk``, ``rst_n``
dfu_bank    south, under each logic column (8 um margin)    ``fill_data`` bits of that column
dfu_bank    east                                            ``scan_*``
==========  ==============================================  ====================================

All four banks share one abstract, so their ``rsp_`` pins line up in x and
the response crossbar is an OR of four buses that run straight north.

Power grid
----------

In a partition, M1 and M2 rails follow the rows at a 0.54 um pitch, M5
straps (0.12 um) run north and south every 5.4 um, and M6 straps (0.288 um)
run east and west every 5.4 um. The M6 straps are the partition's supply
pins. The SRAMs carry their rails on M4 across their whole area, and the M5
straps that pass over them connect to those rails.

The top repeats the rails and the M5 and M6 straps in its own rows. M7
straps (0.544 um every 21.6 um) run over the whole die and land on the
partitions' M6 pins, and an M8 and M9 mesh (1.6 um every 21.6 um) feeds
them. We give the M6 to M7 vias a cut pitch of 0.078 um and the M8 to M9
vias one of 0.114 um, because the default via arrays break the kit's cut
spacing above M6. The platform gives M8 and M9 no resistance, so the flow
sets them to 8.4e-3 and 8.9e-3 ohm a square before any timing or drop
analysis.

Scan
----

After the floorplan every flip-flop is swapped for the SDFH cell of the
same drive and threshold, which keeps the QN output. No register has an
asynchronous reset, so every flip-flop has a scan twin. After the first
global placement the chains are stitched by location, in a serpentine over
bands of 5.4 um, and each chain ends on its ``scan_out`` port in place of
the tie that the RTL puts there. Because SDFH has only QN, the shift data
inverts at every link.

==========  ======  ==========================  ==================
level       chain   flops                       length
==========  ======  ==========================  ==================
dfu_bank    0       all                         1,740
dfu_fe      0, 1    all, cut in two halves      3,992 and 3,991
dfu_top     0 to 5  through the partitions      (their own chains)
dfu_top     6       top flops on ``clk``        4,137
dfu_top     7       top flops on ``pclk``       326
==========  ======  ==========================  ==================

A chain never ends on the first stage of a synchronizer.

Checks
------

The floorplan check holds each placed level and its settings to the
rules above: signal layers, macros fixed inside the die and apart, each
fakeram with at least 8 um of logic in front of its pin edge, no cell
inside a macro keep-out, utilization between 45% and 68% after placement
(the top only to the upper bound), every pin on its edge and layer, supply
pins on M6 in the partitions, and every scan flop on exactly one chain from
``scan_in[k]`` to ``scan_out[k]``.
