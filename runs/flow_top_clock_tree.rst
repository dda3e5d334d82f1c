Clock tree and global routing of the top
========================================

The top was synthesized and placed against the routed partitions' views
(LEF, and Liberty at SS and FF), and its clock tree was built with both
corners loaded. The tree builder counts each partition's own insertion from
its timing view, so it balances the top's registers against the registers
inside the partitions. The ``query_ready`` register asks for a lead of a
quarter period, the most the builder takes. The top did not pass global
routing, so it has no routed database, GDS or picture yet.

Clock tree
----------

The first tree used LVT buffers. It reached the front end's clock pin, about
470 um from the ``clk`` pin at the south centre, at 318 ps, and every other
sink was balanced to that branch:

.. code-block:: text

   SS registers 4137: mean 572.1 min 337.2 max 580.7 spread 243.5 ps
   SS macro u_bank3/clk: 418.0 ps, -154.2 from the register mean
   SS macro u_fe/clk: 318.4 ps, -253.7 from the register mean

With the bank's own 184 ps at its latest register, bank 3's registers saw
about 602 ps, over the 595 ps limit. The tree is now built of SLVT buffers,
which takes the front end's pin to 239 ps.

====================================  ==============  ==============
figure at SS, after repair            LVT tree        SLVT tree
====================================  ==============  ==============
front-end clock pin                   318 ps          239 ps
bank clock pins                       404 to 418 ps   320 to 332 ps
top registers, mean                   572 ps          489 ps
front-end registers (pin + 248 ps)    566 ps          487 ps
bank registers (pin + 180 ps)         584 to 598 ps   500 to 512 ps
``query_ready`` register              337 ps          262 ps
setup WNS (``query_ready`` output)    -152 ps         -66 ps
SLVT cells                            1.7%            3.1%
hold buffers                          7.1%            7.1%
====================================  ==============  ==============

Every register now lies within the limit, but two budgets are missed. The
front end's own insertion is 48 ps over its 200 ps budget, so registers sit
near 490 ps, not 420. The ``query_ready`` register is clocked at 262 ps
against at most 170 ps, and its output misses its 650 ps budget by 66 ps.
The register stands at the north-east corner (198.8, 460.6), about 550 um
from the ``clk`` pin, and the builder's quarter-period lead from a balanced
arrival near 490 ps can't bring it under 240 ps. A branch of its own from
the clock pin along the east strip would be about as long, so we expect it
to need the register and its port near the middle of the north edge as well
as SLVT buffers. That has not been tried.

Global routing
--------------

Global routing failed with 92,987 tracks of overflow on 64,672 edges, 12% of
the die over capacity, and most of it on the horizontal layers:

.. code-block:: text

   [WARNING GRT-1285] 4887 nets must cross the edge of the area from
     (57.6, 0.0) to (201.2, 464.9) um, but at these settings the router
     counts 3364 tracks across it, so the route can't finish.

The banks shrank to 144.6 um at the first synthesis and stand flush east,
which leaves a 55 um region on the west for the top's logic. The placer put
44% of the fill buffer and of the response station there, with all of the
L2 request queue and about half of the unnamed top-level cells. Every wire
between that region and a bank must cross the bank column sideways, and the
banks block M2 to M6, so only the 5.4 um channels and the south strip carry
horizontal tracks. Fencing the fill buffer and the stations by name did not
help, because most of their gates carry no module name in the flat netlist.

The fix is a floorplan change at the top. Either the banks take the full
width that the plan gives them (200 um), so that the top's logic lives in
the strips and channels next to the pins it serves, or the channels widen to
carry the crossings. This needs a decision on the outline before the top is
run again.

Not run
-------

Detailed routing, extraction, GDS and a picture of the routed top were not
reached. Flat timing across the top and the partitions has not been run,
so the figures above rest on the partitions' views and are estimates.
