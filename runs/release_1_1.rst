Release 1.1
===========

Release 1.1 is commit cf01123. Every level was built by the flow from an
empty build folder in a clean clone of that commit, through the ECO stage,
and then ``make signoff`` signed off each level and ran the project's own
checks on the same layouts, after which the release bars ran at every
level. The layouts came out bit for bit the same as those of run T17 of the
record "Outline in two bank columns", which were built in other folders.

Commands
--------

``make signoff THREADS=10`` built the levels and ran, as the Makefile sets
out, the bank's and the front end's sign-off side by side with
``--record``, then the top's beside the own checks (``targets-partitions
targets-flat clock-budgets scan-shift reset-check``). Once the partitions
had recorded, their release bars ran beside the top, and the top's release
bar ran after ``make signoff``. ``make m7-tracks handoff clock-tree-note
integration-figures rejects`` ran last.

=====================================================  ==========  ==================================
run                                                    ended       verdict
                                                       (min)
=====================================================  ==========  ==================================
flow, every level to GDS and views (``THREADS=10``)    21
``signoff run signoff/dfu_bank.toml --record``         38          SIGNOFF PASS
``signoff run signoff/dfu_fe.toml --record``           38          SIGNOFF PASS
own checks beside the top                              about 48    all pass but ``make clock-budgets``
``signoff run signoff/dfu_top.toml --record``          82          SIGNOFF PASS
``signoff run signoff/dfu_bank.toml --release``        about 67    SIGNOFF PASS
``signoff run signoff/dfu_fe.toml --release``          about 85    SIGNOFF PASS
``signoff run signoff/dfu_top.toml --release``         107         SIGNOFF PASS
=====================================================  ==========  ==================================

The minutes count from the start of the run at 09:31. ``make signoff`` therefore ended with ``failed: own-checks``, on
``make clock-budgets`` alone.

Earlier attempts at this release, all recorded here:

* At commit 47a8b3e (layout T12) the run was stopped once sign-off of the
  same layout in the working build had failed on slew.
* At commit ab0bfd9 (layout T14) the first ``make signoff`` ran the two
  partitions' sign-off in two makes that both checked the layouts' sums and
  raced on the same sum files, which stopped the bank's run. The Makefile
  then called the command alone for those steps. The second try stopped at
  once on the front end's output folder, which still held files of the
  stopped run, and ran again on an emptied folder. The bank and the front
  end passed there, the top failed on slew and hold and the own checks on
  flat timing and the clock balance (run T14 of the record).

Sign-off
--------

=========  ============  ============  ===============  ==========  ===============  ==================
level      setup (ps)    hold (ps)     drop             power (mW)  mutants          coverage
=========  ============  ============  ===============  ==========  ===============  ==================
bank       +72.5         +7.0          0.28%, 1.97 mV   29.8        100%, 100%       100%, 100%
front end  +58.8         +5.1          0.61%, 4.30 mV   78.2        100%, 95%        98.6%, 98.4%
top        +39.6         +1.7          1.68%, 11.76 mV  207.4       96.7%, 95%       99.1%, 98.9%
=========  ============  ============  ===============  ==========  ===============  ==================

Setup is the worst of both modes at SS and hold the worst at FF, as
sign-off reads them. The top's drop and power count every partition. The
top's goals read a die of 82,217 um2 (210.006 x 391.5 um) against at most
85,000 and one query a cycle on hits, and its levels check read both
partitions' PASS. The top's DRC deck ran on 176 of the die's 880 windows,
as sign-off samples a die this size, and 136,702 markers lie in the 14
rules that stock blocks also break, which sign-off does not judge. The
open-items list is empty.

Own checks
----------

==========================  ==============================  ==========================================
check                       limit                           measured
==========================  ==============================  ==========================================
flat setup, SS              met, both modes                 +6.1 ps (func), +655.6 ps (scan)
flat hold, SS and FF        met, both modes                 +19.3 ps SS, +6.9 ps FF
insertion, flat             at most 595 ps                  439.3 ps SS, 305.8 ps FF
flat spread                 at most 100 ps                  49.0 ps SS, 55.9 ps FF
``query_ready`` branch      120 to 170 ps                   133.4 ps
hold buffers                under 10%                       bank 6.65%, front end 3.28%, top 8.68%
SLVT                        at most 28%                     unit 2.40%
starting utilization        52%                             bank 51.92%, front end 52.60%
channels                    at most 12 um                   11.89 um
scan shift                  every chain                     8 chains, 4,649 cycles
four-state reset            no unknown control output       passes
clock budgets               see the budgets                 fails: front end's registers 20.2 ps after
                                                            the partitions' mean, against 20
==========================  ==============================  ==========================================

The clock budgets' own insertions (front end 226.2 ps against 230, bank
210.9 ps against 215) and latencies (delivered 190.7 ps against 190 and a
bank mean of 180.8 ps against 180) are met. The target checks ran on a
clean clone whose tree the runs had made dirty (``runs/*.csv`` and the
pictures, which they rewrite), and each names the layout it read, which
matched the commit.

Hand-off and rejections
-----------------------

``make handoff`` wrote 27 views of the three levels with its manifest, which
marks the tree dirty for the same reason. ``make m7-tracks`` wrote the
crossing tables of the floorplan, ``make clock-tree-note integration-figures``
the tables of the clock-tree note and the integration guide, and ``make
rejects`` saw every rejection case refused (17 of them), the new full
channel of the crossing check among them.

What was not run
----------------

The DRC deck ran on sampled windows only. The SRAM views are typical only,
so every figure at an SRAM pin is an estimate. TT was not timed by the
target checks.
