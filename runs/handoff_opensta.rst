Delivered constraints in OpenSTA
================================

Until now the delivered SDC files had been read in the flow's timer alone,
and OpenSTA had been tried on two bank ports. This run read every file of
every level in OpenSTA 3.1.0 on every port, at SS and FF, one corner a
session, and compared each port's worst setup and hold slack with the
flow's timer's on the same file. The layouts are those of release 1.2
(routed DEF ``dfu_top`` ccf6599bc0c0, ``dfu_fe`` 2205738a20e6, ``dfu_bank``
1ec25d8c7384), and the scripts are those of commit d3c9f29. The 24
sessions (``make handoff-sta THREADS=4``) took 39 minutes, 4 to 5 minutes
each for the front end. ``make handoff-sta-paths`` then wrote the worst
path of each cause in both timers, and the lines below come from those
reports.

Causes
------

At an output counted from a reference register, OpenSTA takes that
register's late arrival as the capture edge of a setup check and its early
arrival for hold, with no common path credit. The flow's timer does the
opposite and credits the clock path that the launching register shares
with the reference. The bank's ``rsp_record[156]`` at SS, hold, capture
side:

::

   OpenSTA          25.398    0.477  402.001 ^ data_record[334]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.000  410.001   clock reconvergence pessimism
                                     130.619   slack (MET)
   flow's timer     29.539    0.658  439.809 ^ data_record[334]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            -10.952  436.857   clock reconvergence pessimism
                                     102.897   slack (MET)

The 27.7 ps between them is the register's early to late spread (37.8 ps)
less the spread at ``clkbuf_leaf_0_clk/Y``, the last pin it shares with
the launching register (10.9 ps). Inputs are read alike, because both
timers launch an input from the late arrival for setup and the early one
for hold without a credit.

The flow's timer adds delay to every arc of a gate that has two inputs on
one net. The top's ``apb_psel`` passes ``_16463_``, an ``AO32x1`` with
``A2`` and ``A3`` both on ``net2375``, at SS:

::

   OpenSTA          1.181   24.204   40.809 4404.042 ^ _16463_/Y (AO32x1_ASAP7_75t_L)
   flow's timer     1.181   24.680   50.675 4414.292 ^ _16463_/Y (AO32x1_ASAP7_75t_L)

Its delay report puts 9.4 ps of that on the tied inputs. Gates without
tied inputs on the same paths, such as ``AND2x2`` and ``AOI21x1``, get
nothing added. Smaller differences, under 0.9 ps a path,
sit at the ports' own nets: the bank's ``rsp_record[156]`` output buffer
(``output635``, 25 fF of port load) takes 67.674 ps in OpenSTA and
66.863 ps in the flow's timer.

In the scan mode ``scan_en`` holds the test enable of every clock gate
high. OpenSTA then passes only the falling edge of ``clk`` through the
gate, as ``report_arrival`` in a session of the bank's scan file shows at
its data gate::

   u_data_gate.u_icg/GCLK   (clk v) r ---:--- f 5322.08:5342.78

so 1,570 of the bank's 1,745 registers, 5,783 of the front end's 8,229
and 3,008 of the top's 4,468 have no rising edge there. Every ``clk``
reference register sits behind such a gate, so with the files that name
reference pins every port counted from one is untimed in OpenSTA. The
top's ``pclk`` reference keeps its edge. With the corner
files the ports that lead only to gated registers stay untimed, and the
top's ``l2_fill_tag[0]`` and ``[1]`` read 182 ps better, because their
worst path in the flow's timer ends at ``u_fill_buffer.desc_word[27]``,
behind a gate, and OpenSTA times only ``u_fill_buffer.filled_tag[0]``.

Fix
---

The hand-off now also holds one SDC file a mode and corner in which each
reference register's early and late arrival at that corner is written
into the budgets (*Thiers-DFU integration*, section Files for one corner).
In the flow's timer these files time the inputs exactly as the source
constraints (largest difference 0.001 ps) and the outputs worse by the
common-path credit they cannot carry, at most the reference register's
spread. In OpenSTA they remove the capture-edge cause.

=====================  ============================  ================================  ==============================
level, func, SS        outputs from a reference      tied gate inputs                  delay calculation
=====================  ============================  ================================  ==============================
bank, reference pins   1,044 sides, up to +27.72 ps  none                              119 sides, up to +0.17 ps
bank, corner file      none                          none                              64 sides, up to +0.87 ps
front end, ref. pins   1,330 sides, up to +26.80 ps  none                              40 sides, up to +0.59 ps
front end, corner      none                          none                              72 sides, up to +0.65 ps
top, reference pins    1,276 sides, up to +58.79 ps  16 sides, up to +10.40 ps         121 sides, up to +0.67 ps
top, corner file       none                          16 sides, up to +10.42 ps         183 sides, up to +0.60 ps
=====================  ============================  ================================  ==============================

A side is one port's setup or hold, and a positive figure means that
OpenSTA reads more slack.

Not fixed and not checked
-------------------------

The tied gate inputs and the scan mode's gated registers cannot be
mended in a delivered file: the first is how each timer computes a gate's
delay, and the second comes from the scan mode's own case analysis on
``scan_en``. The comparison's 1 ps allowance for delay calculation is a
rule of this project, not a figure either timer guarantees. TT was not
read, no timer other than these two was tried, and the top was read with
its partitions as models only.
