Each partition is closed on its own before the top is assembled, so its
constraints must describe the world outside its pins. We give each one the
clock delay that the top adds ahead of its clock pin, and a budget at every
pin that leaves the top enough of the cycle for its own share of the path.
The top's own port budgets are the specification's limits and are not
repeated here.

Clock latency
-------------

The plan gave each partition about 200 ps of its own insertion below its
clock pin, and had the top deliver every partition pin at 220 ps, so that
flops at every level would see the clock at about 420 ps at SS. The built
trees differ from that. The front end's tree drives ten SRAM clock pins
and 8,219 flops, many behind clock gates, and reaches its registers about
227 ps below its pin. The bank's tree has five macros and 1,740 flops. In
release 1.0 the bank was 86.4 um tall and its tree took about 170 ps; at
132.3 um it takes about 205 ps. The top balances the registers of every
partition with its own, counting each partition's insertion from its
timing view. In the two-column top the clock pin stands under the gap, the
second bank row is its nearest partition and the front end its farthest,
and the whole tree is about 65 ps shorter than the single column's.

The budgets are therefore set to what the routed trees show. The front
end's own insertion is budgeted at 230 ps and the bank's at 215 ps (its tree
took 205 ps, and 211 ps once its response outputs were sized for 25 fF). Each
partition's constraints set the source latency that the top delivers to
its pin (for the bank, the mean over its four placements), and set it only
once the tree is built. After the tree the port budgets count from the
registers' mean arrival, so the latency moves none of them. Before the
tree it would only move the ideal registers against the ports, and each
new top would then change the partition's layout, which changes its view
and the top again (run record "Clock budgets as built"). The bank's layout
and views came out identical at 250 and 223 ps. The front end's layout
does change with the value (its DEF differed between 205 and 182 ps), so it
was rebuilt at the new value. Which of its steps reads the value was not
traced.

The table below is written by ``checks/clock_budgets.py`` from the final
insertion reports of the three levels. ``make clock-budgets`` fails when an
own insertion exceeds its budget, when a view's source latency lies more
than 15 ps (half the top tree's 30 ps skew bound) from the mean delivery to
its instances, or when the registers of one instance lie more than 20 ps
from the mean over all partitions. The top's tree moved its deliveries by
up to 36 ps between builds on the same budgets, because its level follows
the buffering of the trunk to the front end's pin. In the two-column top
it delivered the front end's pin at 183.9 and 201.0 ps in two builds on the
same settings, and the banks' pins at means of 202.1 and 187.5 ps. The
front end's latency is the mean of those two, rounded to 5 ps (190 ps).
The repeaters of release 1.1 moved the banks' mean to 178.0 ps, and since
the bank's layout does not depend on the value, its latency became 180 ps. The figures carry no derate.

.. include:: clock_budgets.inc

In release 1.1 the own insertions and the latencies meet their budgets, and
the balance does not: the front end's registers lie 20.2 ps after the
partitions' mean, against 20 ps, and the second bank row's 13.7 ps before
it, so ``make clock-budgets`` fails. The flat skew stays within the
specification's 100 ps. The run record "Outline in two bank columns" gives
the builds and the attempt to close it.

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
