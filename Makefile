# Thiers-DFU build

SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := build

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include flow/revision.mk
include flow/targets.mk
include flow/handoff.mk
include model/model.mk
include tb/tb.mk
include tools/xcheck.mk
include tools/scan.mk
include checks/mutants/mutants.mk
include tools/mutants.mk
include tools/bench_sim.mk

.PHONY: help ci signoff-ci early-ci mutant-proofs signoff signoff-dfu_bank signoff-dfu_fe signoff-dfu_top

help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       testbench runs on the RTL, with the clock-gate rise check"
	@echo "make bench-clock-fault, bench-sim  the rise check against mutant 11, in Verilator and the simulator"
	@echo "make model       protocol models (outside CI)"
	@echo "make fill-error-sim, fill-error-mutants-sim  the fill_error run in the simulator, on wrong designs and on mutants"
	@echo "make mutant-proofs  proofs that the surviving mutants change no output"
	@echo "make proof-mutant-104-rejects  the proof of mutant 104 failing on mutants that do change outputs"
	@echo "make place-L, final-L  flow of level L to placement or to GDS"
	@echo "make revision-straps  the top's revision straps against the RTL, on its routed DEF if current, else its placed one"
	@echo "make eco-src, eco-bench, spare-change ECO=NAME  an engineering change's patched sources, bench and spare change"
	@echo "make signoff     every level to GDS, sign-off at each level and the own checks"

# Sign-off groups that need only the sources
signoff-ci:
	signoff run signoff/dfu_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# Constraints and taps before routing: the placed front end, the synthesized bank and top
early-ci: $(BUILD)/dfu_fe/place.def $(BUILD)/dfu_bank/synth.v $(BUILD)/dfu_top/synth.v views-dfu_bank views-dfu_fe
	signoff run signoff/dfu_fe.toml --early $(BUILD)/dfu_fe/place.def --out $(BUILD)/signoff/early/dfu_fe
	signoff run signoff/dfu_bank.toml --early $(BUILD)/dfu_bank/synth.v --out $(BUILD)/signoff/early/dfu_bank
	signoff run signoff/dfu_top.toml --early $(BUILD)/dfu_top/synth.v --out $(BUILD)/signoff/early/dfu_top

# Surviving mutants that sign-off's own proof leaves undecided
mutant-proofs: proof-mutant-102 proof-mutant-110 proof-mutant-104

ci: signoff-ci fill-error-sim fill-error-mutants-sim reset-check reset-check-fault \
  bench-sim bench-clock-fault mutant-proofs proof-mutant-104-rejects ci-flow early-ci \
  revision-straps revision-straps-rejects handoff-revision-rejects layout-stage-rejects scan-trace-rejects \
  equivalence-dfu_top equivalence-dfu_top-rejects

# Whole sign-off from a clean checkout: every level to GDS, the command at
# each level, then the project's own checks. Every step runs, and the target
# fails at the end if any of them failed. Once every level is built, the
# two partitions are signed off side by side, then the top beside the own
# checks, each step with its log in build/signoff/steps/.
SIGNOFF_FIRST := signoff-run-dfu_bank signoff-run-dfu_fe
SIGNOFF_SECOND := signoff-run-dfu_top own-checks
OWN_CHECKS := targets-partitions targets-flat clock-budgets hold-buffers spare-check scan-shift reset-check \
  revision-straps

# Each level's run writes its figures into runs/signoff.csv, which later runs
# (and the release bars) compare with. SIGNOFF_ARGS_LEVEL replaces that.
SIGNOFF_ARGS_dfu_bank ?= --record
SIGNOFF_ARGS_dfu_fe ?= --record
SIGNOFF_ARGS_dfu_top ?= --record
SIGNOFF_JOBS_dfu_bank ?= 4
SIGNOFF_JOBS_dfu_fe ?= 6
SIGNOFF_JOBS_dfu_top ?= 5
signoff-dfu_bank signoff-dfu_fe signoff-dfu_top: signoff-%: views-dfu_bank views-dfu_fe final-dfu_top
	$(MAKE) --no-print-directory signoff-run-$*

# The command alone, on layouts already built. Steps that run side by side
# use these, because two makes that check the layouts' sums at once race on
# the same sum files.
.PHONY: signoff-run-dfu_bank signoff-run-dfu_fe signoff-run-dfu_top
signoff-run-dfu_bank signoff-run-dfu_fe signoff-run-dfu_top: signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_ARGS_$*) --out $(BUILD)/signoff/$*

.PHONY: own-checks
own-checks: views-dfu_bank views-dfu_fe final-dfu_top
	@failed=""; for step in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The release bars on the partitions, after make signoff has recorded them
.PHONY: release-signoff
release-signoff: views-dfu_bank views-dfu_fe
	signoff run signoff/dfu_bank.toml -j 4 --release --out $(BUILD)/signoff/release/dfu_bank
	signoff run signoff/dfu_fe.toml -j 4 --release --out $(BUILD)/signoff/release/dfu_fe

signoff: views-dfu_bank views-dfu_fe final-dfu_top
	@mkdir -p $(BUILD)/signoff/steps; failed=""; \
	  for group in "$(SIGNOFF_FIRST)" "$(SIGNOFF_SECOND)"; do \
	    for step in $$group; do \
	      ( $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/steps/$$step.log 2>&1; \
	        echo $$? > $(BUILD)/signoff/steps/$$step.rc ) & \
	    done; wait; \
	    for step in $$group; do \
	      tail -n 3 $(BUILD)/signoff/steps/$$step.log; \
	      [ "$$(cat $(BUILD)/signoff/steps/$$step.rc)" = 0 ] || failed="$$failed $$step"; \
	    done; \
	  done; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "every sign-off step passed"

# Clock budgets as built, from the final insertion reports of every level
# and the flat run's register arrivals
.PHONY: clock-budgets clock-budgets-rejects
clock-budgets: final-dfu_top
	$(PYTHON) checks/clock_budgets.py --build $(BUILD) --out doc/clock_budgets.inc

# A front-end view that still assumes the planned 220 ps must be refused, and
# so must the flat arrivals of release 1.1, whose front end came 29.4 ps
# after the groups' mean at FF
clock-budgets-rejects: final-dfu_top
	$(PYTHON) checks/clock_budgets.py --build $(BUILD) --constraints tests/cases/clock_budgets \
	  --expect-fail "its view assumes"
	$(PYTHON) checks/clock_budgets.py --build $(BUILD) --targets tests/cases/clock_budgets_unbalanced \
	  --expect-fail "from the mean of the six groups"

# M7 tracks over each bank of the routed top, the wires across the middle of
# every channel, and the buses on them
.PHONY: m7-tracks
m7-tracks: final-dfu_top
	$(PYTHON) checks/m7_tracks.py --def $(BUILD)/dfu_top/final.def --bank-lef $(BUILD)/dfu_bank/dfu_bank.lef \
	  --fe-lef $(BUILD)/dfu_fe/dfu_fe.lef --rst doc/m7_tracks.inc

# A top with no routing yet must be refused, and so must the hand-made top
# whose channel below the front end is filled past the limit
.PHONY: m7-tracks-rejects
m7-tracks-rejects: $(BUILD)/dfu_top/place.def
	if $(PYTHON) checks/m7_tracks.py --def $(BUILD)/dfu_top/place.def --bank-lef $(BUILD)/dfu_bank/dfu_bank.lef \
	  --fe-lef $(BUILD)/dfu_fe/dfu_fe.lef > $(BUILD)/dfu_top/m7_rejects.log 2>&1; then \
	  echo "an unrouted top passed"; exit 1; fi
	grep -q "holds no routing" $(BUILD)/dfu_top/m7_rejects.log && echo "rejected as expected: no routing"
	if $(PYTHON) checks/m7_tracks.py --def tests/cases/m7_tracks_full_channel.def \
	  --bank-lef tests/cases/m7_tracks_macros.lef --fe-lef tests/cases/m7_tracks_macros.lef \
	  > $(BUILD)/dfu_top/m7_channel_rejects.log 2>&1; then \
	  echo "a full channel passed"; exit 1; fi
	grep -q "^fe_channel .* more than the 90% limit" $(BUILD)/dfu_top/m7_channel_rejects.log \
	  && echo "rejected as expected: full channel"

# Hold buffers of the routed top by the crossing they pad
HOLD_CROSSINGS = $(PYTHON) checks/hold_crossings.py --netlist $(BUILD)/dfu_top/final.v \
  $(addprefix --lef ,$(BLOCK_LEFS_dfu_top))
HOLD_REJECTS := $(BUILD)/dfu_top/hold_rejects
hold-buffers hold-buffers-rejects: export PYTHONDONTWRITEBYTECODE = 1

.PHONY: hold-buffers hold-buffers-rejects
hold-buffers: $(BUILD)/dfu_top/final.def $(BUILD)/dfu_top/final.v $(BLOCK_LEFS_dfu_top)
	$(HOLD_CROSSINGS) --def $(BUILD)/dfu_top/final.def --cells $(BUILD)/dfu_top/reports/final_cells.rpt \
	  --detail $(BUILD)/dfu_top/hold_crossings.csv --out doc/hold_buffers.inc

# A cells report of another layout must be refused, and so must a top with
# a hold buffer cut from its driver
hold-buffers-rejects: $(BUILD)/dfu_top/final.def $(BUILD)/dfu_top/final.v $(BLOCK_LEFS_dfu_top)
	mkdir -p $(HOLD_REJECTS)
	sed -f tests/cases/hold_crossings_cells_off.sed $(BUILD)/dfu_top/reports/final_cells.rpt \
	  > $(HOLD_REJECTS)/final_cells.rpt
	if $(HOLD_CROSSINGS) --def $(BUILD)/dfu_top/final.def --cells $(HOLD_REJECTS)/final_cells.rpt \
	  > $(HOLD_REJECTS)/cells_off.log 2>&1; then echo "a cells report of another layout passed"; exit 1; fi
	grep -q "^FAIL hold .* disagrees with 4200" $(HOLD_REJECTS)/cells_off.log \
	  && echo "rejected as expected: tests/cases/hold_crossings_cells_off.sed"
	sed -f tests/cases/hold_crossings_detached.sed $(BUILD)/dfu_top/final.def > $(HOLD_REJECTS)/detached.def
	if $(HOLD_CROSSINGS) --def $(HOLD_REJECTS)/detached.def --cells $(BUILD)/dfu_top/reports/final_cells.rpt \
	  > $(HOLD_REJECTS)/detached.log 2>&1; then echo "a detached hold buffer passed"; exit 1; fi
	grep -q "^FAIL 1 of the hold buffers cannot be classified" $(HOLD_REJECTS)/detached.log \
	  && echo "rejected as expected: tests/cases/hold_crossings_detached.sed"

# Every rejection case of the project's own checks that needs a layout
.PHONY: rejects
rejects: check-floorplan-rejects check-constraints-rejects targets-rejects handoff-rejects handoff-sdc-rejects \
  model-check-rejects handoff-corner-rejects handoff-sta-rejects doc-rejects clock-budgets-rejects m7-tracks-rejects \
  hold-buffers-rejects revision-straps-rejects handoff-revision-rejects layout-stage-rejects scan-trace-rejects
