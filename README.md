# Thiers-DFU

Thiers-DFU is the ray-query descriptor fetch unit of one graphics cluster.
It accepts one ray query a cycle, resolves the query's heap index to a
top-level acceleration structure through a 256-entry descriptor cache, forms
the instance line address, and returns the 64-byte instance record on a
544-bit result port in acceptance order. Records are cached in four banks
interleaved by line address. Rays that ask for the same instance while it is
in flight share one lookup and, on a miss, one L2 fetch through a 48-entry
tracker. The unit is built in ASAP7 at 1.0 GHz as three hardened levels: the
front end `dfu_fe`, the bank `dfu_bank` placed four times, and the top
`dfu_top`, with 30 SRAM macros.

<img src="runs/dfu_top_final.png" alt="routed top: the front end at the north, four banks below it in two columns, M7 buses over the banks" width="160">

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and registers in [doc/interface.rst](doc/interface.rst) and the review
table in [doc/design_review.rst](doc/design_review.rst). The chip team's guide
to the delivered views is [Thiers-DFU integration](doc/integration.rst), and the
routed clock trees are described in [Thiers-DFU clock tree](doc/clock_tree.rst).
Run records are in [runs/](runs/README.rst).

## Status

Release 1.5 carries revision 2 of the unit (`STATUS.FILL_ERROR` and `ID`
0x4446_5502), made as a change in metal and vias on the spare cells of
release 1.4's routed top. Release 1.4 is commit 6c03ca7 and carries
revision 1 with spare cells in every level. Both are signed off: every
level of release 1.4 and revision 2's own configuration give SIGNOFF PASS,
and PASS under `--release`. Their figures come from the release runs in a
clean clone (records `runs/release_1_4.rst` and `runs/release_1_5.rst`),
and every own check passes in them. One own check misses: the hand-off's
model check finds the front end's model 10.38 ps off at one fill input at
SS, against its 10 ps bound, in both releases (`signoff/pending`, key
`model-check`, and section Release 1.4).

| level | sign-off | figures (release run, commit 6c03ca7; revision 2 at ef562a3) |
|---|---|---|
| `dfu_bank` | SIGNOFF PASS, and PASS under `--release` | setup +92.1 ps, hold +4.9 ps, drop 0.28% (1.97 mV), 100% and 100% of mutants, coverage 100% |
| `dfu_fe` | SIGNOFF PASS, and PASS under `--release` | setup +76.2 ps, hold +5.3 ps, drop 0.61% (4.30 mV), 100% and 95% of mutants, coverage 98.6% lines and 98.4% branches |
| `dfu_top` | SIGNOFF PASS, and PASS under `--release` | setup +49.9 ps, hold +9.5 ps, drop 1.68% (11.76 mV) with every partition's power (207.3 mW), 96.7% and 95% of mutants, coverage 99.1% and 98.9%, die 82,217 um2 |
| `dfu_top-rev2` | SIGNOFF PASS with its frozen table, and PASS under `--release` | setup +44.7 ps, hold +9.5 ps, drop 1.68%, 207.3 mW, 96.7% and 95% of mutants; 32 spares used, 64 nets rerouted, no cell added or moved |

`make handoff` writes the views with the scan chains in shift
order and files of the constraints for one corner, and checks every
delivered timing model against its routed level (`make model-check`).
`make handoff-sta` reads every delivered constraint file in OpenSTA and
puts each difference from the flow's timer to its cause.

Weaknesses: in the releases the L2 fill data carries 888 hold buffers
(840 in release 1.3). Its budget counts from a reference register, and the
timer launches the data at that register's early arrival, about 18 ps
before the registers' mean at FF. The constraints now count the link from
a virtual clock at that mean, taken at each corner, and the layout stages
time each corner in a mode of its own. A top built so on the release 1.4
partitions took 491 buffers on the fill data and 900 in all, with flat and
sign-off slack met (run record "Fill data hold"). That top is not released:
sign-off reads one response wire's slew 6 ps over its limit, and the
hand-off's constraint writer stops at the link, whose latency differs by
corner and has no form in the file that serves both. Pads
that the first hold repair sizes are not taken back when a later step moves
a clock group. The SRAM views are typical only (10% derate), the top's DRC
deck ran on a sample of windows, and the flow's own final reports pick each
level's port reference before the wires are extracted, so their port slacks
differ from sign-off's (*Thiers-DFU integration*, section Delivered
constraints). The independent reading of the hold plan and its seventeen
cases are in `doc/design_review.rst` (HP1 to HP17), and that of the spare
plan and revision 2, with what was done for each of its 24 cases, follows
them (SR1 to SR24).

Spares and revision 2: the three flops that revision 2 uses stand outside
the scan chains, so scan does not test the flag's logic and patterns must
mask `apb_prdata` bit 3 after a `STATUS` read. Four nets that gained a pin
lost their old wires on M5 to M7, so the change is held to unchanged wires
only on M8 and M9. Sign-off counts four cells added and three removed where
the project's comparison by place finds only the three renamed flops, and
the fourth was not traced. For releases 1.4 and 1.5 `make handoff-sta`,
`make scan-shift-timed` and the integration guide's generated tables were
not run again; those tables still name the release 1.3 layouts. The last
CI dry runs, from clean clones with an empty home at ef562a3 and 519e6e8, passed in 30 and 20 minutes, the first on a machine loaded with release runs.

`make place-dfu_top` passes its own constraint check (run with 4 threads
at commit 4d13f2e). The layout tool's `check_setup` still lists the first
stages of the two reset synchronizers as unconstrained, because their
ports carry a bounded delay and no input delay. The check takes off an
endpoint that a `set_max_delay` path reaches with nothing untimed in its
fan-in (here +906 and +926 ps), and still refuses an untimed input, as
`make check-constraints-rejects` shows (run record "Placement of each
level").

Sign-off still counts three surviving mutants, all above its bars. The
top's mutant 11 (an inverted clock into one clock gate) changes nothing
without delays, and the project's own bench runs catch it with a rise
check on every clock gate (`make bench-clock-fault`, `make bench-sim`),
which sign-off's bench may not carry because it binds inside the design.
The control survivors 102 (front end) and 110 (top) are proved to change no
output under the specification's rules by `make mutant-proofs` (run record
"Mutant survivors").

The RTL is frozen at commit 8f480b0, the last change to `rtl/`, and the
testbench is locked as it stands. From here an RTL change needs a reason
from a sign-off report, a review finding or a failing test (specification,
section RTL freeze).

## Release 1.5

| item | |
|---|---|
| revision | 2 (`ID` 0x4446_5502) |
| commit | the spare change and its sign-off from ef562a3 on release 1.4's build; own checks and hand-off again at 519e6e8 |
| change | `eco/rev2/spares.tcl` on 32 spares of the top (3 flops, 17 gates and a tie-high on the APB side, the flag's set term and hold pads), mapped and routed by `flow/lib/spare_eco.tcl` with every other net held; new wires on M2 to M4 only (record `runs/flow_spare_change.rst`) |
| sign-off | `signoff/dfu_top_rev2.toml` (the top's locked limits, the changed layout, the patched RTL, a frozen table against release 1.4): SIGNOFF PASS with `--record`, PASS under `--release` |
| own checks | flat setup +53.4 ps func and +628.6 ps scan at SS (target at least +30), hold +20.5 / +6.2 ps, insertion 448.1 / 299.2 ps, spread 38.9 / 39.8 ps, `query_ready` branch 128.4 ps, clock budgets, scan shift through 8 chains, reset check on the routed netlists, spare check with used spares, layer comparison: pass |
| hand-off | `make rev2-handoff`: 40 views, manifest naming revision 2; its model check fails on the front end as in release 1.4 |

## Release 1.4

| item | |
|---|---|
| revision | 1 (`ID` 0x4446_5501) |
| commit | 6c03ca7 (hand-off again at 519e6e8 on the same layouts) |
| spares | 12, 37 and 27 groups of 18 spares in the bank, front end and top, 3.0%, 1.5% and 1.9% of their cell area, every register within 41 um of each kind (plan 60 um); record `runs/flow_spares.rst` |
| sign-off | every level SIGNOFF PASS with `--record` in one `make signoff` in the Makefile's own order (77 minutes from an empty build); `--release`: `dfu_bank`, `dfu_fe` and `dfu_top` PASS |
| own checks | all pass, `make spare-check` included; top's hold buffers 1,328 (3.09%), against release 1.3's 1,453 |
| hand-off | `make handoff`: 40 views and manifest; its model check fails at one front-end arc (10.38 ps against 10 ps at SS, pessimistic for setup), listed as open. `make handoff-sta`, `make scan-shift-timed` and the regeneration of the integration guide's tables were not run for this release |

## Release 1.3

| item | |
|---|---|
| commit | 83a0cc9 (hand-off checks from f3f351c on the same layouts) |
| hold | top's hold buffers 1,453 (3.36%), 97 of them on its own scan links (2,729 in release 1.2) and 349 on the banks' responses (543); flat setup +43.0 ps at SS |
| clock | banks' pins at 220 ps (bank source latency 220 ps), front end's at 186.9 ps; register groups 21.2 ps apart at SS and 12.8 ps at FF |
| scan | the top's chains stitched again after the tree in tree order; shift passes at zero delay and with SDF at SS and FF (`make scan-shift-timed`); chain order in the hand-off |
| sign-off | every level SIGNOFF PASS with `--record` in one `make signoff` in the Makefile's own order; `--release`: `dfu_bank`, `dfu_fe` and `dfu_top` PASS |
| hand-off | `make handoff` with `make model-check` and the files for one corner; `make handoff-sta` in OpenSTA |
| integration | [Thiers-DFU integration](doc/integration.rst) and [Thiers-DFU clock tree](doc/clock_tree.rst), tables regenerated from the release run's layouts |

## Release 1.2

Release 1.2 is commit e79843f, with its figures from the release run at
that commit (record `runs/release_1_2.rst`). The top's recorded sign-off
ran twice in that run, because `make signoff` was started with all three
levels' sign-off side by side and the top's `levels` group ran before the
partitions had judged their own GDS.

| level | sign-off | figures (release run, commit e79843f) |
|---|---|---|
| `dfu_bank` | SIGNOFF PASS, and PASS under `--release` | setup +72.5 ps, hold +7.0 ps, drop 0.28% (1.97 mV), 100% and 100% of mutants, coverage 100% |
| `dfu_fe` | SIGNOFF PASS, and PASS under `--release` | setup +58.8 ps, hold +5.1 ps, drop 0.61% (4.30 mV), 100% and 95% of mutants, coverage 98.6% lines and 98.4% branches |
| `dfu_top` | SIGNOFF PASS, and PASS under `--release` | setup +42.8 ps, hold +7.7 ps, drop 1.68% (11.8 mV) with every partition's power (207.5 mW), 96.7% and 95% of mutants, coverage 99.1% and 98.9%, die 82,217 um2 |

| item | |
|---|---|
| commit | e79843f |
| clock | top's tree balanced to the partitions' budgets (front end's pin 185.1 ps, banks' 199.1 to 209.8 ps at SS; bank source latency 210 ps); register groups 13.3 ps apart at SS and 17.4 ps at FF |
| sign-off | every level SIGNOFF PASS with `--record` (the top in a second run, see above); `--release`: `dfu_bank` and `dfu_fe` PASS, `dfu_top` PASS |
| own checks | flat timing in both modes at SS and FF, clock budgets with the top's registers in the balance, insertion, skew, hold buffers by crossing, SLVT, utilization, channels, scan shift through all 8 chains, four-state reset check: all pass |
| hand-off | `make handoff` writes 27 views with `manifest.json`, and every SDC now carries the reference register of its routed level and reads without the sign-off installation; its port slacks equal those of the source constraints at every level and mode |
| integration | [Thiers-DFU integration](doc/integration.rst) and [Thiers-DFU clock tree](doc/clock_tree.rst) with the picture of the routed tree, regenerated from the release run's layouts |

## Release 1.1

| item | |
|---|---|
| commit | cf01123 |
| outline | front end over two columns of two banks (94.554 x 132.3 um each, the east column mirrored), channels of 11.88 um, die 210.006 x 391.5 um |
| sign-off | every level SIGNOFF PASS with `--record` in `make signoff`; `--release`: `dfu_bank`, `dfu_fe` and `dfu_top` PASS |
| own checks | flat timing in both modes at SS and FF, insertion, skew, hold buffers, SLVT, utilization, channels, scan shift through all 8 chains, four-state reset check: pass; `make clock-budgets`: fails on the balance (front end +20.2 ps against 20) |
| hand-off | `make handoff` writes `build/handoff/`: for `dfu_top`, `dfu_fe` and `dfu_bank` the GDS, LEF abstract, Liberty at SS, TT and FF, routed netlist, SPEF and the func and scan SDC, 27 views in all, with `manifest.json` (sizes, SHA-256 sums, building commit; it marks the tree dirty because the runs rewrite `runs/*.csv` and the pictures) |
| integration | [Thiers-DFU integration](doc/integration.rst) and [Thiers-DFU clock tree](doc/clock_tree.rst), regenerated from the release run's layouts |

Release 1.1 signed off every level, and its own checks passed but for the
clock balance (the front end 20.2 ps after the partitions' mean, against
20 ps). Its record is `runs/release_1_1.rst`.

| level | sign-off | figures (release run, commit cf01123) |
|---|---|---|
| `dfu_bank` | SIGNOFF PASS, and PASS under `--release` | setup +72.5 ps, hold +7.0 ps, drop 0.28% (1.97 mV), 100% and 100% of mutants, coverage 100% |
| `dfu_fe` | SIGNOFF PASS, and PASS under `--release` | setup +58.8 ps, hold +5.1 ps, drop 0.61% (4.30 mV), 100% and 95% of mutants, coverage 98.6% lines and 98.4% branches |
| `dfu_top` | SIGNOFF PASS, and PASS under `--release` | setup +39.6 ps, hold +1.7 ps, drop 1.68% (11.76 mV) with every partition's power (207.4 mW), 96.7% and 95% of mutants, coverage 99.1% and 98.9%, die 82,217 um2 |

## Release 1.0

| item | |
|---|---|
| commit | 109ce73 |
| sign-off | `dfu_bank` PASS and PASS with `--release`, `dfu_fe` PASS and PASS with `--release`, `dfu_top` OPEN on the die-area goal alone |
| own checks | flat timing in both modes at SS and FF, clock budgets, insertion, skew, hold buffers, SLVT, utilization, channels, scan shift through all 8 chains, four-state reset check: all pass |
| hand-off | `make handoff` writes `build/handoff/`: for `dfu_top`, `dfu_fe` and `dfu_bank` the GDS, LEF abstract, Liberty at SS, TT and FF, routed netlist, SPEF of the kit's one RC model, and the func and scan SDC, 27 views in all, with `manifest.json` (sizes, SHA-256 sums, building commit) |
| integration | [Thiers-DFU integration](doc/integration.rst) and [Thiers-DFU clock tree](doc/clock_tree.rst) |

The release run's commands, times and everything that failed on the way
are in `runs/release_1_0.rst`. `make signoff` runs the same sign-off steps
and records every level's figures, and `make release-signoff` adds the
release bars on the partitions.

Release 1.0 signed off the partitions in one column, 210.006 x 489.24 um
(102,743 um2), with the top open on the die-area goal alone:

| level | sign-off | figures (release run, commit 109ce73) |
|---|---|---|
| `dfu_bank` | SIGNOFF PASS, and PASS under `--release` | setup +114.0 ps, hold +2.2 ps, drop 0.38% (2.6 mV), 100% and 100% of mutants, coverage 100% |
| `dfu_fe` | SIGNOFF PASS, and PASS under `--release` | setup +57.4 ps, hold +4.0 ps, drop 0.61% (4.3 mV), 100% and 95% of mutants, coverage 98.6% lines and 98.4% branches |
| `dfu_top` | SIGNOFF OPEN | setup +36.5 ps, hold +5.0 ps, drop 1.59% (11.1 mV) with every partition's power (205.4 mW), 96.7% and 95% of mutants, coverage 99.1% and 98.9%; open only on the die-area goal |

## Targets

Figures are from the release 1.4 run at commit 6c03ca7, and the
revision 2 layout of release 1.5 gives the same figures but where its
section says otherwise. Flat figures come
from the project's own checks with every partition read flat
(`runs/targets.csv`, run `targets_flat`), the partitions' from run
`targets_partitions`. Every figure that involves an SRAM pin rests on the
macros' typical-only timing (10% derate), so those are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, both modes, flat | flat +55.2 ps (func), +628.6 ps (scan); sign-off bank +92.1 ps, front end +76.2 ps, top +49.9 ps | `targets_flat`, sign-off |
| hold at SS and FF | met flat | flat +20.5 ps SS, +6.2 ps FF (func and scan); sign-off bank +4.9 ps, front end +5.3 ps, top +9.5 ps | `targets_flat`, sign-off |
| hold buffers | under 10% of cell area | bank 5.86%, front end 3.02%, top 3.09% (1,328, by crossing in `doc/hold_buffers.inc`) | `targets_partitions`, `targets_flat`, `make hold-buffers` |
| insertion, top clock pin to any flop or SRAM pin | 595 ps | 448.2 ps at SS, 299.2 ps at FF, flat | `targets_flat` |
| partition clock budgets | own insertion 230 ps (front end), 215 ps (bank); delivery within 15 ps of the view's latency at SS; every register group, the top's own included, within 20 ps of the groups' mean at SS and FF | front end 227.0 ps, bank 198.1 ps at most; delivered 194.9 ps (latency 190) and 213.5 to 216.0 ps (latency 220); largest offset +15.3 ps (front end, FF) | `make clock-budgets` |
| skew across core-clock flops | 100 ps | flat 38.9 ps at SS, 39.8 ps at FF | `targets_flat` |
| `query_ready` branch | 120 to 170 ps | 128.4 ps at SS | `targets_flat` |
| SLVT share | at most 28% | bank 0.03%, front end 3.25%, top 3.07%, unit 2.25% | `targets_partitions`, `targets_flat` |
| starting utilization | 52% | bank 51.92%, front end 52.60% | `targets_partitions` |
| channels between partitions | at most 12 um | 11.89 um widest | `targets_flat` |
| die area | at most 85,000 um2 | 82,217 um2, 1.86 to 1 | sign-off goals |
| static IR drop | 1.0% partition, 2.0% top | bank 0.28%, front end 0.61%, top 1.68% (11.8 mV), each the worse rail | sign-off |
| throughput on hits | 1.0 query a cycle | 1.000 | sign-off bench, `bench_hit_queries_per_cycle` |
| DRC | no class beyond a stock block's | no marker outside the stock classes at any level (the top's deck ran on 176 of its 880 windows) | sign-off |
| scan shift | every chain, flat | 8 chains pass in 4,649 cycles on the routed netlists, and with SDF at SS and FF (`make scan-shift-timed`) | `make scan-shift`, `make scan-shift-timed` |
| four-state reset | no unknown control output | passes, and the two planted faults are caught | `make reset-check` |
| spares | every register within 60 um of each kind of spare; mix and ties as planned | bank 40.9 um, front end 26.4 um, top 28.4 um (43.9 um after revision 2) | `make spare-check` |
| revision 2 change | spares only, no cell added or moved, flat setup at least +30 ps at SS | 32 spares, none added or moved, 64 nets, new wires on M2 to M4; flat +53.4 ps | `runs/release_1_5.rst` |

Release 1.3's, 1.2's, 1.1's and 1.0's figures stand in their records
(`runs/release_1_3.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst`, `runs/release_1_0.rst`) and in their sections
above.

Revision 2 adds the sticky `STATUS.FILL_ERROR` bit and reads `ID` as
0x4446_5502. Since release 2.0 it is part of the sources, and `ID` bits 7:0
come from the revision straps. A later change is kept as patches in
`eco/NAME/` with its gate-level patch `eco/NAME/spares.tcl`
(*Thiers-DFU descriptor fetch unit*, sections Engineering changes, Revision
2 and Revision straps). Its mutant draw leaves one control survivor of
its own, 104 (the descriptor tag SRAM's chip enable stuck at 1), which
`make proof-mutant-104` proves to change no output under the
specification's rules (run record "Mutant survivors").

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. Synthesis,
layout, simulation and equivalence use the installed tools listed, with
their versions and the steps they run, in [tools/README.rst](tools/README.rst).
OpenROAD draws the layout pictures, OpenSTA reads the delivered constraints (`make handoff-sta`), KLayout merges the GDS, Verilator builds
the testbench as sign-off does, and `make model` needs the Murphi compiler Rumur (Debian package `rumur`). The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

| command | what it does |
|---|---|
| `make ci` (or `.ci/run`, the test command) | the checks run on every landing: sign-off's lock, design, bench, coverage and mutant groups, the `fill_error` run in the simulator with its mutants, the four-state reset check and its faults, the clock-gate rise check against mutant 11, the mutant proofs and the refusal cases of 104's, the front end through placement with its constraint, floorplan and spare checks and equivalence, the early sign-off run on every level, and the top's revision straps and equivalence with their refusal cases |
| `make bench` | the testbench runs on the RTL, with the clock-gate rise check |
| `make bench-clock-fault`, `make bench-sim` | the rise check against a copy with the top's mutant 11, in Verilator and in the simulator |
| `make model` | the protocol models (outside CI, about 5 minutes) |
| `make fill-error-sim`, `make fill-error-mutants-sim` | revision 2's `fill_error` run in the simulator, refusing two wrong designs, and on each mutant of the new logic |
| `make revision-straps` | the top's revision straps against `REVISION` in the RTL, on the routed top if its stages are current, else the placed one; `make revision-straps-rejects` shows it refusing three faulty layouts |
| `make equivalence-dfu_top` | the placed top proved equal to its RTL with the straps in place; `make equivalence-dfu_top-rejects` shows a top with one bit on the wrong strap refused |
| `make spare-check` | every level's spares against the plan (count, mix, area share, reach of each kind, ties and open outputs), with `make spare-check-rejects` refusing three faulty layouts; part of `make signoff`'s own checks |
| `make eco-src ECO=NAME`, `make eco-bench ECO=NAME` | a change's patches in `eco/NAME/` applied to a copy in `build/eco/NAME`, and every bench run on that copy with the clock-gate rise check |
| `make spare-change ECO=NAME`, `make spare-change-checks ECO=NAME` | the change's gate-level patch mapped onto the spares of the built top, its changed nets routed again and its final timing and GDS in `build/dfu_top_NAME`; then its spares, the layers it touched and its straps against the patched RTL |
| `make eco-synth ECO=NAME` | the patched copy synthesized as the base was, for the change's equivalence in its own sign-off |
| `make place-L`, `cts-L`, `route-L`, `eco-L`, `final-L` | the flow of level L (`dfu_bank`, `dfu_fe`, `dfu_top`) to each stage; the ECO repairs what extraction shows after routing |
| `make reset-check`, `make scan-shift` | the four-state reset check and the scan shift simulation |
| `make scan-shift-timed` | the scan shift with the layout's delays: every routed level's SDF at SS and FF, then the shift testbench with the cells' timing checks at both corners side by side, about 10 to 13 minutes (*Thiers-DFU integration*, section Timed shift). `make scan-shift-timed-rejects` shows it failing on two copies of the top's FF SDF whose chain 6 misses hold, and refusing logs with a partition unannotated or its cells unmatched |
| `make mutant-proofs` | proofs that the surviving control mutants 102 (front end) and 110 (top), and revision 2's 104, change no output, about two minutes. `make proof-mutant-104-rejects` shows the proof of 104 failing on two mutants that do change the outputs |
| `make targets-partitions`, `make targets-flat` | the checks of the targets that sign-off does not measure |
| `make signoff` | every level to GDS, sign-off at each level with its figures recorded in `runs/signoff.csv` (the partitions side by side, then the top beside the project's own checks), with a log a step in `build/signoff/steps/` |
| `make release-signoff` | the release bars on both partitions, after `make signoff` |
| `make clock-budgets`, `make m7-tracks`, `make rejects` | the clock budget table, the M7 wires over each bank and the horizontal wires across the gap in each channel and strip, and every rejection case of the project's checks that needs a layout |
| `make clock-picture` | `runs/dfu_top_clock.png`, the top's routed `clk` tree alone over the partitions' outlines (also made by `make final-dfu_top`) |
| `make hold-buffers` | the top's hold buffers by the crossing they pad, written to `doc/hold_buffers.inc`; it fails if the total disagrees with the final cells report or a buffer cannot be classified, and `make hold-buffers-rejects` shows both failures |
| `make handoff` | every level's views for chip integration in `build/handoff`, with a manifest of sums and the building commit. Its SDC files carry the reference registers of the routed layout and read without sign-off's procedures, and `make handoff-sdc-check`, which it runs, compares their port slacks with those of the source constraints. `make handoff-rejects` shows the manifest refusing a folder without one view or with an SDC that still sources those procedures, and `make handoff-sdc-rejects` the comparison refusing bank constraints without their reference. Each mode also comes as one SDC file a corner with the reference registers' arrivals written in, which `make handoff-corner-check` (also run by `make handoff`) holds to the source constraints, and `make handoff-corner-rejects` shows it refusing two corners' files swapped. It then runs `make model-check` |
| `make model-check` | every level's timing models against the routed level at SS and FF in both modes, port by port, within 10 ps on any arc and 3 ps on the mean of each group of arcs, with the report in `build/model_check/report.txt` (run by `make handoff`). `make model-check-rejects` shows it refusing bank models whose clock arcs carry the clock port's driver, and `make model-check-figures` writes its tables into the integration guide |
| `make handoff-sta` | every delivered SDC read in OpenSTA on every port of every level at SS and FF, one corner a session, and each difference from the flow's timer put to its cause (`build/handoff_sta/report.txt`), about 40 minutes at `THREADS=4`. `make handoff-sta-paths` writes the worst path of each cause in both timers, and `make handoff-sta-rejects` shows the comparison refusing a slack that no cause explains and a paths file without its columns |
| `make clock-tree-note`, `make integration-figures` | the generated tables of the clock-tree note (after `make targets-partitions targets-flat`) and of the integration guide (after `make handoff-sta`, and with each level's sign-off report). `make doc-rejects` shows both refusing a layout that changed since their runs |

The build folder `build/` is made by the flow and is never committed.
