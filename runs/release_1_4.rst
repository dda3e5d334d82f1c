Release 1.4
===========

Release 1.4 is commit 6c03ca7, revision 1 of the unit with spare cells in
every level (record "Spare cells"). Every level was built by the flow from
an empty build folder in a clean clone of that commit, and ``make signoff``
signed off the partitions side by side, then the top beside the project's
own checks, in the Makefile's own order. The release bars ran at every
level after that. The layouts of that run are bit for bit those of the
working build (``final.def`` sums e8e5a053efaf, ed14002475f4 and
63ef336c643f for the bank, the front end and the top).

Commands
--------

A first release run at commit 4b7649c was stopped after its layouts were
built, because the own checks of the same layouts on the working build
failed in the clock-tree structure check, on the tied clock pins of the
unused spare flops. The check was mended and the run started again from an
empty build at 6c03ca7 (06:32 UTC).

=====================================================  ==========  ==================================
run                                                    ended       verdict
=====================================================  ==========  ==================================
``make signoff THREADS=10``, flow from an empty        07:49       every sign-off step passed
build, then sign-off and own checks (77 minutes)
``signoff run signoff/dfu_bank.toml --record``         in it       SIGNOFF PASS
``signoff run signoff/dfu_fe.toml --record``           in it       SIGNOFF PASS
``signoff run signoff/dfu_top.toml --record``          in it       SIGNOFF PASS
own checks, ``make spare-check`` among them            in it       all pass
``signoff run signoff/dfu_bank.toml --release``        08:06       SIGNOFF PASS
``signoff run signoff/dfu_fe.toml --release``          08:36       SIGNOFF PASS
``signoff run signoff/dfu_top.toml --release``         08:43       SIGNOFF PASS
``make handoff`` at 6c03ca7                            08:46       views written, model check FAIL,
                                                                   no manifest
``make handoff`` at 519e6e8, same build                10:39       40 views and manifest, model check
                                                                   FAIL (recorded in the manifest)
=====================================================  ==========  ==================================

Commits ef562a3 and 519e6e8 change no flow stage, constraint or RTL
against 6c03ca7. At ef562a3 ``make final-dfu_top views-dfu_bank
views-dfu_fe`` ran no layout step on the release build.

Sign-off
--------

=========  ============  ============  ===============  ==========  ===============  ==================
level      setup (ps)    hold (ps)     drop             power (mW)  mutants          coverage
=========  ============  ============  ===============  ==========  ===============  ==================
bank       +92.1         +4.9          0.28%, 1.97 mV   29.8        100%, 100%       100%, 100%
front end  +76.2         +5.3          0.61%, 4.30 mV   78.2        100%, 95%        98.6%, 98.4%
top        +49.9         +9.5          1.68%, 11.76 mV  207.3       96.7%, 95%       99.1%, 98.9%
=========  ============  ============  ===============  ==========  ===============  ==================

Setup is the worst of both modes at SS and hold the worst at FF, as
sign-off reads them, and each drop is the worse rail. The die stays at
82,217 um2.

Own checks
----------

From the same run (``runs/targets.csv``, runs ``targets_partitions`` and
``targets_flat``, and ``doc/clock_budgets.inc``, ``doc/hold_buffers.inc``).

========================================  =========================================
check                                     figure
========================================  =========================================
flat setup at SS                          +55.2 ps func, +628.6 ps scan
flat hold                                 +20.5 ps SS, +6.2 ps FF, both modes
insertion, flat                           448.2 ps SS, 299.2 ps FF (limit 595)
register spread, flat                     38.9 ps SS, 39.8 ps FF (limit 100)
``query_ready`` branch                    128.4 ps (120 to 170)
clock budgets                             met; groups 19.9 ps apart at SS, 27.1 ps at FF,
                                          none more than 15.3 ps from the mean
hold buffers                              bank 5.86%, front end 3.02%, top 3.09% (1,328)
SLVT share                                unit 2.25%
spares                                    every level to the plan, reach 40.9, 26.4 and
                                          28.4 um
scan shift, reset check                   8 chains in 4,649 cycles; no unknown output
========================================  =========================================

Hand-off
--------

``make handoff`` writes the 40 views with the chain file and the files for
one corner. Its model check fails at one arc of the front end: the model of
``filled_desc[52]`` (setup, falling) is 10.38 ps under the routed level at
SS, in both modes, against the check's bound of 10 ps. The model is
pessimistic there, and its hold arc is 9.19 ps optimistic, inside the
bound. Since the spares went in, the wire from that pin to its port buffer
runs 79 um, and the outside driver's slew into that load differs most
(*Thiers-DFU integration*, section Timing models against the layout). The
miss stands in ``signoff/pending`` under ``model-check``. The hand-off now
writes its manifest with every verdict of the model check and still fails.

Not run for this release: ``make handoff-sta``, ``make scan-shift-timed``
and the regeneration of the integration guide's and clock-tree note's
tables, which still name the release 1.3 layouts they were read from.
