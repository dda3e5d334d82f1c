# Thiers-DFU

Thiers-DFU is the ray-query descriptor fetch unit of one graphics cluster.
It accepts one ray query a cycle, resolves the query's heap index to a
top-level acceleration structure through a 256-entry descriptor cache, forms
the instance line address, and returns the 64-byte instance record on a
544-bit result port in acceptance order. Records are cached in four banks
interleaved by line address. Rays that ask for the same instance while it is
in flight share one tracker entry and, on a miss, one L2 fetch, and the
tracker holds 48 entries. The unit is built in ASAP7 at 1.0 GHz as three
hardened levels: the front end `dfu_fe`, the bank `dfu_bank` placed four
times, and the top `dfu_top`, with 30 SRAM macros.

<img src="runs/dfu_top_final.png" alt="routed top: the front end at the north, four banks below it in two columns, M7 buses over the banks" width="160">

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and registers in [doc/interface.rst](doc/interface.rst) and the review
table in [doc/design_review.rst](doc/design_review.rst). The chip team's guide
to the delivered views is [Thiers-DFU integration](doc/integration.rst), and the
routed clock trees are described in [Thiers-DFU clock tree](doc/clock_tree.rst).
Run records are in [runs/](runs/README.rst).

## Status

Release 2.0 is the newest release, commit 8d2d3aa. Its sources carry
revision 2 (`STATUS.FILL_ERROR` and `ID` 0x4446_5502), the revision straps,
every flop in a chain and crossing handshakes whose answering side has no
reset, and its flow puts every port buffer at its pin and counts the L2
link from a virtual clock at the registers' mean arrival. Every level was
built from an empty build folder in a clean clone of that commit and signed
off by one `make signoff` (record `runs/release_2_0.rst`). Commits after it
change documents, records, the open-items list and the copy of revision
2's patch set in `eco/rev2/`, which no build reads; the design, its
constraints and its flow are release 2.0's. Releases 1.5.1, 1.5 and 1.4
stand as delivered (sections below).

| level | sign-off | figures (release run, commit 8d2d3aa) |
|---|---|---|
| `dfu_bank` | SIGNOFF PASS with `--record`, PASS under `--release` | setup +67.3 ps, hold +5.1 ps, drop 0.33% (2.30 mV), 29.8 mW, 100% and 100% of mutants, coverage 100% |
| `dfu_fe` | SIGNOFF PASS with `--record`, PASS under `--release` | setup +52.1 ps, hold +4.0 ps, drop 0.61% (4.30 mV), 78.1 mW, 100% and 95% of mutants, coverage 98.6% lines and 98.4% branches |
| `dfu_top` | SIGNOFF PASS with `--record`, PASS under `--release` | setup +50.0 ps, hold +12.9 ps, drop 1.68% (11.74 mV) with every partition's power (207.1 mW), 96.7% and 95% of mutants, coverage 99.1% and 98.9%, die 82,217 um2 |

Open items (`signoff/pending` and the records):
- The fill data's hold buffers: 482 in release 2.0 against at most 420
  (half of 840), missed. Three attempts are recorded in run record "Fill
  data hold"; the 482 pad the L2 fill data into the fill buffer's
  entries (`doc/hold_buffers.inc`).
- `handoff-sta`: OpenSTA reads the hold of `apb_paddr[2]` 4.37 ps better
  than the flow's timer at SS (108.64 against 104.28 ps) and 2.17 ps at
  FF, on a path whose cells, slews and loads agree but for one `AO32x1`
  arc (A1 fall, 32.78 against 28.37 ps). OpenSTA's figure is the cell's
  fastest conditional arc at that slew and load with the 0.95 early
  derate. No arc of the cell gives the flow's figure, so the flow's timer
  is the pessimistic side, and the row stays open until that is
  explained.

Weaknesses: `make handoff-sta` writes its report a second before its
summary, so `make integration-figures` refuses the OpenSTA table as
unchecked, and the guide's OpenSTA table stays release 1.3's. Paths
between `l2_clock` and `pclk` were looked for on the release layouts and
none was found (run record "Release 2.0"). Pads that the first hold repair sizes are not taken back when
a later step moves a clock group. The SRAM views are typical only (10%
derate), the top's DRC deck ran on a sample of windows, and the flow's own
final reports pick each level's port reference before the wires are
extracted, so their port slacks differ from sign-off's (*Thiers-DFU
integration*, section Delivered constraints). Four of the top's scan pins
lie 45.5 um from the nearest rows, so their port buffers cannot stand at
the pins. An integration build before the release (trial 5) failed
sign-off's slew check on 53 scan enable pins behind one repair buffer
(441.6 ps against 320 ps); the release layouts pass it (worst 298.1 ps at
SS), but the cause in trial 5 was not traced. The independent readings and
what was done for each case are in `doc/design_review.rst`: the hold plan
(HP1 to HP17), the spare plan and revision 2 (SR1 to SR24), release 2.0's
changes (NB1 to NB16) and the resets across the crossings (CR1 to CR3).

Sign-off still counts three surviving mutants, all above its bars. The
top's mutant 11 (an inverted clock into one clock gate) changes nothing
without delays, and the project's own bench runs catch it with a rise
check on every clock gate (`make bench-clock-fault`, `make bench-sim`),
which sign-off's bench may not carry because it binds inside the design.
The control survivors 102 (front end) and 110 (top) are proved to change no
output under the specification's rules by `make mutant-proofs` (run record
"Mutant survivors"). `make place-dfu_top` passes its own constraint check,
and the layout tool's `check_setup` lists the first stages of the two reset
synchronizers as unconstrained, because their ports carry a bounded delay
(run record "Placement of each level").

The RTL changed for release 2.0 with revision 2 and its straps, and with
the crossing handshakes after a failing test of counter reads across a
reset of one domain (specification, section RTL freeze, and design review,
section Resets across the crossings). The testbench changed by revision 2's
patch, by added tests (the `fill_error` and `counter_resets` runs) and by
moving the `fill_error` run's error fills off the lines of its random
traffic.

## Release 2.0

| item | |
|---|---|
| revision | 2 (`ID` 0x4446_5502); `ID` bits 7:0 from the revision straps (*Thiers-DFU descriptor fetch unit*, section Revision straps) |
| commit | 8d2d3aa; the release run from an empty build in a clean clone, `make signoff THREADS=8` (95 minutes), then the release bars, the hand-off and the documents' tables (record `runs/release_2_0.rst`) |
| sources | revision 2's RTL, model and testbench patches applied unchanged (record `runs/release_2_0_sources.rst`); the flag and its synchronizer in chains 6 and 7; the crossing handshakes answered by a side without reset, the counter copy kept through an APB reset, and the bench's `counter_resets` run (12 runs, 8.4 s) |
| flow | port buffers at the row site nearest their pins and spares out of the pin strips (record `runs/flow_port_buffers.rst`); the bank's clock gates at their registers, balance buffers at the pin they drive, the front end delivered at 205 ps (record `runs/release_2_0_integration.rst`); the L2 link from a virtual clock at the registers' mean (record `runs/flow_fill_hold.rst`) |
| layouts | bank e8c86356a42e, front end f8b7a8fd6d73, top ecd9bf5c358f (first digits of the DEF's SHA-256), the same as the working build at 341703c |
| own checks | all pass: flat setup +41.4 ps func and +559.6 ps scan at SS, hold +18.7 ps SS and +7.1 ps FF, insertion 463.9 / 306.1 ps, spread 48.7 / 25.6 ps, `query_ready` branch 133.2 ps, clock budgets met, top hold buffers 939 (1.85%), SLVT 2.07%, spares, scan shift through 8 chains in 4,650 cycles, reset check, revision straps |
| hand-off | `make handoff`: 40 views and a manifest of revision 2 at 8d2d3aa (marked dirty by the run's own generated tables and pictures); the model check passes at every arc of every level in both modes at SS and FF (worst 0.47 ps bank, 0.51 ps front end, 1.53 ps top), so release 1.4's `model-check` miss is closed |
| OpenSTA | `make handoff-sta`: FAIL on one port side only, the top's `apb_paddr[2]` hold (+4.37 ps at SS, +2.17 ps at FF, both modes and both kinds of file), every other difference put to its cause; bank and front end pass (open item above) |
| scan | `make scan-shift-timed`: pass at SS and FF through all 8 chains with the layouts' SDF, no timing violation |
| documents | the targets table, the hold buffer and clock budget tables, the integration guide's and the clock-tree note's tables and the pictures, from this run; the guide's OpenSTA table stays release 1.3's, because the comparison fails on one side and its generator refused the run's report (written a second before its summary) |

To build and sign off release 2.0 from a checkout of 8d2d3aa: `make signoff
THREADS=8`, `make release-signoff`, `signoff run signoff/dfu_top.toml
--release --out build/signoff/release/dfu_top`, `make handoff`, `make
handoff-sta`, `make scan-shift-timed`, `make clock-tree-note`, `make
model-check-figures` and `make integration-figures` with `DOC_BLOCKS` set to
every table but `opensta` (run record "Release 2.0"). The thread count
matters: at `THREADS=8` the flow gives the layouts above bit for bit.

`.ci/run` passed from a clean clone with an empty home at commit 45d0eaa in
24 minutes, beside the release run's release bars.

The next metal-only change is made on release 2.0's routed top with the
spare-change stage, as revision 2 was on release 1.4's (*Thiers-DFU
descriptor fetch unit*, section Engineering changes): its patches go in
`eco/NAME/` (`rtl.patch`, `tb.patch`, `model.patch` and the gate-level
`spares.tcl`), `make eco-src eco-bench ECO=NAME` checks the patched copy,
`make spare-change spare-change-checks ECO=NAME` maps the patch onto the
spares and re-straps the revision (`patch_revision`), and `make eco-synth
ECO=NAME` gives the netlist for the change's own sign-off configuration,
which compares with the base's frozen table. Revision 2's patch set,
spare change script and sign-off configuration stay in `eco/rev2/`,
outside the build and CI; they run at commit cafff6b (release 1.5.1).

## Release 1.5.1

Revision 2 on release 1.5's layouts as built, commit cafff6b. No layout
step ran again, and sign-off stands as in release 1.5. To rebuild:
`git checkout cafff6b`, `make signoff THREADS=10`, `make signoff-rev2
THREADS=8`, then `make rev2-partitions rev2-flat rev2-handoff
rev2-handoff-sta rev2-scan-shift-timed rev2-docs` (record
`runs/release_1_5_1.rst`).

| item | |
|---|---|
| layouts | release 1.4's bank e8e5a053efaf and front end ed14002475f4, revision 2's top 3032c927d6b6 (first digits of the DEF's SHA-256), unchanged by every run |
| target checks | `make rev2-partitions rev2-flat`: pass; flat setup +53.4 ps func and +628.6 ps scan at SS, hold +20.5 / +6.2 ps, spread 38.9 / 39.8 ps, `query_ready` branch 128.4 ps |
| hand-off | `make rev2-handoff`: 40 views and a manifest of revision 2, the top's timing models written from the revision's layout (release 1.5's had come from a rebuild of release 1.4's top); model check FAIL at the front end's `filled_desc[52]` (10.38 ps at SS, open) |
| OpenSTA | `make rev2-handoff-sta`: FAIL on three port sides of the top (`apb_paddr[2]`, `[3]`, `[5]` hold, up to 4.40 ps) without a cause, the same on release 1.4's top; open |
| scan | `make rev2-scan-shift-timed`: pass at SS and FF with the chains in delivered order; the three revision 2 flops reach only chain 7 bit 12 (`apb_prdata[3]`), which a pattern masks after a capture that reads `STATUS` |
| sign-off's cell count | `make rev2-frozen-cells`: the fourth added cell is the tie-high spare `spare_g23_tiehi_1`, in place in both layouts and counted because it gained its first pin; no cell was added, and the change is metal-only |
| documents | `make rev2-docs`: the integration guide's and the clock note's tables and the clock picture from these runs, at 0f6d213 and 1e011c8, but for the guide's OpenSTA table, which stays release 1.3's |

## Release 1.5

| item | |
|---|---|
| revision | 2 (`ID` 0x4446_5502) |
| commit | the spare change and its sign-off from ef562a3 on release 1.4's build; own checks and hand-off again at 519e6e8 |
| change | `eco/rev2/spares.tcl` on 32 spares of the top (3 flops, 17 gates and a tie-high on the APB side, the flag's set term and hold pads), mapped and routed by `flow/lib/spare_eco.tcl` with every other net held; new wires on M2 to M4 only (record `runs/flow_spare_change.rst`) |
| sign-off | `signoff/dfu_top_rev2.toml` (the top's locked limits, the changed layout, the patched RTL, a frozen table against release 1.4): SIGNOFF PASS with `--record`, PASS under `--release` |
| own checks | flat setup +53.4 ps func and +628.6 ps scan at SS (target at least +30), hold +20.5 / +6.2 ps, insertion 448.1 / 299.2 ps, spread 38.9 / 39.8 ps, `query_ready` branch 128.4 ps, clock budgets, scan shift through 8 chains, reset check on the routed netlists, spare check with used spares, layer comparison: pass |
| hand-off | `make rev2-handoff`: 40 views, manifest naming revision 2; its model check fails on the front end as in release 1.4. Its top timing models came from a rebuild of release 1.4's top and were replaced in release 1.5.1 |
| rebuild | `git checkout 519e6e8`, `make signoff THREADS=10`, `make signoff-rev2 THREADS=8`, `make rev2-handoff` |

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

Figures are from release 2.0's release run at commit 8d2d3aa. Flat figures
come from the project's own checks with every partition read flat (run
`targets_flat`), the partitions' from run `targets_partitions`. The tables
behind them (`runs/targets.csv`, `doc/hold_buffers.inc`,
`doc/clock_budgets.inc`) were written by that run. Every figure that
involves an SRAM pin rests on the macros' typical-only timing (10% derate),
so those are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, both modes, flat | flat +41.4 ps (func), +559.6 ps (scan); sign-off bank +67.3 ps, front end +52.1 ps, top +50.0 ps | `targets_flat`, sign-off |
| hold at SS and FF | met flat | flat +18.7 ps SS, +7.1 ps FF (func and scan); sign-off bank +5.1 ps, front end +4.0 ps, top +12.9 ps | `targets_flat`, sign-off |
| hold buffers | under 10% of cell area | bank 6.21%, front end 2.97%, top 1.85% (939, by crossing in `doc/hold_buffers.inc`) | `targets_partitions`, `targets_flat`, `make hold-buffers` |
| fill data's hold buffers | at most 420 (half of 840) | 482, missed (record "Fill data hold") | `make hold-buffers` |
| insertion, top clock pin to any flop or SRAM pin | 595 ps | 463.9 ps at SS, 306.1 ps at FF, flat | `targets_flat` |
| partition clock budgets | own insertion 230 ps (front end), 215 ps (bank); delivery within 15 ps of the view's latency at SS; every register group, the top's own included, within 20 ps of the groups' mean at SS and FF | front end 203.3 ps, bank 213.9 ps (mean); delivered 212.0 ps (latency 205) and 215.8 to 226.4 ps (latency 220); largest offset -13.1 ps (top, SS) | `make clock-budgets` |
| skew across core-clock flops | 100 ps | flat 48.7 ps at SS, 25.6 ps at FF | `targets_flat` |
| `query_ready` branch | 120 to 170 ps | 133.2 ps at SS | `targets_flat` |
| SLVT share | at most 28% | bank 0.14%, front end 2.90%, top 2.87%, unit 2.07% | `targets_partitions`, `targets_flat` |
| starting utilization | 52% | bank 51.92%, front end 52.60% | `targets_partitions` |
| channels between partitions | at most 12 um | 11.89 um widest | `targets_flat` |
| die area | at most 85,000 um2 | 82,217 um2, 1.86 to 1 | sign-off goals |
| static IR drop | 1.0% partition, 2.0% top | bank 0.33%, front end 0.61%, top 1.68% (11.7 mV), each the worse rail | sign-off |
| throughput on hits | 1.0 query a cycle | 1.000 | sign-off bench, `bench_hit_queries_per_cycle` |
| DRC | no class beyond a stock block's | no marker outside the stock classes at any level (the top's deck ran on 176 of its 880 windows) | sign-off |
| scan shift | every chain, flat | 8 chains pass in 4,650 cycles on the routed netlists, and with SDF at SS and FF (`make scan-shift-timed`) | `make scan-shift`, `make scan-shift-timed` |
| four-state reset | no unknown control output | passes, and the two planted faults are caught | `make reset-check` |
| spares | every register within 60 um of each kind of spare; mix and ties as planned | bank 32.8 um, front end 27.1 um, top 32.8 um | `make spare-check` |

The figures of earlier releases stand in their records (`runs/release_1_5_1.rst`
to `runs/release_1_0.rst`) and in their sections above, release 1.5's
revision 2 change (32 spares, none added or moved, flat +53.4 ps) among
them.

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
| `make bench` | the testbench runs on the RTL, with the clock-gate rise check and the check of the top's three crossing handshakes |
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
