Each partition is closed on its own before the top is assembled, so its
constraints must describe the world outside its pins. We give each one the
clock delay that the top adds ahead of its clock pin, and a budget at every
pin that leaves the top enough of the cycle for its own share of the path.
The top's own port budgets are the specification's limits and are not
repeated here.

Clock latency
-------------

Every register of the design, the top's own and those inside the five
partition instances, is meant to see the clock at one common arrival. The
top's tree delivers a clock pin to each partition and drives the top's own
4,136 registers directly. Each partition then has a tree of its own below
its pin, built when it was closed alone, which the top sees through the
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of its timing
view. A partition's registers therefore see the top's delivery at its pin
plus its own insertion. The ``query_ready`` register takes no part in this
balance (section Clock tree of the specification).

Own insertion
~~~~~~~~~~~~~

The front end's tree drives ten SRAM clock pins and 8,219 flops, many
behind clock gates. The bank's tree has five macros and 1,740 flops. Each
partition is budgeted an own insertion at SS, checked on the partition
alone, of 230 ps for the front end and 215 ps for the bank. Alone, a
partition's clock port is driven by the outside BUFx2 of its constraints.
At the top a BUFx12f leaf buffer drives it with a much sharper edge, so the
same tree reads shorter there. The balance below uses the figures at the
top, which the flat run measures.

=========  ===================  ===========================
partition  own insertion, SS    own insertion, FF
           alone / at the top   alone / at the top
=========  ===================  ===========================
dfu_fe     226.2 / 208.2        151.7 / 144.0
dfu_bank   210.9 / 197.2        125.3 / 119.2
=========  ===================  ===========================

These are the release 1.1 layouts (runs ``targets_partitions`` and
``targets_flat``, commit cf01123), as midpoints between early and late
arrival, the measure used throughout this section. Note that the two trees
do not scale alike from SS to FF. The front end's is 11 ps deeper than the
bank's at SS and 25 ps deeper at FF. Its tree carries about 26 mm of clock
wire against the bank's 2.8 mm, and wire delay does not speed up at FF,
while the bank's short tree of LVT buffers speeds up more than the front
end's SLVT one. No delay that the top adds ahead of a pin can undo that
difference at both corners, since every delay of the top speeds up from SS
to FF by 0.6 to 1.0. We therefore place the banks between: about 10 ps
after the front end at SS and about 10 ps before it at FF.

Delivery and register targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end's pin is the farthest from the ``clk`` pin, about 320 um up
the gap, and it shares a branch with the first bank row's pins. We take its
delivery as it comes (190 ps at SS in release 1.1) and bring everything
else to the arrival that it sets. A branch of its own could deliver it
about 10 ps earlier and would move every other group by as much. That was
not tried.

==============  ================  ====================  ====================
clock pins      delivery at SS    registers at SS       registers at FF
                (source latency)  (target)              (release 1.3, flat)
==============  ================  ====================  ====================
``u_fe``        190               398                   275.5
``u_bank0..1``  220               417                   267.1 to 268.6
``u_bank2..3``  220               417                   262.7 to 263.6
top registers                     405                   269.2
==============  ================  ====================  ====================

Each partition's constraints set the delivery at SS as the source latency
of ``clk``. The front end keeps 190 ps, so its layout is not rebuilt. The
bank moved from 180 to 210 ps in release 1.2 and to 220 ps in release 1.3.
Its layout and views do not depend on the value (they came out identical at
180, 210, 220, 223 and 250 ps), because after the tree every port budget
counts from the registers' mean arrival and the latency moves none of them.
The FF column follows from SS and is not a target. The banks' own trees
speed up more from SS to FF than the top's SLVT tree. With their pins at
210 ps their registers came 17 ps before the top's at FF, which cost a
delay cell on most response bits into the station (section Hold budget of
the top). At 220 ps they stand 11 to 16 ps after the top's registers at
SS and 1 to 7 ps before them at FF (release 1.3).

Release 1.1 missed this for three reasons, found in its routed tree. The
builder puts the front end's pin and the first bank row's on one branch
with equal leaf buffers, so it gives the front end no earlier delivery for
its deeper tree. The second bank row hangs 18 ps earlier, beside the root
of the register tree, because the trunk north is long wire and the builder
does not wait for it. And the register tree itself was balanced to the
partitions' insertion as their views give it, which left the top's
registers 15 ps before the partitions' mean in the flat run.

The clock stage therefore ends with a balancing step. After the tree is
built, it estimates each group's arrival (each partition pin, and the mean
of each register subtree that holds only top registers), takes off the
11 ps by which placement estimates read the register leaves later than the
pins (release 1.1), and adds SLVT buffers ahead of every group that is
early. The buffers go ahead of the leaf buffer that drives a partition
pin, so that a BUFx12f still drives every pin, and ahead of the root of
the register tree. Nothing is made faster, so the latest group sets the
common arrival. The estimates of the routed trunk proved off by up to
14 ps between branches, so the ECO on the routed layout measures every
group again on extracted wires and takes off or adds one buffer for each
step (about 15 ps at SS) that a group lies from the common arrival. Hold
is repaired after each of the two steps. The top's hold repair sees the
partitions through their views, which were written without a driving cell
on ``clk`` and so give the insertion at the top.

The top's own port budgets count from the mean arrival of the top's own
registers, which sign-off's procedures resolve after the tree, the L2 link
as that mean's value at each corner and the other ports as the register
nearest it. They follow the registers, so the balancing step moves none of
them, but the top's interface is clocked about 35 ps later at SS than in
release 1.1. The
delivered constraints name that arrival (*Thiers-DFU integration*). Hold
between ``clk`` and ``pclk`` is not timed (every crossing is a synchronizer
or held data), so the APB side is not touched by the balance. The
``query_ready`` register stays on its own branch, and the flat run checks
its input from the top's reset copy and its scan link with the rest.

``make clock-budgets`` checks:

* each partition's own insertion against its budget (SS, alone),
* each delivery at SS within 15 ps of the source latency of the
  instance's view (there is one latency a partition, so FF is not checked),
* each group's register mean (five instances and the top) within 20 ps of
  the mean of the six groups, at SS and at FF, from the flat run.

The flat run reads the layouts with 5% derates and common-path pessimism
removal, as sign-off does. The derates are not part of the balance, which
compares midpoints. The tables below are those of release 2.0's release
run at commit 8d2d3aa.

.. include:: clock_budgets.inc

Port budgets count from the mean clock arrival at the partition's
registers, as the top's do, so the source latency moves no port budget. A
budget at a partition pin is simply the top's part of the path, added up
from the figures below.

Figures used
------------

These are read from the kit's LVT Liberty at SS, at the loads given.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Delay
   * - flop clock to output (DFFHQNx1, SDFHx1)
     - 50 ps
   * - flop setup
     - 25 ps
   * - port buffer, BUFx2 into 5 fF
     - 40 ps
   * - 100 um of M7 driven by a BUFx4 (14.7 fF and 1.25 kOhm)
     - 65 ps
   * - setup uncertainty
     - 30 ps

The 5 fF load that every partition output is given stands for the top's
first repeater, which is placed within about 20 um of the pin (3.5 fF of wire
and the buffer's input). The bank's response outputs are the exception. In
the two-column top a second-row bank's response pins, and the first row's
record bits 511:256, drive up to 150 um of M7 over a bank to the first gate,
since no top cell stands over a bank, so they are given 25 fF (22 fF of
wire at 0.147 fF/um and the gate). At 5 fF sign-off read 35 pins at the
ends of those wires over the 320 ps slew limit, up to 374 ps.

Boundary registers
------------------

Every partition port is registered inside the partition, except the front
end's ``query_ready_next`` and ``result_ready``. A hop between a partition
register and a top register has 1000 - 30 = 970 ps. We keep 370 ps inside the
partition, which covers its port buffer, up to 150 um of wire to the register
and the setup time, and give the top 600 ps. The input and output delay at
these pins is therefore 600 ps.

The top's longest such hops take well under that, with 5% derate included:

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Hop
     - Sum
     - Top share
   * - request station to ``u_bank3``, 280 um
     - 50 + 182 + 25, +5%
     - 270 ps
   * - ``u_bank3`` to the response station, 280 um, OR of four banks
     - 182 + 25 + 25, +5%
     - 245 ps
   * - ``u_fe`` ``fetch_`` and ``filled_`` to the south strip, 373 um
     - 50 + 242 + 25, +5%
     - 335 ps
   * - ``u_fe`` ``evt_`` and ``cfg_`` to the APB block, about 470 um
     - 50 + 305 + 25, +5%
     - 400 ps

The same 600 ps applies to ``rst_n`` at both partitions, which comes from the
top's distribution register, and to ``fill_data`` at the banks, which comes
from the fill register in the south strip.

Pins on the top's ports
-----------------------

The front end's query and result pins face the north ports across the 5.4 um
north strip. The top's part of these paths is the port buffer and a few
microns of wire, 45 ps in all, which is added to the top's budget.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15

   * - ``dfu_fe`` pin
     - Sum
     - Budget
   * - ``query_valid``, ``query_data`` in
     - 650 + 45, rounded up
     - 700 ps
   * - ``result_valid``, ``result_data`` out
     - 450 + 45, rounded up
     - 500 ps
   * - ``result_ready`` in
     - 450 + 45, rounded up
     - 500 ps

``result_ready`` is not registered at the boundary, so its 970 - 500 = 470 ps
inside the front end must cover the fanout to the output register's enables
as well as the setup time.

Ready path
----------

``query_ready_next`` is the D input of the top's ``query_ready`` register in
the north strip. That register sits on its own early branch, at most 170 ps
from the clock pin, so it captures earlier than the front end launches. We
budget for the branch to come in as early as 120 ps, which puts the capture
420 - 120 = 300 ps ahead of the front end's flops. Adding 10 ps of wire across
the strip and 25 ps of setup gives 335 ps, which we round to an output delay
of 350 ps. That leaves 970 - 350 = 620 ps for the front end's clock to output
and the few gates from its registered skid and init state. Note that the top's
clock tree must not deliver the ready register before 120 ps. In the built
trees the front end's flops see the clock at about 425 to 445 ps and the
branch reaches the register at about 165 ps at SS (Clock latency, and the
clock-tree note), so the capture leads by about 280 ps, inside the budget.

Scan ports
----------

In shift the top's scan ports have 4 ns each way on their own clock. A
partition's scan pins face the top's east ports across the 6 um east strip,
and the top's share is a port buffer and up to 50 um of wire, taken as
100 ps. The partitions' scan pins therefore have 4100 ps in the scan mode.

In the functional mode the chains are idle, but the scan ports are still
timed, so that no exception is needed and the stitched chains get the same
repair in both modes. They keep 40% of the period, as in shift: 400 ps at the
top's ``clk`` ports (4000 ps for chain 7 on ``pclk``) and 400 + 100 = 500 ps
at the partitions' pins. In the scan mode the functional ports keep their
functional budgets against the 10 ns clocks.

Hold side
---------

Every pin has a minimum delay of 0 ps. This assumes nothing of the
neighbour's clock to output, so hold at a boundary register is met inside the
partition alone. The short hops between ``u_bank0`` and the stations, which
cross between clock branches, are closed at the top.

Hold budget of the top
----------------------

Hold is repaired and checked at SS and at FF, and FF binds. The launch
clock's early arrival, plus the clock to output and the shortest path, must
come after the capture clock's late arrival plus the 8 ps hold uncertainty
and the capture register's hold time. Both clock paths carry the derates
below their common point, and common-path pessimism removal gives the rest
back. The flow pads every end whose slack is under 14 ps on global routes
(15 ps in the ECO), which covers the step to sign-off's extraction, so an
end is padded whenever its own slack falls short of that margin. The
figures below come from the release 1.2 layout rebuilt at commit c9bf1da,
read at FF with extracted wires (run record "Hold recovery").

=====================================================  ==========
figure at FF                                           ps
=====================================================  ==========
``SDFHx1`` clock to ``QN``, shortest                   31
``SDFHx1`` hold time at ``SI`` and ``D``               6 to 7
``HB1xp67`` and ``HB3xp67`` delay, light load          11 and 25
hold uncertainty                                       8
=====================================================  ==========

Each crossing class needs the following.

Scan links on one leaf buffer
   Both flops hang on one leaf net, so only about 2 ps of leaf wire lies
   below the common point. A direct link has 31 - 6.5 - 8 - 2, about
   14.5 ps of slack, right at the margin, so some of these links get one
   small delay cell. In release 1.2, 1,379 of the top's 4,463 scan links
   (both chains) were of this kind and carried 20 buffers.

Scan links between gated branches
   The common point lies above both clock gates. In the worst link read
   (``u_fill_buffer.g_entry[3].stored_low[29]`` into
   ``u_fill_buffer.fill_data[278]``) the capture branch arrives 289.7 ps
   late against the launch's 249.5 ps early, and 25.9 ps of that is common
   path, so 14.3 ps remain. The slack is then 31 - 14.3 - 8 - 6.8, about
   2 ps, and two ``HB1xp67`` pad it to the margin. The chains were stitched
   by location at placement, so 2,968 of the 4,137 links of chain 6 joined
   flops of different leaf buffers, and the top's own chains carried 2,729
   buffers. After the tree, each chain is now stitched again in the tree's
   order (section Scan of the specification). About 150 links can still
   join two branches. Siblings follow latest first, so most of them run
   from a later clock to an earlier one, but a link that leaves one subtree
   for the next need not, and every link is timed and padded after the ECO
   like any other. The ``query_ready`` register's branch is the earliest,
   so it comes last and drives ``scan_out[6]``. The budget for the top's
   own scan links is 300 buffers.

L2 fill data into the fill buffer
   The L2 link counts from a virtual clock, ``l2_clock``, whose latency is
   the mean arrival of the top's registers at the corner timed, with a
   minimum delay of 0 ps. Up to release 1.5 the link counted from a
   reference register, and the timer launched the data at that register's
   early arrival and found no common path to the entry that captures it.
   At FF in release 1.4 the reference read 251.7 ps early and the capture
   286.2 ps late, against a mean of 269.9 ps, and each bit needed about
   50 ps of delay with the margin (888 buffers). The L2 side's flops
   are not on our tree, so its derates do not move their launch, and the
   budget itself counts from the mean, as sign-off reads it. The virtual
   clock therefore launches at the mean and leaves the capture its late
   arrival. A bit then needs about 32 ps ahead of its entries at FF: the
   entries' late arrival of 19 to 25 ps after the mean, 8 ps of uncertainty,
   4 to 7 ps of hold time and the 15 ps margin, less 14 ps of port and port
   buffer. That is one delay cell for most bits, and 491 buffers with the
   descriptor word's own (run record "Fill data hold").

   A tree that clocks the entries earlier does not serve instead. The fill
   buffer holds 2,646 of the top's 4,136 registers, so the mean and the
   reference register follow the entries, while every other port's budget
   moves by as much. The entries' hop into the fill register has 15 ps of
   hold slack, so the fill register would have to lead with them too.

Banks into the response station
   A response bit reaches the bank pin at 286 to 292 ps early, and the
   station captures at about 287 ps late with 11 ps of common path, so the
   hop's own slack is about 10 ps, under the margin, and one ``HB3xp67``
   padded each bit (564 buffers). The flat run of the scan-ordered top
   shows the cause: the banks' own trees speed up more from SS to FF than
   the top's SLVT tree, so with their pins balanced to 210 ps at SS their
   registers came 17 ps before the top's at FF (255.7 to 258.3 against
   274.8 ps). The banks' pins are therefore delivered at 220 ps, one
   balance step later, which still keeps every group within 20 ps of the
   groups' mean at SS. The request station's hops into the banks lose as
   much hold, and they had 75 ps or more at FF.

The aim is at most 2,129 hold buffers on the top (4.3% of its cell area),
half of release 1.2's count, with at most 300 on its own scan links, while
the flat setup slack at SS stays at +30 ps or more and every other target
of release 1.2 holds.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 45 15 20 20

   * - Pins
     - Direction
     - func
     - scan
   * - ``dfu_fe`` ``query_valid``, ``query_data``
     - in
     - 700 ps
     - 700 ps
   * - ``dfu_fe`` ``query_ready_next``
     - out
     - 350 ps
     - 350 ps
   * - ``dfu_fe`` ``result_valid``, ``result_data``
     - out
     - 500 ps
     - 500 ps
   * - ``dfu_fe`` ``result_ready``
     - in
     - 500 ps
     - 500 ps
   * - ``dfu_fe`` ``req_``, ``fetch_valid``, ``fetch_line``, ``fetch_tag``, ``evt_``
     - out
     - 600 ps
     - 600 ps
   * - ``dfu_fe`` ``rsp_``, ``fetch_ready``, ``filled_``, ``cfg_``, ``rst_n``
     - in
     - 600 ps
     - 600 ps
   * - ``dfu_bank`` ``req_``, ``fill_data``, ``rst_n``
     - in
     - 600 ps
     - 600 ps
   * - ``dfu_bank`` ``rsp_``
     - out
     - 600 ps
     - 600 ps
   * - ``scan_in``, ``scan_out`` of both partitions
     - in, out
     - 500 ps
     - 4100 ps

Every budget has a minimum of 0 ps. The source latency on ``clk`` is given
in the table of the section Clock latency, the same in both modes.
