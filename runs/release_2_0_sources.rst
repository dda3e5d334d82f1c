Release 2.0 sources
===================

Release 1.5 carried revision 2 as a change on release 1.4's spares, with
its RTL, model and testbench kept as patches in ``eco/rev2``. For release
2.0 we applied those patches to the sources with ``patch -p1`` in their
order (``rtl.patch``, ``model.patch``, ``tb.patch``), unchanged, and moved
the ``fill_error`` run into ``design.json``. The ID's revision byte now
comes from strap cells, revision 2's three registers are ordinary scan
flops of the top, and the patch set, its sign-off configuration and its
targets are gone. The partitions' netlists came out of synthesis the same,
byte for byte, so their release 1.4 layouts stand.

The testbench changed only by revision 2's ``tb.patch`` (and the reference
model by ``model.patch``). Nothing was removed or loosened. The runner
``tb/run_bench.py`` gained simulation models of the two tie cells, beside
the clock gate's, and changes no test. Revision 2's nine mutants and its
two wrong designs moved from ``eco/rev2`` to ``tests/cases``, rebased on
the sources, with one more mutant that swaps every strap.

Straps
------

The first top synthesis kept both cells of every pair and left each strap
net on the read logic, with no constant folded through it:

.. code-block:: text

   TIELOx1_ASAP7_75t_L \u_apb_regs.u_revision.g_bit[0].u_low  (.L(_10418_));
   TIEHIx1_ASAP7_75t_L \u_apb_regs.u_revision.g_bit[0].u_high  (.H(_12469_));
   _10418_ reaches one load (_16294_ A); _12469_ none

The floorplan put the sixteen cells at (194.022, 1.62) um. The taps of
that region stand at x = 174.636 and 199.584 um, so the row was free.
``make place-dfu_top THREADS=4`` passed its constraint, floorplan and spare
checks, and ``make revision-straps`` passed on the placed and on the routed
DEF.

The first strap check listed M1 over every strap cell, because it took the
bottom layer of each ``VIA12`` line as a wire. The via's M1 pad (0.018 x
0.022 um) lies inside the pin's 0.018 um bar, so the check now counts a via
by its cut. On the routed DEF it then gives M2 and V1 over five cells, and
M2, M3, V1 and V2 over bits 2, 5 and 6.

A flip was tried with the spare-change stage on the routed database, with a
throw-away change that sets ``REVISION`` to 0x03 (not committed). With the
patch's layers left open, the stage routed bit 0's net again on M2 to M5. With
``patch_layers M2-M3`` it kept to them:

.. code-block:: text

   patch: revision bit 0 now on u_apb_regs.u_revision.g_bit\[0\].u_high
   patch: 0 spares used, 1 nets routed again
   [INFO DRT-9903] check_drc: 0 violations.
   M2: 1 nets  M3: 1 nets  V1: 1 nets  V2: 1 nets
   cells added 0, removed 0, moved 0, renamed 0

The strap check passed on that layout against the changed RTL, and refused
it against the unchanged one (``bit 0: strapped to the tie-high cell,
REVISION gives 0``). That throw-away change's bench passed 11 of 11 runs with
``ID`` 0x4446_5503 (``make eco-bench``).

``make equivalence-dfu_top`` proved the placed top equal to its RTL in 9 s,
with the partitions as five boxes and the straps on both sides. Its
refusal case, bit 1 on its tie-low cell, gave ``NOT-EQUIVALENT (exit 1)``.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.4 top, routed
     - Release 2.0 sources, placed top
   * - Top registers
     - 4,463
     - 4,466
   * - Chain 6 (``clk``)
     - 4,137
     - 4,138
   * - Chain 7 (``pclk``)
     - 326
     - 328
   * - Flops on chains, flat
     - 19,642
     - 19,645
   * - Spare flops outside the chains
     - 152
     - 152
   * - ``make scan-shift``
     - pass, 4,649 cycles
     - pass, 4,650 cycles

Chains 0 to 5 keep their lengths (4,110, 4,109 and four of 1,740). The
clock-tree stage stitched the top's chains again in tree order with the
same lengths. Release 1.5 left the three flops of revision 2 off the
chains, and the trace accepted them because their SE pins sat on a spare
tie. It now lets a flop stand outside only if it is named as a spare or in a spare
change's mapping report. On release 1.5's routed top it reports
``3 scan flops are on no chain`` without the mapping and passes with it,
and ``make scan-trace-rejects`` refuses a copy whose fill error flag is
taken off its chain with the neighbours joined, which the shift alone
passes.

Mutants
-------

Sign-off's draw on the new sources (``--only
lock,design,bench,coverage,mutants -j 4``) passed every group. Its
survivors are 11 (all), caught by the clock-gate rise check
(``make bench-clock-fault``, ``make bench-sim``), and 110 (control),
proved by ``make proof-mutant-110``. Mutant 104, the tag SRAM's enable
stuck at 1, was a survivor of revision 2's own draw. This draw sets it
aside by sign-off's rule for RAM pins, which gives no proof, so its proof
and rejection cases now run on the sources (``make proof-mutant-104``,
``make proof-mutant-104-rejects``). The front end's draw keeps survivor
102, proved by ``make proof-mutant-102``. The bank's draw has none. The
draw takes no mutant of revision 2's logic, and ``make
fill-error-mutants-sim`` catches all ten of ours.

Routing
-------

``make final-dfu_top THREADS=4`` stopped in the ECO stage. Detailed
routing ended with 47 violations at the edges of the bank rows (16 shorts
on M6, 9 on M7, 13 cut spacings on V6), none near the straps. Extraction then
refused the layout:

.. code-block:: text

   Violations left: 16 Short on M6, 13 Cut Spacing on V6, 9 Short on M7, 3 DeadEnd, ...
   [ERROR RCX-0577] 18 faults of the layout; no parasitics are kept.

Release 1.4's global route, routed again with the same script at
``THREADS=4``, came to 0 violations in its fifth iteration as the release
run did, so the router is not sensitive to the thread count here. The
changed placement is the cause. This top therefore has no final DEF,
netlist, timing or sign-off, and the strap layers above come from its
route stage.

Landing checks
--------------

``.ci/run`` passed from a clean clone at commit 49fc661 with an empty home
in 25 min 17 s, on a machine that also ran other work. The later commits
change documents only.

Not run or not passed
---------------------

- The top's ECO, final timing, GDS and whole sign-off (above). The
  partitions were not rebuilt, since their netlists did not change.
- ``make scan-shift`` on a routed top, the hand-off and its chain order
  file, and ``make scan-shift-timed``.
- ``make spare-change`` as a make target, which needs the top's final
  database. Its layout script ran by hand on the route stage's database.
