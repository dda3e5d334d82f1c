Clock balance
=============

Release 1.1 signed off at every level but missed the project's own clock
balance: the front end's registers stood 20.2 ps after the partitions'
mean, against 20 ps. These runs rebuilt the top's clock tree to the budgets
of section Clock latency of *Thiers-DFU descriptor fetch unit*. The RTL,
the outline and the partitions' layouts did not change. The bank's source
latency moved from 180 to 210 ps, and its DEF, LEF and Liberty views came
out identical. Figures are midpoints in ps from the ``clk`` pin, flat
(``make targets-flat``) unless named.

Cause
-----

The routed tree of release 1.1 (``runs/dfu_top_clock.png`` at that
commit, and the flow's own trace of the buffers) shows three things. The
trunk climbs to the channel under the front end, where one BUFx12f drives
three leaf buffers, one for each of the front end and the first bank row,
so the front end gets no earlier delivery for its deeper tree. The second
row's pins hang off the middle channel two levels lower, 18 ps earlier,
beside the root of the top's register tree. That register tree was
balanced to the views' insertion, which left the top's registers 15 ps
before the partitions in the flat run. The builder's skew bound did not
catch this, since the partitions' registers are not its sinks.

=============================  ==========  ==========
clock pin, release 1.1         SS          FF
=============================  ==========  ==========
``u_fe/clk``                   190.7       134.8
``u_bank0/clk``                190.1       134.4
``u_bank1/clk``                189.3       133.6
``u_bank2/clk``                172.1       113.1
``u_bank3/clk``                171.7       113.4
=============================  ==========  ==========

Runs
----

=====  ===============================================  =====================  ======================
run    change                                           groups' spread         result
                                                        SS / FF (max offset)
=====  ===============================================  =====================  ======================
1.1    release 1.1 (commit cf01123)                     32.1 / 46.7 (+29.4)    balance fails at FF
C1     balancing step after the tree: SLVT buffers      25.3 / 23.7 (+16.4)    met, top registers
       ahead of the bank pins' leaf buffers and of                             15 ps late at SS
       the register tree's root
C2     a buffer is kept whenever it brings a group      16.5 / 16.9 (+10.5)    met; released
       nearer; the ECO measures the groups again on
       extracted wires and takes a buffer off each
       group that lies a step late
C3     C2, and the top's scan chain grouped by clock    not reached            global route 3.52%
       gate at placement                                                       hold buffers; detailed
                                                                               route left 69
                                                                               violations: dropped
C4     C2, and the scan chain stitched again by clock   not reached            global route
       gate after placement                                                    congestion (GRT-0116):
                                                                               dropped
=====  ===============================================  =====================  ======================

In C1 the step read the placement estimate, from which the register leaves
were known to read 11 ps later than the routed pins. The routed tree then
came out another way: the long trunk north read 17 ps faster once routed
and the short branch to the second row 3 ps faster, so the first row and
the front end landed early and the top's registers late. The balance was
met, but with the top's registers 15.0 ps above the mean at SS and 16.4 ps
at FF. C2 keeps the step and trims it on the routed layout, where the ECO
measured every group on extracted wires and took one BUFx4f (15.1 ps at
SS) off the second row's pins and off the register tree:

.. code-block:: text

   eco: common lateness against the targets -5.3 ps at SS, balance buffer 15.1 ps
   u_bank2/clk                      target 210.0  SS 222.0 -> 206.9 (counted)  buffers off 1 on 0
   u_bank3/clk                      target 210.0  SS 222.9 -> 207.8 (counted)  buffers off 1 on 0
   registers below clkbuf_5_0_0_clk (4136)  target 405.0  SS 412.9 -> 397.8 (counted)  buffers off 1 on 0

==================  ===================  ===================  ===================
register means      release 1.1          C1                   C2
SS / FF             (cf01123)
==================  ===================  ===================  ===================
``u_fe``            398.9 / 278.8        389.8 / 271.4        390.0 / 271.5
``u_bank0``         387.3 / 253.6        394.2 / 256.0        394.4 / 256.1
``u_bank1``         386.5 / 252.8        393.2 / 255.0        392.8 / 254.6
``u_bank2``         368.8 / 232.1        403.8 / 255.8        405.0 / 256.4
``u_bank3``         368.4 / 232.4        404.5 / 256.9        406.5 / 258.2
top registers       366.8 / 246.6        415.1 / 278.7        400.2 / 269.1
flat spread         49.0 / 55.9          52.3 / 34.7          37.3 / 26.1
latest late (SS)    439.3                464.4                448.7
==================  ===================  ===================  ===================

C2's deliveries at SS are 181.9 ps to the front end's pin and 196.1 to
209.7 ps to the banks', within 15 ps of the views' 190 and 210 ps. Flat
timing of C2 read setup +42.6 ps at SS, hold +19.3 ps at SS and +6.9 ps at
FF, and the ``query_ready`` branch at 134.9 ps.

Hold buffers
------------

Balancing did not save hold padding. The top's own scan chain carries most
of it, and the balance does not touch that chain's skew. The table is
``make hold-buffers`` on the two layouts.

============================================  =============  =============
crossing                                      release 1.1    C2
============================================  =============  =============
L2 fill data into the fill buffer entries     776            834
banks into the response station               419            543
front end into the request station or banks   0              8
other port inputs                             203            64
scan links at the ports and partitions        7              7
scan links of the top's own chains            2,769          2,729
other                                         135            74
total, share of cell area                     4,309, 8.68%   4,259, 8.82%
============================================  =============  =============

The top's inputs into the front end (``query_data`` and the rest) lost
most of their padding, since the front end's registers no longer lie 32 ps
after the top's. The response hops from the banks gained it, because the
top's registers, which capture them, now lie later than the banks'. The
fill data into the entries gained a little, because the entries' gated
branches lie later against the port reference at FF as the whole tree
grew.

The scan links of the fill buffer and the request queue join entries
behind different clock gates. The chain is stitched by location, so
neighbouring flops often hang on different gated branches, whose skew at
FF (up to 42 ps with derates) each link must cover. C3 grouped the chain's
flops by clock gate when it is stitched at placement. Global routing then
reported 1,392 hold buffers (3.52%), but placement had pulled the entries
into new places, and detailed routing left 69 violations at the banks'
edges (32 shorts, 19 cut spacings on V6 at y = 26.9, 158.5, 171 and
302.7 um), so the ECO stopped at extraction (RCX-0577). C4 kept the
placement and stitched the chain again after it, which made the links
between groups long, and global routing overflowed at the first row's
south edge beside the gap (174% of capacity at x = 92 um). Both were
dropped. Lockup latches between gated groups, or grouping within bands,
were not tried.

Slew on the response repeaters
------------------------------

The first release run of C2 (commit 448ba44) signed off both partitions
and passed every own check, but sign-off failed the top on electrical:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst response_chain_261_east/B 0.3424 ns (at most 0.32),
        response_chain_194_east/B 0.3373 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst response_chain_261_east/B 0.3219 ns (at most 0.32)

Both pins are the far ends of response repeaters in the middle channel,
whose BUFx6f drives about 145 um of M7 over the east first-row bank to the
join gate under the front end. The flow's extraction had read them within
its 30% slew margin. The column buffers, on wires as long, had already
needed BUFx12f, so the ECO now keeps at least BUFx12f on the 772 response
repeaters too. Sign-off's electrical group then passed on the rebuilt top
(13 of 13 items), and the top's cell area grew from 3,310.8 to 3,400.4 um2.

Not checked
-----------

A branch of its own for the front end's pin (review case CB7) was not
tried. The balance is judged on midpoints, and the derated paths only by
the flat run and sign-off. The ECO counts a removed buffer at the step
measured on the others, and the routed result is read only afterwards, in
the final stage and the flat run.
