Spare cells
===========

Release 1.3 had no spare cells, so no later fix could be made in metal
alone. These runs put spare groups into every level as the specification
plans them (*Thiers-DFU descriptor fetch unit*, section Spare cells) and
closed every level again, with the RTL, outlines, constraints and the rest
of the flow as in release 1.3. The groups go in after the timing-driven
global placement, by ``flow/lib/spares.tcl``, and are legalised with the
repair that follows. ``make spare-check`` holds each layout to the plan.

Groups
------

From ``make spare-check`` on the routed layouts of the release 1.4 run
(commit 6c03ca7). The reach is the largest distance, along the axes, from
any register to the nearest unused spare of each kind, against 60 um.

==========  =========  ======  ======  ========================  ==========
level       registers  groups  spares  spare area (share)        reach (um)
==========  =========  ======  ======  ========================  ==========
bank        1,740      12      216     28.5 of 955.1 um2 (3.0%)  40.9
front end   8,219      37      666     87.9 of 5,987 um2 (1.5%)  26.4
top         4,463      27      486     64.2 of 3,306 um2 (1.9%)  28.4
==========  =========  ======  ======  ========================  ==========

With four banks the unit holds 112 groups and 2,016 spares. The check
refuses a spare whose output drives a net, a spare input off its tie net
and a level whose spares all stand in one corner
(``make spare-check-rejects``):

.. code-block:: text

   FAULT spare_g00_nor2_1/Y: output connected to spare_g00_tie0
   FAULT spare_g00_xor2_1/B: input not tied
   FAULT register rsp_record\[27\]$_SDFF_PP0_ is 222.9 um from the nearest buf spare (reach 60 um)

What failed on the way
----------------------

The first placement of the bank left every spare flop's clock pin open,
because the script tied only pins whose use is SIGNAL and the kit marks
``CLK`` as CLOCK. The DEF showed it before any routing, and every input
pin of either use is now tied. The first names (``spare_g00_aoi211``) read
as a cell of the kit, so the kind and index are now separate.

The floorplan check and the scan trace each failed on the first placed
levels, with 24, 74 and 54 scan flops on no chain and their ``SE`` off
``scan_en`` (case SR14 of the spare reading). Both now set spare flops
apart, the scan trace by their ``SE`` on a group's tie cell, so that a
spare that a change renames is still known.

The first release run, at commit 4b7649c, was stopped once the layouts
were built, because the own checks of the same layouts on a working build
failed in the clock-tree structure check: the 51 tied clock pins of the
top's unused spare flops (and those of the partitions) counted as pins off
the tree. The check now counts them apart, and the release run was started
again from an empty build at commit 6c03ca7.

The placed levels' setup reports list the spare flops as registers without
a clock (24, 74 and 54). The constraint check passed them unread, so it now
fails on any unclocked register pin but an unused spare flop's, and
``make check-constraints-rejects`` shows it refusing one (case SR17).

Before and after
----------------

Sign-off figures of release 1.3 and of the release 1.4 run, with the top's
hold buffers from ``make hold-buffers``.

==========================  ===============  ===============
figure                      release 1.3      release 1.4
==========================  ===============  ===============
bank setup, hold (ps)       +72.5, +7.0      +92.1, +4.9
front-end setup, hold (ps)  +58.8, +5.1      +76.2, +5.3
top setup, hold (ps)        +48.6, +11.5     +49.9, +9.5
bank cell area (um2)        934.6            955.1
front-end cell area (um2)   5,881.0          5,987.2
top cell area (um2)         3,236.5          3,306.0
top hold buffers            1,453 (3.36%)    1,328 (3.09%)
==========================  ===============  ===============

The spares add about 21, 106 and 70 um2 of cells to the three levels, and
the partitions' setup moved by more than the spares explain, since a new
placement rearranges the repair around them. The top's hold buffers fell
by 125, so the limit of release 1.3's 1,453 plus what the spares explain
holds without any allowance for them.
