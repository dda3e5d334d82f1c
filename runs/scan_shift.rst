Scan shift through every chain
==============================

We shifted a pseudo-random pattern through all eight chains of the flat
design, built from the layout netlists. The top has no routed database yet,
so this run takes the placed top with the routed front end and the routed
bank, which the top places four times. ``make scan-shift`` copies the
netlists into ``build/scan/design`` before it starts, and names them with
the first digits of their SHA-256 sums:

.. code-block:: text

   dfu_top: build/dfu_top/place.v 8ddfd66049a9
   dfu_fe: build/dfu_fe/final.v e306fa929cee
   dfu_bank: build/dfu_bank/final.v aade327f545d

Set-up
------

The kit has simulation models for its RVT cells only, and the netlists use
LVT and SLVT cells. ``tests/scan/cell_models.py`` therefore copies the RVT
model of each cell that the netlists use into ``build/scan`` under the LVT
or SLVT name, and writes an empty module with the Liberty pins for each SRAM.
Flop outputs get 100 ps in these copies and clock cells none, so that a
deeper branch of the clock tree can't sample a neighbour's new value in the
same time step.

The testbench holds ``scan_en`` high and ``rst_n`` and ``preset_n``
inactive, runs ``clk`` and ``pclk`` in phase at 10 ns, and ties the other
inputs low. Every flop starts unknown. Each chain gets its own xorshift
pattern, and the run lasts the longest chain plus 512 cycles (4,649 cycles,
about six minutes).

``tests/scan/scan_chains.py`` first traces each ``scan_out[k]`` back to
``scan_in[k]`` through the hierarchy. It counts the flops and the inverting
cells on the way (every SDFH link, and any inverter that repair put on a
link), and checks that every scan flop is on exactly one chain and that the
SE pin of every scan flop and clock gate comes from ``scan_en``. The
testbench then expects ``scan_out[k]`` to stay unknown for exactly the
traced length, and from then on to equal ``scan_in[k]`` of that many cycles
earlier, complemented when the inversion count is odd. The polarity it
learns from the first known bit must agree with that count. An unknown bit
after the chain has filled fails the chain, as does any mismatch.

Results
-------

=====  ===========  =====  ======  ==========  ============  ===========  ======
chain  level        clock  length  inversions  ``scan_out``  gated flops  result
=====  ===========  =====  ======  ==========  ============  ===========  ======
0      ``u_fe``     clk    4,110   4,206       true          2,408        pass
1      ``u_fe``     clk    4,109   4,227       complemented  3,375        pass
2      ``u_bank0``  clk    1,740   1,742       true          1,570        pass
3      ``u_bank1``  clk    1,740   1,742       true          1,570        pass
4      ``u_bank2``  clk    1,740   1,742       true          1,570        pass
5      ``u_bank3``  clk    1,740   1,742       true          1,570        pass
6      top          clk    4,137   4,137       complemented  3,008        pass
7      top          pclk   326     326         true          0            pass
=====  ===========  =====  ======  ==========  ============  ===========  ======

.. code-block:: text

   scan flops: 19642, on chains: 19642
   clock gates: 158, with chained flops behind them: 158
   SE pins traced to scan_en: 14422 flops and 149 clock gates, each module once
   SCAN TRACE PASS
   SCAN SHIFT PASS: 8 chains, 4649 cycles

The front end's chains pass 96 and 118 inverters on their links and each
bank chain two, because repair after stitching moved some scan inputs
behind inverters. The placed top has none. Polarity therefore follows the
layout and can change with every routing run, which is why the trace
recounts it each time. The routed front end has 8,219 scan flops, where the
floorplan's table still gives the placed 7,983.

All 158 clock gates (128 in the front end, three in each bank and 18 in
the top) have chained flops behind them, and all of those shifted. Each gate
therefore passed the clock on its SE pin, whatever its functional enable
was.

Broken chains
-------------

``make scan-shift-rejects`` edits a copy of the netlists as each case in
``tests/cases/scan_*.txt`` says, by chain position rather than instance
name, and requires the shift itself to fail. It ran on the same three
netlists as above, and both cases were rejected:

===================  ==========================  =========================  ========================
case                 edit                        trace                      shift
===================  ==========================  =========================  ========================
``scan_cut_link``    SI of the 2,000th flop of   ``scan_out[6]`` ends at    chain 6 never known,
                     chain 6 left open           the open pin, 1,999        2,484 unknown bits
                                                 flops on no chain
``scan_swap_links``  SI of the 1,500th flop of   ``scan_out[0]`` traces     chain 0: 257 of 512 bits
                     chain 0 and of the 2,500th  to ``scan_in[1]``, and     wrong, chain 1: 1,237 of
                     of chain 1 exchanged        chain 1 to ``scan_in[0]``  2,513 wrong
===================  ==========================  =========================  ========================

.. code-block:: text

       6    2138        -1        2138        -      2484           0     2484  FAIL
   ERROR: .../tests/scan/scan_shift_tb.sv:142: SCAN SHIFT FAIL: 1 of 8 chains
   tests/cases/scan_cut_link.txt: rejected

       0    5110      5110        5276     even       512         257        0  FAIL
       1    3109      3109        3157      odd      2513        1237        0  FAIL
   ERROR: .../tests/scan/scan_shift_tb.sv:142: SCAN SHIFT FAIL: 2 of 8 chains
   tests/cases/scan_swap_links.txt: rejected

Not checked
-----------

The top's netlist is the placed one, without its clock tree or hold
buffers, so the top's own tree and any repair on its links are not part of
this run. The target takes ``build/dfu_top/final.v`` once it exists, and the
run must be repeated then. The simulation has no delays of the layout, so it
proves connection and polarity only. Hold on the shift paths belongs to
timing in the scan mode. Capture with ``scan_en`` low, clocks out of phase
and the SRAMs' contents are not simulated. The check needs four-state
simulation for its unknown start, so it runs in the simulator and not in
Verilator.
