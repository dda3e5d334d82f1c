Target checks on the routed partitions
======================================

``make targets-partitions`` ran the project's own target checks on the
routed bank and front end, each level alone with its own constraints. The
timer (OpenSTA) ran one session for each mode and corner, on the level's
routed netlist and extracted SPEF, the kit's LVT and SLVT Liberty of that
corner, the RVT buffers of the outside driver and the SRAM views. The
checks read copies under ``build/targets/inputs``, whose SHA-256 sums begin
as below. The run took 6 min 39 s on two threads, and its rows stand in
``runs/targets.csv`` under ``targets_partitions``.

==========  ================  ================
level       ``final.v``       ``final.spef``
==========  ================  ================
dfu_bank    aade327f545d      0a5eb6a3b8cb
dfu_fe      e306fa929cee      ea15c984e81d
==========  ================  ================

Results
-------

Slack and clock arrivals are in ps. Every TNS was 0 and every figure met
its limit.

=================================  ==============  ==============  ==========
figure                             ``dfu_bank``    ``dfu_fe``      limit
=================================  ==============  ==============  ==========
setup WNS, func, SS / FF           72.1 / 199.4    44.1 / 165.6    0
setup WNS, scan, SS                9,071.9         5,655.9         0
hold WNS, func, SS / FF            5.4 / 0.7       12.7 / 2.0      0
hold WNS, scan, SS / FF            23.3 / 6.0      12.7 / 2.0      0
latest clock pin, SS / FF          456.8 / 355.9   522.1 / 403.6   595
register spread, SS / FF           11.1 / 6.2      19.3 / 11.9     100
hold buffers, share of cell area   6.14%           3.61%           under 10%
SLVT cells                         0.04%           1.34%           28%
starting utilization               51.98%          52.56%          52% +- 1
=================================  ==============  ==============  ==========

Over the unit, with four banks, SLVT is 0.85% of 58,792 cells. In the top's
floorplan the widest channel between partitions is the 10.8 um one between
``u_fe`` and ``u_bank0``, and the channels between banks are 5.376 to
5.424 um, against 12 um.

The thinnest margin is bank hold at FF, on a fill input that reaches its
register through the input buffer alone:

.. code-block:: text

   Startpoint: fill_data[379] (input port clocked by clk)
   Endpoint: input_record[379]$_DFF_P_
        1   10.5   30.4   15.4  349.5 v input570/Y (BUFx2_ASAP7_75t_L)
                                  0.7   slack (MET)

That input has a minimum delay of 0 ps against the mean clock arrival. In
the flat run its data comes from the top's fill register, so the figure will
move there.

How the figures are formed
--------------------------

The clock figures come from the timer's early and late arrival of the
rising ``clk`` edge at every register and SRAM clock pin. The latest clock
pin is the worst late arrival, SRAM pins included. A partition's constraints
add the top's 220 ps ahead of its clock pin, so these figures rest on that
budget until the flat run replaces it. The spread counts registers only,
each midway between its early and late arrival, so that the 5% derates do
not read as skew. SRAM clock pins are left out of it because they lead the
registers on purpose.

Hold buffers are the cells that hold repair inserted. The layout tool names
each one ``hold`` followed by a number (``hold412``), and no other step or
RTL name has that form. Their area counts against every standard cell of
the level's routed netlist, with LEF sizes. Macros, taps and fillers are
left out. The SLVT share counts standard cells whose names end in ``_SL``.

Starting utilization is the synthesized cells and the macros against the
core, which is the whole die of a partition, with the areas that synthesis
counts (Liberty). The SRAMs' Liberty areas are about 2% under their LEF
outlines, and with the outlines both partitions read 52.97% and 52.98%. We
accept a level within one point of 52%, since the outline is redone from the
synthesized count. Channels are the gaps between facing partition outlines,
from the top's floorplan DEF and the partitions' LEF sizes.

Rejected inputs
---------------

``make targets-rejects`` holds each check to a bad input and passes only if
the check ends with status 1, a missed target. A check that can't run ends
with status 2, which fails that target too. The channel case moves
``u_bank3`` 14.6 um south, the utilization case narrows the bank's die to
130 um, the SLVT case swaps every LVT cell of the bank for its SLVT twin, the
hold case renames the bank's inverters from synthesis as hold repair would
name them, and the timing case clocks the bank at 850 ps.

==========================================  ===================================
input                                       figure reported
==========================================  ===================================
``targets_top_wide_channel.def``            widest channel 20.000 um
``targets_bank_small_die.def``              starting utilization 57.81%
``targets_bank_all_slvt.sed`` on the bank   SLVT 100%
``targets_bank_inverters_as_hold.sed``      hold buffers 11.65%
``targets_tight_clock``                     setup WNS -77.92 ps, TNS -99.71 ps
insertion limit of 400 ps                   latest clock pin 456.8 ps
register spread limit of 5 ps               spread 11.1 ps
==========================================  ===================================

A mismatched pair was also caught in use. The first copy of the front end
took a netlist from a final stage that was still running, with the SPEF of
the layout before it. Its session found 65,310 loaded drivers without
parasitics and a setup WNS of -574.58 ps, and the timing check stopped on the
first of these. The copy step now refuses a SPEF older than its netlist.

Flat timing of the top
----------------------

The top is not routed, so ``make targets-flat`` was not run. To try the
flat session, we wrote a netlist of the top from its clock-tree DEF and ran
one functional SS session with the partition copies above. It linked the
four banks and the front end, read each one's SPEF under its instance path,
and timed 19,315 core-clock registers in 3 min 8 s on two threads. The top's
own nets had no parasitics in that trial (32,935 loaded drivers), which the
timing check counts as a failure, so its slack and clock figures are not
results. A first trial on the placed top, whose clock net has no buffers,
had not finished reading the constraints after 15 minutes and was stopped.

Not checked
-----------

Flat timing, flat insertion and the spread across levels wait for the
routed top (``build/dfu_top/final.v`` and ``final.spef``). The top's own
hold buffer area and SLVT share come with it. The channel figure reads the
top's floorplan as it stood during this run.
