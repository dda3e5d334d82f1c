Release 1.3
===========

Release 1.3 is commit 83a0cc9. Every level was built by the flow from an
empty build folder in a clean clone of that commit, and ``make signoff``
then signed off the partitions side by side, the top after them beside the
project's own checks, in the Makefile's own order. The release bars ran at
every level after that. The bank and the front end came out bit for bit as
in release 1.2. The top carries the scan chains in clock-tree order, the
second ECO pass, the banks' delivery at 220 ps and hold repair with 45 ps
of setup in hand (record "Hold recovery", run H5).

Commands
--------

The clone stood beside the other project folders, with its build folder
empty under ``/var/cache``. The hand-off and the checks added after the
release commit (the files for one corner, the OpenSTA reading, the timed
scan shift and the chain file) ran on the same build folder from commit
f3f351c, which changes no flow stage, constraint or RTL: ``make
final-dfu_top views-dfu_bank views-dfu_fe`` found nothing to do there.

=====================================================  ==========  ==================================
run                                                    ended       verdict
=====================================================  ==========  ==================================
``make signoff THREADS=10``, flow from an empty        01:30       every sign-off step passed
build, then sign-off and own checks (93 minutes)
``signoff run signoff/dfu_bank.toml --record``         in it       SIGNOFF PASS
``signoff run signoff/dfu_fe.toml --record``           in it       SIGNOFF PASS
``signoff run signoff/dfu_top.toml --record``          in it       SIGNOFF PASS
own checks, beside the top's sign-off                  in it       all pass
``signoff run signoff/dfu_bank.toml --release``        01:54       SIGNOFF PASS
``signoff run signoff/dfu_fe.toml --release``          02:17       SIGNOFF PASS
``signoff run signoff/dfu_top.toml --release``         02:23       SIGNOFF PASS
``make handoff`` at 83a0cc9                            02:26       pass
=====================================================  ==========  ==================================

The run started at 23:57 (UTC). The rows of the later commit are in
section Hand-off.

Sign-off
--------

=========  ============  ============  ===============  ==========  ===============  ==================
level      setup (ps)    hold (ps)     drop             power (mW)  mutants          coverage
=========  ============  ============  ===============  ==========  ===============  ==================
bank       +72.5         +7.0          0.28%, 1.97 mV   29.8        100%, 100%       100%, 100%
front end  +58.8         +5.1          0.61%, 4.30 mV   78.2        100%, 95%        98.6%, 98.4%
top        +48.6         +11.5         1.68%, 11.8 mV   207.4       96.7%, 95%       99.1%, 98.9%
=========  ============  ============  ===============  ==========  ===============  ==================

Setup is the worst of both modes at SS and hold the worst at FF, as
sign-off reads them. Each drop is sign-off's figure, the worse of the two
rails (``VSS`` at the front end, whose ``VDD`` drops 0.59%). The top's drop
and power count every partition. The
top's deck ran on 176 of its 880 windows and judged no marker. Against
release 1.2 the top gained 5.8 ps of setup and 3.8 ps of hold, and its
standard-cell area fell from 3,400.4 to 3,236.5 um2.

Own checks
----------

==========================  ==============================  ==========================================
check                       limit                           measured
==========================  ==============================  ==========================================
flat setup, SS              met, both modes                 +43.0 ps (func), +620.4 ps (scan)
flat hold, SS and FF        met, both modes                 +19.3 ps SS, +6.9 ps FF
insertion, flat             at most 595 ps                  456.4 ps SS, 302.2 ps FF
flat spread                 at most 100 ps                  38.9 ps SS, 22.0 ps FF
``query_ready`` branch      120 to 170 ps                   133.7 ps
clock budgets               see the table                   met, groups 21.2 ps apart at SS and 12.8 ps
                                                            at FF, largest offset -13.7 ps (front end,
                                                            SS)
hold buffers                under 10%                       bank 6.65%, front end 3.28%, top 3.36%
                                                            (1,453, of them 97 on the top's own scan
                                                            links)
SLVT                        at most 28%                     unit 2.55%
starting utilization        52%                             bank 51.92%, front end 52.60%
channels                    at most 12 um                   11.89 um
scan shift                  every chain                     8 chains, 4,649 cycles
reset check                 no unknown control output       pass
==========================  ==============================  ==========================================

Hand-off
--------

The hand-off's later checks ran on the release build from commit f3f351c,
the generated tables and the timed shift from commit 754d743, which adds
documents and the scan table's inverter pairs only. Their results are in
the rows below and in *Thiers-DFU integration*, whose generated tables
name the layouts and the commit.

=====================================================  ==========  ==========================================
run                                                    ended       verdict
=====================================================  ==========  ==========================================
``make handoff`` at f3f351c                            02:43       40 views, clean tree, manifest written;
                                                                   every port of the delivered files equal
                                                                   to the source constraints; the files for
                                                                   one corner within their bound;
                                                                   ``make model-check`` PASS at every level,
                                                                   mode and corner (largest -7.06 ps, front
                                                                   end)
``make scan-shift-timed`` at f3f351c                   02:43       did not run: started beside
                                                                   ``make handoff-sta`` in the same build,
                                                                   and the two makes raced on a stage's sum
                                                                   file (``place.sum.new``)
``make -j3 handoff-sta THREADS=3`` at f3f351c          02:57       every difference has its cause
``make integration-figures`` at f3f351c                02:58       refused: the OpenSTA summary was newer
                                                                   than the report that checked it
``make -k rejects THREADS=4`` at f3f351c               02:59       every case refused, 58 lines "as
                                                                   expected", the chain file with a flop
                                                                   missing included
``make scan-shift-timed`` at 754d743, on a copy of     02:57       SCAN SHIFT TIMED PASS at SS and at FF,
the release build                                                  8 chains
generated tables of both guides at 754d743             03:04       tables written, each naming its layout
                                                                   and commit
=====================================================  ==========  ==========================================

The copy of the build for the timed shift came from a fresh clone, whose
files are newer than the copied GDS, so the GDS merge ran again in the copy
before the shift. The release build itself was not touched by it.
``make scan-shift-timed-rejects`` did not run on the release build. It ran
on the same layouts (top DEF 6d2b0389360f) from the main build, at commit
5eee6c9, and both of its chain 6 cases failed as they must.
