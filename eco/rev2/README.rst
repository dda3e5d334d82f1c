Revision 2 patch set
====================

Release 2.0's sources carry revision 2, so main's build and CI use none of
these files. They run at commit cafff6b (release 1.5.1), whose Makefile
holds the targets below and where the sign-off configuration
``dfu_top_rev2.toml`` stood in ``signoff/``. The paths below are those of
that commit.

Revision 2 adds the sticky ``STATUS.FILL_ERROR`` bit and puts the revision
number in the low byte of ``ID`` (0x4446_5502). The reason and the register
behaviour are given in *Thiers-DFU descriptor fetch unit*, section
"Revision 2", and in *Thiers-DFU interface*, section APB. Revision 1's
sources stay frozen in ``rtl/``, ``tb/`` and ``model/``, and revision 2 is
kept here as unified diffs against them, because the change will be made on
the routed top as a metal-only ECO with spare cells.

Applying the patches
--------------------

``make rev2-src`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/eco/rev2/src``, applies the three patches with ``patch -p1`` in the
order below, and writes ``build/eco/rev2/design.json``. That file is
``design.json`` with every source path moved into the copy and the
``fill_error`` run added to the bench. A hunk that fails, needs an offset or
fuzz, or was applied already stops the target, so a change to the frozen
sources shows up at once.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Patch
     - Change
   * - ``rtl.patch``
     - ``dfu_fill_buffer``: the register ``fill_error_flag``, set by a beat
       taken with ``l2_fill_error`` high (the existing ``beat``, so only
       while the link is up) and cleared by the core reset, on a new output
       port. ``dfu_top``: the net ``fill_error_flag`` to the new
       ``core_fill_error`` input of ``dfu_apb_regs``. ``dfu_apb_regs``: the
       synchronizer ``u_fill_error_sync`` (a ``dfu_sync``) with output
       ``fill_error_sync`` as ``STATUS`` bit 3, and ``ID`` read as
       ``{DFU_ID[31:8], REVISION}`` with ``REVISION`` = 0x02.
   * - ``model.patch``
     - The testbench's reference model (``tb/dfu_ref_pkg.sv``): the
       expected ``FILL_ERROR`` and the window in which a read may return
       either value while a change crosses to ``pclk``.
   * - ``tb.patch``
     - ``tb/dfu_l2_model.sv``: the choice of error beat, noise on
       ``l2_fill_error`` while no beat is driven, forced error beats around
       link-down, and the report of every error beat to the reference.
       ``tb/dfu_tb.sv``: ``ID`` 0x4446_5502, bit 3 of every ``STATUS`` read
       checked against the reference, a ``STATUS`` read at the end of every
       run, and the ``fill_error`` run.

``dfu_pkg`` is not patched. The partitions are built from it, and their
views must stay as they are, so ``DFU_ID`` keeps revision 1's value and the
APB registers replace its low byte. The protocol models in ``model/`` do
not model ``STATUS`` or ``ID``, so ``model/`` is copied unchanged.

The ``fill_error`` run
----------------------

The run covers the cases below. In every run of the patched bench, bit 3
of each ``STATUS`` read is also compared with the reference, and a last
read expects the bit set exactly when the run had an error beat since its
last core reset.

- No error beat: ``l2_fill_error`` random in every cycle without a beat,
  stale beats with random errors while the link is down, and a core reset
  in mid-traffic.
- An error on the first beat only and on the second beat only, each
  cleared by a core reset.
- Twenty error fills read by back-to-back ``STATUS`` reads, each followed
  by a core reset, with the error beat and the reset swept over the
  ``pclk`` period. Every read is held to the lag bound of both edges.
- Error beats in every cycle from ``rst_n`` falling until the last cycle
  that the link is down, which set nothing, and one error beat in the
  first cycle that it is up, which sets the bit.
- An APB reset alone in mid-traffic, after which the bit is still set, in
  an access started in the first cycle out of reset.
- A commit with the bit set, and ``STATUS`` bits 2:0 read beside it.
- A core reset alone in mid-traffic, with an access in the first cycle
  after it, which must read the bit clear.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Work
   * - ``rev2-src``
     - the patched copy and its design JSON
   * - ``rev2-bench``
     - every run of the patched bench in Verilator, with the clock-gate
       rise check
   * - ``rev2-rejects``
     - ``rtl.patch`` applied twice must stop the copy, and the
       ``fill_error`` run must fail on revision 1's RTL (on ``ID``), on a
       flag that also takes beats while the link is down, and on
       ``FILL_ERROR`` read without its synchronizer (``cases/``)
   * - ``rev2-bench-sim``
     - the ``fill_error`` run in the simulator, on the patched copy and on
       the link-down case (see ``tools/``)
   * - ``rev2-mutants-sim``
     - the ``fill_error`` run in the simulator on each mutant of the new
       logic in ``mutants/``, every one of which must fail it
   * - ``rev2-signoff-ci``
     - sign-off's lock, design, bench, coverage and mutant groups with
       ``signoff/dfu_top_rev2.toml``
   * - ``proof-mutant-104``
     - the proof that the draw's control survivor 104, the tag SRAM's chip
       enable stuck at 1, changes no output, on the patched copy (in
       ``mutant-proofs``), and ``proof-mutant-104-rejects``, the same proof
       failing on two mutants that do change the outputs
