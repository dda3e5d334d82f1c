Release 2.0
===========

Release 2.0 is commit 8d2d3aa. Its sources carry revision 2, the revision
straps, every flop in a chain and the crossing handshakes answered by a
side without reset (record "Release 2.0 sources" and the design review,
section Resets across the crossings). Every level was built by the flow
from an empty build folder in a clean clone of that commit, and ``make
signoff`` signed off the partitions side by side, then the top beside the
project's own checks, in the Makefile's own order. The release bars, the
hand-off, the OpenSTA reading, the timed shift and the documents' tables
ran after it on the same build.

The flow ran at ``THREADS=8``, as the working build at 341703c had, and
gave the same layouts bit for bit (``final.def`` sums e8c86356a42e,
f8b7a8fd6d73 and ecd9bf5c358f for the bank, the front end and the top).
Commit 8d2d3aa changes only the testbench against 341703c.

Commands
--------

======================================================  ==========  ==================================
run                                                     ended       verdict
======================================================  ==========  ==================================
``make signoff THREADS=8``, flow from an empty build,   07:04       every sign-off step passed
then sign-off and own checks (95 minutes)
``signoff run signoff/dfu_bank.toml --record``          in it       SIGNOFF PASS
``signoff run signoff/dfu_fe.toml --record``            in it       SIGNOFF PASS
``signoff run signoff/dfu_top.toml --record``           in it       SIGNOFF PASS
own checks, ``make spare-check`` among them             in it       all pass
``make release-signoff``, ``dfu_bank --release``        07:19       SIGNOFF PASS
``make release-signoff``, ``dfu_fe --release``          08:01       SIGNOFF PASS
``signoff run signoff/dfu_top.toml --release``          08:44       SIGNOFF PASS
``make handoff``                                        08:49       40 views and manifest, model check
                                                                    PASS at every level
``make handoff-sta``                                    09:22       FAIL on ``apb_paddr[2]`` hold of
                                                                    the top alone
``make scan-shift-timed``                               09:34       SCAN SHIFT TIMED PASS at SS and FF
``make clock-tree-note``, ``make model-check-figures``  09:34       tables written
``make integration-figures``                            09:34       refused: OpenSTA report older than
                                                                    its summary
the same without the OpenSTA table                      09:35       14 tables written
======================================================  ==========  ==================================

Sign-off
--------

=========  ============  ============  ===============  ==========  ===============  ==================
level      setup (ps)    hold (ps)     drop             power (mW)  mutants          coverage
=========  ============  ============  ===============  ==========  ===============  ==================
bank       +67.3         +5.1          0.33%, 2.30 mV   29.8        100%, 100%       100%, 100%
front end  +52.1         +4.0          0.61%, 4.30 mV   78.1        100%, 95%        98.6%, 98.4%
top        +50.0         +12.9         1.68%, 11.74 mV  207.1       96.7%, 95%       99.1%, 98.9%
=========  ============  ============  ===============  ==========  ===============  ==================

Setup is the worst of both modes at SS and hold the worst at FF, as
sign-off reads them, and each drop is the worse rail. The die stays at
82,217 um2. Against release 1.4 the bank's setup is 24.8 ps lower and the
front end's 24.1 ps, the same figures as in trial 4, both partitions
having taken the port buffers at their pins and the bank its clock gates at
their registers since. Their worst paths were not compared with release
1.4's. The top's slew check, which trial 5 failed on
53 scan enable pins, passes here at every corner, the worst pin at 298.1 ps
against 320 ps at SS (a functional register's data input).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
       slew/scan/SS pass 0 pins over; worst u_l2_req_queue.g_entry[0].stored[18]$_DFF_P_/D 0.2981 ns (at most 0.32)
   PASS  crossings
       qualified/u_apb_regs.heap_snapshot pass 234 crossings
       note structure only: Gray coding, pulse widths and the data's stability are left to the bench
   SIGNOFF PASS dfu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Sign-off's crossing group reads structure only. The data's stability across
each handshake is held by the project's own bench runs, whose handshake
check fails an acknowledge that falls while its request is high and data
that changes anywhere but at the acknowledge's rise.

Own checks
----------

From the same run (``runs/targets.csv``, runs ``targets_partitions`` and
``targets_flat``, and ``doc/clock_budgets.inc``, ``doc/hold_buffers.inc``).

========================================  =========================================
check                                     figure
========================================  =========================================
flat setup at SS                          +41.4 ps func, +559.6 ps scan
flat hold                                 +18.7 ps SS, +7.1 ps FF, both modes
insertion, flat                           463.9 ps SS, 306.1 ps FF (limit 595)
register spread, flat                     48.7 ps SS, 25.6 ps FF (limit 100)
``query_ready`` branch                    133.2 ps (120 to 170)
clock budgets                             met; largest offset from the groups' mean
                                          -13.1 ps (top, SS), +12.3 ps (``u_bank0``, SS)
hold buffers                              bank 6.21%, front end 2.97%, top 1.85% (939,
                                          482 of them on the fill data)
SLVT share                                unit 2.07%
spares                                    every level to the plan, reach 32.8, 27.1 and
                                          32.8 um
scan shift, reset check                   8 chains in 4,650 cycles; no unknown output
revision straps                           pass; every bit on its tie cell, a flip moves
                                          at least V1 and M2
========================================  =========================================

The fill data's hold buffers stay above the target of at most 420 (482,
against 657 and 675 in trials 4 and 5 and 491 on release 1.4's
partitions). The three attempts and what limits them are in record "Fill
data hold".

Hand-off
--------

``make handoff`` writes the 40 views with the chain file, the files for
each corner and the manifest. The manifest names commit 8d2d3aa as dirty,
because the run had by then rewritten the tables and pictures it generates
(``runs/targets.csv``, ``runs/signoff.csv``, ``doc/hold_buffers.inc``,
``doc/clock_budgets.inc`` and three pictures), and no other file. The model
check passes at every arc of every level, which closes the miss at the
front end's ``filled_desc[52]`` that releases 1.4 to 1.5.1 carried.

.. code-block:: text

   level     mode  corner  arcs   largest (ps)  largest mean (ps)  verdict
   dfu_bank  func  SS      4,372  -0.47         -0.38              PASS
   dfu_fe    func  SS      5,624  -0.51         -0.25              PASS
   dfu_top   func  SS      4,232  -1.41         -0.38              PASS
   dfu_top   func  FF      4,232  -1.53         -0.37              PASS
   every model agrees with its routed level

OpenSTA
-------

``make handoff-sta`` reads every delivered SDC in OpenSTA. The bank and the
front end pass in all sixteen sessions. The top fails in all eight on one
port side, the hold of ``apb_paddr[2]``, which no cause of the comparison
covers, as in releases 1.4 and 1.5.1.

.. code-block:: text

   dfu_top func corner SS: FAIL, 1063 ports, 69 port sides differ, 54 of 4526 registers without a rising edge
     unexplained: apb_paddr[2] hold: flow 104.2752, OpenSTA 108.6437 ps
   dfu_top func corner FF: FAIL, 1063 ports, 26 port sides differ, 54 of 4526 registers without a rising edge
     unexplained: apb_paddr[2] hold: flow 49.8337, OpenSTA 52.0034 ps

Both timers' worst hold path of that port, written by ``make
handoff-sta-paths`` on the working build at 341703c (the same layouts), ends
at ``u_apb_regs.heap_base_high[0]`` through the same five cells, with the
same slews and loads to a tenth of a ps. Counting each wire with the pin it
enters, every stage agrees within 0.05 ps, the clock path and the library
hold time included, but one, the A1 fall of ``AO32x1`` ``_16302_``: 28.37 ps in the flow's timer and
32.78 ps in OpenSTA, at 58.3 ps input slew and 0.705 fF. Read from the
kit's SS Liberty, the cell has three conditional A1 arcs and a default one,
whose falls there are 38.74, 36.72, 34.52 and 38.74 ps. OpenSTA's figure is
the fastest of them (A2 A3 !B1 !B2) with the 0.95 early derate. None gives
the flow's 28.37 ps, which would need an input slew near 31 ps on that arc.
The flow's timer is therefore the pessimistic one for this hold, by 4.4 ps
on a slack above 100 ps, but the cause is not found, and the item stays in
``signoff/pending``.


Clock pairs
-----------

A timing session of the release top at SS and FF, with the flow's
constraints one corner a mode, found no path between ``l2_clock`` and
``pclk`` in either direction, for setup or hold. The session reads
``final.odb`` and ``final.spef``, the constraints as the flow reads them
after the tree, and asks the timer for the worst paths from each clock to
the other. It is a reading, not a check of the build, and it ran on the
working build at 341703c, whose layouts are those of the release.

.. code-block:: text

   clocks: clk
   clocks: pclk
   clocks: l2_clock
   PROBE l2_clock -> pclk max: 0 paths
   PROBE l2_clock -> pclk min: 0 paths
   PROBE pclk -> l2_clock max: 0 paths
   PROBE pclk -> l2_clock min: 0 paths

Not run or not met
------------------

The fill data's hold buffers miss their target (above). ``make
handoff-sta`` fails on one port side of the top without a full cause
(above). The top's DRC deck ran on 176 of its 880 windows, as sign-off
draws them. The cause of trial 5's slew failure on the scan enable net was
not traced, because its layouts were not kept. The SRAM views are typical
only.
