Release 1.5
===========

Release 1.5 carries revision 2 of the unit, made by the spare change on
release 1.4's routed top (record "Revision 2 on spares"). Its stage ran
from commit ef562a3 in the release 1.4 clone, after ``make signoff``, with
the base's layouts as built: ``make final-dfu_top views-dfu_bank
views-dfu_fe`` ran no layout step there. The partitions' views are release
1.4's. The changed layout is bit for bit that of the working build
(``final.def`` sum 3032c927d6b6).

Commands
--------

=====================================================  ==========  ==================================
run                                                    ended       verdict
=====================================================  ==========  ==================================
``make signoff-rev2 THREADS=8`` at ef562a3: spare      09:14       sign-off passed, own checks failed
change, sign-off with ``--record``, own checks                     in the clock budgets alone
(69 minutes)
``signoff run signoff/dfu_top_rev2.toml --record``     in it       SIGNOFF PASS, frozen table included
``signoff run signoff/dfu_top_rev2.toml --release``    09:58       SIGNOFF PASS
``make rev2-handoff`` at ef562a3                       10:01       views written, model check FAIL,
                                                                   no manifest
``make rev2-handoff`` at 519e6e8                       10:52       40 views and manifest of revision 2,
                                                                   model check FAIL (recorded)
``make rev2-checks`` at 519e6e8                        11:03       every check passed
=====================================================  ==========  ==================================

The clock budgets read the flat run's stamp, which the revision's flat run
did not write at ef562a3. Commit 060a8dc writes it, and the revision's own
checks ran again at 519e6e8.

Sign-off
--------

===============  ============  ============  ===============  ==========  ===============
configuration    setup (ps)    hold (ps)     drop             power (mW)  mutants
===============  ============  ============  ===============  ==========  ===============
dfu_top-rev2     +44.7         +9.5          1.68%, 11.76 mV  207.3       96.7%, 95%
===============  ============  ============  ===============  ==========  ===============

The frozen table passed on all nine items: base layers (every cell in its
place), pins, outline, clock tree with the three used flops as its only
exceptions, and no change on M8, M9, V7 or V8. Sign-off counts 64 nets
rerouted, no cell moved or resized, and 4 cells added and 3 removed, of
which three pairs are the spare flops that took the RTL's register names.
The project's comparison of both layouts by place finds no cell added,
removed or moved, and the fourth cell of sign-off's count was not traced.

Targets of the change
---------------------

=============================  ==================  ==========================================
target                         limit               measured
=============================  ==================  ==========================================
cells used                     spares only         32 spares of 7 groups
cells added, moved             none                none (``make rev2-layers``)
nets rerouted                                      64, and no other net's wires changed
layers changed                 as few as routing   new wires on M2 to M4 (V1 to V3); four nets
                               allows              lose old wires on M5 to M7
flat setup at SS               at least +30 ps     +53.4 ps func, +628.6 ps scan
=============================  ==================  ==========================================

Own checks
----------

Flat timing in both modes gave hold +20.5 ps at SS and +6.2 ps at FF,
insertion 448.1 ps at SS and 299.2 ps at FF, register spread 38.9 and
39.8 ps, and the ``query_ready`` branch 128.4 ps. The scan shift passed
through all 8 chains in 4,649 cycles, with the three used flops outside
them, and the four-state reset check passed on the revision's routed
netlists. The spare check passed with 32 spares used, and refused a copy
with one used spare's input left open. Revision 2's refused inputs
(``make rev2-rejects``) were all refused.

Hand-off
--------

The revision's hand-off takes the base's partitions and the changed top,
and its manifest names revision 2. Its model check fails at the same front
end arc as release 1.4 (``filled_desc[52]``, 10.38 ps at SS against the
10 ps bound), since the partitions' views are the same.
