The unit is built of hardened partitions on the path from the query and
result ports on the north edge to the L2 link on the south edge. The front
end sits across the north of the die, the four banks below it in two
columns of two, and the top's own logic fills the strips and channels
around them. Over the partitions the top routes only on M7, which runs
vertically, so every wide bus (responses, fills, requests) travels north and
south over the banks and crosses between the columns only in a channel or a
strip. The partitions route M1 to M6, the top routes M2 to M7, and M8 and M9
carry power only.

Every row is on the 0.27 um grid of the ASAP7 site (0.054 x 0.27 um), and
every height below is a whole number of rows. At every level the rows start
one row inside the die at its north and south edges, so that the supply
rails of the outer rows stay inside the die. Tap cells stand 25 um apart
in every row, which keeps each cell within the kit's distance of a tap.

.. figure:: ../runs/dfu_top_final.png
   :width: 40%

   The routed top with its five partitions, from the release 1.1 run, at
   0.4 um a pixel with the supply wiring left out. The pictures of the routed
   front end and bank lie beside it in the runs folder.

Partition outlines
------------------

Each partition outline is sized for 52% utilization at synthesis, counting
the synthesized cells and the macros against the whole outline, which is
the specification's starting utilization. The outlines stay at that figure,
and the top is shaped around them. The planned sizes assumed 0.15 um2 a
cell, and the first synthesis of each level replaced them (run
flow_first_synthesis). Placed utilization is that of the floorplan check on
the release 1.1 layouts.

=========  ==========  ===========  ==========  ================  =========  =========  ======
level      planned     synthesized  area at     outline (um)      synthesis  synthesis  placed
           cells       cells        synthesis                     (Liberty)  (LEF)
=========  ==========  ===========  ==========  ================  =========  =========  ======
dfu_bank   20,000      3,590        6,495 um2   94.554 x 132.3    51.9%      52.9%      55.2%
dfu_fe     22,000      28,885       7,349 um2   199.962 x 70.74   52.0%      52.4%      58.3%
dfu_top    11,000      10,348       1,812 um2   210.006 x 391.5
=========  ==========  ===========  ==========  ================  =========  =========  ======

The bank came out at a fifth of its planned cells, because nearly all its
logic is its 1,740 registers, most of them on the record path. Its 84 um
data SRAMs stand upright in one row, so the bank is at least 86.4 um tall.
In release 1.0 it kept that height and was 144.612 um wide. For the two
columns of the top it keeps about the same area at a width of 94.554 um
(1,751 sites), so that two banks and a gap of 10.854 um span the front
end's 199.962 um: 6,495 / 0.52 / 94.554 = 132.1 um, rounded up to 490 rows
(132.3 um). The front end with 48 tracker entries holds 30% more than
planned. It keeps the planned width and grows from 224 to 262 rows:
7,349 / 0.52 / 199.962 = 70.7 um.

The area at synthesis counts the macros at their Liberty areas, 5,869 um2
in a bank and 2,867 um2 in the front end. Their LEF outlines are about 2%
larger, 5,993 um2 in a bank (4 x 16.72 x 84 + 8.93 x 42) and 2,926 um2 in
the front end (16.72 x 42 + 8.36 x 42 + 8 x 8.36 x 28). Against the
outlines the bank starts at 52.9% and the front end at 52.4%. The outlines
were kept, because the target check reads the Liberty count and accepts a
point either way.

Outline
-------

The top's limits ask for a die of at most 85,000 um2 with partitions of one
width and channels of 12 um at most. Release 1.0 missed it with one column
of five partitions, 102,743 um2 at 2.33 to 1. Two arrangements were built
for it.

The first kept one column and made each bank as wide as the front end, so
199.962 x 62.5 um at 52%. Its 84 um data SRAMs then fit only turned on their
side, in two rows facing a logic band. That bank held its supply through the
clock tree (stacked vias join the turned SRAMs' M4 rails to the M6 straps),
but its SRAM pins could not be routed. A fakeram pin is a 24 nm square of M4
on the pin edge under an M4 obstruction that covers the macro, and the kit's
M4 takes only rectangles in its own direction on its tracks. Upright, a track
runs straight into each pin. Turned, the pin edge runs along M4, so every via
onto a pin overhangs the obstruction and the SRAM's rails, and an M4 stub out
of the macro breaks the direction rule. Three placements of the pins (on M5
tracks, on M4 tracks, with stubs) left 1,068 pins without access, 2,699
router violations and 2,215 router violations (run record "Outline at the
starting utilization").

That record also set aside banks two by two, on the assumption that a bank
keeps its 144.6 x 86.4 um shape, which gives a square die. The assumption
was wrong: a bank can take any shape that holds its four data SRAMs upright
in one row, as long as it is at least 86.4 um tall. The statement there that
no outline with upright SRAMs is both about 2 to 1 and under 85,000 um2
covered only single columns.

The second arrangement, built now, is a bank of 94.554 x 132.3 um (1,751
sites by 490 rows, 12,509 um2, the same area as before) with its data SRAMs
upright in one row along its south edge, and two columns of two such banks
under the front end:

=========================  =========  ==================
region                     height     y range (um)
=========================  =========  ==================
north strip                5.4        386.10 to 391.50
``u_fe``                   70.74      315.36 to 386.10
channel                    11.88      303.48 to 315.36
``u_bank0``, ``u_bank1``   132.3      171.18 to 303.48
channel                    11.88      159.30 to 171.18
``u_bank2``, ``u_bank3``   132.3      27.00 to 159.30
south strip                27.0       0 to 27.00
=========================  =========  ==================

That is 1,450 rows, 391.5 um, against a width of 210.006 um: 82,217 um2 at
1.86 to 1. Each bank row (two banks and the gap) spans exactly the front
end's 199.962 um, so every row of partitions has one width, and both
channels are 11.88 um, within the 12 um limit. They were planned at
10.8 um and grew by four rows each when global routing overflowed there
(section `Crossings`_). The record of these runs is "Outline in two bank
columns".

Top
---

North to south the top holds the north strip, the front end, a channel, the
first bank row, a channel, the second bank row and the south strip, as the
table above gives. The front end stands at x = 2.052 um and is 199.962 um
wide, leaving a 6 um strip on its east side for APB and scan wiring and
2 um margins. The west bank column stands flush with the front end's west
side (x = 2.052 um) and the east one flush with its east side
(x = 107.460 um), so a gap of 10.854 um lies between them, centred at
x = 102.03 um. Rows of the top stop 1.08 um beside and 0.54 um above and
below each partition.

===========  ========  =========  ===========
bank         column    row        orientation
===========  ========  =========  ===========
``u_bank0``  west      first      R0
``u_bank1``  east      first      MY
``u_bank2``  west      second     R0
``u_bank3``  east      second     MY
===========  ========  =========  ===========

The east column is mirrored. A bank has its clock pin in the middle of its
north edge, and its requests, short response fields, scan pins and record
bits 511:256 toward its east end. Mirrored, the east banks turn that end to
the gap as well, so that both columns present the same pins to the gap, the
clock pins lie 50 um either side of it, and the fill bus reaches both
columns at the same distance from the middle of the south strip. The bank
index follows the reading order, which the request station's bank select
and the reset distribution use unchanged.

No top cell stands beside a bank, in the margins west and east of the
columns or in the gap between them. A cell there would have its wires cross
a bank sideways, and over the banks the top has only M7, which runs north
and south. Hard blockages with no rows under them cover those areas. With
rows in the gap, placement filled it with about 4,300 repeaters and station
registers, and global routing overflowed its vertical tracks by 36,000 (run
record "Outline in two bank columns"). The channels and strips run the full
width of the die, and every repeater and the clock spine stand there.

The top's registers are spread over their regions before global placement
and held there while the gates are placed around them: the L2 request
queue, the fill buffer and register, credits and reset in the south strip,
the APB registers, counters and the core's configuration copy in its east
50 um, and both stations in the channel under the front end.

Crossings
~~~~~~~~~

Every bank drives all 512 record bits and the short response fields, so
every bit of the response OR has inputs in both columns, and one wire a bit
must cross the middle of the die on a horizontal layer, in a channel or a
strip. Over the partitions the top has only M7. An 11.88 um channel holds
330 M2, 248 M4 and 186 M6 tracks across its height, of which the M6 straps
take about 22, and the global router keeps 30% of M2 and 10% of M4 and M6
back for pin access. The whole response bus and the request wires do not
fit in one channel, so the crossing is split:

* Record bits 255:0 and the nine short fields join the two banks of each
  column under the front end (the second row's wire runs north over the
  first row's bank on M7), and the two column results meet there. Their
  bank pins stand at the bank's east end, so in both columns they face the
  gap, and their front-end pins stand over the gap (x = 77.9 to 126.3 um).
* Record bits 511:256 join the two banks of the west column in the middle
  channel, with ``u_bank0`` brought down to it over itself on M7, cross the
  gap there, join ``u_bank3``, and run north over ``u_bank1`` on M7 to meet
  it under the front end. Their front-end pins stand over the east column
  (x = 142.7 to 199.3 um), and in the mirrored east column their bank pins
  stand in the mirror image of those (x = 160.6 to 185.1 um).

Synthesis ORs the four banks' bits in one four-input gate a bit. The flow
replaces each by three two-input gates in that order and holds each gate
that takes a bank pin in its channel at that pin's x, and each response
station register under its front-end pin. The fill bus and the request
fields that every bank shares are nets with a pin on each of the four
banks. Left as one net, their trees joined the columns in the middle
channel, and global routing overflowed there by about 9,500 tracks. Each
such net gets one buffer a column, held in the south strip for the fill bus
and under the front end for requests, so that it crosses the gap there and
runs over the banks straight to their pins.

A bank pin whose first gate stands in the other channel (the second row's
bits 255:0 and fields, ``u_bank0``'s bits 511:256) drives about 150 um of M7
over a bank, where no repeater can stand. Each such bit gets a BUFx6f
repeater beside its bank pin, and the column buffers and these repeaters
keep at least BUFx12f and BUFx6f through the ECO, which repairs slew with
30% of the limit in hand, since sign-off's extraction reads these wires
slower than the flow's estimates.

The plan counted one wire a bit at the gap: 265 response and 56 request
wires under the front end, 256 response wires in the middle channel and 512
fill wires in the south strip. ``checks/m7_tracks.py`` counts the routed
top (``make m7-tracks``, release 1.1 run). The first table gives the M7
wires over the middle of each bank by bus, against the bank's 1,477 M7
tracks less those under the M7 straps. The second gives, for each strip and
channel, the wires on M2, M4 and M6 that cross the vertical line through the
middle of the gap, by bus, and the share of its tracks that they take. The
check fails a layout in which any share passes 90%.

.. include:: m7_tracks.inc

The routed top of release 1.1 follows the plan. Under the front end 273
response and 59 request wires cross the gap, in the middle channel 255
response wires and 37 fill wires, and in the south strip 575 fill wires,
at 66%, 59% and 56% of the M4 and M6 tracks. A few nets cross more than
once, and the count takes each crossing. Over each bank M7 is at most 43%
used.

Clock
~~~~~

The ``clk`` pin stands on the south edge under the gap. The tree builder
builds the top's tree from it, with the partitions' clock pins as sinks whose
own insertion comes from their timing views, and its buffers stand in the
south strip and the two channels, since no top cell stands beside a bank.
Each bank's clock pin lies about 45 um from the gap in its channel, and the
front end's under its request pins at x = 62.8 um. The top's clock gates are SLVT ICGx3 cells, so that the gated branches of
the fill buffer's 2,048 entry registers speed up from SS to FF as the SLVT
tree does (run record "Outline in two bank columns"). Each partition's
source latency is set from the routed trees (section Clock latency of the
budgets), and the flat insertion must stay at most 595 ps and the flat skew
at most 100 ps. The clock-tree note gives the figures.

The ``query_ready`` register is an SLVT scan flop at the middle of the north
edge, next to its port, where its clock branch is shortest. It takes no part
in the top's tree. Its branch leaves the ``clk`` pin and runs up the gap and
over the front end through three SLVT BUFx12f buffers, one beside the pin
and one in each channel, so the longest stretch is about 165 um of M7 over
the second bank row. The branch must reach the register in 120 to 170 ps.
Its output path is kept to the register, one inverter and an SLVT port
buffer. The port's output delay of 650 ps counts from the clock pin, which
leaves 350 ps for the branch and the output path.

Bank
----

The bank holds four ``fakeram_256x128`` (16.72 x 84 um) and one
``fakeram7_256x34`` (8.93 x 42 um). Every signal pin of a fakeram lies on
its west edge on M4. The data SRAMs stand upright in one row 1.08 um above
the south edge, as two facing pairs: in each pair the west macro is
mirrored (MY) and the east one is not (R0), and their pins face a channel
of 13.8 um between them. The two pairs stand back to back in the middle of
the bank and flush with its west and east edges. The SRAMs block M1 to M4
only, so the pin escape also uses M5 and M6 over the macros. The record is
split over the SRAMs in bit order (``g_data_ram[0]`` holds bits 127:0). Bits
255:0 take the east pair, whose record pins at the bank's east end the top
joins beside the gap, and bits 511:256 the west pair, so each channel holds
the fill and read data registers of its pair and no record bit crosses the
bank.

The band of 47.2 um north of the SRAM row holds the tag SRAM, the compare
logic and the response registers. The tag SRAM stands in the middle of the
band on the SRAM row, mirrored so that its pins face east toward the request
pins, and the response registers of each pair take the band on its side. A
strip of 3.9 um stays free of macros along the north edge. Rows stop
2.0 um from the sides and 1.0 um from the ends of every SRAM, so its pin
edge stays reachable. The bank's tree reaches its registers about 205 ps
below its clock pin, 35 ps more than the 86.4 um bank of release 1.0,
because its clock pin now lies up to 180 um from its farthest register.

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

Above and below each record column, where the data wires of both files
turn into the column, cells are held to half density during global
placement, over the column and 4 um to each side and 10.8 um deep. Without
that, global routing overflowed by a track at these ends.

Pins
----

Pins are placed after a first global placement, inside fixed regions of
their edge, on M5 on the north and south edges and on M4 on the east edge.
Each pin takes every second track.

==========  ==============================================  ====================================
level       edge                                            ports
==========  ==============================================  ====================================
dfu_top     north, within 1 um of the middle                ``query_ready``
dfu_top     north                                           ``query_valid``, ``query_data``, ``result_*``
dfu_top     south, within 4 um of the gap's middle          ``clk``, ``rst_n``
dfu_top     south                                           ``l2_*``
dfu_top     east, beside the south strip                    ``apb_*``, ``pclk``, ``preset_n``
dfu_top     east                                            ``scan_*``
dfu_fe      north, over the descriptor column and east      ``query_valid``, ``query_data``
dfu_fe      north, 101.5 um from its west edge              ``query_ready_next``
dfu_fe      north, over each register-file pair             ``result_data`` bits of that pair
dfu_fe      north, over the tracker                         ``result_data[543:512]``, ``result_valid``, ``result_ready``
dfu_fe      south, under each register-file pair            ``rsp_record`` bits of that pair
dfu_fe      south, 20 um west of the reorder buffer         ``req_*``, ``fetch_*``, ``filled_*``, other ``rsp_*``, ``clk``, ``rst_n``
dfu_fe      east                                            ``cfg_*``, ``evt_*``, ``scan_*``
dfu_bank    north, x = 1 to 55 um, in bit order             ``rsp_record[511:256]``, bit 511 westmost
dfu_bank    north, x = 55.3 to 56.8 um                      ``clk``
dfu_bank    north, x = 57.2 to 68 um                        ``req_*``, other ``rsp_*``, ``rst_n``
dfu_bank    north, x = 68.4 um to the east end, in bit      ``rsp_record[255:0]``, bit 0 eastmost
            order
dfu_bank    south, under each channel and 8 um beside       ``fill_data`` bits of that channel
dfu_bank    east, above the SRAM row                        ``scan_*``
==========  ==============================================  ====================================

All four banks share one abstract, so in each column their pins line up in
x, and the east column, mirrored, shows them in mirror image. A bank's 256
record pins of one half at every second M5 track take 24.6 um, which each
half of its north edge holds. The front end's query pins stay off the data
SRAM, whose top lies 1 um below the edge. Its request, fetch and completion
pins stand in the 20 um west of the reorder buffer, at x = 47.6 to 67.6 um
in the top, over the west bank column.

Every port that switches has a buffer of its own, placed in the rows
nearest its pin before global placement and held there. Spare groups keep
out of a strip along every edge with pins, as deep as the port buffers of
the level's densest pin group need (*Thiers-DFU descriptor fetch unit*,
section Spare cells). Where a pin stands beside a macro, its buffer stands in the
nearest rows: the bank's outer fill pins under the SRAMs, the front end's
east pins beside the register files and the top's east scan pins beside
the banks.

Power grid
----------

In a partition, M1 and M2 rails follow the rows at a 0.54 um pitch, M5
straps (0.12 um) run north and south every 5.4 um in the bank and every
2.7 um in the front end, and M6 straps (0.288 um) run east and west every
5.4 um. Most of a partition's drop lies in the single-cut via stacks from
the M2 rails up to the M5 straps, and the front end's register files draw
the most current a square um, so its M5 pitch is halved. The M6 straps are the partition's supply
pins. The SRAMs carry their rails on M4 across their whole area, and the M5
straps that pass over them connect to those rails.

The top repeats the rails and the M5 and M6 straps in its own rows. M7
straps (0.544 um every 10.8 um) run over the whole die and land on the
partitions' M6 pins, and an M8 and M9 mesh (1.6 um every 10.8 um) feeds
them. The M9 straps are the top's supply pins, where chip integration
joins its grid. At a 21.6 um pitch the front end's current, which enters
only where the M7 straps cross its M6 pins, dropped 6.6% on the way along
the M7 and M6 straps (run flow_top_routing). With the M7 to M9 straps at 10.8 um and the M9 straps
as pins, sign-off's static drop at the top read 1.60% (11.2 mV) in
release 1.0 with every partition's power, for 12% of the M7 tracks. In the
two-column top of release 1.1 it reads 1.68% (11.76 mV) with every partition's power (207.4 mW), and the
partitions' own drops are 0.28% (1.97 mV) in the bank and 0.61% (4.30 mV)
in the front end (release 1.1 run). We give
the M6 to M7 vias a cut pitch of 0.078 um and the M8 to M9 vias one of
0.114 um, because the default via arrays break the kit's cut spacing above
M6. The platform gives M8 and M9 no resistance, so the flow sets them to
8.4e-3 and 8.9e-3 kohm a micron of wire, the values of the kit's extraction
rules, before its timing runs. Sign-off's drop analysis does not take these
and reads the kit's own resistances.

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
dfu_fe      0, 1    all, cut in two halves      4,110 and 4,109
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
