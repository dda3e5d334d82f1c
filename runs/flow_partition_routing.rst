Clock trees and routing of the partitions
==========================================

The bank and the front end were taken from their placements through the
clock tree, repair at SS and FF in one session, global routing with repair
on the routed wires, detailed routing, fillers and extraction, and their
views were written for the top (LEF, and Liberty at SS and at FF, each in a
session of its own). Timing below is the functional mode on the flow's own
extraction, with the constraints' 220 ps source latency, 5% derates and the
SRAMs' 10% derate. The SRAM timing views are typical only, so every figure
that involves an SRAM pin is an estimate.

Results
-------

=========================  ==============  ==============
figure                     ``dfu_bank``    ``dfu_fe``
=========================  ==============  ==============
setup WNS at SS            +128.0 ps       +34.4 ps
setup TNS at SS            0               0
hold WNS at SS             +10.5 ps        +7.9 ps
hold WNS at FF             +0.3 ps         +1.2 ps
insertion at SS (mean)     180 ps          248 ps
register spread SS / FF    13.6 / 9.0 ps   21.6 / 11.7 ps
SRAM pins, SS / FF         -31 to -35 /    -33 to -38 /
                           -19 to -20 ps   -17 to -23 ps
hold buffers               8.0% of area    4.1% of area
SLVT cells                 0.07%           2.9%
global route overflow      0               2 tracks on 2 edges
router violations          0               0
standard cells             4,616           35,726
=========================  ==============  ==============

Insertion is the mean clock arrival at the registers less the 220 ps source
latency. The SRAM rows give each SRAM clock pin's arrival against that mean.
The spread counts registers only. The tool's own skew report also counts the
clock gates, which sit about 140 ps up the tree by design, and reads 124 ps
for the bank for that reason. The bank ran from placement to its views in
about a minute on four threads, the front end in about six.

SRAM clock pins
---------------

The first bank tree took the SRAM clock pins off before it was built and
hung them afterwards on the net one level above the nearest leaf buffer.
Three 25 fF pins landed on one BUFx4 net:

.. code-block:: text

     8   89.2  300.6  110.4  437.2 ^ clkbuf_3_1__f_clk/Y (BUFx4_ASAP7_75t_L)
     4    8.1   34.8  142.9  580.1 ^ clkbuf_leaf_11_clk/Y (BUFx8_ASAP7_75t_L)
                             -156.5   slack (VIOLATED)

The registers under that net came 170 ps late and hold failed by 156 ps.
A buffer of its own for each SRAM, fed two levels above the leaves, kept the
slew but loaded the upper nets with long wires, and the SRAM pins landed
anywhere from 25 ps early to 27 ps late. The fix that stayed gives each SRAM
clock pin a latency of -45 ps before the tree is built, which the tree
builder turns into skew of the tree and then removes, so the pins are timed
propagated. The pins now come 31 to 38 ps ahead at SS and 17 to 23 ps at FF,
with the registers within 14 ps of each other.

Hold at the boundary
--------------------

Every partition input has a minimum delay of 0 ps from the mean clock
arrival. With the early derate on the reference register and the late one on
the capturing register, each input register needs about 35 ps of path at SS:

.. code-block:: text

                      397.2  397.2   clock network delay (propagated)
                      431.3  431.3   clock network delay (propagated)
                             -34.2   slack (VIOLATED)

With buffers alone the bank took 1,155 hold buffers (10.8% of its cell
area), reached the repair's buffer limit and still missed by 34 ps. The
kit's HB delay cells are now freed for hold repair only, which met hold with
8.9%. At global routing the repair then padded every end that met hold
narrowly (675 more cells, 13.4%), so hold repair now pads only the ends that
miss its margin (5 ps after the tree, 4 ps on routed wires). That left 7.6%
in the bank at a routed margin of 2 ps. Extraction then moved one bank scan
input and one front-end register file pin to -0.7 and -0.5 ps at FF, and
sign-off's extraction left one bank SRAM data pin 0.2 ps short, so both
levels now use 4 ps on routed wires (8.0% in the bank).

Sign-off timing
---------------

The sign-off timing groups ran on the routed bank (its final DEF and GDS in
place of the placed DEF that ``signoff/dfu_bank.toml`` names), in both modes
at SS and FF:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: req_op[0], req_valid
   figures: period_ns=1 setup_slack_ns=0.12689 hold_slack_ns=0.00032

The two inputs drive logic straight from their pins, because placement puts
no buffer on the ports. The front end was not run through sign-off.

Front-end insertion and congestion
----------------------------------

The front end's 128 clock gates add two tree levels below them, and its
first tree reached 335 ps, with a BUFx8 at the second level taking 67 ps.
BUFx12f and BUFx16f buffers with leaf clusters of 32 brought it to 248 ps,
which is still 48 ps over the 200 ps budget. Its registers then see about
470 ps at SS when the top delivers its pin at 220 ps, within the 595 ps limit.

With 13 um reorder buffer columns, global routing overflowed by one track on
14 edges along the register files' pin rows:

.. code-block:: text

   comment: capacity:21 usage:22 congestion:1
   bbox = (88.9200, 27.3600) - (89.4900, 27.9300) on Layer -

The columns are now 16.2 um, and M2 and M4 keep more of their tracks for
global routing. Two single-track overflows remained, at different places in
each run. They were routed through by the detailed router with no violation
left, but the rule of no overflow before detailed routing was not met there.

=====================================  ==============  ==============
front end                              before          after
=====================================  ==============  ==============
insertion at SS                        335 ps          248 ps
global route overflow                  14 edges        2 edges
setup WNS at SS, global route          +37.6 ps        +28.6 ps
=====================================  ==============  ==============

Not run
-------

The flow timed only the functional mode at these stages, and sign-off ran
only its timing groups, on the bank. The routed netlists were not checked for
equivalence. The kit ships no layout for the fakeram and fakeregfile macros,
so the GDS draws them from their LEF (pins and obstructions), and it holds no
metal fill because the platform has no fill rules. The global router warns
that VSS straps of the partition grid reach outside the die, which the
sign-off routing check may count.
