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

<img src="runs/dfu_top_final.png" alt="routed top: the front end at the north, four banks below, M7 buses over the banks" width="160">

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and registers in [doc/interface.rst](doc/interface.rst) and the review
table in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Status

Not signed off. Every level is built at full size from its first synthesis
(about 54,000 cells at synthesis, 30 SRAMs) and routed to GDS, and a whole
sign-off run was made at each level in both modes (record
`runs/flow_top_routing.rst`, layout at commit d203704). No level gives
SIGNOFF PASS yet: the open items stand in `signoff/pending` with their figures
and causes. In short, the kit's fakeram LEF pins sit 24 nm from the macro's
own M4 rail (M4.S.2 markers in every bank), static IR drop is over its share in
the front end (1.18% against 1.0%) and at the top (6.6% against 2.0%), the
front end's clock insertion is 264 ps against its 200 ps budget (464 ps in
total, within 595), the `query_ready` branch is 171.7 ps against 170 ps, the top
went to detailed routing with 7 tracks of global-route overflow, and the scan
mode's `query_ready` output delay misses its locked limit. After that run the
testbench was changed so that gate-level runs from a random start judge no
output before the power-up reset reaches it, and the partition benches took
the top's run list; the partitions' bench and gate-simulation groups, which
failed on those two points, were not run again.

The RTL is complete and the testbench passes all ten runs on it, with
29 of 30 drawn and 19 of 20 control mutants caught and 99.1% line and 98.9%
branch coverage (sign-off's `--only design,bench,coverage,mutants`, before the
change above). RTL freeze is not declared. Flat timing across the levels has
not been run: the project's own scripts ran on each partition alone.

## Targets

Measured at commit d203704 unless named. Partition figures from one level
alone rest on its constraints' 220 ps source latency, and every figure that
involves an SRAM pin rests on the macros' typical-only timing (10% derate), so
those are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, both modes, flat | bank +99.8 ps, front end +54.5 ps, top +30.0 ps (each level alone, func; scan above +5.5 ns); flat not run | sign-off, `runs/signoff.csv` |
| hold at SS and FF | met flat | bank +0.4 ps, front end +1.5 ps, top +1.8 ps (each level alone); flat not run | sign-off, `runs/signoff.csv` |
| hold buffers | under 10% of cell area | bank 6.0%, front end 3.7%, top 6.4% | `runs/flow_top_routing.rst` |
| insertion, top clock pin to any flop or SRAM pin | 595 ps | 409 to 466 ps from the partitions' views (estimate) | `runs/flow_top_routing.rst` |
| front-end internal insertion | 200 ps budget | 264 ps (open) | `runs/flow_top_routing.rst` |
| skew across core-clock flops | 100 ps | bank 18.6 ps, front end 21.6 ps, top 19.0 ps; flat not run | `runs/flow_top_routing.rst` |
| `query_ready` branch | 170 ps | 171.7 ps (open); output slack +46.0 ps | `runs/flow_top_routing.rst` |
| SLVT share | at most 28% | bank 0.05%, front end 1.5%, top 4.1% | `runs/flow_top_routing.rst` |
| starting utilization | 52% | bank 51.98%, front end 52.56% | `runs/targets_partitions.rst` |
| channels between partitions | at most 12 um | 10.8 um widest | `runs/flow_top_routing.rst` |
| static IR drop | 3% (1.0% partition, 2.0% top) | bank 0.31%, front end 1.18% (open), top 6.64% (open) | sign-off, `signoff/pending` |
| throughput on hits | 1.0 query a cycle | 1.000 | sign-off bench, `bench_hit_queries_per_cycle` |
| DRC | no class beyond a stock block's | front end 0; bank 146 and top 192 M4.S.2 markers at fakeram pins (open) | `signoff/pending` |

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. Synthesis,
layout, simulation and equivalence use the installed tools listed, with
their versions and the steps they run, in [tools/README.rst](tools/README.rst).
OpenROAD draws the layout pictures, KLayout merges the GDS, Verilator builds
the testbench as sign-off does, OpenSTA times the flat design, and `make
model` needs the Murphi compiler Rumur (Debian package `rumur`). The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

| command | what it does |
|---|---|
| `make ci` (or `.ci/run`, the test command) | the checks run on every landing: sign-off's lock, design and bench groups, the four-state reset check and its faults, the front end through placement with its constraint, floorplan and equivalence checks, and the early sign-off run on every level |
| `make bench` | the testbench runs on the RTL |
| `make model` | the protocol models (outside CI, about 5 minutes) |
| `make place-L`, `cts-L`, `route-L`, `final-L` | the flow of level L (`dfu_bank`, `dfu_fe`, `dfu_top`) to each stage |
| `make reset-check`, `make scan-shift` | the four-state reset check and the scan shift simulation |
| `make targets-partitions`, `make targets-flat` | the checks of the targets that sign-off does not measure |

The build folder `build/` is made by the flow and is never committed.
