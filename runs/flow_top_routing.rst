Top to GDS, partition fixes and the first sign-off runs
=======================================================

The top failed global routing in its last record because its logic stood
west of the bank column and every wire to a bank had to cross the column
sideways. This run moved the top's logic into the strips and channels,
fixed the partitions' port buffers, grid and congestion, and took all three
levels to GDS and through sign-off. Timing figures are the flow's own
extraction at SS and FF with the constraints' derates. The SRAM views are
typical only, so every figure that involves an SRAM pin is an estimate, and
the top's figures rest on the partitions' timing views.

Partitions
----------

Signoff's electrical check had failed ``port_buffers`` on the bank's
``req_op[0]`` and ``req_valid``. Every port that switches now gets a buffer
before timing-driven placement, and the electrical check passes at both
partitions. The rows now start one row inside the die, which removed the
712 warnings of VSS wires outside the die.

The front end's two single-track overflows moved from run to run. Three
causes were found in turn from the congestion reports: the ends of the
record columns, where both files' data wires turn into the column; the
tag SRAM's north-east corner, where the query pins over the data SRAM ran
east in the 1 um above the SRAMs; and nothing else once both were fixed.
The column ends are held to half density during global placement and the
query pins stand east of the data SRAM. Global routing of the front end now
ends with no overflow, before and after repair.

.. code-block:: text

   comment: capacity:20 usage:22 congestion:2
   bbox = (38.7600, 69.5400) - (39.3300, 70.1100)   srcs: query_data[0] query_data[11] ...

The front end's insertion stays above its 200 ps budget. Leading the 128
clock gates by 70 ps, so that the builder would tap them higher up, made
it worse (282 ps and 10.1% hold buffers), and was taken back. The tree is
two levels to the gates, the gate and two levels below it, and the
ungated registers (2,436) set the depth above the gates. The figure is 264
ps, and with the top's pin at 200 ps its registers see 464 ps at SS,
within the 595 ps limit.

Top
---

A hard keep-out now covers the space beside each bank, with its rows
removed, and the channels between the banks run the full width of the die.
The registers of the L2 request queue, fill buffer and reset are spread
over the south strip before global placement and held there, those of the
APB block over its east 50 um, and those of both stations over the channel
below the front end. Synthesis had ORed the four banks' responses in one
four-input gate a bit, so three response buses ran over bank 0. The flow
splits each such gate into a chain of two-input gates from bank 3 up to
bank 0 (521 bits), and the layout tool's logic rebuilding is off so that
the chain stays.

The layout tool's repair put 15,440 to 18,406 buffers on the global routes
of wires over the partitions against coupling, which no limit asks for,
and the routes overflowed by 137,000 tracks. That repair is off at the top.

===============================================  ============  ============
global route of the top                          before        after
===============================================  ============  ============
overflow, first route                            92,987        7
overflow after repair on routed wires            not reached   7
standard cells                                   26,031        21,546
===============================================  ============  ============

The 7 tracks are on 7 gcell edges of the channel between banks 3 and 2
(x 65 to 71 um), and every edge has free tracks. The detailed router
finished with no violation, but the rule of no overflow before detailed
routing is not met there.

``query_ready`` branch
----------------------

The ready register is an SLVT scan flop at the middle of the north edge,
next to its port, and takes no part in the tree. Its branch leaves the
``clk`` pin and runs up the middle of the die through five SLVT BUFx12f,
one beside the pin and one in each channel. Its output path is the
register, one inverter and the port buffer, with every other load behind
a buffer of its own. BUFx24 buffers were slower into the 15 fF of one
stretch (216 ps), and the wide-wire rule that the branch asks for is
tapered by the router along its whole length.

========================================  ============  ============
``query_ready``, final extraction         SS            FF
========================================  ============  ============
branch at the register's clock pin        171.7 ps      120.0 ps
output slack against 650 ps from the pin  +46.0 ps
========================================  ============  ============

Results
-------

========================  ============  ============  ============
figure                    ``dfu_bank``  ``dfu_fe``    ``dfu_top``
========================  ============  ============  ============
setup WNS at SS           +98.0 ps      +49.8 ps      +46.0 ps
setup TNS at SS           0             0             0
hold WNS at SS            +15.6 ps      +15.4 ps      +4.9 ps
hold WNS at FF            +1.8 ps       +2.3 ps       -2.7 ps
insertion at SS           194 ps        264 ps        420 ps
register spread SS        18.6 ps       21.6 ps       19.0 ps
hold buffers              6.0%          3.7%          6.4%
SLVT cells                0.05%         1.5%          4.1%
global route overflow     0             0             7 tracks
router violations         0             0             0
standard cells            5,499         36,600        21,546
========================  ============  ============  ============

Partition insertion is counted from the partition's clock pin, the top's
from the ``clk`` pin. The top delivers the partitions' pins at 254 to 271
ps (banks) and 200 ps (front end), so the banks' registers see 448 to 466
ps and the front end's 464 ps, against 420 ps at the top's registers. The
top misses hold at FF by 2.7 ps (77 ps in all) on ``query_data`` inputs into
the front end, which the top's hold repair does not see inside the
partition's view.

The top's strips hold its cells at these densities after placement: south
strip 1,993 um2 (36%), channel below the front end 370 um2 (18%), channels
between the banks 110 to 226 um2 (7 to 11%), north strip 48 um2 (5%).

Sign-off
--------

Each level ran whole, one at a time, with ``-j 4``:

.. code-block:: text

   dfu_bank  PASS slack 36 of 36, electrical 13 of 13, clocks 10 of 10, routing, lvs, ir
             FAIL drc  rule/M4.S.2: 146 markers at (77.00, 82.33) ... ; stock blocks have none
             figures: setup_slack_ns=0.0998 hold_slack_ns=0.0004
   dfu_fe    PASS slack 36 of 36, electrical 13 of 13, drc, lvs, routing
             FAIL ir  drop/VDD: 1.176 % (at most 1), 8.23 mV at u_reorder.g_record[1] (96.672, 35.52)
             figures: setup_slack_ns=0.0545 hold_slack_ns=0.0015

The M4.S.2 markers lie between a fakeram signal pin (x 0 to 0.024 um in
the macro) and the macro's own M4 supply rail, which starts at x 0.048 um.
Both shapes come from the kit's LEF, since the kit ships no layout of the
fakerams, and no wire of the layout takes part. The front end's drop peaks
in the reorder buffer's register files, 35 um from the nearest edge of a
grid that is fed only on its M6 pins.

Both partitions also fail the bench, coverage, mutant and gate simulation
groups. The bench's ``tag_flip`` run fails on the RTL, and the gate
simulations of the synthesized and routed netlists report a result at
cycle 2 from random start states. Neither comes from the layout.

The top ran whole after its routed views were in place:

.. code-block:: text

   dfu_top   PASS slack 36 of 36, electrical 13 of 13, routing, lvs, equiv, bench, mutants
             ERROR clocks  [[timing.offset]] query_ready matches no register
             FAIL sdc  output_delay/scan: query_ready: [0.4329, 1.083] ns against the mean clock arrival
             FAIL ir   drop/VDD: 6.6384 % (at most 2), 46.5 mV at u_fe (120.158, 438.047)
             FAIL drc  rule/M4.S.2: 192 ... at (185.04, 28.19) in dfu_top
             FAIL levels  dfu_fe, dfu_bank: report.json says FAIL
             figures: setup_slack_ns=0.0300 hold_slack_ns=0.0018

Sign-off's own extraction meets hold at the top, where the flow's missed
it by 2.7 ps. The M4.S.2 markers are the banks' SRAM pins again. The drop
at the top sits in the front end, whose current enters only through its
M6 pins under the top's M7 straps. The offset and scan-mode items need the
sign-off configuration and the scan constraints to name the ready register
and its budget as the layout has them. A first top run failed gate
simulation because two new nets carried the names of their cells, which
the netlist reader refused, and the nets were renamed. Every failing item
stands in the open-items list.

Not run
-------

Flat timing across the levels was not run, so the top's figures rest on the
partitions' views. The routed netlists were not checked for equivalence by
the flow. The top's sign-off result is in the next record.
