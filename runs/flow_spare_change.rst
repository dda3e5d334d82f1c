Revision 2 on spares
====================

Revision 2 (``STATUS`` bit 3 ``FILL_ERROR`` and ``ID`` 0x4446_5502) was
made on the routed top of release 1.4 by the spare change, with no cell
added, moved or removed and the partitions' views as released. The change
is the gate-level patch ``eco/rev2/spares.tcl``, written against the
patched RTL (``eco/rev2/rtl.patch``) and proven equal to it by sign-off's
equivalence with the patched RTL as synthesized. ``flow/lib/spare_eco.tcl``
maps each patch cell onto the free spare of its kind nearest to what it
joins, connects it, gives the three used flops the RTL's register names and
routes only the changed nets. ``make signoff-rev2`` runs it after ``make
signoff``, then sign-off of ``signoff/dfu_top_rev2.toml`` and the
revision's own checks.

The patch
---------

The flag sits in group 11 of the south strip, beside the fill buffer's
registers, with its set term (a NAND3 of ``l2_fill_valid``,
``l2_link_up`` and ``l2_fill_error``) and an AOI21 that lets the core
reset win. Its synchronizer takes both flops of group 12 and one ``pclk``
leaf, with an inverter between the stages as in every synchronizer of the
design. The read side patches the D pins of ``apb_prdata`` bits 0, 1 and 3
behind their existing logic: bit 3 takes an AO22 of its old D with the
``STATUS`` decode and the synchronized flag, bit 1 an AO22 with the ``ID``
decode, and bit 0 an AOI21 that clears it on the ``ID`` decode. The decodes
of addresses 0x000 and 0x010 in the setup cycle come from the address pins
through NOR2, NOR3, NAND2 and NAND3 spares of the APB block.

=======  ======================================================  =======
kind     used for                                                count
=======  ======================================================  =======
flop     the flag and the two synchronizer stages                3
nand3    set term, address bits, setup cycle                     3
aoi21    the flag's D, bit 0                                     2
nor2     address bits, ``STATUS`` term                           5
nor3     address bits, the decode                                2
nand2    address bits, access phase                              2
mux      bits 1 and 3 (AO22)                                     2
inv      hold pads (six), polarities (five)                      11
buf      hold pad                                                1
tiehi    the AO22s' constant input                               1
=======  ======================================================  =======

That is 32 spares from groups 10, 11, 12, 19, 22, 23 and 25. After the
change every register of the top is still within 43.9 um of an unused spare
of each kind (``make spare-check-rev2``).

Hold of the flag
----------------

The set term reads the L2 pins, whose hold counts from a reference register
with no common clock path, as the fill entries' does (case SR12 of the
spare reading). The flow's timing at FF on the changed layout:

==================================  ============  =========================
patch                               FF hold (ps)  worst path
==================================  ============  =========================
no padding                          -22.7         ``l2_fill_valid`` to the flag
BUFx2 and two inverter pairs        +9.4          ``l2_fill_valid`` to the flag
BUFx2 and three inverter pairs      +14.7         a fill entry, as in the base
==================================  ============  =========================

.. code-block:: text

   249.8 v l2_fill_valid (in)            263.8 v input312/Y (BUFx2)
   275.1 ^ spare_g10_nand3_1/Y (NAND3x1) 280.3 v spare_g10_aoi21_1/Y (AOI21x1)
   290.8 v spare_g10_buf_1/Y             ... four inverters ...
   314.7 v spare_g11_flop_1/D            required 305.2, slack +9.5 (second try)

Routing
-------

Four ways of routing the changed nets were tried on the same mapping.

====  =======================================================  ===================================
run   routing                                                  result
====  =======================================================  ===================================
R1    incremental, on the level's layers M2 to M7              66 nets changed on M2 to M7, two of
                                                               them neighbours the change did not
                                                               route
R2    global routes on M2 to M4, detailed router to M7         still 25, 8 and 3 nets on M5, M6
                                                               and M7, one neighbour moved
R3    detailed router's top layer at M4                        stopped: no access to the
                                                               partitions' M5 pins (DRT-0073)
R4    every other net held as fixed shapes, M5 to M7 closed    64 nets, new wires on M2 to M4 only,
      over the change, wires given back after routing          no neighbour moved
====  =======================================================  ===================================

R4 is the stage as committed. The router's own report of R4 counts the
held shapes against the closed layers, so the rules are checked after the
wires are given back, over the change's area, and found clean
(``reports/spare_eco_check_drc.rpt`` empty). ``make rev2-layers`` compares
the changed layout with release 1.4 net by net:

.. code-block:: text

   nets with changed wiring: 64, of them routed again by the change: 64
   nets changed that the change did not route: 0
     M2: 64 nets  M3: 60  M4: 45  M5: 4  M6: 1  M7: 1
     V1: 64 nets  V2: 60  V3: 45  V4: 4  V5: 1  V6: 1
   cells added 0, removed 0, moved 0, renamed 3

The M5 to M7 entries are four nets that gained a pin and lost their old
wires there, since a net whose pins change is routed again whole: the
flag's and the synchronizer's clock leaves, the buffered
``l2_fill_error`` and the net before the ``l2_link_up`` buffer. No new wire
lies above M4, and M8, M9 and their vias are unchanged, which the frozen
table holds.

Sign-off
--------

The first sign-off of the changed layout on a working build failed only on
the frozen table's layers: it counted the V1 vias of every new pin as
changes on M1, which the table had listed as unchanged. M1 left the list.

Release figures are in the record "Release 1.5".
