Release 1.5.1
=============

Release 1.5.1 is revision 2 on release 1.5's layouts, as built. No layout
step ran: the bank, front end and top of release 1.4 and the revision's
changed top are those of the release build, and their routed DEFs kept
their sums through every run below (bank e8e5a053efaf, front end
ed14002475f4, top 63ef336c643f, revision 2's top 3032c927d6b6). What is new
is revision 2's hand-off written again from its own layout, the hand-off's
later checks on it, the integration guide's and the clock note's tables
from these runs, and the trace of sign-off's fourth added cell.

Every run used the view folder ``build/rev2_view``, which links release
1.4's partitions and the revision's top under the level names, with
``THREADS=4``. The view targets now pass ``-o`` for every stage file of
every level to their own make and to the makes that it starts (commit
0898a01), and after each run we compared the four DEF sums and the file
list of the level folders with their state before the first run. Only the
revision's top timing views changed, as intended.

Commands
--------

=====================================================  =========  ==========  ===========================================
run                                                    commit     ended       verdict
=====================================================  =========  ==========  ===========================================
``make rev2-partitions``                               0f6d213    17:03       pass, every target (49 s)
``make rev2-flat``                                     0f6d213    17:05       pass, every target (75 s)
``make rev2-handoff``                                  0f6d213    17:08       40 views, manifest of revision 2 on a clean
                                                                              tree; model check FAIL at the front end
                                                                              (open, as in releases 1.4 and 1.5)
``make rev2-handoff-sta``                              0f6d213    17:45       FAIL: three port sides of the top without
                                                                              a cause (37 minutes)
``make rev2-scan-shift-timed``                         0f6d213    17:56       SCAN SHIFT TIMED PASS at SS and FF, chains
                                                                              in delivered order, SCAN MASK PASS
``make rev2-scan-mask-rejects``                        0f6d213    17:56       refused as expected
``make rev2-frozen-cells``, ``-rejects``               0f6d213    17:56       FROZEN COUNT PASS in both sign-off runs;
                                                                              the added cell refused as expected
``make rev2-docs``                                     1e011c8    18:14       14 tables of the guide, the model check's
                                                                              three, 11 of the clock note, picture
``make rev2-doc-rejects``, ``make doc-rejects``        c002203    18:47       every case refused as expected
=====================================================  =========  ==========  ===========================================

``make doc-rejects`` ran on the release build with ``LAYOUTS_HELD=1`` and
the same ``-o`` list on its command line, since the base's targets take
none of their own. Two sessions ran outside the make targets to find the
OpenSTA cause: the path reports of ``dfu_top`` func SS in both timers
(the view's ``func_SS_flow_paths.rpt`` and ``func_SS_opensta_paths.rpt``),
and one OpenSTA session of release 1.4's top from its hand-off folder.

Release 1.5's hand-off
----------------------

The first run of ``rev2-handoff`` showed why the top's views needed
writing again. Before it, the revision's top folder held SS and FF models
byte for byte equal to release 1.4's top's, and its ``abstract.sum``
named the base top's DEF under the view's path:

.. code-block:: text

   ab4a331bb883...  build/rev2_view/dfu_top/final.odb
   63ef336c643f...  build/rev2_view/dfu_top/final.def

The logs in that folder tell how. In release 1.5's run the hand-off's
model check ran as a second make, which got none of the ``-o`` options of
the first. Its content sums named the view's paths, so it rebuilt the base
top from synthesis into the revision's folder (``synth.log`` 10:47,
``final.sum`` 10:50) and wrote the top's SS and FF models from that
rebuild (``abstract_ss.log`` 10:51). The hand-off ended at 10:52, and the
revision's own rule then made its layout again from the spare change
(``spare_eco.log`` 10:57), bit for bit as before. Release 1.5's hand-off
folder was emptied by the next view run, so its files cannot be checked
now, but its top models at SS and FF were those of the base top. The
rebuild's stage files are still in ``build/dfu_top_rev2``, which is why
the clock note shows the revision's top as older than the commit.

Written from the revision's layout, the top's SS model differs from the
base's (a diff of 72,652 lines), and its model check passes with the
largest arc 4.10 ps off at SS.

Hand-off and model check
------------------------

.. code-block:: text

   dfu_top func: PASS, 1063 ports at SS and FF, largest difference setup 0.0000 ps, hold 0.0000 ps
     worst port slack at SS: setup 41.10 ps (l2_fill_valid), hold 44.95 ps (apb_pwdata[0])
   dfu_fe    func  SS      5,624  -10.38        -0.45              FAIL
   dfu_top   func  SS      4,232  -4.10         -0.36              PASS
   build/rev2_view/handoff/manifest.json: 40 views of revision 2, dfu_bank, dfu_fe, dfu_top at 0f6d213 (clean tree)

The front end's ``filled_desc[52]`` is 10.38 ps off at SS, over the 10 ps
bound, as in releases 1.4 and 1.5 (``signoff/pending``, key
``model-check``). The guide's tables of the model check could not be
written from a failed run, so the generator now writes a failed level
that an open item names and marks its rows ``FAIL (open)``. A pending list
that names the bank alone is refused (``tests/cases/model_check_open_bank.txt``).

OpenSTA reading
---------------

``make rev2-handoff-sta`` put every difference of both partitions to a
cause, and left three port sides of the top without one in all eight
sessions of the top:

.. code-block:: text

   dfu_top func reference SS: FAIL, 1063 ports, 1311 port sides differ, 51 of 4522 registers without a rising edge
     unexplained: apb_paddr[2] hold: flow 105.2800, OpenSTA 109.6763 ps
     unexplained: apb_paddr[3] hold: flow 93.9969, OpenSTA 98.3925 ps
     unexplained: apb_paddr[5] hold: flow 119.9134, OpenSTA 121.5191 ps

Both timers take the same path, from ``apb_paddr[2]`` through its input
buffer, an inverter, two AND3, an AO21 and an AO32 into
``u_apb_regs.heap_base_low[0]``. Every arrival and slew agrees within
0.1 ps but the AO32's own delay:

.. code-block:: text

   flow:    21.215  198.254 -> 219.468 v _16188_/Y (AO32x1_ASAP7_75t_L)
   OpenSTA: 25.624  198.267 -> 223.891 v _16188_/Y (AO32x1_ASAP7_75t_L)

The gate has no two inputs on one net, so the comparison's tied-gate cause
does not apply. On a netlist of that cell alone, both timers give the same
``A1`` fall delay (26.98 ps, the fastest of its conditional arcs) and the
same under a constant on any other input, so the difference comes from
the routed context, which we did not pin down. OpenSTA on release 1.4's
top gives the same: ``apb_paddr[2]`` hold 101.97 ps against the flow's
97.58 ps (+4.39 ps). The difference is therefore older than revision 2.
The check is right to refuse it, and we left it as it is. The slack is
over 40 ps in both timers, so no path is at risk. It stands open
(``signoff/pending``, key ``handoff-sta``), and the guide keeps release
1.3's OpenSTA table and says why.

Scan
----

The timed shift passed at both corners on the revision's netlists, with
every SDF cell matched (1,649,900 entries at each corner, 592 s at SS and
588 s at FF). Its traced chains were compared line by line with the
hand-off's chain file:

.. code-block:: text

   shifted in delivered order: .../scan/timed/ss/order.txt
   shifted in delivered order: .../scan/timed/ff/order.txt
   mask: u_apb_regs.apb_prdata[3]$_DFFE_PP_, chain 7 position 12, from
     u_apb_regs.u_fill_error_sync.stage2_q$_DFF_P_ > spare_g19_nor2_2 > spare_g22_mux_1
   SCAN MASK PASS

``tests/scan/scan_mask.py`` follows the three flops outside the chains
through logic, and through each other, to every chain bit and port they
reach. They reach one register, ``apb_prdata[3]``, through the ``STATUS``
term of its D input, which is high only in the setup cycle of a read of
address 0x010. So a pattern must mask chain 7 bit 12 on unload when its
capture clocks ``pclk`` in a ``STATUS`` read, and the ``apb_prdata[3]``
port if it strobes outputs after that capture. Other patterns need no mask.
Release 1.5's guide asked for a mask of bit 3 after every ``STATUS`` read,
which is the same bit stated more loosely. A chain file with the flag in
that register's place is refused.

Sign-off's fourth added cell
----------------------------

Sign-off's frozen comparison of revision 2 counts 4 cells added and 3
removed, in the recorded run and in the ``--release`` run alike. Its own
place lists of both layouts (``frozen/start.txt`` and ``final.txt``) give
3 and 3, the renamed spare flops, with no master or place changed. The
figure disagrees with those lists. The count compares the netlists
instead, and takes as a cell only an instance whose netlist line connects
a pin. The tie-high spare that revision 2 uses for its AO22s connects none
in the base:

.. code-block:: text

   report.json    "cells_added": 4, "cells_removed": 3
   start.txt      inst  spare_g23_tiehi_1  TIEHIx1_ASAP7_75t_L  193.05 12.69 R0
   final.txt      inst  spare_g23_tiehi_1  TIEHIx1_ASAP7_75t_L  193.05 12.69 R0
   start.v        TIEHIx1_ASAP7_75t_L spare_g23_tiehi_1 ();
   final.v        TIEHIx1_ASAP7_75t_L spare_g23_tiehi_1 (.H(eco_one));

So the fourth cell is ``spare_g23_tiehi_1``, in both layouts at the same
place, counted as added because it gained its first pin. No cell was
added, and the change stays metal-only. ``make rev2-frozen-cells`` puts
every counted cell of both runs to its cause and fails on any other
(``checks/frozen_cells.py``). A final place list with an extra buffer is
refused (``tests/cases/frozen_cell_added.sed``).

Figures
-------

The generated tables of *Thiers-DFU integration* and *Thiers-DFU clock
tree* now name the runs above. Against the tables they replace:

================================  ===========================  ================================
figure                            release 1.3 (f3f351c)        revision 2 on release 1.5 (0f6d213)
================================  ===========================  ================================
top routed DEF                    6d2b0389360f                 3032c927d6b6
top worst port setup, SS          +46.32 ps                    +41.10 ps
model check, largest arc          -7.06 ps (front end), PASS   -10.38 ps (front end), FAIL, open
top's model, largest arc at SS    -6.29 ps                     -4.10 ps
flat spread, SS and FF            38.9 and 22.0 ps             38.9 and 39.8 ps
``query_ready`` branch, SS        133.7 ps                     128.4 ps
top hold buffers                  1,453 (3.36%)                1,328 (3.09%)
top standard cells                3,236.5 um2                  3,306.0 um2
================================  ===========================  ================================

The FF spread is larger because on release 1.4's layouts the banks'
registers come 19 to 27 ps before the front end's at FF. The clock
picture (``runs/dfu_top_clock.png``) is the revision's top, routed DEF
3032c927d6b6, drawn at commit 1e011c8.

Not run or not checked
----------------------

The OpenSTA table of the guide is release 1.3's, and the cause of the three
port sides above was not found. ``scan-shift-timed-rejects``,
``handoff-sta-rejects``, ``model-check-rejects`` and
``handoff-corner-rejects`` did not run on the view. Sign-off did not run
again, since the layouts did not change. ``doc/hold_buffers.inc`` and
``doc/clock_budgets.inc`` are still release 1.4's base top, and the
revision's budgets stand in ``build/rev2_view/clock_budgets.inc`` from
release 1.5's run. The mask was traced in the netlist, and no capture
pattern was simulated.
