Release 1.2
===========

Release 1.2 is commit e79843f. Every level was built by the flow from an
empty build folder in a clean clone of that commit, and then ``make
signoff`` signed off each level and ran the project's own checks on the
same layouts, after which the release bars ran at every level. The bank
and the front end came out bit for bit the same as in release 1.1. The
top carries the clock balance of the record "Clock balance" and the
response repeaters of at least BUFx12f.

Commands
--------

``make signoff THREADS=10`` ran with ``SIGNOFF_FIRST`` set to all three
sign-off steps, so that the top's sign-off ran beside the partitions'
instead of after them, to save time. That was a mistake: the top's
``levels`` group reads the partitions' own runs of the same GDS, which had
not ended when it started, so that group failed (``no run of its own has
judged this GDS``) and the top's power counted none of the partitions.
Everything else in the top's run passed. ``make signoff-run-dfu_top`` was
then run alone in the same folder, after the partitions had passed. The
top's release bar, started beside that second run, failed on ``record``
alone, because it compared the power with the 10.1 mW that the first run
had recorded without the partitions (``power_mw: 207.45, recorded as
10.067``), and it ran again once the second run had recorded 207.45 mW.
The own checks ran beside the first top run.

=====================================================  ==========  ==================================
run                                                    ended       verdict
=====================================================  ==========  ==================================
flow, every level to GDS and views (``THREADS=10``)    18:42
``signoff run signoff/dfu_bank.toml --record``         19:17       SIGNOFF PASS
``signoff run signoff/dfu_fe.toml --record``           19:17       SIGNOFF PASS
``signoff run signoff/dfu_top.toml --record``, first   19:37       SIGNOFF FAIL on ``levels`` alone
own checks, beside the first top run                   19:40       all pass
``signoff run signoff/dfu_top.toml --record``, again   20:28       SIGNOFF PASS
``signoff run signoff/dfu_bank.toml --release``        19:51       SIGNOFF PASS
``signoff run signoff/dfu_fe.toml --release``          20:19       SIGNOFF PASS
``signoff run signoff/dfu_top.toml --release``, 1st    20:16       SIGNOFF FAIL on ``record`` alone
``signoff run signoff/dfu_top.toml --release``, 2nd    20:55       SIGNOFF PASS
=====================================================  ==========  ==================================

The run started at 18:27 (UTC). An earlier run at commit 448ba44, with the
Makefile's own order, signed off both partitions and passed every own
check, and sign-off failed the top on electrical alone: two response
repeaters' far ends at 337 and 342 ps against the 320 ps slew limit (record
"Clock balance", section Slew on the response repeaters). Commit e79843f
fixed that.

Sign-off
--------

=========  ============  ============  ===============  ==========  ===============  ==================
level      setup (ps)    hold (ps)     drop             power (mW)  mutants          coverage
=========  ============  ============  ===============  ==========  ===============  ==================
bank       +72.5         +7.0          0.28%, 1.97 mV   29.8        100%, 100%       100%, 100%
front end  +58.8         +5.1          0.61%, 4.30 mV   78.2        100%, 95%        98.6%, 98.4%
top        +42.8         +7.7          1.68%, 11.8 mV   207.5       96.7%, 95%       99.1%, 98.9%
=========  ============  ============  ===============  ==========  ===============  ==================

Setup is the worst of both modes at SS and hold the worst at FF, as
sign-off reads them. The top's drop and power count every partition.

Own checks
----------

==========================  ==============================  ==========================================
check                       limit                           measured
==========================  ==============================  ==========================================
flat setup, SS              met, both modes                 +43.4 ps (func), +656.7 ps (scan)
flat hold, SS and FF        met, both modes                 +19.3 ps SS, +6.9 ps FF
insertion, flat             at most 595 ps                  450.8 ps SS, 300.7 ps FF
flat spread                 at most 100 ps                  36.2 ps SS, 26.6 ps FF
``query_ready`` branch      120 to 170 ps                   134.2 ps
hold buffers                under 10%                       bank 6.65%, front end 3.28%, top 8.58%
SLVT                        at most 28%                     unit 2.58%
starting utilization        52%                             bank 51.92%, front end 52.60%
channels                    at most 12 um                   11.89 um
scan shift                  every chain                     8 chains, 4,649 cycles
four-state reset            no unknown control output       passes
clock budgets               see the budgets                 groups 13.3 ps apart at SS, 17.4 ps at
                                                            FF; largest offset +11.8 ps (front end,
                                                            FF)
==========================  ==============================  ==========================================

This release's top had 4,259 hold buffers (291.9 um2), the same count as run
C2 of the record "Clock balance", over a cell area grown by the wider response
repeaters. The clock budget and hold buffer tables in ``doc/`` are rewritten by
each release run, so they no longer show release 1.2's layout.

Hand-off and rejections
-----------------------

``make handoff`` wrote 27 views of the three levels with its manifest, and
its constraint check read every port's slack equal under the delivered and
the source SDC at every level and mode (largest difference 0.0000 ps).
The references resolved to ``data_record[334]`` in the bank (420.9 ps at
SS), ``u_reorder.g_slot[21].ray_id_q[3]`` in the front end (416.2 ps) and
``u_fill_buffer.fill_data[502]`` at the top (400.7 ps). ``make m7-tracks``
and ``make clock-picture`` remade the crossing tables and the clock
picture, and ``make rejects`` saw every rejection case refused, the
unbalanced clock case, the bounded endpoints and the delivered SDCs among
them. ``make clock-tree-note integration-figures`` first stopped on the
top's sign-off report, which the second top run was rewriting, and ran
again after it.

What was not run
----------------

The DRC deck ran on sampled windows only. The SRAM views are typical only,
so every figure at an SRAM pin is an estimate. TT was not timed by the
target checks.
