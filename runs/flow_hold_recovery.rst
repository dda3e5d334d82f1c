Hold recovery
=============

Release 1.2 signed off with 4,259 hold buffers on the top, 8.58% of its
cell area. These runs took the padding back at its causes, on the release
1.2 placement, with the RTL, the outline and the partitions' layouts
unchanged. The bank's source latency moved from 210 to 220 ps, and its
DEF, LEF and Liberty views came out identical. Figures are from the flow's
final timing for the layout stages, and from ``make targets-flat``, ``make
clock-budgets`` and ``make hold-buffers`` where the table says flat. The
derivation of each class's requirement is in section Hold budget of the
top of *Thiers-DFU descriptor fetch unit*.

Cause
-----

Reading the release 1.2 top at FF with extracted wires gave three causes,
one for each large class of ``make hold-buffers``.

The top's own scan chains were stitched by location at placement. Of the
4,137 links of chain 6, 2,968 joined flops of different leaf buffers, and
a link between two gated branches of the fill buffer or the request queue
has about 2 ps of own slack against the 14 ps margin:

.. code-block:: text

   249.52 ^ u_fill_buffer.g_entry[3].stored_low[29]$_DFF_P_/CLK
   280.41 v .../QN   292.43 v hold6800/Y (HB1xp67)   303.63 v hold8761/Y (HB1xp67)
   289.67 ^ u_fill_buffer.fill_data[278]$_DFF_P_/CLK
     8.00   clock uncertainty    -25.88   clock reconvergence pessimism
     6.75   library hold time    25.14    slack (MET)

The L2 fill data counts from the reference register, and the timer finds
no common clock path between that register and a capture register, so the
whole early-late spread of both clock paths (251.0 ps early against
286.1 ps late, midpoints 269.4 and 272.4 ps) must be padded. The tree adds
only 3 ps of it.

The banks' responses reach the station with about 10 ps of own slack. In
the flat run of H2 the banks' registers came 17 ps before the top's at FF
(255.7 to 258.3 against 274.8 ps), though they were balanced at SS,
because the banks' own trees speed up more from SS to FF than the top's
SLVT tree.

Runs
----

=====  ===========================================  ===========================  ========================
run    change                                       hold buffers (share)         result
=====  ===========================================  ===========================  ========================
H0     release 1.2 rebuilt at c9bf1da               4,259 (8.58%)                layout identical to
                                                                                 release 1.2
H1     the top's chains stitched again after the    1,685 (4.13%)                the ECO's routing moved
       tree, in tree order                                                       the front end's and
                                                                                 first row's pins 9 to
                                                                                 15 ps early
H2     H1, with a second ECO pass that balances     1,711 (4.13%)                met, flat setup
       and repairs hold again, and no group aimed                                +44.0 ps (commit
       earlier than its target                                                   0ec1b61)
H3     H2, with a 15 ps lead on the response        not reached                  the tree came out 37 ps
       station's registers given to the tree                                     later (front end 227
       builder                                                                   against 190 ps), dropped
                                                                                 at the clock stage
H4     H2, with the banks' pins at 220 ps           1,475 (3.38%)                met, flat setup
                                                                                 +32.3 ps on one fill
                                                                                 path (commit 40be0ef)
H5     H4, with hold repair keeping 45 ps of        1,453 (3.36%)                met, flat setup
       setup in hand                                                             +43.0 ps; released
                                                                                 (commit 83a0cc9)
=====  ===========================================  ===========================  ========================

In H1 the tree order cut the chain's links between clock nets from 2,968
to 151 and its scan-link buffers from 2,729 to 103. The ECO then routed
about 4,400 nets again, and the coupling on the trunk north changed by
8 fF, so the front end's pin and the first bank row's came 9 to 15 ps
earlier than the ECO had measured (front end 174.7 ps, banks 0 and 1 at
190 ps at SS). That would have failed the delivery check of ``make
clock-budgets``, which allows 15 ps. H2 runs the ECO again on its own
result: the second pass added one buffer ahead of the front end's pin, and
the pins ended at 189.9 to 210.7 ps. The balancing step also no longer
aims a group earlier than its target when the latest group is early.

H3 asked the tree builder for the lead as it is asked for the SRAMs' lead
in the partitions. The builder met it by making the rest of the tree later,
and the balancing step then had to bring every partition pin to that,
about 35 ps past the partitions' views:

.. code-block:: text

   cts: common lateness against the targets +37.1 ps at SS
   u_fe/clk        target 190.0  SS 227.1 -> 227.1
   u_bank0/clk     target 210.0  SS 227.7 -> 243.4
   registers below clkbuf_5_0_0_clk (3555)  target 405.0  SS 438.8 -> 454.4

H4 moved the banks' delivery instead, by one balance step. The station's
padding fell from 564 to 349 buffers, the groups stayed within 21.8 ps of
each other at SS and 11.6 ps at FF, and the front end stayed at -14.3 ps
from the groups' mean at SS, within the 20 ps allowed. The flat setup
slack fell to +32.3 ps on one path: the hold repair had put a
``HB4xp67`` ahead of ``l2_fill_data[172]``'s input net, which feeds
``u_fill_buffer.desc_word[44]`` as well as the four entries. H5 keeps
45 ps of setup in hand during hold repair, so the padding went behind the
fan-out, and the flat setup slack came back to +43.0 ps.

Before and after
----------------

Flat figures are those of ``make targets-flat`` and ``make
clock-budgets``. The release 1.2 column is that release's record, the H5
column the run on the main build at commit 83a0cc9. The release run of
release 1.3 gives the signed-off figures.

============================================  ==============  ==============
crossing (``make hold-buffers``)              release 1.2     H5
============================================  ==============  ==============
L2 fill data into the fill buffer entries     834             840
banks into the response station               543             349
front end into the request station or banks   8               3
other port inputs                             64              75
port outputs                                  0               0
scan links at the ports and partitions        7               6
scan links of the top's own chains            2,729           97
other                                         74              83
total                                         4,259           1,453
hold buffer area, share of cell area          291.9 um2,      108.8 um2,
                                              8.58%           3.36%
top standard cells, area (H0 for 1.2)         21,405,         18,851,
                                              3,400.4 um2     3,236.5 um2
============================================  ==============  ==============

============================================  ==============  ==============
flat figure                                   release 1.2     H5
============================================  ==============  ==============
setup, func, SS                               +43.4 ps        +43.0 ps
setup, scan, SS                               +656.7 ps       +620.4 ps
hold, SS and FF, both modes                   +19.3, +6.9 ps  +19.3, +6.9 ps
insertion, SS and FF                          450.8, 300.7    456.4, 302.2
register spread, SS and FF                    36.2, 26.6      38.9, 22.0
``query_ready`` branch                        134.2 ps        133.7 ps
clock budgets, groups' spread SS and FF       13.3, 17.4      21.2, 12.8
============================================  ==============  ==============

The flat hold minimum did not move: it lies inside the front end, which
was not rebuilt. The groups' spread at SS grew because the banks now stand
later than the top's registers at SS in order to stand level at FF.

What was not done
-----------------

Pads that the first repair sized are not taken back when a later step
moves a group. The fill data's padding stays, because no change of the tree
recovers the port reference's spread (section Hold budget of the top). The
scan-shift run of H5 and sign-off are those of the release run.
