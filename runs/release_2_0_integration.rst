Release 2.0 integration
=======================

Release 2.0 is the next base: revision 2 in the sources with its revision
straps (run record "Release 2.0 sources"), every port buffer at its pin and
the spare groups out of the pin strips (run record "Port buffers at their
pins"), and the L2 link counted from a virtual clock at the registers' mean
arrival (run record "Fill data hold"). Those three were each built on their
own. These runs put them together in one build, every level from synthesis,
with 8 threads, in the project's build folder. None of them is a release
run, and none was signed off with ``--record``.

Runs
----

==========  ======================================  ===============================================
run         commit and change                       result
==========  ======================================  ===============================================
trial 1     c8d42a5, sources and port buffers       every level routed; the bank's registers 40 ps
                                                    later at SS than in release 1.4 (8 tree levels
                                                    against 3), clock budgets failed
trial 2     4edf0a0, the bank's clock gates at      the bank 20 ps later than release 1.4 only;
            their registers                         the top's balance put ``u_bank0`` 66 ps before
                                                    the other banks, flat setup +6.6 ps
trial 3     the balance buffers at the pin they     partitions at their targets; the front end's
            drive                                   registers 29.4 ps before the groups' mean
trial 4     7651991, the front end delivered at     every target check passes (below)
            205 ps, the fill data's virtual clock
==========  ======================================  ===============================================

Trial 1: the bank's clock tree
------------------------------

With the port buffers held at their pins, timing-driven placement pulled
the bank's fill clock gate toward its enable logic at the north edge,
95 um from the 512 registers it clocks (placed at (60.8, 129.9) um, their
middle at (46.8, 34.3) um). The tree builder then ran the whole ungated
tree down to the gate, in eight levels against three, and every register
came later:

.. code-block:: text

   release 1.4  cts: SS registers 1740: mean 213.7 min 207.8 max 216.4
   trial 1      cts: SS registers 1740: mean 253.1 min 247.5 max 255.3
   trial 2      cts: SS registers 1740: mean 227.6 min 224.2 max 230.8

The bank now places each clock gate at the middle of its registers from
the first placement, before timing-driven placement
(``flow/dfu_bank/held_cells.tcl``). Without port buffers at the pins the
same placement gave 208.4 ps, so about 14 ps stay with the new placement.
Its own insertion at SS is 213.9 ps in trial 4, inside the 215 ps budget.

Trial 2: a balance buffer at a partition's origin
-------------------------------------------------

The ECO stage's first balance counted two buffers ahead of ``u_bank0/clk``
at 15.8 ps each, but measured the pin 126 ps later afterwards. The balance
put each buffer beside the instance whose pin it drives, and for a
partition that is its origin, up to 130 um from its clock pin. The second
balance took the two buffers off again, and the bank stayed 66 ps ahead of
the other three:

.. code-block:: text

   eco_first: u_bank0/clk  target 220.0  SS 181.9 -> 213.5 (counted)  buffers off 0 on 2
   eco:       u_bank0/clk  target 220.0  SS 307.7 -> 271.4 (counted)  buffers off 2 on 0
   final:     SS macro u_bank0/clk: 194.3 ps   u_bank1/clk: 262.5 ps

``flow/lib/clock_balance.tcl`` now places a balance buffer at the pin's own
shape. In trial 3 every partition came within 1 ps of its target after the
ECO stage.

Trial 3: the front end's delivery
---------------------------------

With its port buffers at their pins the front end's own tree came 16 ps
shorter, and at the 190 ps delivery its registers stood 29.4 ps before the
mean of the six groups at SS, against the 20 ps balance. The front end is
now delivered at 205 ps (its constraints' source latency and the top's
balance target).

Trial 4
-------

=============================================  ==============  ==============
figure                                         release 1.4     trial 4
=============================================  ==============  ==============
flat setup, func and scan, SS (ps)             +55.2, +628.6   +36.6, +543.2
flat hold, SS and FF (ps)                      +20.5, +6.2     +18.7, +7.1
insertion, SS and FF (ps)                      448.2, 299.2    464.2, 297.8
flat register spread, SS and FF (ps)           38.9, 39.8      44.8, 23.6
``query_ready`` branch (ps)                    128.4           128.3
clock budgets                                  met             met
bank's own insertion at SS (ps, budget 215)    193.5           213.9
top hold buffers                               1,328, 3.09%    924, 1.89%
L2 fill data's hold buffers                    888             657
bank and front end hold buffers                5.86%, 3.02%    6.21%, 2.97%
SLVT, unit                                     2.25%           2.24%
scan shift                                     8 chains        8 chains, 4,650 cycles
revision straps                                none            pass
=============================================  ==============  ==============

The partitions' flow timing in trial 4: bank setup +66.7 ps and hold
+7.2 ps, front end setup +47.9 ps and hold +4.4 ps (``make
targets-partitions``). Both are lower in setup than in release 1.4
(+92.1 and +76.2 ps at sign-off), so sign-off's comparison with the
recorded release 1.4 figures will move by more than 20 ps until a release
run records new ones.

The fill data took 657 hold buffers against 491 when the virtual clock was
built on release 1.4's partitions, and against the 420 that the target
allows. The registers' mean moved with the new partitions, and the entries'
gated branches still arrive up to 14 ps apart at FF. The target stays open.

Sign-off of trial 4 and the scan stitch
---------------------------------------

Sign-off ran on trial 4's layouts without ``--record``. The bank passed
every check but the comparison with its recorded figures (setup
+67.3 ps against release 1.4's +92.1 ps, more than 20 ps apart), which a
release run with ``--record`` replaces. The top failed equivalence with its
synthesis and with the RTL, a clock crossing and the gate-level simulation,
all from one cause:

.. code-block:: text

   FAIL  equiv   2 of 4466 registers' next states differ from the synthesised netlist:
                 u_apb_regs.heap_snapshot[13], u_cfg_core.cfg_heap_base[13]
   FAIL  crossings  u_apb_regs.counter_copy[1] (pclk) to u_cfg_core.cfg_heap_base[13] (clk)
   FAIL  gatesim  final/test=core_reset: result record wrong

The buffer ``rebuffer1208``, which placement's repair put on the output of
``heap_snapshot[13]``, took its input from ``counter_copy[1]`` in the clock
tree stage. The tree stage stitches chain 7 again in the order of its
tree, and finds the chain's tail by walking back from ``scan_out[7]``
through buffers to the last flop. In trial 4 that walk passed through
``rebuffer1208``, which also feeds the heap base logic, so the stitch moved
the buffer, and that logic with it, to the new last flop. The walk now
stops at the first net that also feeds logic (``flow/lib/scan_order.tcl``).
The project's equivalence of the placed top, in CI, could not see it,
because the fault came after placement.

Trial 5 (commit cc638c1, the stitch fixed) rebuilt every level from the
tree. Its final netlist reaches every input pin of synthesis from the same
register as the synthesized netlist, and:

=============================================  ==============
figure                                         trial 5
=============================================  ==============
flat setup, func and scan, SS (ps)             +37.3, +543.5
flat hold, SS and FF (ps)                      +18.7, +7.1
insertion, SS and FF (ps)                      463.6, 298.0
flat register spread, SS and FF (ps)           45.3, 25.5
``query_ready`` branch (ps)                    131.0
clock budgets                                  met
top hold buffers, fill data                    936 (1.92%), 675
=============================================  ==============

Sign-off's equivalence and crossing groups on trial 5's top (``--only
equiv,crossings``) passed, where trial 4's had failed. The front end's
sign-off on trial 4 passed every check but the comparison with its
recorded release 1.4 figures (setup +52.1 ps against +76.2 ps), as the
bank's did. A whole sign-off of trial 5's top (without ``--record``, at commit
cc638c1) then passed 23 groups, equivalence with synthesis and the RTL,
crossings, gate simulation, slack, clocks, constraints, IR drop and LVS
among them, and failed one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 53 pins over; worst u_l2_req_queue.credits[3]$_DFF_P_/SE 0.4416 ns (at most 0.32)

The 53 pins are scan enable inputs behind one repair buffer
(``load_slew4001``), a slew that trial 4's top did not have. Its cause was
not traced. The DRC, mutant, goal and record groups had not finished when
this record was written.

.. image:: release_2_0_trial5_top.png
   :width: 320
   :alt: routed top of trial 5

What was not run
----------------

No release run was made, and no level was signed off with ``--record``.
The hand-off ran on trial 4's layouts with the scripts of commit 2af1c68
(``make handoff`` passed, the model check at every arc of every level with
the top within 1.45 ps; ``make handoff-sta`` left ``apb_paddr[2]`` hold at
SS without a cause, +3.0 ps), but not on trial 5's. The timed scan shift,
the front end's sign-off verdict and the documents' generated tables were
not made for either trial.
