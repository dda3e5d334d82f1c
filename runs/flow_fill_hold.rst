Fill data hold
==============

Release 1.4 signed off with 1,328 hold buffers on the top, 888 of them on
the L2 fill data into the fill buffer. These runs looked for the cause and
took the padding back there, on the release 1.4 partitions, with the RTL
unchanged. The top of release 1.4 rebuilt at commit 49dc80c with 6 threads
came out identical to the release (``final.def`` 63ef336c643f), so the
release figures are the baseline. Flat figures are those of ``make
targets-flat`` and ``make clock-budgets``, hold buffers those of ``make
hold-buffers``.

Cause
-----

Each ``l2_fill_data`` bit goes from its port buffer to eight entry
registers and, through a 4:1 mux, to the descriptor word. The link's
minimum delay of 0 ps counted from the reference register that
``at_mean_arrival`` picks, and the timer launches from that register's
early arrival and captures at the entry's late arrival with no common path
between them. At FF on the release layout, with the flow's extraction:

.. code-block:: text

   251.65   clock clk, network delay (propagated), the reference register early
   267.31 v input112/Y (BUFx2)   316.29 v hold4377/Y (HB4xp67), fanout 4
   286.21 ^ u_fill_buffer.g_entry[3].stored_high[158]$_DFF_P_/CLK (late)
     8.00   clock uncertainty     0.00   clock reconvergence pessimism
     4.98   library hold time    17.39   slack (MET)

The registers' mean is 269.9 ps, so 18.3 ps of the 34.6 ps between launch
and capture is the early derate of the reference's own clock path, and
16.3 ps lie between the mean and the capture's late arrival. The fill
buffer holds 2,646 of the top's 4,136 registers on ``clk`` (2,048 entry
registers, 512 in the fill register and 64 in the descriptor word), so the
mean and the reference register are the fill buffer's own. A tree that clocks the entries earlier drags the mean and
the reference with it, and the entries' hop into the fill register has
only 15 ps of hold slack, so the fill register has to move with them.

Runs
----

=============  =================================================  ===============  ===========================
run            change                                             fill data,       result
                                                                  total buffers
=============  =================================================  ===============  ===========================
release 1.4    the link counts from the reference register        888, 1,328       released
fill_hold_1    the fill buffer's ten clock gates moved 2 and 4    not routed       L2 data hold +3.5 ps at
               buffer levels up the built tree (the release                        FF, other ports up to
               tree, timed on placement estimates)                                 34 ps worse: dropped
fill_hold_2    the link counts from a virtual clock at the        610, 1,247       synthesis and placement
               registers' mean arrival in every session, each                      changed; response station
               corner in a mode of its own                                         349 to 407: dropped
fill_hold_3    as fill_hold_2, with the virtual clock only once   491, 900         flat and sign-off timing
               the tree is built (commit 19360f6)                                  met; one slew 6 ps over
=============  =================================================  ===============  ===========================

fill_hold_1 timed the release tree with the ten gates of the fill buffer
(eight entry halves, the descriptor word and the fill register) fed from a
net two and four buffer levels higher, so that the entry registers came 11 and
34 ps earlier at FF:

==============================  =======  ========  ========
figure at FF (SS)               release  2 levels  4 levels
==============================  =======  ========  ========
mean arrival of the registers   285.6    280.3     264.2
                                (416.3)  (403.6)   (381.1)
L2 data hold                    -36.7    -33.2     -33.2
                                (-43.5)  (-38.2)   (-36.4)
L2 control inputs hold          -34.6    -53.7     -68.5
query inputs hold               8.3      0.8       -21.5
outputs setup                   355.8    334.8     317.0
==============================  =======  ========  ========

The reference register stayed in the fill buffer and moved with it, so the
fill data gained 3.5 ps while every other port lost what the mean moved.
No tree recovers the gap while the fill buffer is most of the mean.

The budgets are given against the mean arrival, and sign-off restates a
reference register's budget against its midpoint, not its early arrival.
The L2 side's flops are not on our tree, so the early derate of the
reference's clock path moves nothing that launches on the link. A virtual
clock whose latency is the mean at the corner timed launches exactly at the
budget's point, with the capture's late derate kept. On the release clock
tree, before any padding, it moved the worst fill data hold from -36.7 to
-16.9 ps at FF and from -43.5 to -12.7 ps at SS. The mean differs by corner,
so the layout stages now time each corner in a mode of their own and read
the constraints again after each new estimate or extraction. On one clock
tree database the global route stage padded 1,238 buffers with the
reference register and 743 with the virtual clock.

fill_hold_2 created the virtual clock in every session. Synthesis then saw
the link against a clock without a tree estimate, built 10,361 cells
against 10,314, and the placement and tree that followed differed from the
release (the front end's pin at 194.1 ps before the balance, against
187.8). The response station's padding rose from 193 to 407, which has
nothing to do with the link, so the run measured a new placement as much as
the change. fill_hold_3 keeps the reference register before the tree, and
its synthesis, placement and balance came out as in the release. A second
run at the same commit gave the same ``final.def`` (e72c66e674d7).

The fill data's worst path at FF in fill_hold_3, one delay cell ahead of
the eight entries:

.. code-block:: text

   268.72   clock l2_clock, network delay (ideal)
   282.79 v input237/Y (BUFx2)   318.98 v hold5126/Y (HB2xp67), fanout 8
   287.62 ^ u_fill_buffer.g_entry[2].stored_high[3]$_DFF_P_/CLK (late)
     8.00   clock uncertainty     4.00   library hold time    20.18   slack (MET)

Before and after
----------------

============================================  ==============  ==============
crossing (``make hold-buffers``)              release 1.4     fill_hold_3
============================================  ==============  ==============
L2 fill data into the fill buffer entries     888             491
banks into the response station               193             204
front end into the request station or banks   1               1
other port inputs                             74              38
scan links at the ports and partitions        6               7
scan links of the top's own chains            93              88
other: u_fe into u_fill_buffer                69              71
other: l2_fill_* and u_fe into u_fill_buffer  4               0
total                                         1,328           900
hold buffer area, share of cell area          102.0 um2,      57.6 um2,
                                              3.09%           1.78%
============================================  ==============  ==============

============================================  ==============  ==============
figure                                        release 1.4     fill_hold_3
============================================  ==============  ==============
flat setup, func and scan, SS                 +55.2, +628.6   +61.8, +641.4
flat hold, SS and FF                          +20.5, +6.2     +20.5, +6.2
insertion, SS and FF                          448.2, 299.2    444.9, 298.5
register spread flat, SS and FF               38.9, 39.8      34.8, 38.2
``query_ready`` branch                        128.4           132.7
clock budgets, top from the groups' mean      +15.0, +15.1    +10.2, +13.5
sign-off setup and hold                       +49.9, +9.5     +53.1, +12.7
============================================  ==============  ==============

The flat hold minimum still lies inside the front end. The sign-off column
of fill_hold_3 is from ``signoff run --only timing`` on its layout, in
which slack, clocks, constraints, exceptions and the constraint file's own
checks passed.

What failed or was not checked
------------------------------

The fill data still take 491 buffers, over the aim of 420. After the
change each bit needs 32 ps or more ahead of its entries at FF. The
capture's late arrival lies 19 to 25 ps after the mean, its late derate
included, and the 8 ps uncertainty, 4 to 7 ps of hold time and the flow's
15 ps margin come on top, less 14 ps of port and port buffer. The entries' gated leaves lie 14 ps apart at
FF (280 to 294 ps late), so bits into the later entries take a second cell,
and the descriptor word takes 81 cells of its own behind its mux.

Sign-off's electrical check failed on one pin in fill_hold_3.
``response_chain_230_west/B`` reads 325.9 ps of slew at SS against 320 ps.
The router took that response wire from its repeater through the gap
between the bank columns (52 fF), where the release had placed a slew
buffer beside the repeater. The flow's extraction reads it at 265 ps, and a
larger repeater gains only 12 ps, so the cure lies in the wire's route.

``make handoff`` was not run. Its constraint writer now stops at the link's
latency, since a number for one corner has no form in the file that serves
both corners. The delivered files need the link per corner. Sign-off was
not run in full, and TT was not timed.
